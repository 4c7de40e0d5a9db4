# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the flow's own copy of the constraints is replaced here.
set ::clock_tree_built 1
source $::env(EXEDRA_LSH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stop if the tree left a signal input on no net or a register clock pin without a clock
source [file join [file dirname [info script]] .. connections.tcl]
check_connections post_cts

# Balance the clock gates and the taps of the trunk
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Take out chains of rebuffers and repair again
# The repair can string dozens of single-load rebuffer cells one after another on a path and then
# stop there, which cost the merge 3.5 ns, and a second full repair strung a new chain of 26 on
# the merge's loop. Every rebuffer whose only load is another rebuffer, or whose driver is one,
# goes. Setup is then repaired without new buffers, and hold on its own.
proc chained_rebuffers {} {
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
    return $chained
}

set chained [chained_rebuffers]
puts "post_cts: [llength $chained] chained rebuffers"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -setup_margin 0 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
puts "post_cts: [llength [chained_rebuffers]] chained rebuffers left"

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Stop if the repair left a signal input on no net or a register clock pin without a clock
check_connections post_cts
