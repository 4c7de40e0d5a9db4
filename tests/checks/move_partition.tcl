# Partition moved to widen the plain channel

set source $::env(MOVE_SOURCE)
set copy $::env(MOVE_COPY)
set gap $::env(MOVE_GAP)
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move u_table3 east until it stands the given gap from u_table1
set west [$block findInst u_table1]
set east [$block findInst u_table3]
if {$west eq "NULL" || $east eq "NULL"} {
    error "move_partition.tcl: u_table1 or u_table3 missing in $source"
}
set shift [expr {[[$west getBBox] xMax] + round($gap * $dbu) - [[$east getBBox] xMin]}]
set status [$east getPlacementStatus]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + $shift}] $y
$east setPlacementStatus $status

write_db $copy
puts "move_partition: u_table3 moved [format %.2f [expr {$shift / double($dbu)}]] um east in $copy"
