# Wire parasitics for estimation at the top

# Set the capacitance from the routed top's extraction
# The platform's figures are fitted on small blocks and give Metal5 less than half of what
# extraction finds under the band's dense routing, and TopMetal1 nothing, so the repairs at
# placement and global route sized the long nets for about 60% of their load. The values below
# are a least-squares fit of sign-off's extracted wire capacitance against each net's routed
# length per layer, over 7,368 signal nets of the routed top (commit ccf2a0d). Resistance keeps
# the platform's figures, which lie above the sheet resistance, and the cuts take the technology
# file's resistance, as sign-off's extraction does.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.65E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.09E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.90E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.31E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.43E-04

# Set the wire figures used before global routing
# Signal wires take the fitted mean over all routed length. Clock wires take Metal5's figures,
# because the long clock nets are the trunk's, which routes on Metal5 and TopMetal1, and the
# platform's 2.49 ohm/um, which is near Metal2's, is over three times Metal5's.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.10E-04
set_wire_rc -clock -resistance 6.84051E-04 -capacitance 2.31E-04

# Set the cut resistances
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-2
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
