========================
Exedra-LSH specification
========================

Exedra-LSH matches 256-bit binary descriptors against a map of 1,024 stored
descriptors by locality-sensitive hashing. It is built in IHP SG13G2 and runs
at 115 MHz. A request carries a descriptor, a 16-bit tag and an insert/query
bit. Four hash-table partitions, one design placed four times, each turn the
descriptor into a 9-bit bucket key and return the map IDs filed in that bucket
and its overflow chain. The top merges the four candidate lists, drops
duplicates, reads each unique candidate's descriptor from the map store,
computes Hamming distances in two units and emits one 46-bit match record per
query. An insert files its map ID in all four partitions and writes its
descriptor into the store.

Ports, registers, word formats and the outcome of every collision between
requests are given in the Exedra-LSH interface document.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 34 12

   * - Level
     - Module
     - Instances
     - SRAMs
     - Planned cells
   * - Partition
     - ``lsh_table``
     - ``u_table0`` to ``u_table3``
     - bucket table ``u_bucket_ram``, overflow pool ``u_pool_ram``
     - 8,600 each
   * - Top
     - ``exedra_lsh``
     - one
     - store bank 0 and bank 1, four macros each (``u_ram0`` to ``u_ram3``
       in each distance unit)
     - 39,000 own

Every SRAM is ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um, all
signal pins on the bottom edge in Metal2, power on Metal4 stripes), used
through the wrapper ``sram_512x64``. The wrapper ties the BIST port off, ties
``A_DLY`` to 1, sets every bit of ``A_BM`` and holds ``A_MEN`` low when the
memory is idle. Read data appear after the edge that samples the read and hold
until the next read. Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``,
test enable on ``scan_en``), synchronizers (``sync_2ff``, ``reset_sync``) and
the APB clock multiplexer (``test_clock_mux`` around ``sg13g2_mux2_2``) also
sit behind wrappers. The kit cell or macro inside a wrapper is named
``u_macro`` or ``u_cell`` (for example ``u_table0/u_bucket_ram/u_macro``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``exedra_lsh``
     - top assembly
   * - ``lsh_ingress``
     - ingress register at the west edge, ``query_ready``
   * - ``lsh_broadcast``
     - broadcast register and the mask of partitions that have taken it
   * - ``lsh_request_store``
     - the last ``QUERY_DEPTH + 4`` requests in order (descriptor, tag)
   * - ``lsh_cand_queue``
     - merge input queue, one per partition, with its two oldest entries in
       registers
   * - ``lsh_merge``
     - merge, the kind and map ID of each request in the store, seen map,
       bank queues and per-bank count queues
   * - ``lsh_distance_unit``
     - one store bank: four macros, write path, read, XOR, count, partial
       result
   * - ``lsh_select``
     - combination of both banks, ratio test, record queue, ``match_`` port
   * - ``lsh_table``
     - partition top
   * - ``lsh_request_buffer``
     - ``QUERY_DEPTH`` whole requests at the pin edge
   * - ``lsh_key_select``
     - nine 256-to-1 multiplexers that form the key
   * - ``lsh_walker``
     - bucket and pool reads, insert, clear, forwarding of pending writes
   * - ``lsh_cand_output``
     - partition output register at the pin edge
   * - ``lsh_apb_slave``
     - APB slave, ``pclk`` half of the handshake
   * - ``lsh_reg_file``
     - configuration and status registers, core half of the handshake

A generic FIFO (``lsh_fifo``) and a pipelined count (``lsh_popcount``) may be
used inside these. Every module has its own file of the same name.

``QUERY_DEPTH`` is a parameter of ``lsh_table`` with the default 3, accepted
from 2 to 8. The top instantiates ``lsh_table`` without a parameter override
and uses a local constant of the same value for its request store.


Request flow
============

A request is accepted at the west edge and registered in the ingress stage.
The map ID of an insert is ``query_tag[9:0]``. One cycle later the request
moves into the broadcast register in the central band, where the four
partitions' pin clusters meet. The broadcast register holds the request until
every partition has taken it, and drives the four partitions over short wires.
The move into the broadcast register also writes the request into the request
store, which keeps every request, insert or query, in order until its slot is
freed (*Store slots*). The store takes the tag with the move and the
descriptor one cycle later from the broadcast register, so that the descriptor
crosses the middle of the central band only once. The merge keeps its own copy of each request's
kind and map ID under the same store slot, written from the broadcast register
in that same cycle. The first read of a descriptor comes at least three cycles
after it is written (an insert into an idle engine).

Inside a partition the request is written, whole, into the request buffer at
the pin edge, and the arriving wires end in flops. The walker takes one request
at a time from the head of the buffer. Nine 256-to-1 multiplexers form the key
from the head entry (key bit k is ``desc[bitpos[k]]``), and they have a full
cycle from that local register to the SRAM address pins. A query reads its
bucket and then follows at most ``chain_limit`` links through the overflow
pool. The SRAM clock-to-output is 6.4 to 6.7 ns at the slow corner, so every
SRAM output is registered with no logic ahead of the flop, and each link costs
two cycles. A query with two links takes six walker cycles, and consecutive
requests overlap their bucket and pool reads so that the walker sustains one
query in eight cycles.

Candidates return to the top on the ``cand_`` link, two IDs a beat. Every
query gives at least one beat from each partition, which tells the top when a
partition has finished with it. Inserts give no beat.

The merge takes up to two IDs a cycle from the heads of the four candidate
queues, in any combination, and takes no ID of the next query before the
current query's last merge cycle. Each queue is deep enough to hold the next query's beats while the
current query is merged. Both IDs are checked and set in a 1,024-bit seen map
in the same cycle and are also compared with each other. In a query's first
merge cycle the map reads as clear, and the clear of the previous query's bits
takes effect in that cycle. No cycle is lost, and an ID of the previous query
is not dropped from the next. A unique ID goes to the queue of bank ``id[0]``,
tagged with its query's request store slot. When a query has been merged, the
number of unique IDs each bank received (which can be 0) goes into that
bank's count queue.

Each candidate queue holds its two oldest entries in registers, next to the
merge. The merge decides its picks, the end of a query and the start of the
next from these registers, its own state and its copy of the request order
alone, and the decision pops the queues and moves its position in that copy
in the same cycle. This single-cycle loop therefore stays inside the central
band and never reaches the request store in the store strip. A beat that
arrives at an empty queue goes straight into the registers, so it can be
merged in the cycle after it arrives, as from any other queue entry.

A query's last merge cycle also takes the next query's first ID when three
conditions hold: the last cycle takes at most one ID of its own, the next request
in the store is a query, and a queue that finished the current query in an
earlier cycle already holds an ID of the next one (the lowest such queue is
taken). That ID is the next query's first and reads the map as clear. It is
not compared with the other ID of the cycle, the map afterwards holds it
alone, and it counts toward the next query's bank count. This is needed for
the rate, because without it a query of 15 candidates takes as many merge
cycles as one of 16.

Inserts pass the broadcast stage at once. The merge follows the order of its
copy of the request store, and when it reaches an insert it queues a write of
the insert's descriptor for bank ``id[0]``, behind the reads of every earlier
query. An insert that directly follows a query is queued in that query's last
merge cycle, after its reads, so it costs the merge no cycle. The merge sees a
request one cycle after it moves into the store, so an insert that moves in
the cycle before that last merge cycle (when it waited for a store slot) and
any other insert take a merge cycle of their own. The next query moves after
the insert and its first beat reaches the merge at least six cycles later, so
that cycle costs no rate. Each bank works through its queue in order. An insert
therefore costs one bank cycle, and a query reads the descriptor that was
current when it was accepted.

Each distance unit reads row ``id[9:1]`` from its bank's four macros (macro m
holds descriptor bits ``[64m+63:64m]``), registers the 256 bits next to the
macros, XORs them with the query's descriptor from the request store and
counts the ones in a pipeline of two or three stages, one candidate a cycle.
The two units may work on different queries at once. Each keeps a partial
result for its current query (best distance and its ID, second-best
distance), and the selection stage takes a query's two partial results once
both count queues show the query complete, and reads the query's tag from the
store in the same cycle. The combined best is the smaller
best distance, with the lower ID on a tie. The combined second is the smaller
of the losing bank's best and the winning bank's second. The result does not
depend on the order in which candidates arrive.

The ratio test accepts when at least one candidate was found and
``best * 256 < ratio * second``, with the 8-bit ``ratio`` register. A missing
second distance counts as 256 in the test and reads 511 in the record.
Records leave in query order. When ``match_ready`` is low the pipeline fills
and stalls back to ``query_ready``.

Unloaded latency
----------------

The latency bound of 8 cycles applies to a query that finds no earlier request
waiting in a partition's buffer. A query that waits there is queued, not
pipelined. The bound is measured at the merge's input registers.

======  ==============================================================
Edge    Event
======  ==============================================================
0       request accepted and registered in the ingress stage
1       request in the broadcast register (central band)
2       request written into the partition's buffer at the pin edge
3       key multiplexers done, bucket address sampled by the SRAM
4       bucket word registered
5       first candidate beat registered in the walker
6       partition output register at the pin edge
7       first candidate registered in the top's candidate queue
======  ==============================================================

One cycle of the bound is left for a later stage. In the sustained workload,
with requests at the stated rate, every query meets the bound. The latency
from acceptance to ``match_valid`` is to be measured.

Sustained rate
--------------

The engine sustains one query every 8 cycles when, for every query, the four
tables return at most 16 candidates in all, no bank receives more than eight
unique ones, and no walk follows more than two links, with ``match_ready``
high. The condition counts queries alone, and a stream with inserts mixed in
is outside it. At that load the merge is busy in every cycle (16 candidates at two a
cycle) and so is each distance unit (eight reads). The testbench gives two
figures for it, and the top's sign-off holds each to at most 8:

* ``FIGURE query_interval_cycles N`` comes from the workload run, which mixes
  one insert into every four requests. N is the mean number of cycles between
  accepted queries in the steady state. The heavy phases of the workload draw
  15 or 16 candidates a query (``query_interval_full_cycles``).
* ``FIGURE query_interval_full_load_cycles N`` comes from ``+test=full_load``,
  in which every query meets exactly the full load. N is the largest mean
  interval over the measuring windows of the four streams below, which run
  one after the other in the same run.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stream
     - Queries
   * - 1
     - The stream of ``make rate-full``: the rate test's layout at 16
       candidates, with the bank load moving to the end of each query halfway
       through.
   * - 2
     - Two links entered from the other bank order. Partition 0 returns six
       odd IDs and then six even ones from a bucket and two pool entries, and
       partitions 1 and 2 return one odd and one even ID each.
   * - 3
     - At least 1,000 queries whose bank order changes at least every 20
       queries.
   * - 4
     - 48 queries in which partition 0 alternates the banks over two links and
       partitions 1 and 2 return one odd and one even ID each, then 48 in which
       partitions 0 and 1 return four odd IDs each and partitions 2 and 3 four
       even ones. The second half brings all eight of a bank's IDs in each
       query's last four merge cycles, which is the longest wait that the hold
       of *Store slots* allows for. With a hold of 12 cycles, this stream reads
       8.012 and the other three read 8.000.

Once the request store is full, a query is accepted one cycle after a store
slot is freed, so acceptance follows the slot releases. ``+test=rate`` sends
queries of 15 candidates, for which the merge is the busiest unit, moves the
bank load to the end of each query halfway through the stream, and requires
a mean of at most 8 cycles.

Store slots
-----------

Slots are freed in request order, at most one a cycle. An insert's slot is
freed in the cycle after its bank write. A query's slot is freed once both of
these hold:

* the selection has reported that it took both partial results of the query
  (the report is registered, one cycle after the take), and
* a fixed hold of 13 cycles has passed since the query's counts entered the
  count queues, which happens two cycles after its last merge cycle.

The slot is freed in the cycle after the later of the two. At the full load
with ``match_ready`` high the report always comes within the hold, so every
query's slot is freed exactly 16 cycles after its last merge cycle. The merge
starts a query every 8 cycles, the releases follow it at a fixed distance,
and acceptance follows the releases. When a query's results come later than
the hold, the slot waits for them. This happens with an insert's write ahead
of the query's reads in a bank queue, with a load above the full load, with
light queries sent back to back, whose reads can outrun their merge cycles
and build a backlog in a bank queue, and with ``match_ready`` low, which stops
the selection from taking pairs once its record queue is full. Both distance
units have read the query's descriptor before either offers its result, and
the selection reads the tag when it takes the pair, so no later stage uses the
slot once it is freed. A query therefore leaves the store before its record is
formed, and the engine counts as idle only once the selection's pair and
combine stages are empty too (*Configuration*).

The hold is the longest wait that a legal stream at the full load can give,
counted from the query's last merge cycle m:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Cycle
   * - counts enter the count queues and the hold starts
     - m + 2
   * - an ID merged in cycle c leaves an empty bank queue
     - c + 3
   * - the query's last ID leaves its bank queue
     - m + 7 at the latest
   * - both partial results taken (issue, access, compare, two count stages,
       partial update, offer)
     - last read + 7, so m + 14 at the latest
   * - the selection's registered report
     - m + 15 at the latest
   * - slot freed (hold of 13 from m + 2, then the flag's cycle)
     - m + 16

Bank queues
-----------

The bounds on the bank queues follow from the load. A bank queue receives at
most two IDs a cycle and at most eight of one query, a query of 16 candidates
spans at least eight merge cycles, and the queue sends one ID a cycle to its
distance unit. Over any run of merge cycles, a query that lies wholly inside
the run brings no more IDs than the run has cycles of it, and a query cut by
either end of the run brings at most four more (eight IDs in four cycles). So:

* In a run that ends with a query's last merge cycle, only one query is cut,
  and its last ID leaves at most four cycles later than it would from an empty
  queue, at m + 3 + 4.
* In any run, at most two queries are cut, so the queue holds at most nine
  IDs. This is reached when a query's last four merge cycles bring all eight
  of a bank's IDs and the next query's first four bring eight more.

The merge issues a step only while both bank queues have room for everything
in flight. The two steps in the pipeline and the step being issued can push
three entries each, and a queue that holds three or more sends one in each of
those three cycles, so the merge issues while a queue's next level is at most
its depth less 6. The queues are 15 deep, so a level of nine never holds the
merge back at the full load, and no load can overflow them. The bound is
exact: a query of many IDs of one bank, followed by pairs of an insert and a
query of the same bank, fills a queue to 15 (``+test=queue_bound``, which
``make slot-check`` runs after the bench's list). Before this, the
queues were 16 deep and the merge issued only up to a level of 7, and a stream
that changed from one order to the other lost a cycle at each such change, so
1,012 queries read 8.057.

The first bound is reached when the last four merge cycles bring all eight of
a bank's IDs, as partition 3 can with eight even IDs over one link once the
lower partitions have given their odd ones. Before the hold, a slot was freed
three cycles after its pair was taken, 12 to 15 cycles after the last merge
cycle depending on the order of the IDs. A stream that changed from one order
to the other then read 8.036 over 83 intervals (run record *Query interval at
the rate bound*), and no order of the merge's picks removes that step for
every legal stream (same record, *Three attempts at the full load*).

With ``match_ready`` low, the queries in the selection's four record entries
and in its pair and combine registers have already freed their slots. The last
two held theirs before the hold was added, when 12 queries could be
accepted. From an enabled engine with nothing in flight and ``match_ready``
held low, exactly ``QUERY_DEPTH`` + 11 queries (14) are accepted before
``query_ready`` stays low: four in the record queue, one each in the combine
and pair stages, ``QUERY_DEPTH`` + 4 in the store and one in the ingress
register.


Partition tables
================

Each partition holds a bucket table and an overflow pool, both 512 words of
64 bits in the format given in the interface document. A bucket holds up to
four IDs, a count and a link to a pool entry. A pool entry has the same format
and always holds four IDs.

An insert reads its bucket. If the count is below 4, the new ID goes into slot
``count`` and the count rises by one. If the bucket is full, the partition
takes the next free pool entry, writes the bucket's four IDs and link into it,
and rewrites the bucket with the new ID alone, a count of 1 and a link to the
new entry. Both writes happen in the same cycle, because the two SRAMs are
separate macros. The newest IDs therefore stay in the bucket and the oldest
sit at the end of the chain. The pool is allocated from a pointer that only
rises and is taken when the allocation is decided. Once all 512 entries are
taken, an insert that needs one is dropped in that table, ``stat_drop``
pulses and ``stat_pool_full`` stays high.

A query reads its bucket, emits its IDs, and then reads the pool entry that
the link names, for as long as a link is present and fewer than
``chain_limit`` links have been followed. When it stops at the limit with a
further link present, the walk is marked truncated.

Every read of either table must return the newest value written by an earlier
request, including writes still pending in the walker. The walker keeps its
pending bucket write and its pending pool write (address and word), and a
later read of the same address takes the pending word instead of the macro's
output, or waits until the write is done. This covers two requests to one
bucket in consecutive cycles, and a query that follows a link to a pool entry
whose allocating insert has not yet written it. No cycle and no ID is lost.

A clear writes a zero word into all 512 buckets and resets the pool pointer,
which takes 512 cycles. It runs after every core reset and when the engine is
enabled while a clear is owed. ``req_ready`` stays low until it has finished.
The pool is not written by a clear, because an entry is only read through a
link.


Ordering rules
==============

Requests take effect in the order accepted. A query sees every earlier insert
and no later one, both in the tables and in the store. The same ID inserted
twice is filed twice in a bucket, and the merge drops the second copy. A
re-insert of an ID with a new descriptor leaves the old entries in the tables,
and a later query that finds any of them reads the new descriptor. Records
leave in query order.

Configuration
-------------

The engine has an enable bit, cleared by reset. While it is clear,
``query_ready`` stays low. The engine is idle when every accepted request has
finished in every partition, in the store and in the selection. Note that the
request store alone does not show this, because an insert leaves the store when
its bank write is done and may still be in a partition's walker, and a query
leaves it when the selection takes its results, before the ratio test forms
its record. The bit
positions, the ratio and the chain limit can be written only while the engine
is disabled and idle. The clear command and the setting of the enable are
refused under the same condition, because a clear would otherwise empty the
tables under queries already accepted. A refused write completes at once with
``pslverr`` and changes nothing. Clearing the enable with the clear command 0
is accepted at any time,
and the requests in flight then complete normally.

A bit-position write or a clear command makes a clear owed. Setting the enable
while a clear is owed first clears the tables, because entries filed under the
old key would no longer be found. The configuration reaches the partitions
over the ``cfg_`` ports, which therefore change only while no request is in a
partition, and they are timed as ordinary paths with no exception.

No APB transfer waits on the datapath. Every transfer completes within a
bounded number of cycles, whether the engine is busy, stalled by
``match_ready`` or in reset.


Protocol models
---------------

Two Murphi models check these rules at the smallest size at which requests
collide. You run them with ``make model`` (rumur, outside CI). Each runs in
under a second.

The walker model is cycle by cycle: one bucket that every request hits, one
slot a bucket, three pool entries, six requests and at most three in flight,
single-port bucket and pool memories, a registered read word, forwarding of
the pending bucket write, and both writes of an insert in one cycle. Port
arbitration between reads and the pending write is left free, so every
priority is explored. It checks every query's result against the in-order
reference, that no ID is returned twice, that the idle table holds every
accepted insert exactly once, and that no request waits without end. With only
the bypasses of the original plan it finds a counterexample in six cycles:
insert 1, insert 2 (which allocates pool entry 0) and a query, back to back.
The query takes the forwarded bucket word, follows its link and reads entry 0
before insert 2 has written it, so it misses ID 1. The design holds every pool
read while an allocating write is pending, and the model passes with that
rule (7,191 states) and with forwarding of the pending pool word instead
(8,458 states). The bench repeats the counterexample in ``+test=ordering``.
The model leaves out the key multiplexers, several buckets, the chain limit
below the pool size and the candidate output.

The handshake model has the two clock domains as free-running rules, two-flop
synchronizers, the held address, data and read data without reset, and both
resets asserted at any time. Three transfers of either kind are run. It checks
that no transfer completes against an older acknowledge, that no completed
transfer is performed again, and that no request starts while an older
acknowledge is still high. It passes only with both minimum reset lengths: a
``presetn`` released before the core has seen the request fall and dropped its
acknowledge lets a new transfer complete against the old acknowledge, and an
``rst_n`` released before the ``pclk`` side has seen it performs a transfer
again after the reset. The model follows the plan's protocol. The design
differs in three details that the model leaves out: the core copies the
request's fields into its own flops before the access, gives no acknowledge to
a request that has already fallen, and the ``pclk`` side resets its
acknowledge synchronizer to 1.


Clocks, resets and test modes
=============================

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``, mode ``func``
     - ``clk``
     - 8.695 ns
     - core, both levels. The pad is at the south-west corner.
   * - ``clk``, mode ``shift``
     - ``clk``
     - 40 ns
     - scan shift, 25 MHz
   * - ``pclk``, mode ``func``
     - ``pclk``
     - 20 ns
     - APB, asynchronous to ``clk``

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock.
Sign-off times two modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` free). In ``shift``, ``scan_en`` is
timed, setup and hold, to every scan flop and clock gate against the 40 ns
test clock, which covers its change into shift and into capture, and the
project's flat timing fails where it is not. The project's own timing
scripts add a capture analysis (``test_mode`` = 1, ``scan_en`` = 0, ``clk`` at
40 ns). In test mode the APB flops are clocked from ``clk``, which makes the
paths between APB and core flops synchronous during capture. Their hold is
checked and repaired at the slow and fast corners.

In test mode the APB domain is clocked from ``clk`` through the test clock
multiplexer and every asynchronous reset comes straight from its port. Each
chain then shifts on the core clock alone. The multiplexer's ``clk`` input is a
tap of the balanced tree, which keeps the APB flops within the skew limit in
shift mode, and the APB flops form a scan chain of their own. A partition has
the single clock ``clk``.

Scan chains are stitched by location, with at most 600 flops in a chain, and
no chain ends on the first stage of a synchronizer. Each partition has four
chains. The top adds 15 chains of its own core flops and one chain of APB
flops, and ``scan_in`` and ``scan_out`` are 32 bits wide at the top.

Resets and the APB crossing
---------------------------

The APB slave lives in the ``pclk`` domain and the configuration and status
registers in the core domain. The two meet through a four-phase request and
acknowledge handshake with two-flop synchronizers. The ``pclk`` side loads
address, write data and the write bit into flops without reset when it raises
the request. The core captures them when its synchronized request rises,
performs the access, loads the read data and error bit into flops without
reset and raises the acknowledge. These flops are loaded only when the request
or the acknowledge rises and stay stable until the handshake ends. A reset of
one domain therefore cannot change data that the other domain is about to
capture.
The ``pclk`` side completes the transfer when it sees the acknowledge, drops
the request, and starts no new request until it sees the acknowledge low. A
later transfer cannot complete against a stale acknowledge.

Each domain's reset is asserted asynchronously and released through its own
synchronizer. Each partition receives the core's synchronized reset through a
release flop of its own, placed next to its pins, so that the release meets the
partition's input budget across the die. A partition therefore leaves reset one
``clk`` cycle after the top's logic, and assertion stays asynchronous. In test
mode the release flops are bypassed like the synchronizer. While the
core is in reset, as seen through a synchronized copy of its reset state in the
``pclk`` domain, an APB transfer completes at once with ``pslverr`` and no
effect. No port accepts a transfer while the logic behind it is in reset, and
``query_ready`` stays low through the table clear that follows a core reset.
What each reset does alone, in each phase of a transfer, each reset's minimum
length and the rule for leaving test mode are given in the interface
document, section Resets.


Sizes
=====

Cells were counted at the first synthesis of each level for ``QUERY_DEPTH``
2, 3, 4 and 8. A count here is a logic cell count: buffers, tie cells and
macros are left out, as the size check of sign-off counts them. The request
store of the top follows ``QUERY_DEPTH``, so both levels change with it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``QUERY_DEPTH``
     - Partition, each
     - Top, own logic
     - Whole design
   * - 2
     - 7,401
     - 37,442
     - 67,046
   * - 3
     - 8,569
     - 39,011
     - 73,287
   * - 4
     - 9,508
     - 39,705
     - 77,737
   * - 8
     - 12,877
     - 50,073
     - 101,581

One request buffer entry costs about 1,050 cells in each partition, not the
1,500 of the plan, and the top is more than twice its planned 15,000 cells
(the merge input queues, the seen map and the request store are most of it).
``QUERY_DEPTH`` = 3 comes nearest to the 71,000 cells of the requirements, so
it is the default. The planned sizes are corrected to the measured ones.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Planned cells
     - Note
   * - Partition ``lsh_table``
     - 8,600
     - each of four, ``QUERY_DEPTH`` = 3
   * - Top ``exedra_lsh``, own logic
     - 39,000
     -
   * - Whole design
     - 73,300
     - 16 SRAMs
   * - Hold-repair delay cells
     - 1,200 to 2,400
     - estimate, counted separately, mostly at SRAM inputs

Nothing is padded and no function is cut. The runs record gives the counts
with buffers and the run that produced each.

Partition area
--------------

A partition starts at 52% utilization, macros included. Its area is estimated
from the planned cells and the kit's cell areas.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Content (estimate)
     - Area, um²
   * - two SRAMs, 784.48 x 191.34 um each
     - 300,205
   * - request buffer, 4 x 267 scan flops of 63.5 um²
     - 67,822
   * - walker and output registers, about 410 scan flops
     - 26,037
   * - key multiplexers, 9 x 85 four-input multiplexers of 38.1 um²
     - 29,148
   * - other logic, about 11,760 cells of 9.1 um²
     - 106,660
   * - hold-repair delay cells, about 300 of 16.3 um²
     - 4,899
   * - total
     - 534,771

At 52% this needs 1,028,000 um², so the partition was planned as a square of
about 1,015 x 1,015 um (estimate). Synthesis at ``QUERY_DEPTH`` 3 measured
8,569 logic cells and 52.4% of a 914 um square core, so the partition is a
922.08 x 922.32 um die around a core of 913.44 x 914.76 um, snapped to the
tracks, which starts at 52.0%.

Outline
-------

The die is a 1.6:1 rectangle, fixed at RTL freeze from the measured partition,
and it never grows. Its height is twice the partition's height, plus the
central band and the power ring's margin of 17.5 um on each side, with the core
rounded up to whole rows (3.78 um). Its width is 1.6 times its height, rounded
to whole sites (0.48 um). With the measured partition of 922.08 x 922.32 um and
a band of 320 um:

* core height = 573 rows = 2,165.94 um (2 x 922.32 + 320 = 2,164.64 um)
* height = 2,165.94 + 2 x 18.90 = 2,203.74 um (the margin rounded up to five rows)
* width = 1.6 x 2,203.74 = 3,526.08 um
* area = 7.771 mm²

The columns across the width need 17.76 + 120 (west strip) + 2 x 922.08
(partitions) + 40 (plain channel) + 200 (store strip) + 824.48 (store column)
+ 17.76 = 3,064.16 um, which leaves 461.92 um for the east strip. The RTL is
frozen, and this outline is fixed.


Floorplan
=========

Data flows from west to east. Query pins and the ingress stage sit at the
central band's height on the west edge, the partitions form a 2 x 2 block, the
store column follows, and the match pins leave on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West strip, about 120 um wide
     - query pins and ingress stage at the band's height. Clock, reset, APB
       and scan pins on the south edge near the south-west corner, with the
       APB slave and its synchronizers.
   * - Partitions, a 2 x 2 block
     - ``u_table0`` to ``u_table3``, placed as in the next table. The plain
       channel between the two columns is at most 60 um wide.
   * - Central band, 320 um high
     - between the partition rows. Broadcast register, candidate queues,
       merge and seen map, register file. The only east-west route for the
       query, APB and store nets.
   * - Store strip, about 200 um wide
     - request store, store address and write path
   * - Store column, 825 um wide
     - eight macros as four facing pairs (upper macro R0, lower MX), bank 1
       north and bank 0 south. Each pair's channel holds the output registers,
       the XOR and the first stages of the count.
   * - East strip, about 200 um wide
     - final distance sums, selection, ratio test, record queue, match pins

The 275 query pins, placed 0.84 um apart on Metal3 and Metal5, take about
231 um of the west edge and fit within the band's height. The store
column is one macro width plus a 20 um halo on each side
(784.48 + 2 x 20 = 825 um). Its four pairs take 1,531 um of the core's
2,166 um height. Each pair's channel is 98.28 um between the macros, and the
gap between the two banks is 162.10 um.

Partition placement
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Instance
     - Position
     - Orientation
     - Pin edge and cluster
   * - ``u_table1``
     - north-west
     - R0
     - bottom edge, east end
   * - ``u_table3``
     - north-east
     - MY
     - bottom edge, west end
   * - ``u_table0``
     - south-west
     - MX
     - top edge, east end
   * - ``u_table2``
     - south-east
     - R180
     - top edge, west end

Inside the partition in R0, the bucket table sits at the top with its pins
down, the walker channel below it, the pool (MX) below that with its pins up,
and the ingress band along the bottom edge. Every partition pin, the clock pin
among them, sits in one cluster near the east end of the bottom edge. With the
orientations above, the four clusters face the central band and meet at its
middle, next to the broadcast register and the candidate queues. The walker
and the ingress band exchange only about 60 signals, which pass beside the
pool.

A partition has 386 pins besides ``clk``. Placed 0.96 um apart on Metal2 and
Metal4, they take about 370 um of the edge, and the pin placer orders them
within the cluster. The clock pin sits in the middle of the cluster. The die
is 922.08 x 922.32 um, a whole number of Metal2 and Metal4 tracks (0.48 um)
wide and of Metal3 and Metal5 tracks (0.42 um) high, so that every mirrored
copy keeps its pins on the top's tracks. A partition's signals route on Metal1 to
Metal5. The top's signals route on Metal1 to TopMetal1 outside the
partitions. Over a store macro, TopMetal1 is the only north-south layer that
a signal could use, since the macro obstructs Metal2 and Metal3 and its
supply pins and obstructions fill Metal4, and the router's TopMetal1 tracks
(2.28 um apart) are closer than the layer's pitch (3.28 um). The global route
therefore has no TopMetal1 capacity over the store macros, so that most
signals that cross the store column from north to south pass round the
macros' ends; the detailed router may still take a few across on TopMetal1.

Central band
------------

The band is the only east-west route of the top, because the partitions take
Metal1 to Metal5 over their whole area and TopMetal1 runs north-south. At its
middle, next to the four pin clusters, the request from the broadcast register
to the far pair of partitions, the bit positions of the east partitions and
the merge's inputs from the west partitions cross it. The request store takes
its descriptor from the broadcast register, because a second copy of the
descriptor from the ingress stage made about 1,370 crossings there once the
top had scan. At a pitch of 0.42 um, Metal3 and Metal5 each offer about 760
horizontal tracks across 320 um, about 1,290 after the global router's
reductions (0.2 on Metal3 and 0.1 on Metal5). A band of 240 um offered about
885, and the top's global route overflowed there.


Clocking
========

The clock enters at the south-west corner. It runs as a buffered trunk up the
west strip to the band's height (about 1.15 mm) and along the central band to
the east strip (about 3.55 mm more), with branches to the four partition clock
pins at the band's middle, to the store column and to the east strip. The
partitions' clock pins are equidistant from the trunk, and the top's tree is
balanced against the partition's own latency taken from its abstract. The
trunk is built by script on Metal5 and TopMetal1 at double width and spacing,
because a stock trunk of this length gives 3.8 to 4.5 ns of insertion delay
(estimate), close to the cap.

Insertion delay is limited to 5.1 ns from the block pin to any flop or SRAM
clock pin, and skew to 0.7 ns across both levels. Read from the edge at the
``clk`` pin, the output budgets would set a tighter bound. ``query_ready``
has 8.695 - 0.26 - 3.9 = 4.535 ns for the insertion delay of its register,
the flop, one gate and the output buffer. The flop, gate and buffer take about
0.62 ns at the slow corner with the 5% derate (estimate), so the register
would have to be reached by about 3.9 ns. The match outputs have
8.695 - 0.26 - 3.5 = 4.935 ns, of which the flop and buffer take about
0.46 ns (estimate), so their registers may be reached at up to about 4.47 ns.

Sign-off counts a port budget from the mean clock arrival at the registers on
port paths and holds those registers close to their mean. Under that reading
the paths above have at least 3.9 ns of slack. Input hold is judged from the
mean arrival, as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Clock target, slow corner with derate
     - Arrival after the edge at ``clk``
   * - trunk and branch, top ``clk`` pin to each partition ``clk`` pin
     - at most 3.3 ns
   * - inside a partition, ``clk`` pin to any flop or SRAM clock pin
     - 0.7 to 1.7 ns
   * - any flop or SRAM clock pin, both levels
     - at most 5.0 ns, and at least the latest minus 0.7 ns
   * - every register on a top port of ``clk``
     - within 0.15 ns of one another

The split was first planned, before the partition was hardened, as 3.3 ns of
trunk and 0.7 to 1.0 ns inside a partition, with the ``query_ready`` register
reached by 3.6 ns and no sink later than 4.3 ns, so that the port budgets would
also hold from the pin edge. Those were plan figures, to be confirmed by the
clock tree runs. The runs did not confirm the partition's share: the hardened
partition's own tree reaches its registers 1.082 to 1.671 ns after its ``clk``
pin (slow corner, derated, extracted with the capacitance scaled by 1.12 as
sign-off scales it; ``make clock-tree-report`` on the repaired partition of
release 1.6, run record *Release 1.6*), so its registers alone spread over
0.589 ns of the 0.7 ns skew limit. The split was therefore derived again from
the runs, as above: the partition's share is its measured tree rounded up to
1.7 ns, and 3.3 + 1.7 = 5.0 ns leaves 0.1 ns under the 5.1 ns limit. The
project's clock tree script judges this split at the slow corner and the
limits of 5.1 and 0.7 ns at every corner.

The top's tree is balanced to the partition's mean latency, every top
register is aimed at the partition pins' arrival plus that mean, and the
latest sink is a partition's longest path. The pin-edge targets are given up.
In release 1.6's layout (commit 53e88f1, run record *Release 1.6*) the
``query_ready`` register is reached at 4.276 ns and the latest sink at
4.442 ns, with 0.629 ns of skew, at the slow corner with the extracted
capacitance scaled by 1.12 as sign-off scales it. From the pin edge,
``query_ready``'s register would have to be reached by about 3.9 ns (above),
so that reading misses by about 0.38 ns (estimate). The port budgets hold
under sign-off's reading, from the mean arrival at the port registers, which
assumes that the neighbouring blocks' clocks are balanced to that latency at
chip level. The integration notes and the top's Liberty view give that
latency at each corner, and the clock tree script prints the ``query_ready``
register's arrival for them, without a target.

The four partition clock pins are balanced once more on the routed layout.
The tree's balance reads placement estimates, and in the first layout of
release 1.3's sources (commit 9d08679) the pins came out 0.141 ns apart at
the slow corner, 2 ps more than the 0.139 ns that the partitions' own spread
of 0.561 ns leaves under the 0.7 ns skew limit. The final stage therefore
reads, on the extracted routed layout at the slow corner, the four pins'
arrivals and the earliest and latest arrival at the top's own registers and
store macros, and estimates the skew across both levels as the clock tree
report reads it, each partition's registers at its pin's arrival plus the
view's shortest and longest clock path with the late derate. Where that estimate exceeds 0.65 ns, 0.05 ns under the limit for the
pads' placement, it adds or takes out pad buffers at the partition taps'
inputs, on nets without a clock rule, changing the fewest pads that bring the
estimate within 0.65 ns, or else leaving the least. The pads go in with the
hold repair's first round of delay cells, in one route, and the hold repair
runs again, up to three rounds, while any endpoint lies within its margin.
An earlier form balanced the four pins against one another alone; on a later
layout it put a pad ahead of every partition, which moved the latest
partition registers later while the earliest sink was a top register (run
record *Release 1.3*).

Every clock path is limited to a slew of 0.5 ns at every corner and in every
mode (``set_max_transition -clock_path`` in both levels' constraints). Sign-off
holds clock pins to 150 ps at the typical corner, and the slow corner runs
about twice as slow, so the limit leaves room for the tree's inner nets. The
project's own script reads the slew at every pin of the tree on the final
layout and fails where one is over.


Power
=====

The partition's grid uses Metal5 and TopMetal1, with Metal5 straps over its
SRAMs, and its supply pins are on TopMetal1. The top's grid uses TopMetal1 and
TopMetal2, with TopMetal2 for power alone and a macro grid of Metal5 straps
over the store. TopMetal2 is joined to each partition's TopMetal1 pins. The
ring margin of 17.5 um holds a VDD ring and a VSS ring on TopMetal1 and
TopMetal2, each 4 um wide and 5 um apart, starting 2 um outside the core.

Wherever TopMetal2 lines wider than 5 um run side by side for more than 50 um,
they must be at least 5 um apart (the kit's TM2.bR). This holds for straps and
rings too, and the project's own script measures it on the final layout.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A partition may drop 1.0% (12 mV at 1.2 V) and the top 2.0%
(24 mV), on each rail.


Port budgets
============

Top
---

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - Ports
     - Mode
     - Input and output delay
   * - ``query_valid``, ``query_desc``, ``query_tag``, ``query_insert``,
       ``query_ready``
     - ``func``
     - 3.9 ns, west edge
   * - ``match_valid``, ``match_record``, ``match_ready``
     - ``func``
     - 3.5 ns, east edge
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - ``func``
     - 10 ns of 20 ns, south edge
   * - other ports (``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, scan)
     - ``func``
     - 4.3 ns
   * - every port
     - ``shift``
     - 10 ns of 40 ns

The reverse signal of each stream uses its stream's budget. External drivers
are ``sg13g2_buf_2`` with a 20 fF load on data ports, and ``sg13g2_buf_8`` on
clock ports. With the query path from the pin through the input buffer to the
ingress flop taking about 0.9 ns including setup (estimate), the query inputs
keep about 3.6 ns of the 4.535 ns left after the input delay.

Partition
---------

The partition's budgets are derived from the floorplan. The arriving request
lands in the request buffer's entry flops at the pin edge, with only the
entry's write enable ahead of its clock gate, and every ``cfg_`` input is
registered on arrival. Every output leaves from a flop, the candidate beat and
``req_ready`` from registers at the pin edge. On the top side, the broadcast
register, the candidate queues and the register file sit in the central band
next to the four pin clusters, and every wire between the levels is short.

A budget is counted from the mean clock arrival at the partition's port
registers, as sign-off counts it. Every group has the same budget.

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 18 18

   * - Group
     - Ports
     - Dir
     - ``func``, max / min
     - ``shift``, max / min
   * - ``req_``
     - ``req_valid``, ``req_desc``, ``req_id``, ``req_insert``
     - in
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``cand_``
     - ``cand_valid``, ``cand_id0``, ``cand_id1``, ``cand_count``,
       ``cand_last``, ``cand_truncated``
     - out
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ready
     - ``req_ready``
     - out
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ready
     - ``cand_ready``
     - in
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``cfg_``
     - ``cfg_bitpos``, ``cfg_chain_limit``, ``cfg_clear``
     - in
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - ``stat_``
     - ``stat_pool_full``, ``stat_drop``, ``stat_clearing``, ``stat_idle``
     - out
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - scan
     - ``scan_out``
     - out
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns
   * - reset
     - ``rst_n``
     - in
     - 3.0 / 0.0 ns
     - 10.0 / 0.0 ns

Inputs are driven by ``sg13g2_buf_2``, outputs drive 50 fF, and ``clk`` is
driven by ``sg13g2_buf_8``. ``test_mode`` is held by case analysis in both
modes and is not read inside the partition.

Each level therefore has a fixed share of the 8.695 - 0.26 = 8.435 ns, and
the partition keeps 5.435 ns. The top side of each path must also absorb the
skew between the levels (up to 0.7 ns) and the derate on the clock paths that
the levels do not share (about 0.1 ns). The estimates below use the flow's
signal wire resistance and capacitance raised by 10% for the slow corner, and
the slow-corner Liberty with the 5% derate. The ``cand_ready`` and ``rst_n``
rows take the ``cfg_`` row's figure for a flop and its wire, because their
paths have the same form.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Path
     - Top side, of 3.0 ns (estimate)
     - Partition side, of 5.435 ns (estimate)
   * - ``req_`` from the broadcast register
     - flop and driver into about 1,200 um of tree 0.54, ``req_valid`` gate
       0.2, skew and derate 0.8. About 1.5 ns, 1.5 ns spare.
     - input buffer and 300 um to the entry flops 0.54, setup 0.35,
       write-enable logic 0.4. About 1.3 ns, 4.1 ns spare.
   * - ``cand_`` to the candidate queues
     - 250 um of wire 0.15, setup 0.3, skew and derate 0.8. About 1.25 ns,
       1.75 ns spare.
     - flop, output buffer and 100 um 0.45. About 5.0 ns spare.
   * - ``req_ready`` to the broadcast control
     - wire 0.15, mask and load logic 0.8, fan-out 0.5, setup 0.3, skew and
       derate 0.8. About 2.55 ns, 0.45 ns spare.
     - flop and output buffer 0.45
   * - ``cand_ready`` from a candidate queue's ready flop
     - flop and wire 0.6, skew and derate 0.8. About 1.4 ns, 1.6 ns spare.
     - input buffer into the load enables of the output register and its
       skid entry. The ready returned to the walker is a flop, so
       ``cand_ready`` goes no further.
   * - ``cfg_`` from the register file
     - flop and wire 0.6, skew and derate 0.8. About 1.4 ns, 1.6 ns spare.
     - input buffer and wire to the configuration flops. The key
       multiplexers (buffer tree 0.5, multiplexer tree 1.4, wire to the SRAM
       address 0.4) start from those flops.
   * - ``stat_`` to the register file
     - wire 0.15, setup 0.3, skew and derate 0.8, which leaves about 1.75 ns
       for the register file's logic
     - flop and output buffer 0.45
   * - scan
     - in ``shift``, the top's own scan ports (10 ns of 40 ns) and the wire
       between the south edge and the pin cluster, through buffers only,
       ``scan_en`` included. In ``func``, ``scan_en`` is held at 0 and
       ``scan_in`` is static.
     - ``scan_in`` into the first flop of a chain, ``scan_out`` from the
       last, ``scan_en`` to every scan flop and clock gate
   * - ``rst_n`` from the partition's release flop
     - flop and wire 0.6, skew and derate 0.8. About 1.4 ns, 1.6 ns spare. In
       test mode ``rst_n`` comes from the top's ``rst_n`` port instead, under
       the top's reset bound.
     - reset tree to every flop with an asynchronous reset, timed as
       recovery and removal

``req_ready`` feeds the tightest path. At the top it must pass at most four
gates before the load of the broadcast register. The ``stat_`` outputs enter
the register file's logic without a register of their own (the drop counter's
adder, the clear tracking and the idle term of the write rules). That logic
has no estimate of its own, and the top's timing and the flat timing of both
levels check those paths whole. Hold across the boundary is repaired at the
top, on its side of each net, from the flat timing of both levels. Each
partition must meet these budgets alone, and its port registers stay close to
their mean clock arrival because they sit at the pin edge next to the clock
pin.


Margins
=======

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Item
     - Derivation
     - Margin
   * - SRAM read into its output register
     - clock-to-output 6.4 to 6.7 ns, 7.04 ns with the 5% derate, setup
       0.21 ns, in 8.695 - 0.26 = 8.435 ns
     - about 1.2 ns for wire and local skew (estimate)
   * - SRAM input hold, slow corner
     - about 1.0 ns on data and 0.85 ns on address
     - met by delay cells, counted in the sizes
   * - clock uncertainty
     - 0.26 ns setup, 0.05 ns hold, every clock
     - in every path above
   * - on-chip variation
     - 5% early and late on cells and nets (10% on instances with a typical
       view only)
     - in every estimate above
   * - insertion delay
     - at most 3.3 + 1.7 = 5.0 ns against the cap of 5.1 ns (Clocking)
     - 0.1 ns
   * - ``query_ready`` and match outputs
     - counted from the mean arrival at the port registers, as sign-off
       counts them; from the pin edge they miss (Clocking)
     - at least 3.9 ns under sign-off's reading
   * - partition boundary, top side
     - tightest path ``req_ready``, 2.55 of 3.0 ns
     - 0.45 ns (estimate)
   * - static drop
     - 1.0% in a partition, 2.0% at the top
     - to be measured
