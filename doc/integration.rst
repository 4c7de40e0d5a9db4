=============================
Exedra-LSH integration notes
=============================

Exedra-LSH is a hard block that matches 256-bit binary descriptors against a
map of 1,024 stored descriptors. You place it as one macro of 3,526.08 x
2,203.74 um (7.771 mm²). Inside it, one hash-table partition (``lsh_table``)
is placed four times around the top (``exedra_lsh``), which holds the merge,
the descriptor store of eight SRAMs and the two distance units. The block
contains 16 SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist``) and runs at 115 MHz in
IHP SG13G2. What the ports do is given in the Exedra-LSH interface document.

Both levels pass sign-off in release 1.6 (commit 53e88f1, run record
*Release 1.6*): one ``make signoff`` from a fresh clone ends in SIGNOFF PASS
for the partition and for the top, with every own check of the project
passing, the strict antenna check of both levels' final GDS among them.
Every figure below comes from release 1.6's layouts unless another run is
named. The section Open items lists what is still open.

Against release 1.2 (commit 3c260a0), the top's RTL holds one query per 8
cycles at the full load of 16 candidates. Two things change at the ports. A
saturated source is no longer slowed where its queries' bank order changes,
and with ``match_ready`` held low the block now accepts 14 queries before it
holds ``query_ready`` low, where release 1.2 accepted 12. The partition's
layout is the same in both releases.


Block at chip level
===================

Signals inside the block use Metal1 to TopMetal1, and TopMetal2 carries the
block's power grid. Chip signals must not cross the block, because every
layer up to TopMetal2 is in use over it. Data flow from west to east. The
extractor therefore belongs on the west side and the pose solver on the east
side.

All pins sit on three edges. Positions are measured from the block's
south-west corner, and the pins alternate between the two layers given.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Pins
     - Edge
     - Position
     - Layers
   * - query stream: ``query_valid``, ``query_insert``, ``query_tag``,
       ``query_desc``, ``query_ready`` (275 pins)
     - west
     - y = 1,044.12 to 1,159.62 um, at the height of the central band
     - Metal3, Metal5, 0.42 um apart
   * - match stream: ``match_ready``, ``match_valid``, ``match_record``
       (48 pins)
     - east
     - y = 1,092.00 to 1,112.16 um
     - Metal3, Metal5, 0.42 um apart
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``pclk``, ``presetn``,
       APB, ``scan_in``, ``scan_out`` (151 pins, in this order)
     - south
     - x = 21.60 to 94.08 um, next to the south-west corner, with ``clk``
       first at x = 21.60 um
     - Metal4, Metal2, 0.48 um apart

The positions come from the pin placement of the routed top. The pin plan
document gives every pin of the block in its section Top, and every pin of
each placed partition in its section Placed copies.

Every input pin has an antenna diode (``sg13g2_antennanp``) inside the block,
placed beside the pin, and another beside each gate that the pin drives, so
a chip wire on an input is protected from the layer that joins the pin. The
outputs have no diodes. The same diodes stand at every input of each
partition, and the top has one beside each partition input and beside each
gate that a partition output drives.

The four partitions are placed as follows. The central band between the two
rows holds the broadcast register and the merge, and the store column lies
east of the partitions at x = 2,241.60 um.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Position
     - Orientation
     - Lower-left corner, um
   * - ``u_table1``
     - north-west
     - R0
     - (137.76, 1,262.52)
   * - ``u_table3``
     - north-east
     - MY
     - (1,099.68, 1,262.52)
   * - ``u_table0``
     - south-west
     - MX
     - (137.76, 18.90)
   * - ``u_table2``
     - south-east
     - R180
     - (1,099.68, 18.90)


Power
=====

You connect the chip's supply to the block's VDD and VSS on TopMetal2. The
block has a ring of VDD and VSS on TopMetal1 and TopMetal2 in its 17.5 um
margin, each line 4 um wide with 5 um between the two, starting 2 um outside
the core. TopMetal2 straps 4 um wide run east-west across the whole block at a
pitch of 50.4 um. Outside the partitions, TopMetal1 straps 3 um wide run
north-south at the same pitch, and Metal1 rails feed the cells.

Over each partition, TopMetal1 belongs to the partition's own grid, whose
straps (2.2 um at 37.8 um) carry its supply pins. The top's TopMetal2 straps
join them where they cross, and the top routes no signal on TopMetal1 there.
Over the store, a macro grid of Metal5 straps (2.0 um at 15.12 um) joins each
macro's Metal4 supply pins to TopMetal1.

Because no TopMetal2 line of the block is wider than 5 um, the kit's
wide-line rule (TM2.bR) does not apply inside it (``make check-topmetal2`` on
the assembled GDS passes in release 1.6, 53e88f1). If your chip ring or straps beside the
block's ring are wider than 5 um and run alongside it for more than 50 um, you
must keep them 5 um from it.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The drop in your chip grid up to the block's pins comes on
top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Level
     - Limit, each rail
     - Measured
     - Run
   * - partition
     - 1.0% (12 mV)
     - 0.078%
     - sign-off in *Release 1.6* (53e88f1)
   * - top
     - 2.0% (24 mV)
     - 0.071% (worst rail)
     - sign-off of the routed top in *Release 1.6* (53e88f1)
   * - top, flow report
     - 2.0% (24 mV)
     - 0.86% VDD, 1.16% VSS
     - final report of the routed top in *Top repair margins* (2f8404a), an
       earlier layout; not read in releases 1.3 to 1.6


Clock
=====

The core clock enters at ``clk`` in the south-west corner, where the package
places the clock pad. Sign-off assumes an ``sg13g2_buf_8`` driving each clock
pin. The APB clock ``pclk`` enters four pins further east and is asynchronous
to ``clk``.

Latency at the port registers
-----------------------------

Every top port budget is counted from the mean clock arrival at the registers
on the port paths. Your neighbours' clocks must therefore be balanced to that
latency. The extractor's flops that drive the query stream and the pose
solver's flops that take the match stream must see the clock edge this long
after it reaches the block's ``clk`` pin, and the APB master's flops this long
after it reaches ``pclk``. The figures come from the sign-off run of
release 1.6's routed top (``clocks``). The top's Liberty views from ``make
handoff`` give the mean arrival on the flow's own view of the layout; for
release 1.6 they were not written.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock arrival after the pin, ns
     - Slow
     - Typical
     - Fast
   * - ``clk`` in ``func``, mean over 464 port registers
     - 3.90
     - 2.49
     - 1.72
   * - ``clk`` in ``func``, port register farthest from the mean
     - 4.076
     - 2.431
     - 1.669
   * - ``pclk`` in ``func``, mean over 80 port registers
     - 0.95
     - 0.59
     - 0.38
   * - ``pclk`` in ``func``, port register farthest from the mean
     - 0.820
     - 0.507
     - 0.329
   * - ``clk`` in ``shift``, mean over 8,853 port registers
     - 3.91
     - 2.49
     - 1.72
   * - ``clk`` in ``shift``, port register farthest from the mean
     - 3.664
     - 2.688
     - 1.880

No port register lies farther from the mean than the one in the table, so at
the slow corner in ``func`` every port register of ``clk`` sees the edge
within 0.172 ns of 3.90 ns. In ``shift`` every register counts as a port
register, since ``scan_en`` reaches each one. The ``query_ready`` register
sees the edge at 4.276 ns in ``make clock-tree-report`` on the same layout.
Sign-off holds a port register within 0.5 ns of the mean in ``func``
(0.6 ns for ``pclk``) and 1.2 ns in ``shift``, and every corner and mode
passes (at most 0.172 ns for ``clk`` in ``func``, 0.129 ns for ``pclk`` and
0.242 ns in ``shift``). The APB flops are clocked through the test clock
multiplexer and its copies, which sit on balanced taps of the trunk, so in
``shift`` they see the edge with the other registers.

Insertion delay
---------------

The specification limits the insertion delay from the ``clk`` pin to any flop
or SRAM clock pin to 5.1 ns and the skew across both levels to 0.7 ns. The
targets for the split between trunk and partition are given in the
Exedra-LSH specification, section Clocking. The figures below read the
partition through its timing view, which makes the sinks inside the
partitions estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk`` in ``func``, ns
     - Slow
     - Typical
     - Fast
   * - latest sink (estimate)
     - 4.442 (inside ``u_table0``)
     - 2.857 (inside ``u_table0``)
     - 1.998 (inside ``u_table0``)
   * - earliest sink (estimate)
     - 3.814 (inside ``u_table3``)
     - 2.423 (inside ``u_table1``)
     - 1.661 (inside ``u_table1``)
   * - skew across both levels (estimate)
     - 0.629
     - 0.433
     - 0.337
   * - trunk, ``clk`` pin to the partition ``clk`` pins
     - 2.869
     -
     -

All figures come from ``make clock-tree-report`` on the routed top of
release 1.6 (commit 53e88f1, record *Release 1.6*), with the extracted
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner
as sign-off scales it; ``shift`` reads the same. The insertion delay meets
5.1 ns and the skew meets 0.7 ns at every corner. The ``query_ready``
register sees the edge at 4.276 ns at the slow corner; the specification's
first pin-edge targets (3.6 ns there, 4.3 ns at every sink) are given up,
and the port budgets count from the mean arrival given above
(specification, *Clocking*). The partition alone reads 1.671 ns of
insertion delay and 0.589 ns of skew from its ``clk`` pin at the slow corner,
within the specification's partition share of 0.7 to 1.7 ns
(``make clock-tree-report`` on the repaired partition in the same run).


Resets
======

The block has two resets, ``rst_n`` for the core domain and all four
partitions, and ``presetn`` for the APB slave. Each is asserted
asynchronously and released through its own synchronizer. No order is
required between them, and either can be asserted alone. Both clocks must run
while a reset is asserted, because each minimum length covers cycles of both
clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - After the release
   * - ``rst_n``
     - 80 ns (8 ``clk`` and 4 ``pclk`` cycles)
     - The partitions leave reset one ``clk`` cycle after the top's logic and
       clear their tables in 512 cycles. APB transfers complete with
       ``pslverr`` until the APB side sees the core out of reset, at most
       2 ``clk`` plus 3 ``pclk`` cycles after the release. ``query_ready``
       stays low until the clear has finished and you set the enable.
   * - ``presetn``
     - 80 ns (4 ``pclk`` and 4 ``clk`` cycles)
     - ``pready`` stays low until the slave is out of reset and any earlier
       acknowledge has fallen.

A normal start asserts both resets, holds them for 80 ns with both clocks
running, releases them, programs the registers and sets CTRL.enable. What each
reset does alone, in each phase of an APB transfer, is given in the Exedra-LSH
interface document, section Resets.


Test mode and scan
==================

``test_mode`` is 1 throughout scan test and 0 in functional use. In test
mode the APB flops are clocked from ``clk`` through the test clock
multiplexer, every asynchronous reset comes straight from ``rst_n``
(``presetn`` and the synchronizers are bypassed), and ``pclk`` clocks
nothing. You therefore hold ``rst_n`` high during shift and capture. Both
resets must be asserted across the fall of ``test_mode``, and held for their
minimum lengths after it, because the scan
unload leaves every register at a random value, including those of the APB
crossing.

``scan_en`` selects shift in every scan flop and opens every clock gate. It
is 0 in functional use. The shift clock is ``clk`` at 25 MHz (40 ns), with
10 ns of the period outside the block on every port, ``scan_en`` included:
its setup and hold to every scan flop and clock gate are timed in ``shift``
against that clock. Capture also runs on ``clk``, with ``test_mode`` = 1 and
``scan_en`` = 0, and the project's own timing scripts check its hold at 40 ns.

The block has 32 chains, stitched by location, none longer than 600 flops
and none ending on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
     - Flops
   * - 4k + j (k, j = 0 to 3)
     - chain j of ``u_table``\ k
     - 335 or 336
   * - 16 to 30
     - the top's core flops
     - 584 or 585
   * - 31
     - the APB flops
     - 87

Every chain shifts intact in the routed top's netlist (``make scan-shift
SCAN_LEVEL=exedra_lsh`` in release 1.6, 53e88f1), and every chain captures
in its eight capture cycles.


Timing views and corners
========================

The block is timed in two modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0)
and ``shift`` (``test_mode`` = 1, ``scan_en`` free), with 5% on-chip variation
on cells and nets, 0.26 ns of setup uncertainty and 0.05 ns of hold
uncertainty on every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Corner
     - Standard cells
     - SRAM Liberty in the PDK
     - Checked
   * - slow
     - 1.08 V, 125 C
     - ``slow_1p08V_125C``
     - setup and hold, flow and sign-off
   * - typical
     - 1.20 V, 25 C
     - ``typ_1p20V_25C``
     - setup and hold in sign-off, clock-pin slew
   * - fast
     - 1.32 V, -40 C
     - ``fast_1p32V_m55C`` (1.32 V, -55 C)
     - hold, flow and sign-off

The PDK has an SRAM view at each corner, so no figure rests on a typical-only
SRAM model. Note that the fast SRAM view is characterized at -55 C against
the cells' -40 C. The flows of both levels run at the slow and fast corners,
and the partition's timing views and sign-off add the typical corner. The
flows read copies of the SRAM views whose ``A_DOUT`` load limit is restated
as 64 fF, because the PDK's figure is given in farads in a library whose unit
is the picofarad.

The top reads each partition through its abstract and timing views. Top
figures that include paths or sinks inside a partition (the top's setup and
hold from sign-off, its insertion delay and skew) are therefore estimates.
Flat timing reads both levels' netlists and extracted parasitics and is not
an estimate. The partition's figures come from its full layout.


Port budgets
============

The budgets at the block's ports, and the partition's port budgets with the
top-side paths from which they are derived, are given in the Exedra-LSH
specification, section Port budgets.

Each partition meets its budgets alone: the partition's whole sign-off run
in release 1.6 (commit 53e88f1) ends in SIGNOFF PASS, with +0.077 ns of
setup slack at the slow corner and +0.053 ns of hold slack at the fast
corner (record *Release 1.6*). The top's side of each budget is checked by
the top's timing, through the partition's timing view, and by flat timing.

Flat timing of both levels, with the partition's netlist and extracted
parasitics in each of the four placed instances (``make flat-timing`` on the
routed top and partition of release 1.6), gives these results. The
extracted capacitance is scaled by 1.12 at the slow corner and 0.88 at the
fast corner, as sign-off scales it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat timing
     - Setup, ns
     - Hold, ns
   * - ``func``, slow
     - +0.082
     - +0.109
   * - ``func``, fast
     - +3.283
     - +0.020
   * - ``shift``, slow
     - +17.117
     - +0.109
   * - ``shift``, fast
     - +25.161
     - +0.020

The worst ``func`` setup path lies inside a partition, at its bucket SRAM's
address; the top alone, through the partition's timing view, reads
+0.428 ns. In ``shift`` the worst setup is from ``scan_en``, which is timed
to all 14,474 scan-enable pins of both levels, with hold +1.098 / +0.425 ns
(slow / fast) there.


Hand-off views
==============

``make handoff`` builds every view from a clean checkout and writes it under
``build/handoff``, with a MANIFEST that gives each view's size, the commit and
the flow run that made it. The partition's views come from its routed and
repaired layout, and the top's from its routed layout. Release 1.6's views
were not written in its run record; the last ones written, listed with
commit 3ab9305, are release 1.3's (record *Release 1.3*).
The partition's Liberty views are written from its SPEF scaled to each
corner as sign-off scales its extraction.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - View
     - Corners or modes
   * - partition
     - GDS
     -
   * - partition
     - LEF abstract
     -
   * - partition
     - Liberty with the ``clk`` pin's insertion delay
     - slow, typical, fast
   * - partition
     - Verilog netlist
     -
   * - partition
     - SPEF
     - slow, typical, fast
   * - partition
     - SDC with the port budgets
     - ``func``, ``shift``
   * - top
     - top GDS, with the partitions and store macros as references
     -
   * - top
     - assembled GDS, with one ``lsh_table`` definition referenced four times
     -
   * - top
     - LEF abstract
     -
   * - top
     - Liberty with the clock latency at the port registers
     - slow, typical, fast
   * - top
     - Verilog netlist
     -
   * - top
     - SPEF
     - slow, typical, fast
   * - top
     - SDC
     - ``func``, ``shift``


Open items
==========

* Release 1.2, the release before, misses the rate at the full load: a
  stream in which every query has exactly 16 candidates reads 8.036 in
  ``make rate-full``, and the full-load run reads 8.057. A source that keeps
  that release saturated at this load can see acceptance slip by up to 3
  cycles where its queries' bank order changes. Release 1.3 reads 8.000 in
  both (specification, *Store slots*).
* Release 1.2's clock trunk is at single width on Metal4 and Metal5 in its
  signed-off layout, because its final stage routed its changed nets with
  the clock rules off (run record *Clock rules in a new session*). Release
  1.3's final stage holds the ruled clock nets' wires while it routes.
* Margins are thin: flat setup +0.082 ns inside a partition, 0.629 ns of
  skew against 0.7 ns, fast-corner hold +0.0205 ns at the top (sign-off), and
  the partition's own tree at 1.671 ns against its share of 1.7 ns.
* Release 1.6's hand-off views were not written (record *Release 1.6*).
* Release 1.4's top GDS, read with the partitions' and memories' own
  metal, has four nets over the antenna limit of 200 at partition inputs
  (up to 316 on Metal3). Release 1.6, with the diodes described in section
  Block at chip level, has no marker on either level's final GDS (record
  *Release 1.6*).
* ``rst_n`` must stay high through shift and capture (section Test mode and
  scan). Sign-off takes this on the constraints' reason; no check of the
  block can hold the tester to it.
* The specification's first pin-edge targets are given up (*Clocking*).
  Balance the neighbouring blocks' clocks to the latency given above.
* Figures that read a partition through its timing view (the top's
  sign-off timing, insertion delay and skew) are estimates; flat timing,
  which passes, is not.
