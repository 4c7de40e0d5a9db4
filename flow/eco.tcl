# Post-route timing repair

source [file join [file dirname [info script]] eco_steps.tcl]

# Read both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Read the routed layout
set source_database $::env(ECO_SOURCE)
read_db $source_database
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
puts "eco: read $source_database"

# Record the cells before repair
set original_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set original_cells [$inst getName] [[$inst getMaster] getName]
    }
}

# Annotate the routed wires before the constraints
# The port budgets count from the registers' mean clock arrival, which the SDC measures as it is
# read. The flow's mode leaves the test controls free.
annotate_parasitics $source_database $::env(ECO_RULES)
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Find the level's own clock edits
# The script that ECO_CLOCK_HOOK names adds commands to first_round_edits. They run once the
# layout is open in the first round, and that round runs even when the timing is clean.
set ::first_round_edits {}
if {[info exists ::env(ECO_CLOCK_HOOK)] && $::env(ECO_CLOCK_HOOK) ne ""} {
    source_hook $::env(ECO_CLOCK_HOOK)
}

# Repair in rounds until the extracted layout is clean
report_figures "routed:"
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    if {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0
        && [sta::max_capacitance_violation_count] == 0 && [sta::max_slew_violation_count] == 0
        && ($round > 1 || [llength $::first_round_edits] == 0)} {
        break
    }

    # Open the layout for changes
    remove_fillers
    global_route -start_incremental
    set before [net_pins_by_name $block]
    set masters [masters_by_name $block]

    # Make the level's own edits
    if {$round == 1} {
        foreach edit $::first_round_edits {
            {*}$edit
        }
    }

    # Repair load, slew, setup and hold
    # repair_design warns EST-0027 because the wires come from the SPEF and not from an estimate.
    # It still reads the annotated loads. A level can leave it out (ECO_REPAIR_DESIGN = 0): at the
    # top it put single-drive buffers on long nets, judged without their wires, and setup fell by
    # 0.6 ns once they were routed.
    if {[setting_on ECO_REPAIR_DESIGN]} {
        repair_design -verbose
    }
    # Rebuffering can stop on a net whose global route does not reach every pin (RSZ-0074), so the
    # setup repair then runs again without buffer moves.
    # Buffer removal stays off: on a tree with inserted clock buffers it crashed the resizer. A
    # repair runs only where something misses, since a setup pass for margin alone crashed the same way.
    # A level can keep setup repair to sizing and pin swaps (ECO_SETUP_SIZING_ONLY = 1), so that
    # no new net goes unjudged until it is routed.
    set setup_repair [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
        -skip_buffer_removal -verbose]
    if {[setting_on ECO_SETUP_SIZING_ONLY 0]} {
        lappend setup_repair -skip_buffering -skip_gate_cloning
    }
    if {[sta::endpoint_violation_count max] > 0 && [catch $setup_repair message]} {
        puts "eco: setup repair stopped ($message), repeated without buffering"
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal \
            -skip_buffering -verbose
    }
    # A level can leave hold to the delay cells below alone (ECO_HOLD_REPAIR = 0), one ahead of
    # each endpoint that misses, where the repair would choose its own places.
    if {[sta::endpoint_violation_count min] > 0 && [setting_on ECO_HOLD_REPAIR]} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    }

    # Delay the hold endpoints that the repair left (RSZ-0064)
    # Each gets a delay cell in front of it, but only where its setup slack can take the cell. The
    # 0.5 ns allowed for the cell covers its delay at the slow corner with a few loads. Without the
    # hold repair, every endpoint within the hold margin gets one.
    set hold_limit [expr {[setting_on ECO_HOLD_REPAIR] ? 0.0 : $::env(ECO_HOLD_MARGIN)}]
    if {[sta::endpoint_violation_count min] > 0} {
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $hold_limit -group_path_count 1000 \
            -endpoint_path_count 1] {
            lappend endpoints [$path_end pin]
        }
        # insert_buffer legalizes each new cell with the detailed placer, whose grid exists only
        # after its first run in the session (else SIGFPE in pointOffMacro at the top), so the
        # repair so far is legalized first.
        legalize_changes $block $masters
        set delayed 0
        foreach pin [lsort -unique $endpoints] {
            if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) + 0.5} {
                puts "eco: hold endpoint [get_full_name $pin] has no setup slack for a delay cell"
                continue
            }
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
                -buffer_name eco_hold_${round}_$delayed -net_name eco_hold_net_${round}_$delayed
            incr delayed
        }
        puts "eco: round $round puts delay cells on $delayed hold endpoints"
    }

    # Legalize only new and resized cells
    legalize_changes $block $masters

    # Drop the wires of every net whose pins changed or moved
    set rerouted [drop_changed_wires $block $before]
    puts "eco: round $round reroutes $rerouted nets"

    # Route the changed nets and repair antennas as the flow does
    global_route -end_incremental
    route_and_repair_antennas $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)

    # Fill and connect supplies
    filler_placement $::env(FILL_CELLS)
    global_connect

    # Write the round and extract it again
    set round_database $::env(OBJECTS_DIR)/eco_round_$round.odb
    write_db $round_database
    annotate_parasitics $round_database $::env(ECO_RULES)
    report_figures "after round $round:"
}

# Count the changed cells
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $original_cells $name]} {
        incr added
    } elseif {[dict get $original_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
    dict unset original_cells $name
}
puts "eco: $added cells added, $resized resized, [dict size $original_cells] removed"

# Check the routing
check_all_routed $block eco
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Write the result for the flow's final stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
