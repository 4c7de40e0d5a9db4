# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the flow's own copy of the constraints is replaced here.
set ::clock_tree_built 1
source $::env(EXEDRA_LSH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the taps of the trunk
# Each tap's sinks are found by walking its tree down to clock pins, and a partition's clock pin
# counts with the partition's mean latency from its view. Pad buffers in front of every tap then
# bring its mean sink arrival to that of the latest tap. Further passes take up the load that the
# first pass's pads add to the trunk.
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]

# Return the clock pins below a net
# Buffers, inverters, clock gates and the test clock multiplexer pass the clock on.
proc tap_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} [[$inst getMaster] getName]]} {
            lappend sinks $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[tap_sinks [$output getNet]]
            }
        }
    }
    return $sinks
}

# Return a pin's latest arrival
proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Return a tap's mean sink arrival
# Below the test clock multiplexer the sinks also see pclk, so their delay below it is added to
# the core clock's arrival at its input.
proc tap_arrival {driver} {
    set total 0.0
    set count 0
    foreach iterm [tap_sinks [[$driver findITerm X] getNet]] {
        set arrival [pin_arrival $iterm]
        if {$arrival eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "lsh_table"} {
            set arrival [expr {$arrival + $::partition_latency}]
        }
        if {[string match u_apb_slave.* [$inst getName]]} {
            set mux [[[$iterm getNet] getFirstDriverInst] getName]
            while {![string match *u_test_clock_mux* $mux]} {
                set mux [[[[block_inst $mux] findITerm A] getNet] getFirstDriverInst]
                set mux [$mux getName]
            }
            set mux [block_inst $mux]
            set arrival [expr {$arrival - [pin_arrival [$mux findITerm X]] + [pin_arrival [$mux findITerm A1]] + 0.2}]
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count > 0 ? $total / $count : ""}]
}

proc block_inst {name} {
    return [[ord::get_db_block] findInst $name]
}

foreach pass {1 2 3} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach tap $::clock_taps {
        set driver [lindex $tap 0]
        set arrival [tap_arrival $driver]
        if {$arrival ne ""} {
            dict set arrivals [$driver getName] $arrival
        }
    }
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set pad_delay 0.115
    set pads 0
    foreach tap $::clock_taps {
        set driver [lindex $tap 0]
        set name [$driver getName]
        if {![dict exists $arrivals $name]} {
            continue
        }
        set count [expr {int(round(($target - [dict get $arrivals $name]) / $pad_delay))}]
        set input [$driver findITerm A]
        lassign [$input getAvgXY] found x y
        for {set pad 0} {$pad < $count} {incr pad} {
            set pad_name ${name}_pad${pass}_$pad
            set inst [odb::dbInst_create $block $pad_master $pad_name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block $pad_name]
            $net setSigType CLOCK
            [$inst findITerm A] connect [$input getNet]
            [$inst findITerm X] connect $net
            $input disconnect
            $input connect $net
            incr pads
        }
    }
    set order [lsort -real -stride 2 -index 1 $arrivals]
    puts "post_cts: earliest taps [lrange $order 0 9]"
    puts "post_cts: latest taps [lrange $order end-9 end]"
    puts [format "post_cts: pass %d, tap sink arrivals %.3f to %.3f ns over %d taps, %d pad buffers" \
        $pass $earliest $target [dict size $arrivals] $pads]
}
detailed_placement
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Take out chains of rebuffers and repair again
# The repair can string dozens of single-load rebuffer cells one after another on a path and then
# stop there, which cost the merge 3.5 ns, and a second full repair strung a new chain of 26 on
# the merge's loop. Every rebuffer whose only load is another rebuffer, or whose driver is one,
# goes. Setup is then repaired without new buffers, and hold on its own.
proc chained_rebuffers {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set others {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend others $other
                }
            }
            if {[llength $others] == 1 && [string match rebuffer* [[[lindex $others 0] getInst] getName]]} {
                lappend chained [$inst getName]
                break
            }
        }
    }
    return $chained
}

set chained [chained_rebuffers]
puts "post_cts: [llength $chained] chained rebuffers"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -setup_margin 0 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
puts "post_cts: [llength [chained_rebuffers]] chained rebuffers left"

# Legalize the repair buffers
detailed_placement
check_placement -verbose
