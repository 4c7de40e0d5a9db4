# Netlist and parasitics for flat timing

set check_name timing_inputs
set check_verdict "TIMING INPUTS"
source [file join [file dirname [info script]] ../../scripts/load_level.tcl]

# Read the database
read_libraries [setting TIMING_INPUT_LIBS]
read_database [setting TIMING_INPUT_DATABASE]

# Write the netlist without the cells that carry no signal
# Keep the antenna diodes, because the extracted parasitics route through their pins and the flow's
# own netlist leaves them out.
set empty {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend empty [$master getName]
        }
    }
}
set netlist [setting TIMING_INPUT_NETLIST]
file mkdir [file dirname $netlist]
write_verilog -remove_cells $empty $netlist
say "wrote $netlist"

# Estimate the parasitics from placement for a level that is not routed
set estimate [setting TIMING_INPUT_ESTIMATE ""]
if {$estimate ne ""} {
    source [setting PLATFORM_DIR]/setRC.tcl
    estimate_parasitics -placement -spef_file $estimate
    if {![file exists $estimate]} {
        stop "no parasitics written to $estimate"
    }
    say "wrote placement-estimated parasitics $estimate"
}
puts "TIMING INPUTS PASS"
