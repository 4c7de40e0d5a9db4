Release 1.6
===========

Release 1.6 stands at commit 53e88f1. It legalizes the top's clock trunk
cells before the clock tree is built, stops the flow of either level after the tree when a signal input is
on no net or a register clock pin has no clock, and repairs antennas on the
routed top within 10% of the limit. The RTL, constraints, floorplans and the
partition's flow are those of release 1.5, and the partition's layout is
identical to it, byte for byte in ``6_final.odb``.

The fault
---------

In release 1.5's run (record *Release 1.5*) the top's final stage stopped
with STA-2204 in ``hold_eco.tcl``, on ``get_property`` of the clocks of a
register clock pin that had none. Two request-store flops had no clock::

    u_request_store.g_entry[4].desc_q[1]$_DFF_P_/CLK   (sg13g2_sdfrbpq_1)
    u_request_store.g_entry[4].desc_q[87]$_DFF_P_/CLK  (sg13g2_sdfrbpq_1)

Their clock comes from the clock gate copy
``u_request_store.g_entry[4].u_desc_gate.u_cell_tile_7,-1``, whose ``CLK``
input was on no net from the clock tree stage (``4_1_cts.odb``) on. The trunk
hook placed every copy of a clock gate, unlegalized, at the mean position of
the copy's registers in its tile. The copies of entries 0 and 4 in tile 7,-1
each drive their own entry's ``desc_q[1]`` and ``desc_q[87]``, which have
the same mean position, so both copies stood on one point, and
``clock_tree_synthesis`` connected only one of the two clock pins on that
point, without a warning. Slot 4 of the request store would never have
loaded descriptor bits 1 and 87.

The mend
--------

The trunk hook (``flow/exedra_lsh/clock_trunk.tcl``) now runs
``detailed_placement`` after it has placed the trunk, the taps, the gate
copies and the enables' buffers, and before the tree is built. On legal
sites no two cells overlap, so no two clock pins share a point. The only
cells that the flow adds by script before a tree are the top's trunk
cells, gate copies and enable buffers; the partition's tree is the flow's
own.

``flow/connections.tcl`` fails when any signal input of any instance,
standard cell or hardened block, is on no net, or when a register clock pin
(``all_registers -clock_pins``) has no clock. Both levels run it right after
the tree and again at the end of the post-tree hook, and a fault stops the
flow there. On the top's ``4_1_cts.odb`` of release 1.5's run (0aa893f) it
fails with the three faults::

    probe: 145091 signal inputs and 8865 register clock pins read, 3 faults
    probe: u_request_store.g_entry\[4\].u_desc_gate.u_cell_tile_7,-1/CLK (sg13g2_slgcp_1) is on no net
    probe: register clock pin u_request_store.g_entry[4].desc_q[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1) has no clock
    probe: register clock pin u_request_store.g_entry[4].desc_q[87]$_DFF_P_/CLK (sg13g2_sdfrbpq_1) has no clock
    CONNECTIONS FAIL

On the partition's ``4_1_cts.odb`` of that run it passes (27,374 signal
inputs, 1,345 register clock pins). ``make checks-selftest`` has seven cases
for it on the small clock tree of the clock-slew cases: the tree as built
passes, and it fails with the clock gate's ``CLK``, a register's ``CLK`` or a
register's ``D`` taken off its net, with no clock defined, and with no
database.

The antennas
------------

The strict antenna check of release 1.5's routed top found two gates of one
net, ``g_stream[0].u_cand_queue.second_id[0]`` (``_55991_/A1`` and
``g_stream[0].u_cand_queue.second_q[5]$_DFF_PN0_/SCD``), at 202.88 and
201.57 against 200. The router's checker, which reads the LEF's antenna
areas, read their cumulative Metal3 ratios as 199.41 and 199.12 (``check_antennas
-net ... -verbose`` on that ``5_route.odb``). A route-stage hook
(``flow/exedra_lsh/antenna_margin.tcl``) runs ``repair_antennas
-ratio_margin 10`` after the router's own antenna rounds and routes again,
while it repairs a net and for at most five rounds, and the final stage's
repair uses the same margin.

The hook takes the count that ``repair_antennas`` returns as the diodes of
that call. OpenROAD returns the count of the whole session
(``GlobalRouter::repairAntennas`` returns ``total_diodes_count_``), so once the
router's own rounds have inserted a diode the hook runs all five rounds,
each with a detailed route that changes nothing. The final stage's loop
(``route_and_repair_antennas`` in ``flow/eco_steps.tcl``) reads it the same
way. The flow was run as it stands; the README lists this as open.

First run (7827447), stopped
----------------------------

``make signoff`` of 7827447 from a fresh clone with an empty ``build/``
folder, beside the locked limits, started 2026-12-31 06:19 UTC, and was
stopped with the machine at about 10:40 UTC, in the top's final stage.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Partition flow and repair
     - ``6_final.odb`` identical, byte for byte, to release 1.5's
   * - Partition ``signoff`` run
     - SIGNOFF PASS (29 passed), with release 1.5's figures
   * - Top placement
     - ``3_place.odb`` identical, byte for byte, to release 1.5's
   * - Top clock tree stage
     - the connection check passed after the tree and after its repair (144,995 signal
       inputs, 8,865 register clock pins, 0 faults); the repair ended at
       setup -0.420 ns (flow view; release 1.5 -0.006 ns), worst at
       ``u_distance1.issue_id[5]``
   * - Top global route stage and hook
     - no overflow; the hook ended at setup +0.347 ns, hold +0.201 /
       +0.100 ns (slow / fast, flow view)
   * - Top detailed routing
     - 0 violations; the router's antenna rounds inserted 261, 49 and 1
       diodes and then found no violation; the margin hook ran five rounds
       that found no net within 10% of a limit
   * - Top final stage
     - routed: setup +0.428 ns, hold -0.244 / -0.164 ns (slow / fast, at
       ``u_distance1.u_ram1`` ``A_DIN[20]``); after the first round of 17
       delay cells, with one pad taken out ahead of a partition, hold
       -0.012 / -0.074 ns; stopped in the second round

The run (53e88f1), the release
------------------------------

``make signoff`` of 53e88f1, which adds only the connection check's
self-test cases to 7827447, from a fresh clone with an empty ``build/``
folder, beside the locked limits, on a machine with 15 cores and 47 GB,
started 2026-12-31 22:23 UTC and ended 2027-01-01 05:04 UTC, exit status 0.

.. list-table::
   :header-rows: 1

   * - Part
     - From, UTC
     - To, UTC
     - Result
   * - Partition flow, synthesis to GDS
     - 22:23
     - 22:38
     - 703 + 236 diodes, as in release 1.5
   * - Partition repair and views
     - 22:38
     - 22:55
     - cell area 202,728 um², as in release 1.5
   * - Partition ``signoff`` run, beside the top's flow
     - 22:55
     - 23:26
     - SIGNOFF PASS (29 passed); setup +0.077 ns, hold +0.163 / +0.097 /
       +0.053 ns (slow / typical / fast), IR 0.078%, 9.80 mW, as in
       release 1.5
   * - Top flow, synthesis to global route
     - 22:55
     - 23:38
     - clock tree stage: the trunk's legalization moved cells at most
       218 um; the connection check passed after the tree (143,215 signal
       inputs, 8,865 register clock pins, 0 faults) and after its repair
       (144,995 signal inputs); global route hook: no overflow, setup
       +0.347 ns, hold +0.201 / +0.100 ns (slow / fast, flow view)
   * - Top detailed routing (12 threads)
     - 23:38
     - 02:37
     - 0 violations; the router's antenna rounds inserted 261, 49 and 1
       diodes, then found no violation; the margin hook then ran five
       rounds that found no net within 10% of a limit, in 3,318 s of the
       stage's 2 h 59 min
   * - Top final stage (8 threads)
     - 02:37
     - 03:33
     - routed: setup +0.428 ns, hold -0.244 / -0.164 ns (slow / fast,
       sign-off's view, at ``u_distance1.u_ram1`` ``A_DIN[20]``), estimated
       skew 0.753 ns; round 1: 17 delay cells and the pad
       ``clock_partition_u_table1_balance1_13`` taken out ahead of
       ``u_table1`` (estimated skew 0.629 ns), hold -0.0123 / -0.0743 ns;
       round 2: 2 delay cells, hold +0.0887 / +0.0205 ns in ``func`` and
       +0.0899 / +0.0205 ns in ``shift``; no saved clock wire was written
       back
   * - Top ``signoff`` run (12 threads)
     - 03:34
     - 05:01
     - SIGNOFF PASS (30 passed); DRC took 5,310 s
   * - Own checks (3 threads)
     - 03:34
     - 05:04
     - every one passes; the strict antenna check of the top took 2,093 s in KLayout

Both levels' verdict lines::

    SIGNOFF PASS lsh_table: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS exedra_lsh: 30 passed; not applicable: frozen, rebuilt, faults, record

Top figures from ``signoff``: setup +0.428 / +2.382 / +3.295 ns and hold
+0.0887 / +0.0561 / +0.0205 ns in ``func`` (slow / typical / fast), ``shift``
setup +17.138 ns, 54,073 timed endpoints, port register skew at most
0.242 ns, IR 0.071%, 161.5 mW, 52,415 synthesized cells, coverage 100% and
99.2%, mutants 27 of 30 and 18 of 20.

Own checks, in the log:

* Strict antenna check: 0 markers in 31 categories on the top's final GDS
  (``ANTENNA PASS exedra_lsh``) and on the partition's (``ANTENNA PASS
  lsh_table``).
* Clock tree report, top at the slow corner: insertion delay 4.442 ns,
  skew 0.629 ns, trunk 2.869 ns, ``query_ready`` register 4.276 ns; fast
  corner 1.998 / 0.337 ns. Partition alone 1.671 / 0.589 ns, against its
  share of 1.7 ns.
* Capture-mode hold: every path +0.090 / +0.020 ns (slow / fast).
* Flat timing of the top: slow ``func`` setup +0.082 ns, at a bucket SRAM's
  address inside each partition, hold +0.109 / +0.020 ns (slow / fast);
  ``scan_en`` to all 14,474 scan-enable pins, setup +17.117 / +25.161 ns,
  hold +1.098 / +0.425 ns. Partition alone: setup +0.077 ns, ``scan_en`` to
  1,346 of 1,346 pins.
* Scan shift at both levels, scan exit, scan chains, TopMetal2, channels
  (39.84 um), clock-path slew, the self-tests, latency (7 cycles), ``make
  rate-full`` (8.000) and ``make slot-check`` (14 runs).

The top's ``signoff`` process and KLayout of the strict antenna check ran
side by side, with at most 16 GB of the machine's 47 GB in use when read
during DRC; no process was ended for want of memory. Not done in this
run's record: ``make handoff``, the ``signoff --release`` runs, and the count
of TopMetal1 wires over the store macros.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (top, sign-off or own check)
     - Release 1.4 (d74b9df)
     - Release 1.6 (53e88f1)
   * - setup, slow / fast, ns
     - +0.391 / +3.301
     - +0.428 / +3.295
   * - hold, slow / typical / fast, ``func``, ns
     - +0.0646 / +0.0485 / +0.0232
     - +0.0887 / +0.0561 / +0.0205
   * - ``shift`` setup, slow, ns
     - +17.490
     - +17.138
   * - synthesized cells, registers
     - 52,415, 8,853
     - 52,415, 8,853
   * - IR drop, power
     - 0.114%, 163.0 mW
     - 0.071%, 161.5 mW
   * - insertion delay, skew, trunk, slow, ns
     - 4.546, 0.643, 3.034
     - 4.442, 0.629, 2.869
   * - ``query_ready`` register, slow, ns
     - 4.233
     - 4.276
   * - flat setup, flat hold slow / fast, ns
     - +0.046, +0.112 / +0.023
     - +0.082, +0.109 / +0.020
   * - strict antenna check of the top's final GDS
     - four nets over 200, up to 316
     - 0 markers
   * - partition setup, hold fast, ns
     - +0.038, +0.040
     - +0.077, +0.053
