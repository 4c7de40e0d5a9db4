# Plain channel check between the partitions

set check_name check_channels
set check_verdict CHANNELS
source [file join [file dirname [info script]] load_level.tcl]

proc microns {value} {
    format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the top
set block [read_database [setting CHANNELS_DATABASE]]
set dbu [$block getDbUnitsPerMicron]

# Find the four partitions
set partitions {}
foreach name {u_table0 u_table1 u_table2 u_table3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "no instance $name"
    }
    if {[[$inst getMaster] getName] ne "lsh_table"} {
        stop "$name is a [[$inst getMaster] getName], not an lsh_table"
    }
    if {![$inst isPlaced]} {
        stop "$name is not placed"
    }
    set box [$inst getBBox]
    say "$name [$inst getOrient] from ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]]) um"
    dict set partitions $name $box
}

# Measure every pair that faces each other
# Partitions side by side enclose a plain channel, which the specification limits to 60 um.
# Partitions above one another face across the central band, which is reported but is no plain
# channel.
set limit 60.0
set plain 0
set widest 0.0
set failures 0
set names [dict keys $partitions]
for {set first 0} {$first < [llength $names]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
        set name_a [lindex $names $first]
        set name_b [lindex $names $second]
        set a [dict get $partitions $name_a]
        set b [dict get $partitions $name_b]
        set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
        set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
        if {$gap_x < 0 && $gap_y < 0} {
            say "$name_a and $name_b overlap"
            incr failures
        } elseif {$gap_x >= 0 && $gap_y < 0} {
            incr plain
            set width [expr {$gap_x / double($dbu)}]
            set widest [expr {max($widest, $width)}]
            set verdict [expr {$width > $limit ? "over the limit of [format %g $limit] um" : "ok"}]
            say "plain channel $name_a | $name_b: [format %.2f $width] um wide over [microns [expr {-$gap_y}]] um, $verdict"
            if {$width > $limit} {
                incr failures
            }
        } elseif {$gap_x < 0 && $gap_y >= 0} {
            say "central band $name_a | $name_b: [microns $gap_y] um high over [microns [expr {-$gap_x}]] um, no plain channel"
        } else {
            say "$name_a and $name_b do not face each other"
        }
    }
}

# Report
if {$plain != 2} {
    stop "$plain plain channels found, where the floorplan's 2 x 2 block has 2"
}
if {$failures > 0} {
    stop "gaps that break the floorplan: $failures, widest plain channel [format %.2f $widest] um"
}
puts "CHANNELS PASS widest plain channel [format %.2f $widest] um"
