# Exedra-LSH

Exedra-LSH matches 256-bit binary descriptors against a map of 1,024 stored
descriptors by locality-sensitive hashing, for an industrial robot's mapping
chip. It is built in IHP SG13G2 at 115 MHz as four placed copies of one
hash-table partition (`lsh_table`) around a top (`exedra_lsh`) that holds
the candidate merge, the descriptor store in eight SRAMs and two Hamming
units. Each partition holds two SRAMs, so the block has 16.

![Routed top](doc/images/exedra_lsh_routed.png)

The routed top (run *Top repair margins*, flow of commit 2f8404a): the four
partitions around the 320 um central band, whose east-west wires fill it, and
the store column on the right with its four facing pairs of macros. The clock,
reset, APB and scan pins sit on the south edge at the south-west corner.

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

The top is routed with the current flow and sources (flow of commit 2f8404a,
run *Top repair margins*): the clock trunk of the specification, built by
script and kept on Metal4 and Metal5 by the router, leaf trees balanced after
the tree, wire estimates fitted to extraction, and two rounds of repair after
the global route stage, to 0.4 ns of setup and 0.1 ns of hold, with the cells
near setup held in place while the repairs are legalized. `signoff`, run on
that layout in three parts rather than one whole run, passes the function,
logic, layout, LVS, clock and electrical checks (its DRC part was stopped
unfinished, see below), and leaves setup and
fast-corner hold open, so the top is not signed off: setup misses by 0.129 ns
on 19 endpoints of the merge's seen map and the candidate queues, and hold by
0.046 ns on 12 store macro data inputs at the fast corner. The global route
stage read +0.403 ns; its wire estimate takes the nominal capacitance, where
sign-off takes 1.12 times it at the slow corner. Insertion delay and skew
across both levels read 4.527 ns and 0.756 ns against 5.1 ns and 0.7 ns. The
post-route repair stage (`make exedra_lsh-eco`), kept to sizing and delay
cells, took setup to -0.119 ns but hold to -0.107 ns, since its routing moved
the clock trunk's wires; its results are not used.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Partition figures
from `signoff` are signed off; top figures are not. The top's figures are of
the routed top of run *Top repair margins* (flow of 2f8404a, RTL of 983422b)
unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 at 8.695 ns | partition +0.038 ns (sign-off); top -0.129 ns, 19 endpoints, TNS -1.35 ns, worst from `u_merge.token_id1_q` to `u_merge.seen_q` (sign-off) | *Partition post-route repair* (2d2fd54); *Top repair margins* (2f8404a) |
| Hold, every corner, func and shift | slack >= 0 | partition +0.133 / +0.040 ns (sign-off); top func +0.004 / +0.010 / -0.046 ns (slow / typical / fast), shift +0.004 / +0.010 / -0.046 ns (sign-off) | same |
| Size | about 71,000 cells | partition 8,569 logic cells; top 52,599 synthesized cells | partition *Partition post-route repair*; top `signoff` size (2f8404a) |
| Partition starting utilization | 52% | 52.0% on the snapped core of 913.44 x 914.76 um | `make lsh_table-check-floorplan` (8b2158d) |
| Outline | 1.6:1, never grows | 3,526.08 x 2,203.74 um (1.600), fixed | *Top through the clock tree* |
| Plain channel between partitions | at most 60 um | 39.84 um | `make check-channels` (a8cd5df) |
| Query accepted to first candidate at the merge | at most 8 cycles | 7 cycles idle and in the workload | `make latency` in CI (a64f012) |
| Query interval, sustained workload | at most 8 cycles | 7.762 at seed 1, 7.743 to 7.784 over seeds 1 to 10 (8.002 before row 31); 8.036 in `make rate-full`, a stream of queries with exactly 16 candidates each (open) | bench `+test=workload` on the RTL (983422b); *Query interval at the rate bound* |
| Testbench | every run passes | 12 of 12 runs, 16 of 16 bench items, on the RTL; the top's synthesized and final netlists pass `gatesim` (24 of 24 items) | `signoff --only function` (2f8404a) |
| Coverage | 90% of lines and branches | top 100% and 99.2%, partition 100% and 100% | `signoff --only coverage` (f9b8501) |
| Mutants | 85% of 30, 70% of 20 | top 27 of 30 and 18 of 20; partition 27 of 30 and 19 of 20; every survivor argued in *Surviving mutants* | `signoff --only mutants` (f9b8501) |
| Layout | DRC, LVS, antennas clean | partition DRC 0, LVS and antennas pass; top LVS, antennas and routing pass with the partitions and store macros as black boxes; top DRC not finished on this layout (three of its decks clean, the rest stopped), passed on the layout of ccc0f9a | *Partition post-route repair*; *Top repair margins* (2f8404a); *Top clock layers* (ccc0f9a) |
| Insertion delay, skew | 5.1 ns, 0.7 ns | top 4.527 ns and 0.756 ns across both levels at the slow corner in func and shift, 2.145 ns and 0.390 ns at the fast corner (extracted); partition alone 1.58 ns and 0.54 ns | `make clock-tree-report` on the routed top (2f8404a) |
| Port register skew, clock pin slew | sign-off's bars | pass: 0.162 ns in func, 0.216 ns in shift, 51 ps | `signoff` clocks (2f8404a) |
| Clock-path slew | 0.5 ns wherever the SDC limits it | top passes at every corner and mode | `make check-clock-slew CLOCK_SLEW_LEVEL=exedra_lsh` (2f8404a) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | top passes at every corner (ccc0f9a had 5 slew pins, 1 capacitance pin and a clock buffer with 16 loads) | `signoff` electrical (2f8404a) |
| Scan chains in the layout | by location, at most 600, APB apart, none ending on a synchronizer | routed top passes, and five broken copies fail | `tests/scan_chains/run.sh` on the routed top (2f8404a) |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.07%; top 0.078% | `signoff` ir (2f8404a) |
| TopMetal2 spacing | 5 um beside wide lines | top passes (no TopMetal2 line is wider than 5 um) | `make check-topmetal2` on the assembled GDS (2f8404a) |
| Scan shift | every chain shifts | 32 chains shift intact in the routed top's netlist: 4 x 4 partition chains of 335 or 336, 15 top chains of 581 or 582, the APB chain of 87 | `make scan-shift SCAN_LEVEL=exedra_lsh` (2f8404a) |
| Unknown control outputs after reset | none | none (four-state simulation) | `make four-state` in CI (ccf2a0d) |
| Capture-mode hold | slack >= 0 | core to APB +0.111 / -0.003 ns (slow / fast, one endpoint); every path -0.036 / -0.026 ns | `make capture-hold` (2f8404a) |
| Flat timing, four contexts | slack >= 0 | on the flow's nominal extraction: slow func setup +0.394 ns, hold +0.014 ns; shift hold +0.014 ns slow, -0.026 ns fast; fast func hold -0.026 ns | `make flat-timing` on the routed top and partition (2f8404a) |

## What is open

- The top is not signed off. On the routed top of run *Top repair margins*
  (flow of 2f8404a), setup misses by 0.129 ns on 19 endpoints at the slow
  corner, on the merge's seen map and the candidate queues, through chains
  of `buf_1` fan-out buffers; hold misses by 0.046 ns at the fast corner on
  12 store macro data inputs (13 in shift), fed from the request store,
  whose registers are clocked 0.27 ns before the macros.
- The global route stage, which repairs setup to 0.4 ns, reads the routed
  layout's slack within 0.01 ns on the flow's nominal extraction, but
  sign-off scales the extracted capacitance by 1.12 at the slow corner and
  0.88 at the fast corner, and the flow's wire estimate does not. A trial
  with that scaling, run only to global route, closed setup at +0.371 ns
  and fast hold at +0.092 ns on the scaled estimate, but its clock balance
  left the earliest taps up to 0.38 ns past their target; it is not in the
  flow (*Top repair margins*).
- The post-route repair stage does not converge on the top: its rounds route
  the clock trunk's wires again and move the clock by up to 0.3 ns (*Top
  clock layers*, *Top repair margins*).
- Skew across both levels reads 0.756 ns against 0.7 ns. The latest sinks
  are inside the partitions, whose own tree spreads 0.51 ns. The
  specification's pin-edge targets are missed (4.527 ns at the latest sink
  against 4.3 ns, 4.200 ns at the `query_ready` register against 3.6 ns).
- Capture-mode hold misses by 0.036 ns (slow) and 0.026 ns (fast) on a few
  endpoints, core to APB by 0.003 ns on one; the flow does not time capture
  mode. Flat timing misses fast-corner hold by 0.026 ns.
- A stream in which every query has exactly 16 candidates leaves the merge
  no slack, and `make rate-full` reads 8.036 and fails.
- `signoff`'s `record` check needs a row in `runs/signoff.csv` from a whole
  top run with `--record`, which is written once the level passes.
- `make signoff` and `make handoff` always run the partition's repair stage
  again (12 minutes). Its abstract and timing views keep their earlier dates
  when they come out the same, since a newer view restarts the top's flow at
  synthesis. Its GDS is written again each time, so the partition's own
  sign-off has to run again before the top's `levels` and `lvs` accept it.
- `signoff`'s DRC part on the routed top of *Top repair margins* was
  stopped unfinished after 2 hours 26 minutes, run beside the other parts
  and a flow run: three of its extra decks had finished with no violation,
  and the other decks had not. DRC of this layout is therefore not judged.
- There is no release: the top is not signed off.
- Every open item stands in `signoff/pending` with its figure.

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
