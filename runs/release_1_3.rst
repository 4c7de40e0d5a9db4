Release 1.3
===========

Release 1.3 is the whole ``make signoff`` run of commit 9d08679, from a
fresh clone with an empty ``build/`` folder, placed beside the folder of the
locked limits so that ``signoff``'s ``lock`` check compares them, with the
target's fixed core sets as in *Release 1.1*. Against release 1.2 it brings
the store slot hold and the 15-entry bank queues (design review rows 33 to
40, RTL of d74ce04), the fourth stream of ``+test=full_load`` and the bank
queue bound of ``make slot-check`` (9d78b63), and the final stage that holds
the ruled clock nets' wires while it routes (9d08679, record *Clock rules in
a new session*). The locked limits add the goal
``bench_query_interval_full_load_cycles`` of at most 8.0, and ``make
signoff``'s own checks now include ``make rate-full`` and ``make
slot-check``.

Started 2026-12-27 16:49 UTC; ended 21:01 UTC (4 hours 12 minutes); ``make
signoff`` exited with status 2, because two of its parts failed (below).

The record also gives three trials of a partition clock balance on this
release's routed top, a second run of ``make signoff`` at c5df6da, which
was stopped in the top's detailed routing, and a third at b050efe, which
ran to its end and is not signed off, with a fourth trial of the balance on
its routed top (the last three sections).

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
   * - Partition flow, synthesis to GDS
     - 16:49
     - 17:01
   * - Partition post-route repair and views
     - 17:01
     - 17:09
   * - Partition ``signoff`` run, beside the top's flow
     - 17:09
     - 17:36
   * - Top flow, synthesis to global route
     - 17:09
     - 17:37
   * - Top detailed routing (12 threads)
     - 17:37
     - 19:12
   * - Top final stage, with its hold repair (8 threads)
     - 19:12
     - 20:02
   * - Top GDS, then the own checks beside the top's ``signoff`` run
     - 20:02
     - 20:36
   * - Top ``signoff`` run
     - 20:03
     - 21:01

Detailed routing took 1 hour 35 minutes, against 2 hours 22 minutes in
release 1.2. While it ran, only short RTL simulations went on cores 12 to 14.

Partition
---------

The partition's sources are unchanged, and its layout is too: the repaired
``6_final.odb`` is identical byte for byte to release 1.2's, as are its
synthesis, floorplan, placement, clock tree and route stages. Only the
global route's ``5_1_grt.odb`` differs in content, and the detailed route
that reads it gives the same ``5_2_route.odb``.

``signoff run --record signoff/lsh_table.toml``: **SIGNOFF PASS** (29
passed; not applicable: frozen, rebuilt, levels, faults, record), from
17:09 to 17:36. Setup +0.038 ns at the slow corner; hold +0.040 ns at the
fast corner; 9,584 synthesized cells; DRC 0; LVS pass. The partition's
bench runs the top's RTL, so its bench figures and its power over the
workload move with the new RTL (9.81 mW, 9.83 mW before).

Top flow
--------

Synthesis, placement and the clock tree are identical byte for byte to the
build of the same RTL in *Top with the store slot hold*, and global routing
ends with no overflow and the same repair figures (setup +0.384 ns, hold
+0.171 / +0.100 ns in the flow's view). Detailed routing ended with no
violation.

The routed top missed hold at the query port's ingress registers, as the
record *Top with the store slot hold* foresaw, by more in sign-off's view
than in the flow's. The final stage reads hold as sign-off does and repaired
it with 57 delay cells, routing 113 nets again (8 cells and 16 nets in
release 1.2)::

    hold_eco: routed: slow: hold -0.1673 ns (sign-off's view, func)
    hold_eco: routed: fast: hold -0.0417 ns (sign-off's view, func)
    hold_eco: 57 delay cells, 113 nets routed again
    hold_eco: 614 clock nets held as routed, 450 blockages over their wide wires
    hold_eco: 1 clock nets with a different wire record (routed again or only written back): clknet_5_22__leaf_u_ingress.gated_clk
    hold_eco: repaired: slow: setup 0.352 ns, hold 0.120 ns (flow view)
    hold_eco: repaired: slow: hold 0.0622 ns (sign-off's view, func)
    hold_eco: repaired: fast: hold 0.0215 ns (sign-off's view, func)
    hold_eco: repaired: fast: hold 0.0213 ns (sign-off's view, shift)

This is the first release whose final stage routes with the clock nets'
rules on (record *Clock rules in a new session*). Compared with the route
stage's ``5_route.odb`` (both written as DEF, nets matched by their pins),
the final layout's clock wires differ in one net out of 3,769, the leaf net
``clknet_5_22__leaf_u_ingress.gated_clk``, which has no rule and sits among
the repaired ingress registers: 6 of its 32 wire paths were removed and 10
added. None of the 614 ruled clock nets changed, so the trunk keeps its
0.4 um wires on Metal4 and Metal5. In release 1.2, routing with the rules off
had moved 2 leaf nets and written 477 trunk wire shapes on 49 nets back at
0.2 um.

Top
---

``signoff run --record signoff/exedra_lsh.toml``: **SIGNOFF FAIL** (29
passed; failed: rtl; not applicable: frozen, rebuilt, faults, record). The
top is not signed off.

* **rtl: fail**, 4 of 6 items::

      fail registers: 154 of 8811 registers' next states differ from the RTL: u_request_store.hold_slot_q[0], u_distance0.g_partial[0].occupied, ... and 149 more
      fail macros: 76 of 3692 macro inputs differ from the RTL: u_table3/rst_n, u_table2/rst_n, u_table1/rst_n, u_table0/rst_n, u_distance1.u_ram3.u_macro/A_ADDR[0] and 71 more
      note: 71 registers of the RTL have no partner: u_distance1.issue_row[8], u_select.running, ...
      note: 13 registers of the final netlist have no partner: u_merge.g_bank[0].u_bank_queue.read_ptr_q[0], ...

  The store slot hold's slot line (``hold_slot_q``, 13 stages of 3 bits)
  was an unpacked array shifted as a whole. Synthesis names its 39 flops as
  two flattened vectors, ``hold_slot_q[0][0]`` to ``[0][23]`` and
  ``hold_slot_q[1][0]`` to ``[1][14]``, so the check pairs
  ``hold_slot_q[0][0]`` to ``[0][2]`` with the RTL's first stage by name
  while they are not that stage, finds their next state different, and
  leaves every register whose next state reads the line unpaired. The
  partitions' resets and the store macros' inputs follow from those. The
  same check on the release's synthesized netlist (``1_synth.odb``) and on
  its placed one fails in the same way, so the cause lies in synthesis and
  not in the layout. ``equiv`` (final netlist against the synthesized one)
  and ``gatesim`` (the bench on both netlists, 24 items) pass, so the
  layout's function is not in question, but the check fails and the top is
  not signed off.

  The fix (design review row 41, commit 1f0c1cf) writes the line as a
  packed array shifted in one assignment, as its valid line already was.
  Synthesis then names the flops ``hold_slot_q[0]`` to ``hold_slot_q[38]``,
  and ``signoff run signoff/exedra_lsh.toml --only rtl`` on the synthesized
  netlist of that RTL passes::

      PASS  rtl          7 of 7 items passed, 161 s
              note: not a full proof: 14 of 30435 compare points rest on 20000 random cycles (u_distance0.access_id[0], ...)

  The 14 points on random cycles are those of release 1.2. A first try that
  kept the unpacked array and moved the shift into a generate loop gave the
  same names and failed the same way. The fixed RTL passes the bench's list,
  ``make slot-check`` and ``make rate-full`` (8.000), but it has not been
  laid out past synthesis.
* **Every other check: pass.** Against release 1.2:

  * **slack: pass.** Setup +0.352 ns at the slow corner in ``func``
    (44,873 timed endpoints); hold +0.062 / +0.038 / +0.0215 ns at the slow,
    typical and fast corners in ``func`` and +0.063 / +0.038 / +0.0213 ns in
    ``shift``, all at the query port's ingress registers.
  * **drc: pass**, 0 violations over the deck's 862 rules, in 58 minutes,
    with the partitions and store macros as black boxes and density not
    checked. **lvs: pass**, 185,557 instances, 67,168 nets and 476 ports,
    no open or short. **levels: pass**, from the partition's SIGNOFF PASS
    of this run. **lock: pass.**
  * **goals: pass**, ``bench_query_interval_full_load_cycles`` 8.000 (at
    most 8), ``bench_query_interval_cycles`` 7.760, die area 7,770,564 um².
  * clocks (port register skew 0.206 ns for ``clk`` and 0.179 ns for
    ``pclk`` at the slow corner in ``func``), electrical at every corner, IR
    drop 0.109% (VSS) and 0.080% (VDD), power 162.6 mW over the workload,
    bench (16 items), gatesim (24 items), coverage (100% of lines, 99.17% of
    branches), mutants (27 of 30 and 18 of 20, the same counts as release
    1.2), equiv, crossings, structure, SDC, exceptions, routing (0
    violations), antenna, size (40,968 cells, 52,619 synthesized).
  * **record: not applicable** in a run with ``--record``; it wrote the
    top's 22 figures to ``runs/signoff.csv``, the full-load figure among
    them.

Own checks
----------

Run by ``make signoff-checks`` with the scripts of 9d08679. Every one
passes except the top's clock tree report, which fails on skew by 2 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``, partition and top; ``scan-shift-selftest``
     - pass; the self-test's broken chains fail as they must
   * - ``make scan-exit``
     - pass
   * - ``tests/scan_chains/run.sh`` on the routed top
     - pass
   * - ``make check-topmetal2``, ``check-channels``
     - pass
   * - ``make check-clock-slew``, partition and top
     - pass at every corner and mode
   * - ``make checks-selftest-layout``, ``timing-scripts-selftest``
     - pass
   * - ``make clock-tree-report``, partition
     - pass: 1.628 ns insertion and 0.561 ns skew at the slow corner, as in
       release 1.2
   * - ``make clock-tree-report``, top
     - **fail**: 4.573 ns insertion and **0.702 ns skew** against the
       requirement of 0.7 ns at the slow corner in ``func`` and ``shift``;
       trunk 3.060 ns, ``query_ready`` register 4.193 ns (no target);
       2.918 / 0.457 ns typical, 2.023 / 0.332 ns fast
   * - ``make capture-hold``
     - pass: every path +0.063 ns (slow) and +0.021 ns (fast); core to APB
       +0.186 / +0.058 ns, APB to core +0.402 / +0.103 ns
   * - ``make flat-timing``
     - pass: slow ``func`` setup +0.046 ns (at ``u_table1``'s bucket SRAM
       address, as before); hold +0.107 ns (slow) and +0.022 ns (fast) in
       ``func`` and ``shift``
   * - ``make latency``
     - pass: 7 cycles idle and in the workload
   * - ``make rate-full``
     - pass: 8.000 cycles over 84 queries
   * - ``make slot-check``
     - pass in all 12 runs

The top's skew is read across both levels, from the top's ``clk`` pin to
every flop and SRAM clock pin and to each partition's sinks, which the report
counts as the partition pin's arrival plus the view's clock tree paths (0.952
to 1.513 ns with the 5% derate, a spread of 0.561 ns). The latest sink is in
``u_table0``, whose pin is reached at 3.060 ns (the trunk figure), and the
earliest in ``u_table2``, whose pin is reached at 2.919 ns, so the two pins
are 0.141 ns apart where at most 0.139 ns is left. In release 1.2 the latest
sink was in ``u_table3`` (4.535 ns) and the earliest a top flop (3.896 ns).
The four partition pins, read with the same script and a print of each
block sink added (slow corner, ``func``, extracted and scaled as sign-off
scales it):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Partition clock pin, ns
     - ``u_table0``
     - ``u_table1``
     - ``u_table2``
     - ``u_table3``
   * - release 1.2
     - 2.977
     - 2.979
     - 3.014
     - 3.023
   * - release 1.3
     - 3.060
     - 2.999
     - 2.919
     - 3.029

The trunk's balance is set after the clock tree (``clock_balance.tcl``) from
placement estimates, in pad buffers of about 0.115 ns, and balances each
partition pin with the partition's mean latency against the top's taps. The
balance at the clock tree stage read tap arrivals of 4.262 to 4.425 ns in
release 1.2 and 4.258 to 4.427 ns in release 1.3, so it leaves about
0.17 ns between taps before routing, where the four partition pins together
may differ by 0.139 ns at most. In release
1.2 the routed pins fell within 0.046 ns of one another, and in release 1.3
within 0.141 ns. Nothing in the flow of 9d08679 balances the partition pins
after routing; the next section tries a step that does.

Partition clock balance after routing
-------------------------------------

The final stage reads the four partition clock pins' arrivals on the
extracted routed layout, and where they lie more than 0.07 ns apart it adds
or takes out pad buffers at the partition taps' inputs, changing the fewest
pads that bring the spread within 0.07 ns, and routes the changed nets with
the ruled clock nets held (specification, *Clocking*). Three trials ran it on
copies of this release's work folder, so that only the final stage ran
again, on release 1.3's routed top. They are trials, not releases.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Trial
     - A: flow of c5df6da
     - B: as A, leaf clock nets held
     - C: flow of cb407f6
   * - balance
     - routed on its own, before the hold repair
     - as A
     - with the first round's delay cells, in one route
   * - threads, start, time
     - 8, 21:35 UTC, 74 min
     - 3, 22:51 UTC, stopped after 75 min
     - 7, 00:06 UTC, 39 min
   * - violations at the hold route's start (release: 313)
     - 1,033
     - 1,037
     - 323
   * - clock nets routed again by the hold route
     - 14 leaf nets
     - (not finished)
     - 2 leaf nets, besides the balance's 2
   * - hold, sign-off's view, slow / fast, ``func``
     - **-0.047 / -0.008 ns**
     - (not finished)
     - +0.063 / +0.022 ns
   * - partition pins after, ns
     - 3.058, 2.997, 3.084, 3.027
     - (not finished)
     - 3.060, 2.999, 3.084, 3.029
   * - clock tree report (the project's script with a print of each block
       sink added), slow ``func`` and ``shift``
     - skew 0.678 ns
     - (not run)
     - skew 0.676 ns, insertion 4.597 ns, trunk 3.084 ns
   * - ``make flat-timing``, ``make capture-hold``
     - (not run)
     - (not run)
     - pass: flat setup +0.046 ns, flat hold +0.122 ns (slow ``func``);
       capture hold +0.064 / +0.022 ns

In every trial the plan was one pad ahead of ``u_table2``'s tap. The routed
pins read 3.058, 2.997, 2.916 and 3.027 ns in the stage (0.142 ns apart).
The plan expected the pad to add its chain's mean pad delay, 0.116 ns, for a
spread of 0.061 ns; it added 0.168 ns, because legalization put the pad
34 um from the tap, among the other pads crowded at the band's edge. The
spread fell to 0.085 ns. The latest sink is now in ``u_table2`` (4.597 ns)
and the earliest a top flop of ``u_distance0`` (3.921 ns), so whole pads give
no smaller skew on this layout.

In trial A the balance's own route ended clean, but the hold repair's route
that followed in the same session began with three times release 1.3's
violations and routed 14 leaf clock nets again, and an ingress register that
met hold before read -0.047 ns afterwards. The cause of the larger count was
not found. Trial B held the leaf clock nets as routed during the hold route;
it began with as many violations and had not finished the route when it was
stopped. Trial C puts the pads in with the first round's delay cells, so the
layout is routed once, as in the release, and repeats the hold repair, up to
three rounds, while any endpoint lies within the margin; one round was
enough. Trial C's flow is that of cb407f6 and later. The trials ran on
different thread counts, and a route depends on its thread count, so a
release's final stage on 8 threads need not repeat trial C's figures.

Before and after
----------------

RTL figures come from the bench and the own checks of each release's
``make signoff``, layout figures from its ``signoff`` run of the top and its
``make clock-tree-report`` (slow corner, ``func``). Release 1.2's full-load
figure was read on its RTL at 16f0ebc, before the run was in its own
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (3c260a0)
     - Release 1.3 (9d08679)
   * - ``make rate-full``, cycles a query
     - 8.036, fails
     - 8.000, passes
   * - ``+test=full_load``, largest stream mean
     - 8.057, fails
     - 8.000, passes (``signoff`` goal)
   * - ``+test=workload``, ``query_interval_cycles``
     - 7.762
     - 7.760
   * - acceptance to the merge's input registers, cycles
     - 7
     - 7
   * - record latency, cycles
     - 28
     - 28
   * - setup slack, slow / fast, ns
     - +0.349 / +3.377
     - +0.352 / +3.123
   * - hold slack, slow / fast, ns (``func``)
     - +0.093 / +0.0215
     - +0.062 / +0.0215
   * - flat setup, slow ``func``, ns
     - +0.046
     - +0.046
   * - skew across both levels, ns (at most 0.7)
     - 0.639
     - **0.702, fails**
   * - insertion delay, ns
     - 4.535
     - 4.573
   * - synthesized cells / logic cells
     - 52,599 / 40,927
     - 52,619 / 40,968
   * - delay cells of the final stage
     - 8
     - 57
   * - ``signoff`` ``rtl``
     - pass
     - **fails** (row 41)

Hand-off views
--------------

``make handoff`` was run in the same clone (20:50 to 20:57 UTC, on cores 12
to 14 while the top's DRC went on), reading both levels' results as the
release run left them. All 24 views were written and listed in the MANIFEST,
whose commit reads ``9d08679-dirty`` because the release's ``--record`` had
rewritten ``runs/signoff.csv`` in the clone. The read-back gives the
partition +0.038 ns setup and +0.133 ns hold and the top +0.352 ns setup and
+0.062 ns hold at the slow corner in ``func``; the assembled GDS check
passes, and the committed pin plan equals both routed layouts. The top's
clock latency at its port registers is 3.924 / 2.507 / 1.729 ns for ``clk``
and 0.592 / 0.383 / 0.265 ns for ``pclk`` at the slow, typical and fast
corners. These views are of a layout that is not signed off.

Verdict
-------

Release 1.3 is **not signed off**. The partition ends in SIGNOFF PASS with a
layout identical to release 1.2's. The top meets the full-load goal and every
other ``signoff`` check, but fails ``rtl``, whose cause lies in how synthesis
named one unpacked array of the new RTL, and the own clock tree report fails
on 0.702 ns of skew. Release 1.2 stays the released design.

Not run or not shown here: the ``rtl`` fix has been laid out by no flow
stage past synthesis, so its layout, skew and sign-off are open. The skew
was not traced to a branch of the trunk beyond the two partitions named
above, and the clock tree report was not run on the route stage before the
final stage's repair.

Second run (c5df6da), stopped
-----------------------------

A second ``make signoff`` ran from a fresh clone of c5df6da, with an empty
``build/`` folder beside the locked limits, started 2026-12-27 21:51 UTC. It
brings the RTL of 1f0c1cf, whose ``rtl`` fix had not been laid out, and the
first form of the partition clock balance (trial A above, which routes the
balance on its own before the hold repair). It was stopped at
02:02 UTC on 2026-12-28, in the top's detailed routing, and gives no verdict.

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
     - Result
   * - Partition flow, repair and views
     - 21:51
     - 22:12
     - the repaired layout identical byte for byte to release 1.3's
   * - Partition ``signoff`` run
     - 22:12
     - 22:28
     - SIGNOFF PASS (29 passed)
   * - Top flow, synthesis to global route
     - 22:12
     - 22:42
     - after the global route's repair: setup +0.371 ns, hold +0.114 ns
       (slow) and -0.022 ns (fast), against +0.384 / +0.171 / +0.100 ns in
       release 1.3; the clock tree stage's balance estimated the top's
       register and memory clock arrivals at 4.201 to 4.479 ns
   * - Top detailed routing, main route (12 threads)
     - 22:42
     - 00:03
     - 0 violations after 35 iterations, in 81 minutes (release 1.3: 46
       minutes)
   * - Top detailed routing, first antenna round
     - 00:03
     - 02:02, stopped
     - 109 antenna violations, 229 diodes; the route that followed began
       with 6,287 violations and still had 44 after 30 iterations

The violations that the antenna round's route could not clear lie in one
place: on Metal4 and TopMetal1 over the south part of ``u_distance0``'s
first store macro, ``u_ram0`` (x 2,450 to 2,550 um, y 800 to 1,000 um),
mostly shorts and spacing against the macro's VSS and at its pins. The nets
there cross the macro from north to south, for example a hold buffer at
y 1,047 um that drives an ``access_query`` flop at y 778 um, in the pin
channel below the macro. Counted on the global route stage's database, 184
nets have pins both north and south of ``u_ram0`` within its width, against
135 in release 1.3; the other store macros have the same counts in both
runs (0 to 60, and 134 or 138 for ``u_distance1``'s ``u_ram1``, the mirror
of ``u_ram0`` across the band). In release 1.3 the same round's route
cleared its violations in a few iterations. The run was stopped because the
route did not converge in the time left. The layout of the RTL of 1f0c1cf
has therefore no final stage and no sign-off yet, so its ``rtl`` check and
skew remain open on a layout, and the next release has to clear this route
within a session. Not tried: steering the global route off Metal4 over the
store macros, or keeping the band's cells from driving flops in the pin
channels across a macro.

Third run (b050efe)
-------------------

A third ``make signoff`` ran from a fresh clone of b050efe, with an empty
``build/`` folder beside the locked limits, started 2026-12-28 02:28 UTC. It
brings the RTL of 1f0c1cf, the final stage of cb407f6 (the partition clock
balance routed with the hold repair's first round) and, new in b050efe, a
global route with no TopMetal1 capacity over the store macros (specification,
*Partition placement*; below). It ended at 06:27 UTC with ``make signoff``'s exit status 2, because two of
its parts failed (below).

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
     - Result
   * - Partition flow, repair and views
     - 02:28
     - 02:47
     - the repaired layout identical byte for byte to release 1.3's
   * - Partition ``signoff`` run
     - 02:47
     - 03:05
     - SIGNOFF PASS (29 passed)
   * - Top flow, synthesis to global route
     - 02:47
     - 03:12
     - no overflow; after the global route's repair setup +0.401 ns, hold
       +0.238 ns (slow) and +0.091 ns (fast), against +0.371 / +0.114 /
       -0.022 ns in the second run
   * - Top detailed routing (12 threads)
     - 03:12
     - 04:46
     - main route 0 violations after 8 iterations in 42 minutes (81 in the
       second run, 46 in release 1.3); four antenna rounds (104, 16, 3 and 1
       violations; 218, 29, 6 and 5 diodes), each route clean in 6 to 13
       minutes; 0 antenna violations at the end
   * - Top final stage (8 threads)
     - 04:47
     - 05:27
     - see below
   * - Top GDS, then the own checks beside the top's ``signoff`` run
     - 05:27
     - 06:12
     - every own check passes except the top's clock tree report (skew
       0.963 ns)
   * - Top ``signoff`` run
     - 05:31
     - 06:27
     - SIGNOFF FAIL (29 passed; failed: electrical)

**Global route over the store macros.** Over a store macro, TopMetal1 is the
only north-south layer left to a signal: the macro obstructs Metal2 and
Metal3, and its supply pins and obstructions fill Metal4. The router's
TopMetal1 tracks stand 2.28 um apart, closer than the layer's pitch of
3.28 um. On the second run's placed top (its ``5_1_grt_stage.odb``), a global
route alone took 71 nets across ``u_distance0.u_ram0``'s middle line on
TopMetal1 (13 in release 1.3's route guides), up to 5 in 20 um, about what
the layer holds there. With the eight macros' regions given no TopMetal1
capacity (``flow/exedra_lsh/pre_global_route.tcl``), the same global route
took 2, with no overflow and 6.99 m of wire against 6.88 m. The regions are
set in the global route's session and are not kept in the database: read
again in a new session, the same database routed as before. In this run's
routed top (``5_route.odb``), TopMetal1 wires of 30 nets still lie over
store macros, about 100 um each (12 over ``u_distance0.u_ram0``), against 89
nets in release 1.3's, so the detailed router strays from its guides there;
the final stage's routes do not set the regions.

**Final stage.** The partition pins read 3.066, 2.966, 2.903 and 3.004 ns as
routed (0.163 ns apart). The balance of cb407f6 weighs the spread of the four
pins alone, and planned one pad ahead of ``u_table0`` and ``u_table3`` and two
ahead of ``u_table1`` and ``u_table2`` for a spread of 0.076 ns. The pads
added more than planned (``u_table0`` 0.215 ns for one pad of 0.126 ns), and
after the first round the pins read 3.281, 3.227, 3.199 and 3.157 ns. Hold
was repaired in two rounds (15 and 3 delay cells) to +0.197 ns (slow) and
+0.0222 ns (fast) in sign-off's view, in ``func`` and ``shift``; setup read
+0.132 ns at the slow corner in the flow's view after the second round.
Seven clock nets of the balance and two leaf nets of ``u_distance1`` were
routed again.

**Clock tree report: fail.** Insertion 4.793 ns (at most 5.1), **skew
0.963 ns** against 0.7 ns at the slow corner in ``func`` and ``shift``, trunk
3.281 ns (at most 3.3). The latest sink is ``u_table0``'s registers (pin
3.281 ns plus the view's 1.513 ns) and the earliest a top flop of
``u_distance0`` at 3.830 ns, so the balance moved the partitions away from
the top's own registers. As routed, before the final stage, the same reading
gives 0.749 ns: ``u_table0``'s pin at 3.066 ns plus 1.513 ns against the top
flop at 3.830 ns.

**Top ``signoff`` run: SIGNOFF FAIL** (29 passed; failed: electrical; not
applicable: frozen, rebuilt, faults, record). The top is not signed off.

* **electrical: fail**, 16 of 19 items::

      fail slew/func/slow_1p08V_125C: 2 pins over; worst wire11013/A 3.294 ns (at most 2.507), _49181_/Y 3.292 ns (at most 2.507)
      fail slew/shift/slow_1p08V_125C: 2 pins over; worst wire11013/A 3.294 ns (at most 2.507), _49181_/Y 3.292 ns (at most 2.507)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: pclk

  The slew is one net, ``store_rd_desc[467]``: a ``sg13g2_nand4_1`` in the
  band at y 1,104 um drives a repair buffer at y 1,395 um, above
  ``u_distance1.u_ram1`` (y 1,183 to 1,374 um), through 0.17 pF of wire
  that the global route takes round the macro. The global route stage's
  database already reads 3.13 ns against 2.51 ns in the flow's own view;
  the stage's last design repair ran before its timing repairs, which
  changed the net. ``pclk`` reaches the test clock multiplexer and its two
  tile copies with no buffer between; in release 1.3 a repair buffer of the
  clock tree stage happened to sit there, in this run none did. Both stand
  in the route stage's database, before the final stage.
* **rtl: pass**, 7 of 7 items: the fix of 1f0c1cf passes on a layout.
* **Every other check: pass.** Setup +0.132 ns at the slow corner (44,939
  timed endpoints; +0.352 ns in release 1.3, the difference being the final
  stage's pads, which made the partition pins later); hold +0.0222 ns at the
  fast corner; DRC 0 over the deck's rules in 52 minutes (density not
  checked); LVS pass; goals pass (``bench_query_interval_full_load_cycles``
  8.000); IR drop, power 163.6 mW, bench, gatesim, coverage, mutants (the
  same survivors), equiv, crossings, clocks, routing, antenna; 52,352
  synthesized cells. ``--record`` wrote both levels' figures to the clone's
  ``runs/signoff.csv``; they are not committed, since the run is not a
  release.

**Own checks.** Every one passes except the top's clock tree report: scan
shift at both levels and its self-test, scan exit, scan chains (and the
five broken copies fail), TopMetal2, channels, clock-path slew at both levels
and every corner and mode, the layout and timing scripts' self-tests, the
partition's clock tree report, capture-mode hold (every path +0.197 / +0.022 ns
slow / fast), flat timing (slow ``func`` setup +0.046 ns, hold +0.137 ns slow
and +0.022 ns fast), latency, ``make rate-full`` and ``make slot-check``.

Trial D: the balance on the estimated skew (9ae4e6f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage of 9ae4e6f plans the balance on the skew across both levels
as the clock tree report reads it: the top's own registers and store macros,
and each partition's registers at its pin's arrival plus the view's shortest
and longest clock path (0.952 and 1.513 ns derated), with a goal of 0.65 ns
(specification, *Clocking*). It ran alone (7 threads, cores 8 to 14, 05:08
to 05:57 UTC) on a copy of this run's work folder, so that only the final
stage ran again, on the same routed top. It is a trial, not a release.

::

    hold_eco: routed: top sinks 8773 from 3.830 to 4.457 ns, partition view paths 0.952 to 1.513 ns (derated), estimated skew 0.749 ns
    hold_eco: pad changes -1 0 0 -1 at the partition taps would leave a spread of 0.086 ns and an estimated skew of 0.648 ns
    hold_eco: clock_partition_u_table0_balance1_14 taken out ahead of clock_partition_u_table0
    hold_eco: clock_partition_u_table3_balance1_11 taken out ahead of clock_partition_u_table3
    hold_eco: repaired 2: partition clock pins at the slow corner: u_table0 2.959 (...), u_table1 2.966 (...), u_table2 2.903 (...), u_table3 2.895 (...); spread 0.071 ns
    hold_eco: repaired 2: estimated skew 0.648 ns
    hold_eco: repaired 2: slow: hold 0.1966 ns (sign-off's view, func)
    hold_eco: repaired 2: fast: hold 0.0222 ns (sign-off's view, func)

The plan took one pad out ahead of ``u_table0`` and ``u_table3``, which moved
those pins by 0.107 and 0.109 ns against the 0.127 and 0.125 ns planned, and
the hold repair ran the same two rounds as the run (15 and 3 delay cells),
with setup +0.419 ns at the slow corner in the flow's view. On its
``6_final.odb`` and ``6_final.spef``, from the trial's clone:

* ``make clock-tree-report CLOCK_TREE_DESIGN=exedra_lsh``: **pass**, skew
  **0.648 ns**, insertion 4.479 ns (latest ``u_table1``'s registers, earliest
  the same top flop at 3.830 ns), trunk 2.966 ns, at the slow corner in
  ``func`` and ``shift``; ``query_ready`` register 4.238 ns.
* ``make flat-timing``: **pass**, slow ``func`` setup +0.046 ns, hold
  +0.137 ns (slow) and +0.022 ns (fast) in ``func`` and ``shift``.
* ``make capture-hold``: **pass**, every path +0.197 / +0.022 ns (slow /
  fast), core to APB +0.216 / +0.053 ns, APB to core +0.286 / +0.090 ns.

Not run on the trial: ``signoff`` and the other own checks. The skew margin
is 52 ps, set by a top flop of ``u_distance0`` that the partitions cannot
move. The next release runs this final stage on 8 threads, and a route
depends on its thread count, so it need not repeat these figures exactly.

Trial E: the global route stage of 38dda65
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage of 38dda65 buffers a clock port that meets logic and
repairs slew and capacitance once more after its timing repairs. It ran on
a copy of the third run's work folder restarted at global routing (8
threads, 06:37 to 06:52 UTC). It is a trial, not a release.

::

    post_global_route: pclk_port_buffer20037 put between port pclk and 3 loads
    post_global_route: after sizing and legalization (2496 cells near setup held in place): setup 0.401 ns (TNS 0.0), hold 0.238 ns slow, 0.091 ns fast
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0036] Found 5 capacitance violations.
    [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
    post_global_route: after the last design repair and legalization (2485 cells near setup held in place): setup 0.401 ns (TNS 0.0), hold 0.238 ns slow, 0.050 ns fast

Read again on the stage's ``5_1_grt.odb`` with the global routes' parasitics
at the slow corner, ``report_check_types -max_slew -max_capacitance
-violators`` lists no pin, and ``store_rd_desc[467]`` now drives a new
buffer 170 um away at 0.93 ns of slew (3.13 ns in the third run's stage).
``pclk`` meets only the new buffer and four diodes. The trial's detailed
routing ran after it on 12 threads from 06:58 UTC: the main route ended with
0 violations after 9 iterations in 38 minutes, and the first antenna round
(116 violations, 263 diodes) had begun its route at 6,771 violations when
the trial was stopped at 07:43 UTC, for the end of the session. Its later
antenna rounds, final stage and sign-off have not been run, so the
electrical check on these changes is open until the next release.

Fourth run (a28a3a0), stopped in the final stage
------------------------------------------------

A fourth ``make signoff`` ran from a fresh clone of a28a3a0, with an empty
``build/`` folder beside the locked limits, started 2026-12-28 16:40 UTC. It
brings the global route stage of 38dda65 (trial E), the final stage's
balance of 9ae4e6f (trial D), and, new in a28a3a0, ``scan_en`` timed in
``shift`` at both levels (specification, *Clocks, resets and test modes*).
The top's final stage
stopped at 18:55 UTC on two open clock nets, and ``make signoff`` ended with
exit status 2 before the top's ``signoff`` run and the own checks. The run
gives the partition's verdict and no top verdict. It is not a release.

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
     - Result
   * - Partition flow, repair and views
     - 16:40
     - 16:57
     - cell area 198,646 um², wire 815,628 um, as release 1.3's
   * - Partition ``signoff`` run
     - 16:57
     - 17:12
     - SIGNOFF PASS (29 passed); setup +0.038 ns, hold +0.040 ns (fast);
       7,214 timed endpoints (5,868 in release 1.3: the 1,346 scan-enable
       pins now timed in ``shift``) and 3 exceptions (4: the case value on
       ``scan_en`` is gone)
   * - Top flow, synthesis to global route
     - 16:57
     - 17:18
     - no overflow; ``pclk_port_buffer20037`` between ``pclk`` and its 3
       loads; the last design repair fixed 1 slew and 5 capacitance
       violations; setup +0.401 ns, hold +0.238 ns (slow) and +0.050 ns
       (fast), as in trial E
   * - Top detailed routing (12 threads)
     - 17:18
     - 18:25
     - main route 0 violations after 9 iterations; four antenna rounds
       (116, 16, 4 and 2 violations; 263, 25, 5 and 5 diodes), each route
       clean; 0 antenna violations at the end
   * - Top final stage (8 threads)
     - 18:25
     - 18:55
     - stopped: two nets not routed (below)

From 17:03 to 17:22 the top's flow shared its cores with a ``make test``
started by mistake in another checkout on this machine.

**Final stage.** On the routed top the balance read the partition pins
0.174 ns apart and an estimated skew of 0.755 ns across both levels, and
planned one pad out ahead of ``u_table0`` and of ``u_table3`` (estimated
skew 0.650 ns, spread 0.089 ns), as in trial D. The first round put in 17
delay cells and took out the two pads (19 changes, 34 nets routed again).
Its route, with 643 ruled clock nets held as routed, took three antenna
rounds (one violation in each of the first two, with 2 and 1 diodes). Two
ruled nets of the tree under ``clock_tap_38`` then had no wire, and the
stage stopped::

    hold_eco: 5 clock nets with a different wire record (new, routed again or only written back): clknet_0_clock_tap_38 clknet_2_3_0_clock_tap_38 clock_partition_u_table0_balance1_13_net clock_partition_u_table3_balance1_10_net clock_tap_38_balance1_7_net
    hold_eco: unrouted net clknet_0_clock_tap_38
    hold_eco: unrouted net clknet_2_3_0_clock_tap_38
    Error: final_report.tcl, 5 hold_eco: 2 nets are not routed

``clknet_0_clock_tap_38`` (5 pins) and ``clknet_2_3_0_clock_tap_38`` (3
pins) share the buffer ``clkbuf_2_3_0_clock_tap_38``. Both have the rule
``CTS_NDR_30``, and both had wires when the route began, so both were held
as routed through it. The cause was not found. Two restarts of the final
stage, each in the same clone moved forward to the commit named, with the
earlier stages kept by their content hashes, stopped the same way:

* a2f235f routed the open nets once more, with only the clock nets that
  still had wires held and blocked. The second route left both nets open.
* 4591457 first gave them a new global route. They had 24 and 16 route
  guides before and after it, and the second route again left them open.

Both changes are taken out again at 0383a88, so the final stage stands as at
a28a3a0.

A scratch copy of the final stage (0383a88 on a copy of the run's work
folder, 8 threads, 21:15 to 21:42 UTC) printed the two nets' wires and their
cells' places after each route and each antenna repair. Both nets kept their
wires through the first route, the first antenna repair (2 diodes on
``net8254``) and its route. The second antenna repair put 1 diode on
``_16512_`` (at ``_55923_/A``), and after it both nets had no wire, while
their 24 and 16 route guides stayed and none of the seven buffers of that
tree moved. Here the antenna repair took the wires off two held nets that it
did not repair, and the router did not route them again. Why the router
leaves them open, even in a second route without holding them, was not
found. The copy was stopped there. The partition's ``signoff`` run passed again in each restart (29
passed).

**Scan enable timing on the partition.** ``make flat-timing FLAT_TOP=lsh_table``
(scripts of a28a3a0) on this run's repaired partition passes at the slow and
fast corners in both modes. Setup is +0.038 ns (slow ``func``) and hold
+0.133 / +0.040 ns. In ``shift``, ``scan_en`` is timed to all 1,346
scan-enable pins: setup +24.538 ns (slow) and +27.846 ns (fast), hold
+1.220 ns (slow) and +0.393 ns (fast). Read with the partition constraints of
502b4a2, the same check fails::

    flat_timing: slow shift FAIL scan_en is held at 1, so none of 1346 scan-enable pins is timed from it
    FLAT TIMING FAIL

Not run: the top's ``signoff``, the own checks of ``make signoff`` on the
top, and ``make handoff``. ``scan_en`` has not been timed in ``shift`` on a
routed top.

Trial F: the final stage of 008415a on the fourth run's route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The antenna repair (``repair_antennas``) routes the nets that it changed
again in an incremental global route, and that route destroys the wire of
every net that it takes as changed (``GlobalRouter::updateDirtyNets`` in
OpenROAD's global router, read in its public source). Here it took the two
held nets as changed although no cell of theirs moved; why it did was not
found. Since 008415a the final stage saves the wire of each clock net that
it holds, and after each antenna repair writes the saved wire back, still
held, onto any held net that lost its wire while its pins stayed where they
were. A held net whose pins moved stops the stage. The guard was seen to
act on a bad input: with one buffer of ``clknet_2_3_0_clock_tap_38`` moved
by 0.48 um after its wire was dropped, the write-back stopped with "the
antenna repair took the wire off the held clock net
clknet_2_3_0_clock_tap_38 and moved its pins".

The final stage of 008415a ran on a copy of the fourth run's work folder
(7 threads, 21:55 to 22:43 UTC). It repeated the fourth run's first round
to the same point, and then::

    [INFO GRT-0015] Inserted 1 diodes.
    hold_eco: the antenna repair took the wires off 2 held clock nets, whose pins did not move; their wires are written back: clknet_0_clock_tap_38 clknet_2_3_0_clock_tap_38

The route after it completed, and the stage went on to the end in two hold
rounds (17 delay cells and 2 pads out, then 2 delay cells). The stage's own
figures after round 2: setup +0.461 ns (slow), hold in sign-off's view
+0.1216 / +0.0247 ns (slow / fast, ``func``; ``shift`` the same to
0.0001 ns), partition clock pins 0.075 ns apart, estimated skew 0.643 ns.
On that copy's final database, with the scripts of 008415a:

* ``make flat-timing`` passes: slow ``func`` setup +0.046 ns, hold +0.122 ns
  (slow) and +0.025 ns (fast) in both modes. In ``shift``, ``scan_en`` is
  timed to all 14,464 scan-enable pins of both levels: setup +14.172 ns
  (slow) and +24.183 ns (fast), hold +1.164 ns (slow) and +0.451 ns (fast).
* ``make clock-tree-report`` passes: insertion delay 4.469 ns and skew
  0.643 ns at the slow corner in ``func`` and ``shift`` (0.304 ns fast),
  trunk 2.956 ns.

Not run on the copy: ``signoff`` and the other own checks. The fifth run
below is the clean run of 008415a.

Fifth run (008415a)
-------------------

One ``make signoff`` of 008415a from a fresh clone with an empty ``build/``
folder, beside the locked limits, started 2026-12-28 21:55 UTC and ended
2026-12-29 00:42 UTC, exit status 2. Against the fourth run it adds the
final stage's write-back of held clock wires (trial F). The top's
``signoff`` run fails on its ``crossings`` check alone, so the run is **not
a release**.

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
     - Result
   * - Partition flow, repair and views
     - 21:55
     - 22:07
     - cell area 198,646 um², wire 815,628 um, as in the fourth run
   * - Partition ``signoff`` run
     - 22:07
     - 22:24
     - SIGNOFF PASS (29 passed); setup +0.038 ns, hold +0.040 ns (fast),
       7,214 timed endpoints, 3 exceptions
   * - Top flow, synthesis to global route
     - 22:07
     - 22:25
     - as in the fourth run: ``pclk`` buffered, setup +0.401 ns, hold
       +0.238 / +0.050 ns in the stage's view
   * - Top detailed routing (12 threads)
     - 22:25
     - 23:23
     - main route 0 violations after 9 iterations; four antenna rounds
       (116, 16, 4 and 2 violations), 0 antenna violations at the end
   * - Top final stage (8 threads)
     - 23:23
     - 00:01
     - the two held clock nets' wires written back after the second antenna
       repair of round 1, as in trial F; two hold rounds (19 and 2
       changes); the final netlist and DEF are identical to trial F's
   * - Top ``signoff`` run (12 threads)
     - 00:01
     - 00:41
     - SIGNOFF FAIL (29 passed; failed: crossings); DRC took 40 minutes
   * - Own checks (3 threads)
     - 00:01
     - 00:27
     - every one passes

**Top sign-off.** Every check but ``crossings`` passes:

* Setup +0.461 ns (slow ``func``), hold +0.1216 / +0.0659 / +0.0247 ns
  (slow / typical / fast) in ``func`` and the same to 0.0001 ns in
  ``shift``. In ``shift``, ``scan_en`` sets the worst setup: +14.210 ns
  (slow) at a store clock gate's test enable.
* 54,023 timed endpoints (44,873 in release 1.3), 13 exceptions.
* ``rtl`` 7 of 7 items, DRC 0, LVS 11 of 11 items, IR drop 0.070% (VSS),
  163.6 mW.
* Full-load goal 8 (at most 8), workload 7.76.
* Mutants 27 of 30 and 18 of 20, lines 100% and branches 99.2%.

``crossings`` fails in ``shift``::

    fail unlisted/shift: 2452 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_table3.rst_n (clk).

With ``scan_en`` no longer held at 1 in ``shift``, the check takes it as 0
and searches the functional paths in ``shift``. There ``test_mode`` takes
every reset straight from ``rst_n``, past the synchronizers. The top's list
named ``rst_n`` only in ``func``. Since 775b194 it lists ``rst_n`` in
``shift`` with scheme ``other``, which sign-off takes on its reason alone.
The reason: test mode takes every reset from its port, ``rst_n`` is held
inactive through shift and capture, and the constraints bound it to one
``clk`` period with no removal check. ``signoff run --only crossings``
with 775b194's configuration, on this run's final netlist, passes (1
passed).

**Own checks.** Each passed in this run:

* Scan shift at both levels: 32 chains at the top.
* Scan exit and scan chains.
* TopMetal2, and channels (39.84 um).
* Clock-path slew at both levels, and the layout checks' self-test.
* Clock tree report:
  * Partition: 1.628 ns insertion delay, 0.561 ns skew.
  * Top, slow corner, ``func`` and ``shift``: 4.469 ns insertion delay,
    0.643 ns skew, trunk 2.956 ns.
* Capture-mode hold: every path +0.122 / +0.025 ns (slow / fast), APB to
  core +0.313 / +0.099 ns, core to APB +0.208 / +0.050 ns.
* Flat timing of the top:
  * Slow ``func`` setup +0.046 ns; hold +0.122 / +0.025 ns in both modes.
  * ``scan_en`` to all 14,464 scan-enable pins: setup +14.172 / +24.183
    ns, hold +1.164 / +0.451 ns (slow / fast).
* Flat timing of the partition: ``scan_en`` setup +24.538 ns and hold
  +0.393 ns (fast), at 1,346 pins.
* The timing scripts' self-test (13 cases).
* Latency: 7 cycles.
* ``make rate-full``: 8.000.
* ``make slot-check``: 13 runs.

``runs/signoff.csv`` holds this run's figures of both levels, as its
``--record`` wrote them.

**Sign-off of the run's layout with 775b194's configuration.** In the same
clone moved forward to 775b194 (no flow input changes), a whole top
``signoff`` run on this run's results, 12 threads, 01:06 to 01:37 UTC,
ends in SIGNOFF PASS (31 passed; not applicable: frozen, rebuilt, faults).
Its ``crossings`` check passes 11 of 11 items, and its ``record`` check 24
of 24 against this run's figures. This is a verdict on the fifth run's
layout, not a release run.

**Hand-off views.** ``make handoff`` with both levels' results folders
given, in that clone, 3 threads, wrote all 24 views (MANIFEST commit
``775b194-dirty``, since the run's ``--record`` had rewritten
``runs/signoff.csv``). The read-back gives the top +0.461 ns setup and
+0.122 ns hold at the slow corner in ``func``, +14.210 ns setup in
``shift``, and the partition +0.038 / +0.133 ns. The pin plan matches both
layouts.

**TopMetal1 over the store macros.** In this run's detailed route
(``5_route.odb``), TopMetal1 wire shapes of 25 nets overlap a store macro's
box: 9 over ``u_distance0.u_ram0``, 9 over ``u_distance1.u_ram1``, 3 over
``u_distance0.u_ram2`` and 2 each over ``u_distance1.u_ram0`` and
``u_distance1.u_ram3``. The count comes from a scratch OpenROAD script that
is not in the repository, and the third run's count of 30 may have been
taken another way.

Not run: a ``make signoff`` of 775b194 from a fresh clone.
