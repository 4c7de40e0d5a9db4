# Hold repair of the routed top by delay cells, ahead of the final report
# The repairs at global routing leave the top's hold within a few picoseconds at sign-off's fast
# corner: the routed top of the flow of 2c4b4f5 missed by 0.0002 ns at a store macro's data input
# in func and by 0.011 ns on two APB scan paths in shift. The flow's view holds test_mode at 0, so
# it never sees the APB flops clocked by clk through the test clock multiplexer, whose two copies
# take clk from different trunk taps. This step extracts the routed layout as sign-off does, looks
# at hold in the flow's view and with test_mode at 1 (shift and capture clocking), puts one delay
# cell ahead of each endpoint within the margin whose setup slack can take it, and routes only the
# changed nets. The clock nets are not touched by the step itself; the nets that the router changes
# all the same are listed, and the figures after the step show what they cost.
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
set hold_eco_antenna_rounds 5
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

set block [ord::get_db_block]
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
}

# Extract the routed layout and read hold in both views
set routed_database $::env(OBJECTS_DIR)/hold_eco_routed.odb
write_db $routed_database
annotate_parasitics $routed_database $hold_eco_rules
hold_eco_report "routed:"
set signoff_names [hold_eco_signoff_view "routed:" $routed_database $hold_eco_margin]
set endpoints [hold_eco_endpoints $hold_eco_margin $hold_eco_setup_room $signoff_names]
set_case_analysis 1 [get_ports test_mode]
set endpoints [dict merge $endpoints [hold_eco_endpoints $hold_eco_margin $hold_eco_setup_room]]
set_case_analysis 0 [get_ports test_mode]
puts "hold_eco: [dict size $endpoints] endpoints within $hold_eco_margin ns of hold get a delay cell"

if {[dict size $endpoints] > 0} {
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
    set delayed 0
    foreach name [lsort [dict keys $endpoints]] {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [dict get $endpoints $name] \
            -buffer_name hold_eco_$delayed -net_name hold_eco_net_$delayed
        incr delayed
    }
    legalize_changes $block $masters

    # Drop the wires of every net whose pins changed or moved, and route them
    set rerouted [drop_changed_wires $block $before]
    puts "hold_eco: $delayed delay cells, $rerouted nets routed again"
    global_route -end_incremental

    # Take the clock nets' non-default rules off while the router runs
    # Read in a session of its own, the routed top breaks its clock nets' non-default spacing in
    # 951 places (634 on Metal1, at the pins), all between a clock net and its neighbours, where
    # the route stage's router ended with none. The router then routed 657 clock nets again, and
    # hold fell from -0.011 to -0.085 ns at the slow corner. Without the rules the clock wires stand
    # as routed, and the rules are put back once the changed nets are routed.
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "hold_eco: [dict size $rules] nets routed with their non-default rules off"
    route_and_repair_antennas $::env(REPORTS_DIR)/6_hold_eco_drc.rpt $hold_eco_antenna_rounds
    dict for {name rule} $rules {
        [$block findNet $name] setNonDefaultRule $rule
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
    puts "hold_eco: [llength $changed] clock nets with a different wire record (routed again or only\
        written back): [lrange $changed 0 19]"

    # Check the routing and read the result
    check_all_routed $block hold_eco
    set repaired_database $::env(OBJECTS_DIR)/hold_eco_repaired.odb
    write_db $repaired_database
    annotate_parasitics $repaired_database $hold_eco_rules
    hold_eco_report "repaired:"
    hold_eco_signoff_view "repaired:" $repaired_database $hold_eco_margin
}
