# Hold of the routed top as sign-off reads it: one corner, one mode, the project's SDC
# Run by the final stage's hold repair in a session of its own. The port budgets' reference
# registers are picked when the SDC is read, here on the routed layout and this corner alone, as
# sign-off picks them. Writes the worst hold slack and each endpoint within the margin, in ns.
# Settings: HOLD_VIEW_LIBS, HOLD_VIEW_DATABASE, HOLD_VIEW_SPEF, HOLD_VIEW_SDC, HOLD_VIEW_MODE,
# HOLD_VIEW_MARGIN, HOLD_VIEW_OUTPUT.

suppress_message STA 1212
foreach lib $::env(HOLD_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_VIEW_DATABASE)
read_spef $::env(HOLD_VIEW_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HOLD_VIEW_MODE)
read_sdc $::env(HOLD_VIEW_SDC)
set_propagated_clock [all_clocks]

set lines [list [format "worst %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]]
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_VIEW_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
    lappend lines [format "endpoint %s %.6f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
}
set file [open $::env(HOLD_VIEW_OUTPUT) w]
puts $file [join $lines \n]
close $file
