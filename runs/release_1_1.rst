Release 1.1
===========

Release 1.1 is the whole ``make signoff`` run of commit 6cc1767, from a
fresh clone with an empty ``build/`` folder, placed beside the folder of
the locked limits so that ``signoff``'s ``lock`` check compares them, on
this machine's 15 cores with the target's fixed core sets (each level's
flow on cores 0 to 7, the top's detailed routing and its ``signoff`` run on
cores 0 to 11, the partition's ``signoff`` run and the own checks on cores
12 to 14). The flow and RTL are those of *Top hold repair at the final
stage* (flow of 64bc98c, RTL of 983422b); 6cc1767 adds only that
``make signoff`` records each level's figures (``--record``). Nothing else
ran on the machine while the top's ``signoff`` run went on.

Started 2026-12-26 20:38:43 UTC; ended 2026-12-27 01:42:08 UTC (5 hours
3 minutes); ``make signoff`` exited with status 0.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
   * - Partition flow, synthesis to GDS
     - 20:39
     - 20:51
   * - Partition post-route repair and views
     - 20:51
     - 21:02
   * - Partition ``signoff`` run, beside the top's flow
     - 21:02
     - 21:20
   * - Top flow, synthesis to global route
     - 21:02
     - 21:34
   * - Top detailed routing (12 threads)
     - 21:34
     - 23:24
   * - Top final stage, with its hold repair (8 threads)
     - 23:25
     - 00:16
   * - Own checks, beside the top's ``signoff`` run
     - 00:25
     - 01:05
   * - Top ``signoff`` run
     - 00:25
     - 01:42

The layouts are those of the main build's runs: the partition's repaired
``6_final.odb`` is identical byte for byte to the main build's, and the
top's ``6_final.def`` and ``6_final.v`` are identical to those of *Top hold
repair at the final stage* (its ``6_final.odb`` and GDS differ only in the
paths and the date that they hold). The final stage's hold repair put in
the same 6 delay cells and routed the same 12 nets.

Partition
---------

``signoff run --record signoff/lsh_table.toml``: **SIGNOFF PASS** (29
passed; not applicable: frozen, rebuilt, levels, faults, record). ``lock``
compared the locked limits and passed. Setup +0.038 ns at the slow corner;
hold +0.133 / +0.078 / +0.040 ns at the slow, typical and fast corners in
``func`` and +0.133 / +0.078 / +0.040 ns in ``shift``; 8,569 logic cells;
DRC 0; IR drop 0.078%; 9.83 mW. ``record`` wrote its 20 figures to
``runs/signoff.csv``, which came out unchanged.

Top
---

``signoff run --record signoff/exedra_lsh.toml``: **SIGNOFF PASS** (30
passed; not applicable: frozen, rebuilt, faults, record). The top is signed
off.

* **slack: pass.** Setup +0.349 ns at the slow corner in ``func`` (44,824
  timed endpoints); hold +0.093 / +0.050 / +0.0074 ns at the slow, typical
  and fast corners in ``func`` and +0.093 / +0.049 / +0.0068 ns in
  ``shift``. The worst fast hold is the input port ``query_desc[183]`` into
  ``u_ingress.ingress_desc[183]`` (see *Top hold repair at the final stage*,
  *Traced afterwards*).
* **drc: pass**, 0 violations over the deck's 862 rules, in 64 minutes,
  with the partitions and store macros as black boxes and density not
  checked. ``extra1`` took 19 minutes (983 s in *Release 1.0*), so the long
  DRC of *Top hold repair at the final stage* came from the load beside it.
* **lvs: pass**, 185,317 instances, 67,276 nets and 476 ports compared, no
  open or short; **levels: pass**, from the partition's SIGNOFF PASS of this
  run.
* **lock: pass**, 0 of the 2 locked files missing or changed.
* **Other checks: pass.** Clocks (port register skew 0.156 ns for ``clk``
  and 0.202 ns for ``pclk`` at the slow corner in ``func``, 0.192 ns in
  ``shift``), electrical at every corner, IR drop 0.080% (VSS) and 0.065%
  (VDD), power 161.5 mW over the workload (each partition counted with its
  own run's 9.83 mW), bench (12 runs), gatesim (24 items), coverage (100%
  lines, 99.2% branches), mutants (27 of 30, 18 of 20), equivalence,
  crossings, structure, SDC, exceptions, routing (0 violations, 0 opens),
  antenna, goals (query interval 7.762 cycles, die area 7,770,564 um²).
* **record: not applicable** in a run with ``--record``; it wrote the top's
  21 figures to ``runs/signoff.csv``, its first row for the top.

Own checks
----------

Run by ``make signoff-checks`` with the scripts of 6cc1767; every one
passes (no ``signoff: failed`` line, and ``make signoff`` exited 0).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``, partition and top; ``scan-shift-selftest``
     - pass; the top's 32 chains shift intact and capture; the self-test's
       broken chains fail as they must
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
     - pass: 1.628 ns insertion and 0.561 ns skew at the slow corner,
       within the partition share of 0.7 to 1.7 ns
   * - ``make clock-tree-report``, top
     - pass: 4.535 ns insertion and 0.639 ns skew at the slow corner in
       ``func`` and ``shift``, trunk 3.022 ns, ``query_ready`` register
       4.321 ns (no target); 2.916 / 0.419 ns typical, 2.034 / 0.308 ns
       fast
   * - ``make capture-hold``
     - pass: every path +0.093 ns (slow) and +0.007 ns (fast); core to APB
       +0.258 / +0.063 ns, APB to core +0.389 / +0.128 ns
   * - ``make flat-timing``
     - pass: slow ``func`` setup +0.046 ns; hold +0.097 ns (slow) and
       +0.021 ns (fast) in ``func`` and ``shift``
   * - ``make latency``
     - pass: 7 cycles idle and in the workload

Not part of ``make signoff``: ``make rate-full``, the rate test at 16
candidates a query, fails at 8.036 cycles on the same RTL (``signoff/pending``,
*Query interval at the rate bound*).

Hand-off views
--------------

``make handoff`` was then run in the same clone (2026-12-27 01:08 to 01:18
UTC, on cores 12 to 14 while the top's DRC went on), reading both levels'
results as the release run left them, so the partition's repair stage did
not run again. All 24 views were written and listed in the MANIFEST with
commit 6cc1767. The read-back of the written netlists, SPEF and SDC gives
the partition +0.038 ns setup and +0.133 ns hold and the top +0.349 ns
setup and +0.093 ns hold at the slow corner in ``func``; the assembled GDS
check passes, and ``make pin-plan-check`` finds the committed pin plan
equal to both routed layouts. The top's clock latency at its port
registers is 3.927 / 2.524 / 1.748 ns for ``clk`` and 0.598 / 0.386 /
0.267 ns for ``pclk`` at the slow, typical and fast corners.

Verdict
-------

Release 1.1 is **signed off** at both levels: SIGNOFF PASS for the
partition and for the top, from one ``make signoff`` in a fresh clone, and
every own check of ``make signoff`` passes. Thin margins remain: fast-corner
hold +0.007 ns at the top, flat setup +0.046 ns inside a partition, and
0.639 ns of skew against 0.7 ns. The final stage's hold repair of e7c0c8a,
which reads hold as sign-off does and reached +0.021 ns on a copy (*Final
hold repair in sign-off's view*), came after the release and is not in it.
