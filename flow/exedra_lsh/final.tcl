# Final stage of the top, ahead of the final report: net names, then hold repair
# The names come first, since a net named like an instance breaks the extracted SPEF's internal
# nodes on the clock trunk (STA-1652) that the hold repair reads.
source [file join [file dirname [info script]] net_names.tcl]
source [file join [file dirname [info script]] hold_eco.tcl]
