# Wire parasitics for estimation at the top

# Capacitance from the routed top's extraction
# The platform's figures are fitted on small blocks and give Metal5 less than half of what
# extraction finds under the band's dense routing, and TopMetal1 nothing, so the repairs at
# placement and global route sized the long nets for about 60% of their load. The values below
# are a least-squares fit of sign-off's extracted wire capacitance against each net's routed
# length per layer, over 7,368 signal nets of the routed top (commit ccf2a0d). Resistance keeps
# the platform's figures, which lie above the sheet resistance, and the cuts take the technology
# file's resistance, as sign-off's extraction does. Each entry is layer, resistance and
# capacitance per um.
set layer_rc_figures {
    Metal1    8.54576E-03 1e-10
    Metal2    2.53519E-03 1.65E-04
    Metal3    1.54329E-03 2.09E-04
    Metal4    6.31424E-04 1.90E-04
    Metal5    6.84051E-04 2.31E-04
    TopMetal1 1.28E-05    1.43E-04
}

# Wire figures used before global routing
# Signal wires take the fitted mean over all routed length. Clock wires take Metal5's figures,
# because the long clock nets are the trunk's, which routes on Metal5 and TopMetal1, and the
# platform's 2.49 ohm/um, which is near Metal2's, is over three times Metal5's.
set wire_rc_figures {
    -signal 2.07259E-03 2.10E-04
    -clock  6.84051E-04 2.31E-04
}

# Scale the capacitance as sign-off does at each corner
# Sign-off extracts with the rules' capacitance times 1.12 at the slow corner and 0.88 at the
# fast corner, and the fit above is of the rules' nominal figure. With the nominal figure at both
# corners, the routed top (2f8404a) read setup +0.403 ns at global route and -0.129 ns at
# sign-off, and the same layout read +0.394 ns on the nominal extraction. A session without those
# corners, such as a report of one corner, takes the nominal figures.
# The clock wires' estimate before global routing stays nominal at both corners, since the
# balance of the trunk's taps after the tree was built and measured with it: with that estimate
# scaled too, the taps that needed the most pad buffers came out latest, and the balance's passes
# ended with the taps spread from 4.424 to 4.867 ns, against 4.261 to 4.581 ns with it nominal.
# From global routing on, clock nets take the layers' scaled figures like every other net.
set layer_rc_scales {}
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[sta::find_scene $corner] ne "NULL"} {
        lappend layer_rc_scales $corner $scale
    }
}
if {[llength $layer_rc_scales] == 0} {
    set layer_rc_scales {{} 1.0}
}
foreach {corner scale} $layer_rc_scales {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {layer resistance capacitance} $layer_rc_figures {
        set_layer_rc -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}] {*}$corner_option
    }
    foreach {kind resistance capacitance} $wire_rc_figures {
        set wire_scale [expr {$kind eq "-clock" ? 1.0 : $scale}]
        set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $wire_scale}] \
            {*}$corner_option
    }
}

# Set the cut resistances
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-2
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
