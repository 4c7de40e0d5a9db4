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

source [file join [file dirname [info script]] .. eco_steps.tcl]

# The margin covers the differences between this extraction and sign-off's (none were seen at the
# top) and the small changes in the clock nets' routes that the router makes. The final stage does
# not have the route stage's settings, so the detailed placement hook, the antenna rounds (the
# route stage's default of 5) and the filler cells (those that the flow placed) are taken here.
set hold_eco_margin 0.02
set hold_eco_setup_room 0.6
set hold_eco_antenna_rounds 5
set hold_eco_rules $::env(RCX_RULES)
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

# Return the hold endpoints within the margin whose setup slack leaves room for a delay cell, by name
# The room covers the cell's delay at the slow corner with a few loads.
proc hold_eco_endpoints {margin room} {
    # The path ends are read before any other timing query, which frees them.
    set found {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1] {
        lappend found [list [$path_end pin] [expr {[$path_end slack] * 1e9}]]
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
set endpoints [hold_eco_endpoints $hold_eco_margin $hold_eco_setup_room]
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
}
