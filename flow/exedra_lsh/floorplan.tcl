# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and the store macros
set partitions [dict create]
set store [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq "lsh_table" && [regexp {^u_table(\d)$} $name -> table]} {
        dict set partitions $table $inst
    } elseif {[$master getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" &&
              [regexp {u_distance(\d)[./]u_ram(\d)[./]u_macro$} $name -> bank ram]} {
        dict set store $bank $ram $inst
    } else {
        error "floorplan: unexpected macro $name ([$master getName])"
    }
}
if {[dict size $partitions] != 4 || [dict size $store] != 2 ||
    [dict size [dict get $store 0]] != 4 || [dict size [dict get $store 1]] != 4} {
    error "floorplan: expected four partitions and two banks of four store macros"
}
set partition_master [[dict get $partitions 0] getMaster]
set store_master [[dict get $store 0 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
puts "floorplan: partition $partition_width x $partition_height um, store macro $store_width x $store_height um"

# Derive the die from the partition height
# Height is two partitions, the central band and the ring margin on both sides; width is 1.6 times
# that. The margins are rounded up to whole rows and sites, so that the core lands on the cell grid.
set site_width 0.48
set row_height 3.78
set band $::env(CENTRAL_BAND_HEIGHT)
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_height [expr {ceil((2 * $partition_height + $band) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round(1.6 * $die_height / $site_width) * $site_width}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]],\
    core [format %.2f $core_width] x [format %.2f $core_height] um"

# Check that the columns fit across the width
set west_strip $::env(WEST_STRIP_WIDTH)
set channel $::env(PARTITION_CHANNEL_WIDTH)
set store_strip $::env(STORE_STRIP_WIDTH)
set halo $::env(MACRO_HALO)
set store_column [expr {$store_width + 2 * $halo}]
set east_strip_least 200.0
set east_strip [expr {$core_width - $west_strip - 2 * $partition_width - $channel - $store_strip - $store_column}]
puts "floorplan: columns west $west_strip, partitions 2 x $partition_width + channel $channel,\
    store strip $store_strip, store column [format %.2f $store_column], east [format %.2f $east_strip] um"
if {$east_strip < $east_strip_least} {
    error "floorplan: columns need [format %.2f [expr {$core_width - $east_strip + $east_strip_least}]] um\
        of core width and the die gives [format %.2f $core_width] um"
}

# Snap a coordinate to the site or row grid
proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Place the partitions as a 2 x 2 block around the central band
# Each orientation turns the pin cluster (east end of the bottom edge in R0) towards the middle of the band.
set west_column [snap [expr {$core_left + $west_strip}] 0 $site_width]
set east_column [snap [expr {$west_column + $partition_width + $channel}] 0 $site_width]
set south_row $core_bottom
set north_row [expr {$core_top - $partition_height}]
set placements [dict create \
    1 [list $west_column $north_row R0] \
    3 [list $east_column $north_row MY] \
    0 [list $west_column $south_row MX] \
    2 [list $east_column $south_row R180]]
dict for {table placement} $placements {
    lassign $placement x y orientation
    set inst [dict get $partitions $table]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts "floorplan: [$inst getName] $orientation at ([format %.2f $x], [format %.2f $y])"
}
set band_bottom [expr {$south_row + $partition_height}]
set band_top $north_row
puts "floorplan: central band [format %.2f [expr {$band_top - $band_bottom}]] um from y = [format %.2f $band_bottom]"

# Stack the store column as four facing pairs, bank 1 north and bank 0 south
# The upper macro of a pair is R0 and the lower MX, so both pin edges face the pair's channel,
# which holds the output registers, the XOR and the first count stages.
set store_x [snap [expr {$east_column + $partition_width + $store_strip + $halo}] 0 $site_width]
set pair_channel [snap $::env(STORE_PAIR_CHANNEL) 0 $row_height]
set pair_height [expr {2 * $store_height + $pair_channel}]
set pair_gap [expr {2 * $halo}]
set middle_gap [expr {$core_height - 4 * $pair_height - 2 * $pair_gap}]
if {$middle_gap < 2 * $halo} {
    error "floorplan: the store column needs [format %.2f [expr {4 * $pair_height + 2 * $pair_gap + 2 * $halo}]] um\
        of core height and the die gives [format %.2f $core_height] um"
}
puts "floorplan: store column at x = [format %.2f $store_x], pair channel [format %.2f $pair_channel] um,\
    middle gap [format %.2f $middle_gap] um"
set pair_bottoms [dict create \
    1 [list [expr {$core_top - $pair_height - $pair_gap - $pair_height}] [expr {$core_top - $pair_height}]] \
    0 [list [expr {$core_bottom + $pair_height + $pair_gap}] $core_bottom]]
foreach bank {0 1} {
    foreach ram {0 1 2 3} {
        set pair_bottom [lindex [dict get $pair_bottoms $bank] [expr {$ram / 2}]]
        if {$ram % 2 == 0} {
            set y [expr {$pair_bottom + $store_height + $pair_channel}]
            set orientation R0
        } else {
            set y $pair_bottom
            set orientation MX
        }
        set inst [dict get $store $bank $ram]
        place_macro -macro_name [$inst getName] -location [list $store_x $y] -orientation $orientation
        puts "floorplan: [$inst getName] $orientation at ([format %.2f $store_x], [format %.2f $y])"
    }
}

# Find the span of the four partition pin clusters
set cluster_left $die_width
set cluster_right 0.0
dict for {table inst} $partitions {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set cluster_left [expr {min($cluster_left, [$box xMin] / double($dbu))}]
        set cluster_right [expr {max($cluster_right, [$box xMax] / double($dbu))}]
    }
}
set cluster_left [expr {ceil($cluster_left / $site_width) * $site_width}]
set cluster_right [expr {floor($cluster_right / $site_width) * $site_width}]
puts "floorplan: partition pin clusters span x = [format %.2f $cluster_left] to [format %.2f $cluster_right] um"

# Guide the broadcast register between the pin clusters in the middle of the band
# The global placer keeps every other cell out of a region, so the region is sized for the
# register alone, at about half density, and the rest of the band stays open to the merge, the
# register file and the repair buffers.
set broadcast_area 0.0
set broadcast {}
foreach inst [$block getInsts] {
    if {[string match {u_broadcast[./]*} [$inst getName]]} {
        lappend broadcast $inst
        set master [$inst getMaster]
        set broadcast_area [expr {$broadcast_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set band_middle [snap [expr {($band_bottom + $band_top) / 2.0}] $core_bottom $row_height]
set region_height [expr {2 * ceil($broadcast_area / ($cluster_right - $cluster_left) / $row_height) * $row_height}]
set region_height [expr {max($region_height, 4 * $row_height)}]
set region [odb::dbRegion_create $block broadcast]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {round($cluster_left * $dbu)}] [expr {round(($band_middle - $region_height / 2.0) * $dbu)}] \
    [expr {round($cluster_right * $dbu)}] [expr {round(($band_middle + $region_height / 2.0) * $dbu)}]
set group [odb::dbGroup_create $region broadcast]
foreach inst $broadcast {
    $group addInst $inst
}
puts "floorplan: [llength $broadcast] broadcast cells ([format %.0f $broadcast_area] um2) guided into\
    [format %.2f [expr {$cluster_right - $cluster_left}]] x [format %.2f $region_height] um at the band's middle"
