# Top pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Find the central band between the partition rows
set band_bottom [expr {[[[$block findInst u_table0] getBBox] yMax] / double($dbu)}]
set band_top [expr {[[[$block findInst u_table1] getBBox] yMin] / double($dbu)}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]

# Expand bus names into their bits, in order
proc port_bits {block names} {
    set bits {}
    foreach name $names {
        set matched {}
        foreach bterm [$block getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name} {
                lappend matched [list 0 $bterm_name]
            } elseif {[regexp [format {^%s\[(\d+)\]$} $name] $bterm_name -> index]} {
                lappend matched [list $index $bterm_name]
            }
        }
        if {![llength $matched]} {
            error "pins: no port $name"
        }
        foreach entry [lsort -integer -index 0 $matched] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# Place pins in a row along one edge, alternating between two layers
# Each layer keeps a pitch of two tracks, so neighbours on one layer stay a full track apart.
proc place_row {bits edge edge_position start pitch layers} {
    set position $start
    set index 0
    foreach bit $bits {
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            west -
            east {
                set location [list $edge_position $position]
                set size {1.0 0.2}
            }
            south {
                set location [list $position $edge_position]
                set size {0.2 1.0}
            }
        }
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
        incr index
    }
    return $position
}

# Place the query stream on the west edge at the band's height
set query_bits [port_bits $block {query_valid query_insert query_tag query_desc query_ready}]
set query_pitch 0.42
set query_start [expr {round(($band_middle - [llength $query_bits] * $query_pitch / 2.0) / $query_pitch) * $query_pitch}]
set query_end [place_row $query_bits west 0.0 $query_start $query_pitch {Metal3 Metal5}]
puts "pins: [llength $query_bits] query pins on the west edge from y = [format %.2f $query_start] to [format %.2f $query_end] um"

# Place clock, resets, APB and scan on the south edge from the south-west corner
set south_bits [port_bits $block {clk rst_n test_mode scan_en pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr scan_in scan_out}]
set south_pitch 0.48
set south_start [expr {round(($::env(CORE_MARGIN) + 4.0) / $south_pitch) * $south_pitch}]
set south_end [place_row $south_bits south 0.0 $south_start $south_pitch {Metal4 Metal2}]
puts "pins: [llength $south_bits] clock, reset, APB and scan pins on the south edge from x = [format %.2f $south_start] to [format %.2f $south_end] um"

# Place the match stream on the east edge at the band's height
set match_bits [port_bits $block {match_ready match_valid match_record}]
set match_pitch 0.42
set match_start [expr {round(($band_middle - [llength $match_bits] * $match_pitch / 2.0) / $match_pitch) * $match_pitch}]
set match_end [place_row $match_bits east $die_width $match_start $match_pitch {Metal3 Metal5}]
puts "pins: [llength $match_bits] match pins on the east edge from y = [format %.2f $match_start] to [format %.2f $match_end] um"

# Check that every signal port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins: [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports left unplaced"
}
