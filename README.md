# Exedra-LSH

Exedra-LSH matches 256-bit binary descriptors against a map of 1,024 stored
descriptors by locality-sensitive hashing, for an industrial robot's mapping
chip. It is built in IHP SG13G2 at 115 MHz as four placed copies of one
hash-table partition (`lsh_table`) around a top (`exedra_lsh`) that holds
the candidate merge, the descriptor store in eight SRAMs and two Hamming
units. Each partition holds two SRAMs, so the block has 16.

![Placed top](doc/images/exedra_lsh_placed.png)

The top after its clock tree (run *Top through the clock tree, with scan*,
commit a8cd5df): the four partitions around the 320 um central band, the
store column as four facing pairs of macros, and the top's own cells in the
band, the west strip and around the store.

## State

Both levels are built at full size at 115 MHz on the designed floorplan, with
scan stitched at both levels. The partition is routed, repaired after routing
by its own ECO stage and streamed to GDS, and a whole `signoff` run of it in
both modes ends in SIGNOFF PASS, which `runs/signoff.csv` records (run
`signoff run signoff/lsh_table.toml --record` on the sources of this
landing; see *Partition post-route repair*). The top is
through its clock tree; its global route does not converge yet, so the top is
not routed and has no whole `signoff` run. The RTL is not frozen.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Partition figures
from `signoff` are signed off; top figures are not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 at 8.695 ns | partition +0.038 ns routed and repaired (sign-off); top -0.150 ns after its clock tree | *Partition post-route repair* (2d2fd54); *Top through the clock tree, with scan* (a8cd5df) |
| Hold, slow and fast corners | slack >= 0 | partition +0.133 / +0.040 ns (sign-off); top +0.048 / +0.030 ns after its clock tree | same |
| Size | about 71,000 cells | 72,789 logic cells: 8,569 a partition, 38,513 top | `signoff --only size` (a8cd5df) |
| Partition starting utilization | 52% | 52.0% on the snapped core of 913.44 x 914.76 um | `make lsh_table-check-floorplan` (8b2158d) |
| Outline | 1.6:1, never grows | 3,526.08 x 2,203.74 um (1.600) with a 320 um band, not frozen | *Top through the clock tree* |
| Plain channel between partitions | at most 60 um | 39.84 um | `make check-channels` (a8cd5df) |
| Query accepted to first candidate at the merge | at most 8 cycles | 7 cycles idle and in the workload | `make latency` in CI (97b3193) |
| Query interval, sustained workload | at most 8 cycles | 8.002 (open, see below) | bench `+test=workload +seed=1` in CI (97b3193) |
| Testbench | every run passes | 11 of 11 runs, 15 of 15 bench items | `signoff --only bench` in CI (97b3193) |
| Coverage | 90% of lines and branches | top 100% and 99.4%, partition 100% and 100% | `signoff --only coverage` (44fe674) |
| Mutants | 85% of 30, 70% of 20 | top 27 of 30 and 19 of 20; partition 27 of 30 and 19 of 20; every survivor argued in *Surviving mutants* | `signoff --only mutants` (this landing) |
| Partition layout | DRC, LVS, antennas clean | DRC 0, LVS and antennas pass, router 0 violations | *Partition post-route repair* (2d2fd54) |
| Insertion delay, skew | 5.1 ns, 0.7 ns | partition 1.58 ns and 0.54 ns at the slow corner (its own target of 1.0 ns is missed); top 5.84 ns and 1.46 ns at the slow corner with the stock tree, wires estimated | `make clock-tree-report` (2d2fd54, a8cd5df) |
| Clock-pin slew | 150 ps at typical (sign-off) | partition passes after the repair buffers six clock nets across the pool (221 ps before) | *Partition post-route repair* (2d2fd54) |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.07%; top not measured | *Partition routed, third* |
| Scan | chains of at most 600 | partition 336, 336, 336, 335 (shift simulation); top 15 chains of 566 or 567 and the APB chain of 87 (chain check on the placed top) | `make scan-shift` (7f31652); `tests/scan_chains/run.sh` (88e019b) |
| Unknown control outputs after reset | none | none (four-state simulation) | `make four-state` in CI (97b3193) |
| Flat timing, four contexts | slack >= 0 | not run on a routed top | |

## What is open

- The top's global route does not converge once the top's scan chains are
  stitched: the overflow is still about 26,000 after 25 extra iterations,
  most of it next to the four partitions' pin clusters in the middle of the
  band, while the same top without scan routes with 1 overflow left
  (*Top through the clock tree*). The cause is not found. The top is
  therefore not routed, and its GDS, its whole `signoff` run, the assembled
  GDS, flat timing with extracted wires and the TopMetal2 check on the top
  have not run.
- The top's stock clock tree is 5.84 ns deep with 1.46 ns of skew, and the
  APB flops reach 9.71 ns in shift; the scripted trunk from the south-west
  corner is not built.
- The query interval reads 8.002 cycles against a bound of 8.0. The merge runs
  exactly 8 cycles a query at 16 candidates, so the figure sits on the bound
  and the ends of the measuring window move it by a cycle.
- `signoff`'s `record` check needs `runs/signoff.csv` from a whole run with
  `--record`, which is written once a level passes.
- The RTL is not frozen, and the outline is not fixed.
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
| `make lsh_table-place`, `-cts`, `-grt`, `-route`, `-final` | the partition flow up to a stage |
| `make exedra_lsh-place`, `-cts`, `-grt` | the top flow up to a stage |
| `make model` | the Murphi models of the walker pipeline and the APB handshake (outside CI) |
| `make signoff` | every level to GDS, a whole `signoff` run of each, and the project's own checks: scan shift, scan chains, TopMetal2 spacing, channels, clock-path slew, insertion delay and skew, capture-mode hold, flat timing and latency (not yet run whole, since the top is not routed) |
| `make scan-shift`, `four-state`, `check-channels`, `check-clock-slew`, `clock-tree-report`, `capture-hold`, `flat-timing` | one of the project's own checks, with its inputs as make variables |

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
| `doc/` | specification, interface, design review |
| `runs/` | the runs table and a record of each deciding run |
