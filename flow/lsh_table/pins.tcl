# Partition pin cluster

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]

# Size the cluster near the east end of the bottom edge
# Pins alternate between Metal2 and Metal4 at 1.92 um on each layer, 0.96 um apart in all, so the
# 386 pins take 370 um. The region leaves a few slots spare.
set cluster_right [expr {$die_right - 40.0}]
set cluster_left [expr {$cluster_right - 380.0}]
set cluster_middle [expr {round(($cluster_left + $cluster_right) / 2.0 / 0.48) * 0.48}]

# Fix the clock pin in the middle of the cluster, the same size as the others
place_pin -pin_name clk -layer Metal4 -location [list $cluster_middle 0.36] -pin_size {0.20 0.72}

# Keep every other pin in the cluster
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ne "clk" && [$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
    }
}
set_io_pin_constraint -region bottom:[format %.2f $cluster_left]-[format %.2f $cluster_right] -pin_names $names
puts "pins: [llength $names] pins and clk between x = [format %.2f $cluster_left] and [format %.2f $cluster_right] um on the bottom edge"
