Final hold repair in sign-off's view
====================================

Run on a copy of the main build's routed top (flow of 64bc98c up to the
route stage, RTL of 983422b), with the final stage of the sources of this
record's commit, on 3 threads (cores 12 to 14, since the machine was busy
with a release run) instead of the flow's 8. The stage's result can depend
on its thread count, so this layout is not the one that the flow at 8
threads gives, and it was not built from a fresh clone.

Cause
-----

Sign-off read +0.0074 ns of fast-corner hold on the top of *Top hold repair
at the final stage*, where the final stage's own extraction had read
+0.022 ns. The difference lies in the input ports' reference register: the
flow's SDC keeps the one picked after the clock tree, sign-off picks the one
nearest the routed layout's mean arrival (*Top hold repair at the final
stage*, *Traced afterwards*).

Change
------

The final stage's hold repair now also reads hold as sign-off does. Four
sessions of their own (``flow/exedra_lsh/hold_view.tcl``), side by side,
each read one corner's libraries, the step's extraction at that corner and
the project's SDC in ``func`` or ``shift``, so that the reference registers
are picked on the routed layout. The endpoints within the 0.02 ns margin in
any of them join those of the flow's view and of the view with
``test_mode`` at 1. The step prints each session's worst hold before and
after its repair.

Result
------

Before the repair, sign-off's view adds the two input paths that the flow's
view had left alone::

    hold_eco: routed: fast func: u_ingress.ingress_desc[183]$_DFF_P_/D hold slack 0.0148 ns
    hold_eco: routed: fast func: u_ingress.ingress_desc[119]$_DFF_P_/D hold slack 0.0183 ns
    hold_eco: routed: fast: hold -0.0002 ns (sign-off's view, func)
    hold_eco: routed: fast: hold -0.0111 ns (sign-off's view, shift)
    hold_eco: 8 endpoints within 0.02 ns of hold get a delay cell

8 delay cells went in (6 before), 16 nets were routed again, and three
rounds of antenna repair followed. The final stage took 1 h 40 min on 3
threads. After it::

    hold_eco: repaired: slow: setup 0.349 ns, hold 0.097 ns (flow view)
    hold_eco: repaired: fast: setup 3.338 ns, hold 0.022 ns (flow view)
    hold_eco: repaired: fast: hold 0.0215 ns (sign-off's view, func)
    hold_eco: repaired: fast: hold 0.0209 ns (sign-off's view, shift)

``signoff run signoff/exedra_lsh.toml -D results=<the copy> --only
slack,clocks,electrical``: all three pass. Setup +0.349 ns at the slow
corner; hold +0.093 / +0.065 / +0.0215 ns in ``func`` and +0.093 / +0.064 /
+0.0209 ns in ``shift`` (slow / typical / fast), where the released flow's
layout reads +0.007 ns at the fast corner. Sign-off's hold equals the step's
own reading in sign-off's view to the tenth of a picosecond.

The run's log printed the flow-view slack of the endpoints that sign-off's
view added in the wrong unit (a factor of 10^9); the commit corrects the
printout, which takes no part in the choice of endpoints.

Three of the project's own checks on the same layout, with the extracted
capacitance scaled per corner as sign-off scales it:

* ``make clock-tree-report`` (top): pass, 4.535 ns insertion and 0.639 ns
  skew at the slow corner in ``func`` and ``shift``, trunk 3.023 ns,
  ``query_ready`` register 4.321 ns; 2.034 ns and 0.326 ns at the fast
  corner. The same as on the released flow's layout, to the picosecond at
  the slow corner.
* ``make capture-hold``: pass, every path +0.093 ns (slow) and +0.021 ns
  (fast); core to APB +0.257 / +0.062 ns, APB to core +0.390 / +0.129 ns.
* ``make flat-timing``: pass, slow ``func`` setup +0.046 ns; hold +0.097 ns
  (slow) and +0.022 ns (fast) in ``func`` and ``shift``.

Not run on this layout: DRC, LVS and the rest of a whole sign-off run, and
the other own checks. No release carries this change.
