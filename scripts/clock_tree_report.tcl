# Clock insertion delay and skew

set check_name clock_tree_report
set check_verdict "CLOCK TREE"
source [file join [file dirname [info script]] load_level.tcl]
set failures 0

# Print one figure against its bound and count a miss
proc judge {figure value relation bound source} {
    global failures label
    set text [format "%s %.3f %s %.3f" $figure $value $relation $bound]
    if {[expr "$value $relation $bound"]} {
        puts "clock_tree_report: $label $text pass ($source)"
    } else {
        puts "clock_tree_report: $label $text FAIL ($source)"
        incr failures
    }
}

# Read a clock pin's shortest and longest internal path from a block's timing view
proc view_clock_paths {cell pin} {
    foreach lib $::libs {
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp -indices [format {cell\s*\(\s*"?%s"?\s*\)} $cell] $text found]} {
            continue
        }
        set text [string range $text [lindex $found 1] end]
        if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)} $pin] $text found]} {
            stop "the view of $cell in $lib has no pin $pin"
        }
        set text [string range $text [lindex $found 1] end]
        regexp -indices {\n\s*(pin|bus)\s*\(} $text next
        if {[info exists next]} {
            set text [string range $text 0 [lindex $next 0]]
        }
        set paths {}
        foreach side {min max} {
            set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)[^v]*values\s*\(\s*"([-+.0-9eE]+)"} $side]
            if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
                stop "the view of $cell in $lib gives no ${side}_clock_tree_path rise value on $pin"
            }
            dict set paths $side $value
        }
        return $paths
    }
    stop "no Liberty file of this corner holds the view of $cell"
}

set database [setting CLOCK_TREE_DATABASE]
set corner [setting CLOCK_TREE_CORNER]
set mode [setting SIGNOFF_MODE]
set libs [setting CLOCK_TREE_LIBS]
set label "$corner $mode"
puts "clock_tree_report: $database, $corner corner, $mode mode"

# Read the level at this corner
read_libraries $libs
set design [[read_database $database] getName]
set macros [check_views $corner]

# Find the blocks' internal clock latency
# Scale the views' clock tree paths by the late derate of the constraints, because the views are
# written without it.
set blocks [setting CLOCK_TREE_BLOCKS lsh_table]
set view_derate [setting CLOCK_TREE_VIEW_DERATE 1.05]
set block_paths {}
set registers [all_registers -clock_pins]
foreach pin $registers {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {$cell in $blocks && ![dict exists $block_paths $cell/$name]} {
        dict set block_paths $cell/$name [view_clock_paths $cell $name]
        lassign [dict values [dict get $block_paths $cell/$name]] shortest longest
        puts "clock_tree_report: $label view of $cell, $name to its registers $shortest to $longest ns nominal"
    }
}

# Read the parasitics
read_parasitics [setting CLOCK_TREE_SPEF ""] $corner

# Check that a tree is built
if {![clock_tree_built]} {
    stop "no clock tree to measure in $database"
}

# Read the constraints with the tree built
set sdc [setting CLOCK_TREE_SDC]
read_constraints $sdc 1

# Collect every sink's late arrival by clock
set clocks {}
foreach clock [all_clocks] {
    dict set clocks [get_name $clock] {}
}
if {[dict size $clocks] == 0} {
    stop "$sdc creates no clock"
}
set unclocked 0
foreach pin $registers {
    set reaching [get_property $pin clocks]
    if {[llength $reaching] == 0} {
        incr unclocked
        continue
    }
    if {[llength $reaching] > 1} {
        stop "[get_full_name $pin] is reached by several clocks"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        stop "no arrival at [get_full_name $pin]"
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_full_name $pin]
    if {[dict exists $block_paths $cell/[get_property $pin lib_pin_name]]} {
        set paths [dict get $block_paths $cell/[get_property $pin lib_pin_name]]
        set earliest [expr {$arrival + $view_derate * [dict get $paths min]}]
        set latest [expr {$arrival + $view_derate * [dict get $paths max]}]
        dict lappend clocks [get_name $reaching] [list block $name $arrival $earliest $latest]
    } elseif {$cell in $macros} {
        dict lappend clocks [get_name $reaching] [list SRAM $name $arrival $arrival $arrival]
    } else {
        dict lappend clocks [get_name $reaching] [list flop $name $arrival $arrival $arrival]
    }
}
if {$unclocked > 0} {
    puts "clock_tree_report: $label FAIL $unclocked register clock pins are reached by no clock"
    incr failures
}

# Measure each clock from its source pin
dict for {clock sinks} $clocks {
    set label "$corner $mode $clock"
    if {[llength $sinks] == 0} {
        puts "clock_tree_report: $label FAIL the clock reaches no register"
        incr failures
        continue
    }
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set start [get_property $source arrival_max_rise]
    if {![string is double -strict $start]} {
        set start 0.0
    }
    set counts {flop 0 SRAM 0 block 0}
    set latest {-1e9 {}}
    set earliest {1e9 {}}
    foreach sink $sinks {
        lassign $sink kind name pin_arrival low high
        dict incr counts $kind
        set low [expr {$low - $start}]
        set high [expr {$high - $start}]
        if {$high > [lindex $latest 0]} {
            set latest [list $high $name]
        }
        if {$low < [lindex $earliest 0]} {
            set earliest [list $low $name]
        }
    }
    puts "clock_tree_report: $label sinks [dict get $counts flop] flops, [dict get $counts SRAM] SRAMs, [dict get $counts block] blocks"
    puts "clock_tree_report: $label latest [format %.3f [lindex $latest 0]] ns at [lindex $latest 1]"
    puts "clock_tree_report: $label earliest [format %.3f [lindex $earliest 0]] ns at [lindex $earliest 1]"

    # Judge the required limits at every corner
    judge insertion_delay_ns [lindex $latest 0] <= 5.1 requirement
    judge skew_ns [expr {[lindex $latest 0] - [lindex $earliest 0]}] <= 0.7 requirement

    # Judge the split of the core clock's latency at the slow corner
    # The split is the specification's (Clocking): the trunk and branch reach the partition pins
    # within 3.3 ns and the partition's own tree reaches its sinks within 0.7 to 1.7 ns, so no sink
    # is later than 5.0 ns.
    if {$corner ne "slow" || $clock ne "clk"} {
        continue
    }
    if {$design eq "lsh_table"} {
        judge partition_latest_ns [lindex $latest 0] <= 1.7 "specification, clocking"
        judge partition_earliest_ns [lindex $earliest 0] >= 0.7 "specification, clocking"
    } elseif {$design eq "exedra_lsh"} {
        judge sink_latest_ns [lindex $latest 0] <= 5.0 "specification, clocking"
        set trunk -1e9
        foreach sink $sinks {
            lassign $sink kind name pin_arrival
            if {$kind eq "block"} {
                set trunk [expr {max($trunk, $pin_arrival - $start)}]
            }
        }
        if {$trunk < 0} {
            puts "clock_tree_report: $label FAIL no partition clock pin found"
            incr failures
        } else {
            judge trunk_ns $trunk <= 3.3 "specification, clocking"
        }
        set ready -1e9
        foreach pin [get_fanin -to [get_ports query_ready] -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} {
                set ready [expr {max($ready, [get_property $pin arrival_max_rise] - $start)}]
            }
        }
        # The query_ready register's arrival has no target of its own: sign-off counts the port
        # budgets from the mean arrival at the port registers, and the integration notes give
        # the latency that the neighbouring blocks' clocks match. It is printed for those notes.
        if {$ready < 0} {
            puts "clock_tree_report: $label FAIL no register drives query_ready"
            incr failures
        } else {
            puts [format "clock_tree_report: %s query_ready_register_ns %.3f (integration figure, no target)" \
                $label $ready]
        }
    }
}

if {$failures > 0} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
