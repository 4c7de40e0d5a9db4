# Netlist and parasitics for flat timing

proc stop {message} {
    puts "timing_inputs: FAIL $message"
    exit 1
}

set database $::env(TIMING_INPUT_DATABASE)
set netlist $::env(TIMING_INPUT_NETLIST)
puts "timing_inputs: reading $database"

# Read the database
foreach lib $::env(TIMING_INPUT_LIBS) {
    if {![file readable $lib]} {
        stop "no Liberty file $lib"
    }
    read_liberty $lib
}
if {![file readable $database]} {
    stop "no database $database"
}
if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
}
set block [ord::get_db_block]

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
file mkdir [file dirname $netlist]
write_verilog -remove_cells $empty $netlist
puts "timing_inputs: wrote $netlist"

# Estimate the parasitics from placement for a level that is not routed
if {[info exists ::env(TIMING_INPUT_ESTIMATE)] && $::env(TIMING_INPUT_ESTIMATE) ne ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(TIMING_INPUT_ESTIMATE)
    if {![file exists $::env(TIMING_INPUT_ESTIMATE)]} {
        stop "no parasitics written to $::env(TIMING_INPUT_ESTIMATE)"
    }
    puts "timing_inputs: wrote placement-estimated parasitics $::env(TIMING_INPUT_ESTIMATE)"
}
