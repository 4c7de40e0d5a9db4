# Scan capture hold

set check_name capture_hold
set check_verdict "CAPTURE HOLD"
source [file join [file dirname [info script]] load_level.tcl]

# Find the register clock pins behind a clock pin, through the cells of the clock network
proc clock_sinks {start} {
    set found {}
    set queue [list $start]
    while {[llength $queue] > 0} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $load is_register_clock]} {
                lappend found $load
                continue
            }
            set outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            if {[llength $outputs] == 1} {
                lappend queue $outputs
            }
        }
    }
    return $found
}

# Print the worst hold paths of a selection, one line each, and count the failing endpoints
proc hold_paths {title count args} {
    global corner
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts "capture_hold: $corner FAIL no hold path $title"
        return -1
    }
    set slacks {}
    foreach path $paths {
        lappend slacks [list [get_property $path slack] $path]
    }
    set slacks [lsort -real -index 0 $slacks]
    set failing 0
    foreach entry $slacks {
        if {[lindex $entry 0] < 0} {
            incr failing
        }
    }
    puts [format "capture_hold: %s hold %s worst %.3f ns, %d of %d endpoints failing" \
        $corner $title [lindex $slacks 0 0] $failing [llength $slacks]]
    foreach entry [lrange $slacks 0 [expr {$count - 1}]] {
        lassign $entry slack path
        puts [format "capture_hold: %s   %.3f %s from %s" $corner $slack \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    return $failing
}

set database [setting CAPTURE_DATABASE]
set corner [setting CAPTURE_CORNER]
puts "capture_hold: $database, $corner corner"

# Read the level at this corner
read_libraries [setting CAPTURE_LIBS]
read_database $database
check_views $corner
read_parasitics [setting CAPTURE_SPEF ""] $corner

# Read the shift constraints
# Capture is the shift mode with scan_en low. The shift mode holds test_mode high, clocks clk at
# 40 ns and creates no pclk. The APB flops then run on clk through the test clock multiplexer, and
# every reset comes straight from rst_n. The shift mode leaves scan_en free and times its own
# paths; capture holds it low, so that only the functional paths between the flops remain.
set ::env(SIGNOFF_MODE) shift
read_constraints [setting CAPTURE_SDC] [clock_tree_built]

# Hold scan_en low for capture, in place of any value that the constraints give it
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# Check the capture setup
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
if {$clocks ne "clk"} {
    stop "capture needs clk alone, the constraints create {$clocks}"
}
set period [get_property [get_clocks clk] period]
if {abs($period - 40.0) > 0.001} {
    stop "capture clocks clk at 40 ns, the constraints give [format %.3f $period] ns"
}
foreach {port value} {test_mode 1 scan_en 0} {
    set held [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$held ne $value} {
        stop "$port is $held in capture, it must be $value"
    }
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
    }
}
if {$unclocked > 0} {
    stop "$unclocked register clock pins get no clock in capture"
}
puts "capture_hold: capture is the shift constraints with scan_en held at 0, clk at [format %.3f $period] ns"

# Find the APB flops behind the test clock multiplexer
set multiplexer [setting CAPTURE_TEST_CLOCK_MUX u_test_clock_mux.u_cell]
set output [get_pins -quiet $multiplexer/X]
if {$output eq ""} {
    stop "no test clock multiplexer output $multiplexer/X"
}
set apb_cells [get_cells -of_objects [clock_sinks $output]]
if {[llength $apb_cells] == 0} {
    stop "no register behind $multiplexer"
}
set apb_names {}
foreach cell $apb_cells {
    dict set apb_names [get_full_name $cell] 1
}
set core_cells {}
foreach cell [all_registers] {
    if {![dict exists $apb_names [get_full_name $cell]]} {
        lappend core_cells $cell
    }
}
puts "capture_hold: [llength $apb_cells] APB registers behind $multiplexer, [llength $core_cells] core registers and macros"

# Report hold on every path, then on the paths between the APB flops and the core
set worst [sta::worst_slack -min]
set total [sta::total_negative_slack -min]
puts [format "capture_hold: %s hold WNS %.3f ns, TNS %.3f ns" $corner $worst $total]
set everywhere [hold_paths "on every path" 10]
set leaving [hold_paths "from the APB flops to the core" 5 -from $apb_cells -to $core_cells]
set entering [hold_paths "from the core to the APB flops" 5 -from $core_cells -to $apb_cells]
set failures 0
foreach count [list $everywhere $leaving $entering] {
    if {$count != 0} {
        incr failures
    }
}

if {$failures > 0} {
    puts "CAPTURE HOLD FAIL"
    exit 1
}
puts "CAPTURE HOLD PASS"
