# Partition timing views and abstract

# Read the partition at one corner
# A trial view of an unrouted stage estimates its wires from placement, so its arcs are estimates.
set results $::env(LSH_TABLE_RESULTS)
set corner $::env(LSH_TABLE_CORNER)
set stage 6_final
if {[info exists ::env(LSH_TABLE_VIEW_STAGE)]} {
    set stage $::env(LSH_TABLE_VIEW_STAGE)
}
set views $results
if {[info exists ::env(LSH_TABLE_VIEW_FOLDER)]} {
    set views $::env(LSH_TABLE_VIEW_FOLDER)
    file mkdir $views
}
foreach lib $::env(LSH_TABLE_LIBS) {
    read_liberty $lib
}
read_db $results/$stage.odb
if {$stage eq "6_final"} {
    read_spef $results/6_final.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Read the constraints with the tree built and no clock driver
set ::clock_tree_built 1
read_sdc $::env(LSH_TABLE_SDC)
set_propagated_clock [all_clocks]

# Write the view; the source latency stays out of it
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/lsh_table_$corner.lib
puts "views: wrote lsh_table_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lsh_table.lef
    puts "views: wrote lsh_table.lef"
}
