# Diodes at block edges

# Put a diode beside every input of this level and of each hardened block in it, and beside every
# gate that such an input or a hardened block reaches
# Neither a partition's abstract nor the memory's LEF gives the area of the wire inside the block,
# so the router's antenna check misses metal on the far side of a block's edge. A diode protects a
# gate only from the metal layer that joins them, so each gate gets a diode of its own beside it
# rather than sharing one at the far end of the net.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::block_diode_count 0

proc add_block_diode {block master net x y} {
    set diode [odb::dbInst_create $block $master block_diode_$::block_diode_count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::block_diode_count
}

# Skip supplies, clock nets and tie-offs
# A clock net's loads are left to the tree's own buffers, and a tie cell sits beside its load, so
# its diffusion joins the net on the lowest metal.
proc diode_net {net} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
            return 0
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc add_gate_diodes {block master net} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set load_inst [$load getInst]
        if {[$load_inst getMaster] eq $master} {
            continue
        }
        if {[[$load_inst getMaster] isBlock]} {
            lassign [$load getAvgXY] found x y
        } else {
            set found 1
            lassign [$load_inst getLocation] x y
        }
        if {$found} {
            add_block_diode $block $master $net $x $y
        }
    }
}

# Protect the level's own inputs
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || ![diode_net $net]} {
        continue
    }
    set box [$port getBBox]
    add_block_diode $block $diode_master $net [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]
    add_gate_diodes $block $diode_master $net
}
set port_diodes $::block_diode_count
puts "block diodes: $port_diodes at the inputs of [$block getName] and their gates"

# Protect each hardened block's inputs and the gates it drives
set blocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr blocks
    if {[info exists ::block_diode_memories] && !$::block_diode_memories
        && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![diode_net $net]} {
            continue
        }
        if {[$pin isInputSignal]} {
            lassign [$pin getAvgXY] found x y
            if {$found} {
                add_block_diode $block $diode_master $net $x $y
            }
        } elseif {[$pin isOutputSignal]} {
            add_gate_diodes $block $diode_master $net
        }
    }
}
puts "block diodes: [expr {$::block_diode_count - $port_diodes}] at the edges of $blocks hardened blocks"
if {$blocks == 0 || $port_diodes == 0} {
    error "block diodes: found $blocks hardened blocks and placed $port_diodes port diodes"
}

# Legalize the diodes and connect their supplies
detailed_placement
global_connect
