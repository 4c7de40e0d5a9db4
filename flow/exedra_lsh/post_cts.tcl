# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the flow's own copy of the constraints is replaced here.
set ::clock_tree_built 1
source $::env(EXEDRA_LSH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Take out chains of rebuffers and repair again
# The repair can string dozens of single-load rebuffer cells one after another on a path and then
# stop there, which cost the merge 3.5 ns. Every rebuffer whose only load is another rebuffer, or
# whose driver is one, goes, and the paths are repaired afresh.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others $other
            }
        }
        if {[llength $others] == 1 && [string match rebuffer* [[[lindex $others 0] getInst] getName]]} {
            lappend chained [$inst getName]
            break
        }
    }
}
puts "post_cts: [llength $chained] chained rebuffers"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing_helper
}

# Legalize the repair buffers
detailed_placement
check_placement -verbose
