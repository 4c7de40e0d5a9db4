# Top timing views and abstract

# Read the routed top at one corner
set results $::env(EXEDRA_LSH_RESULTS)
set corner $::env(EXEDRA_LSH_CORNER)
set views $::env(EXEDRA_LSH_VIEW_FOLDER)
file mkdir $views
foreach lib $::env(EXEDRA_LSH_LIBS) {
    read_liberty $lib
}
read_db $results/6_final.odb
read_spef $::env(EXEDRA_LSH_SPEF)

# Leave out the clock drivers while the constraints are read
# write_timing_model adds a clock driver's delay to every arc of the view, and the top's
# constraints drive clk and pclk in every mode, so their driving cell is skipped here.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
    set ports [get_ports [lindex $args end]]
    set clock_ports [get_ports {clk pclk}]
    foreach port $ports {
        if {[lsearch -exact $clock_ports $port] < 0} {
            return [constraints_set_driving_cell {*}$args]
        }
    }
    puts "views: no driver on [join [lmap port $ports {get_full_name $port}]]"
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(EXEDRA_LSH_SDC)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Report the clock arrival at the port registers
foreach clock {clk pclk} {
    puts [format "views: %s %s mean arrival at the port registers %.3f ns" \
        $corner $clock [mean_clock_arrival $clock]]
}

# Write the view; the source latency stays out of it
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/exedra_lsh_$corner.lib
puts "views: wrote exedra_lsh_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/exedra_lsh.lef
    puts "views: wrote exedra_lsh.lef"
}
