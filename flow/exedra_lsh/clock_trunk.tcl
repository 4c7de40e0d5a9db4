# Clock trunk of the top

# Trunk settings
# The flow sources this file inside a procedure, so the values that the procedures below share are
# made global.
global block db_units trunk_master stage_length tile_size core_west band_south band_y band_nodes
global rib_nodes
set trunk_cell sg13g2_buf_16
set stage_length 320.0
set tile_size 320.0

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($db_units)}]
set core_south [expr {[$core yMin] / double($db_units)}]
set trunk_master [[ord::get_db] findMaster $trunk_cell]

# Place a buffer on a new net and return the net
proc clock_trunk_buffer {name master x y input_net} {
    global block db_units
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $db_units - [$master getWidth] / 2)}] \
        [expr {round($y * $db_units - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } else {
            $iterm connect $output
        }
    }
    return $output
}

# Chain buffers along a Manhattan path, first in x, and return the last net
proc clock_trunk_chain {prefix x0 y0 x1 y1 input_net} {
    global trunk_master stage_length
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / $stage_length)))}]
    set net $input_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= $across} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
        }
        set net [clock_trunk_buffer ${prefix}_$stage $trunk_master $x $y $net]
    }
    return $net
}

# Return a pin's position in microns
proc clock_trunk_position {iterm} {
    global db_units
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($db_units)}] [expr {$y / double($db_units)}]]
}

# Return the tile of a position
# Tiles are aligned to the central band, so that the band is one row of tiles.
proc clock_trunk_tile {x y} {
    global tile_size core_west band_south
    return [expr {int(floor(($x - $core_west) / $tile_size))}],[expr {int(floor(($y - $band_south) / $tile_size))}]
}

# Return the output net of a cell that passes the clock on, or an empty string
# A clock gate or the test clock multiplexer drives at least one clock pin.
proc clock_trunk_passed_net {inst} {
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getSigType] eq "CLOCK" && ![$load isOutputSignal]} {
                return $net
            }
        }
    }
    return ""
}

# Return the expected delay from a tap's input to the sinks of a tree of a given size
# These are the slow corner's figures for the tap and one, two or three levels of clusters of eight.
proc clock_trunk_leaf {count} {
    set levels 0
    while {$count > 1} {
        set count [expr {($count + 7) / 8}]
        incr levels
    }
    return [lindex {0.13 0.34 0.45 0.62 0.8} [expr {min($levels, 4)}]]
}

# Find the clock net and its sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $db_units}]
set partition_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
        lappend partition_pins $iterm
    } else {
        lappend sinks $iterm
    }
}
if {[llength $partition_pins] != 4} {
    error "clock_trunk: expected four partition clock pins on clk, found [llength $partition_pins]"
}
puts "clock_trunk: clk has [llength $sinks] sinks besides [llength $partition_pins] partition pins"

# Find the central band between the partition rows
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_south {}
set band_north {}
set partition_west {}
foreach iterm $partition_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMax] < $die_middle} {
        lappend band_south [$box yMax]
    } else {
        lappend band_north [$box yMin]
    }
    lappend partition_west [$box xMin]
}
set band_south [expr {[tcl::mathfunc::max {*}$band_south] / double($db_units)}]
set band_north [expr {[tcl::mathfunc::min {*}$band_north] / double($db_units)}]
set band_y [expr {($band_south + $band_north) / 2}]
set west_x [expr {($core_west + [tcl::mathfunc::min {*}$partition_west] / double($db_units)) / 2}]
puts [format "clock_trunk: band %.1f to %.1f um, west strip trunk at x %.1f um" $band_south $band_north $west_x]

# Split every clock gate by tile
# A gate whose registers spread over several tiles gets a copy in each further tile, placed among
# its registers there, with the same enable and test enable. Without that, one gate's tree spanned
# up to 1.4 mm and its registers were clocked up to 2 ns after the ungated ones.
set copies 0
foreach iterm $sinks {
    set gate [$iterm getInst]
    set gated_net [clock_trunk_passed_net $gate]
    if {$gated_net eq ""} {
        continue
    }
    set groups {}
    foreach load [$gated_net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        lassign [clock_trunk_position $load] x y
        dict lappend groups [clock_trunk_tile $x $y] [list $load $x $y]
    }
    set largest ""
    set most 0
    dict for {tile members} $groups {
        if {[llength $members] > $most} {
            set largest $tile
            set most [llength $members]
        }
    }
    dict for {tile members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set x [expr {round($sum_x / [llength $members] * $db_units)}]
        set y [expr {round($sum_y / [llength $members] * $db_units)}]
        if {$tile eq $largest} {
            $gate setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tile_$tile]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block [$gated_net getName]_tile_$tile]
        $copy_net setSigType CLOCK
        foreach pin [$gate getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set copy_pin [$copy findITerm [[$pin getMTerm] getName]]
            if {$net eq $gated_net} {
                $copy_pin connect $copy_net
            } else {
                $copy_pin connect $net
            }
        }
        foreach member $members {
            set load [lindex $member 0]
            $load disconnect
            $load connect $copy_net
        }
        incr copies
    }
}
puts "clock_trunk: $copies clock gate copies"

# Buffer the enables of the gate copies
# Each enable now reaches copies up to a millimetre apart, which the placement's repair never saw.
estimate_parasitics -placement
repair_design

# Group the sinks by tile and kind
# Registers and memories take one tap in each tile and the cells that pass the clock on another,
# so that the two can be given different delays.
set tiles {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $partition_pins} {
        continue
    }
    lassign [clock_trunk_position $iterm] x y
    set passed_net [clock_trunk_passed_net [$iterm getInst]]
    set kind [expr {$passed_net eq "" ? "registers" : "gates"}]
    dict lappend tiles [clock_trunk_tile $x $y]/$kind [list $iterm $x $y $passed_net]
}

# Build the root and the west strip trunk
set root_net [clock_trunk_buffer clock_trunk_root $trunk_master $port_x [expr {$core_south + 5}] $clock_net]
set trunk_net [clock_trunk_chain clock_trunk_west $port_x [expr {$core_south + 5}] $west_x $band_y $root_net]

# Build the band trunk east to the last tile
# The band trunk has a node in every tile column, and ribs run north and south from it with a node
# in every tile row, so that no trunk net drives more than a few taps.
set east_end $west_x
dict for {key members} $tiles {
    foreach member $members {
        set east_end [expr {max($east_end, [lindex $member 1])}]
    }
}
set last_column [lindex [split [clock_trunk_tile $east_end $band_y] ,] 0]
set band_nodes [dict create]
set x_previous $west_x
for {set column 0} {$column <= $last_column} {incr column} {
    set x [expr {$column == 0 ? $west_x : $core_west + ($column + 0.5) * $tile_size}]
    if {$x > $x_previous + 1} {
        set trunk_net [clock_trunk_buffer clock_trunk_band_$column $trunk_master $x $band_y $trunk_net]
    }
    dict set band_nodes $column [list $x $trunk_net]
    set x_previous $x
}

# Return the trunk node of a tile, building the rib up to it
proc clock_trunk_node {tile} {
    global band_nodes rib_nodes trunk_master tile_size band_south band_y
    lassign [split $tile ,] column row
    if {[dict exists $rib_nodes $tile]} {
        return [dict get $rib_nodes $tile]
    }
    if {$row == 0} {
        return [lindex [dict get $band_nodes $column] 1]
    }
    set inner [expr {$row > 0 ? $row - 1 : $row + 1}]
    set inner_net [clock_trunk_node $column,$inner]
    set x [lindex [dict get $band_nodes $column] 0]
    set y [expr {$band_south + ($row + 0.5) * $tile_size}]
    set net [clock_trunk_buffer clock_trunk_rib_${column}_[expr {$row + 100}] $trunk_master $x $y $inner_net]
    dict set rib_nodes $tile $net
    return $net
}
set rib_nodes [dict create]

# Branch to every tile and move its sinks to the tap
set taps {}
set tree_nets {}
set index 0
dict for {key members} $tiles {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set node_net [clock_trunk_node [lindex [split $key /] 0]]
    set net [clock_trunk_buffer clock_tap_$index $trunk_master $centre_x $centre_y $node_net]
    set leaf [clock_trunk_leaf [llength $members]]
    set below 0.0
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
        set passed_net [lindex $member 3]
        if {$passed_net ne ""} {
            lappend tree_nets [$passed_net getName]
            set gated_count [expr {[llength [$passed_net getITerms]] - 1}]
            set below [expr {max($below, 0.1 + [clock_trunk_leaf $gated_count])}]
        }
    }
    lappend tree_nets [$net getName]
    lappend taps [list [$net getFirstDriverInst] [expr {$leaf + $below}] $key]
    incr index
}

# Read the partition's own clock latency from its slow view
# The view gives the shortest and longest path from its clk pin to its registers without the
# derate, so their mean is scaled by the late derate of the constraints.
source [file join [file dirname [info script]] partition_view.tcl]
set view_paths [partition_view_clock_paths]
set partition_latency [expr {1.05 * ([lindex $view_paths 0] + [lindex $view_paths 1]) / 2}]
puts [format "clock_trunk: partition latency %.3f ns from its view" $partition_latency]

# Branch to every partition clock pin
# Each pin gets its own buffer at the band's edge beside the pin, so that the four partitions see
# the same stage.
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    lassign [clock_trunk_position $iterm] x y
    set y [expr {$y < $band_y ? $y + 8 : $y - 8}]
    set column [lindex [split [clock_trunk_tile $x $band_y] ,] 0]
    set net [clock_trunk_buffer clock_partition_[$inst getName] $trunk_master $x $y \
        [lindex [dict get $band_nodes $column] 1]]
    $iterm disconnect
    $iterm connect $net
    lappend taps [list [$net getFirstDriverInst] [expr {0.14 + $partition_latency}] [$inst getName]]
}
puts "clock_trunk: [llength $taps] taps"

# Keep the taps for the balance after the tree
# The padding that equalizes the taps is set once the leaf trees exist, from their measured
# arrivals, in the hook that follows the tree.
set ::clock_taps $taps
set ::partition_latency $partition_latency

# Route the trunk wide
# Trunk and branch nets route at double width and spacing on Metal4 and Metal5, the clock nets'
# layers at global routing.
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]] || [string match clock_partition_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# Legalize the trunk, the taps, the gate copies and the enable buffers
# Each copy and tap sits at the mean position of its sinks, so two copies whose registers have one
# mean share a point, and the tree builder then connects only one of two clock pins on one point,
# without a warning. On legal sites no two cells overlap, so no two clock pins share a point.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Hand the tap nets to clock_tree_synthesis
# The flow passes CTS_ARGS as they stand after this hook, and without -clk_nets the tree builder
# would buffer the trunk again from the clock port.
set tree_nets [lsort -unique $tree_nets]
puts "clock_trunk: [llength $tree_nets] nets for clock_tree_synthesis"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets]}"
