# Partition floorplan

# Swap every flop for its scan twin
# This must run before the power grid is built, because scan_replace crashes on IHP once the grid exists.
set_dft_config -max_length 600
scan_replace

# Find the two tables
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bucket ""
set pool ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *u_bucket_ram* [$inst getName]]} {
        set bucket $inst
    } elseif {[string match *u_pool_ram* [$inst getName]]} {
        set pool $inst
    } else {
        error "floorplan: unexpected macro [$inst getName]"
    }
}
if {$bucket eq "" || $pool eq ""} {
    error "floorplan: bucket or pool memory not found"
}

# Read the core and the macro size
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_height [expr {[[$bucket getMaster] getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
puts "floorplan: core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um"

# Split the height between the walker channel and the ingress band
# The band below the pool holds the request buffer, the key multiplexers and every port register,
# about three quarters of the cell area, so it gets three quarters of the height. A larger channel
# draws band cells above the pool and their nets across it.
set free_height [expr {$core_top - $core_bottom - 2 * $macro_height}]
set channel_height [expr {round(0.25 * $free_height / $row_height) * $row_height}]

# Place the bucket table at the top, pins facing down into the walker channel
# Both memories sit flush with the west edge, so that the passage between the channel and the
# ingress band lies east of the pool, next to the pin cluster. Each memory's pin edge lies 0.8 um
# inside the global router's 7.2 um tiles, so that the tile holding the pins stays almost free.
set tile 7.2
set bucket_y [expr {floor(($core_top - $macro_height + 0.8) / $tile) * $tile - 0.8}]
place_macro -macro_name [$bucket getName] -location [list $core_left $bucket_y] -orientation R0

# Place the pool below the channel, mirrored so that its pins face up
set pool_top [expr {floor(($bucket_y - $channel_height - 0.8) / $tile) * $tile + 0.8}]
set pool_y [expr {$pool_top - $macro_height}]
place_macro -macro_name [$pool getName] -location [list $core_left $pool_y] -orientation MX

# Keep cells out of a halo around each memory
lassign $::env(LSH_TABLE_HALO) halo_x halo_y
foreach inst [list $bucket $pool] {
    set box [$inst getBBox]
    set left [expr {max($core_left, [$box xMin] / double($dbu) - $halo_x)}]
    set bottom [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo_y)}]
    set right [expr {min($core_right, [$box xMax] / double($dbu) + $halo_x)}]
    set top [expr {min($core_top, [$box yMax] / double($dbu) + $halo_y)}]
    create_blockage -region [list $left $bottom $right $top]
    puts "floorplan: [$inst getName] [$inst getOrient] at ([format %.2f [expr {[$box xMin] / double($dbu)}]], [format %.2f [expr {[$box yMin] / double($dbu)}]]), halo $halo_x x $halo_y um"
}
puts "floorplan: walker channel [format %.2f $channel_height] um, ingress band [format %.2f [expr {$pool_y - $core_bottom}]] um"

