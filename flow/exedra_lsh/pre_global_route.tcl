# Before global routing

# Keep signal routes off TopMetal1 over the store macros
# Over a store macro, TopMetal1 is the only upright layer left to a signal: the macro obstructs
# Metal2 and Metal3, and its supply pins and obstructions fill Metal4. The router's TopMetal1 tracks
# stand 2.28 um apart, closer than the layer's pitch of 3.28 um (1.64 um lines and spaces), so the
# global route can fill TopMetal1 over a macro beyond what the detailed router can place. In the
# second run of release 1.3's sources, the global route took 84 nets over u_distance0.u_ram0 on
# TopMetal1 (16 in release 1.3), and the detailed router's first antenna round still had 44
# violations there, on Metal4, Metal5 and TopMetal1, after 30 iterations. With no TopMetal1
# capacity over the macros, those nets go round the macros' ends instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::store_route_regions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]] -layer TopMetal1 -adjustment 1.0
    incr ::store_route_regions
}
puts "pre_global_route: no TopMetal1 signal capacity over $::store_route_regions store macros"
if {$::store_route_regions != 8} {
    error "pre_global_route: found $::store_route_regions store macros, expected 8"
}

# Diodes at the inputs and block edges
# The store macros get none here. Their pin rows hold the read registers and the delay cells that
# hold repair puts on their data inputs. In a run with diodes on their 1,056 nets, the hook's legalization
# after global routing moved cells up to 395 um and setup fell to -4.4 ns. The router's antenna
# repair covers their nets, and the strict antenna check of the final GDS reads them with the
# macros' own metal.
set ::block_diode_memories 0
source [file join [file dirname [info script]] .. block_diodes.tcl]
