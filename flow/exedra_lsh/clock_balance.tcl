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

# Take pad buffers out from in front of a clock input, nearest first
# Only pads whose names begin with the prefix go. Returns the number taken out.
proc remove_pads {input count prefix} {
    set removed 0
    while {$removed < $count} {
        set net [$input getNet]
        set pad [$net getFirstDriverInst]
        if {$pad eq "NULL" || [string first $prefix [$pad getName]] != 0} {
            break
        }
        set upstream [[$pad findITerm A] getNet]
        $input disconnect
        $input connect $upstream
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# Split each clock tree buffer that drives more than the fanout limit
# The tree builder left one buffer at the root of a gated clock's tree with 16 loads, against the
# cell library's limit of 8. Each such buffer gets copies of its own cell on the same input net,
# and its loads are shared among them in groups along the loads' longer spread, each copy placed
# at its group's centre for the detailed placer to legalize. Returns the number of
# copies.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        set input {}
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set output $iterm
            } elseif {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || $output eq ""} {
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                set location [[$iterm getInst] getLocation]
                lappend loads [list $iterm [lindex $location 0] [lindex $location 1]]
            }
        }
        set count [llength $loads]
        if {$count <= $limit || [llength [$net getBTerms]] > 0} {
            continue
        }

        # Share the loads in order along their longer spread
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set groups [expr {($count + $limit - 1) / $limit}]
        set size [expr {($count + $groups - 1) / $groups}]

        # The first group stays on the buffer, and each further group gets a copy
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name "[$inst getName]_split_$group"
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block "[$net getName]_split_$group"]
            $copy_net setSigType CLOCK
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]]] / [llength $members])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]]] / [llength $members])}]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
            [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            puts "clock_balance: [$inst getName] drove $count loads, [llength $members] of them moved to $name"
            incr copies
        }
    }
    return $copies
}

# Split the tree's buffers over the fanout limit before measuring
set split_copies [split_clock_fanout 8]
puts "clock_balance: $split_copies copies of clock buffers over the fanout limit"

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
# moved every tap about 0.1 ns later a pass. A tap that got four pads or more counts with the delay
# that its own pads added, and loses pads when it lies past the target: with the pads counted at
# 0.115 ns, the taps with the most pads came out up to 0.25 ns late.
set tap_pads [dict create]
set first_arrivals [dict create]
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
        set first_arrivals $arrivals
    }
    set pads 0
    set removed 0
    foreach tap $taps {
        set name [$tap getName]
        if {![dict exists $arrivals $name]} {
            continue
        }
        set arrival [dict get $arrivals $name]
        set step $pad_delay
        if {[dict exists $tap_pads $name] && [dict get $tap_pads $name] >= 4} {
            set measured [expr {($arrival - [dict get $first_arrivals $name]) / [dict get $tap_pads $name]}]
            if {$measured > 0.5 * $pad_delay && $measured < 3 * $pad_delay} {
                set step $measured
            }
        }
        set count [expr {int(round(($target - $arrival) / $step))}]
        if {$count > 0} {
            add_pads [lindex [clock_pins $tap] 1] $count ${name}_balance$pass
            dict incr tap_pads $name $count
            incr pads $count
        } elseif {$count < 0} {
            set taken [remove_pads [lindex [clock_pins $tap] 1] [expr {-$count}] ${name}_balance]
            dict incr tap_pads $name [expr {-$taken}]
            incr removed $taken
        }
    }
    set order [lsort -real -stride 2 -index 1 $arrivals]
    puts "clock_balance: earliest taps [lrange $order 0 9]"
    puts "clock_balance: latest taps [lrange $order end-9 end]"
    puts [format "clock_balance: pass %d, tap sink arrivals %.3f to %.3f ns over %d taps, %d pad buffers added, %d taken out" \
        $pass $earliest $latest [dict size $arrivals] $pads $removed]
}

# Return whether a clock pin is a top register's or a store macro's on the core clock
# The APB interface's registers are clocked by pclk through the test clock multiplexer, and the
# partitions are taps of their own.
proc top_core_sink {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$inst getMaster] getName] ne "lsh_table" && ![string match u_apb_* [$inst getName]]}]
}

# Bring early leaf trees up to the taps
# Within a tap, the registers of a clock gate's copy or of a shallow branch pass fewer buffers than
# the rest: on the routed top of the run *Top repair margins* the top's registers spread from
# 3.771 to 4.349 ns at the slow corner, and with the partitions' own trees the skew was 0.756 ns.
# Each leaf net whose registers' mean arrival lies more than 0.15 ns before the target gets pads in
# front of its driver, up to 0.05 ns before the target.
detailed_placement
estimate_parasitics -placement
set leaf_floor [expr {$target - 0.15}]
set leaf_goal [expr {$target - 0.05}]
set leaf_pads 0
set leaf_nets 0
foreach tap $taps {
    lassign [tree_below [[lindex [clock_pins $tap] 0] getNet]] sinks
    set leaves [dict create]
    foreach iterm $sinks {
        if {![top_core_sink $iterm]} {
            continue
        }
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    dict for {net_name leaf_sinks} $leaves {
        set net [[lindex $leaf_sinks 0] getNet]
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || $driver eq $tap || [string match *u_test_clock_mux* [$driver getName]]} {
            continue
        }
        # A driver that also feeds further tree cells is not a leaf
        if {[llength [$net getITerms]] != [llength $leaf_sinks] + 1} {
            continue
        }
        set arrival [mean_arrival $leaf_sinks]
        if {$arrival eq "" || $arrival >= $leaf_floor} {
            continue
        }
        set count [expr {int(round(($leaf_goal - $arrival) / $pad_delay))}]
        if {$count > 0} {
            add_pads [lindex [clock_pins $driver] 1] $count [$driver getName]_leaf
            incr leaf_pads $count
            incr leaf_nets
        }
    }
}
puts [format "clock_balance: %d pad buffers ahead of %d leaf drivers earlier than %.3f ns" \
    $leaf_pads $leaf_nets $leaf_floor]

# Report the spread of the registers' arrivals after legalizing
detailed_placement
estimate_parasitics -placement
set low 1e9
set high -1e9
foreach tap $taps {
    lassign [tree_below [[lindex [clock_pins $tap] 0] getNet]] sinks
    foreach iterm $sinks {
        if {![top_core_sink $iterm]} {
            continue
        }
        set arrival [pin_arrival $iterm]
        if {$arrival ne "" && [string is double -strict $arrival] && $arrival > -1e6} {
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
        }
    }
}
puts [format "clock_balance: top register and memory clock arrivals %.3f to %.3f ns" $low $high]
