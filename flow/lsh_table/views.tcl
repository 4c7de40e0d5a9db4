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
# The routed partition's parasitics are scaled as sign-off scales its extraction at each corner
# The flow's extraction rules are nominal, and sign-off takes 1.12 times their capacitance at the
# slow corner and 0.88 times at the fast corner, so views from the nominal figures gave the top's
# flow partition arcs that sign-off's flat timing does not see. The hand-off's SPEF are scaled by
# the same factors, through the file's capacitance unit.
if {$stage eq "6_final"} {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set source [open $results/6_final.spef r]
    set text [read $source]
    close $source
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "views: $results/6_final.spef has no capacitance unit of 1 PF"
    }
    set scaled $views/lsh_table_${corner}_views.spef
    set target [open $scaled w]
    puts -nonewline $target $text
    close $target
    read_spef $scaled
    file delete $scaled
    puts "views: parasitics of 6_final.spef with capacitance times $scale"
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
