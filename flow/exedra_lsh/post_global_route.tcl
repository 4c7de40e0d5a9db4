# Repair after global routing

# Report the stage's slack on the routes' estimate
proc post_global_route_report {tag} {
    puts [format "post_global_route: %s setup %.3f ns (TNS %.1f), hold %.3f ns slow, %.3f ns fast" $tag \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

# Return the instances on the worst path to each endpoint within a setup slack, by name
# The names are taken from the pins' names and looked up in the database. Taken as timing objects
# from get_cells, one of them stopped get_property with STA-2201 (not a single object) in the first
# run with diodes at every block input, for a reason not found.
proc cells_within_setup_slack {slack} {
    set block [ord::get_db_block]
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $slack \
        -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            set slash [string last / $name]
            if {$slash > 0 && [$block findInst [string range $name 0 [expr {$slash - 1}]]] ne "NULL"} {
                lappend cells [string range $name 0 [expr {$slash - 1}]]
            }
        }
    }
    return [lsort -unique $cells]
}

# Remove the delay cells on paths that miss the setup margin
# Hold repair puts its delay cells on the net that a hold path ends on, with all of that net's
# loads behind them when all of them missed hold at the time. The request store's read
# multiplexer drives both a store macro's data input and a distance unit's query register, so
# cells placed there for the macro's hold delay the query register's setup path by up to 1.5 ns.
# Removed here, the hold repair that follows puts them back only ahead of loads that still miss
# hold and whose setup slack leaves room. Returns the number of cells removed.
proc remove_delay_cells_on_setup_paths {setup_margin} {
    set block [ord::get_db_block]
    set names {}
    foreach name [cells_within_setup_slack $setup_margin] {
        if {[string match sg13g2_dlygate* [[[$block findInst $name] getMaster] getName]]} {
            lappend names $name
        }
    }
    set names [lsort -unique $names]
    # Remove them one at a time. Given in one call, 147 delay cells made the global router crash
    # as it merged their nets (segmentation fault in GlobalRouter::removeNet), and the same cells
    # came out one by one.
    foreach name $names {
        remove_buffers $name
    }
    puts "post_global_route: removed [llength $names] delay cells from paths within $setup_margin ns of setup"
    return [llength $names]
}

# Return each placed cell's master, by name
proc placed_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

# Legalize the repairs and route their nets again
# The cells near setup that were legal before the repairs (masters) stay where they are, so that
# the new and resized cells move round them. Left free, the detailed placer moved one such cell
# 65 um, and setup fell from +0.4 ns to -0.18 ns on the moved cell's paths.
proc legalize_repairs {masters tag} {
    set block [ord::get_db_block]
    set locked {}
    foreach name [cells_within_setup_slack 0.6] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_global_route.rpt
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    estimate_parasitics -global_routing
    post_global_route_report "$tag ([llength $locked] cells near setup held in place):"
}

# Keep the stage's database, from which this repair can be tried again
write_db $::env(RESULTS_DIR)/5_1_grt_stage.odb

# Buffer a clock port whose net reaches logic
# The flow's port buffering passes over the clock ports. clk enters the trunk's root buffer, but
# pclk reaches the test clock multiplexer and its tile copies directly, and sign-off's electrical
# check wants a buffer or pad between a port and logic. The third run of release 1.3's sources
# failed it on pclk, where release 1.3 had a repair buffer by chance. The buffer is put at the
# port's pin, on the core's edge, and legalized with the repairs below. Returns the number of ports
# buffered.
proc buffer_clock_ports {ports master} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set count 0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "post_global_route: no port $port"
        }
        set loads {}
        set logic 0
        foreach iterm [[$bterm getNet] getITerms] {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] || $master_name eq "sg13g2_antennanp"} {
                continue
            }
            lappend loads [get_pins [$iterm getName]]
            if {![string match sg13g2_buf_* $master_name]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        insert_buffer -buffer_cell $master -load_pins $loads -buffer_name ${port}_port_buffer \
            -net_name ${port}_port_net
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match ${port}_port_buffer* [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "post_global_route: no buffer found on port $port after its insertion"
        }
        [[$buffer findITerm X] getNet] setSigType CLOCK
        set pin [$bterm getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth],
            ([$pin xMin] + [$pin xMax]) / 2))}]
        $buffer setLocation $x [$core yMin]
        puts "post_global_route: [$buffer getName] put between port $port and [llength $loads] loads"
        incr count
    }
    return $count
}
buffer_clock_ports {clk pclk} sg13g2_buf_8

# Repair slew, capacitance, setup and hold once more after the stage's hold repair
# The stage repairs the design before its timing repair, so the hold buffers and the nets that
# its incremental routes lengthened are not repaired for slew and capacitance: one run left a
# buf_2 driving 709 fF on the store select's fan-out, and hold at the store macros' inputs missed
# again by 0.2 ns after the stage's last incremental routes. Setup is repaired by sizing and new
# buffers, without removing buffers, and hold last. The repairs route the nets that they change
# as they go, as in the stage itself, and the legalized cells' nets are routed again, so the
# stored guides stay current.
estimate_parasitics -global_routing
post_global_route_report "after the stage's repair:"
set masters [placed_masters]
# test_mode is left free for this repair. The flow's view holds it at 0, where the reset bypass
# that it selects carries a constant that the repair passes over, and the routed top then had
# one bypass net at 358 fF and 3.45 ns of slew, which sign-off counts.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]
post_global_route_report "after design repair:"
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Repair setup with a margin for detailed routing and extraction, and hold after it, twice
# On the routed top (ccc0f9a) the worst path read 0.41 ns worse at sign-off than here: its data
# path 0.27 ns longer on the extracted wires and its capture clock 0.13 ns earlier against its
# launch clock. Setup is repaired to that margin. The stage's delay cells on paths inside it come
# out first, and hold repair then keeps that much setup slack wherever it puts a delay cell, so a
# cell goes only ahead of the loads that need it. Hold is repaired to 0.1 ns, since the store
# macros' data inputs, repaired to 0.05 ns here, missed hold by up to 0.051 ns at sign-off; at
# 0.15 ns the repair put in more than 1,400 delay cells, most on the request store's scan inputs.
# The second round repairs what the first round's legalization moved.
set setup_margin 0.4
set hold_margin 0.1
remove_delay_cells_on_setup_paths $setup_margin
post_global_route_report "after removing delay cells:"
foreach round {1 2} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
    post_global_route_report "round $round, after setup repair:"
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    legalize_repairs $masters "round $round, after hold repair and legalization"
    set masters [placed_masters]
}

# Size the cells of the paths that the last legalization moved
# The second round's legalization moved the setup repair's new buffers, which are not held in
# place: in one trial setup fell from +0.233 to -0.014 ns on the request store's read path, and
# 16 more endpoints came to lie between 0.23 and 0.4 ns. Sizing alone adds no cells, so its
# legalization moves only the resized ones.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose
post_global_route_report "after sizing:"
legalize_repairs $masters "after sizing and legalization"
set masters [placed_masters]

# Repair slew and capacitance once more after the timing repairs
# The timing repairs change nets after the design repair above, and the global route takes no
# net across a store macro on TopMetal1: on the third run of release 1.3's sources, a nand4_1 in
# the band was left driving 0.17 pF round u_distance1.u_ram1, at 3.13 ns of slew against the
# limit of 2.51 ns in this view (3.29 ns at sign-off).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]
legalize_repairs $masters "after the last design repair and legalization"

# Connect the supplies of the cells added since the grid was built
# This comes last, since a changed supply connection leaves the parasitics estimate out of date and
# the repairs then stop with EST-0104.
source [file join [file dirname [info script]] .. lsh_table supplies.tcl]
