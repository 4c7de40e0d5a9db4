========================
Exedra-LSH design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only faults that they
could show with a failing case. Rows 1 to 19 are the findings of that review.
Rows 20 to 24 come from a second review of the same kind, made on the revised
plan. Row 25 was found in the RTL and changed the partition's ports. Rows 26
to 29 were found in the top's first runs through the clock tree and global
routing, and changed the floorplan, the reset distribution and the partition's
outline. Row 31 was found after RTL freeze in the bench's rate figure and
changed the top's merge. Row 32 was found in the top's clock tree timing after
that change and changed the merge, its input queues and the request store. Row 33 was found
after RTL freeze by the failing full-load runs and changed the request store's
release, the selection and the bank queues. Rows 34 to 40 come from two reviews
of that change by reviewers who had no part in it, made before its RTL was
committed, each given the requirements, the specification and the change.
Row 42 was found in the constraints after release 1.3 and changed the
shift mode. Every later change to the architecture gets the same review. No requirement
was eased.

A serious fault breaks a requirement or loses data. A minor fault is a gap in
the plan with a local fix. Every fix below is part of the Exedra-LSH
specification and interface documents. Bench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two inserts to one bucket in consecutive cycles. The second reads the
       bucket before the first has written it and one ID is lost. With a full
       bucket both allocate a pool entry and one entry leaks. The same ID sent
       twice in a row is filed once.
     - serious
     - The walker forwards its pending bucket write to every later read of
       that address. The pool pointer is taken when the allocation is
       decided.
     - ``+test=ordering`` and ``+test=pool_full`` pass; the walker model
       (``make model``) passes
   * - 2
     - An insert held at the broadcast stage until earlier queries have read
       the store stops the stream for about 10 cycles, so a mix of inserts
       and queries misses the rate and the latency bound.
     - serious
     - Inserts pass the broadcast stage at once. The store write is queued
       for bank ``id[0]`` behind the reads of earlier queries.
     - ``+test=workload`` phases with one insert in four run at 5.572 and
       8.000 cycles a query (seed 1); ``+test=ordering`` (re-insert) passes
   * - 3
     - With ``query_valid`` held high, queries wait in the partition buffers
       and the first candidate reaches the merge 15 to 40 cycles after
       acceptance.
     - serious
     - The 8-cycle bound applies to a query that finds no earlier request
       waiting in a buffer. At the stated rate every query meets it.
     - ``make latency`` (own check at the merge input registers): 7 cycles on
       an idle pipeline and in a workload of one query in 8 cycles with one
       insert in four requests
   * - 4
     - The two distance units work on different queries in the same cycle,
       and one shared best and second-best accumulator mixes a candidate of
       the next query into the current record.
     - serious
     - Each unit keeps a partial result for its query. The selection
       combines the two when both banks are done, in a way that does not
       depend on order.
     - ``+test=bank_skew`` passes
   * - 5
     - An insert's map ID has no source at the top ports.
     - minor
     - The map ID is ``query_tag[9:0]`` of the insert.
     - every run that inserts passes, first ``+test=workload``
   * - 6
     - A seen map cleared while the next query is merged can drop an ID of
       query n + 1 that was also a candidate of query n.
     - minor
     - In a query's first merge cycle the map reads as clear.
     - ``+test=ordering`` (the same IDs in consecutive queries) passes
   * - 7
     - Bit positions written after inserts leave those entries under the old
       key, so an exact match is missed. Three separate position writes mix
       old and new keys.
     - serious
     - Configuration is written only while the engine is disabled and idle.
       Enabling after a position change clears the tables. Reset leaves the
       engine disabled.
     - ``+test=config`` passes
   * - 8
     - An APB transfer that waits for a drain or for the core's reset hangs
       the bus, for example while ``rst_n`` is held or while
       ``match_ready`` is held low.
     - serious
     - No transfer waits on the datapath. During core reset a transfer
       completes at once with ``pslverr``, from a synchronized copy of the
       reset state.
     - ``+test=core_reset`` and ``+test=backpressure`` pass
   * - 9
     - A ``pclk`` reset in mid-handshake leaves the core's acknowledge high,
       and a later transfer completes against it or applies zeroed data.
     - serious
     - The core captures address and data when its synchronized request
       rises. The ``pclk`` side starts no request until the acknowledge is
       low. The minimum reset length covers the round trip.
     - ``+test=apb_reset`` passes; the handshake model (``make model``)
       passes and fails with a shortened ``presetn``
   * - 10
     - The ``cfg_`` ports were called static, with no rule for when a change
       has settled before the first request.
     - minor
     - They change only while the engine is disabled and idle and are timed
       as ordinary paths.
     - ``+test=config`` (enable right after a change) passes. The
       partition's whole ``signoff run`` on the frozen sources (326127d, with
       ``--record``) times its 76 ``cfg_`` inputs against the 3.0 ns input
       budget in both modes at every corner, with setup slack of at least
       3.995 ns (slow) and hold slack of at least 0.084 ns (fast). Its four
       exceptions are the case analyses on ``scan_en`` and ``test_mode``, and
       they except no endpoint. The top's whole run (ccf2a0d) times the 304
       ``cfg_`` pins of the four partitions as ordinary ``clk`` paths (setup
       +4.639 ns slow, hold +0.354 ns fast), and none of its exceptions
       touches them.
   * - 11
     - Leaving test mode without a reset leaves scan values in the crossing
       registers, which can perform a write.
     - minor
     - Both resets must be asserted across the fall of ``test_mode``.
     - ``make scan-exit`` on the routed top (netlists of ccf2a0d, test of
       1cd3a59) passes for seeds 1 to 200: after a random load of all 32
       chains and both resets held 80 ns past the fall of ``test_mode``,
       every register reads its reset value, no register file access runs
       without a transfer, and a query, an insert and a query give the
       expected records. With ``test_mode`` lowered and no reset, 78 of the
       200 loads fail, and 34 ran a write that no transfer asked for (runs
       record *Leaving test mode*).
   * - 12
     - With one candidate, a missing second distance of 511 makes the ratio
       test accept any distance once the ratio is 129 or more.
     - minor
     - A missing second counts as 256 in the test. The record still shows
       511.
     - ``+test=ratio`` passes
   * - 13
     - A partition buffer of 20-bit entries leaves a partition at 2,000 to
       3,500 cells, and the sizing parameter cannot move the total toward
       71,000.
     - serious
     - The buffer holds whole requests and the key is formed at its head.
       Cells are counted at the first synthesis and the planned sizes are
       corrected if still off.
     - trial synthesis at ``QUERY_DEPTH`` 2, 3, 4 and 8 (runs record *Trial
       synthesis*); 3 is the default
   * - 14
     - An outline of 3,100 x 1,940 um leaves no room for the power ring or
       for the halos of the store macros.
     - serious
     - The outline is derived from the measured partition, the band and the
       ring margin, then set to 1.6:1.
     - own floorplan check in CI on the partition; the top's outline is
       fixed at RTL freeze and held by the goal on ``die_area_um2`` (whole
       top ``signoff`` run in *Top routed*)
   * - 15
     - A central band 140 um high needs about 155,000 um² of cells (62%
       before repair) and carries about 385 through nets against about 450
       usable tracks.
     - serious
     - The band is about 240 um high, sized for half its usable tracks.
     - global-route congestion report of the top in *Top routed* (band of
       320 um, 0 overflow) and *Top clock trunk and wire estimates* (0
       overflow)
   * - 16
     - In shift mode the APB flops are clocked near the pad, about 3 ns
       ahead of the balanced core registers. This breaks the 0.7 ns skew
       limit and needs large hold padding on chains that mix them.
     - serious
     - The test multiplexer's ``clk`` input is a tap of the balanced tree,
       and the APB flops form a chain of their own.
     - on the routed top of *Top routed* the APB flops were clocked at
       8.52 ns in ``shift``, because the tree builder padded the
       multiplexer's input. With the scripted trunk the input sits on a tap:
       on the routed top of *Top repair margins* (flow of 2f8404a,
       extracted) ``make clock-tree-report`` reads the same 4.527 ns
       insertion and 0.756 ns skew in ``shift`` as in ``func`` at the slow
       corner (4.610 ns and 0.727 ns with the capacitance scaled as sign-off
       scales it, scripts of 7737c51), and sign-off's port register skew passes (0.216 ns in
       ``shift``). Shift hold from ``scan_in[31]`` and the APB inputs to the
       APB flops passes: the flow's view now holds those inputs 0.45 ns
       longer, since it times ``test_mode`` at 0, where the path through the
       multiplexer does not exist (it missed by 0.149 ns on ccc0f9a). Every
       chain shifts intact (``make scan-shift``). The multiplexer's two copies
       take ``clk`` from different taps, and one APB scan path missed shift
       hold by 0.011 ns at the fast corner on the flow of 2c4b4f5; the final
       stage's hold repair reads hold with ``test_mode`` at 1 too, and on the
       routed top of 64bc98c sign-off's shift hold passes and the clock tree
       report reads 4.535 ns and 0.639 ns in ``shift`` as in ``func`` (run
       *Top hold repair at the final stage*)
   * - 17
     - SRAM input hold (about 1.0 ns on data and 0.85 ns on address at the
       slow corner) and the broadcast fan-in need 1,200 to 2,400 delay
       cells that no budget holds.
     - minor
     - They are counted separately in the sizes and the channel areas.
     - partition after global route: 2,608 buffers and delay cells in 13,218
       cells (runs record *Partition trial*); routed top of *Top repair
       margins* (flow of 2f8404a, the same layout as release 1.0): 1,417
       delay cells among 68,348 cells without fill, decap and tap cells
   * - 18
     - The count of ones after the XOR does not fit one cycle at the slow
       corner (about 7 ns for the adder tree alone).
     - minor
     - The count is pipelined over two or three stages.
     - placed top at the slow corner, see the runs table
   * - 19
     - A stock clock trunk of about 4.9 mm gives 3.8 to 4.5 ns of insertion
       delay, close to the 5.1 ns cap.
     - minor
     - The trunk is built by script on Metal5 and TopMetal1 at double width
       and spacing.
     - ``make clock-tree-report`` after the tree: stock tree 5.509 ns,
       scripted trunk 4.684 ns at the slow corner (estimated wires, *Top
       clock trunk and wire estimates*); routed top of *Top repair margins*
       (the layout of release 1.0), extracted, with the capacitance scaled as
       sign-off scales it: trunk 3.134 ns, insertion delay 4.610 ns across
       both levels; routed top of 64bc98c (*Top hold repair at the final
       stage*): trunk 3.022 ns, insertion delay 4.535 ns
   * - 20
     - A query follows a link to a pool entry whose allocating insert has not
       yet written it. The pending bucket write is forwarded but the pool
       write is still pending, so the query reads a stale entry and misses
       four IDs.
     - serious
     - Pending pool writes are forwarded too, or the read waits. The query
       sees all five IDs.
     - ``+test=ordering`` (query with two links, insert into the full bucket,
       query of it) passes; the walker model finds the fault in the plan's
       pipeline and passes on the design's
   * - 21
     - A clock tree within 5.1 ns and 0.7 ns can still miss the output
       budgets when they are counted from the edge at the ``clk`` pin.
       ``query_ready`` has 8.695 - 0.26 - 3.9 = 4.535 ns for insertion delay,
       flop and output buffer, the match outputs 4.935 ns.
     - serious
     - The insertion target was derived from the output budgets, about 3.6 ns
       at the ``query_ready`` register and 4.3 ns at the farthest sink, and
       split between trunk and partition before hardening. These outputs
       come straight from flops. The hardened partition's tree did not meet
       its share, so the split was derived again from the runs (specification,
       *Clocking*): the pin-edge targets are given up, the port budgets are
       counted from the mean arrival at the port registers as sign-off counts
       them, and the integration notes and the top's Liberty view give the
       latency that the neighbouring blocks' clocks must match.
     - ``make clock-tree-report`` on the top after its stock tree (a8cd5df):
       the ``query_ready`` register at 4.79 ns and the latest sink at 5.84 ns
       at the slow corner. On the routed top of the flow of 64bc98c (run
       *Top hold repair at the final stage*) the register reads 4.321 ns and
       the latest sink 4.535 ns, so the case still fails from the pin edge,
       as the specification states; sign-off's port budget check (``clocks``)
       passes
   * - 22
     - A reset of one domain clears handshake data that the other domain is
       about to capture.
     - serious
     - Address, write data, write bit and read data are held in flops without
       reset, loaded only when the request or acknowledge rises, and stable
       until the handshake ends.
     - ``+test=core_reset`` and ``+test=apb_reset`` pass; the handshake model
       passes
   * - 23
     - Hold between APB and core flops is never checked in scan capture
       (``test_mode`` = 1, ``scan_en`` = 0), where those paths become
       synchronous on ``clk``.
     - serious
     - The project's own timing scripts add a capture analysis
       (``test_mode`` = 1, ``scan_en`` = 0, ``clk`` at 40 ns), with hold
       repair on those paths at both corners.
     - ``make capture-hold`` on the placed top with ideal clocks: every
       APB-to-core and core-to-APB path holds (+0.106 ns at the fast corner).
       On the routed top of *Top routed* core-to-APB hold missed by 4.273 ns,
       because the APB flops were clocked late through the multiplexer. On
       the routed top of *Top repair margins* (flow of 2f8404a, scripted
       trunk) core-to-APB hold reads +0.111 ns at the slow corner and
       -0.003 ns on one endpoint at the fast corner, and -0.036 / -0.026 ns
       over every path. With the extracted
       capacitance scaled per corner as sign-off scales it (scripts of
       7737c51, same layout): core-to-APB +0.106 ns slow and -0.000 ns on one
       endpoint fast; over every path +0.004 ns slow and -0.046 ns fast, the
       fast misses being the store macros' data inputs that miss func hold
       too. The final stage's hold repair reads hold with ``test_mode`` at 1,
       the clocking of capture, and on the routed top of 64bc98c (*Top hold
       repair at the final stage*) ``make capture-hold`` passes: core to APB
       +0.258 / +0.063 ns (slow / fast), every path +0.093 / +0.007 ns
   * - 24
     - A clear command followed by the enable empties the tables under
       queries already accepted.
     - serious
     - The clear command and the setting of the enable are refused with
       ``pslverr`` unless the engine is disabled and idle.
     - ``+test=config`` passes
   * - 25
     - An insert leaves the request store once its bank write is done, which
       can be before every partition has filed it. The engine then reads as
       idle, and a bit-position write or a clear can land under that insert.
     - serious
     - Each partition reports ``stat_idle`` from a flop, which falls on the
       edge that hands it a request, and the engine is idle only when all
       four report idle.
     - ``+test=pool_full`` reads STATUS at swept delays as each table takes
       its last pool entry, and an idle engine must already show every pool
       full bit; it catches the mutant that ignores a busy walker in
       ``stat_idle``. A write landing under an insert cannot be reached at
       the ports, because a write that needs an idle engine comes at least
       19 cycles after the disable and the partitions finish their last
       insert at most 3 cycles after the top.
   * - 26
     - The central band at 240 um cannot carry the top's east-west nets. At
       the band's middle about 950 nets cross (the request to the far
       partition pair, the descriptor on its way to the request store, and
       the bit positions for the east partitions), against about 885
       horizontal Metal3 and Metal5 tracks. A global route of the placed top
       still had 2,309 overflows after 15 of its 30 extra iterations, half of
       them in the band between x = 800 and 1,200 um and the rest on tracks
       over the partitions, which have none.
     - serious
     - The band is 320 um high, which gives about 1,180 tracks after the
       router's reductions, and the top's Metal2 and Metal3 reductions are
       0.3 in place of the partition's 0.65 and 0.5. The outline follows from
       the new band height.
     - the top's global route (see the runs record)
   * - 27
     - The core reset leaves one synchronizer and reaches the four partitions'
       ``rst_n`` pins up to 2 mm away. After the clock tree the path misses
       the partition's input budget by 0.81 ns (``u_table3/rst_n``).
     - serious
     - Each partition gets a release flop of its own beside its pins, so it
       leaves reset one cycle after the top's logic. Test mode bypasses the
       flops.
     - the top's clock tree run; ``+test=core_reset`` passes
   * - 28
     - The bound on ``rst_n`` and ``presetn`` (one period, clock latency left
       out) is measured from an input delay that counts from the registers'
       mean clock arrival, so after the tree the bound misses by the whole
       insertion delay (-0.44 ns at the core synchronizer).
     - minor
     - The bound adds the mean clock arrival back.
     - the top's clock tree run
   * - 29
     - The partition outline (922.02 um square) is not a whole number of
       tracks, so the pins of the mirrored copies lie 0.42 um off the top's
       Metal2 and Metal4 tracks.
     - minor
     - The outline is 922.08 x 922.32 um. A fixed pin order with the request
       at the channel end was tried as well, to shorten the broadcast nets,
       and was taken out again: it crowded the request buffer into the
       passage beside the pool, and the routed partition missed setup by
       2.88 ns through walker nets that crossed the pool twice.
     - the partition's floorplan check
   * - 30
     - With the top's scan flops in, 1,374 nets crossed the central band at
       x = 1,100 um, between the west and east pin clusters, against about
       1,180 horizontal tracks, and the top's global route did not converge.
       Of these, 395 carried the ingress descriptor on its way to the request
       store in the store column and its fan-out buffers, beside the 290 of
       the broadcast request that cross there anyway.
     - serious
     - The request store takes the descriptor one cycle after the move, from
       the broadcast register, and the top's Metal3 and Metal5 reductions are
       0.2 and 0.1. The placed top then has 887 crossings there, and its
       global route ends with no overflow after 5 extra iterations.
     - the top's global route (see the runs record); the bench and
       ``make latency`` pass
   * - 31
     - In the workload's full-load phases the merge takes exactly 8 cycles
       for every query, for 15 candidates as for 16, and is busy in every
       cycle of the measuring window. Each acceptance waits for a store slot,
       which a query frees when its record is pushed, and that comes later
       when its last reads wait in the bank queues. The mean interval
       then reads 8 plus the difference of those waits at the window's ends:
       8.002 at seed 1 (the query admitting the window's last one waited a
       cycle longer in bank 1's queue than the one admitting its first), and
       7.997 to 8.003 over seeds 1 to 10.
     - serious
     - A query's last merge cycle also takes the next query's first ID when
       its second pick is free, the next request is a query and a queue that
       finished earlier holds that ID. The ID reads the seen map as clear,
       the map keeps it alone, and it counts toward the next query. The
       change is in ``lsh_merge`` alone, so the partition is unchanged.
     - ``+test=rate`` (merge at its limit, bank load moved to the end of each
       query halfway through) reads 8.024 before the change and 7.530 after;
       ``+test=workload`` reads 7.743 to 7.784 over seeds 1 to 10;
       ``make rate-trace`` shows the merge's cycles for each query
   * - 32
     - With the change of row 31, the top's clock tree run misses setup by
       1.786 ns in the merge's single-cycle loop. The loop starts at a
       candidate queue's read pointer, reads the queue, chains the picks
       through the four streams, waits for the end of the query before the
       overlap pops a finished stream, and reaches the request store about
       1 mm away for the current request's kind and its advance. Its data
       path is about 8.9 ns deep at the slow corner.
     - serious
     - Each candidate queue holds its two oldest entries in registers. The
       merge keeps its own copy of each request's kind and map ID by store
       slot, written from the broadcast register, and its own position in
       it. The picks are flat over the streams, the overlap is found from
       per-stream flags, and the bank room is registered from the bank
       queues' next level. The merge takes the same IDs in the same cycles.
       An insert into an idle engine, and an insert that moves into the store
       in the cycle before the previous query's last merge cycle, is merged
       one cycle later in a cycle of its own, which costs no rate (a
       side-by-side run of both designs on every bench run found the same
       takes, records and acceptance cycles). After the
       clock tree's repair the loop's endpoints are within 0.01 ns of zero,
       with no margin of their own, and another placement of the same loop
       read -1.226 ns on the wires between two queues. The loop is not
       closed with margin.
     - the top's clock tree run (-0.099 ns, from -1.786 ns, see the runs
       record); every bench run,
       ``make latency`` (7 cycles), ``+test=rate`` (7.530) and
       ``+test=workload`` (7.743 to 7.784 over seeds 1 to 10) unchanged
   * - 33
     - At the full load of 16 candidates a query the merge starts a query
       every 8 cycles, but a store slot is freed three cycles after the
       selection takes the query's results, 12 to 15 cycles after its last
       merge cycle depending on how late its IDs reach the banks. With the
       store full, acceptance follows the releases, and a stream that moves
       from one bank order to the other reads 8.036 (``make rate-full``, 83
       intervals). Where one query's last four merge cycles and the next
       query's first four bring all sixteen IDs to one bank, the bank queue
       holds nine reads, above the merge's issue level of 7, and the merge
       waits, so 1,012 queries of changing bank order read 8.057
       (``+test=full_load``, stream 3). Found after RTL freeze by the failing
       ``make rate-full`` and the new full-load run, which are this change's
       reason.
     - serious
     - A query's slot is freed 13 cycles after the merge queues its counts,
       or later if the selection has not yet reported the take of its
       results, so at the full load every slot is freed exactly 16 cycles
       after its last merge cycle. The hold is derived from the longest
       legal wait (specification, *Store slots*). The selection reads the
       tag when it takes the pair and registers its report. The bank queues
       grow from 16 to 18 entries, 15 after row 38 (*Bank queues*). The partition is
       unchanged.
     - ``+test=full_load`` (8.036, 8.036 and 8.057 before, 8.000 in every
       stream after); ``make rate-full`` (8.000); ``make slot-check``
       (freed exactly 16 cycles after the last merge cycle for all 1,216
       full-load queries, never before both results are taken, in every
       run); ``+test=rate`` 7.494; ``+test=workload`` 7.760; ``make
       latency`` 7 cycles
   * - 34
     - With the slot freed when the selection takes the results (row 33), a
       query can sit in the selection's pair and combine stages with the
       store already empty. With ``match_ready`` low and six queries owed,
       the engine read idle, so clearing the enable and writing RATIO was
       accepted, and the two queries still ahead of the ratio test left with
       ``accepted`` = 0 instead of 1. Found by the review of row 33's change
       before the RTL was committed.
     - serious
     - The selection reports its pair and combine stages as busy, and the
       engine is idle only when they are empty (specification,
       *Configuration*).
     - ``+test=backpressure``: six queries owed with ``match_ready`` low,
       STATUS must read busy and the RATIO write must be refused; the check
       fails on the change without the fix (2 wrong records)
   * - 35
     - The specification said that with ``match_ready`` low up to six more
       queries could be accepted than before the change. Only the pair and
       combine stages newly free their slots, so 14 are accepted from idle
       where 12 were.
     - minor
     - The specification gives the stall depth as ``QUERY_DEPTH`` + 11
       (14) and where each query sits.
     - ``+test=backpressure`` counts the queries accepted with
       ``match_ready`` low from idle and requires 14 (12 on the RTL before
       the change)
   * - 36
     - The specification listed three causes for a slot waiting past its
       hold. Light queries sent back to back are a fourth: their reads can
       outrun their merge cycles, so a bank queue builds a backlog. In the
       workload's first phase at seed 1, 89 of 633 slots were freed after
       the hold, at no cost to the rate (4.53 cycles a query).
     - minor
     - Listed in *Store slots*.
     - ``+test=workload`` (light phase 4.530); ``make slot-check`` judges
       only the full load's windows for the exact release
   * - 37
     - The hold has no margin, and the bench could not tell a hold one cycle
       short from the right one: with a hold of 12, every stream of
       ``+test=full_load`` still read 8.000, because each window starts and
       ends on queries of the same timing. A stream of 48 queries with the
       banks alternating over two links, then 48 whose last four merge
       cycles bring all eight even IDs, reads 8.012 with a hold of 12 and
       8.000 with 13.
     - minor
     - None in the RTL. ``+test=full_load`` gained that stream as its
       fourth, in the same figure.
     - ``+test=full_load`` with a hold of 12 fails; ``make slot-check``
       fails on it too (579 errors in the full-load run)
   * - 38
     - With 18 entries and the merge issuing up to a level of 9, three
       entries of each bank queue can never be used: the room check counts
       nine pushes for the three steps in flight but not the three entries
       that a queue of three or more sends in those cycles, so the level
       never exceeds 15 (13 was the highest in any run).
     - minor
     - The queues have 15 entries and the merge issues while a queue's next
       level is at most its depth less 6, which gives the same issue level
       of 9 with 84 fewer flops (specification, *Bank queues*).
     - every bench run; ``make slot-check`` asserts that no bank queue
       holds more than 15 entries, and its run ``+test=queue_bound`` fills
       both queues to exactly 15 and fails with the issue level one higher
   * - 39
     - The engine's idle term for the selection (row 34) was covered by no
       run of the bench's list, and all twelve passed with it removed.
     - minor
     - None in the RTL. ``+test=backpressure`` gained the stall sequence of
       row 34.
     - ``+test=backpressure`` fails with the term removed (STATUS idle, the
       RATIO write accepted, two wrong records)
   * - 40
     - The pending list, the README, the integration notes and the run
       record still gave ``make rate-full`` as failing at 8.036.
     - minor
     - Updated with the change's figures.
     - ``make rate-full`` and ``+test=full_load`` in ``make signoff``'s own
       checks
   * - 41
     - In release 1.3, ``signoff``'s ``rtl`` check fails on the top: 154 of
       8,811 registers' next states differ from the RTL, and 76 macro inputs,
       the partitions' resets among them. The store slot hold's slot line was
       an unpacked array shifted as a whole, and synthesis names its 39 flops
       as two flattened vectors (``hold_slot_q[0][0]`` to ``[0][23]`` and
       ``hold_slot_q[1][0]`` to ``[1][14]``), so the check pairs them by
       name with the wrong stages of the RTL and every register behind them
       is left unpaired. The synthesized netlist fails the same way, and the
       bench passes on both netlists (``gatesim``), so the layout's function
       is not in question.
     - serious
     - The slot line is a packed array shifted in one assignment, as its
       valid line is. The function is unchanged. This change after the RTL
       freeze has the failing ``rtl`` check as its reason.
     - ``signoff``'s ``rtl`` check on the synthesized netlist of the changed
       RTL passes (7 of 7 items, 14 points on random cycles as in release
       1.2); every bench run and ``make slot-check`` pass
   * - 42
     - The shift mode held ``scan_en`` at 1 by case analysis at both levels,
       and static timing starts no path at a port with a case value. No
       signed-off mode timed ``scan_en`` to a scan flop's or clock gate's
       scan-enable pin, for setup or hold; only the flow's view checked its
       hold.
     - serious
     - The shift mode holds ``test_mode`` alone and leaves ``scan_en`` free,
       against the 40 ns test clock with its 10 ns budget. The flow's view
       keeps its false path on setup from ``scan_en``, and also holds
       ``scan_en`` 0.45 ns longer against ``pclk``, as it does the other
       inputs of the APB flops.
     - ``make flat-timing`` fails a ``shift`` session in which ``scan_en``
       is held or any scan-enable pin lacks a setup or a hold path from it;
       its self-test case holds ``scan_en`` at 1 in ``shift``. On the
       fourth run's partition it passes with all 1,346 pins timed and fails
       with the constraints of 502b4a2. In release 1.3 (3ab9305, record
       *Release 1.3*, sixth run) it passes with all 14,464 pins of both
       levels timed, and ``signoff``'s slack check times ``scan_en`` in
       ``shift`` (setup +14.210 ns slow). Its ``crossings`` check needed
       ``rst_n`` listed in ``shift`` (775b194), and passes with it; both
       levels end in SIGNOFF PASS
