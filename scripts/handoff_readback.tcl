# Hand-off views read back

# Read the level from its hand-off netlist and views
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Read the parasitics and the constraints, and count what they fail to find
sta::redirect_string_begin
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
report_parasitic_annotation
set report [sta::redirect_string_end]
set missing [regexp -all -line {not found} $report]
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "handoff_readback: no annotation count in the report"
}
puts "handoff_readback: $missing names not found, $partial partly annotated drivers"

# Report the worst slack that the views give
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "handoff_readback: %s %s setup %.3f ns, hold %.3f ns" $::env(HANDOFF_DESIGN) $::env(HANDOFF_MODE) $setup $hold]
if {$missing || $partial} {
    error "handoff_readback: the views of $::env(HANDOFF_DESIGN) do not match each other"
}
