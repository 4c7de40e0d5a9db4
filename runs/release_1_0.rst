Release 1.0
===========

Release 1.0 is the whole ``make signoff`` run of commit ee98b9e, from a fresh
clone with no ``build/`` folder, on this machine's 15 cores (the target's
fixed core sets: each level's flow on cores 0 to 7, the top's detailed
routing and its ``signoff`` run on cores 0 to 11, the partition's
``signoff`` run and the own checks on cores 12 to 14). The flow and RTL are
those of *Top repair margins* (flow of 2f8404a, RTL of 983422b); ee98b9e
changed only how ``make signoff`` schedules its parts.

Started 2026-12-26 07:50:30 UTC; ended 11:45:27 UTC (3 hours 55 minutes);
``make signoff`` exited with status 2, since own checks failed.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
   * - Partition flow, synthesis to GDS
     - 07:50
     - 08:03
   * - Partition post-route repair and views
     - 08:03
     - 08:12
   * - Partition ``signoff`` run, beside the top's flow
     - 08:12
     - 08:40
   * - Top flow, synthesis to GDS (detailed routing 1 h 52 min on 12 threads)
     - 08:12
     - 10:36
   * - Own checks, beside the top's ``signoff`` run
     - 10:36
     - 11:18
   * - Top ``signoff`` run
     - 10:36
     - 11:45

The routed layouts are the ones of *Top repair margins*: the top's
``6_final.odb`` and the partition's repaired ``6_final.odb`` are identical
byte for byte to those of that run, and the top's SPEF differs only in its
date line. The flow repeats at its fixed thread counts.

Partition
---------

``signoff run signoff/lsh_table.toml``: **SIGNOFF PASS** (29 passed; not
applicable: lock, frozen, rebuilt, levels, faults). Setup +0.038 ns at the
slow corner, hold +0.133 / +0.078 / +0.040 ns at the slow, typical and fast
corners in ``func`` (the same in ``shift``), 8,569 logic cells, DRC 0,
IR drop 0.078%, 9.83 mW.

Top
---

``signoff run signoff/exedra_lsh.toml``: **SIGNOFF OPEN, not signed off**
(28 passed; open: slack, record; not applicable: lock, frozen, rebuilt,
faults). Both open checks stand in ``signoff/pending``.

* **slack (open).** Setup -0.129 ns at the slow corner in ``func``, from
  ``u_merge.token_id1_q[4]`` to ``u_merge.seen_q[151]``, 19 of 19,839
  endpoints, TNS -1.351 ns. Hold -0.046 ns at the fast corner, from
  ``u_request_store.g_entry[6].desc_q[188]`` to
  ``u_distance1.u_ram2.u_macro/A_DIN[60]``, 12 endpoints in ``func`` and 13
  in ``shift``. Hold at the slow and typical corners +0.004 and +0.010 ns;
  setup in ``shift`` +22.918 ns; recovery and removal pass.
* **record (open).** ``runs/signoff.csv`` has no row for the top, which a
  run with ``--record`` writes only once the level passes.
* **drc: pass**, 0 violations over the deck's 862 rules, in 68 minutes, with
  the partitions and store macros as black boxes and density not checked.
  This is the first DRC verdict on this layout (*Top repair margins* had
  stopped its DRC part unfinished).
* **lvs, levels: pass.** 186,268 instances, 66,523 nets and 476 ports
  compared; ``levels`` read the partition's SIGNOFF PASS of this run.
* **Other checks: pass.** Clocks (port register skew 0.162 ns for ``clk``
  and 0.310 ns for ``pclk`` at the slow corner, clock pin slew 51 ps),
  electrical at every corner, IR drop 0.0775%, power 161.4 mW over the
  workload (each partition counted with its own run's 9.83 mW), bench,
  gatesim (24 items), coverage (100% lines, 99.2% branches), mutants (27 of
  30, 18 of 20), equivalence to the synthesized netlist and to the RTL,
  crossings, structure, SDC, exceptions, routing (0 violations, 0 opens),
  antenna, goals (query interval 7.762 cycles, die area 7,770,564 um²).
* **lock: not applicable in this run.** The clone's parent folder holds no
  copy of the locked limits, so ``signoff`` compared nothing; ``make test``
  on the same commit compares the lock where it is present.

Own checks
----------

Run by ``make signoff-checks`` with the scripts of ee98b9e, which read the
flow's nominal extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``, partition and top; ``scan-shift-selftest``
     - pass; the top's 32 chains shift intact; the self-test's broken
       chains fail as they must
   * - ``make scan-exit``
     - pass (the runs without a reset that fail are the cases that must)
   * - ``tests/scan_chains/run.sh`` on the routed top
     - pass
   * - ``make check-topmetal2``, ``check-channels``
     - pass; widest plain channel 39.84 um
   * - ``make check-clock-slew``, partition and top
     - pass at every corner and mode
   * - ``make checks-selftest-layout``, ``timing-scripts-selftest``
     - pass
   * - ``make clock-tree-report``, partition
     - **fail**: the partition's latest register at 1.584 ns against the
       specification's partition share of 1.0 ns (insertion and skew, 1.584
       and 0.537 ns, meet 5.1 and 0.7 ns)
   * - ``make clock-tree-report``, top
     - **fail**: 4.527 ns insertion (meets 5.1 ns) and 0.756 ns skew against
       0.7 ns at the slow corner, in ``func`` and ``shift``; pin-edge
       targets missed (4.527 ns against 4.3 ns, ``query_ready`` register
       4.200 ns against 3.6 ns); typical 0.488 ns and fast 0.390 ns of skew
       pass
   * - ``make capture-hold``
     - **fail**: -0.036 ns (slow, 4 endpoints) and -0.026 ns (fast,
       5 endpoints) over every path; core to APB +0.111 / -0.003 ns
   * - ``make flat-timing``
     - **fail**: slow ``func`` setup +0.394 ns and hold +0.014 ns, slow
       ``shift`` hold +0.014 ns pass; fast ``func`` and ``shift`` hold
       -0.026 ns
   * - ``make latency``
     - pass: 7 cycles idle and in the workload

The project's timing scripts read the flow's nominal extraction in this run.
From 7737c51 on they scale the extracted capacitance per corner as sign-off
does; run so on the same layout, flat timing reads -0.129 ns setup and
-0.046 ns fast hold (sign-off's figures), the clock tree report 4.610 ns of
insertion and 0.727 ns of skew, and capture-mode hold +0.004 / -0.046 ns
(see *Top estimate at sign-off's corners* and the integration notes).

Hand-off views
--------------

``make handoff`` was then run in the same clone (2026-12-26 11:57 to 12:17
UTC, the partition's repair stage and the view writing on cores 8 to 14).
The levels were already built by the release run; the partition's repair
stage ran again and gave the same abstract and timing views, so the top's
flow did not restart. All 24 views were written and listed in the
MANIFEST with commit ee98b9e. The read-back of the written netlists, SPEF
and SDC gives the partition +0.038 ns setup and +0.133 ns hold and the top
-0.129 ns setup and +0.004 ns hold at the slow corner in ``func``, and
``make pin-plan-check`` finds the committed pin plan equal to both routed
layouts. The top's clock latency at its port registers is 3.930 / 2.520 /
1.744 ns for ``clk`` and 0.749 / 0.482 / 0.332 ns for ``pclk`` at the
slow, typical and fast corners.

Verdict
-------

Release 1.0 is **not signed off**. The partition passes sign-off; the top
is SIGNOFF OPEN on setup (-0.129 ns) and fast-corner hold (-0.046 ns), with
every other sign-off check passing, DRC included. Four own checks fail:
the clock tree report at both levels, capture-mode hold and flat timing.
Every miss stands in ``signoff/pending`` with its figure and cause.

The flow changes that followed the release (commits 2c4b4f5 and 7737c51,
record *Top estimate at sign-off's corners*) read +0.233 ns setup and
+0.226 / +0.090 ns hold at global route on the scaled estimate; routed
afterwards, that top read +0.355 ns setup and -0.011 ns fast hold at
sign-off's timing parts, with no whole sign-off run.
