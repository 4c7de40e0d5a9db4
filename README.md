# Exedra-LSH

Exedra-LSH matches 256-bit binary descriptors against a map of 1,024 stored
descriptors by locality-sensitive hashing, for an industrial robot's mapping
chip. It is built in IHP SG13G2 at 115 MHz as four placed copies of one
hash-table partition (`lsh_table`) around a top (`exedra_lsh`) that holds
the candidate merge, the descriptor store in eight SRAMs and two Hamming
units. Each partition holds two SRAMs, so the block has 16.

![Routed top](doc/images/exedra_lsh_routed.png)

The routed top of release 1.0 (commit ee98b9e, the same layout as run *Top
repair margins*, flow of 2f8404a): the four partitions around the 320 um
central band, whose east-west wires fill it, and the store column on the
right with its four facing pairs of macros. The clock, reset, APB and scan
pins sit on the south edge at the south-west corner.

## State

The RTL was frozen at commit ccf2a0d, and the outline is fixed at 3,526.08 x
2,203.74 um (7.771 mm², 1.600:1), derived from the measured partition, the
320 um central band and the power ring's margin (see the specification,
*Outline*). Two changes came after the freeze, both in the top's merge. The
merge starts the next query in a query's last merge cycle when its second pick
is free (design review row 31), and its single-cycle loop was restructured for
timing, with head registers in its input queues and its own copy of the
request order (row 32). The partition's RTL and layout are unchanged.

The partition is routed to GDS and signed off: a whole `signoff` run in both
modes on the frozen sources (commit 326127d, with `--record`) ends in SIGNOFF
PASS, and `runs/signoff.csv` records it (*Partition post-route repair*). The
run was repeated with the corrected limits on 1aa7147 and on the sources of
the merge changes (983422b), and passed both times.

Release 1.0 stands at commit ee98b9e and is **not signed off** (record
*Release 1.0*). One `make signoff` from a fresh clone with no `build/`
folder rebuilt both levels from the RTL in 3 hours 55 minutes. The partition
ends in SIGNOFF PASS. The top ends in SIGNOFF OPEN: every sign-off check
passes, DRC (0 violations), LVS, levels, clocks, electrical, IR drop,
equivalence and the bench included, except setup, which misses by 0.129 ns
on 19 endpoints of the merge's seen map and the candidate queues, and hold
at the fast corner, which misses by 0.046 ns on 12 store macro data inputs;
and the `record` check, which needs a passing run. Four of the project's own
checks fail: the clock tree report at both levels (top skew 0.756 ns against
0.7 ns), capture-mode hold and flat timing. The layout is the one of run
*Top repair margins*, byte for byte.

The flow has moved on since the release. Its global route estimate and the
partition's timing views now scale the wire capacitance per corner as
sign-off scales its extraction, the clock balance measures each tap's pads
and brings early leaf trees up, and a last repair by sizing follows the
final legalization at global route (commit 2c4b4f5, record *Top estimate at
sign-off's corners*). Run to global route at its own thread counts, that
flow reads +0.233 ns setup and +0.226 / +0.055 ns hold on the scaled
estimate (the project's stage report), as its scratch trial did. Routed,
its top reads at sign-off's timing parts setup +0.355 ns and hold -0.011 ns
at the fast corner on two scan paths in shift and -0.0002 ns on one store
macro input in func, with clocks and electrical passing; no whole sign-off
run was made of it, so it is not signed off. The project's timing scripts now read the extraction
with the same scaling (7737c51): on the release's layout, flat timing then
gives sign-off's own figures, -0.129 ns setup and -0.046 ns fast hold.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Partition figures
from `signoff` are signed off; top figures are not. The top's figures are of
the routed top of release 1.0 (commit ee98b9e, flow of 2f8404a, RTL of
983422b), whose layout is that of run *Top repair margins*, unless the row
says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 at 8.695 ns | partition +0.038 ns (sign-off); top -0.129 ns, 19 endpoints, TNS -1.35 ns, worst from `u_merge.token_id1_q` to `u_merge.seen_q` (sign-off) | *Release 1.0* (ee98b9e); partition first in *Partition post-route repair* (2d2fd54) |
| Hold, every corner, func and shift | slack >= 0 | partition +0.133 / +0.040 ns (sign-off); top func +0.004 / +0.010 / -0.046 ns (slow / typical / fast), shift +0.004 / +0.010 / -0.046 ns (sign-off) | same |
| Size | about 71,000 cells | partition 8,569 logic cells; top 52,599 synthesized cells (40,927 logic cells) | `signoff` size in *Release 1.0* (ee98b9e) |
| Partition starting utilization | 52% | 52.0% on the snapped core of 913.44 x 914.76 um | `make lsh_table-check-floorplan` (8b2158d) |
| Outline | 1.6:1, never grows | 3,526.08 x 2,203.74 um (1.600), fixed | *Top through the clock tree* |
| Plain channel between partitions | at most 60 um | 39.84 um | `make check-channels` (a8cd5df) |
| Query accepted to first candidate at the merge | at most 8 cycles | 7 cycles idle and in the workload | `make latency` in CI (a64f012) |
| Query interval, sustained workload | at most 8 cycles | 7.762 at seed 1, 7.743 to 7.784 over seeds 1 to 10 (8.002 before row 31); 8.036 in `make rate-full`, a stream of queries with exactly 16 candidates each (open) | bench `+test=workload` on the RTL (983422b); *Query interval at the rate bound* |
| Testbench | every run passes | 12 of 12 runs, 16 of 16 bench items, on the RTL; the top's synthesized and final netlists pass `gatesim` (24 of 24 items) | `signoff` bench and gatesim in *Release 1.0* (ee98b9e) |
| Coverage | 90% of lines and branches | top 100% and 99.2%, partition 100% and 100% | `signoff` coverage in *Release 1.0* (ee98b9e) |
| Mutants | 85% of 30, 70% of 20 | top 27 of 30 and 18 of 20; partition 27 of 30 and 19 of 20; every survivor argued in *Surviving mutants* | `signoff` mutants in *Release 1.0* (ee98b9e) |
| Layout | DRC, LVS, antennas clean | partition DRC 0, LVS and antennas pass; top DRC 0 over 862 rules, LVS, antennas and routing pass, with the partitions and store macros as black boxes and density not checked | *Release 1.0* (ee98b9e) |
| Insertion delay, skew | 5.1 ns, 0.7 ns | top 4.527 ns and 0.756 ns across both levels at the slow corner in func and shift, 2.145 ns and 0.390 ns at the fast corner (nominal extraction); 4.610 ns and 0.727 ns at the slow corner with the capacitance scaled as sign-off scales it; partition alone 1.58 ns and 0.54 ns | `make clock-tree-report` in *Release 1.0* (ee98b9e); scaled: the script of 7737c51 on the same layout |
| Port register skew, clock pin slew | sign-off's bars | pass: 0.162 ns in func, 0.216 ns in shift, 51 ps | `signoff` clocks in *Release 1.0* (ee98b9e) |
| Clock-path slew | 0.5 ns wherever the SDC limits it | top passes at every corner and mode | `make check-clock-slew CLOCK_SLEW_LEVEL=exedra_lsh` in *Release 1.0* (ee98b9e) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | top passes at every corner (ccc0f9a had 5 slew pins, 1 capacitance pin and a clock buffer with 16 loads) | `signoff` electrical in *Release 1.0* (ee98b9e) |
| Scan chains in the layout | by location, at most 600, APB apart, none ending on a synchronizer | routed top passes, and five broken copies fail | `tests/scan_chains/run.sh` in *Release 1.0* (ee98b9e) |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.078%; top 0.078% | `signoff` ir in *Release 1.0* (ee98b9e) |
| TopMetal2 spacing | 5 um beside wide lines | top passes (no TopMetal2 line is wider than 5 um) | `make check-topmetal2` on the assembled GDS in *Release 1.0* (ee98b9e) |
| Scan shift | every chain shifts | 32 chains shift intact in the routed top's netlist: 4 x 4 partition chains of 335 or 336, 15 top chains of 581 or 582, the APB chain of 87 | `make scan-shift SCAN_LEVEL=exedra_lsh` in *Release 1.0* (ee98b9e) |
| Unknown control outputs after reset | none | none (four-state simulation) | `make four-state` in CI (ccf2a0d) |
| Capture-mode hold | slack >= 0 | nominal extraction: core to APB +0.111 / -0.003 ns (slow / fast, one endpoint), every path -0.036 / -0.026 ns; scaled as sign-off: every path +0.004 / -0.046 ns, the fast misses at the store macros' data inputs | `make capture-hold` in *Release 1.0* (ee98b9e); scaled: the script of 7737c51 on the same layout |
| Flat timing, four contexts | slack >= 0 | nominal extraction: slow func setup +0.394 ns, hold +0.014 ns; shift hold +0.014 ns slow, -0.026 ns fast; fast func hold -0.026 ns; scaled as sign-off: slow func setup -0.129 ns, fast hold -0.046 ns, slow hold +0.071 ns | `make flat-timing` in *Release 1.0* (ee98b9e); scaled: the script of 7737c51 on the same layout |

## What is open

- The top is not signed off. On the routed top of release 1.0, setup misses
  by 0.129 ns on 19 endpoints at the slow corner, on the merge's seen map
  and the candidate queues, through chains of `buf_1` fan-out buffers; hold
  misses by 0.046 ns at the fast corner on 12 store macro data inputs (13 in
  shift), fed from the request store, whose registers are clocked 0.27 ns
  before the macros.
- The release's flow repaired setup to 0.4 ns at global route on an estimate
  that took the nominal capacitance, where sign-off takes 1.12 times it at
  the slow corner and 0.88 times at the fast corner. The flow of 2c4b4f5
  scales the estimate and the partition's views and reads +0.233 ns setup
  and +0.226 / +0.055 ns hold at global route. Routed, it reads +0.355 ns
  setup and -0.011 ns fast hold at sign-off's timing parts; it has had no
  whole sign-off run (*Top estimate at sign-off's corners*).
- The post-route repair stage does not converge on the top: its rounds route
  the clock trunk's wires again and move the clock by up to 0.3 ns (*Top
  clock layers*, *Top repair margins*).
- Skew across both levels reads 0.727 ns against 0.7 ns with the
  capacitance scaled as sign-off scales it (0.756 ns nominal). The latest
  sinks are inside the partitions, whose own tree spreads 0.51 ns, and the
  partition's latest register (1.584 ns) is over the specification's
  partition share of 1.0 ns. The specification's pin-edge targets are
  missed (4.610 ns at the latest sink against 4.3 ns, 4.277 ns at the
  `query_ready` register against 3.6 ns). The flow of 2c4b4f5 brings early
  leaf trees up; its routed skew is not known.
- Capture-mode hold and flat timing miss fast-corner hold by 0.046 ns at
  the store macros' data inputs, the same paths as the top's sign-off, and
  flat timing misses setup by sign-off's 0.129 ns. The flow does not time
  capture mode.
- A stream in which every query has exactly 16 candidates leaves the merge
  no slack, and `make rate-full` reads 8.036 and fails.
- `signoff`'s `record` check needs a row in `runs/signoff.csv` from a whole
  top run with `--record`, which is written once the level passes.
- `make signoff` and `make handoff` always run the partition's repair stage
  again (about 10 minutes). Its abstract and timing views keep their earlier
  dates when they come out the same, since a newer view restarts the top's
  flow at synthesis. Its GDS is written again each time, so the partition's
  own sign-off has to run again before the top's `levels` and `lvs` accept
  it; `make signoff` does so in one run.
- The release run's clone had no copy of the locked limits beside it, so its
  `lock` check had nothing to compare; `make test` compares the lock where
  it is present.
- Every open item stands in `signoff/pending` with its figure.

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
| `make test` | the landing checks: `signoff` lock, design, bench, mutants and coverage on both levels, the latency check, the four-state reset check, the self-test of the layout checks, the partition through placement with its placement and floorplan checks, and `signoff --early` on both levels |
| `make latency` | the latency check at the merge input registers |
| `make rate-full` | the rate test at 16 candidates a query, outside the bench's list; it fails today (see below) |
| `make rate-trace` | a bench run (`RATE_ARGS`, the workload at seed 1 by default) with each query's acceptance, merge cycles, bank reads and record, and the merge's busy cycles in each measuring window |
| `make lsh_table-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco` | the partition flow up to a stage, and its post-route repair |
| `make exedra_lsh-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco` | the top flow up to a stage, and its post-route repair; detailed routing runs on 12 threads (`EXEDRA_LSH_ROUTE_CORES`, `EXEDRA_LSH_ROUTE_CPUS`), every other stage on 8 (`NUM_CORES`, `EXEDRA_LSH_CPUS`), each count fixed so that a run repeats |
| `make exedra_lsh-top-gds` | the top's GDS with empty partition and store macro cells, beside the assembled GDS (`6_final.gds`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, listed with their sizes, commit and run in `MANIFEST`: GDS (the top's own and the assembled one), LEF abstracts, Liberty and SPEF at the slow, typical and fast corners, netlists and SDC for `func` and `shift`. It rebuilds this checkout's routed levels first, or reads the results folders given as `HANDOFF_PARTITION=` and `HANDOFF_TOP=` as they stand |
| `make pin-plan` | regenerates the pin plan (`doc/pin_plan.rst`) from both routed layouts. `make pin-plan-check`, which `make handoff` runs, fails when the committed one differs |
| `make model` | the Murphi models of the walker pipeline and the APB handshake (outside CI) |
| `make signoff` | every level to GDS, a whole `signoff` run of each, and the project's own checks: scan shift, leaving test mode after a scan load, scan chains, TopMetal2 spacing, channels, clock-path slew, insertion delay and skew, capture-mode hold, flat timing and latency. The partition's `signoff` run goes beside the top's flow and the own checks beside the top's `signoff` run, on cores 12 to 14 (`SIGNOFF_SIDE_CPUS`); the top's `signoff` run takes cores 0 to 11 (`SIGNOFF_TOP_CPUS`). `make signoff-partition`, `signoff-top` and `signoff-checks` run one part |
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
| `runs/` | the runs table and a record of each deciding run |
