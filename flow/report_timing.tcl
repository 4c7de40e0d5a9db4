# Stage timing report

# Read a stage of the level with both corners
# TIMING_LEVEL names the level's variables (LSH_TABLE or EXEDRA_LSH).
set level $::env(TIMING_LEVEL)
set results $::env(${level}_RESULTS)
set stage $::env(${level}_STAGE)
define_corners slow fast
foreach lib $::env(${level}_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(${level}_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $results/$stage.odb
if {[info exists ::env(${level}_LAYER_RC)]} {
    source $::env(${level}_LAYER_RC)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Estimate wires
if {[string match {[56]_*} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Read the constraints
# Once the tree is built, the port budgets count from the registers' mean clock arrival.
if {[string match {[4-6]_*} $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(${level}_SDC)
if {[string match {[4-6]_*} $stage]} {
    set_propagated_clock [all_clocks]
}

# Report slack by corner
puts "timing: $stage"
foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
        set worst [sta::worst_slack -corner $corner $side]
        set total [sta::total_negative_slack -corner $corner $side]
        puts "timing: $corner $check WNS [format %.3f $worst] ns, TNS [format %.3f $total] ns"
    }
}
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -group_path_count 3 -format end
