Partition routed and signed off
===============================

The partition was routed to GDS three times and judged each time by a whole
``signoff run signoff/lsh_table.toml``, both modes and all three corners. The
third run is the one that the top reads.

First routed partition (7f31652)
--------------------------------

The partition of the trial netlist, routed with 0 router violations, passed
LVS, DRC, antennas, IR drop, gate-level simulation and mutants, and failed
on setup and hold at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.99414 ns, u_walker.access_valid_q$_DFF_PN0_/Q
         to u_bucket_ram.u_macro/A_ADDR[6]; 26 of 2819 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.12137 ns, u_walker.pending_word_q[34]$_DFFE_PP_/Q
         to u_bucket_ram.u_macro/A_DIN[34]; 9 of 2819 endpoints miss

The flow's own estimate after global routing had been +0.004 ns, so the
misses come from the extracted wires of the routed layout. The flow has no
repair after detailed routing. Its outline, 922.02 um square, left the
mirrored copies' pins off the top's tracks, and the floorplan check now fails
on it::

    check_floorplan: FAIL die width 922.02 um is not a multiple of 0.48 um
    check_floorplan: FAIL die height 922.02 um is not a multiple of 0.42 um

Second: a fixed pin order
-------------------------

The outline was snapped to 922.08 x 922.32 um, and the pins were placed in a
fixed order with the request next to the plain channel, to shorten the
broadcast at the top. The request buffer then crowded into the passage beside
the pool, walker logic moved below the pool, and walker nets crossed it twice
through passage buffers::

    fail setup/func/slow_1p08V_125C: -2.881 ns (at least 0), u_walker.owner_valid_q$_DFF_PN0_/Q
         to u_walker.forward_valid_q$_DFFE_PN0P_/D; 83 of 2819 endpoints miss

The fixed order was taken out again.

Third: passage buffers off the clock (8b2158d)
----------------------------------------------

The third run keeps the snapped outline and the placer's own pin order, builds
the tree with balanced levels, and no longer buffers clock nets in the passage
beside the pool. A buffer there had delayed one branch of the finished tree by
0.33 ns and taken the partition's skew to 0.68 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - First (7f31652)
     - Third (8b2158d)
   * - setup, slow corner
     - -0.994 ns, 26 endpoints
     - -0.741 ns, 20 endpoints
   * - hold, slow / fast corner
     - -0.121 / -0.053 ns
     - -0.111 / -0.047 ns
   * - clock skew
     - not read
     - 0.321 ns
   * - mean clock arrival, slow
     - not read
     - 1.274 ns
   * - clock-pin slew, typical
     - within 150 ps
     - 221 ps at one pin of 1,343
   * - DRC, LVS, antennas, router
     - pass
     - pass, 0 violations
   * - IR drop
     - pass
     - 0.07%
   * - mutants
     - pass
     - 90% and 90%

Every other check passed in the third run, except ``record``, which wants
``runs/signoff.csv`` written by a run with ``--record``. The one slow clock pin
(``u_walker.pending_pool_word_q[26]``) hangs on a net whose driver lies below
the pool and whose loads lie above it, so the route detours through the
passage. The remaining setup misses run from the request buffer's read
selector into the bucket table's address, and the hold misses from the
walker's pending word into the bucket table's write data. A scripted ECO
stage on the routed database is the fix for both; it is not landed yet.
