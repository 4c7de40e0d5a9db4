Surviving mutants
=================

``signoff`` plants 30 mutants over all modules and 20 more in control logic
at each level. After the bench gained the STATUS sweep in ``+test=pool_full``
(the early-idle case of design review row 25), the scores were (bench and
RTL of this landing):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - All modules
     - Control logic
   * - top
     - 27 of 30
     - 19 of 20
   * - partition
     - 27 of 30
     - 19 of 20

Each survivor was run beside the original through all 11 bench runs, with
the ports compared every cycle (``match_record`` while ``match_valid``,
``prdata`` and ``pslverr`` while ``pready``). A wrong reset value planted as a
control showed differences, so the comparison works. No survivor differs at
the ports except the APB reset one, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port can tell it apart
   * - clear address bit 3 inverted (walker)
     - The clear still writes all 512 buckets once, in another order, and no
       request reaches a partition before the clear ends.
   * - ``key[6]`` inverted (key selection)
     - Every insert, query and forwarding compare uses the same swapped
       bucket, and a clear covers every bucket.
   * - ``slice_valid`` never reset (popcount)
     - The clock runs during reset, for at least 8 cycles, with the stage
       ahead held empty, so the flag clears inside the reset.
   * - ``second_valid_q`` never reset (walker)
     - As above, the beat register is empty during reset.
   * - first stage of the APB reset synchronizer never reset
     - The APB side leaves reset one ``pclk`` edge earlier, so the first
       transfer after ``presetn`` ends one cycle sooner. The interface
       document bounds that wait from above only, so no test can fail on it.
   * - load condition of the core's write-data copy inverted (register file)
     - The APB side loads the write data with the request, which crosses two
       synchronizer flops before the core captures it, so loading in every
       other cycle gives the same value.
   * - ``req_ready`` stuck at 1 in ``stat_idle`` (partition)
     - It differs only in the cycle after a partition refused a request, when
       that request still sits in the top's broadcast register and the engine
       is busy either way.
   * - ``insert_landed`` stuck at 1 for the pending pool word (walker)
     - The pending pool write leaves one cycle after its insert lands, when no
       other read has landed and the memory's read data hold, so the same word
       is written. This is reasoned from the RTL and the memory model, not
       proven.

The sweep's kill depends on a window of one to three cycles, which a change to
the merge or the partitions could move.

With the merge queues' head registers (design review row 32), the top's runs
on sources 1d94d37 and 9b92e71 scored 27 of 30 and 18 of 20. The survivors of the first
set are the walker's clear address, ``slice_valid`` and the APB reset
synchronizer above. In control logic the register file's load condition
survives as above, and one new mutant survives:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port can tell it apart
   * - ``arrive_count == 2'd2`` stuck at 1 in the entry write (candidate
       queue)
     - The extra write lands one place beyond the newest entry, which the
       next arrival overwrites before the heads reach it. When the queue is
       full, that place holds a copy of an entry already in the head
       registers, and the ring is never read there again.
