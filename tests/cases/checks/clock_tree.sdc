# Clock-slew case constraints

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
    error "clock_tree.sdc: unknown mode $mode"
}

# Core clock
create_clock -name clk -period [expr {$mode eq "shift" ? 40.0 : 8.695}] [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# Test controls
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
