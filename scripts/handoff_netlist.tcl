# Netlist for hand-off

# Read the routed level
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# Leave out the cells without signal pins (fill and tap cells)
# The flow's own netlist also leaves out the antenna diodes, whose pins the extracted parasitics
# name, so this one keeps them and every SPEF node finds its pin.
set removed {}
foreach master [lsort -unique [lmap instance [$block getInsts] {$instance getMaster}]] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend removed [$master getName]
    }
}
puts "handoff_netlist: leaving out [join [lsort $removed] {, }]"
write_verilog -remove_cells $removed $::env(HANDOFF_OUTPUT)
puts "handoff_netlist: wrote $::env(HANDOFF_OUTPUT)"
