Top routed
==========

The top's global route had not converged since the top's scan chains were
stitched (see *Top through the clock tree*). This record gives the cause, the
fix and the routed top that followed.

Cause
-----

The overflow lay in the central band between x = 900 and 1,200 um, over the
band's whole height, and almost all of it was horizontal. The band is the
top's only east-west route, so the figure that matters is the number of nets
that cross a north-south line through it. The count below takes every net
with pins on both sides of the line and any pin in the band. The databases are
those of *Top through the clock tree* after the tree: the scan top (a8cd5df,
trial partition views) and the earlier top without scan chains, whose
partition pins were in a fixed order.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Placed top
     - x = 900
     - 1,000
     - 1,100
     - 1,200
     - 1,400
   * - without scan (routes, 1 overflow after 30 iterations)
     - not counted
     - 967
     - 1,106
     - 1,036
     - 619
   * - with scan (did not converge)
     - 1,175
     - 1,344
     - 1,374
     - 1,306
     - 912
   * - with scan, descriptor from the broadcast register (ccf2a0d)
     - 735
     - 879
     - 887
     - 848
     - 579

At a pitch of 0.42 um, Metal3 and Metal5 give about 760 tracks each across
the 320 um band, about 1,180 after the router's reductions then in use (0.3
and 0.15). With scan, 1,374 nets crossed at x = 1,100 um. By the root net
that they carry, they were:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - Nets at x = 1,100 um, with scan
     - Crossings
   * - ingress descriptor (``ingress_desc``) and its fan-out buffers
     - 395
   * - broadcast request (``req_desc``) and its buffers
     - 290
   * - unnamed logic nets
     - 265
   * - bit positions of the east partitions
     - 144
   * - query inputs (``query_desc``), ingress flops placed east of the line
     - 56
   * - candidate streams, tags, clock, scan and the rest
     - 224

The ingress descriptor went to the broadcast register and also to the request
store, which the placer puts in the store column at x = 2,700 um beside the
distance units that read it. Its fan-out buffers were placed along the way,
and 357 of the crossing nets were driven by the resizer's fan-out buffers. The
request itself must cross, because the broadcast register feeds both
partition pairs. Scan made the difference because the scan flops' larger
area spread the band's registers and their fan-out trees further.

Reductions alone did not help enough. A global route of the scan top from its
clock tree stage with Metal3, Metal5 and TopMetal1 at no reduction still had
149 overflows after its 10 extra iterations and a second pass (11 minutes).

Fix
---

* The request store takes the descriptor one cycle after the move, from the
  broadcast register, whose wires cross the band's middle anyway (design
  review row 30). The tag and kind are still written with the move. The first
  read of a descriptor comes at least two cycles later (an insert into an idle
  engine), so no read sees a stale entry. The bench (15 of 15), the latency
  check (7 cycles) and the four-state check pass, mutants stay at 27 of 30 and
  19 of 20, and coverage at 100% of lines and 99.1% of branches.
* The top's Metal3 and Metal5 reductions are 0.2 and 0.1, which gives about
  1,290 tracks across the band.
* Before global routing, a diode is placed beside each partition input and
  each top gate that a partition drives (2,187 diodes), since the partition's
  abstract carries no antenna areas.

The global route of the top (ccf2a0d) then ended with no overflow after 5
extra iterations, in 65 seconds::

    Metal3          788370        268972           34.12%             0 /  0 /  0
    Metal5         1018900        164878           16.18%             0 /  0 /  0
    Total          3184234        739397           23.22%             0 /  0 /  0

Routed top
----------

The top was then run to GDS (``make exedra_lsh-final``, sources of ccf2a0d)
with the partition's signed-off views. Global routing with its repairs took 45
minutes, most of it in hold repair: at global-route parasitics 1,728 endpoints
missed hold by up to 1.227 ns, and 5 were left at -0.468 ns when setup
allowed no more delay. Detailed routing took 2 hours 24 minutes on 8 threads,
with three rounds of antenna repair (77, 7 and 1 violations), and ended with
no violations. The flow's own report reads 0.70% static drop on VDD and
0.81% on VSS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Routed top, extracted (``flow/eco.tcl``'s first read)
     - Setup slow, ns
     - Hold slow, ns
     - Setup fast, ns
     - Hold fast, ns
   * - base (ccf2a0d)
     - -4.377
     - -0.220
     - +2.888
     - -0.160

At that point 1,599 endpoints missed setup and 54 missed hold, and 131 pins
broke the capacitance limit and 247 the slew limit. The worst setup path runs
from a distance unit's store select through the store's read multiplexer into
``access_query``. Its fan-out buffers are ``buf_1`` cells, some of which drive
a net that spans both partition rows (``fanout19155``, 535 fF at the slow
corner against 300 fF).

The project's clock tree script on the routed top (``make clock-tree-report``
on 6_final.odb and its SPEF) reads, at the slow corner in func, 5.272 ns at
``u_distance0.access_query[151]`` and 2.905 ns for the earliest partition
register, which gives 2.367 ns of skew. In shift the APB flops are clocked at
8.520 ns through the test clock multiplexer. Its lines for ``clk`` in func at
the three corners::

    clock_tree_report: slow func clk latest 5.272 ns at u_distance0.access_query[151]$_DFF_P_/CLK
    clock_tree_report: slow func clk earliest 2.905 ns at u_table0/clk
    clock_tree_report: slow func clk trunk_ns 2.290 <= 3.300 pass (specification, clocking)
    clock_tree_report: slow func clk query_ready_register_ns 3.849 <= 3.600 FAIL (specification, clocking)
    clock_tree_report: typ func clk latest 3.646 ns at u_distance0.access_query[151]$_DFF_P_/CLK
    clock_tree_report: typ func clk earliest 2.045 ns at u_table0/clk
    clock_tree_report: fast func clk latest 2.688 ns at u_distance0.access_query[151]$_DFF_P_/CLK
    clock_tree_report: fast func clk earliest 1.557 ns at u_table0/clk

The partition's sinks are read through its timing view, whose clock paths
run from 0.895 to 1.406 ns at the slow corner before the derate.

A placement of each clock gate beside its registers before the tree was tried
as well, on a copy of the same placed top. The tree then read 5.281 ns and
1.329 ns at placement (5.509 ns and 1.555 ns without the move), but at global
route hold missed on 2,007 endpoints by up to 1.391 ns, against 1,728 and
1.227 ns without it, so it was stopped and is not in the flow.

Scripted trunk, trial
---------------------

A hook that builds the trunk from the south-west corner was tried on a copy of
the placed top of *Top through the clock tree* (a8cd5df), replaying only the
flow's clock tree step with wires estimated from placement. It places a
``buf_16`` chain up the west strip and along the band, with a tap for each
320 um tile, a buffer for each partition clock pin, copies of clock gates whose
registers spread over several tiles, and pad buffers that balance the taps
against the partition's latency from its view. Clock tree synthesis then builds
only the leaf trees.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree, slow corner, func
     - Insertion, ns
     - Skew, ns
     - Hold before repair, ns
     - Hold TNS, ns
   * - stock tree, replayed
     - 5.179
     - 1.167
     - -1.235
     - -267.9
   * - scripted trunk
     - 4.858
     - 1.352
     - -0.629
     - -34.2

The trunk meets the insertion limit and cuts the hold repair, but the skew
still misses, because the band registers next to the partition pins are
clocked latest and the request store's small gate copies earliest. It added 738
pad buffers and 177 gate copies, whose equivalence was not checked, and it was
not run through routing. The hook is not in the repository's flow, so these
figures cannot be rebuilt from it.

Whole sign-off of the routed top
--------------------------------

``signoff run signoff/exedra_lsh.toml`` on the routed top before its repair
stage (ccf2a0d), both modes, took 81 minutes, most of it in DRC::

    PASS  equiv        6 of 6 items passed, 364 s
    PASS  gatesim      22 of 22 items passed, 684 s
    PASS  ir           2 of 2 items passed, 1371 s
    PASS  lvs          11 of 11 items passed, 1797 s
    PASS  drc          3 of 3 items passed, 4879 s
    fail setup/func/slow_1p08V_125C: -4.3773 ns (at least 0), u_distance0.store_rd_select[1]$_SDFFCE_PP0P_/Q to u_distance0.access_query[96]$_DFF_P_/D; 1599 of 19209 endpoints miss, by 1302 ns in all
    fail hold/func/fast_1p32V_m40C: -0.15993 ns (at least 0), u_distance1.issue_id[1]$_DFFE_PP_/Q to u_distance1.u_ram0.u_macro/A_ADDR[0]; 53 of 19237 endpoints miss, by 1.515 ns in all
    fail hold/shift/slow_1p08V_125C: -4.4475 ns (at least 0), pwdata[3] to u_apb_slave.reg_wdata[3]$_DFFE_PP_/D; 103 of 19235 endpoints miss, by 324.9 ns in all
    fail port_skew/shift/slow_1p08V_125C/clk: 4.3818 ns (at most 1.2), u_apb_slave.reg_addr[4]$_DFFE_PP_/CLK at 8.285, mean 3.903; 80 of 572 port registers over
    SIGNOFF FAIL exedra_lsh (not signed off): 24 passed; failed: crossings, slack, clocks, electrical, levels, record; open: goals; not applicable: frozen, rebuilt, faults

The run's report gives the clocks check's items for the port registers at
the other corners, each the register farthest from the mean clock arrival::

    fail port_skew/func/slow_1p08V_125C/clk: 0.74924 ns (at most 0.5), u_ingress.ingress_desc[80]$_DFF_P_/CLK at 3.111, mean 3.86; 267 of 464 port registers over
    pass port_skew/func/typ_1p20V_25C/clk: 0.41784 ns (at most 0.5), u_ingress.ingress_desc[183]$_DFF_P_/CLK at 2.099, mean 2.517; 0 of 464 port registers over
    pass port_skew/func/fast_1p32V_m40C/clk: 0.27208 ns (at most 0.5), u_ingress.ingress_desc[6]$_DFF_P_/CLK at 1.497, mean 1.769; 0 of 464 port registers over
    pass port_skew/func/slow_1p08V_125C/pclk: 0.12129 ns (at most 0.6), u_apb_slave.reg_addr[4]$_DFFE_PP_/CLK at 1.091, mean 0.9699; 0 of 80 port registers over
    pass port_skew/func/typ_1p20V_25C/pclk: 0.095388 ns (at most 0.6), u_apb_slave.reg_addr[4]$_DFFE_PP_/CLK at 0.7109, mean 0.6155; 0 of 80 port registers over
    pass port_skew/func/fast_1p32V_m40C/pclk: 0.077383 ns (at most 0.6), u_apb_slave.reg_addr[4]$_DFFE_PP_/CLK at 0.4975, mean 0.4202; 0 of 80 port registers over
    fail port_skew/shift/typ_1p20V_25C/clk: 2.8726 ns (at most 1.2), u_apb_slave.reg_addr[4]$_DFFE_PP_/CLK at 5.418, mean 2.545; 80 of 572 port registers over
    fail port_skew/shift/fast_1p32V_m40C/clk: 2.0591 ns (at most 1.2), u_apb_slave.reg_addr[4]$_DFFE_PP_/CLK at 3.849, mean 1.79; 80 of 572 port registers over

The run gives 38,438 logic cells at the top and 72,714 over both levels, a
static drop of 0.13% and 158.9 mW on the bench's workload. DRC reads the
partitions and the store macros as black boxes. The crossings check failed on
``scan_in`` into the partitions' ``scan_in`` pins, which func leaves
unconstrained. The ``static`` entry added for it was checked by
``signoff --only crossings`` on the same layout, which then passes. The
levels check failed because the partition's own whole run predates the RTL
change of this record. Each remaining miss stands in the pending list.

Flat timing
-----------

``make flat-timing`` on the routed top before its repair stage and the
repaired partition (ccf2a0d) reads the partition's netlist and extracted
parasitics into each of the four instances::

    flat_timing: slow func setup WNS -3.640 ns TNS -518.530 ns FAIL
    flat_timing: slow func hold WNS -0.292 ns TNS -1.956 ns FAIL
    flat_timing: fast func setup WNS 2.865 ns TNS 0.000 ns pass
    flat_timing: fast func hold WNS -0.129 ns TNS -1.040 ns FAIL
    flat_timing: slow shift setup WNS 19.546 ns TNS 0.000 ns pass
    flat_timing: slow shift hold WNS -4.567 ns TNS -334.847 ns FAIL
    flat_timing: fast shift setup WNS 25.758 ns TNS 0.000 ns pass
    flat_timing: fast shift hold WNS -2.222 ns TNS -166.724 ns FAIL

The worst setup paths end in the distance units' ``access_query`` registers
and most of the worst hold paths at the store macros' address and data pins,
as in the top's own sign-off. In ``shift`` hold misses at the APB slave's
write data registers.

Post-route repair
-----------------

The shared repair stage (``make exedra_lsh-eco``, ``flow/eco.tcl``) was run on
the routed top. Its first round rerouted 1,456 nets, and detailed routing with
two rounds of antenna repair (56 and 8 nets) took most of its 75 minutes::

    eco: routed: slow setup -4.377 ns, hold -0.220 ns
    eco: routed: fast setup 2.888 ns, hold -0.160 ns
    eco: routed: 1599 setup and 54 hold endpoints, 131 capacitance and 247 slew violations
    eco: after round 1: slow setup -2.638 ns, hold 0.046 ns
    eco: after round 1: fast setup 2.978 ns, hold 0.044 ns
    eco: after round 1: 414 setup and 0 hold endpoints, 86 capacitance and 166 slew violations

Func hold is met after the first round, and setup improves by 1.7 ns, but
the repair leaves 414 setup endpoints and the slew and capacitance misses. The
whole ``signoff`` run above is of the top before this stage, and the repaired
top has not been through ``signoff``.
