# Clock balance after the tree

# Find the trunk's taps
# Each tap's sinks are found by walking its tree down to clock pins, and a partition's clock pin
# counts with the partition's mean latency from its view (::partition_latency, set by the trunk
# hook). Pad buffers go in front of a clock gate or a tap to bring its mean sink arrival up to a
# target, since a tree can only be slowed.
set block [ord::get_db_block]
set ::clock_pad_master [[ord::get_db] findMaster sg13g2_buf_2]
set pad_delay 0.115
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_tap_[0-9]+|clock_partition_u_table[0-9]+)$} [$inst getName]]} {
        lappend taps $inst
    }
}

# Return the clock pins below a net, and the cells that pass the clock on
# Buffers and inverters are walked through. A clock gate or the test clock multiplexer is listed
# as a gate and, unless told otherwise, walked through as well.
proc tree_below {net {through_gates 1}} {
    set sinks {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} $master]} {
            lappend sinks $iterm
            continue
        }
        set gate [regexp {^sg13g2_(slgcp|lgcp|mux2)_} $master]
        if {$gate} {
            lappend gates $inst
            if {!$through_gates} {
                continue
            }
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [tree_below [$output getNet] $through_gates] below_sinks below_gates
                lappend sinks {*}$below_sinks
                lappend gates {*}$below_gates
            }
        }
    }
    return [list $sinks $gates]
}

# Return a pin's latest arrival
proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Return the mean arrival of clock pins
# Below the test clock multiplexer the sinks also see pclk, so their delay below it is added to
# the core clock's arrival at its input.
proc mean_arrival {sinks} {
    set total 0.0
    set count 0
    foreach iterm $sinks {
        set arrival [pin_arrival $iterm]
        if {$arrival eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "lsh_table"} {
            set arrival [expr {$arrival + $::partition_latency}]
        }
        if {[string match u_apb_slave.* [$inst getName]]} {
            set mux [[$iterm getNet] getFirstDriverInst]
            while {![string match *u_test_clock_mux* [$mux getName]]} {
                set mux [[[$mux findITerm A] getNet] getFirstDriverInst]
            }
            set arrival [expr {$arrival - [pin_arrival [$mux findITerm X]] + [pin_arrival [$mux findITerm A1]] + 0.2}]
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count > 0 ? $total / $count : ""}]
}

# Return the clock output of a tap or gate, and its clock input
proc clock_pins {inst} {
    switch -glob [[$inst getMaster] getName] {
        sg13g2_slgcp* - sg13g2_lgcp* {
            return [list [$inst findITerm GCLK] [$inst findITerm CLK]]
        }
        sg13g2_mux2* {
            return [list [$inst findITerm X] [$inst findITerm A1]]
        }
        default {
            return [list [$inst findITerm X] [$inst findITerm A]]
        }
    }
}

# Put pad buffers in front of a clock input
proc add_pads {input count prefix} {
    set block [ord::get_db_block]
    lassign [$input getAvgXY] found x y
    for {set pad 0} {$pad < $count} {incr pad} {
        set name ${prefix}_$pad
        set inst [odb::dbInst_create $block $::clock_pad_master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$inst findITerm A] connect [$input getNet]
        [$inst findITerm X] connect $net
        $input disconnect
        $input connect $net
    }
}

# Bring each clock gate up to its tap
# A gate's registers are reached through the gate and often a tree one level shallower than the
# tap's other registers, so they came up to 0.5 ns early. Each gate is padded to the mean of the
# tap's ungated registers, or in a tap of gates alone to the mean of its gates. Padding the gates
# of such a tap to its latest gate raised every tap by about 0.6 ns.
estimate_parasitics -placement
set gate_pads 0
foreach tap $taps {
    lassign [tree_below [[lindex [clock_pins $tap] 0] getNet] 0] sinks gates
    set gate_arrivals {}
    foreach gate $gates {
        lassign [tree_below [[lindex [clock_pins $gate] 0] getNet]] gate_sinks
        lappend gate_arrivals [mean_arrival $gate_sinks]
    }
    set reference [mean_arrival $sinks]
    if {$reference eq ""} {
        set known [lsearch -all -inline -not $gate_arrivals {}]
        if {[llength $known] == 0} {
            continue
        }
        set reference [expr {[tcl::mathop::+ {*}$known] / double([llength $known])}]
    }
    foreach gate $gates arrival $gate_arrivals {
        if {$arrival eq "" || [string match *u_test_clock_mux* [$gate getName]]} {
            continue
        }
        set count [expr {int(round(($reference - $arrival) / $pad_delay))}]
        if {$count > 0} {
            add_pads [lindex [clock_pins $gate] 1] $count [$gate getName]_balance
            incr gate_pads $count
        }
    }
}
puts "clock_balance: $gate_pads pad buffers ahead of clock gates"

# Bring every tap up to the latest one
# Pads are stacked at their tap and spread by legalization, which added up to 0.6 ns to a tap with
# twenty of them, so each pass measures after legalizing. Further passes take up what the earlier
# passes' pads add, towards the first pass's target: chasing the latest tap again in each pass
# moved every tap about 0.1 ns later a pass.
foreach pass {1 2 3} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach tap $taps {
        lassign [tree_below [[lindex [clock_pins $tap] 0] getNet]] sinks
        set arrival [mean_arrival $sinks]
        if {$arrival ne ""} {
            dict set arrivals [$tap getName] $arrival
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    if {$pass == 1} {
        set target $latest
    }
    set pads 0
    foreach tap $taps {
        set name [$tap getName]
        if {![dict exists $arrivals $name]} {
            continue
        }
        set count [expr {int(round(($target - [dict get $arrivals $name]) / $pad_delay))}]
        if {$count > 0} {
            add_pads [lindex [clock_pins $tap] 1] $count ${name}_balance$pass
            incr pads $count
        }
    }
    set order [lsort -real -stride 2 -index 1 $arrivals]
    puts "clock_balance: earliest taps [lrange $order 0 9]"
    puts "clock_balance: latest taps [lrange $order end-9 end]"
    puts [format "clock_balance: pass %d, tap sink arrivals %.3f to %.3f ns over %d taps, %d pad buffers" \
        $pass $earliest $latest [dict size $arrivals] $pads]
}
