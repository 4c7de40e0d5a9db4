# Partition clock balance and hold repair of the routed top, ahead of the final report
# The partition clock pins are balanced in the hold repair's first round (see below).
# The repairs at global routing leave the top's hold within a few picoseconds at sign-off's fast
# corner: the routed top of the flow of 2c4b4f5 missed by 0.0002 ns at a store macro's data input
# in func and by 0.011 ns on two APB scan paths in shift. The flow's view holds test_mode at 0, so
# it never sees the APB flops clocked by clk through the test clock multiplexer, whose two copies
# take clk from different trunk taps. This step extracts the routed layout as sign-off does, looks
# at hold in the flow's view and with test_mode at 1 (shift and capture clocking), puts one delay
# cell ahead of each endpoint within the margin whose setup slack can take it, and routes only the
# changed nets. The clock nets with a non-default rule are held as routed while the router runs;
# any clock net whose wire still changes is listed, and the figures after the step show what it
# costs.
# The flow's SDC was written after the clock tree, so its port budgets count from the register that
# was nearest the mean clock arrival on that estimate. Sign-off picks that register again on the
# routed layout, at each corner alone, and the routed top of the flow of 64bc98c read +0.022 ns
# of fast hold here against sign-off's +0.0074 ns at an input port. The step therefore also reads
# hold as sign-off does: the project's SDC in func and in shift, one corner to a session.

source [file join [file dirname [info script]] .. eco_steps.tcl]

# The margin covers the small changes in the clock nets' routes that the router makes; this step's
# extraction gave sign-off's hold to the tenth of a picosecond on the same layout. The final stage does
# not have the route stage's settings, so the detailed placement hook, the antenna rounds (the
# route stage's default of 5) and the filler cells (those that the flow placed) are taken here.
set hold_eco_margin 0.02
set hold_eco_setup_room 0.6
set ::hold_eco_antenna_rounds 5
set hold_eco_rules $::env(RCX_RULES)
set ::hold_eco_view_script [file join [file dirname [info script]] hold_view.tcl]
set ::env(PRE_DETAIL_PLACE_TCL) [file join [file dirname [info script]] clear_macros.tcl]

# Report setup in the flow's view, and hold in both views, at both corners
# Setup in the test view means nothing: it times the APB ports' pclk budgets against clk.
proc hold_eco_report {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "hold_eco: %s %s: setup %.3f ns, hold %.3f ns (flow view)" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    set_case_analysis 1 [get_ports test_mode]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "hold_eco: %s %s: hold %.3f ns (test view)" $label $corner \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    set_case_analysis 0 [get_ports test_mode]
}

# Read hold as sign-off does, in sessions of their own
# Each session (hold_view.tcl) reads one corner's libraries, this step's extraction at that corner
# and the project's SDC in one of sign-off's modes. The four run side by side. Returns the names of
# the endpoints within the margin, and prints each session's worst hold.
proc hold_eco_signoff_view {label database margin} {
    set spef $::env(OBJECTS_DIR)/eco_[file rootname [file tail $database]]
    set commands {}
    set outputs {}
    foreach corner {slow fast} {
        foreach mode {func shift} {
            set base $::env(OBJECTS_DIR)/hold_eco_view_${corner}_$mode
            file delete -force $base.txt
            lappend commands "env HOLD_VIEW_LIBS='$::env([string toupper $corner]_LIB_FILES)'\
                HOLD_VIEW_DATABASE='$database' HOLD_VIEW_SPEF='${spef}_$corner.spef'\
                HOLD_VIEW_SDC='$::env(EXEDRA_LSH_SDC)' HOLD_VIEW_MODE=$mode HOLD_VIEW_MARGIN=$margin\
                HOLD_VIEW_OUTPUT='$base.txt' '$::env(OPENROAD_EXE)' -no_init -no_splash -threads 1\
                -exit '$::hold_eco_view_script' >'$base.log' 2>&1 &"
            lappend outputs [list $corner $mode $base]
        }
    }
    lappend commands wait
    exec bash -c [join $commands \n]
    set names {}
    foreach item $outputs {
        lassign $item corner mode base
        if {![file exists $base.txt]} {
            error "hold_eco: the $corner $mode view wrote nothing; see $base.log"
        }
        set file [open $base.txt]
        set lines [split [string trim [read $file]] \n]
        close $file
        set worst ""
        foreach line $lines {
            if {[regexp {^worst (\S+)$} $line -> worst]} {
                continue
            }
            if {[regexp {^endpoint (\S+) (\S+)$} $line -> name slack]} {
                puts [format "hold_eco: %s %s %s: %s hold slack %.4f ns" $label $corner $mode $name $slack]
                lappend names $name
                continue
            }
            error "hold_eco: unread line in $base.txt: $line"
        }
        if {$worst eq ""} {
            error "hold_eco: no worst hold in $base.txt"
        }
        puts [format "hold_eco: %s %s: hold %.4f ns (sign-off's view, %s)" $label $corner $worst $mode]
    }
    return [lsort -unique $names]
}

# Return the hold endpoints within the margin whose setup slack leaves room for a delay cell, by name
# The room covers the cell's delay at the slow corner with a few loads.
# The names that sign-off's view found come in extra, each with this session's hold slack.
proc hold_eco_endpoints {margin room {extra {}}} {
    # The path ends are read before any other timing query, which frees them.
    set found {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1] {
        lappend found [list [$path_end pin] [expr {[$path_end slack] * 1e9}]]
    }
    foreach name $extra {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            # The property is in ns already.
            lappend found [list $pin [get_property $pin slack_min]]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            puts "hold_eco: $name is a port and gets no delay cell"
        } else {
            error "hold_eco: sign-off's view names $name, which this session does not find"
        }
    }
    set endpoints {}
    foreach item $found {
        lassign $item pin hold
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {$setup < $room} {
            puts [format "hold_eco: %s hold slack %.4f ns, setup slack %.3f ns, too little for a delay cell" \
                $name $hold $setup]
            continue
        }
        puts [format "hold_eco: %s hold slack %.4f ns, setup slack %.3f ns" $name $hold $setup]
        dict set endpoints $name $pin
    }
    return $endpoints
}

# Key each clock net's routed wire
proc hold_eco_clock_wires {block} {
    set wires {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                dict set wires [$net getName] none
            } else {
                dict set wires [$net getName] [list [$wire length] [$wire count]]
            }
        }
    }
    return $wires
}

# Read a net's wire, path by path
# The decoder gives a patch's offsets to no script, so they are read from the wire's data.
proc hold_eco_wire_paths {net} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set index [$decoder getJunctionId]
        if {$opcode == $odb::dbWireDecoder_PATH} {
            lappend paths [list path [$decoder getLayer]]
            continue
        }
        if {$opcode == $odb::dbWireDecoder_JUNCTION} {
            lappend paths [list junction [$decoder getJunctionValue]]
            continue
        }
        if {$opcode == $odb::dbWireDecoder_RULE} {
            lset paths end [linsert [lindex $paths end] 2 rule [$decoder getRule]]
            continue
        }
        if {$opcode == $odb::dbWireDecoder_POINT} {
            set item [list point $index {*}[$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            set item [list point $index {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set item [list tech_via $index [$decoder getTechVia]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set item [list via $index [$decoder getVia]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set item [list rect $index]
            for {set offset 0} {$offset < 4} {incr offset} {
                lappend item [$wire getData [expr {$index + $offset}]]
            }
        } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
            set item [list iterm $index [$decoder getITerm]]
        } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
            set item [list bterm $index [$decoder getBTerm]]
        } else {
            error "hold_eco: the wire of [$net getName] has a path (opcode $opcode) that is not rewritten"
        }
        lset paths end [concat [lindex $paths end] [list $item]]
    }
    rename $decoder ""
    return $paths
}

# Write a net's wire from the paths that hold_eco_wire_paths read, with the given wire type
# A net without a wire gets a new one.
proc hold_eco_write_wire {net paths type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions {}
    foreach path $paths {
        set start [lindex $path 1]
        if {[lindex $path 0] eq "junction"} {
            set start [dict get $junctions $start]
        }
        set items [lrange $path 2 end]
        if {[lindex $items 0] eq "rule"} {
            $encoder newPath $start $type [lindex $items 1]
            set items [lrange $items 2 end]
        } else {
            $encoder newPath $start $type
        }
        foreach item $items {
            set index [lindex $item 1]
            switch [lindex $item 0] {
                point {dict set junctions $index [$encoder addPoint {*}[lrange $item 2 end]]}
                tech_via {dict set junctions $index [$encoder addTechVia [lindex $item 2]]}
                via {dict set junctions $index [$encoder addVia [lindex $item 2]]}
                rect {$encoder addRect {*}[lrange $item 2 end]}
                iterm {$encoder addITerm [lindex $item 2]}
                bterm {$encoder addBTerm [lindex $item 2]}
            }
        }
    }
    $encoder end
    rename $encoder ""
}

# Rewrite a net's wire with another wire type
proc hold_eco_set_wire_type {net type} {
    hold_eco_write_wire $net [hold_eco_wire_paths $net] $type
}

# Write back the wires that an antenna repair took off the held clock nets
# The repair routes its changed nets again globally, and the global router's incremental route
# then also rips up nets that cross its congested edges and destroys their wires. In the final
# stage of a28a3a0, a repair of one diode on a signal net took the wires off two held clock nets
# whose cells had not moved, and the router left them open. A held net whose pins did not move
# gets its saved wire back, still held; one whose pins moved stops the stage.
proc hold_eco_restore_held {block tag} {
    set restored {}
    dict for {name record} $::hold_eco_held_wires {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            continue
        }
        if {[pin_places $net] ne [dict get $record pins]} {
            error "$tag: the antenna repair took the wire off the held clock net $name and moved its pins"
        }
        hold_eco_write_wire $net [dict get $record paths] FIXED
        lappend restored $name
    }
    if {[llength $restored] > 0} {
        puts "$tag: the antenna repair took the wires off [llength $restored] held clock nets, whose pins\
            did not move; their wires are written back: [lrange $restored 0 19]"
    }
}

# Block every wire of the given nets that is wider than its layer's width, and return the blockages
proc hold_eco_block_wide_wires {block names} {
    set blockages {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    foreach name $names {
        $iterator begin [[$block findNet $name] getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                if {min([$shape getDX], [$shape getDY]) > [$layer getWidth]} {
                    lappend blockages [odb::dbObstruction_create $block $layer \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $blockages
}

# Change the routed layout and route what changed
# The edit is a command that changes cells and nets and returns how many it changed; the cells
# that it adds are legalized, and the nets whose pins changed or moved are routed again with the
# ruled clock nets held as routed. Returns the edit's count.
proc hold_eco_change_and_route {block tag report edit} {
    set clock_wires [hold_eco_clock_wires $block]

    # Open the layout for changes
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [[$inst getMaster] getName]
        }
    }
    set fillers [lsort -unique $fillers]
    remove_fillers
    global_route -start_incremental
    set before [net_pins_by_name $block]
    set masters [masters_by_name $block]

    # insert_buffer legalizes each new cell with the detailed placer, whose grid exists only after
    # its first run in the session, so the unchanged layout is legalized first.
    legalize_changes $block $masters
    set count [{*}$edit]
    legalize_changes $block $masters

    # Drop the wires of every net whose pins changed or moved, and route them
    set rerouted [drop_changed_wires $block $before]
    puts "$tag: $count changes, $rerouted nets routed again"
    global_route -end_incremental

    # Hold the ruled clock wires as routed while the router runs
    # The router reads a routed wire without its taper or its rule's width. Read in a session of its
    # own, every tapered pin access of a clock net then breaks the net's double spacing (951 places
    # on the routed top) and the clock is routed again. Taking the rules off instead wrote the
    # trunk's Metal4 and Metal5 wires back at 0.2 um. The router leaves wires typed FIXED alone, so
    # the ruled nets keep their rules and the wires are typed ROUTED again afterwards. Leaf nets
    # without a rule stay free, because the antenna repair's diodes can move their sinks, and a
    # held leaf net was then left open. A ruled net whose pins changed has lost its wire and is
    # routed anew with its rule.
    set held {}
    set ::hold_eco_held_wires {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            set paths [hold_eco_wire_paths $net]
            hold_eco_write_wire $net $paths FIXED
            dict set held [$net getName] [llength [$net getITerms]]
            dict set ::hold_eco_held_wires [$net getName] [dict create paths $paths pins [pin_places $net]]
        }
    }

    # Block the trunk's wide wires
    # The router would take them at the layer's width, and a new wire on the next track would then
    # break Metal4 and Metal5 spacing.
    set blockages [hold_eco_block_wide_wires $block [dict keys $held]]
    puts "$tag: [dict size $held] clock nets held as routed, [llength $blockages] blockages over\
        their wide wires"
    route_and_repair_antennas $report $::hold_eco_antenna_rounds [list hold_eco_restore_held $block $tag] \
        $::env(ANTENNA_RATIO_MARGIN)
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }

    # Release the clock wires
    # A diode that the antenna repair put on a held net would stay open, since the router does not
    # route a fixed net. A net whose wire the router's retry dropped was routed anew.
    dict for {name pins} $held {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] != $pins} {
            error "$tag: the held clock net $name has new pins, which the router left open"
        }
        if {[$net getWire] ne "NULL"} {
            hold_eco_set_wire_type $net ROUTED
        }
    }
    filler_placement $fillers
    global_connect

    # List the clock nets whose wire record changed
    set changed {}
    dict for {name wire} [hold_eco_clock_wires $block] {
        if {![dict exists $clock_wires $name] || [dict get $clock_wires $name] ne $wire} {
            lappend changed $name
        }
    }
    puts "$tag: [llength $changed] clock nets with a different wire record (new, routed again or\
        only written back): [lrange $changed 0 19]"
    check_all_routed $block $tag
    return $count
}

# Put one delay cell ahead of each endpoint, and return their number
proc hold_eco_delay_cells {endpoints round} {
    set delayed 0
    foreach name [lsort [dict keys $endpoints]] {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [dict get $endpoints $name] \
            -buffer_name hold_eco_${round}_$delayed -net_name hold_eco_net_${round}_$delayed
        incr delayed
    }
    return $delayed
}

# Partition clock balance on the routed layout
# The clock tree's balance reads placement estimates, and on release 1.3's routed top the four
# partition clock pins came out 0.141 ns apart at the slow corner: with the partitions' own spread
# of 0.561 ns from their view, that made 0.702 ns of skew against the limit of 0.7 ns. Each
# partition's clock passes a chain of pad buffers ahead of its tap, on nets without a rule, so
# the pins are balanced here by adding or taking out pad buffers at the tap's end of the chain,
# measured on the extracted routed layout. The pads go in with the hold repair's first round
# (below).
# The plan is judged by the skew across both levels, read as the clock tree report reads it: the
# top's own registers and store macros at their clock pins, and each partition's registers at its
# clock pin's arrival plus its view's shortest and longest clock paths, scaled by the constraints'
# late derate. Balancing the four pins alone had put a pad ahead of every partition on the third
# run of release 1.3's sources, moving the latest partition register 0.13 ns later while the
# earliest sink was a top register, for an estimated 0.80 ns of skew. The goal leaves 0.05 ns
# under the limit of 0.7 ns for the pads' placement, since a pad landed 34 um from its tap once and
# added 0.168 ns where its chain's mean was 0.116 ns. A plan must gain 0.02 ns to be worth a route.
set hold_eco_skew_goal 0.65
set hold_eco_partition_gain 0.02
set ::hold_eco_pad_master sg13g2_buf_2
set ::hold_eco_view_derate 1.05

# Return the partition view's shortest and longest clock path, derated
source [file join [file dirname [info script]] partition_view.tcl]
proc hold_eco_partition_view_paths {} {
    set paths {}
    foreach value [partition_view_clock_paths] {
        lappend paths [expr {$::hold_eco_view_derate * $value}]
    }
    return $paths
}

# Return the earliest and latest arrival of clk at the top's own registers and store macros
proc hold_eco_top_sinks {} {
    set earliest 1e9
    set latest -1e9
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "lsh_table"
            || [lsearch -exact [get_name [get_property $pin clocks]] clk] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "hold_eco: no arrival at [get_full_name $pin]"
        }
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        incr count
    }
    if {$count == 0} {
        error "hold_eco: clk reaches no register of the top"
    }
    return [list $earliest $latest $count]
}

# Return each partition's clock arrival, its pad buffers' mean delay and how many of its pads can
# be taken out
# A pad can go when its input net has no rule, so that only unruled nets are routed again.
proc hold_eco_partition_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lsh_table"} {
            continue
        }
        set name [$inst getName]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set tap [[[$inst findITerm clk] getNet] getFirstDriverInst]
        if {$tap eq "NULL" || ![string match clock_partition_* [$tap getName]]} {
            error "hold_eco: the clock pin of $name is not driven by its partition tap"
        }
        set delays {}
        set removable 0
        set counting 1
        set net [[$tap findITerm A] getNet]
        while {1} {
            set pad [$net getFirstDriverInst]
            if {$pad eq "NULL" || ![string match [$tap getName]_*balance* [$pad getName]]} {
                break
            }
            lappend delays [expr {[get_property [get_pins [$pad getName]/X] arrival_max_rise]
                - [get_property [get_pins [$pad getName]/A] arrival_max_rise]}]
            set net [[$pad findITerm A] getNet]
            if {$counting && [$net getNonDefaultRule] eq "NULL"} {
                incr removable
            } else {
                set counting 0
            }
        }
        set delay [expr {[llength $delays] > 0 ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.115}]
        dict set pins $name [list $arrival $delay $removable [$tap getName]]
    }
    if {[dict size $pins] != 4} {
        error "hold_eco: expected four partitions, found [dict size $pins]"
    }
    return $pins
}

# Return the estimated skew across both levels after the given pad changes
# top holds the top's earliest and latest sink, view the partition's derated clock paths.
proc hold_eco_partition_skew {pins changes top view} {
    lassign $top earliest latest
    lassign $view shortest longest
    foreach name [dict keys $pins] change $changes {
        lassign [dict get $pins $name] arrival delay
        set pin [expr {$arrival + $change * $delay}]
        set earliest [expr {min($earliest, $pin + $shortest)}]
        set latest [expr {max($latest, $pin + $longest)}]
    }
    return [expr {$latest - $earliest}]
}

# Return the spread of the pins' arrivals after the given pad changes
proc hold_eco_partition_spread {pins changes} {
    set arrivals {}
    foreach name [dict keys $pins] change $changes {
        lassign [dict get $pins $name] arrival delay
        lappend arrivals [expr {$arrival + $change * $delay}]
    }
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Find the pad changes, from two taken out to two added at each partition
# The plan changes the fewest pads that bring the estimated skew within the goal, and of those it
# leaves the least skew. If no plan reaches the goal, the plan with the least skew is taken.
# Seeking the least spread of the pins alone had put five pads in on release 1.3's routed top,
# four of them to move every pin later, for 0.011 ns less spread than one pad gives.
proc hold_eco_partition_plan {pins goal top view} {
    set best {}
    set best_skew 1e9
    set best_moves 1e9
    set ranges {}
    foreach name [dict keys $pins] {
        set removable [lindex [dict get $pins $name] 2]
        set range {}
        for {set change [expr {-min(2, $removable)}]} {$change <= 2} {incr change} {
            lappend range $change
        }
        lappend ranges $range
    }
    foreach a [lindex $ranges 0] {
        foreach b [lindex $ranges 1] {
            foreach c [lindex $ranges 2] {
                foreach d [lindex $ranges 3] {
                    set changes [list $a $b $c $d]
                    set skew [hold_eco_partition_skew $pins $changes $top $view]
                    set moves [expr {abs($a) + abs($b) + abs($c) + abs($d)}]
                    set meets [expr {$skew <= $goal}]
                    set best_meets [expr {$best_skew <= $goal}]
                    if {$meets && !$best_meets
                        || ($meets && $best_meets && ($moves < $best_moves
                            || ($moves == $best_moves && $skew < $best_skew - 1e-6)))
                        || (!$meets && !$best_meets && ($skew < $best_skew - 1e-6
                            || (abs($skew - $best_skew) <= 1e-6 && $moves < $best_moves)))} {
                        set best $changes
                        set best_skew $skew
                        set best_moves $moves
                    }
                }
            }
        }
    }
    return [list $best $best_skew]
}

# Add or take out pad buffers at each partition tap's input, and return the number changed
proc hold_eco_partition_pads {block pins changes} {
    set count 0
    foreach name [dict keys $pins] change $changes {
        set tap_name [lindex [dict get $pins $name] 3]
        set input [[$block findInst $tap_name] findITerm A]
        for {set pad 0} {$pad < $change} {incr pad} {
            # insert_buffer makes the names unique with a number of its own, so the new net is
            # found at the tap's input.
            insert_buffer -buffer_cell $::hold_eco_pad_master -load_pins [get_pins $tap_name/A] \
                -buffer_name ${tap_name}_route_balance_$pad -net_name ${tap_name}_route_balance_${pad}_net
            set net [$input getNet]
            $net setSigType CLOCK
            puts "hold_eco: [[$net getFirstDriverInst] getName] added ahead of $tap_name"
            incr count
        }
        for {set pad 0} {$pad < -$change} {incr pad} {
            set net [$input getNet]
            set driver [$net getFirstDriverInst]
            set upstream [[$driver findITerm A] getNet]
            puts "hold_eco: [$driver getName] taken out ahead of $tap_name"
            $input disconnect
            $input connect $upstream
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr count
        }
    }
    return $count
}

# Report the partition clock pins' arrivals
proc hold_eco_partition_report {label pins} {
    set line {}
    dict for {name values} $pins {
        lassign $values arrival delay removable
        lappend line [format "%s %.3f (pads %.3f ns, %d removable)" $name $arrival $delay $removable]
    }
    puts "hold_eco: $label partition clock pins at the slow corner: [join $line {, }];\
        spread [format %.3f [hold_eco_partition_spread $pins {0 0 0 0}]] ns"
}

set block [ord::get_db_block]
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
}

# Extract the routed layout and plan the partition clock balance
# The balance's pads go in with the first round's delay cells, in one route: on release 1.3's
# routed top a balance routed on its own before the hold repair left the repair's route with
# 1,033 violations to clear instead of 313, 14 leaf clock nets routed again instead of one, and an
# ingress register 0.047 ns short of hold. The first round's delay cells are chosen on the
# unbalanced pins; the next round reads hold with the balanced ones.
set routed_database $::env(OBJECTS_DIR)/hold_eco_routed.odb
write_db $routed_database
annotate_parasitics $routed_database $hold_eco_rules
set label "routed:"
hold_eco_report $label
set partition_pins [hold_eco_partition_pins $block]
hold_eco_partition_report $label $partition_pins
set partition_view [hold_eco_partition_view_paths]
set top_sinks [hold_eco_top_sinks]
set skew [hold_eco_partition_skew $partition_pins {0 0 0 0} $top_sinks $partition_view]
puts [format "hold_eco: %s top sinks %d from %.3f to %.3f ns, partition view paths %.3f to %.3f ns\
    (derated), estimated skew %.3f ns" $label [lindex $top_sinks 2] [lindex $top_sinks 0] \
    [lindex $top_sinks 1] {*}$partition_view $skew]
lassign [hold_eco_partition_plan $partition_pins $hold_eco_skew_goal $top_sinks $partition_view] \
    partition_changes partition_skew
puts [format "hold_eco: pad changes %s at the partition taps would leave a spread of %.3f ns and\
    an estimated skew of %.3f ns" $partition_changes \
    [hold_eco_partition_spread $partition_pins $partition_changes] $partition_skew]
if {$skew > $hold_eco_skew_goal && $partition_skew < $skew - $hold_eco_partition_gain} {
    puts "hold_eco: the partition clock pins are balanced in the first round"
} else {
    puts "hold_eco: partition clock pins left as routed"
    set partition_changes {0 0 0 0}
}

# Put in the round's changes: the partition clock balance in the first round, and a delay cell
# ahead of each endpoint
proc hold_eco_round_changes {block round endpoints pins changes} {
    set count 0
    if {$round == 1 && $changes ne {0 0 0 0}} {
        incr count [hold_eco_partition_pads $block $pins $changes]
    }
    incr count [hold_eco_delay_cells $endpoints $round]
    return $count
}

# Read hold in both views and repair it, in rounds
# Each round puts delay cells ahead of the endpoints within the margin and reads hold again on the
# extracted result, until no endpoint is left within the margin or the rounds run out. A round's
# route can move wires near its delay cells, and the first round's balance moves the partition
# pins, so a later round repairs what the earlier one leaves.
set hold_eco_rounds 3
set round 0
while {1} {
    set signoff_names [hold_eco_signoff_view $label $routed_database $hold_eco_margin]
    set endpoints [hold_eco_endpoints $hold_eco_margin $hold_eco_setup_room $signoff_names]
    set_case_analysis 1 [get_ports test_mode]
    set endpoints [dict merge $endpoints [hold_eco_endpoints $hold_eco_margin $hold_eco_setup_room]]
    set_case_analysis 0 [get_ports test_mode]
    set balance [expr {$round == 0 && $partition_changes ne {0 0 0 0}}]
    if {[dict size $endpoints] == 0 && !$balance} {
        puts "hold_eco: no endpoint within $hold_eco_margin ns of hold after $round repair rounds"
        break
    }
    if {$round == $hold_eco_rounds} {
        puts "hold_eco: [dict size $endpoints] endpoints are still within $hold_eco_margin ns of hold\
            after $round repair rounds"
        break
    }
    incr round
    puts "hold_eco: round $round, [dict size $endpoints] endpoints within $hold_eco_margin ns of hold get\
        a delay cell"
    hold_eco_change_and_route $block hold_eco $::env(REPORTS_DIR)/6_hold_eco_drc_$round.rpt \
        [list hold_eco_round_changes $block $round $endpoints $partition_pins $partition_changes]

    # Read the result
    set routed_database $::env(OBJECTS_DIR)/hold_eco_repaired_$round.odb
    write_db $routed_database
    annotate_parasitics $routed_database $hold_eco_rules
    set label "repaired $round:"
    hold_eco_report $label
    set pins_after [hold_eco_partition_pins $block]
    hold_eco_partition_report $label $pins_after
    puts [format "hold_eco: %s estimated skew %.3f ns" $label \
        [hold_eco_partition_skew $pins_after {0 0 0 0} [hold_eco_top_sinks] $partition_view]]
}
