Release 1.2
===========

Release 1.2 is the whole ``make signoff`` run of commit 3c260a0, from a
fresh clone with an empty ``build/`` folder, placed beside the folder of
the locked limits so that ``signoff``'s ``lock`` check compares them, with
the target's fixed core sets as in *Release 1.1*. Against release 1.1 it
adds the final stage's hold repair in sign-off's view (e7c0c8a, record
*Final hold repair in sign-off's view*) and records only. The RTL is that of
983422b.

Started 2026-12-27 02:05:56 UTC; ended 08:10:38 UTC (6 hours
5 minutes); ``make signoff`` exited with status 0.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
   * - Partition flow, synthesis to GDS
     - 02:06
     - 02:21
   * - Partition post-route repair and views
     - 02:21
     - 02:33
   * - Partition ``signoff`` run, beside the top's flow
     - 02:33
     - 02:58
   * - Top flow, synthesis to global route
     - 02:33
     - 03:09
   * - Top detailed routing (12 threads)
     - 03:09
     - 05:31
   * - Top final stage, with its hold repair (8 threads)
     - 05:31
     - 06:25
   * - Top GDS, then the own checks beside the top's ``signoff`` run
     - 06:26
     - 07:25
   * - Top ``signoff`` run
     - 06:34
     - 08:10

Detailed routing took 2 hours 22 minutes, against 1 hour 50 minutes in
release 1.1, while RTL simulations and a CI run went on cores 12 to 14
beside it. Its result is the same: the top's ``5_2_route.odb`` is identical
byte for byte to release 1.1's, and so is the partition's repaired
``6_final.odb``.

The final stage put in 8 delay cells and routed 16 nets again. Its
``6_final.def`` and ``6_final.v`` are identical to those of the copy in
*Final hold repair in sign-off's view*, which ran the same stage on 3
threads, so that record's figures hold for this layout. The stage's last
readings::

    hold_eco: repaired: slow: setup 0.349 ns, hold 0.097 ns (flow view)
    hold_eco: repaired: fast: setup 3.338 ns, hold 0.022 ns (flow view)
    hold_eco: repaired: fast: hold 0.0215 ns (sign-off's view, func)
    hold_eco: repaired: fast: hold 0.0209 ns (sign-off's view, shift)

Partition
---------

``signoff run --record signoff/lsh_table.toml``: **SIGNOFF PASS** (29
passed; not applicable: frozen, rebuilt, levels, faults, record), from
02:33 to 02:58. The figures are release 1.1's, since the layout is the
same: setup +0.038 ns at the slow corner; hold +0.133 / +0.078 / +0.040 ns
at the slow, typical and fast corners in ``func`` and ``shift``; 8,569
logic cells; DRC 0; IR drop 0.078%; 9.83 mW. Its report differs from
release 1.1's only in run times and in the GDS's checksum, which holds the
date of writing.

Top
---

``signoff run --record signoff/exedra_lsh.toml``: **SIGNOFF PASS** (30
passed; not applicable: frozen, rebuilt, faults, record). The top is signed
off.

* **slack: pass.** Setup +0.349 ns at the slow corner in ``func`` (44,824
  timed endpoints); hold +0.093 / +0.065 / +0.0215 ns at the slow, typical
  and fast corners in ``func`` and +0.093 / +0.064 / +0.0209 ns in
  ``shift``, against +0.0074 / +0.0068 ns at the fast corner in release
  1.1. The worst fast hold is now the input port ``query_desc[254]`` into
  ``u_ingress.ingress_desc[254]``.
* **drc: pass**, 0 violations over the deck's 862 rules, in 96 minutes,
  with the partitions and store macros as black boxes and density not
  checked. The own checks and the hand-off ran on cores 12 to 14 beside it.
* **lvs: pass**, 185,318 instances, 67,278 nets and 476 ports compared, no
  open or short; **levels: pass**, from the partition's SIGNOFF PASS of this
  run.
* **lock: pass**, 0 of the 2 locked files missing or changed.
* **Other checks: pass.** Clocks (port register skew 0.156 ns for ``clk``
  and 0.202 ns for ``pclk`` at the slow corner in ``func``, 0.192 ns in
  ``shift``), electrical at every corner, IR drop 0.080% (VSS) and 0.065%
  (VDD), power 161.5 mW over the workload, bench (16 items), gatesim (24
  items), coverage, mutants, equivalence, crossings, structure, SDC,
  exceptions, routing (0 violations), antenna, goals (query interval 7.762
  cycles, die area 7,770,564 um²).
* **record: not applicable** in a run with ``--record``; it wrote the top's
  21 figures to ``runs/signoff.csv``.

Own checks
----------

Run by ``make signoff-checks`` with the scripts of 3c260a0; every one
passes (no ``signoff: failed`` line).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``, partition and top; ``scan-shift-selftest``
     - pass; the top's 32 chains shift intact and capture; the self-test's
       broken chains fail as they must
   * - ``make scan-exit``
     - pass (the runs without a reset that fail, seeds 5, 8 and 10, are the
       cases that must)
   * - ``tests/scan_chains/run.sh`` on the routed top
     - pass, and its five broken copies fail
   * - ``make check-topmetal2``, ``check-channels``
     - pass; widest plain channel 39.84 um
   * - ``make check-clock-slew``, partition and top
     - pass at every corner and mode
   * - ``make checks-selftest-layout``, ``timing-scripts-selftest``
     - pass
   * - ``make clock-tree-report``, partition
     - pass: 1.628 ns insertion and 0.561 ns skew at the slow corner
   * - ``make clock-tree-report``, top
     - pass: 4.535 ns insertion and 0.639 ns skew at the slow corner in
       ``func`` and ``shift``, trunk 3.023 ns, ``query_ready`` register
       4.321 ns (no target); 2.917 / 0.419 ns typical, 2.034 / 0.308 ns
       fast (0.326 ns in ``shift``)
   * - ``make capture-hold``
     - pass: every path +0.093 ns (slow) and +0.021 ns (fast); core to APB
       +0.257 / +0.062 ns, APB to core +0.390 / +0.129 ns
   * - ``make flat-timing``
     - pass: slow ``func`` setup +0.046 ns; hold +0.097 ns (slow) and
       +0.022 ns (fast) in ``func`` and ``shift``
   * - ``make latency``
     - pass: 7 cycles idle and in the workload

Against release 1.1, capture-mode hold at the fast corner rose from +0.007
to +0.021 ns and flat hold from +0.021 to +0.022 ns; the clock tree's
figures at the slow corner are unchanged.

Not part of ``make signoff``: ``make rate-full``, the rate test at 16
candidates a query, fails at 8.036 cycles on the same RTL (``signoff/pending``,
*Query interval at the rate bound*).

Hand-off views
--------------

``make handoff`` was then run in the same clone (2026-12-27 07:26 to 07:37
UTC, on cores 12 to 14 while the top's DRC went on), reading both levels'
results as the release run left them, so the partition's repair stage did
not run again. All 24 views were written and listed in the MANIFEST with
commit 3c260a0. The read-back of the written netlists, SPEF and SDC gives
the partition +0.038 ns setup and +0.133 ns hold and the top +0.349 ns
setup and +0.093 ns hold at the slow corner in ``func``; the assembled GDS
check passes, and ``make pin-plan-check`` finds the committed pin plan
equal to both routed layouts. The top's clock latency at its port
registers is 3.928 / 2.524 / 1.748 ns for ``clk`` and 0.598 / 0.386 /
0.267 ns for ``pclk`` at the slow, typical and fast corners (3.927 ns for
``clk`` at the slow corner in release 1.1).

Verdict
-------

Release 1.2 is **signed off** at both levels: SIGNOFF PASS for the
partition and for the top, from one ``make signoff`` in a fresh clone, and
every own check of ``make signoff`` passes. The top's fast-corner hold at
sign-off is +0.021 ns, up from +0.007 ns in release 1.1. Thin margins
remain: flat setup +0.046 ns inside a partition and 0.639 ns of skew
against 0.7 ns. ``make rate-full`` still fails at 8.036 cycles.
