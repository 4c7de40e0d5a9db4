Hand-off views
==============

``make handoff`` read the partition after its post-route repair (flow
variant ``eco``) and the routed top (``base``, sources ccf2a0d) as they stood,
with the scripts of commit 4147d8c::

    make handoff HANDOFF_PARTITION=<partition results>/eco HANDOFF_TOP=<top results>/base

It wrote the 24 views that ``build/handoff/MANIFEST`` lists in 7 minutes on
four threads. The assembled GDS holds one ``lsh_table`` cell, referenced four
times by ``exedra_lsh``, whose own shapes and instances match the partition's
GDS. The committed pin plan matched both layouts.

Cause
-----

The first read-back of the partition's views found extracted nodes that named
no pin::

    Warning 1648: lsh_table_slow.spef line 521419, instance ANTENNA_175:A not found.
    handoff_readback: 879 names not found, 38 partly annotated drivers

The flow writes its netlist (``6_final.v``) without the cells that it counts as
physical only, and the antenna diodes are among them. Extraction keeps the
diodes' pins, so the SPEF did not match the netlist, and a timer that read
both lost part of the wire behind 38 partition drivers and 168 top drivers.

Fix
---

The hand-off netlist is written from the final database and leaves out only
the cells without signal pins (the fill cells). It keeps the partition's 187
diodes and the top's 2,517. ``make handoff`` then reads each level back from
its hand-off netlist, Liberty, slow-corner SPEF and SDC in both modes, and
fails on any name that one view gives and another lacks.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Level
     - Netlist
     - Names not found
     - Partly annotated drivers
     - Setup, slow ``func``, ns
     - Hold, slow ``func``, ns
   * - partition
     - flow's ``6_final.v``
     - 879
     - 38
     - +0.084
     - +0.130
   * - partition
     - hand-off
     - 0
     - 0
     - +0.038
     - +0.133
   * - top
     - flow's ``6_final.v``
     - 14,094
     - 168
     - -4.351
     - -0.220
   * - top
     - hand-off
     - 0
     - 0
     - -4.377
     - -0.220

With the hand-off netlists both levels read the same worst slack as their
sign-off runs (partition +0.038 and +0.133 ns, top -4.377 and -0.220 ns). The
top in ``shift`` reads -4.447 ns of hold against sign-off's -4.448 ns.

Hand-off of the routed top of the current flow
----------------------------------------------

The same target read the partition after its repair stage and the routed top
of *Top clock layers* (sources 983422b, flow of ccc0f9a) as they stood,
with the scripts of f7bdd73 and the record's own edits not yet committed::

    make handoff HANDOFF_PARTITION=<partition results>/eco/. HANDOFF_TOP=<top results>/base/.

It wrote all 24 views in 5 minutes on eight threads. The assembled GDS again
holds one ``lsh_table`` cell referenced four times, and the committed pin plan
matches both layouts (474 top pins, 387 partition pins). The read-back finds
every name in both levels and reads the sign-off figures: partition +0.038 /
+0.133 ns, top -0.644 ns setup and -0.018 ns hold in ``func`` and -0.149 ns
hold in ``shift``. The top's clock latency at its port registers, for chip
integration, is 3.907 / 2.502 / 1.728 ns for ``clk`` and 0.755 / 0.487 /
0.336 ns for ``pclk`` at the slow, typical and fast corners.

Hand-off of the routed top of *Top repair margins*
---------------------------------------------------

The same target read the partition after its repair stage and the routed top
of *Top repair margins* (sources 983422b, flow of 2f8404a) as they stood, on
three threads. It wrote all 24 views in 7 minutes. The committed pin plan
matches both layouts (474 top pins, 387 partition pins, four partition copies
matching the partition's own pins). The read-back finds every name in both
levels and reads the sign-off figures at the slow corner: partition +0.038 /
+0.133 ns, top -0.129 ns setup and +0.004 ns hold in ``func`` and +0.004 ns
hold in ``shift``. The top's clock latency at its port registers, for chip
integration, is 3.930 / 2.520 / 1.744 ns for ``clk`` and 0.749 / 0.482 /
0.332 ns for ``pclk`` at the slow, typical and fast corners.

Estimates and what was not checked
----------------------------------

* The kit's extraction rules are nominal. The slow and fast SPEF scale every
  capacitance by 1.12 and 0.88 through the file's unit, and resistance is not
  scaled.
* The partition's Liberty views come from its repair stage, which reads the
  nominal SPEF at every corner. Written from the scaled slow SPEF instead, the
  slow view's arcs move by up to +0.27 ns (mean +0.004 ns) and its latest
  clock path from 1.406 to 1.441 ns. The top's views read each corner's own
  SPEF. The partition's views are written from the scaled SPEF of each
  corner from the flow of the record *Top estimate at sign-off's corners*
  on; the views of this record's run are not.
* The top's Liberty times the partitions through their Liberty views, and its
  arcs come from a layout that misses setup and hold.
* The store macro's fast view is at -55 C and the standard cells' at -40 C.
* The assembled GDS holds every kit cell's shapes twice, because the merge
  adds them from each GDS that it reads. Identical shapes overlap, and the
  top's sign-off DRC and LVS, with the partitions and store macros as black
  boxes, passed on this file.
* The top's own GDS, with empty partition and store macro cells, was not run
  through DRC or LVS. The rebuild from a clean checkout was not run in this
  record; release 1.0 ran ``make handoff`` in its fresh clone after its
  ``make signoff``, and wrote all 24 views (record *Release 1.0*).
