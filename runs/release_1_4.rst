Release 1.4
===========

Release 1.4 changes the top's clear tracking, so that a clear started by an
enable counts as done only on the tables' answer to its own ``cfg_clear``
pulse (14a5634), adds ``+test=clear_restart`` to the testbench, run by
``make slot-check`` (6c3019a, d74b9df), and removes the global route hook's
delay cells one at a time (a129fd1). The partition's sources are unchanged.
Its ``make signoff`` began at 14a5634 in a fresh clone with an empty
``build/`` folder, beside the locked limits, and stopped when the top's
global route stage crashed. The same clone, moved on to a129fd1, ran ``make
signoff`` again. Only stages whose inputs changed ran again, so the
partition and the top's synthesis to clock tree are those of the first run,
built from the same RTL, constraints and hooks. During that run's detailed
routing the clone was moved on to d74b9df, which changes only the bench's
list, ``designs/exedra_lsh.json`` and the slot check's list, none of them an
input of the flow, before the top's ``signoff`` run and the own checks read
them.

The defect
----------

The register file took the running clear's ``stat_clearing`` as the tables'
answer to a new pulse. A table samples ``cfg_clear`` one edge after the
register file raises it and starts its clear an edge later, so for two
cycles ``stat_clearing`` still shows the clear that was running. When that
clear ended in those two cycles, ``clear_done`` rose, ``query_ready`` was 1
for one cycle while STATUS.clearing was 1, and then stayed low for 513
cycles until the new clear ended. ``clearing_seen_q`` is now held at 0 in
the cycle of ``start_clear`` and the two cycles after it.

``+test=clear_restart +seed=11`` sweeps the start of the enable in quarter
``clk`` cycles from 500 to 520 cycles after the start of a running clear,
81 enables for each of three kinds of running clear (after ``rst_n`` with a
BITPOS write and then CTRL = 0x1, after ``rst_n`` with CTRL = 0x3 as the
enable, and after CTRL = 0x3 with CTRL = 0x0 and an owed clear). Run through
``tests/slots/run.sh`` with the register file of c32fd3e swapped in, it
fails with 12 errors, four in each kind::

    BENCH ERROR at 310568.944 ns (cycle 35714): clear_restart: CTRL = 0x1 started 508.25 clk cycles after the running clear, query_ready high 7.5 cycles later, inside the clear it starts

With the register file of 14a5634 it passes, and so do ``+test=config`` and
``+test=core_reset``. As a thirteenth entry of the bench's list it made
``signoff``'s ``design`` check fail in a landing check of a129fd1, since the
bench may have twelve runs at most::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)

It runs in ``make slot-check`` beside ``+test=queue_bound`` since d74b9df,
so ``signoff``'s bench, coverage, mutants and gate-level runs do not include
it.

First run (14a5634), stopped
----------------------------

Started 2026-12-29 18:38 UTC. The partition's flow and repair ran in
16 minutes, and its ``signoff`` run ended in SIGNOFF PASS (29 passed), with
the figures of release 1.3; its ``--record`` left ``runs/signoff.csv``
unchanged. The top's flow reached global routing at 19:12, and its hook
crashed at 19:24::

    post_global_route: after design repair: setup -0.850 ns (TNS -17.0), hold -0.435 ns slow, -0.233 ns fast
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin
     6# rsz::Resizer::removeBuffers(...) in /usr/local/bin/openroad.bin

The hook removes the stage's delay cells that lie on paths within 0.4 ns of
setup before its own setup and hold repair, in one ``remove_buffers`` call.
Three copies of the top's work folder ran the stage again with the hook
changed:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Hook
     - Threads
     - Result
   * - removal inside ``global_route -start_incremental`` and
       ``-end_incremental``
     - 8
     - the same crash
   * - each cell in a call of its own
     - 4
     - 147 cells removed, no crash; the stage's figures before the removal
       are those of the crashed run, and the hook ended at setup
       +0.363 ns, hold +0.068 / +0.027 ns (slow / fast, flow view)
   * - no removal
     - 3
     - stopped before the hook ran

The cause inside the router was not found. The hook of a129fd1 removes the
cells one at a time. The stage's own run of the release repeats the
figures above on 8 threads.

Second run (a129fd1, then d74b9df), the release
-----------------------------------------------

``make signoff`` in the same clone, from 2026-12-29 20:17 to 23:09 UTC,
exit status 0. The partition's stages and the top's up to the clock tree
were not run again, because their inputs had not changed; the top restarted
at global routing, since its routing hook had. The clone was moved on to
d74b9df during the top's detailed routing (above).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Partition ``signoff`` run
     - SIGNOFF PASS (29 passed); setup +0.038 ns, hold +0.040 ns (fast),
       as in release 1.3
   * - Top global route stage (8 threads)
     - no overflow; the hook ended at setup +0.363 ns, hold +0.068 /
       +0.027 ns (flow view), the figures of the 4-thread trial
   * - Top detailed routing (12 threads)
     - 0 violations, about 20:45 to 21:40 UTC, then the antenna repair's
       routes
   * - Top final stage (8 threads)
     - one pad taken out ahead of ``u_table1`` (estimated skew 0.711 to
       0.643 ns) and 15 delay cells in one round; sign-off's view then
       reads hold +0.0646 / +0.0232 ns (slow / fast) in ``func``
   * - Top ``signoff`` run (12 threads)
     - SIGNOFF PASS (30 passed)
   * - Own checks (3 threads)
     - every one passes

Both levels' verdict lines::

    SIGNOFF PASS lsh_table: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS exedra_lsh: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks, in the log:

* Clock tree report, top at the slow corner: insertion delay 4.546 ns,
  skew 0.643 ns, trunk 3.034 ns, ``query_ready`` register 4.233 ns; fast
  corner 2.055 / 0.355 ns. Partition alone 1.628 / 0.561 ns.
* Capture-mode hold: every path +0.066 / +0.023 ns (slow / fast).
* Flat timing of the top: slow ``func`` setup +0.046 ns, hold +0.112 /
  +0.023 ns (slow / fast); ``scan_en`` to all 14,474 scan-enable pins,
  setup +17.439 / +25.232 ns, hold +1.017 / +0.402 ns.
* Scan shift at both levels (chains of 335 or 336, 584 or 585, and 87),
  scan exit, scan chains, TopMetal2, channels (39.84 um), clock-path slew,
  the self-tests, latency, ``make rate-full`` and ``make slot-check`` (14
  runs, ``+test=clear_restart`` among them).

Not done in this run's record: ``make handoff`` and the ``signoff
--release`` runs, and the count of TopMetal1 wires over the store macros.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (top, sign-off or own check)
     - Release 1.3 (3ab9305)
     - Release 1.4 (d74b9df)
   * - setup, slow / fast, ns
     - +0.461 / +3.236
     - +0.391 / +3.301
   * - hold, slow / typical / fast, ``func``, ns
     - +0.1216 / +0.0659 / +0.0247
     - +0.0646 / +0.0485 / +0.0232
   * - ``shift`` setup, slow, ns
     - +14.210
     - +17.490
   * - synthesized cells, registers
     - 52,352, 8,852
     - 52,415, 8,853
   * - IR drop, power
     - 0.070%, 163.6 mW
     - 0.114%, 163.0 mW
   * - insertion delay, skew, trunk, slow, ns
     - 4.469, 0.643, 2.956
     - 4.546, 0.643, 3.034
   * - flat setup, flat hold slow / fast, ns
     - +0.046, +0.122 / +0.025
     - +0.046, +0.112 / +0.023
   * - coverage, mutants
     - 100% / 99.2%, 27 of 30 and 18 of 20
     - 100% / 99.2%, 27 of 30 and 18 of 20
