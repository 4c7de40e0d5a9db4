# Hash-table partition constraints

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow gives none and times the functional clock with the test
# controls left free, so that scan shift paths get hold repair along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "lsh_table.sdc: unknown mode $mode"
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
if {$mode eq "func"} {
    # Functional mode: scan enable low, so every flop captures its functional input
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test mode low
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: test mode high. The scan enable stays free, so that its paths to every
    # scan-enable and clock-gate test-enable pin are timed against the 40 ns test clock, both into
    # shift and into capture.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.050 [all_outputs]

# Clock driver
# The partition's timing views are written without it, because write_timing_model adds the clock
# driver's delay to every arc of the view.
if {![info exists ::env(LSH_TABLE_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}

# Memory read data
# The memories' Liberty limits A_DOUT to 6.4e-14 pF, a figure in farads read as picofarads, which
# no load meets. The outputs are held to the intended 64 fF here instead.
set memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $memories -filter "direction == output"]

# Port budgets
if {$mode eq "shift"} {
    set input_budget 10.0
    set output_budget 10.0
} else {
    set input_budget 3.0
    set output_budget 3.0
}
set outside [at_mean_arrival clk]

# Request, configuration, candidate and status ports
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
