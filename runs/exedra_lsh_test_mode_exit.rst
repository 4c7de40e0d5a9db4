Leaving test mode
=================

The specification requires both resets to be asserted across the fall of
``test_mode``, because a scan load leaves every register at a random value,
those of the APB crossing included. ``make scan-exit`` checks this on the
routed top's netlist (netlists of ccf2a0d, with the partition's ``eco``
netlist, test of 1cd3a59). It shifts 600 random bits into each of the 32
chains, so every scan flop holds a random value. It then lowers ``scan_en``,
asserts ``rst_n`` and ``presetn``, lowers ``test_mode``, and releases both
resets after the minimum 80 ns with ``clk`` at 8.695 ns and ``pclk`` at 20 ns.

For a run to pass, STATUS must read 0x6 (clearing) or 0x2 once the core is
seen out of reset and reach 0x2, and every register must read its reset value.
``query_ready`` must stay low until the enable write. A query, an insert of the
same descriptor and a second query must give exactly two records, the first
empty and the second with the inserted ID at distance 0, accepted. The bench
also counts the register file's accesses between the fall of ``test_mode`` and
its first transfer, by the net names ``u_reg_file.access_q``,
``access_write_q`` and ``mapped`` in the netlist, because a write that the
crossing performs cannot be told from a scan value at the ports. Any such
access fails the run.

Every run is repeated with ``test_mode`` lowered and no reset, which is the
bad input. The target fails if none of these runs fails.

Results
-------

``make scan-exit SCAN_EXIT_SEEDS="$(seq -s ' ' 1 200)"`` gave the following:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Seeds 1 to 200
     - Both resets across the fall
     - No reset
   * - runs that pass
     - 200
     - 122
   * - loads in which the core synchronizer held 1 in both stages
     - none (held in reset)
     - 52, all fail
   * - loads with a register file access that no transfer asked for
     - 0
     - 60
   * - of these, write accesses
     - 0
     - 34
   * - of these, writes to a mapped address
     - 0
     - 14

A run with the resets, seed 1::

    EXIT reset synchronizer stages after the fall: core 0 0, APB 0 0
    exit: releasing both resets at 24141300, 80.0 ns after the fall
    exit: STATUS reads 0x00000002 after 27 reads
    EXIT register file accesses with no transfer: 0, writes 0, to a mapped address 0
    exit: record 0 is 0x0578800ffffc (tag 0x15e2, ID 0, distances 511 and 511, accepted 0)
    exit: record 1 is 0x0415494007fe (tag 0x1055, ID 148, distances 0 and 511, accepted 1)
    EXIT PASS

A run without a reset, seed 5::

    EXIT reset synchronizer stages after the fall: core 1 1, APB 1 1
    EXIT ERROR: STATUS reads 0x00000104 after the release, expected 0x00000006 or 0x00000002
    EXIT register file accesses with no transfer: 1, writes 1, to a mapped address 0
    EXIT ERROR: the register file ran an access that no transfer asked for
    EXIT ERROR: RATIO reads 0x0000007f, expected 0x000000cc
    EXIT ERROR: DROP_COUNT reads 0x00005127, expected 0x00000000
    EXIT FAIL

Why most loads without a reset pass
-----------------------------------

Once ``test_mode`` falls, each reset synchronizer drives its domain's reset
from its second stage, so a 0 in either stage resets the domain by itself. The
core domain kept its scan state in 52 of the 200 loads (1 in both stages of
``u_core_reset``), and all 52 fail at the register reads. In the other 148
loads the core was reset for one or two ``clk`` cycles. That is far shorter
than the minimum ``rst_n`` length, so the ``pclk`` side never sees the core in
reset. 26 of these loads still fail on an access that no transfer asked for.
In 22 of them the synchronizer held 0 only in its first stage, and the register
file's scan state performed an access on the first ``clk`` edge, before the 0
reached the second stage. In the other 4 the APB side's leftover request was
taken as new once the core was out of reset. The 122 loads
that pass reach the reset values, and their records are correct, so the ports
alone cannot tell them from a proper exit.

The hazard of the review row was seen. 34 loads ran a write that no transfer
asked for, 14 of them to a mapped address, and the bench does not tell whether
a mapped write was then refused. Where the core's synchronizer reset followed,
the write was undone a cycle later. Two writes came from the APB side's
leftover request after the core's short reset, so nothing undid them. Both
went to unmapped addresses and changed nothing.

Not checked
-----------

The simulation has no delays, so it does not time the fall of ``test_mode``
against the clocks. It runs the top before its repair stage. The resets are
released together, and a reset of one domain alone across the fall was not
tried. The specification forbids both cases. The functional part is a single
query, insert and query, and the bench does not compare the store or the
tables with a model.
