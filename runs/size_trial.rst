Trial synthesis for QUERY_DEPTH
===============================

Both levels were synthesized with the flow's own settings at ``QUERY_DEPTH``
2, 3, 4 and 8, to set the partition's request buffer depth. The top's request
store follows the same value. Each depth ran in a copy of the sources with
both constants changed, through ``make lsh_table-synth`` and
``make exedra_lsh-netlist``. Counts are read from the flow's
``synth_stat.txt``. Logic cells leave out buffers, tie cells and macros, as the
size check of sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 18 14

   * - Depth
     - Partition, all cells
     - Partition, logic
     - Top, all cells
     - Top, logic
     - Whole, logic
   * - 2
     - 8,310
     - 7,401
     - 47,804
     - 37,442
     - 67,046
   * - 3
     - 9,586
     - 8,569
     - 49,691
     - 39,011
     - 73,287
   * - 4
     - 10,579
     - 9,508
     - 50,848
     - 39,705
     - 77,737
   * - 8
     - 14,165
     - 12,877
     - 104,208
     - 50,073
     - 101,581

The whole design counts four partitions and the top. Depth 3 lies 2,287
cells above 71,000 and depth 2 lies 3,954 below, so the default is 3. The
partition is 40% under the 14,000 cells that were planned for it, and the top
is 2.6 times its planned 15,000: the four merge input queues (about 5,800
cells), the merge with its 1,024-bit seen map (about 8,500) and the request
store (about 4,000) were not in the plan's estimate. The specification's
planned sizes are corrected to 8,600 and 39,000.

At depth 8 the top's all-cell count doubles, mostly in buffers (54,123), so
the logic count is the one to compare.

Every count comes from a copy of the RTL that the commit setting the default
to 3 carries, with only the two constants changed.
