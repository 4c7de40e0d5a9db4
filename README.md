# Exedra-LSH

Exedra-LSH matches 256-bit binary descriptors against a map of 1,024 stored
descriptors by locality-sensitive hashing, for an industrial robot's mapping
chip. It is built in IHP SG13G2 at 115 MHz as four placed copies of one
hash-table partition (`lsh_table`) around a top (`exedra_lsh`) that holds
the candidate merge, the descriptor store in eight SRAMs and two Hamming
units. Each partition holds two SRAMs, so the block has 16.

![Placed top](doc/images/exedra_lsh_placed.png)

The top after placement (run *Top placement, third*, commit 9b50995): the four
partitions around the central band, the store column as four facing pairs of
macros, and the top's own cells in the strips and the band.

## State

This is the trial netlist. Both levels are synthesized at full size and
placed on the designed floorplan at 115 MHz, and the partition is also routed
to GDS. Nothing is signed off: `signoff` has run only its function checks
(lock, design, bench, mutants, goals) and the early constraint checks, and
the rest are open. The RTL is not frozen.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Nothing here is
signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 at 8.695 ns | partition +0.004 ns after global route; top -7.09 ns after placement, ideal clock, before setup repair | *Partition at depth 3* (7f31652); *Top placement, third* (9b50995) |
| Hold, slow and fast corners | slack >= 0 | partition +0.051 / +0.012 ns after global route; top not repaired yet | same |
| Size | about 71,000 cells | 73,287 logic cells at `QUERY_DEPTH` 3 (8,569 a partition, 39,011 top) | *Trial synthesis* (7f31652) |
| Partition starting utilization | 52% | 52.4% from synthesis, 55.2% with scan flops and ties | *Partition at depth 3* |
| Outline | 1.6:1, never grows | 3,398.88 x 2,124.36 um (1.600), not frozen | *Top placement, third* |
| Plain channel between partitions | at most 60 um | 40 um as set in the flow; own check not built | *Top placement, third* |
| Query accepted to first candidate at the merge | at most 8 cycles | 7 cycles idle and in the workload | `make latency` (9b50995) |
| Query interval, sustained workload | at most 8 cycles | 8.002 (open, see below) | bench `+test=workload +seed=1` (9b50995) |
| Testbench | every run passes | 11 of 11 runs, 15 of 15 bench items | `signoff --only bench` (9b50995) |
| Mutants | 26 of 30, 14 of 20 | top 26 of 30 and 19 of 20 (9b50995); partition passes (7f31652) | `signoff --only mutants` |
| Partition routing | no violation | detailed route ends with 0 violations, GDS written | partition flow to `6_final` (7f31652) |
| Insertion delay, skew | 5.1 ns, 0.7 ns | not measured | |
| Static IR drop | 1.0% partition, 2.0% top | not measured | |
| Flat timing, four contexts | slack >= 0 | not run | |

## What is open

- The top misses timing after placement by up to 7.1 ns. The worst paths
  are the merge's control loop (queue pointers to the request store's
  advance, -7.09 ns), the request store's read port to the distance units
  (-5.01 ns) and the register file (-2.82 ns) (*Top placement, third*).
- The query interval reads 8.002 cycles against a bound of 8.0. The merge runs
  exactly 8 cycles a query at 16 candidates, so the figure sits on the bound
  and the ends of the measuring window move it by a cycle. It stands in
  `signoff/pending`.
- Not built yet: the scan shift simulation, the four-state reset check, the
  insertion-delay and skew script, the capture-mode hold analysis, flat
  timing, the TopMetal2 spacing and channel-width checks, and the clock-path
  slew check. The clock trees, the top's routing, the hand-off views and
  `make signoff` have not run, and the RTL is not frozen.
- Coverage is not yet in CI (it starts at RTL freeze).


## Using the repository

The tools are the ones installed on this machine: OpenROAD-flow-scripts with
the ihp-sg13g2 platform, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, KLayout, rumur (Debian package) and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing checks: `signoff` lock, design, bench and mutants on both levels, the latency check, the partition through placement with its placement and floorplan checks, and `signoff --early` on both levels |
| `make latency` | the latency check at the merge input registers |
| `make lsh_table-place`, `-cts`, `-grt`, `-route`, `-final` | the partition flow up to a stage |
| `make exedra_lsh-place`, `-cts`, `-grt` | the top flow up to a stage |
| `make model` | the Murphi models of the walker pipeline and the APB handshake (outside CI) |
| `make signoff` | every level to GDS and a whole `signoff` run of each (not yet run) |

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
