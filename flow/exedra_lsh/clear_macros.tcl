# Cells over macros

# Move every cell that lies on a macro or its halo just outside the halo
# Long-wire repair drops buffers on the steiner tree, which often crosses a partition, and tie
# cells land next to the store macros' pins. The detailed placer searches for a legal site only a
# few hundred sites around a cell, so each such cell is moved to the nearest side of the halo that
# lies in the core and clear of every other macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Find the keepout that holds a point
proc keepout_at {keepouts x y} {
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return $keepout
        }
    }
    return ""
}

set moved 0
set stuck 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    set keepout [keepout_at $keepouts $x $y]
    if {$keepout eq ""} {
        continue
    }
    lassign $keepout left bottom right top
    set width [$master getWidth]
    set height [$master getHeight]
    set candidates [lsort -integer -index 0 [list \
        [list [expr {$x - $left + $width}] [expr {$left - $width}] $y] \
        [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom + $height}] $x [expr {$bottom - $height}]] \
        [list [expr {$top - $y}] $x $top]]]
    set placed 0
    foreach candidate $candidates {
        lassign $candidate distance new_x new_y
        if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] ||
            $new_y < [$core yMin] || $new_y + $height > [$core yMax] ||
            [keepout_at $keepouts $new_x $new_y] ne ""} {
            continue
        }
        $inst setLocation $new_x $new_y
        set placed 1
        break
    }
    if {$placed} {
        incr moved
    } else {
        incr stuck
    }
}
puts "clear_macros: moved $moved cells off macros and their halos, $stuck left for the detailed placer"
