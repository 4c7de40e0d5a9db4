Top trial placement
===================

The top was placed against the routed partition's abstract and slow, typical
and fast views, with the four partitions around the central band and the
store column as four facing pairs. The die follows from the measured
partition (922.02 x 922.02 um): 3,398.88 x 2,124.36 um, an aspect of 1.600,
with 334.84 um left for the east strip after the other columns.

Legalization
------------

The first placements stopped in detailed placement::

    [ERROR DPL-0036] Detailed placement failed.

Repair puts buffers on the Steiner tree of each long net, and many trees
cross a partition or a store macro, so thousands of cells lay under macros,
far from any row. A hook before detailed placement now moves each such cell
to the nearest side of the macro's halo that has rows, and the placer then
legalizes the top in about a minute::

    clear_macros: moved 2136 cells off macros and their halos, 0 left for the detailed placer

An earlier region that held the merge, its queues and the register file in
the band left too little room for the repair buffers around them. The region
now holds only the broadcast register, between the four pin clusters.

Timing
------

After placement, with an ideal clock and before the flow's setup repair, the
top misses the period by far more than the 5% aimed at:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path family (slow corner)
     - Worst slack, ns
     - Failing endpoints
   * - merge input queue read pointer to the request store's advance
     - -5.30
     - 556 in the merge, 38 in the queues
   * - distance unit result slot to the selection's combine
     - -5.15
     - 177 in the selection
   * - request store read port to the distance unit and store macro inputs
     - -4.57
     - about 1,030 in both units
   * - register file address to read data and bit positions
     - -3.27
     - 297
   * - ``scan_en`` to the partitions and clock gates
     - -3.09
     - 13

The merge path runs through about 45 levels from the queue pointers, the
selection of two IDs, the end-of-query test and the store's advance, with
buffer trees on the selection signals. The ``scan_en`` paths exist only in the
flow's own view, which leaves the test controls free so that shift paths get
hold repair; in the signed-off modes ``scan_en`` is a constant (``func``) or
runs at 40 ns (``shift``).

The top has 54,347 cells after placement (7,461 buffers and delay cells,
8,506 flops) in 820,825 um² of cells, at 77.3% of the core with the macros.
Clock tree, routing and the congestion report of the band were not run.

The report of the run, slow corner, setup::

    max_delay/setup group clk
    
                                         Required  Actual
    Endpoint                               Delay   Delay   Slack
    ------------------------------------------------------------
    u_request_store.unmerged_q[2]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    8.21   13.51   -5.30 (VIOLATED)
    u_request_store.unmerged_q[1]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    8.22   13.38   -5.16 (VIOLATED)
    u_select.combined_second_distance[0]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.17   13.32   -5.15 (VIOLATED)
    u_select.combined_second_distance[1]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.14   13.27   -5.13 (VIOLATED)
    u_select.combined_second_distance[2]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.14   13.26   -5.12 (VIOLATED)
    u_select.combined_second_distance[5]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.14   13.26   -5.11 (VIOLATED)
    u_select.combined_second_distance[6]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.20   13.31   -5.11 (VIOLATED)
    u_select.combined_second_distance[7]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.14   13.20   -5.06 (VIOLATED)
    u_request_store.unmerged_q[0]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    8.14   13.20   -5.05 (VIOLATED)
    u_select.combined_second_distance[3]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.21   13.23   -5.02 (VIOLATED)

Recovery to the seen map from the synchronized reset misses by 0.32 ns through
its fan-out tree, which the clock tree stage will have to buffer.

Second placement: queue heads in flops
--------------------------------------

Sources f723da5 changed four units. In a synthesis of the front end alone,
with wire-load estimates, keeping each queue's two oldest entries in flops and
preparing the next values ahead of the read count shortened the merge loop by
about 2.4 ns. Placed, it did the opposite::

    timing: slow setup WNS -13.520 ns, TNS -6889.338 ns
    g_stream[2].u_cand_queue.u_fifo.out_data1[7]$_DFF_PN0_/D    8.22   21.74  -13.52 (VIOLATED)

The read pointer now selects among all prepared head values, and across the
band that selection became buffer trees with slews above 2 ns. The queue and
the request store changes were taken out again. The selection's extra stage and
the register file's decode stayed.

Third placement: selection and register file only
-------------------------------------------------

With the queue and store changes taken out, the selection's new stage removed
its path family (-5.15 ns to -0.11 ns), and the register file's decode moved
its worst path from -3.27 ns to -2.82 ns. The merge loop came out 1.8 ns worse
than in the first placement with the same merge RTL, because the band's cells
were placed differently::

    timing: slow setup WNS -7.089 ns, TNS -4322.763 ns
    u_request_store.unmerged_q[2]$_DFF_PN0_/D    8.21   15.30   -7.09 (VIOLATED)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path family, worst slack in ns
     - First (3410cb5)
     - Second (f723da5)
     - Third
   * - merge loop into the request store
     - -5.30
     - -13.52 (queue heads)
     - -7.09
   * - selection combine
     - -5.15
     - not read
     - -0.11
   * - store read port into the distance units
     - -4.57
     - not read
     - -5.01
   * - register file
     - -3.27
     - not read
     - -2.82

The merge loop is now the one family that decides the top's timing. Its fix
needs a stage between the queue heads and the store's advance, which changes
the merge's cycle-by-cycle behaviour and needs its own review and bench runs.
