# Feedthrough buffers beside the pool

# Find the pool and the passage between it and the core's east edge
# The pool blocks Metal1 to Metal4 across most of the width, and Metal5 runs only east-west, so a net
# between the walker channel and the ingress band can cross only in the passage. Neither global
# router takes the detour of up to a millimetre by itself, so every such net gets a buffer there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_pool_ram* [$inst getName]]} {
        set pool [$inst getBBox]
    }
}
lassign $::env(LSH_TABLE_HALO) halo_x halo_y
set passage_left [expr {[$pool xMax] + round($halo_x * $dbu)}]
set passage_right [[$block getCoreArea] xMax]
set pool_bottom [$pool yMin]
set pool_top [$pool yMax]
set pool_middle [expr {($pool_bottom + $pool_top) / 2}]

# Sort a net's pins to the two sides of the pool; pins in the passage reach either side
proc pin_side {iterm pool_middle passage_left} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return above
    }
    lassign [$inst getLocation] x y
    if {$x >= $passage_left && ![$iterm isOutputSignal]} {
        return passage
    }
    return [expr {$y >= $pool_middle ? "above" : "below"}]
}

# Buffer every signal net whose driver and loads lie on opposite sides
# Clock nets are left to the router. A buffer on a finished tree delayed one branch by 0.33 ns and
# took the partition's skew to 0.68 ns, while the few clock nets that cross route around the pool
# without overflow.
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
        continue
    }
    set driver_side ""
    set sides {}
    foreach iterm [$net getITerms] {
        set side [pin_side $iterm $pool_middle $passage_left]
        if {[$iterm isOutputSignal]} {
            set driver_side $side
        } else {
            dict lappend sides $side $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver_side below
        } else {
            dict lappend sides below $bterm
        }
    }
    if {$driver_side eq ""} {
        continue
    }
    set far_side [expr {$driver_side eq "above" ? "below" : "above"}]
    if {![dict exists $sides $far_side]} {
        continue
    }

    # Collect the far loads and place the buffer in the passage, spread over its height
    set loads {}
    foreach term [dict get $sides $far_side] {
        if {[string match *dbBTerm* $term]} {
            lappend loads [get_ports [$term getName]]
        } else {
            lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        }
    }
    set x [expr {($passage_left + $passage_right) / 2.0 / $dbu}]
    set y [expr {($pool_bottom + ($pool_top - $pool_bottom) * (($count * 37) % 100) / 100.0) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
        -buffer_name passage_buffer_$count -net_name passage_net_$count
    incr count
}
puts "passage: $count nets buffered beside the pool"

# Legalize the buffers and connect their supplies
detailed_placement
global_connect

# Diodes at the inputs and the memories' edges
source [file join [file dirname [info script]] .. block_diodes.tcl]
