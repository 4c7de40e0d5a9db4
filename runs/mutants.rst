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

Mutants on the store slot hold
------------------------------

With the store slot hold and the bank queues of design review rows 33 to 40
(commit d74ce04), ``signoff``'s own draw gave the top 27 of 30 and 18 of 20
again, with the same five survivors as above, none of them in the changed
lines. Because that draw rarely lands in a few new lines, 18 mutants were
planted by hand in the changed lines of ``lsh_request_store``,
``lsh_select``, ``lsh_merge`` and ``exedra_lsh`` and run through every bench
run, with ``make slot-check`` beside it (``tests/slots/run.sh --swap``). They
were planted on the first form of the change, with bank queues of 18 entries
and an issue level of 9.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Mutant
     - Bench runs failing
     - Slot checker
     - Bench alone
   * - hold line's valid register never reset
     - none
     - fails
     - no
   * - hold line stage 6 stuck at 1
     - full_load (8.036)
     - fails
     - yes
   * - hold of 12 cycles
     - none then; full_load (8.012) since its fourth stream
     - fails
     - yes
   * - hold of 14 cycles
     - none
     - fails
     - no
   * - release without the hold flag
     - full_load (8.036)
     - fails
     - yes
   * - release without the taken flag
     - workload, bank_skew, config, backpressure
     - fails
     - yes
   * - hold term of the held flag dropped
     - all (hang)
     - fails
     - yes
   * - insert term of the taken flag dropped
     - 10 of 12 (hang)
     - fails
     - yes
   * - taken flag never cleared
     - workload, bank_skew, config, backpressure
     - fails
     - yes
   * - held flag never cleared
     - full_load (8.036)
     - fails
     - yes
   * - selection's report never reset
     - none
     - passes
     - no, equivalent
   * - report's slot bit 0 inverted
     - all (hang)
     - fails
     - yes
   * - tag read from the report's slot, one stage late
     - 10 of 12 (record mismatch)
     - passes
     - yes
   * - selection busy without the pair stage
     - none
     - passes
     - no, equivalent
   * - selection busy without the combine stage
     - backpressure, after its five-query stall was added
     - passes
     - yes
   * - selection busy dropped from the engine's idle flag
     - backpressure
     - passes
     - yes
   * - bank queues of 16 entries
     - full_load (8.057)
     - passes
     - yes
   * - issue level one higher
     - none
     - passes
     - no

The bench's survivors were compared with the original, every output in every
cycle through all twelve runs:

* The report's lost reset and the busy flag without the pair stage change no
  output. The report loads 0 in the first cycle of a reset, while the store
  is held in reset too, and the pair stage is alone only in the cycle after a
  take, when the store cannot be empty.
* A hold of 14, and the hold line without its reset, change only the cycle in
  which ``query_ready`` rises once the store is full (the second only after a
  reset shorter than the hold line, in ``+test=core_reset``). The records and
  the rate are unchanged, and the specification bounds acceptance only from
  above, so no bench test can fail on them. The slot checker fails on both.
* An issue level one higher lets the merge issue one cycle earlier, so
  ``query_ready`` rises earlier in the workload and ``+test=bank_skew``. With
  18 entries nothing overflowed, and with the 15 entries of the final change
  no run of the bench's list fills a queue past 13 (below). An issue level
  raised by 4 overflows at five seeds of ``+test=bank_skew`` outside the list,
  and raised by 3 it overflows nowhere in that run. The better test for it is
  described in the next section.

The four mutants that were planned and not run then, and the issue level one
higher again, were run on the final RTL (commit 9d08679, bank queues of 15
entries) through every bench run with ``make slot-check`` beside it
(``tests/slots/run.sh --swap``, on cores 8 to 11).

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Mutant
     - Bench runs failing
     - Slot checker
     - Bench alone
   * - hold line's slot bit 0 stuck at 0
     - 11 of 12 (all but ``core_reset``)
     - fails
     - yes
   * - selection's report stuck at 0
     - 12 of 12
     - fails
     - yes
   * - bank 1's insert term of the taken flag dropped
     - 11 of 12 (all but ``core_reset``)
     - fails
     - yes
   * - bank 0's insert term of the taken flag dropped
     - 11 of 12 (all but ``core_reset``)
     - fails
     - yes
   * - bank 0's insert term of the held flag dropped
     - 11 of 12 (all but ``core_reset``)
     - fails
     - yes
   * - bank 1's insert term of the held flag dropped
     - 11 of 12 (all but ``core_reset``)
     - fails
     - yes
   * - issue level one higher
     - none
     - passes
     - no

Each of the first six stops the release of some slots, so the bench ends with
errors (records missing, or the store's queries never accepted) and the
checker reports slots that were never freed. The first table's row for the
taken flag's insert term is one of the two taken-flag rows here, since the
record of that run does not say which bank's term it dropped.

On the final RTL, the issue level one higher still passes every run of the
bench's list. Its largest bank queue level there is 13 of 15 (bank 0 in
``+test=bank_skew``), so no queue overflowed.

A better test was then written for it. ``+test=queue_bound +seed=14`` files
lists of 29 to 32 IDs of one bank in one table and lists of two IDs of the
same bank, and steps the chain limit from 0 to 7, so that a query brings every
length from 1 to 32 IDs of one bank, each from empty queues. Each such query
is followed by three pairs of an insert and a two-ID query of the same bank,
and an insert that directly follows a query is queued in that query's last
merge cycle beside its reads, so each step from then on pushes three entries.
One length per bank lines three such steps up with the queue at the issue
level. A mixed part adds random lengths and ``match_ready`` stalls. The run
sits outside the bench's list, which is held at twelve runs, and ``make
slot-check`` runs it after the list (``tests/slots/extra_runs.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Largest level, bank 0
     - Largest level, bank 1
     - ``+test=queue_bound``
   * - final RTL, seed 14 (and seeds 1 to 13, 15, 16)
     - 15 of 15
     - 15 of 15
     - passes, bench and checker
   * - issue level one higher, seed 14 (and seeds 1 to 8)
     - 16
     - not reached (the run hangs first)
     - fails: the checker's queue bound, then the bench (records stuck,
       20 errors)
   * - issue level two or three higher, seed 14
     - 16
     - not reached
     - fails

The final RTL fills both queues to exactly their depth, so the bound of
*Bank queues* in the specification is reached and has no margin. The mutant
is caught by ``make slot-check``, and by the bench in that run, but the
``signoff``'s mutant draw runs the bench's list alone, where it still survives. The
catch rests on the pipeline's cycle timing at one length per bank, and a later
change to the merge or the walkers could move it, so the sweep over every
length is kept.
