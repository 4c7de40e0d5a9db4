# Top scan chain check

set database $::env(EXEDRA_LSH_DATABASE)
set failures 0

proc fail {message} {
    global failures
    puts "check_scan_chains: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_scan_chains: ok $message"
}

# Tell buffers and delay cells, which a scan path may pass through
proc buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Find every scan element that a net reaches, through buffers and delay cells
# An element is a scan flop, a partition's scan input or a scan output port.
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            lappend found [list partition $inst $bit]
        } elseif {[$iterm isInputSignal] && [buffer $inst]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# Follow a net back through buffers to the port that drives it
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Follow a clock net back through buffers, inverters and clock gates to a port or another cell
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf* - sg13g2_inv* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_slgcp* {
                set net [[$inst findITerm CLK] getNet]
            }
            default {
                return "[$inst getName]/[[$driver getMTerm] getName]"
            }
        }
    }
    return "none"
}

# Read the placed top
puts "check_scan_chains: reading $database"
read_db $database
set block [ord::get_db_block]

# Count the flops
source [file join [file dirname [info script]] scan_flops.tcl]
set scan_flops [scan_flops_of $block]

# Check the scan pins of every flop, clock gate and partition
set unconnected 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lsh_table"} {
        set enable [$inst findITerm scan_en]
    } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master]} {
        set enable [$inst findITerm SCE]
    } else {
        continue
    }
    if {[driving_port [$enable getNet]] ne "scan_en"} {
        fail "[$inst getName] [[$enable getMTerm] getName] is not on scan_en"
        incr unconnected
    }
    if {[string match sg13g2_sdf* $master]} {
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0)} {
            fail "[$inst getName] SCD is not driven"
            incr unconnected
        }
    }
}
if {$unconnected == 0} {
    pass "every scan enable pin on scan_en and every SCD driven"
}

# Name the clock roots of the APB flops
# The top's clock trunk copies the test clock multiplexer into each tile of its flops, as it does
# every clock gate. A copy counts as the multiplexer when it is of the same cell and each of its
# inputs traces back, through buffers, to the same source as the original's.
set mux [$block findInst u_test_clock_mux.u_cell]
set apb_roots {}
if {$mux eq "NULL"} {
    fail "no test clock multiplexer"
} else {
    lappend apb_roots "[$mux getName]/X"
    foreach copy [$block getInsts] {
        if {![string match u_test_clock_mux.u_cell_tile_* [$copy getName]]} {
            continue
        }
        set same [expr {[$copy getMaster] eq [$mux getMaster]}]
        foreach pin {A0 A1 S} {
            if {$same && [clock_root [[$copy findITerm $pin] getNet]] ne [clock_root [[$mux findITerm $pin] getNet]]} {
                set same 0
            }
        }
        if {!$same} {
            fail "[$copy getName] is not a copy of the test clock multiplexer"
        }
        # A failed copy is reported here once, and not again for each of its chain's flops.
        lappend apb_roots "[$copy getName]/X"
    }
}
set apb_root [join $apb_roots " or "]

# Trace every chain from its scan input
set visited [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set elements {}
    set end ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind object index
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $visited [list $object $index]]} {
            set end "a loop at [$object getName]"
            break
        }
        dict set visited [list $object $index] $bit
        lappend elements [list $kind $object $index]
        if {$kind eq "flop"} {
            set net [[$object findITerm Q] getNet]
        } else {
            set net [[$object findITerm "scan_out\[$index\]"] getNet]
        }
    }
    if {$end ne "scan_out\[$bit\]"} {
        fail "chain $bit ends at '$end' after [llength $elements] elements"
        continue
    }

    # Check that a partition chain passes through its own partition alone
    if {$bit < 16} {
        set expected [list partition u_table[expr {$bit / 4}] [expr {$bit % 4}]]
        lassign [lindex $elements 0] kind object index
        if {[llength $elements] != 1 || [list $kind [$object getName] $index] ne $expected} {
            fail "chain $bit does not pass through [lindex $expected 1] scan_in\[[lindex $expected 2]\] alone"
        } else {
            pass "chain $bit through [$object getName] scan_in\[$index\] to scan_out\[$index\]"
        }
        continue
    }

    # Check that a top chain holds flops of one clock root and ends on no synchronizer's first stage
    set flops {}
    foreach element $elements {
        lassign $element kind object
        if {$kind ne "flop"} {
            fail "chain $bit passes through [$object getName]"
        }
        lappend flops $object
    }
    if {[llength $flops] == 0} {
        fail "chain $bit holds no flop"
        continue
    }
    set roots [dict create]
    foreach inst $flops {
        dict incr roots [clock_root [[$inst findITerm CLK] getNet]]
    }
    set expected_root [expr {$bit == 31 ? $apb_root : "clk"}]
    set allowed [expr {$bit == 31 ? $apb_roots : [list clk]}]
    set foreign [lmap root [dict keys $roots] {expr {$root in $allowed ? [continue] : $root}}]
    set first [[lindex $flops 0] getName]
    set last [[lindex $flops end] getName]
    set before $failures
    if {[llength $flops] > 600} {
        fail "chain $bit holds [llength $flops] flops, over 600"
    }
    if {[llength $foreign] > 0} {
        fail "chain $bit mixes clock roots or is not on $expected_root: $roots"
    }
    if {[string match *stage1_q* $last]} {
        fail "chain $bit ends on the synchronizer first stage $last"
    }
    if {$failures == $before} {
        pass "chain $bit holds [llength $flops] flops on $expected_root, $first to $last"
    }
}

# Check that the chains hold every scan flop
set stitched 0
foreach inst $scan_flops {
    if {[dict exists $visited [list $inst {}]]} {
        incr stitched
    }
}
if {$stitched != [llength $scan_flops]} {
    fail "chains hold $stitched of [llength $scan_flops] scan flops"
} else {
    pass "chains hold all [llength $scan_flops] scan flops"
}

# Report
puts "check_scan_chains: $failures failures"
if {$failures > 0} {
    exit 1
}
