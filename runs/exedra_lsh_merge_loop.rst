Merge loop at the clock tree
============================

With the merge change of design review row 31, the top's clock tree run
(sources a2e8821 with the flow of 14c42f3, ``make exedra_lsh-cts`` and then
``make exedra_lsh-timing EXEDRA_LSH_STAGE=4_cts``, *Top clock trunk*) missed
setup by 1.786 ns at the slow corner. Every one of the worst paths lay in the merge's single-cycle
loop. They started at a candidate queue's read pointer, ran through the
queue's read multiplexer, the picks of the four streams, the end of the query
and the overlap of row 31, and ended at the queues' level and read pointer, at
the merge's token IDs and at the request store's count of requests to merge,
about 1 mm away beside the store column::

    g_stream[0].u_cand_queue.u_fifo.read_ptr_q[0]$_DFF_PN0_/Q   5.158
    ...
    g_stream[3].u_cand_queue.u_fifo.level[3]$_DFF_PN0_/D       14.050
                                    -1.786   slack (VIOLATED)

The data path was about 8.9 ns deep after repair, against 8.695 ns less the
uncertainty, the setup time and about 0.6 ns of clock skew between the two
ends. The same flow read -0.98 ns before row 31, on the path to the request
store.

Cause and fix
-------------

The loop started at the queues' read pointers and took a 16-to-1 read of each
queue before any decision, it chained the picks through the four streams, it
waited for the whole pick before popping a finished stream on the overlap,
and it reached the request store for the kind of the current request and
came back to it with the advance. The fix, in the top's merge and its input
queues only:

* Each candidate queue holds its two oldest entries in registers. Its ring is
  read two and three places ahead, and a beat into an empty queue goes
  straight into the registers.
* The merge keeps its own copy of each request's kind and map ID under the
  store slot, written from the broadcast register in the cycle after the move,
  and its own position and count of requests to merge. The request store no
  longer has a merge port.
* The picks are flat sums over the streams, the overlap is found from
  per-stream flags without the picks, and an open stream's pop waits only for
  the current request and the bank room.
* The bank room is registered from the bank queues' next level, which gives
  the same value without the wire from the bank queues.
* Each queue reads its ring through two pointers of its own, at the third and
  fourth places.

The merge takes the same IDs in the same cycles as before, so every bench
figure is unchanged. An insert into an idle engine is merged one cycle later,
because the merge sees it from the broadcast register.

Results
-------

Every run uses the flow of 14c42f3. Each is ``make exedra_lsh-cts`` into its
own work folder, then the stage report at ``4_cts`` (slow corner, propagated
clocks, 5% derate, 0.26 ns uncertainty). Placement figures are before any setup repair, with ideal
clocks, and are dominated by ``buf_1`` fan-out chains that the repair
replaces, so they rank a change only roughly.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sources
     - Placement WNS, ns
     - Clock tree WNS / TNS, ns
     - Worst endpoint at the clock tree
   * - a2e8821 (row 31)
     - not run
     - -1.786 / -58.436
     - ``g_stream[3].u_cand_queue.u_fifo.level[3]``
   * - d5b835e (head registers, own request order)
     - -13.317
     - -2.30 in repair, stopped
     - ``g_stream[2].u_cand_queue.head_q[5]``
   * - 72c1c15 (flat picks)
     - -7.988
     - not run
     - n/a
   * - 1d94d37 (bank room registered)
     - -9.280
     - -1.277 / -73.951
     - ``g_stream[1].u_cand_queue.head_q[1]``
   * - 9b92e71 (overlap from flags)
     - -3.680
     - -0.525 / -1.421
     - ``u_merge.unique1_q`` (seen map read); loop -0.09
   * - f9b8501 (own ring pointers for the third and fourth places)
     - -5.631
     - -0.099 / -0.228
     - ``u_distance0.access_query[73]``; loop -0.01
   * - 146f1b1 (kind and presence of the current request registered,
       reverted)
     - -4.875
     - -1.226 / -84.611
     - ``g_stream[2].u_cand_queue.head_q[5]``

At 1d94d37 the worst path runs from stream 0's ``head_valid`` to stream 1's
head register. Its logic is short, but about 2.4 ns of it lies in three long
wires and one weak gate driving 141 fF::

    _43567_/Y (sg13g2_nor3_2)      0.141 pF   1.071 ns   9.991
    wire8536/X (sg13g2_buf_8)      0.216 pF   0.628 ns  10.620
    wire8534/X (sg13g2_buf_16)     0.212 pF   0.161 ns  11.355

The four queues sit at their partitions' pin clusters, and the loop runs from
one queue through the merge to another. The overlap of 9b92e71 took the pick
out of a finished stream's pop, and the worst path moved off the loop, to the
seen map's read of the second ID::

    u_merge.token_id1_q[2]$_DFF_PN0_/Q    5.475
    _71183_/Y (sg13g2_nand4_1)  0.059 pF  1.217 ns  11.176
    u_merge.unique1_q$_DFF_PN0_/D        12.722
                                          -0.525   slack (VIOLATED)

At f9b8501 the loop's worst path ran from a queue's read pointer through the
ring's read into the head registers (-0.094 ns at 9b92e71), and the pointers
of their own for the two places read brought every loop endpoint to within
0.01 ns of zero after the repair. Note that the flow repairs setup only to a
margin of zero, so a loop endpoint at about zero means that the repair closed
it, not that it has slack of its own. The worst path left at f9b8501 is the
store's read into a distance unit, outside the merge.

146f1b1 also registered the kind and presence of the current and next
request. Its run read -1.226 ns, on a path from stream 0's head register to
stream 2's that the change does not touch. About 2.5 ns of that path are two
small gates driving long wires, which the clock tree's repair left in
place::

    _43141_/Y (sg13g2_nor3_2)     0.131 pF   1.523 ns   7.799
    _43215_/Y (sg13g2_nand2_2)    0.223 pF   1.037 ns  10.469

The change was reverted, so the sources are those of f9b8501. The spread of
the last two runs shows that the loop has no margin at the clock tree. Its
delay now depends on where the placer puts the merge between the four queues,
which sit at their partitions' pin clusters.

Function
--------

On f9b8501 every bench run of the top passes, ``+test=rate`` reads 7.530 and
``+test=workload`` reads 7.743 to 7.784 over seeds 1 to 10, the same as
before. ``make latency`` reads 7 cycles idle and in the workload, and
``make four-state`` and ``make rate-trace`` pass. ``signoff --only
lock,design,bench,mutants,coverage`` passes on the top (mutants 27 of 30 and
18 of 20, lines 100%, branches 99.2%) and on the partition, whose bench
reads the top's files (mutants 27 of 30 and 19 of 20).

What was not run
----------------

Only the clock tree stage was run. The top was not routed with these sources,
so hold repair after routing, the routed slack and the gate-level bench are
not known. The first trial (d5b835e, picks still chained through the streams)
was stopped during the clock tree's setup repair at -2.30 ns (flow log), and
72c1c15 was stopped after placement.
