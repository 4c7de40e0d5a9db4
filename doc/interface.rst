====================
Exedra-LSH interface
====================

You send requests to Exedra-LSH on the query stream at the west edge and
receive one match record per query on the match stream at the east edge. You
configure the engine over APB. This document gives what is seen at the ports
and registers of both levels, and the outcome wherever two requests meet on one
bucket, ID, store row or register. Timing budgets are given in the Exedra-LSH
specification, section Port budgets.

Every stream uses valid and ready. A transfer happens on a rising ``clk`` edge
at which both are high. Once valid is high it stays high, with stable data,
until the transfer. The engine keeps this rule on every output stream and
relies on it at every input stream. Only a reset of the sending side can
withdraw a valid.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``query_valid``
     - in
     - 1
     - ``clk``
     - request offered
   * - ``query_desc``
     - in
     - 256
     - ``clk``
     - descriptor
   * - ``query_tag``
     - in
     - 16
     - ``clk``
     - for an insert, ``query_tag[9:0]`` is the map ID and bits [15:10] are
       ignored. For a query, the tag returns in the record.
   * - ``query_insert``
     - in
     - 1
     - ``clk``
     - 1 for an insert, 0 for a query
   * - ``query_ready``
     - out
     - 1
     - ``clk``
     - request taken at this edge if ``query_valid`` is high
   * - ``match_valid``
     - out
     - 1
     - ``clk``
     - record offered
   * - ``match_record``
     - out
     - 46
     - ``clk``
     - match record
   * - ``match_ready``
     - in
     - 1
     - ``clk``
     - record taken at this edge if ``match_valid`` is high
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the completing cycle of a read
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - transfer completes in this cycle
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer refused, valid while ``pready`` is high
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable and clock-gate test enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - ``clk``
     - scan chains

Bit ``4k + j`` of ``scan_in`` and ``scan_out`` (k and j from 0 to 3) is chain
j of ``u_table``\ k. Bits [30:16] are the top's own core chains and bit 31 is
the chain of APB flops.


Partition ports
===============

Every ``lsh_table`` instance has these ports. The top drives the ``req_`` and
``cfg_`` inputs of all four instances from the same registers.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assertion, released in step with
       ``clk`` by the top, held low for at least 8 ``clk`` cycles
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four scan chains
   * - ``req_valid``
     - in
     - 1
     - request offered
   * - ``req_desc``
     - in
     - 256
     - descriptor
   * - ``req_id``
     - in
     - 10
     - map ID of an insert, 0 for a query
   * - ``req_insert``
     - in
     - 1
     - 1 for an insert, 0 for a query
   * - ``req_ready``
     - out
     - 1
     - from a flop. High when the request buffer has a free entry, no clear
       is running and the partition is out of reset. How many requests are
       taken while ``cand_ready`` is low is free, and at least
       ``QUERY_DEPTH``.
   * - ``cand_valid``
     - out
     - 1
     - candidate beat offered, from the output register
   * - ``cand_id0``, ``cand_id1``, ``cand_count``, ``cand_last``,
       ``cand_truncated``
     - out
     - 10, 10, 2, 1, 1
     - candidate beat, from the output register
   * - ``cand_ready``
     - in
     - 1
     - beat taken at this edge if ``cand_valid`` is high
   * - ``cfg_bitpos``
     - in
     - 72
     - key bit k is ``req_desc[cfg_bitpos[8k+7:8k]]``, and the bucket address
       is key bits 8 to 0 with bit 0 as the least significant
   * - ``cfg_chain_limit``
     - in
     - 3
     - at most this many links are followed (0 to 7)
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse from a top flop that starts a clear
   * - ``stat_pool_full``
     - out
     - 1
     - level. All 512 pool entries are taken. Cleared by a clear.
   * - ``stat_drop``
     - out
     - 1
     - one-cycle pulse for each dropped insert
   * - ``stat_clearing``
     - out
     - 1
     - level. A clear is running. Its reset value is 1.
   * - ``stat_idle``
     - out
     - 1
     - level, from a flop. The request buffer is empty and the walker holds
       no request and no pending write. It falls on the edge that takes a
       request, so it is never high while a request is handed over.

``cfg_bitpos`` and ``cfg_chain_limit`` change only while no request is in the
partition. ``cfg_clear`` is pulsed only while no request is in the partition.
A pulse that arrives while a clear is already running either restarts it or
is absorbed in it, and the table is empty when ``stat_clearing`` falls.
The clear starts at the edge after the one that samples ``cfg_clear``.
``req_ready`` and ``stat_pool_full`` can stay high until then, and a request
taken at that edge is performed after the clear.

While ``rst_n`` is low, ``req_ready`` and ``cand_valid`` are 0 and
``stat_clearing`` is 1. After ``rst_n`` rises the partition clears its table
(512 cycles), then lowers ``stat_clearing`` and raises ``req_ready``.

Partitions return queries in the order received and answer every query with
at least one beat.


Candidate beat
==============

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``cand_count``
     - 2
     - number of valid IDs in the beat, 0, 1 or 2
   * - ``cand_id0``
     - 10
     - valid when ``cand_count`` is at least 1, otherwise 0
   * - ``cand_id1``
     - 10
     - valid when ``cand_count`` is 2, otherwise 0
   * - ``cand_last``
     - 1
     - last beat of the query
   * - ``cand_truncated``
     - 1
     - on the last beat, 1 when the walk stopped at the chain limit with a
       further link present. 0 on every other beat.

An empty result is exactly one beat with ``cand_count`` = 0 and
``cand_last`` = 1, and a count of 0 appears nowhere else. The IDs come in
bucket slot order (slots 0 to count - 1), then slots 0 to 3 of the first pool
entry, then those of the next. How they are packed into beats of one or two
IDs is free. Inserts give no beat.


Table word
==========

Bucket and pool words have the same format. A bucket is addressed by the key,
a pool entry by a link.

=========  ===================================================
Bits       Field
=========  ===================================================
[39:0]     four 10-bit IDs, slot s in bits [10s+9:10s]
[42:40]    count of valid slots, 0 to 4 (always 4 in a pool entry)
[43]       link valid
[52:44]    link, a pool index
[63:53]    zero
=========  ===================================================

Unused slots are zero. A cleared bucket is all zero.


Match record
============

One record leaves for every query, in query order. Inserts give no record.
While ``match_ready`` is held low, an engine with nothing in flight accepts
exactly 14 queries and then holds ``query_ready`` low until records are taken.

=========  ============================================================
Bits       Field
=========  ============================================================
[45:30]    tag of the query
[29:20]    best ID, 0 when no candidate was found
[19:11]    best distance, 511 when no candidate was found
[10:2]     second-best distance, 511 when fewer than two candidates
[1]        accepted by the ratio test
[0]        truncated in at least one partition
=========  ============================================================

The candidates of a query are the unique IDs returned by the four partitions.
The best is the candidate with the smallest Hamming distance, the lower ID on
a tie. The second-best distance is the smallest distance among the other
candidates, so it can equal the best. The record is accepted when at least one
candidate was found and ``best * 256 < RATIO * second``, where a missing second
counts as 256. With one candidate the test therefore accepts when
``best < RATIO``.


Registers
=========

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read 0 and ignore writes. An address that is not listed, or not a multiple of
4, is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0006 during the clear after reset, then 0x0000_0002
   * - 0x008
     - RATIO
     - RW
     - 0x0000_00CC (204)
   * - 0x00C
     - CHAIN_LIMIT
     - RW
     - 0x0000_0002
   * - 0x010
     - DROP_COUNT
     - RO
     - 0x0000_0000
   * - 0x100 + 16t + 4w
     - BITPOS t, word w (t = 0 to 3, w = 0 to 2)
     - RW
     - see the bit-position table

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - CTRL
     - [0]
     - enable. Reads the current value.
   * - CTRL
     - [1]
     - clear command. Writing 1 makes a clear owed. Reads 0.
   * - STATUS
     - [0]
     - enabled, a copy of CTRL.enable
   * - STATUS
     - [1]
     - idle. Every accepted request has finished in every partition, in the
       store and in the selection. Up to four records may still wait at the
       match port.
   * - STATUS
     - [2]
     - clearing. A clear is running in the top or in any partition.
   * - STATUS
     - [3]
     - any pool full, the OR of bits [7:4]
   * - STATUS
     - [7:4]
     - pool full, bit 4 + t for table t
   * - STATUS
     - [8]
     - clear owed
   * - RATIO
     - [7:0]
     - ratio of the ratio test
   * - CHAIN_LIMIT
     - [2:0]
     - links followed at most, 0 to 7
   * - DROP_COUNT
     - [15:0]
     - dropped inserts, one count for each table that drops one, saturating
       at 0xFFFF. Cleared when a clear starts.
   * - BITPOS t, word 0
     - [31:0]
     - byte b is the position of key bit b of table t
   * - BITPOS t, word 1
     - [31:0]
     - byte b is the position of key bit 4 + b of table t
   * - BITPOS t, word 2
     - [7:0]
     - position of key bit 8 of table t

The bit positions reset to key bit k of table t = 64t + 7k (modulo 256).

=====  ===========  ===========  ===========
t      word 0       word 1       word 2
=====  ===========  ===========  ===========
0      0x150E0700   0x312A231C   0x00000038
1      0x554E4740   0x716A635C   0x00000078
2      0x958E8780   0xB1AAA39C   0x000000B8
3      0xD5CEC7C0   0xF1EAE3DC   0x000000F8
=====  ===========  ===========  ===========

Transfers
---------

A transfer has a setup phase and an access phase. ``pready`` stays low in the
access phase until the core has answered. It rises at most 8 ``clk`` cycles
plus 8 ``pclk`` cycles after the access phase begins, which covers waiting for
the previous transfer's acknowledge to fall. No transfer waits on the
datapath. ``pready`` rises only after a write has taken effect in the core,
so after a write that clears the enable, ``query_ready`` is already low.

The engine is disabled and idle when CTRL.enable is 0 and STATUS.idle is 1.
A refused write changes nothing, in any field.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Transfer
     - Outcome
   * - any transfer while the core is seen in reset
     - ``pslverr`` = 1, ``prdata`` = 0, no effect, ``pready`` in the first
       cycle of the access phase, or up to two cycles later when the setup
       phase begins within two ``pclk`` cycles of the release of ``presetn``
   * - write to RATIO, CHAIN_LIMIT or BITPOS while enabled or not idle
     - ``pslverr`` = 1, no effect
   * - write to CTRL that sets enable from 0 to 1, or writes 1 to the clear
       command, unless disabled and idle
     - ``pslverr`` = 1, no effect
   * - write to CTRL with clear command 0 that clears enable, or that writes
       enable = 1 while enabled
     - accepted at any time
   * - write to STATUS or DROP_COUNT
     - ``pslverr`` = 1, no effect
   * - read or write of an unmapped address
     - ``pslverr`` = 1, ``prdata`` = 0, no effect
   * - any other transfer
     - ``pslverr`` = 0

Every accepted bit-position write makes a clear owed, even when it writes the
value already held. Setting the enable while a clear is owed starts the clear
and withdraws the debt. A CTRL write with enable = 1 and clear command = 1,
made while disabled and idle, owes a clear and starts it at once.


Requests on one resource
========================

Requests take effect in the order accepted, one per cycle. Every outcome below
holds whatever the spacing of the requests, back to back included.

One bucket
----------

These cases concern one table, and requests whose keys select the same
bucket or that share its pool pointer. In every case no ID is lost and no pool
entry leaks.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two inserts, bucket not full
     - both IDs are filed, in order of acceptance
   * - insert, then query
     - the query returns the inserted ID
   * - query, then insert
     - the query does not return the inserted ID
   * - insert into a full bucket
     - the next pool entry p receives the bucket's four IDs and link. The
       bucket then holds the new ID, a count of 1 and a link to p. A query
       with a chain limit of at least 1 returns all five IDs.
   * - insert into a full bucket, then an insert or a query of the same
       bucket while the pool write is still pending
     - the later request sees the new bucket and the new pool entry. A query
       returns all five IDs.
   * - two allocating inserts in succession on different buckets
     - they take consecutive pool entries
   * - insert into a full bucket when all 512 pool entries are taken
     - the insert is dropped in this table only. ``stat_drop`` pulses,
       DROP_COUNT rises by one and the table is unchanged. Inserts that need
       no pool entry still succeed.
   * - query whose walk reaches the chain limit with a further link present
     - the IDs up to the limit are returned and the record's truncated bit
       is 1

One ID
------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - the same ID inserted twice
     - it is filed twice in each table. The merge drops the second copy, so
       the ID counts once in a query.
   * - an ID found in several tables or buckets
     - it counts once in the query
   * - the same ID in consecutive queries
     - it counts in each query
   * - an ID inserted again with a new descriptor
     - the old entries stay in the tables. A later query that finds any
       entry reads the new descriptor. An earlier query reads the old one.
   * - insert with ``query_tag[15:10]`` not zero
     - only ``query_tag[9:0]`` is used

One store row
-------------

Row ``id[9:1]`` of bank ``id[0]`` holds the descriptor of exactly one ID.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - query, then insert of an ID it finds
     - the query reads the old row
   * - insert, then query that finds the ID
     - the query reads the new row
   * - two inserts of the same ID
     - the later descriptor stays
   * - row never written since power-up
     - never read, because only inserted IDs are filed in the tables

Configuration against traffic
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - RATIO, CHAIN_LIMIT or BITPOS written while enabled or not idle
     - refused with ``pslverr``, nothing changes
   * - enable cleared while requests are in flight
     - accepted. ``query_ready`` falls, every accepted request completes and
       gives its record, and STATUS.idle then rises.
   * - clear command or setting of enable while requests are in flight
     - refused with ``pslverr`` until the engine is disabled and idle
   * - clear command, then enable, while accepted queries are still waiting
     - both are refused with ``pslverr`` until the engine is idle, so no
       accepted query loses its table entries
   * - enable set while STATUS.clearing is 1 with no clear owed (after a
       reset)
     - accepted. ``query_ready`` stays low until the clear has finished.
   * - STATUS.idle read while ``match_ready`` is held low
     - the read completes. Idle rises only once every accepted query has its
       record formed, with up to four records waiting at the match port.

The clear
---------

A clear empties all four tables and resets their pool pointers. It takes 512
cycles. ``query_ready`` rises at most 520 ``clk`` cycles after the release of
``rst_n``, or after the ``pready`` of the write that starts the clear, if the
enable is set by then. DROP_COUNT and the pool-full bits read 0 from the cycle the clear
starts. The store keeps its rows, and they are unreachable until their IDs are
inserted again. While STATUS.clearing is 1, ``query_ready`` is low. An
enable that starts an owed clear while another clear is running, in any of
its cycles, keeps ``query_ready`` low until the clear that it starts has
ended. Clearing the enable during a clear is accepted, and the clear runs to
its end. A query
accepted after the clear returns only IDs inserted after it.


Resets
======

Each reset is asserted asynchronously and released through its own
synchronizer. Each must stay asserted for at least its minimum length. The
partitions are released one ``clk`` cycle after the rest of the core domain,
which no port can observe, because ``query_ready`` stays low until the tables
are cleared.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 80 ns, covering 8 ``clk`` cycles and 4 ``pclk`` cycles
     - the core domain and all four partitions
   * - ``presetn``
     - 80 ns, covering 4 ``pclk`` cycles and 4 ``clk`` cycles
     - the APB slave and its side of the crossing

One domain alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Seen at
     - ``rst_n`` alone
     - ``presetn`` alone
   * - CTRL, RATIO, CHAIN_LIMIT, BITPOS, DROP_COUNT
     - reset values
     - unchanged
   * - requests in flight
     - lost, no record is given
     - complete normally
   * - tables
     - cleared after the release (512 cycles, STATUS.clearing = 1)
     - unchanged
   * - store rows
     - unchanged and unreachable
     - unchanged
   * - ``query_ready``
     - low from the assertion, and after the release until the clear has
       finished and the enable is set
     - unaffected
   * - ``match_valid``
     - low from the assertion, a waiting record is withdrawn
     - unaffected
   * - APB
     - transfers complete with ``pslverr`` = 1 and ``prdata`` = 0 while the
       core is seen in reset
     - ``pready``, ``pslverr`` and ``prdata`` are 0. No transfer completes.

The ``pclk`` side sees the core in reset within 3 ``pclk`` cycles of the
assertion of ``rst_n``, and out of reset at most 2 ``clk`` cycles plus
3 ``pclk`` cycles after its release.

During an APB transfer
----------------------

The cases below hold for a reset asserted in any cycle of a transfer and held
for its minimum length. In every case the transfer in progress has no effect
on any later transfer, and the registers hold either their reset values
(``rst_n``) or their values before the reset plus at most the one write that
was in progress (``presetn``).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Phase at assertion
     - ``rst_n`` alone
     - ``presetn`` alone
   * - between transfers
     - no transfer is affected
     - no transfer is affected
   * - setup phase, or access phase before ``pready``
     - the transfer completes. Either ``pslverr`` = 1, ``prdata`` = 0 and no
       effect, or ``pslverr`` = 0 if the core answered first. A write that
       was answered was then undone by the reset. A read returns the value
       from before the reset.
     - the transfer is abandoned. A write takes effect exactly once or not
       at all. Read data are lost.
   * - cycle with ``pready`` high
     - the transfer completes normally, then the core resets
     - the transfer is complete if its last edge came before the assertion,
       otherwise as in the row above
   * - after a transfer, while its acknowledge is still falling
     - the next transfer completes with ``pslverr`` = 1 while the core is
       seen in reset
     - the next transfer waits for the acknowledge to fall, then completes
       normally
   * - first cycle after the release
     - a transfer completes with ``pslverr`` = 1 until the core is seen out
       of reset, and normally after that
     - a transfer completes normally, with ``pready`` low until the slave is
       out of reset and any earlier acknowledge has fallen

With both resets asserted together, everything above is reset. After the
releases, transfers complete with ``pslverr`` = 1 until the core is seen out of
reset, and normally after that.

Leaving test mode
-----------------

Both resets must be asserted across the fall of ``test_mode``, and held for
their minimum lengths after it. The scan unload
leaves every register at a random value, including those of the APB crossing,
which could otherwise perform a write.
