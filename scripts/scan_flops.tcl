# Scan flops of a block, for the floorplan and scan chain checks

# Return a block's scan flops, and judge that it has some and no plain flop
# The sourcing script gives the procedures pass and fail.
proc scan_flops_of {block} {
    set scan_flops {}
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            lappend scan_flops $inst
        } elseif {[string match sg13g2_df* $master]} {
            incr plain_flops
        }
    }
    if {[llength $scan_flops] == 0 || $plain_flops > 0} {
        fail "[llength $scan_flops] scan flops and $plain_flops plain flops"
    } else {
        pass "[llength $scan_flops] scan flops, no plain flop"
    }
    return $scan_flops
}
