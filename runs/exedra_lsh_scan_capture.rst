Top scan capture
================

The scan shift simulation of the routed top (``make scan-shift
SCAN_LEVEL=exedra_lsh``, netlists of ccf2a0d with the partition's ``eco``
netlist) shifted all 32 chains intact, but its capture check failed on one
chain::

    SCAN chain 0 captures changed 6 of 2 x 336 flops
    SCAN chain 4 captures changed 10 of 2 x 336 flops
    SCAN chain 8 captures changed 0 of 2 x 336 flops
    SCAN ERROR: chain 8: neither capture cycle changed a flop
    SCAN chain 12 captures changed 12 of 2 x 336 flops

Chain 8 is the first chain of ``u_table2``. Chains 0, 4 and 12 are the same
chain in the other three copies.

Cause
-----

The test was at fault, not the design. Every copy uses the one partition
netlist, so the chain order is the same in all four. The first chain starts at
the pin edge and holds 327 request buffer flops and nine ``bitpos_q`` flops.
The request buffer flops are clocked through the entry clock gates, which stay
closed in capture unless a request is written, and no request was written in
either capture. That leaves the nine ``bitpos_q`` flops, whose D is
``cfg_bitpos``. At the top ``cfg_bitpos`` comes straight from the register
file's scan flops (``bitpos[215:144]`` for ``u_table2``).

The second capture started from the complement of the first load. That
complements a ``bitpos_q`` flop and its source together, so such a flop
changes in both captures or in neither. The test assumed that it changes in
exactly one, which only holds when D comes from the pins. The counts 6, 10 and
12 are all even for this reason. A copy of the testbench that printed the D
and Q pins of the nine flops before the first capture (seed 1, not kept) found
3, 5, 0 and 6 of them different in ``u_table0`` to ``u_table3``. For
``u_table2`` the nine flops read as follows, and the second capture read the
same with every value complemented::

    DBG t2 pos 310 bitpos_q[20] Q=0 D=0
    DBG t2 pos 311 bitpos_q[4] Q=1 D=1
    DBG t2 pos 312 bitpos_q[52] Q=1 D=1
    DBG t2 pos 313 bitpos_q[53] Q=1 D=1
    DBG t2 pos 314 bitpos_q[68] Q=0 D=0
    DBG t2 pos 315 bitpos_q[61] Q=0 D=0
    DBG t2 pos 316 bitpos_q[29] Q=0 D=0
    DBG t2 pos 323 bitpos_q[22] Q=1 D=1
    DBG t2 pos 324 bitpos_q[1] Q=1 D=1

The chance of this is about 1 in 512 for each copy. The same simulation with
seeds 2 to 150 passed every time, and chain 8 changed 6 to 73 flops at seeds 2
to 8 (73 and 71 at seeds 4 and 5, more than the nine ``bitpos_q`` flops can
give, so a request was written into the buffer). Both kinds of flop in the
chain capture at other seeds, so the RTL and the flow were left alone.

Fix
---

The testbench now runs eight capture cycles, each from its own random load. It
also counts a change as captured only where the new value is one that no shift
from the neighbouring flop gives. It fails a chain in which no capture changed
a flop, and a chain in which every change took the neighbour's load, as in a
shift. The second case is a scan enable stuck high, which the old check passed
because the clocked flops of such a chain still change in capture.

The self-test (``make scan-shift-selftest``) makes a copy of the partition
netlist with three faults and expects each to fail, and no other chain. The
same copy was also run through the old testbench (1aa7147):

.. list-table::
   :header-rows: 1
   :widths: 10 30 24 36

   * - Chain
     - Fault in the copy
     - Old testbench
     - New testbench
   * - 0
     - D of every flop tied to its own Q
     - fails, no change
     - fails, ``no capture cycle changed a flop``
   * - 1
     - SCE of every flop tied high
     - passes, 48 changes in two captures
     - fails, ``every flop that changed took its neighbour's load``
   * - 2
     - scan input of the middle flop tied low
     - fails, broken
     - fails, ``chain 2 is broken``

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run, seed 1
     - Before (1aa7147)
     - After (da8b14d)
   * - top, ``make scan-shift SCAN_LEVEL=exedra_lsh``
     - fail, chain 8 unchanged in two captures
     - pass, chain 8 changed 0 7 4 5 6 4 3 2 flops in the eight captures,
       16 times to a value that no shift gives
   * - partition, ``make scan-shift``
     - pass
     - pass, the first chain 19 times to a value that no shift gives
   * - ``make scan-shift-selftest``
     - pass, one cut link
     - pass, all three faults caught
   * - simulation time at the top, one CPU
     - 3.1 s
     - 9.3 s (the build takes 4 to 7 minutes in both)

The fewest captured changes in any chain of the routed top is 16, in chains 0
and 8. Over seeds 1 to 60 the new test passed every time, and the fewest in
any chain was 11. The check is still statistical. Its loads are random with a
fixed seed, so a chain of a few flops that all copy other scan flops can show
no captured value by chance, now about once in 10^9 for the first chain of a
partition. A scan enable stuck high on only some flops of a chain passes while
the other flops capture, and the captured values are not compared with a model
of the logic.
