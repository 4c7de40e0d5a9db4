# Top scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    return ""
}

# Tell a synchronizer's first stage by its name in the wrappers
proc first_stage {inst} {
    string match *stage1_q* [$inst getName]
}

# Find a grid cell's place along a Hilbert curve of side 2^order
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Order flops along a Hilbert curve over the core, each synchronizer's first stage right ahead
# of its second
# The curve keeps neighbours close in both directions, which suits flops that sit in north-south
# strips, the east-west band and the store channels alike. A first stage then drives only its
# second stage, on D and SCD, and never ends a chain.
proc curve_order {flops} {
    set core [[ord::get_db_block] getCoreArea]
    set order 8
    set cells [expr {1 << $order}]
    set cell_width [expr {[$core dx] / double($cells)}]
    set cell_height [expr {[$core dy] / double($cells)}]
    set keyed {}
    set first_stages {}
    foreach inst $flops {
        if {[first_stage $inst]} {
            lappend first_stages $inst
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
        set column [expr {min($cells - 1, max(0, int($x / $cell_width)))}]
        set row [expr {min($cells - 1, max(0, int($y / $cell_height)))}]
        lappend keyed [list [hilbert_index $order $column $row] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $entry 1]
    }
    foreach inst $first_stages {
        set second ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [$master getName]]} {
                set second [$iterm getInst]
            }
        }
        set position [lsearch -exact $ordered $second]
        if {$second eq "" || $position < 0} {
            error "scan: no second stage after [$inst getName]"
        }
        set ordered [linsert $ordered $position $inst]
    }
    return $ordered
}

# Group the scan flops by clock root
# Core flops reach the clk port through clock gates. The APB flops sit behind the test clock
# multiplexer, which makes them a domain of their own.
set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
}
dict for {root flops} $domains {
    puts "scan: [llength $flops] flops clocked from '$root'"
}
set apb_roots [lsearch -all -inline -glob [dict keys $domains] u_test_clock_mux*]
if {![dict exists $domains clk] || [llength $apb_roots] != 1 || [dict size $domains] != 2} {
    error "scan: expected the flops on clk and behind the test clock multiplexer alone"
}

# Cut the core flops into 15 chains of nearly equal length
# A cut that would follow a first stage moves one flop on, so that its second stage stays with it.
set core_flops [curve_order [dict get $domains clk]]
set count [llength $core_flops]
if {$count > 15 * 600} {
    error "scan: $count core flops do not fit 15 chains of 600"
}
set chains {}
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
    set end [expr {($chain + 1) * $count / 15}]
    if {$end > $start && $end < $count && [first_stage [lindex $core_flops [expr {$end - 1}]]]} {
        incr end
    }
    lappend chains [expr {16 + $chain}] [lrange $core_flops $start [expr {$end - 1}]]
    set start $end
}
lappend chains 31 [curve_order [dict get $domains [lindex $apb_roots 0]]]

# Find the scan enable behind its port buffer
# The flow buffered the ports before global placement, so the scan pins join the buffered net,
# and the new scan ports get a buffer of the same kind.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set port_buffer [$inst getMaster]
        set scan_enable [[$inst findITerm X] getNet]
    }
}
if {![info exists port_buffer]} {
    error "scan: scan_en has no port buffer"
}

# Add a port buffer next to the port's pin, inside the core
proc add_port_buffer {master bterm name input output} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Stitch every chain from its scan input to its scan output
foreach {bit flops} $chains {
    if {[llength $flops] > 600} {
        error "scan: chain $bit would hold [llength $flops] flops"
    }
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $port_net
    }
    set net [odb::dbNet_create $block "scan_in_${bit}_buffered"]
    add_port_buffer $port_buffer $scan_in "scan_in_${bit}_buffer" $port_net $net

    # Link each flop's SCD to the previous flop's Q
    set link_length 0
    set previous ""
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $net
        }
        set box [$inst getBBox]
        if {$previous ne ""} {
            lassign $previous x y
            incr link_length [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        }
        set previous [list [$box xMin] [$box yMin]]
    }

    # Give every 64 flops along the chain their own scan enable buffer
    # One net to all scan enable pins stalls the resizer's repair for many minutes, and neighbours
    # along the chain sit close together, so each group's buffer lies near its flops.
    for {set start 0} {$start < [llength $flops]} {incr start 64} {
        set group [lrange $flops $start [expr {$start + 63}]]
        set x 0
        set y 0
        foreach inst $group {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set name "scan_enable_${bit}_[expr {$start / 64}]"
        set group_net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $port_buffer "${name}_buffer"]
        [$buffer findITerm A] connect $scan_enable
        [$buffer findITerm X] connect $group_net
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        foreach inst $group {
            [$inst findITerm SCE] connect $group_net
        }
    }

    # Replace the RTL's tie on the scan output by a buffer from the last flop
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set port_net [$scan_out getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$bit\]"]
        $scan_out connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$port_net getITerms]] > 0} {
        error "scan: scan_out\[$bit\] is driven by more than the RTL's tie"
    }
    add_port_buffer $port_buffer $scan_out "scan_out_${bit}_buffer" $net $port_net
    set link_length [format %.1f [expr {$link_length / double($dbu) / 1000.0}]]
    puts "scan: chain $bit holds [llength $flops] flops with $link_length mm of links,\
        [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
