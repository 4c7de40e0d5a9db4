# Cells over macros

# Move every cell that lies on a macro or its halo to the nearest side of the halo
# Long-wire repair drops buffers on the steiner tree, which often crosses a partition, and the
# detailed placer searches for a legal site only a few hundred sites around a cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
}
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} {
            continue
        }
        set distances [list \
            [expr {$x - $left + [$master getWidth]}] [expr {$right - $x}] \
            [expr {$y - $bottom + [$master getHeight]}] [expr {$top - $y}]]
        set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        switch $side {
            0 { set x [expr {$left - [$master getWidth]}] }
            1 { set x $right }
            2 { set y [expr {$bottom - [$master getHeight]}] }
            3 { set y $top }
        }
        $inst setLocation $x $y
        incr moved
        break
    }
}
puts "clear_macros: moved $moved cells off macros and their halos"
