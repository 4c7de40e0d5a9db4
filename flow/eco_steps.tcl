# Post-route repair steps, shared by the post-route repair stage and the top's final hold repair

# Report the figures that sign-off judges, at both corners
proc report_figures {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        puts [format "eco: %s %s setup %.3f ns, hold %.3f ns" $label $corner $setup $hold]
    }
    puts "eco: $label [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min]\
        hold endpoints, [sta::max_capacitance_violation_count] capacitance and\
        [sta::max_slew_violation_count] slew violations"
}

# Extract the layout at each corner and annotate it
# Extraction runs in a session of its own on the written database, because extract_parasitics
# drops the router's patches from the database that it reads. Sign-off's slow and fast corners
# scale the rules' nominal capacitance by 1.12 and 0.88, which the SPEF's unit carries here.
proc annotate_parasitics {database rules} {
    set spef $::env(OBJECTS_DIR)/eco_[file rootname [file tail $database]].spef
    set script $::env(OBJECTS_DIR)/eco_extract.tcl
    set file [open $script w]
    puts $file "read_db $database"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $rules"
    puts $file "write_spef $spef"
    close $file
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit $script >& [file rootname $spef].log

    set file [open $spef]
    set nominal [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [file rootname $spef]_$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $scaled
    }
}

# Read an on/off setting of the level, on unless set to 0 or given another default
proc setting_on {name {default 1}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [expr {$::env($name) != 0}]
    }
    return $default
}

# Key each signal net by its pins, their cells and their places
proc pin_places {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Source a level's own step
# It runs inside a procedure, as the flow runs its hooks, so that its variables stay local.
proc source_hook {script} {
    source $script
}

# Legalize only the cells that are new or changed since masters was taken
# The level's own step before detailed placement runs too, since it moves cells off the blocks.
proc legalize_changes {block masters} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[info exists ::env(PRE_DETAIL_PLACE_TCL)] && $::env(PRE_DETAIL_PLACE_TCL) ne ""} {
        source_hook $::env(PRE_DETAIL_PLACE_TCL)
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Route the open nets
# The router can stop on a pin without an access point (DRT-1231) on a net that the round did
# not touch. That net's wire is destroyed as well and the route runs again.
proc route_open_nets {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {[llength $pins] == 0} {
            error $message
        }
        foreach {line pin} $pins {
            set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
            if {$owner eq "PIN"} {
                set net [[$block findBTerm $terminal] getNet]
            } else {
                set net [[[$block findInst $owner] findITerm $terminal] getNet]
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: $pin has no access point, net [$net getName] is routed again"
        }
    }
    error "eco: detailed routing still stops on pins without access points"
}

# Key each signal net's pins and each cell's master, before the layout changes
proc net_pins_by_name {block} {
    set places {}
    foreach net [signal_nets $block] {
        dict set places [$net getName] [pin_places $net]
    }
    return $places
}

proc masters_by_name {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Drop the wires of every net whose pins changed or moved since before was taken
# Returns the number of such nets.
proc drop_changed_wires {block before} {
    set dropped 0
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [pin_places $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr dropped
    }
    return $dropped
}

# Route the open nets, then repair antennas as the flow does, for at most the given rounds
# The command after_repair, when given, runs after each antenna repair and before its route. With
# a margin in percent, a round repairs every net within that margin of a limit, and the rounds go on
# while a repair finds such a net.
proc route_and_repair_antennas {report rounds {after_repair {}} {margin 0}} {
    route_open_nets $report
    set antenna_rounds 0
    while {$antenna_rounds < $rounds} {
        if {$margin > 0} {
            if {![repair_antennas -ratio_margin $margin]} {
                break
            }
        } else {
            if {![check_antennas]} {
                break
            }
            repair_antennas
        }
        if {[llength $after_repair] > 0} {
            {*}$after_repair
        }
        route_open_nets $report
        incr antenna_rounds
    }
}

# Stop if a signal net with two or more pins has no wire
proc check_all_routed {block tag} {
    set open 0
    foreach net [signal_nets $block] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            puts "$tag: unrouted net [$net getName]"
            incr open
        }
    }
    if {$open > 0} {
        error "$tag: $open nets are not routed"
    }
}
