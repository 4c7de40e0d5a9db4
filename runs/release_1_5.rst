Release 1.5
===========

Release 1.5 adds antenna diodes across the edges of the hardened blocks at
both levels, and a strict antenna check of the final GDS that reads the
metal inside the partitions and the store macros. The RTL, constraints and
floorplans are those of release 1.4.

The fault
---------

Read with the partitions' and the macros' own metal, release 1.4's top GDS
has four nets over the technology LEF's antenna limit of 200. Each is a top
wire that joins a partition input, and the ratio is counted at the gates
inside the partition::

    u_table2/req_desc[116] (net net14162): 316 on Metal3, against 200
    u_table3/req_desc[39] (net net13814): 241 on Metal4, against 200
    u_table0/req_desc[39] (net req_desc[39]): 230 on Metal4, against 200
    u_table2/req_desc[216] (net net13946): 222 on Metal4, against 200

These figures come from a strict copy of the kit's antenna deck, which
counts a driver or diode only from the metal layer that joins it. The run
that gave them is not part of this repository's records, and release 1.4's
layout was not built again here to repeat it. ``signoff``'s ``antenna``
check and the kit's own deck pass that layout: the router's check reads the
partition's abstract, which carries no antenna areas, and the kit's deck
takes a gate as protected when any diffusion is on its net. The top's diode
beside each partition input was legalized outside the partition's halo and
joined the net above the layer that charged the gates inside.

The mend
--------

``flow/block_diodes.tcl`` runs before global routing at both levels. It
places an ``sg13g2_antennanp`` beside each input of the level and beside
each gate that the input drives, beside each input of every hardened block
in the level, and beside each gate that a hardened block drives. Clock nets
and nets driven by a tie cell get none.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Diodes placed (flow log)
   * - partition
     - 703 at its inputs and their gates; 236 at its two memories'
       inputs and at the gates that the memories drive
   * - top
     - 733 at its inputs and their gates; 2,331 at the four partitions'
       inputs and at the gates that the partitions drive; none at the
       store macros

The top leaves the store macros out. In the first run of the mend (5510ea9),
with diodes on the store macros' 1,056 input and output nets as well, the
global route hook's legalization after its hold repair moved cells up to
395 um, and setup fell from +0.076 ns to -2.388 ns and then to -4.402 ns
(flow view), so that run was stopped::

    post_global_route: round 1, after hold repair and legalization (2311 cells near setup held in place): setup -2.388 ns (TNS -35.2), hold 0.269 ns slow, 0.096 ns fast
    post_global_route: round 2, after hold repair and legalization (2497 cells near setup held in place): setup -4.402 ns (TNS -38.4), hold -0.159 ns slow, -0.226 ns fast

Without diodes on the partition's memory outputs (2819129), the partition's
global route stage stopped in its last incremental route (GRT-0116, clock
nets over a memory where the grid has no capacity). With them it routes, so
the partition keeps them.

The same first run stopped once earlier in the top's global route hook, with
STA-2201 in ``get_property`` on a cell taken from ``get_cells``. The hook now
finds the cells on near-critical paths by their names in the database.

``make check-antenna`` runs the strict deck on a GDS and lists every marker
with its ratio. ``make signoff`` runs it on the top's and the partition's
final GDS. Its self-test, in ``make checks-selftest``, has eleven cases on
generated layouts. One of them is a Metal2 wire on a gate whose diode joins
only on Metal3. The kit's unmodified deck passes it, and the check fails it::

    check_antenna_strict: Ant.b_Metal2 ratio 300.40, limit 200 at (0.60, 0.50) um

The run
-------

``make signoff`` of fd3f8f8 from a fresh clone with an empty ``build/``
folder, beside the locked limits, started 2026-12-30 21:08 UTC. It did not
end in a verdict for the top.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Partition flow and repair
     - 703 + 236 diodes; the routed partition is identical, byte for byte
       in ``6_final.odb``, to that of the stopped run of 5510ea9
   * - Partition ``signoff`` run
     - SIGNOFF PASS (29 passed); setup +0.077 ns, hold +0.163 / +0.097 /
       +0.053 ns (slow / typical / fast), IR 0.078%, 9.80 mW
   * - ``make check-antenna`` on the partition's final GDS
     - ANTENNA PASS, 0 markers in 31 categories (210 s on 3 threads)
   * - Top global route stage and hook
     - no overflow; the hook ended at setup +0.276 ns, hold +0.264 /
       +0.098 ns (flow view)
   * - Top detailed routing
     - 0 violations after the antenna repair's rounds, ``5_route.odb`` at
       about 00:12 UTC
   * - Top final stage
     - stopped: ``hold_eco.tcl`` failed with STA-2204 (``get_property`` on
       an empty object) right after its partition clock pin report, before
       any repair; the routed top read setup +0.366 / +3.242 ns and hold
       +0.045 / -0.043 ns (slow / fast, flow view) at that point
   * - Top ``signoff`` run, own checks, strict antenna check of the final GDS
     - not run

The final stage's hook takes the cell of each register clock pin by
``get_cells -of_objects`` and reads its ``ref_name``; which pin gave the
empty object was not found. The global route hook failed the same way in
the run of 5510ea9 until it looked its cells up by name.

The top's routed layout before the final stage (``5_route.odb``, written to
DEF and merged with the cells', memories' and partition's GDS in the flow's
way) was read by ``make check-antenna`` as a probe. It fails with 20 markers, all on two
pairs of gates of the top's own cells in the central band, at (988.41,
1,064.92) and (527.44, 1,025.34) um, ratio 202.88 and 201.57 from Metal3 up
to TopMetal2 against 200::

    check_antenna_strict: Ant.b_Metal3 ratio 202.88, limit 200 at (988.41, 1064.92) um
    check_antenna_strict: Ant.b_Metal3 ratio 201.57, limit 200 at (527.44, 1025.34) um
    check_antenna_strict: 20 markers in 5 of 31 categories (Ant.b_Metal3 4, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4)

No marker lies at a partition input. The nets of the two gates were not
found in the time left, nor whether the final stage would change them.

Open with this record: the final stage's STA-2204, the top's sign-off and
its strict antenna check on a final GDS, ``make handoff`` and the
``--release`` runs.
