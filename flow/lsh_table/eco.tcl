# Post-route timing repair of the partition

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
proc annotate_parasitics {database} {
    set spef $::env(OBJECTS_DIR)/eco_[file rootname [file tail $database]].spef
    set script $::env(OBJECTS_DIR)/eco_extract.tcl
    set file [open $script w]
    puts $file "read_db $database"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(LSH_TABLE_ECO_RULES)"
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

# Read both corners
define_corners slow fast
foreach lib $::env(LSH_TABLE_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LSH_TABLE_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Read the routed partition
set source_database $::env(LSH_TABLE_ECO_SOURCE)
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
annotate_parasitics $source_database
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(LSH_TABLE_SDC)
set_propagated_clock [all_clocks]

# Find the clock nets that cross the pool
# The tree does not see the pool, so a clock net driven from one side with loads on the other
# detours through the passage beside it, and its far clock pins slow past the 150 ps that sign-off
# allows at the typical corner. Each gets a buffer in the passage for its far loads.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_pool_ram* [$inst getName]]} {
        set pool [$inst getBBox]
    }
}
set pool_middle [expr {([$pool yMin] + [$pool yMax]) / 2}]
set passage_x [expr {([$pool xMax] + [[$block getCoreArea] xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set passage_y [expr {$pool_middle / double([$block getDbUnitsPerMicron])}]
set clock_crossings {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver_side ""
    set sides {}
    foreach iterm [$net getITerms] {
        set side [expr {[lindex [[$iterm getInst] getLocation] 1] >= $pool_middle ? "above" : "below"}]
        if {[$iterm isOutputSignal]} {
            set driver_side $side
        } else {
            dict lappend sides $side "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set far_side [expr {$driver_side eq "above" ? "below" : "above"}]
    if {$driver_side eq "" || ![dict exists $sides $far_side]} {
        continue
    }

    # Buffer only a net whose far pins are slow, since each buffer delays its branch of the tree
    set loads [dict get $sides $far_side]
    set slew 0.0
    foreach pin [get_pins $loads] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {$slew > 0.2} {
        dict set clock_crossings [$net getName] $loads
        puts [format "eco: clock net %s crosses the pool, %.3f ns at its far pins" [$net getName] $slew]
    }
}
puts "eco: [dict size $clock_crossings] clock nets to buffer in the passage"

# Repair in rounds until the extracted layout is clean
report_figures "routed:"
for {set round 1} {$round <= $::env(LSH_TABLE_ECO_ROUNDS)} {incr round} {
    if {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0
        && [sta::max_capacitance_violation_count] == 0 && [sta::max_slew_violation_count] == 0
        && ($round > 1 || [dict size $clock_crossings] == 0)} {
        break
    }

    # Open the layout for changes
    remove_fillers
    global_route -start_incremental
    set before {}
    foreach net [signal_nets $block] {
        dict set before [$net getName] [pin_places $net]
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Buffer the clock nets that cross the pool, in the first round
    if {$round == 1} {
        set index 0
        dict for {name loads} $clock_crossings {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
                -location [list $passage_x $passage_y] \
                -buffer_name eco_clock_passage_$index -net_name eco_clock_passage_net_$index
            incr index
        }
    }

    # Repair load, slew, setup and hold
    # repair_design warns EST-0027 because the wires come from the SPEF and not from an estimate.
    # It still reads the annotated loads.
    repair_design -verbose
    # Rebuffering can stop on a net whose global route does not reach every pin (RSZ-0074), so the
    # setup repair then runs again without buffer moves.
    # Buffer removal stays off: on a tree with the passage buffers it crashed the resizer. A repair
    # runs only where something misses, since a setup pass for margin alone crashed the same way.
    set setup_repair [list repair_timing -setup -setup_margin $::env(LSH_TABLE_ECO_SETUP_MARGIN) \
        -skip_buffer_removal -verbose]
    if {[sta::endpoint_violation_count max] > 0 && [catch $setup_repair message]} {
        puts "eco: setup repair stopped ($message), repeated without buffering"
        repair_timing -setup -setup_margin $::env(LSH_TABLE_ECO_SETUP_MARGIN) -skip_buffer_removal \
            -skip_buffering -verbose
    }
    if {[sta::endpoint_violation_count min] > 0} {
        repair_timing -hold -hold_margin $::env(LSH_TABLE_ECO_HOLD_MARGIN) -verbose
    }

    # Legalize only new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Drop the wires of every net whose pins changed or moved
    set rerouted 0
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [pin_places $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: round $round reroutes $rerouted nets"

    # Route the changed nets
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt -verbose 1

    # Repair antennas as the flow does
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt -verbose 1
        incr antenna_rounds
    }

    # Fill and connect supplies
    filler_placement $::env(FILL_CELLS)
    global_connect

    # Write the round and extract it again
    set round_database $::env(OBJECTS_DIR)/eco_round_$round.odb
    write_db $round_database
    annotate_parasitics $round_database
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
set open 0
foreach net [signal_nets $block] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "eco: unrouted net [$net getName]"
        incr open
    }
}
if {$open > 0} {
    error "eco: $open nets are not routed"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Write the result for the flow's final stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
