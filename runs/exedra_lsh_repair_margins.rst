Top repair margins
==================

*Top clock layers* routed the top (ccc0f9a) with setup 0.232 ns short at
global route and 0.644 ns short at sign-off, hold 0.018 to 0.149 ns short, five
slew pins, one capacitance pin and one clock buffer over the fanout limit.
These runs read why each of those misses was left by the flow, fix the causes
in the flow and the flow's constraints, and route the top again from
synthesis. The RTL is that of 983422b; only the flow and the flow's view of
the constraints changed (commits db295aa and 2f8404a).

Causes on the routed top of ccc0f9a
-----------------------------------

The routed top's databases and sign-off's reports were read again, at the slow
corner in func unless named.

* **Setup.** The worst path runs from ``u_distance0.store_rd_select[4]``
  through the request store's read multiplexer into
  ``u_distance0.access_query[106]``. Its data path took 12.734 ns at sign-off
  against 12.752 ns at global route, but its capture clock came 0.415 ns
  earlier and its launch clock 0.286 ns earlier, and the data path lost
  0.27 ns to the extracted wires, which the earlier launch hid. The path
  carries two delay cells (``hold18574``, ``hold18575``, 1.54 ns together).
  They sit on the multiplexer's output net, which drives both the query
  register and a store macro's ``A_DIN``: the stage's hold repair placed them
  for the macro's hold, with every load of the net behind them. At the fast
  corner the macro's input keeps 0.39 ns of hold slack through them, and the
  query register 0.53 ns.
* **Hold in shift.** ``scan_in[31]`` and the APB inputs count from the core
  registers' mean arrival in shift, and the APB flops are clocked through the
  test clock multiplexer. With the 5% derates on the core tree's 4 ns, the
  flops' late clock lies 0.49 ns after the reference register's early one
  (4.229 against 3.743 ns). The flow holds ``test_mode`` at 0, where the APB
  flops see pclk alone, so it never timed those paths.
* **Slew and capacitance.** The five slew pins and the capacitance pin are
  one net: ``_69203_`` (``nand2``, ``rst_n`` and ``test_mode``), the reset
  bypass, which drives the four reset selectors across the die (358.6 fF,
  3.45 ns). With ``test_mode`` at 0 the net is a constant in the flow's view,
  and the repair passes over it.
* **Fanout.** The tree builder left ``clkbuf_0_u_broadcast.gated_clk_tile_3,0``
  with 16 loads. No later repair touches clock nets.

Fixes
-----

* ``flow/exedra_lsh/clock_balance.tcl`` splits a tree buffer with more than
  eight loads before it balances: a copy of the same cell on the same input
  net takes half the loads, placed at their centre and legalized.
* ``constraints/exedra_lsh.sdc``, in the flow's view only (no sign-off mode
  reads it): the APB inputs and ``scan_in[31]`` get a minimum input delay of
  -0.45 ns against pclk's reference, which covers the shift difference at
  every corner.
* ``flow/exedra_lsh/post_global_route.tcl``:

  - slew and capacitance are repaired with ``test_mode`` free;
  - delay cells on paths within 0.4 ns of setup are removed;
  - setup is repaired to 0.4 ns, hold to 0.1 ns while keeping 0.4 ns of
    setup slack, so a delay cell goes only ahead of loads that need it;
  - the repairs are legalized with the cells within 0.6 ns of setup that
    were legal before held in place, and the round runs twice.

Trials of the hook on the stage's database
------------------------------------------

Each trial ran the hook in a scratch session on ``5_1_grt_stage.odb`` after a
fresh global route, so its figures differ a little from the flow's.

* First form (one round, nothing held in place): setup +0.402 ns after the
  setup repair, then -0.184 ns after 531 hold buffers were legalized; the
  detailed placer moved one cell 65 um. A second setup repair and 79 more hold
  buffers ended at -0.028 ns, one endpoint.
* A hold margin of 0.15 ns: the repair passed 1,480 delay cells, most on the
  request store's scan inputs, and was stopped.

Global route of the current flow (2f8404a)
------------------------------------------

``make exedra_lsh-final`` from synthesis (8 threads to global route):
synthesis to the clock tree took 8 minutes, the global route stage 15
minutes, with no overflow.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - Setup, ns
     - Hold slow, ns
     - Hold fast, ns
   * - after the stage's repair (91 hold buffers)
     - -0.261
     - +0.061
     - -0.014
   * - hook, design repair (29 buffers on 19 nets)
     - -1.927
     - +0.061
     - -0.014
   * - hook, 35 delay cells removed
     - -2.404
     - -0.430
     - -0.232
   * - round 1, setup repair
     - +0.397
     - -0.430
     - -0.232
   * - round 1, hold repair (512 buffers) and legalization (2,103 cells held)
     - -0.151
     - +0.121
     - +0.070
   * - round 2, setup repair
     - +0.403
     - +0.121
     - +0.070
   * - round 2, hold repair (32 buffers) and legalization (2,177 cells held)
     - +0.403
     - +0.136
     - +0.100

The project's report of the stage (``make exedra_lsh-timing
EXEDRA_LSH_STAGE=5_1_grt``) reads setup +0.403 ns with no failing endpoint,
hold +0.060 ns (slow) and +0.081 ns (fast). The tool reported 42 buffers
removed for the 35 delay cells that the hook named; a trial on the stage's
database removed exactly the 35 named. The first round's legalization still
moved one cell 236 um with the near-setup cells held.

Routed top (2f8404a)
--------------------

Detailed routing took 96 minutes on 12 threads and ended with no violation,
after five rounds of antenna repair (209, 69, 17, 4 and 1 diodes). The final
stage took 5 minutes.

``signoff run signoff/exedra_lsh.toml`` in three parts on the same results
(``--only drc``, ``--only layout,lvs,timing`` and ``--only
lock,function,logic,project``, each with its own ``--out``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack
     - setup -0.129 ns at the slow corner in func, 19 of 19,839 endpoints,
       TNS -1.351 ns, worst from ``u_merge.token_id1_q[4]`` to
       ``u_merge.seen_q[151]`` through a chain of ``buf_1`` fan-out buffers
       at 59 to 154 fF each; hold -0.046 ns at the fast corner in func (12
       endpoints) and in shift (13), all at store macros' ``A_DIN``, from the
       request store, whose macros are clocked 0.27 ns after it; hold passes
       at the slow corner (+0.004 ns) and the typical corner (+0.010 ns), and
       every shift hold from the ports passes; port register skew 0.162 ns
       (func) and 0.216 ns (shift)
   * - electrical
     - every limit passes at every corner; the pending row, which now covers
       nothing, fails the check until removed
   * - clocks, placement, grid, routing, antenna, macros, parasitics,
       corners, power, sdc, constrained, exceptions
     - pass
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings
     - pass
   * - lvs, levels
     - fail at first: the partition's GDS, written again by its repair
       stage after its last run of its own, had no run that judged it. After
       the partition's whole sign-off was run again (SIGNOFF PASS), ``--only
       lvs,levels`` passes both
   * - drc
     - not judged: the part ran beside the other parts, the post-route
       repair round and the trial below, and was stopped unfinished after
       2 hours 26 minutes; three of its extra decks (1, 2 and 4) had finished
       with no violation, and decks 0, 3 and 5 and the well deck had not
   * - goals
     - not judged in these parts (the die area is measured by the layout
       part and judged only in a whole run)

The project's own checks on the same layout:

* ``make clock-tree-report`` (extracted): slow corner 4.527 ns insertion and
  0.756 ns skew in func and in shift (latest at ``u_table3``'s clock pin with
  the partition's own tree, earliest 3.771 ns at
  ``u_distance1.compare_id[8]``), against 5.1 ns and 0.7 ns; typical 2.992 ns
  and 0.488 ns; fast 2.145 ns and 0.390 ns (0.425 ns in shift); trunk
  3.051 ns (at most 3.3 ns); the specification's pin-edge targets are missed
  (4.527 ns against 4.3 ns at any sink, 4.200 ns at the ``query_ready``
  register against 3.6 ns).
* ``make check-clock-slew CLOCK_SLEW_LEVEL=exedra_lsh``: passes at every
  corner and mode.
* ``make capture-hold``: core to APB flops +0.111 ns (slow) and -0.003 ns
  (fast, one endpoint); APB to core +0.296 / +0.102 ns; over every path
  -0.036 ns (slow, 4 endpoints) and -0.026 ns (fast, 5 endpoints).
* ``make flat-timing`` (the flow's nominal extraction): slow func setup
  +0.394 ns and hold +0.014 ns, slow shift hold +0.014 ns, fast func and
  shift hold -0.026 ns.
* ``make scan-shift SCAN_LEVEL=exedra_lsh``: all 32 chains shift, with the
  lengths of the flow's scan log.

Setup read +0.403 ns at global route, +0.394 ns on the flow's nominal
extraction of the routed layout, and -0.129 ns at sign-off. The step from
the nominal extraction to sign-off is sign-off's corner scaling of the
extracted capacitance (1.12 at the slow corner, 0.88 at the fast corner);
the flow's wire estimate, fitted to the nominal figure, takes none. The
worst paths carry chains of ``buf_1`` fan-out buffers, whose delay follows
the wire capacitance closely.

The partition's sign-off was run again (``signoff run
signoff/lsh_table.toml``, SIGNOFF PASS), since its GDS had been written again
by its repair stage after its last run, and the top's ``lvs`` and
``levels`` were run again after it.

Post-route repair, kept to sizing and delay cells
-------------------------------------------------

``flow/eco.tcl`` now takes three settings that the top sets: no
``repair_design`` (``ECO_REPAIR_DESIGN=0``), setup repair by sizing and pin
swaps only (``ECO_SETUP_SIZING_ONLY=1``), and no hold repair, only a delay
cell ahead of each endpoint within the hold margin (``ECO_HOLD_REPAIR=0``).
The partition's stage keeps its defaults. One round on the routed top of
2f8404a (51 minutes, 8 threads):

* before: setup -0.129 ns (19 endpoints), hold -0.046 ns (12 endpoints);
  the stage's extraction agrees with sign-off's figures;
* the round put delay cells on 108 hold endpoints, resized 14 cells and
  routed 252 nets again, with five antenna diodes;
* after: setup -0.119 ns (3 endpoints), hold -0.107 ns (slow) and -0.075 ns
  (fast), 52 endpoints.

Hold got worse at both corners because the round's detailed routing routed
the clock trunk's band nets again: ``clock_trunk_band_2``'s net fell from
0.178 to 0.079 pF and ``clock_trunk_band_7``'s from 0.258 to 0.051 pF at
the slow corner, and the clock left ``clock_trunk_band_7`` 0.30 ns earlier
(1.484 against 1.788 ns). The first round in
*Top clock layers* did the same. The round's result is not used.

Per-corner wire estimate, a trial to global route
-------------------------------------------------

The flow's wire estimate (``flow/exedra_lsh/layer_rc.tcl``) was given the
corner scaling of sign-off's extraction, with ``set_layer_rc`` and
``set_wire_rc`` at 1.12 times the fitted capacitance for the slow corner and
0.88 times for the fast corner, and the top was run again from the floorplan
to global route in a scratch work folder (8 threads). The change is not
committed, and no layout was routed from it.

* At the clock tree, the balance of the taps overshot: its passes ended with
  the tap sink arrivals spread from 4.424 to 4.867 ns, against 4.238 to
  4.443 ns with the nominal figures. The taps that started earliest
  (``clock_tap_63``, ``clock_tap_11``, ``clock_tap_0``) came out latest,
  since the pads are counted at a fixed 0.115 ns each and the balance can
  only add delay.
* At global route, after the hook's two rounds: setup +0.371 ns and hold
  +0.213 ns (slow) and +0.092 ns (fast), on the scaled estimate.

Read on the scaled estimate, the repairs close setup with the margin that
sign-off's scaling took from the routed top above. The clock balance would
need its pad delay measured at each pass, or the clock wires left at the
nominal figure during the tree, before the change can go into the flow.
