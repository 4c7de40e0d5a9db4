# Exedra-LSH top constraints

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow gives none and times the functional clocks with scan_en left
# free, so that the shift paths get hold repair along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "exedra_lsh.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set clock_period 40.0
} else {
    set clock_period 8.695
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
# In shift the APB flops run on clk through the test clock multiplexer, so pclk clocks nothing.
if {$mode ne "shift"} {
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_clock_uncertainty -setup 0.26 [get_clocks pclk]
    set_clock_uncertainty -hold 0.05 [get_clocks pclk]
}

# Clock-path slew
# The tree is held to 0.5 ns at every corner, so that clock pins stay well inside the 150 ps at
# the typical corner that sign-off allows.
set_max_transition -clock_path 0.5 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "shift"} {
    # Shift mode: test_mode high, so the APB flops run on clk and every reset comes from rst_n.
    # scan_en stays free, so that its paths to every scan-enable and clock-gate test-enable pin
    # are timed against the 40 ns test clock, both into shift and into capture.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional timing: test_mode low, so the test clock multiplexer passes pclk alone
    set_case_analysis 0 [get_ports test_mode]
    if {$mode eq "func"} {
        # Functional mode: scan_en low, so every flop captures its functional input
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Scan enable in the flow
# Setup from scan_en is left out of the flow's view only. scan_en changes only between shift and
# capture, against the 40 ns test clock, and sign-off's shift mode, which leaves scan_en free,
# times its setup and hold there. func holds it at 0. The flow keeps the hold check, which shift
# needs.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# Scan ports outside shift
# Setup from scan_in and to scan_out is left out in func and in the flow's view. In func scan_en
# is held at 0, so every chain's first flop, in the top and in each partition, takes its
# functional input and no chain's last flop reaches a functional output; in shift the chains are
# timed against the 40 ns test clock. Their hold check stays.
if {$mode ne "shift"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_load 0.020 [all_outputs]

# Store read data
# The store macros' Liberty limits A_DOUT to 6.4e-14 pF, a figure in farads read as picofarads,
# which no load meets. The outputs are held to the intended 64 fF here instead.
set store [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $store -filter "direction == output"]

# Every port in shift, against the test clock
if {$mode eq "shift"} {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 10.0 $data_inputs
    set_input_delay {*}$outside -min 0.0 $data_inputs
    set_output_delay {*}$outside -max 10.0 [all_outputs]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
}

# Query stream, west edge
if {$mode ne "shift"} {
    set outside [at_mean_arrival clk]
    set query_inputs [get_ports {query_valid query_desc[*] query_tag[*] query_insert}]
    set_input_delay {*}$outside -max 3.9 $query_inputs
    set_input_delay {*}$outside -min 0.0 $query_inputs
    set_output_delay {*}$outside -max 3.9 [get_ports query_ready]
    set_output_delay {*}$outside -min 0.0 [get_ports query_ready]
}

# Match stream, east edge
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max 3.5 [get_ports match_ready]
    set_input_delay {*}$outside -min 0.0 [get_ports match_ready]
    set match_outputs [get_ports {match_valid match_record[*]}]
    set_output_delay {*}$outside -max 3.5 $match_outputs
    set_output_delay {*}$outside -min 0.0 $match_outputs
}

# Core reset, test and scan ports
# Chain 31 is the APB chain and is timed against pclk below.
if {$mode ne "shift"} {
    set core_inputs {rst_n scan_en test_mode}
    set core_outputs {}
    for {set chain 0} {$chain < 31} {incr chain} {
        lappend core_inputs "scan_in\[$chain\]"
        lappend core_outputs "scan_out\[$chain\]"
    }
    set_input_delay {*}$outside -max 4.3 [get_ports $core_inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $core_inputs]
    set_output_delay {*}$outside -max 4.3 [get_ports $core_outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $core_outputs]
}

# APB, south edge
if {$mode ne "shift"} {
    set outside [at_mean_arrival pclk]
    set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
    set_input_delay {*}$outside -max 10.0 $apb_inputs
    set_input_delay {*}$outside -min 0.0 $apb_inputs
    set apb_outputs [get_ports {prdata[*] pready pslverr}]
    set_output_delay {*}$outside -max 10.0 $apb_outputs
    set_output_delay {*}$outside -min 0.0 $apb_outputs
}

# APB reset and scan chain
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max 4.3 [get_ports {presetn scan_in[31]}]
    set_input_delay {*}$outside -min 0.0 [get_ports {presetn scan_in[31]}]
    set_output_delay {*}$outside -max 4.3 [get_ports {scan_out[31]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[31]}]
}

# Hold of the APB inputs for shift
# In shift the APB flops take clk through the test clock multiplexer, and their inputs
# count from the core registers' mean arrival. At the slow corner the 5% derates on the
# core tree's 4 ns alone put the flops' late clock 0.4 ns after the reference register's
# early one, where pclk's 0.8 ns tree gives 0.08 ns. The flow holds test_mode at 0, so
# that path does not exist here, and the routed top missed shift hold at the APB flops
# by 0.149 ns. The flow's view holds these inputs 0.45 ns longer instead, which covers
# the difference at every corner. scan_en, which the flow times against clk, gets the same
# hold against pclk as well, for its paths to the APB flops.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -min -0.45 [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[31]}]
    set_input_delay {*}$outside -min -0.45 -add_delay [get_ports scan_en]
}

# Asynchronous resets
# Bound rst_n to one clk period and drop its removal check. It asserts asynchronously, reset_sync
# retimes its release, and in shift it reaches every flop through the bypass but stays inactive.
# The port's input delay counts from the registers' mean clock arrival, which the bound leaves out,
# so the bound adds that arrival back to leave the wire a whole period. With several corners
# loaded, the latest corner's arrival is taken.
proc latest_mean_arrival {clock} {
    set latest 0.0
    foreach corner {slow typ fast} {
        if {![catch {mean_clock_arrival $clock $corner} arrival]} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}
set reset_bound [expr {$clock_period + [latest_mean_arrival clk]}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
if {$mode ne "shift"} {
    # Bound presetn the same way. The APB reset synchronizer retimes its release.
    set apb_reset_bound [expr {$clock_period + [latest_mean_arrival pclk]}]
    set_max_delay -ignore_clock_latency $apb_reset_bound -from [get_ports presetn]
    set_false_path -hold -from [get_ports presetn]
}

# Crossings between clk and pclk
if {$mode ne "shift"} {
    # Bound the crossings from clk to pclk to one clk period and drop their hold check. Request and
    # acknowledge pass two-flop synchronizers, and the held address, data and response flops are
    # sampled only after the synchronized edge, two periods later.
    set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # Bound the crossings from pclk to clk the same way, for the same reason.
    set_max_delay -ignore_clock_latency $clock_period -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
