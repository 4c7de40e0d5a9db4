# Flat timing across both levels

set check_name flat_timing
set check_verdict "FLAT TIMING"
source [file join [file dirname [info script]] load_level.tcl]

# Tell whether a driver named in the annotation report has a load
proc has_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return 1
        }
        set pin [sta::get_port_pin $port]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_full_name $other] ne $name} {
            return 1
        }
    }
    return 0
}

# Print the worst endpoints of one check, one line each
proc worst_endpoints {check side count} {
    global label
    set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $paths] == 0} {
        stop "no $check path to report"
    }
    set ranked {}
    foreach path $paths {
        lappend ranked [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set rank 0
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        incr rank
        puts [format "flat_timing: %s %s path %d slack %.3f ns at %s" $label $check $rank {*}$entry]
    }
}

set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
set top [setting FLAT_TOP]
set label "$corner $mode"
puts "flat_timing: $top, $corner corner, $mode mode"

# Read the corner's libraries
read_libraries [setting FLAT_LIBS]

# Read both levels' netlists and link them through the hierarchy
read_input netlist [setting FLAT_TOP_NETLIST] read_verilog
set partition [setting FLAT_PARTITION lsh_table]
set partition_netlist [setting FLAT_PARTITION_NETLIST ""]
if {$partition_netlist ne ""} {
    read_input netlist $partition_netlist read_verilog
}
if {[catch {link_design -no_black_boxes $top} linked] || $linked != 1} {
    stop "cannot link $top from its netlists"
}

# Find the partition's placed copies
set copies {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $partition"] {
    lappend copies [get_full_name $cell]
}
if {$partition_netlist ne "" && [llength $copies] == 0} {
    stop "$top holds no instance of $partition"
}
if {[llength $copies] > 0} {
    puts "flat_timing: [llength $copies] copies of $partition linked from its netlist: $copies"
}

# Read the parasitics of the top and of every copy
set top_kind [setting FLAT_TOP_PARASITICS extracted]
# Each file's capacitance is scaled to the corner as sign-off scales its extraction.
set top_spef [setting FLAT_TOP_SPEF]
set scaled [corner_parasitics $top_spef $corner]
read_input "$top_kind parasitics of $top" $scaled read_spef
if {$scaled ne $top_spef} {
    file delete $scaled
}
if {[llength $copies] > 0} {
    set partition_spef [setting FLAT_PARTITION_SPEF]
    set scaled [corner_parasitics $partition_spef $corner]
    foreach copy $copies {
        read_input "parasitics of $copy" $scaled [list read_spef -path $copy]
    }
    if {$scaled ne $partition_spef} {
        file delete $scaled
    }
}

# Check that every driver with a load is annotated in full
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set section ""
set unannotated {}
set partial {}
set expected {}
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        dict set expected unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        dict set expected partial $count
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        lappend $section [string trim $name]
    }
}
if {[dict size $expected] != 2 || [llength $unannotated] != [dict get $expected unannotated] ||
    [llength $partial] != [dict get $expected partial]} {
    stop "cannot read the parasitic annotation report"
}
if {[llength $partial] > 0} {
    stop "[llength $partial] nets are only partly annotated, first [lindex $partial 0]"
}
set missing 0
foreach name $unannotated {
    if {[has_loads $name]} {
        incr missing
        if {$missing <= 5} {
            puts "flat_timing: no parasitics on the net of $name"
        }
    }
}
if {$missing > 0} {
    stop "$missing loaded nets have no parasitics"
}
puts "flat_timing: every loaded net annotated ([llength $unannotated] drivers without a load left out)"

# Read the constraints of the mode
read_constraints [setting FLAT_SDC] [clock_tree_built]

# Report slack by check
set failures 0
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {abs($worst) > 1e6} {
        stop "no constrained $check path"
    }
    set verdict pass
    if {$worst < 0} {
        set verdict FAIL
        incr failures
    }
    puts [format "flat_timing: %s %s WNS %.3f ns TNS %.3f ns %s" $label $check $worst $total $verdict]
}
worst_endpoints setup max 10
worst_endpoints hold min 10

# Scan enable
# In the modes of FLAT_SCAN_ENABLE_MODES, scan_en must be free and timed, setup and hold, to every
# scan-enable pin of the scan flops and clock gates. Elsewhere a case value may hold it.
set enable_port [get_ports -quiet scan_en]
if {$enable_port eq ""} {
    stop "$top has no port scan_en"
}
set enable_pins {}
foreach pin [get_pins -quiet -hierarchical */SCE] {
    if {[get_property $pin direction] eq "input"} {
        dict set enable_pins [get_full_name $pin] 1
    }
}
if {[dict size $enable_pins] == 0} {
    stop "$top has no scan-enable pin SCE"
}
set held [sta::pin_sim_logic_value [sta::get_port_pin $enable_port]]
if {$mode ni [setting FLAT_SCAN_ENABLE_MODES shift]} {
    puts "flat_timing: $label scan_en is not timed in this mode, its logic value is $held"
} elseif {$held in {0 1}} {
    puts "flat_timing: $label FAIL scan_en is held at $held, so none of [dict size $enable_pins] scan-enable pins is timed from it"
    incr failures
} else {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -from $enable_port -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set timed 0
        set worst ""
        foreach path $paths {
            if {![dict exists $enable_pins [get_full_name [get_property $path endpoint]]]} {
                continue
            }
            incr timed
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set untimed [expr {[dict size $enable_pins] - $timed}]
        if {$untimed > 0} {
            puts "flat_timing: $label FAIL scan_en $check timed to $timed of [dict size $enable_pins] scan-enable pins"
            incr failures
        } elseif {$worst < 0} {
            puts [format "flat_timing: %s FAIL scan_en %s worst %.3f ns at %d scan-enable pins" $label $check $worst $timed]
            incr failures
        } else {
            puts [format "flat_timing: %s scan_en %s worst %.3f ns at %d scan-enable pins, pass" $label $check $worst $timed]
        }
    }
}

if {$failures > 0} {
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS"
