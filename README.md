# Exedra-LSH

Exedra-LSH matches 256-bit binary descriptors against a map of 1,024 stored
descriptors by locality-sensitive hashing, for an industrial robot's mapping
chip. It is built in IHP SG13G2 at 115 MHz as four placed copies of one
hash-table partition (`lsh_table`) around a top (`exedra_lsh`) that holds
the candidate merge, the descriptor store in eight SRAMs and two Hamming
units. Each partition holds two SRAMs, so the block has 16.

![Routed top](doc/images/exedra_lsh_routed.png)

The routed top of release 1.6 (commit 53e88f1, record *Release 1.6*):
the four partitions around the 320 um central band, whose east-west wires
fill it, and the store column on the right with its four facing pairs of
macros. The clock, reset, APB and scan pins sit on the south edge at the
south-west corner. Written by `make exedra_lsh-image
EXEDRA_LSH_STAGE=6_final`.

## State

The RTL was frozen at commit ccf2a0d, and the outline is fixed at 3,526.08 x
2,203.74 um (7.771 mm², 1.600:1), derived from the measured partition, the
320 um central band and the power ring's margin (see the specification,
*Outline*). Five RTL changes came after the freeze, all in the top. The merge
starts the next query in a query's last merge cycle when its second pick is
free (design review row 31), and its single-cycle loop was restructured for
timing (row 32). Since d74ce04 a query's store slot is freed on a fixed hold
after its merge, and the bank queues hold what the full load brings (rows 33
to 40), because `make rate-full` failed. Since 1f0c1cf the hold's slot line
is written as a packed array (row 41), because `signoff`'s `rtl` check
failed on it. Since 14a5634 a clear started by an enable counts as done only
on the tables' answer to its own pulse, because an enable in the last cycles
of a running clear raised `query_ready` for one cycle inside the clear that
it started (`+test=clear_restart`).

Since fd3f8f8 both levels place antenna diodes across the edges of their
hardened blocks (`flow/block_diodes.tcl`), and `make signoff` runs a strict
antenna check (`make check-antenna`) on both levels' final GDS. Read with
the partitions' and memories' own metal, release 1.4's top GDS has four
nets over the antenna limit of 200, at partition inputs (316 on Metal3 at
`u_table2/req_desc[116]`), which `signoff` does not see. The partition's
RTL is unchanged throughout; its layout changed only by the diodes.

Since 7827447 the top's clock trunk hook legalizes its cells before the
clock tree is built, so that no two clock pins share a point, and both
levels stop their flow after the tree when a signal input is on no net or
a register clock pin has no clock (`flow/connections.tcl`). The top's
route stage and final stage also repair antennas on every net within 10%
of the limit.

Release 1.6 (53e88f1) is **signed off** at both levels: one `make signoff`
from a fresh clone ends in SIGNOFF PASS for the partition and the top, with
every own check passing, the strict antenna check of both levels' final GDS
among them (record *Release 1.6*). Its sources differ from release 1.5's
only in the flow scripts above, their tests and the documents.

Release 1.5 (fd3f8f8) is not signed off: its top's final stage stopped on
two request-store flops that the clock tree had left unclocked (records
*Release 1.5* and *Release 1.6*). Release 1.4 (d74b9df) has the antenna faults above.

Release 1.3 (3ab9305) has the clear tracking fault above. Release 1.2
(3c260a0) misses the rate at the full load.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Unless a row
says otherwise, the figures are those of release 1.6 (commit 53e88f1,
record *Release 1.6*); earlier releases' figures are in their sections
below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 at 8.695 ns | partition +0.077 ns; top +0.428 ns, no endpoint failing (sign-off) | `signoff` slack in *Release 1.6* (53e88f1) |
| Hold, every corner, func and shift | slack >= 0 | partition +0.163 / +0.097 / +0.053 ns; top func +0.0887 / +0.0561 / +0.0205, shift +0.0899 / +0.0564 / +0.0205 ns (slow / typical / fast, sign-off) | same |
| Size | about 71,000 cells | partition 8,569 logic cells; top 52,415 synthesized cells (40,842 logic cells); 75,118 logic cells over both levels | `signoff` size in *Release 1.6* (53e88f1) |
| Partition starting utilization | 52% | 52.0% on the snapped core of 913.44 x 914.76 um | `make lsh_table-check-floorplan` (8b2158d) |
| Outline | 1.6:1, never grows | 3,526.08 x 2,203.74 um (1.600), fixed; `signoff` goal on the die area passes | *Top through the clock tree*; `signoff` goals in *Release 1.6* (53e88f1) |
| Plain channel between partitions | at most 60 um | 39.84 um | `make check-channels` in *Release 1.6* (53e88f1) |
| Query accepted to first candidate at the merge | at most 8 cycles | 7 cycles idle and in the workload | `make latency` in *Release 1.6* (53e88f1) |
| Query interval, sustained workload | at most 8 cycles | 7.760 at seed 1 (`signoff` goal) | bench `+test=workload` in *Release 1.6* (53e88f1) |
| Query interval at the full load (16 candidates a query) | at most 8 cycles (`signoff` goal) | 8.000 in every stream of `+test=full_load` (`signoff` goal) and in `make rate-full`; release 1.2: 8.057 and 8.036, failing | *Release 1.6* (53e88f1) |
| Testbench | every run passes | 12 of 12 runs; synthesized and final netlists pass `gatesim`; `make slot-check` passes in all 14 runs: the bench's 12, `+test=queue_bound` and `+test=clear_restart`, which run only there because `signoff` allows the bench twelve runs | `signoff` bench and gatesim in *Release 1.6* (53e88f1); `make slot-check` there and in CI |
| Coverage | 90% of lines and branches | top 100% and 99.2%, partition 100% and 100% (the bench's list, without the two runs of `make slot-check`) | `signoff` coverage in *Release 1.6* (53e88f1) |
| Mutants | 85% of 30, 70% of 20 | top 27 of 30 and 18 of 20; partition 27 of 30 and 19 of 20; every survivor argued in *Surviving mutants*, which also lists 24 mutants planted in the changed lines, of which 22 are caught by the bench or `make slot-check` and 2 are equivalent | `signoff` mutants in *Release 1.6* (53e88f1); *Surviving mutants* |
| RTL against the final netlist | `signoff` `rtl` passes | top 7 of 7 items (it failed in release 1.3 at 9d08679, design review row 41) | `signoff` rtl in *Release 1.6* (53e88f1) |
| Layout | DRC, LVS, antennas clean | partition and top: DRC 0 over the deck's 862 rules (density not checked), LVS pass, antennas and routing pass | `signoff` in *Release 1.6* (53e88f1) |
| Antennas with the blocks' own metal | ratio at most 200 | top and partition: 0 markers in 31 categories on the final GDS; release 1.4's top: 316 (Metal3, four nets at partition inputs) | `make check-antenna` in *Release 1.6* (53e88f1) |
| Insertion delay, skew | 5.1 ns, 0.7 ns | top 4.442 ns and 0.629 ns across both levels at the slow corner in func and shift; 1.998 ns and 0.337 ns at the fast corner, with the capacitance scaled as sign-off scales it; partition alone 1.671 ns and 0.589 ns; trunk 2.869 ns (at most 3.3 ns) | `make clock-tree-report` in *Release 1.6* (53e88f1) |
| Port register skew, clock pin slew | sign-off's bars | top passes at every corner and mode (at most 0.242 ns) | `signoff` clocks in *Release 1.6* (53e88f1) |
| Clock-path slew | 0.5 ns wherever the SDC limits it | top and partition pass at every corner and mode | `make check-clock-slew` in *Release 1.6* (53e88f1) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | both levels pass at every corner | `signoff` electrical in *Release 1.6* (53e88f1) |
| Clock-domain crossings | every crossing listed with its scheme | partition passes; top passes, with `rst_n` listed in `shift` as scheme `other` (taken on the entry's reason) | `signoff` crossings in *Release 1.6* (53e88f1) |
| Scan chains in the layout | by location, at most 600, APB apart, none ending on a synchronizer | routed top passes, and five broken copies fail | `tests/scan_chains/run.sh` in *Release 1.6* (53e88f1) |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.078%; top 0.071% | `signoff` ir in *Release 1.6* (53e88f1) |
| Power | (reported) | partition 9.80 mW; top 161.5 mW over the workload at the typical corner | `signoff` power in *Release 1.6* (53e88f1) |
| TopMetal2 spacing | 5 um beside wide lines | top passes (no TopMetal2 line is wider than 5 um) | `make check-topmetal2` on the assembled GDS in *Release 1.6* (53e88f1) |
| Scan shift | every chain shifts | every chain shifts intact in the routed top's netlist (32 chains) | `make scan-shift SCAN_LEVEL=exedra_lsh` in *Release 1.6* (53e88f1) |
| Unknown control outputs after reset | none | none (four-state simulation) | `make four-state` in CI |
| Capture-mode hold | slack >= 0 | every path +0.090 / +0.020 ns (slow / fast), core to APB +0.182 / +0.047 ns, APB to core +0.373 / +0.102 ns, with the capacitance scaled as sign-off scales it | `make capture-hold` in *Release 1.6* (53e88f1) |
| Flat timing, four contexts | slack >= 0 | slow func setup +0.082 ns (inside a partition, at its bucket SRAM's address); hold +0.109 ns slow and +0.020 ns fast, in func and shift alike; capacitance scaled as sign-off scales it | `make flat-timing` in *Release 1.6* (53e88f1) |
| `scan_en` in shift, to every scan-enable pin | timed, slack >= 0 | top and partitions: all 14,474 pins, setup +17.117 / +25.161 ns, hold +1.098 / +0.425 ns (slow / fast); partition alone: 1,346 of 1,346 pins, setup +24.691 ns (slow), hold +1.287 / +0.405 ns; fails on the constraints of 502b4a2, which held `scan_en` at 1 | `make flat-timing` of both levels in *Release 1.6* (53e88f1) |

## What is open

- Release 1.6's hand-off views (`make handoff`) and its `signoff
  --release` runs were not made.
- The antenna rounds with a margin read the count that `repair_antennas`
  returns as the diodes of that call, but OpenROAD returns the count of
  the whole session. In release 1.6's route stage the router's own rounds
  had inserted diodes, so `flow/exedra_lsh/antenna_margin.tcl` ran all
  five rounds, each finding no net within the margin: 3,318 s of the
  stage's 2 h 59 min went to detailed routes after repairs that inserted
  no diode. In the final stage (`route_and_repair_antennas`
  in `flow/eco_steps.tcl`) the same count can repeat a round that finds
  nothing, up to its limit of rounds. The rounds' result is not wrong, only
  their time.
- The top's `crossings` entry for `rst_n` in `shift` has scheme `other`,
  which sign-off takes on its reason alone and prints as not verified: that
  `rst_n` stays inactive through shift and capture is the tester's part, as
  the constraints assume.
- The final stage writes back the saved wire of a held clock net when an
  antenna repair's incremental global route destroys it while its pins stay
  put (two nets of the tree under `clock_tap_38` in the fourth, fifth and
  sixth runs). Why the global router took those two nets as changed is not
  known.
- The flow's view holds `scan_en` 0.45 ns longer against `pclk`, for its hold
  at the APB flops in `shift`; whether that margin is needed is not measured.
- The top's clock skew across both levels is 0.629 ns against 0.7 ns in
  release 1.6, a margin of 71 ps, between sinks inside `u_table0` (latest,
  4.442 ns) and `u_table3` (earliest, 3.814 ns), both estimates through the
  partition's view. Pads added by the final stage have
  come out larger than planned in earlier runs (0.168 ns for 0.116 ns in
  trial C, 0.215 ns for 0.126 ns in the third run), since legalization puts
  them away from their taps; the balance of release 1.3 only took pads out.
  The record *Release 1.3*, *Partition clock balance after routing*, keeps the
  earlier forms of the balance and why they were left.
- The global route has no TopMetal1 capacity over the store macros (since
  b050efe). The regions are not kept in the database, so the final stage's
  routes do not use them; the third run's detailed router still left
  TopMetal1 wires of 30 nets over store macros (89 in the first run of
  release 1.3's sources). In the fifth run's detailed route (`5_route.odb`,
  identical byte for byte to release 1.3's), TopMetal1 wire shapes of 25
  nets overlap a store macro's box (9 over `u_distance0.u_ram0`), counted
  by a script outside the repository, which may not count as the earlier
  counts did. The routes of releases 1.4 and 1.6 were not counted.
- Margins are thin in release 1.6: flat setup +0.082 ns inside a partition,
  fast-corner hold +0.0205 ns at the top (sign-off) and +0.020 ns flat, and
  the partition's own tree at 1.671 ns against its share of 1.7 ns.
- Counted from the edge at the `clk` pin, the output budgets are missed: the
  `query_ready` register is reached at 4.276 ns in release 1.6 (4.233 ns in
  release 1.4), where about 3.9 ns would be needed. Sign-off counts the
  budgets from the mean arrival at the port registers, where they pass; chip
  integration must balance the neighbouring blocks' clocks to the block's
  latency (specification, *Clocking*).
- The merge's issue level one higher, a mutant planted by hand, survives
  `signoff`'s mutant draw, which runs the bench's list alone.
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
  passes. The top's `rtl` and `crossings` checks on the final netlist and the
  clock tree report run only on a layout, in `make signoff`.

## Release 1.6

Release 1.6 stands at commit 53e88f1. Its record is *Release 1.6*
(`runs/release_1_6.rst`): one `make signoff` from a fresh clone with an
empty `build/` folder, beside the locked limits, started 2026-12-31 22:23 UTC
and ended 2027-01-01 05:04 UTC, exit status 0. Against release 1.5 it legalizes
the top's clock trunk cells before the tree, stops either level's flow on
an unconnected input or an unclocked register after the tree (7827447, with
seven self-test cases in 53e88f1), and repairs antennas on the routed top
within 10% of the limit.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS (29 passed) | setup +0.077 ns, hold +0.053 ns (fast), DRC 0, LVS pass, IR 0.078%, 9.80 mW |
| top `exedra_lsh` | SIGNOFF PASS (30 passed) | setup +0.428 ns, hold +0.0205 ns (fast), `shift` setup +17.138 ns, 54,073 timed endpoints, DRC 0, LVS pass, IR 0.071%, 161.5 mW |

Every own check of `make signoff` passes: the strict antenna check (0
markers on the top's and the partition's final GDS), the clock tree report
(skew 0.629 ns, insertion delay 4.442 ns), capture-mode hold, flat timing
with `scan_en` timed to all 14,474 scan-enable pins, `make rate-full`
(8.000), `make latency` and `make slot-check` (14 runs). Its `--record`
wrote the top's new figures to `runs/signoff.csv`.

Every ECO script in the tree runs in release 1.6's flow: the partition's
repair stage (`flow/eco.tcl`, `flow/eco_steps.tcl`) and the top's final
stage (`flow/exedra_lsh/hold_eco.tcl`). The final stage's write-back of saved
clock wires found no wire to write back in this run. Not made in this run:
`make handoff` and the `signoff --release` runs.

## Release 1.4

Release 1.4 stands at commit d74b9df. Its record is *Release 1.4*
(`runs/release_1_4.rst`). Against release 1.3 it changes the clear tracking
in the top's register file (14a5634), adds `+test=clear_restart`, which
fails on release 1.3's register file (6c3019a, run by `make slot-check`
since d74b9df), and removes the global route hook's delay cells one at a
time, since removing them in one call crashed the router (a129fd1).

`make signoff` began at 14a5634 in a fresh clone with an empty `build/`
folder, beside the locked limits, at 2026-12-29 18:38 UTC, and stopped at
19:24 UTC in the top's global route stage. The same clone, moved on to
a129fd1, ran `make signoff` from 20:17 to 23:09 UTC, exit status 0; the
partition and the top's stages up to the clock tree were taken from the
first run, since their inputs had not changed. During the top's detailed
routing the clone was moved on to d74b9df, which changes only the bench's
and the slot check's lists.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS (29 passed) | setup +0.038 ns, hold +0.040 ns (fast), DRC 0, LVS pass, IR 0.078%, 9.81 mW |
| top `exedra_lsh` | SIGNOFF PASS (30 passed) | setup +0.391 ns, hold +0.0232 ns (fast), `shift` setup +17.490 ns, 54,059 timed endpoints, DRC 0, LVS pass, IR 0.114%, 163.0 mW |

Every own check of `make signoff` passes: the clock tree report (skew
0.643 ns, insertion delay 4.546 ns), capture-mode hold, flat timing with
`scan_en` timed to all 14,474 scan-enable pins, `make rate-full`, `make
latency` and `make slot-check` (14 runs, `+test=clear_restart` among them).
Its `--record` wrote the top's new figures to `runs/signoff.csv`.

## Release 1.3

Release 1.3 stands at commit 3ab9305. It is **signed off** at both levels.
Its record is *Release 1.3* (`runs/release_1_3.rst`), section *Sixth run
(3ab9305), the release*: one `make signoff` from a fresh clone with an
empty `build/` folder, beside the locked limits, started 2026-12-29 02:29
UTC and ended 05:44 UTC. The run was started detached, so its exit status
was not captured; its log ends with both verdicts and no `make` error.

| Level | `signoff` verdict | Figures |
|---|---|---|
| partition `lsh_table` | SIGNOFF PASS (29 passed) | setup +0.038 ns, hold +0.040 ns (fast), 7,214 timed endpoints with `scan_en` timed in `shift`, DRC 0, LVS pass, IR 0.078%, 9.81 mW |
| top `exedra_lsh` | SIGNOFF PASS (30 passed) | setup +0.461 ns, hold +0.0247 ns (fast), `shift` setup +14.210 ns at a `scan_en` path, `rtl` pass, `crossings` 11 of 11, full-load goal 8.000, DRC 0, LVS pass, IR 0.070%, 163.6 mW |

Every own check of `make signoff` passes, the clock tree report (skew
0.643 ns), capture-mode hold, flat timing with `scan_en` timed to all
14,464 scan-enable pins, `make rate-full` (8.000) and `make slot-check`
among them. Its `--record` left `runs/signoff.csv` unchanged.
`make handoff`, run in the same clone afterwards on the release's results
(cores 12 to 14), wrote all 24 views, listed in their MANIFEST with commit
3ab9305; the read-back gives the top +0.461 ns setup and +0.122 ns hold at
the slow corner in `func` and +14.210 ns setup in `shift`, and the pin plan
matches both layouts. `make exedra_lsh-image` on the release's results
gives the picture above, identical byte for byte to the committed one.

`make signoff` runs `signoff` without `--release`. Two more runs on the
release's results, in the same clone, take `--release`, which holds the
release bars with nothing open: the top's ends in SIGNOFF PASS (31 passed,
`record` 24 of 24 against `runs/signoff.csv`), and the partition's as well
(30 passed, `record` included).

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
| `make slot-check` | every bench run, and then `+test=queue_bound`, which fills both bank queues to their depth, and `+test=clear_restart`, which starts a clear by the enable in every quarter cycle across the end of a running clear and checks that `query_ready` stays low until the new clear has ended, with a checker beside it that asserts the store slot rules (no slot freed before both distance units and the selection are done with it, the exact release at the full load, the bank queue bound) |
| `make rate-trace` | a bench run (`RATE_ARGS`, the workload at seed 1 by default) with each query's acceptance, merge cycles, bank reads and record, and the merge's busy cycles in each measuring window |
| `make lsh_table-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco` | the partition flow up to a stage, and its post-route repair; the clock tree stage fails when a signal input is on no net or a register clock pin has no clock (`flow/connections.tcl`), right after the tree and after its repair |
| `make exedra_lsh-place`, `-cts`, `-grt`, `-route`, `-final` | the top flow up to a stage; the clock tree stage fails as the partition's does on an unconnected input or an unclocked register; the route stage repairs antennas within 10% of the limit after the router's own rounds; the final stage balances the four partition clock pins and repairs the last hold misses by delay cells on the routed layout, in up to three rounds; detailed routing runs on 12 threads (`EXEDRA_LSH_ROUTE_CORES`, `EXEDRA_LSH_ROUTE_CPUS`), every other stage on 8 (`NUM_CORES`, `EXEDRA_LSH_CPUS`), each count fixed so that a run repeats |
| `make exedra_lsh-top-gds` | the top's GDS with empty partition and store macro cells, beside the assembled GDS (`6_final.gds`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, listed with their sizes, commit and run in `MANIFEST`: GDS (the top's own and the assembled one), LEF abstracts, Liberty and SPEF at the slow, typical and fast corners, netlists and SDC for `func` and `shift`. It rebuilds this checkout's routed levels first, or reads the results folders given as `HANDOFF_PARTITION=` and `HANDOFF_TOP=` as they stand |
| `make pin-plan` | regenerates the pin plan (`doc/pin_plan.rst`) from both routed layouts. `make pin-plan-check`, which `make handoff` runs, fails when the committed one differs |
| `make model` | the Murphi models of the walker pipeline and the APB handshake (outside CI) |
| `make signoff` | every level to GDS, a whole `signoff` run of each, and the project's own checks: scan shift, leaving test mode after a scan load, scan chains, TopMetal2 spacing, channels, clock-path slew, insertion delay and skew, capture-mode hold, flat timing of the top and of the partition alone (which also fails where `scan_en` is not timed in `shift`), latency, `make rate-full`, `make slot-check` and the strict antenna check of the top's and the partition's final GDS. The partition's `signoff` run goes beside the top's flow and the own checks beside the top's `signoff` run, on cores 12 to 14 (`SIGNOFF_SIDE_CPUS`); the top's `signoff` run takes cores 0 to 11 (`SIGNOFF_TOP_CPUS`). Both `signoff` runs take `--record` and write their figures to `runs/signoff.csv`, which a release commits (`SIGNOFF_RECORD=` leaves it out). `make signoff-partition`, `signoff-top` and `signoff-checks` run one part |
| `make check-antenna` | the kit's antenna deck, rewritten to count a driver or diode only from the metal layer that joins it, on a GDS with the partitions' and memories' own metal (`ANTENNA_GDS`, `ANTENNA_TOP`); it lists every marker with its ratio and fails on any, and on a rewrite that does not match the kit's deck. The top takes over half an hour on 3 threads |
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
