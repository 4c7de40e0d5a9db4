# Partition floorplan and scan check

set results $::env(LSH_TABLE_RESULTS)
set database $::env(LSH_TABLE_DATABASE)
set failures 0

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_floorplan: ok $message"
}

# Find the scan input or scan output port that a net reaches, through buffers and delay cells
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            set found [scan_successor [[[$iterm getInst] findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc microns {value} {
    format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the flow's settings
set settings {}
set file [open $::env(LSH_TABLE_CONFIG)]
foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $file
foreach {name target} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $target} {
        fail "setting $name is not $target"
    } else {
        pass "setting $name = $target"
    }
}
lassign [dict get $settings LSH_TABLE_HALO] halo_x halo_y

# Read the placed partition
puts "check_floorplan: reading $database"
read_db [file join $results $database]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the starting utilization against the synthesized area
set file [open $::env(LSH_TABLE_REPORTS)/synth_stat.txt]
regexp {Chip area for module [^:]*:\s*([0-9.]+)} [read $file] -> synth_area
close $file
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set utilization [expr {100.0 * $synth_area / $core_area}]
if {abs($utilization - 52.0) > 1.0} {
    fail "starting utilization [format %.1f $utilization]%, target 52%"
} else {
    pass "starting utilization [format %.1f $utilization]% of [format %.0f $core_area] um2"
}

# Check that the outline is a whole number of tracks
# A mirrored copy keeps its pins on the top's tracks only then.
foreach {side length pitch} [list width [$die dx] 480 height [$die dy] 420] {
    if {$length % ($pitch * $dbu / 1000) != 0} {
        fail "die $side [microns $length] um is not a multiple of [expr {$pitch / 1000.0}] um"
    } else {
        pass "die $side [microns $length] um is a multiple of [expr {$pitch / 1000.0}] um"
    }
}

# Check the memories' places and orientations
set bucket ""
set pool ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[string match *u_bucket_ram* [$inst getName]]} {
            set bucket $inst
        } elseif {[string match *u_pool_ram* [$inst getName]]} {
            set pool $inst
        }
    }
}
if {$bucket eq "" || $pool eq ""} {
    fail "bucket or pool memory missing"
} else {
    if {[$bucket getOrient] ne "R0" || [$core yMax] - [[$bucket getBBox] yMax] > round(7.2 * $dbu)} {
        fail "bucket table is [$bucket getOrient] with its top at [microns [[$bucket getBBox] yMax]] um, not R0 at the core's top"
    } else {
        pass "bucket table R0 at the top, pins down"
    }
    if {[$pool getOrient] ne "MX" || [[$pool getBBox] yMax] >= [[$bucket getBBox] yMin]} {
        fail "pool is [$pool getOrient] at [microns [[$pool getBBox] yMin]] um, not MX below the bucket table"
    } else {
        pass "pool MX below the walker channel, pins up, ingress band [microns [expr {[[$pool getBBox] yMin] - [$core yMin]}]] um high"
    }
}

# Check the halos around the memories
foreach inst [list $bucket $pool] {
    if {$inst eq ""} {
        continue
    }
    set box [$inst getBBox]
    set halo_left [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
    set halo_bottom [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}]
    set halo_right [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
    set halo_top [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $halo_left && [$area yMin] <= $halo_bottom &&
            [$area xMax] >= $halo_right && [$area yMax] >= $halo_top && ![$blockage isSoft]} {
            set covered 1
        }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $halo_right && [$cell_box xMax] > $halo_left &&
            [$cell_box yMin] < $halo_top && [$cell_box yMax] > $halo_bottom} {
            incr intruders
        }
    }
    if {!$covered || $intruders > 0} {
        fail "halo of [$inst getName]: blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
    } else {
        pass "halo of $halo_x x $halo_y um around [$inst getName] holds no cell"
    }
}

# Check the pin cluster on the bottom edge
set signal_pins 0
set off_edge {}
set off_layer {}
set cluster_left [$die xMax]
set cluster_right [$die xMin]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "TopMetal1"} {
                    lappend off_layer "$name on $layer"
                }
                continue
            }
            incr signal_pins
            if {$layer ni {Metal2 Metal4}} {
                lappend off_layer "$name on $layer"
            }
            if {[$box yMin] != [$die yMin]} {
                lappend off_edge $name
            }
            set cluster_left [expr {min($cluster_left, [$box xMin])}]
            set cluster_right [expr {max($cluster_right, [$box xMax])}]
        }
    }
}
set cluster_width [expr {($cluster_right - $cluster_left) / double($dbu)}]
set east_gap [expr {([$die xMax] - $cluster_right) / double($dbu)}]
if {[llength $off_edge] > 0} {
    fail "[llength $off_edge] pins off the bottom edge, first [lindex $off_edge 0]"
} elseif {$cluster_width > 380.0 || $east_gap > 60.0} {
    fail "pin cluster [format %.1f $cluster_width] um wide, [format %.1f $east_gap] um from the east end"
} else {
    pass "$signal_pins pins in one cluster on the bottom edge, [format %.1f $cluster_width] um wide, [format %.1f $east_gap] um from the east end"
}
if {[llength $off_layer] > 0} {
    fail "pins on the wrong layer: [lrange $off_layer 0 4]"
} else {
    pass "signal pins on Metal2 and Metal4, supply pins on TopMetal1"
}

# Check that the grid stays below TopMetal2
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
if {$top_shapes > 0} {
    fail "$top_shapes supply shapes on TopMetal2, which the top keeps for itself"
} else {
    pass "no supply shape on TopMetal2"
}

# Check that every flop is a scan flop
source [file join [file dirname [info script]] scan_flops.tcl]
set scan_flops [scan_flops_of $block]

# Trace the chains from the scan inputs
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "check_floorplan: chains not stitched yet"
} else {
    set traced 0
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {$length <= [llength $scan_flops]} {
            lassign [scan_successor $net] kind object
            if {$kind ne "flop"} {
                set end $object
                break
            }
            incr length
            set net [[$object findITerm Q] getNet]
        }
        incr traced $length
        if {$length > 600 || $end ne "scan_out\[$chain\]"} {
            fail "chain $chain holds $length flops and ends at '$end'"
        } else {
            pass "chain $chain holds $length flops, from scan_in\[$chain\] to $end"
        }
    }
    if {$traced != [llength $scan_flops]} {
        fail "chains hold $traced of [llength $scan_flops] scan flops"
    }
}

# Report
puts "check_floorplan: $failures failures"
if {$failures > 0} {
    exit 1
}
