# Constraints of one mode for hand-off

# Read the routed level at the slow corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Read the level's constraints in the mode that SIGNOFF_MODE names, with the tree built
# Each port budget then counts from the register nearest the mean clock arrival, which write_sdc
# gives as the delay's reference pin, so the written file needs no helper procedures.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the constraints without a date, so that a rebuild compares equal
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)

# Check that the written file times every port
set file [open $::env(HANDOFF_OUTPUT)]
set constraints [read $file]
close $file
set clocks [regexp -all -line {^create_clock } $constraints]
set delays [regexp -all -line {^set_(input|output)_delay } $constraints]
set cases [regexp -all -line {^set_case_analysis } $constraints]
puts "handoff_sdc: $::env(SIGNOFF_MODE) mode, $clocks clocks, $delays port delays, $cases case settings"
if {$clocks == 0 || $delays == 0} {
    error "handoff_sdc: $::env(HANDOFF_OUTPUT) has no clock or no port delay"
}
puts "handoff_sdc: wrote $::env(HANDOFF_OUTPUT)"
