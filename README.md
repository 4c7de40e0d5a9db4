# Exedra-LSH

Exedra-LSH matches 256-bit binary descriptors against a map of 1,024 stored
descriptors by locality-sensitive hashing, for an industrial robot's mapping
chip. It is built in IHP SG13G2 at 115 MHz as four placed copies of one
hash-table partition (`lsh_table`) around a top (`exedra_lsh`) that holds
the candidate merge, the descriptor store in eight SRAMs and two Hamming
units. Each partition holds two SRAMs, so the block has 16.

![Routed top](doc/images/exedra_lsh_routed.png)

The routed top of release 1.3 (commit 9d08679, record *Release 1.3*), which
is not signed off: the four partitions around the 320 um central band, whose
east-west wires fill it, and the store column on the right with its four
facing pairs of macros. The clock, reset, APB and scan pins sit on the south
edge at the south-west corner.

## State

The RTL was frozen at commit ccf2a0d, and the outline is fixed at 3,526.08 x
2,203.74 um (7.771 mm², 1.600:1), derived from the measured partition, the
320 um central band and the power ring's margin (see the specification,
*Outline*). Four changes came after the freeze, all in the top. The merge
starts the next query in a query's last merge cycle when its second pick is
free (design review row 31), and its single-cycle loop was restructured for
timing (row 32). Since d74ce04 a query's store slot is freed on a fixed hold
after its merge, and the bank queues hold what the full load brings (rows 33
to 40), because `make rate-full` failed. Since 1f0c1cf the hold's slot line
is written as a packed array (row 41), because `signoff`'s `rtl` check
failed on it. The partition's RTL and layout are unchanged throughout.

Release 1.2 stands at commit 3c260a0 and is still the released design. It is
**signed off** at both levels (record *Release 1.2*), and it misses one
target of the requirements, the rate at the full load of 16 candidates a
query (`make rate-full` 8.036, the full-load run 8.057).

Release 1.3 is one `make signoff` of commit 9d08679 from a fresh clone with
an empty `build/` folder, beside the locked limits, in 4 hours 12 minutes (record
*Release 1.3*). It meets the full-load rate in the layout's own sign-off
(`make rate-full` and every stream of `+test=full_load` 8.000), and the
partition ends in SIGNOFF PASS, but release 1.3 is **not signed off**:

* The top's `signoff` run ends in SIGNOFF FAIL on its `rtl` check alone:
  synthesis named the store slot hold's unpacked slot line so that the check
  paired its flops with the wrong stages of the RTL. The netlists pass the
  bench (`gatesim`) and the layout's other checks pass. The fix of 1f0c1cf
  passes the `rtl` check on its synthesized netlist, but has not been laid
  out.
* One own check fails: the top's clock skew across both levels is 0.702 ns
  against the requirement of 0.7 ns at the slow corner (`make
  clock-tree-report`). The final stage now balances the four partition
  clock pins on the routed layout, in its hold repair's first round
  (specification, *Clocking*). In a trial on release 1.3's routed top it left
  them 0.085 ns apart instead of 0.142 ns, with 0.676 ns of skew and hold
  +0.063 / +0.022 ns. No release has been laid out with it yet.

A second `make signoff`, of commit c5df6da (RTL of 1f0c1cf, first form of
the balance), was stopped in the top's detailed routing, whose first antenna
round did not converge over one store macro (record *Release 1.3*, *Second
run (c5df6da), stopped*). It gives no verdict.

A third `make signoff`, of commit b050efe, lays out the RTL of 1f0c1cf with
a global route that has no TopMetal1 capacity over the store macros, where
the router's tracks overstate the layer's pitch (specification, *Partition
placement*). Its detailed routing took 1 hour 34 minutes and ended clean,
and the top's `rtl` check now passes. The run is **not a release** (record
*Release 1.3*, *Third run (b050efe)*):

* The top's `signoff` run ends in SIGNOFF FAIL on its electrical check: one
  net at 3.29 ns of slew against 2.51 ns, which the global route takes round
  a store macro and which the global route stage's timing repairs changed
  after its last design repair, and the `pclk` port, which meets the test
  clock multiplexer with no buffer between. Since 38dda65,
  the global route stage buffers a clock port that meets logic and repairs
  slew and capacitance once more after its timing repairs.
* The top's clock tree report fails on 0.963 ns of skew: the final stage of
  cb407f6 balanced the four partition pins against one another and put a
  pad ahead of each, which moved the partitions' registers away from the
  top's earliest register. Since 9ae4e6f the final stage plans the balance
  on the skew across both levels; run alone on the third run's routed top
  (trial D), it took one pad out ahead of two partitions, and the clock tree
  report, flat timing and capture-mode hold then pass (skew 0.648 ns).

A fourth `make signoff`, of commit a28a3a0, brings those two changes and
times `scan_en` in `shift` at both levels (specification, *Clocks, resets and
test modes*). It is **not a release** and gives no top verdict (record
*Release 1.3*, *Fourth run (a28a3a0), stopped in the final stage*):

* The partition ends in SIGNOFF PASS (29 passed), now with `scan_en` timed
  to its 1,346 scan-enable pins in `shift` (7,214 timed endpoints, 5,868
  before). Its flat timing in `shift` reads `scan_en` setup +24.538 ns and
  hold +0.393 ns at the fast corner.
* The top routes clean (9 main iterations, four antenna rounds), and its
  global route stage buffers `pclk` and leaves no slew or capacitance
  violator in its view.
* The top's final stage stops: after the first hold round's route, two
  ruled nets of the clock tree under `clock_tap_38` have no wire. The
  route's second antenna repair takes their wires off, and two restarts with
  a second route of the open nets left them open. The top's `signoff` run, its own checks and `make
  handoff` did not run.

No release is yet signed off against every requirement, and `scan_en` has
not been timed in `shift` on a routed top. The next release is a `make
signoff` of the landed commit, once the final stage routes those two nets.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Unless a row
says otherwise, the figures are those of release 1.3 (commit 9d08679, RTL of
d74ce04, record *Release 1.3*), which is not signed off; release 1.2's
signed-off figures are in its section below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 at 8.695 ns | partition +0.038 ns; top +0.352 ns, no endpoint failing (sign-off) | `signoff` slack in *Release 1.3* (9d08679) |
| Hold, every corner, func and shift | slack >= 0 | partition +0.133 / +0.078 / +0.040 ns; top func +0.062 / +0.038 / +0.0215, shift +0.063 / +0.038 / +0.0213 ns (slow / typical / fast, sign-off) | same |
| Size | about 71,000 cells | partition 8,569 logic cells; top 52,619 synthesized cells (40,968 logic cells); 75,244 logic cells over both levels | `signoff` size in *Release 1.3* (9d08679) |
| Partition starting utilization | 52% | 52.0% on the snapped core of 913.44 x 914.76 um | `make lsh_table-check-floorplan` (8b2158d) |
| Outline | 1.6:1, never grows | 3,526.08 x 2,203.74 um (1.600), fixed; `signoff` goal on the die area passes | *Top through the clock tree*; `signoff` goals in *Release 1.3* (9d08679) |
| Plain channel between partitions | at most 60 um | 39.84 um | `make check-channels` in *Release 1.3* (9d08679) |
| Query accepted to first candidate at the merge | at most 8 cycles | 7 cycles idle and in the workload | `make latency` in *Release 1.3* (9d08679) |
| Query interval, sustained workload | at most 8 cycles | 7.760 at seed 1 (`signoff` goal) | bench `+test=workload` in *Release 1.3* (9d08679) |
| Query interval at the full load (16 candidates a query) | at most 8 cycles (`signoff` goal) | 8.000 in every stream of `+test=full_load` (`signoff` goal) and in `make rate-full`; release 1.2: 8.057 and 8.036, failing | *Release 1.3* (9d08679) |
| Testbench | every run passes | 12 of 12 runs, 16 of 16 bench items; synthesized and final netlists pass `gatesim` (24 of 24 items); `make slot-check` passes in all 12 runs, and in 13 with `+test=queue_bound` since 5ad3c3e | `signoff` bench and gatesim in *Release 1.3* (9d08679); `make slot-check` in CI |
| Coverage | 90% of lines and branches | top 100% and 99.2%, partition 100% and 100% | `signoff` coverage in *Release 1.3* (9d08679) |
| Mutants | 85% of 30, 70% of 20 | top 27 of 30 and 18 of 20; partition 27 of 30 and 19 of 20; every survivor argued in *Surviving mutants*, which also lists 24 mutants planted in the changed lines, of which 22 are caught by the bench or `make slot-check` and 2 are equivalent | `signoff` mutants in *Release 1.3* (9d08679); *Surviving mutants* |
| RTL against the final netlist | `signoff` `rtl` passes | **fails** in release 1.3 (154 registers unpaired, design review row 41); the RTL of 1f0c1cf passes on the third run's final netlist (7 of 7 items) | `signoff` rtl in *Release 1.3* (9d08679) and its *Third run* (b050efe) |
| Layout | DRC, LVS, antennas clean | partition and top: DRC 0 over the deck's 862 rules (density not checked), LVS pass (top: 185,557 instances, 67,168 nets, 476 ports), antennas and routing pass | `signoff` in *Release 1.3* (9d08679) |
| Insertion delay, skew | 5.1 ns, 0.7 ns | top 4.573 ns and **0.702 ns, failing**, across both levels at the slow corner in func and shift (0.676 ns after the final stage of cb407f6 on the same routed top, trial C in *Release 1.3*); third run (b050efe) 4.793 ns and **0.963 ns, failing**; trial D (final stage of 9ae4e6f on the third run's route) 4.479 ns and 0.648 ns, passing; 2.023 ns and 0.332 ns at the fast corner, with the capacitance scaled as sign-off scales it; partition alone 1.628 ns and 0.561 ns; trunk 3.060 ns (at most 3.3 ns) | `make clock-tree-report` in *Release 1.3* (9d08679) |
| Port register skew, clock pin slew | sign-off's bars | top passes at every corner and mode (0.206 ns for `clk` at the slow corner) | `signoff` clocks in *Release 1.3* (9d08679) |
| Clock-path slew | 0.5 ns wherever the SDC limits it | top and partition pass at every corner and mode | `make check-clock-slew` in *Release 1.3* (9d08679) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | both levels pass at every corner | `signoff` electrical in *Release 1.3* (9d08679) |
| Scan chains in the layout | by location, at most 600, APB apart, none ending on a synchronizer | routed top passes, and five broken copies fail | `tests/scan_chains/run.sh` in *Release 1.3* (9d08679) |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.078%; top 0.109% | `signoff` ir in *Release 1.3* (9d08679) |
| Power | (reported) | partition 9.81 mW; top 162.6 mW over the workload at the typical corner | `signoff` power in *Release 1.3* (9d08679) |
| TopMetal2 spacing | 5 um beside wide lines | top passes (no TopMetal2 line is wider than 5 um) | `make check-topmetal2` on the assembled GDS in *Release 1.3* (9d08679) |
| Scan shift | every chain shifts | 32 chains shift intact in the routed top's netlist: 4 x 4 partition chains of 335 or 336, 15 top chains of 584 or 585, the APB chain of 87 | `make scan-shift SCAN_LEVEL=exedra_lsh` in *Release 1.3* (9d08679) |
| Unknown control outputs after reset | none | none (four-state simulation) | `make four-state` in CI |
| Capture-mode hold | slack >= 0 | every path +0.063 / +0.021 ns (slow / fast), core to APB +0.186 / +0.058 ns, APB to core +0.402 / +0.103 ns, with the capacitance scaled as sign-off scales it | `make capture-hold` in *Release 1.3* (9d08679) |
| Flat timing, four contexts | slack >= 0 | slow func setup +0.046 ns (inside a partition, at its bucket SRAM's address); hold +0.107 ns slow and +0.022 ns fast, in func and shift alike; capacitance scaled as sign-off scales it | `make flat-timing` in *Release 1.3* (9d08679) |
| `scan_en` in shift, to every scan-enable pin | timed, slack >= 0 | partition: 1,346 of 1,346 pins, setup +24.538 ns (slow), hold +1.220 / +0.393 ns (slow / fast); fails on the constraints of 502b4a2, which held `scan_en` at 1; top not yet measured | `make flat-timing FLAT_TOP=lsh_table` on the fourth run's partition (a28a3a0), record *Release 1.3* |

## What is open

- Release 1.3 is not signed off, so no release meets every requirement.
  Release 1.2 is signed off and misses the full-load rate; release 1.3 meets
  it and fails the top's `rtl` check and the skew limit, the third run of its
  sources (b050efe) fails the skew limit, and the fourth (a28a3a0) stops in
  the top's final stage.
- The top's final stage on the fourth run's route leaves two ruled clock
  nets, `clknet_0_clock_tap_38` and `clknet_2_3_0_clock_tap_38`, without a
  wire after its first round's route, which held them as routed; a second
  route, with or without a new global route, left them open (record
  *Release 1.3*, *Fourth run*). A scratch copy shows that the route's
  second antenna repair, for a diode on another net, takes both wires off.
  Why the router then leaves them open is not known.
- `scan_en` in `shift` (0 in `func`) is timed on the routed partition, but
  not yet on a routed top: the top's flat timing and `signoff` in `shift`
  with `scan_en` free have not run. The flow's view also holds `scan_en`
  0.45 ns longer against `pclk`, for its hold at the APB flops in `shift`;
  whether that margin is needed is not measured.
- The top's clock skew across both levels: 0.702 ns against 0.7 ns in
  release 1.3, and 0.963 ns in the third run (b050efe), whose final stage
  balanced the partition pins among themselves and made them later than the
  top's earliest register by more than the partitions' own spread allows.
  Since 9ae4e6f the balance is planned on the estimated skew across both
  levels, the top's own sinks included; trial D on the third run's routed
  top read 0.648 ns, a margin of 52 ps, set by a top flop of `u_distance0`
  at 3.830 ns that the partitions cannot move. No release has run it yet.
  In release 1.3, `u_table0` and `u_table2` were 0.141 ns apart where the
  partitions' own spread of 0.561 ns left 0.139 ns. Pads added by the final
  stage have come out larger than planned (0.168 ns for 0.116 ns in trial
  C, 0.215 ns for 0.126 ns in the third run), since legalization puts them
  away from their taps; pads taken out in trial D came within 0.02 ns of
  plan. Routed on its own before the hold repair (the flow of c5df6da), the
  balance left the hold repair's route with three times the violations and
  hold at -0.047 ns; the cause was not found, and since cb407f6 it is routed
  with the first round's delay cells (record *Release 1.3*, *Partition
  clock balance after routing*).
- The `rtl` fix of 1f0c1cf (design review row 41) passes on the third
  run's final netlist, which is not a release.
- Detailed routing of the RTL of 1f0c1cf: in the stopped second run the
  first antenna round's route did not clear over `u_distance0.u_ram0`,
  where the global route had filled TopMetal1. Since b050efe the global
  route has no TopMetal1 capacity over the store macros, and the third
  run's detailed routing ended clean in 1 hour 34 minutes (main route 42
  minutes). The regions are not kept in the database, so the final stage's
  routes do not use them, and the detailed router still left TopMetal1
  wires of 30 nets over store macros (89 in release 1.3).
- Sign-off's electrical check on the flow of 38dda65: the third run
  failed it on `pclk`'s missing port buffer and one net over the slew
  limit. The global route stage now fixes both in its own view (trial E
  and the fourth run), but no final stage or sign-off has run on it.
- Margins are thin: flat setup +0.046 ns inside a partition and fast-corner
  hold +0.0215 ns at the top, in both releases. Release 1.3's routed top
  missed hold by up to 0.167 ns at the query port's ingress registers before
  the final stage put in 57 delay cells.
- Counted from the edge at the `clk` pin, the output budgets are missed: the
  `query_ready` register is reached at 4.193 ns in release 1.3 (4.321 ns in
  release 1.2), where about 3.9 ns would be needed. Sign-off counts the
  budgets from the mean arrival at the port registers, where they pass; chip
  integration must balance the neighbouring blocks' clocks to the block's
  latency (specification, *Clocking*).
- The merge's issue level one higher, a mutant planted by hand, survives
  `signoff`'s mutant draw, which runs the bench's list alone. Since 5ad3c3e
  `+test=queue_bound` in `make slot-check` catches it and fills both bank
  queues to exactly their 15 entries, so the queues' bound has no margin
  (*Surviving mutants*).
- The workload's light mixed phase reads 5.710 cycles a query against 5.526
  in release 1.2, because a query keeps its slot for the hold. It is far
  from the bound.
- The flow's stages before the final one do not time `test_mode` at 1; the
  final stage's repair reads shift and capture clocking and catches what they
  leave.
- `make signoff` and `make handoff` run the partition's repair stage again
  (about 10 minutes) unless `make handoff` is given both levels' results
  folders. Its GDS is written again each time, so the partition's own
  sign-off has to run again before the top's `levels` and `lvs` accept it;
  `make signoff` does so in one run.
- `signoff/pending` is empty: on the landed sources every check that CI runs
  passes. The top's `rtl` check and the clock tree report run only on a
  layout, in `make signoff`.

## Release 1.3

Release 1.3 stands at commit 9d08679. It is **not signed off**. Its record is
*Release 1.3* (`runs/release_1_3.rst`): one `make signoff` from a fresh clone
with an empty `build/` folder, beside the locked limits, started 2026-12-27
16:49 UTC and ended 21:01 UTC, exit status 2.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS (29 passed) | setup +0.038 ns, hold +0.040 ns (fast), DRC 0, LVS pass, IR 0.078%, 9.81 mW; layout identical byte for byte to release 1.2's |
| top `exedra_lsh` | SIGNOFF FAIL (29 passed; failed: rtl) | setup +0.352 ns, hold +0.0213 ns (fast), full-load goal 8.000, DRC 0, LVS pass, IR 0.109%, 162.6 mW |

Every own check of `make signoff` passes except the top's clock tree report
(skew 0.702 ns); `make rate-full` passes at 8.000. The final stage routed
with the clock rules on: of 3,769 clock nets only one leaf net without a
rule moved, and the trunk keeps its 0.4 um wires. `make handoff`, run in the
same clone afterwards, wrote all 24 views (MANIFEST commit `9d08679-dirty`,
since the release's `--record` had rewritten `runs/signoff.csv`); the
read-back gives the top +0.352 ns setup and +0.062 ns hold at the slow
corner, and the pin plan matches both layouts.

A second `make signoff` of release 1.3's sources, at c5df6da, started
2026-12-27 21:51 UTC from a fresh clone with an empty `build/` folder, was
stopped in the top's detailed routing (record *Release 1.3*, *Second run
(c5df6da), stopped*). Its partition again ended in SIGNOFF PASS (29 passed)
with the same layout. The top has no verdict.

A third `make signoff`, of b050efe, started 2026-12-28 02:28 UTC from a
fresh clone with an empty `build/` folder and ended 06:27 UTC, exit status 2
(record *Release 1.3*, *Third run (b050efe)*). It is not a release.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS (29 passed) | as release 1.3, layout identical byte for byte |
| top `exedra_lsh` | SIGNOFF FAIL (29 passed; failed: electrical) | setup +0.132 ns, hold +0.0222 ns (fast), `rtl` pass, full-load goal 8.000, DRC 0, LVS pass, 163.6 mW; one net over the slew limit (3.29 ns), `pclk` unbuffered |

Every own check passes except the top's clock tree report (skew 0.963 ns).
`make handoff` was not run on it.

A fourth `make signoff`, of a28a3a0, started 2026-12-28 16:40 UTC from a
fresh clone with an empty `build/` folder and stopped in the top's final
stage at 18:55 UTC, exit status 2 (record *Release 1.3*, *Fourth run
(a28a3a0), stopped in the final stage*). It is not a release.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS (29 passed) | setup +0.038 ns, hold +0.040 ns (fast), 7,214 timed endpoints with `scan_en` timed in `shift`; cell area and wire length as release 1.3's |
| top `exedra_lsh` | not run | routed clean; final stage stopped on two unrouted clock nets |

## Release 1.2

Release 1.2 stands at commit 3c260a0. It is **signed off** at both levels.
Its record is *Release 1.2* (`runs/release_1_2.rst`): one `make signoff`
from a fresh clone with an empty `build/` folder, beside the locked limits,
started 2026-12-27 02:05 UTC and ended 08:10 UTC, exit status 0.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS (29 passed) | setup +0.038 ns, hold +0.040 ns (fast), DRC 0, LVS pass, IR 0.078%, 9.83 mW |
| top `exedra_lsh` | SIGNOFF PASS (30 passed) | setup +0.349 ns, hold +0.021 ns (fast), DRC 0, LVS pass, IR 0.080%, 161.5 mW |

Every own check of `make signoff` passes. The partition's layout and the
top's route stage are identical byte for byte to release 1.1's, and the
top's final layout to that of the record *Final hold repair in sign-off's
view*. `make handoff`, run in the same clone afterwards on the release's
results, wrote all 24 views, listed in their MANIFEST with commit 3c260a0;
the read-back gives the top +0.349 ns setup and +0.093 ns hold at the slow
corner, and the pin plan matches both layouts. Open with the release: the
rate at the full load, which `make rate-full` failed at 8.036 on its RTL, and
the single-width trunk on Metal4 and Metal5 that its final stage left, routing
with the clock rules off (record *Clock rules in a new session*).

## Release 1.1

Release 1.1 stands at commit 6cc1767. It is **signed off** at both levels.
Its record is *Release 1.1* (`runs/release_1_1.rst`): one `make signoff`
from a fresh clone with an empty `build/` folder, beside the locked limits,
started 2026-12-26 20:38 UTC and ended 2026-12-27 01:42 UTC, exit status 0.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS (29 passed) | setup +0.038 ns, hold +0.040 ns (fast), DRC 0, LVS pass, IR 0.078%, 9.83 mW |
| top `exedra_lsh` | SIGNOFF PASS (30 passed) | setup +0.349 ns, hold +0.007 ns (fast), DRC 0, LVS pass, IR 0.080%, 161.5 mW |

Every own check of `make signoff` passes (scan shift and exit, scan chains,
TopMetal2, channels, clock-path slew, clock tree report at both levels,
capture-mode hold, flat timing, self-tests, latency). `make handoff`, run in
the same clone afterwards on the release's results, wrote all 24 views,
listed in their MANIFEST with commit 6cc1767; the read-back gives the top
+0.349 ns setup and +0.093 ns hold at the slow corner, and the pin plan
matches both layouts. Open with the release: the rate at the full load, which
`make rate-full` failed at 8.036 on its RTL.

## Release 1.0

Release 1.0 stands at commit ee98b9e. It is **not signed off**. Its record
is *Release 1.0* (`runs/release_1_0.rst`): one `make signoff` from a fresh
clone with no `build/` folder, started 2026-12-26 07:50 UTC and ended 11:45
UTC.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS | setup +0.038 ns, hold +0.040 ns (fast), DRC 0, IR 0.078%, 9.83 mW |
| top `exedra_lsh` | SIGNOFF OPEN (slack, record) | setup -0.129 ns (19 endpoints), hold -0.046 ns (fast, 12 endpoints), DRC 0, LVS pass, IR 0.078%, 161.4 mW |

`make handoff`, run in the same clone afterwards, wrote all 24 hand-off
views in 20 minutes, listed in their MANIFEST with commit ee98b9e; the
read-back gives the top -0.129 ns setup and +0.004 ns hold at the slow
corner, and the pin plan matches both layouts.

Own checks: scan shift, scan exit, scan chains, TopMetal2, channels,
clock-path slew, the layout and timing scripts' self-tests and latency
pass; the clock tree report (both levels), capture-mode hold and flat
timing fail, with the figures above.

## Using the repository

The tools are the ones installed on this machine: OpenROAD-flow-scripts with
the ihp-sg13g2 platform, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, KLayout, rumur (Debian package) and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff` lock, design, bench, mutants and coverage on both levels, the latency check, the four-state reset check, the store slot checker, the self-test of the layout checks, the partition through placement with its placement and floorplan checks, and `signoff --early` on both levels |
| `make latency` | the latency check at the merge input registers |
| `make rate-full` | the rate test at 16 candidates a query, outside the bench's list; it passes since d74ce04 and runs among `make signoff`'s own checks |
| `make slot-check` | every bench run, and then `+test=queue_bound`, which fills both bank queues to their depth, with a checker beside it that asserts the store slot rules (no slot freed before both distance units and the selection are done with it, the exact release at the full load, the bank queue bound) |
| `make rate-trace` | a bench run (`RATE_ARGS`, the workload at seed 1 by default) with each query's acceptance, merge cycles, bank reads and record, and the merge's busy cycles in each measuring window |
| `make lsh_table-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco` | the partition flow up to a stage, and its post-route repair |
| `make exedra_lsh-place`, `-cts`, `-grt`, `-route`, `-final` | the top flow up to a stage; the final stage balances the four partition clock pins and repairs the last hold misses by delay cells on the routed layout, in up to three rounds; detailed routing runs on 12 threads (`EXEDRA_LSH_ROUTE_CORES`, `EXEDRA_LSH_ROUTE_CPUS`), every other stage on 8 (`NUM_CORES`, `EXEDRA_LSH_CPUS`), each count fixed so that a run repeats |
| `make exedra_lsh-top-gds` | the top's GDS with empty partition and store macro cells, beside the assembled GDS (`6_final.gds`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, listed with their sizes, commit and run in `MANIFEST`: GDS (the top's own and the assembled one), LEF abstracts, Liberty and SPEF at the slow, typical and fast corners, netlists and SDC for `func` and `shift`. It rebuilds this checkout's routed levels first, or reads the results folders given as `HANDOFF_PARTITION=` and `HANDOFF_TOP=` as they stand |
| `make pin-plan` | regenerates the pin plan (`doc/pin_plan.rst`) from both routed layouts. `make pin-plan-check`, which `make handoff` runs, fails when the committed one differs |
| `make model` | the Murphi models of the walker pipeline and the APB handshake (outside CI) |
| `make signoff` | every level to GDS, a whole `signoff` run of each, and the project's own checks: scan shift, leaving test mode after a scan load, scan chains, TopMetal2 spacing, channels, clock-path slew, insertion delay and skew, capture-mode hold, flat timing of the top and of the partition alone (which also fails where `scan_en` is not timed in `shift`), latency, `make rate-full` and `make slot-check`. The partition's `signoff` run goes beside the top's flow and the own checks beside the top's `signoff` run, on cores 12 to 14 (`SIGNOFF_SIDE_CPUS`); the top's `signoff` run takes cores 0 to 11 (`SIGNOFF_TOP_CPUS`). Both `signoff` runs take `--record` and write their figures to `runs/signoff.csv`, which a release commits (`SIGNOFF_RECORD=` leaves it out). `make signoff-partition`, `signoff-top` and `signoff-checks` run one part |
| `make scan-shift`, `scan-exit`, `four-state`, `check-channels`, `check-clock-slew`, `clock-tree-report`, `capture-hold`, `flat-timing` | one of the project's own checks, with its inputs as make variables |

CI runs `.ci/run`, which calls `make test`. Results go to `build/`, which a
fresh checkout creates. The flow's results are redone when the content of
their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench and its reference model; the Murphi models |
| `constraints/` | SDC for both levels, with the modes `func` and `shift` |
| `flow/` | flow settings and Tcl hooks for floorplan, pins, power grid, scan and clock tree |
| `signoff/` | `signoff` configuration, the locked limits and the open items (`pending`) |
| `designs/` | the design descriptions that `signoff` reads |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, pin plan, design review |
| `runs/` | the runs table and a record of each deciding run; `runs/trials` holds the patches of design changes that were tried in simulation and not adopted |
