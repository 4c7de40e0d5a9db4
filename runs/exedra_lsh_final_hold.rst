Top hold repair at the final stage
==================================

The routed top of the flow of 2c4b4f5 (RTL of 983422b, main build, record
*Top estimate at sign-off's corners*) read at sign-off's timing parts setup
+0.355 ns, hold +0.079 ns at the slow corner, and hold misses at the fast
corner of 0.0002 ns on one store macro data input in func
(``u_distance0.u_ram3.u_macro/A_DIN[21]``) and 0.011 ns on an APB scan path
in shift (``u_apb_slave.reg_wdata[27]`` to ``reg_wdata[18]``, ``SCD``). This
record adds a hold repair by delay cells to the top's final stage and reads
the result with a whole sign-off run.

Cause of the shift miss
-----------------------

In shift, the APB flops run on ``clk`` through the test clock multiplexer,
whose two placed copies take ``clk`` from different trunk taps:
``reg_wdata[27]`` is clocked through ``clock_tap_31`` (1.399 ns at the tap's
output, fast corner) and ``reg_wdata[18]`` through ``clock_tap_64``
(1.519 ns), and the second copy's tree has one more level. The flow's view
holds ``test_mode`` at 0, where both copies pass ``pclk``, so no stage of the
flow timed that skew.

Change (commit 64bc98c)
-----------------------

``flow/exedra_lsh/hold_eco.tcl`` runs in the final stage, after the net
names, ahead of the flow's final report:

* it writes the routed database, extracts it in a session of its own and
  reads the SPEF with the capacitance scaled by 1.12 (slow) and 0.88 (fast)
  as sign-off does;
* it lists the hold endpoints within 0.02 ns in the flow's view and with
  ``test_mode`` at 1 (the clocking of shift and capture), skipping any whose
  setup slack is under 0.6 ns;
* it puts one ``sg13g2_dlygate4sd1_1`` ahead of each, legalizes only the new
  cells, drops the wires of the nets whose pins changed and routes them;
* it repairs antennas, places the flow's filler cells again and extracts
  once more.

The post-route steps that the partition's repair stage already used
(extraction, legalization, routing of open nets) moved to
``flow/eco_steps.tcl``, which both source.

The routed top's own read of the layout agreed with sign-off's figures to
the picosecond::

    hold_eco: routed: slow: setup 0.355 ns, hold 0.079 ns (flow view)
    hold_eco: routed: fast: setup 3.336 ns, hold -0.000 ns (flow view)
    hold_eco: routed: fast: hold -0.011 ns (test view)
    hold_eco: 6 endpoints within 0.02 ns of hold get a delay cell

The six endpoints: the store macro data inputs ``u_ram3`` ``A_DIN[21]``
(-0.0002 ns), ``u_ram2`` ``A_DIN[47]`` and ``A_DIN[62]``, ``u_ram1``
``A_DIN[61]`` (+0.0002 to +0.0046 ns), ``reg_wdata[18]`` ``SCD``
(-0.0111 ns, test view) and ``u_reg_file.bitpos_table_q[1]`` (+0.0064 ns,
test view). Each had 2.5 ns or more of setup slack.

First run: the router routed the clock again (not used)
-------------------------------------------------------

With the six cells in and 12 nets to route, the router's first pass on the
routed top found 968 violations, and 958 after the second, where the route
stage had ended with none. It converged to 0 in five passes, and two rounds
of antenna repair followed. The result:

* setup +0.349 ns; hold -0.085 ns (slow) and -0.050 ns (fast).

A probe that changed nothing read the routed database in a session of its
own and ran the router for two passes: it found 951 violations, every one a
Metal Spacing between a clock net and its neighbour (634 on Metal1 at the
pins, 211 on Metal2, 60 on Metal3, 30 on Metal4, 16 on Metal5). All 688
nets with a non-default rule are clock nets: the tree builder's double
spacing (``CTS_NDR_*``) and the trunk's rule (``clock_trunk``). Read again
in a new session, the existing clock wires break their own rules' spacing,
and the router rips them up and routes them again. That is also why the
earlier post-route repair stage moved the clock by up to 0.3 ns (*Top repair
margins*, *Top clock layers*).

Second run: the rules off while the changed nets are routed
-----------------------------------------------------------

The step takes the 688 nets' non-default rules off before the router runs
and puts them back after it. The router's first pass found 17 violations
and the fourth none; three rounds of antenna repair followed (one net). The
final stage took 44 minutes, the step most of it (8 threads). The result,
on the step's own extraction::

    hold_eco: repaired: slow: setup 0.349 ns, hold 0.097 ns (flow view)
    hold_eco: repaired: fast: setup 3.338 ns, hold 0.022 ns (flow view)
    hold_eco: repaired: slow: hold 0.097 ns (test view)
    hold_eco: repaired: fast: hold 0.022 ns (test view)

The step also compares each clock net's wire record (its length and count)
before and after, and 666 differ. The router writes every net back, so this
does not tell a route that changed from one that was written again; the
clock's arrivals are read by the clock tree report below.

Clock tree before the step
--------------------------

``make clock-tree-report`` on the routed top before the step (scaled as
sign-off scales the extraction, slow corner, func and shift alike): latest
sink 4.554 ns (``u_table3/clk`` with the partition's longest path),
earliest 3.938 ns (``u_distance1.compare_id[8]``), skew 0.616 ns, trunk
3.041 ns, ``query_ready`` register 4.333 ns. The partition alone (its
repaired layout, unchanged since *Partition post-route repair*): 1.067 to
1.628 ns from its ``clk`` pin, skew 0.561 ns at the slow corner.

These figures led to the new split in the specification (*Clocking*):
0.7 to 1.7 ns inside a partition and no sink later than 5.0 ns, with the
pin-edge targets given up (commit b0a0030).

Own checks on the repaired top
------------------------------

``make signoff-checks`` (cores 12 to 14) on the repaired top and the
partition, every script with the extracted capacitance scaled as sign-off
scales it. Every check passes:

* scan shift at both levels and its self-test, scan exit, scan chains (and
  its five broken copies fail), TopMetal2, channels, clock-path slew at both
  levels, the layout checks' and timing scripts' self-tests, latency;
* clock tree report, partition: 1.067 to 1.628 ns and 0.561 ns of skew at
  the slow corner, 1.061 ns and 0.384 ns typical, 0.750 ns and 0.284 ns
  fast, against the specification's new share of 0.7 to 1.7 ns;
* clock tree report, top, func and shift alike:

  ==================  ======  =======  ======
  ``clk``, ns         Slow    Typical  Fast
  ==================  ======  =======  ======
  latest sink         4.535   2.916    2.034
  earliest sink       3.896   2.498    1.725
  skew                0.639   0.419    0.308
  ==================  ======  =======  ======

  The latest sink is ``u_table3/clk`` with the partition's longest path, the
  earliest at the slow corner ``u_distance1.compare_id[8]``. The trunk reads
  3.022 ns and the ``query_ready`` register 4.321 ns (printed without a
  target). Against the read before the step, the latest sink came 0.019 ns
  and the earliest 0.042 ns earlier, and the skew rose from 0.616 to
  0.639 ns: the router did move some clock wires, if far less than in the
  first run;
* capture-mode hold: every path +0.093 ns (slow) and +0.007 ns (fast), core
  to APB +0.258 / +0.063 ns, APB to core +0.389 / +0.128 ns;
* flat timing, four contexts: slow func setup +0.046 ns (at
  ``u_table0/u_bucket_ram.u_macro/A_ADDR[7]``, inside a partition), hold
  +0.097 ns slow and +0.021 ns fast in func and in shift.

Whole sign-off run
------------------

``signoff run signoff/exedra_lsh.toml --record`` on the repaired top (main
build, cores 0 to 11, ``-j 12``), started 17:28 UTC, after the pending rows
for the top's slack and record were taken out: a first run, started with
the slack row still in, had failed ``slack`` only for that row ("nothing
fails under the pending row") and was stopped.

The run did not end, and the top is **not signed off**:

* 26 checks passed: lock, design, size, placement, bench, antenna, grid,
  structure, coverage, crossings, equiv, macros, parasitics, electrical,
  slack, corners, clocks, constrained, exceptions, sdc, gatesim, mutants,
  power, routing, rtl and ir. ``slack`` reads setup +0.349 ns at the slow
  corner in func, and hold +0.093 / +0.050 / +0.007 ns (slow / typical /
  fast) in func and +0.093 / +0.049 / +0.007 ns in shift. The step's own
  extraction had read +0.022 ns at the fast corner; the 0.015 ns between
  the two is traced below (*Traced afterwards*).
* ``lvs`` ended in ERROR, 11 of 12 items passing: "nothing shows that this
  macro is clean" for ``lsh_table``. The partition's repair stage had
  written its GDS again in the main build since the partition's last
  sign-off there, and the partition's sign-off was not run again before the
  top's, as ``make signoff`` does. ``levels`` reads the same report.
* ``drc`` had not ended after 2 h 38 min: its extra rule decks ran 2 to 3
  times as long as in *Release 1.0* (``extra0`` over 2 h 35 min against
  53 min, ``extra3`` 75 min against 22 min), while other runs shared the
  machine (see *Traced afterwards*). The run was stopped at 20:22 UTC,
  before ``drc``, ``levels``, ``goals``, ``faults`` and ``record`` gave a
  verdict, so ``runs/signoff.csv`` has no row for the top.

The next step is a ``make signoff`` from a fresh clone, which signs the
partition off beside the top's flow and the top after it in one run.

Traced afterwards
-----------------

Three questions that this run left were read again on the same main build
(sources of 6cc1767).

**The fast-corner hold between the step and sign-off.** Sign-off's worst
hold at the fast corner is +0.0074 ns, from the input port
``query_desc[183]`` to ``u_ingress.ingress_desc[183]``. The input delays
count from a register's clock pin (``at_mean_arrival``), picked as the one
nearest the mean arrival at each corner. The flow's SDC is written after
the clock tree, and from then on every stage, the final one included, reads
the register picked on that estimate (``u_distance1.access_id[0]``), not
the one nearest the routed layout's mean. The same netlist and layout, read
in OpenSTA with the project's SDC in ``func``:

.. list-table::
   :header-rows: 1

   * - Corners loaded, parasitics
     - Reference register picked
     - ``query_desc[183]``
     - ``u_ram0`` ``A_DIN[37]``
   * - fast only, sign-off's SPEF
     - ``u_request_store.g_entry[1].desc_q[126]``
     - +0.0074
     - +0.0220
   * - fast only, the step's own extraction
     - the same
     - +0.0074
     - +0.0220
   * - slow and fast, sign-off's SPEFs
     - ``u_merge.g_bank[1].u_bank_queue.entry_q[68]``
     - +0.0084
     - +0.0220

The step's extraction gives sign-off's figures to the tenth of a
picosecond, and its +0.022 ns is the register-to-macro path in the last
column. The 0.015 ns comes from the reference register: with the one picked
after the clock tree, the input paths read more than +0.022 ns and the step
left them alone. Re-reading the project's SDC on the routed, extracted
layout would let the step judge the ports as sign-off does. OpenSTA cannot
replace an input delay that has a reference pin, so that takes a session of
its own; it is not built yet.

**The clock nets' non-default rules in a new session.** The probe was run
again on the route stage's own output (``5_2_route.odb``, before the filler
cells), with nothing changed: the router's first pass found the same 951
violations. The route stage's router had ended with none on that database,
so the difference lies in how the router reads its own finished clock
wires in a new session; its cause inside the router was not found. In the
first probe's report, 634 of the 951 lie on Metal1, and 632 are between a
clock net and a supply net.

**DRC time.** The deck's extra parts run one thread each. ``extra1`` took
6,436 s in this run against 983 s in *Release 1.0*, at the same memory
(2.7 GB). During this run the partition's and the top's repair stages were
run again from copies on 8 threads (17:55 to 19:21 UTC) and a CI run
followed (19:35 to 19:50), beside the 12-thread sign-off on the machine's
15 cores. That load is the likely cause. It was not tried alone.
