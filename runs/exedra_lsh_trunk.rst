Top clock trunk and wire estimates
==================================

The routed top of *Top routed* (ccf2a0d) read +0.007 ns of setup slack after
the repair at global route and -4.377 ns once sign-off had extracted it. These
runs find the two causes of that gap, the estimated wire load and the clock
tree, and fix both at the clock tree and global route stages. The top was not
routed again.

Wire load at global route
-------------------------

Every seventh signal net of the routed top (7,405 nets) was read twice: with
the global route's estimate (``estimate_parasitics -global_routing`` on
5_1_grt.odb, the platform's layer figures) and with sign-off's extraction of
the routed layout (its slow SPEF). The extracted wire capacitance was 1.22
times the estimate over all of them, and 1.61 times on the 178 nets of over
100 fF, which are the long nets that the repairs buffer.

A least-squares fit of the extracted capacitance against each net's routed
length per layer (7,368 nets with routing, lengths from 6_final.def) gives the
figures below. The platform's Metal5 figure is 2.7 times too low under the
band's dense routing, and it has none for TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Platform, fF/um
     - Fit to extraction, fF/um
   * - Metal2
     - 0.169
     - 0.165
   * - Metal3
     - 0.183
     - 0.209
   * - Metal4
     - 0.166
     - 0.190
   * - Metal5
     - 0.086
     - 0.231
   * - TopMetal1
     - none
     - 0.143

``flow/exedra_lsh/layer_rc.tcl`` now gives the top's stages these figures
(the flow's ``LAYER_PARASITICS_FILE``), the cuts the technology file's 20 ohm,
and clock wires before routing Metal5's figures. The repairs after placement
and global route also keep a 20% slew and capacitance margin.

The second cause was the clock. On the routed top's worst path four hold
delay cells (``hold18121``, ``hold21874``, ``hold21875``, ``hold19999``) added
4.3 ns between the store select and ``access_query``, because the gate of
``access_query`` clocked it 0.8 ns after the store registers that launch into
it, and hold repair after the tree padded every such path::

    2  178.2337    3.1604    2.5070   14.1881 v _49749_/Y (sg13g2_nand4_1)
    1   12.1327    0.1029    1.5630   15.7510 v hold21875/X (sg13g2_dlygate4sd3_1)
    1  165.2429    0.8590    1.3151   17.0661 v hold19999/X (sg13g2_dlygate4sd3_1)
                                      -4.3773   slack (VIOLATED)

Stock tree with the new estimates
---------------------------------

With only the new wire figures and a copy of each clock gate for each group
of its registers within 300 um (run ``exedra_lsh_next``, sources of 1aa7147
and the new flow files), hold repair after the tree still needed 2,188
buffers, and the project's clock tree script read 6.569 ns of insertion delay
and 1.868 ns of skew at the slow corner (wires estimated from placement). The
stock tree places a ``buf_16`` every 100 um, about 30 levels from the clock
pin to the farthest register. It was not taken further.

Scripted trunk
--------------

``flow/exedra_lsh/clock_trunk.tcl`` builds the trunk ahead of the tree: a
``buf_16`` chain from the ``clk`` pin up the west strip and along the central
band, a node for each 320 um tile column with ribs north and south, a tap for
the registers and one for the clock gates of each tile, a buffer at each
partition clock pin, and a copy of each clock gate for each tile that holds
its registers. The tree builder then builds only the leaf trees below the taps
(``-clk_nets``). After the tree, ``flow/exedra_lsh/clock_balance.tcl`` pads
each clock gate up to the registers of its tap, then pads every tap up to the
latest, measuring each tap's mean sink arrival and counting a partition pin
with the partition's mean latency from its view (1.208 ns with the derate).

Run ``exedra_lsh_trunk`` (sources of 1aa7147, flow of 14c42f3, tap balance
only) gave 175 gate copies and 74 taps. Three passes of tap padding (770, 90
and 59 buffers) brought the taps' mean sink arrivals from 1.280 to 4.327 ns
down to a spread of 4.145 to 4.293 ns::

    post_cts: pass 1, tap sink arrivals 1.280 to 4.327 ns over 74 taps, 770 pad buffers
    post_cts: pass 2, tap sink arrivals 3.883 to 4.227 ns over 74 taps, 90 pad buffers
    post_cts: pass 3, tap sink arrivals 4.145 to 4.293 ns over 74 taps, 59 pad buffers

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed top after the tree, slow corner, estimated wires
     - Insertion, ns
     - Skew, ns
     - Hold buffers after the tree
   * - Stock tree (ccf2a0d, from *Top routed*)
     - 5.509
     - 1.555
     - n/a
   * - Stock tree, new estimates (``exedra_lsh_next``)
     - 6.569
     - 1.868
     - 2,188
   * - Scripted trunk, taps balanced (``exedra_lsh_trunk``)
     - 4.684
     - 0.957
     - 872

The latest sink is ``u_table0``'s latest register (its pin plus the view's
longest path), and the earliest a register behind a clock gate copy, 0.5 ns
before its tap's mean. The test clock multiplexer's ``clk`` input sits on a
tap like a clock gate, so in shift mode the APB flops are clocked with the
core flops: the script reads the same 4.684 ns in shift as in func, where the
routed top read 8.520 ns. At the fast corner the run read 2.298 ns and
0.359 ns.

The same run was taken through global routing on its own (``do-5_1_grt``, 19
minutes against 45 for *Top routed*):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``exedra_lsh_trunk``, slow corner
     - Setup WNS, ns
     - Hold WNS slow / fast, ns
     - Overflow
   * - After the tree and its repair
     - -0.982
     - +0.040 / +0.018
     - n/a
   * - After global route and its repair
     - -1.110
     - -0.051 / -0.133
     - 0

Setup now moves by 0.13 ns from the tree to global route, where *Top routed*
moved from -0.223 ns to +0.007 ns and then lost 4.4 ns at extraction. Hold
repair at global route inserted 1,130 buffers, most on the store macros'
``A_DIN`` pins. The worst setup paths are all in the candidate merge's loop,
from a candidate queue's read pointer through the merge's picks to the
request store's ``unmerged_q``, the queues' levels and the merge's token
registers, about 8 ns of logic.

Clock gate balance
------------------

On the placed top of the merge overlap (run ``exedra_lsh_cand``, a2e8821,
taps balanced in the flow), the gate pass and four tap passes were tried on a
copy after the tree. The gate pass padded 12 gates, and the script then read
5.192 ns of insertion delay and 0.673 ns of skew, both set by the partitions:
``u_table2``'s pin at 3.716 ns plus its longest path, and ``u_table1``'s pin
at 3.58 ns plus its shortest. Tap padding after legalization was added to the
flow from this trial, because pads stacked at a tap and spread by the
detailed placer had made the padded taps up to 0.6 ns later than measured.

Merge overlap and merge loop through global route
-------------------------------------------------

The balance was then run in the flow, with the clock gate pass and tap
passes after legalization. On the merge overlap's sources (run
``exedra_lsh_cand``, a2e8821, flow of 13b07cd) the tap passes chased the
latest tap by about 0.1 ns a pass (4.308, 4.447, 4.548, 4.629 ns), so the
target is now held at the first pass's. The run after that (``exedra_lsh_final``,
sources of 983422b with the merge loop restructured, design review row 32)
gave 208 gate copies, 73 taps, 36 gate pads and 830 tap pads::

    clock_balance: 36 pad buffers ahead of clock gates
    clock_balance: pass 1, tap sink arrivals 1.290 to 4.328 ns over 73 taps, 757 pad buffers
    clock_balance: pass 2, tap sink arrivals 4.089 to 4.443 ns over 73 taps, 70 pad buffers
    clock_balance: pass 3, tap sink arrivals 4.238 to 4.443 ns over 73 taps, 3 pad buffers

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - After the tree, ``make clock-tree-report``, estimated wires
     - Insertion slow, ns
     - Skew slow, ns
     - Insertion / skew fast, ns
     - ``query_ready`` register, slow
   * - ``exedra_lsh_cand`` (a2e8821)
     - 4.860
     - 0.628
     - 2.380 / 0.437
     - 4.389
   * - ``exedra_lsh_final`` (983422b)
     - 4.563
     - 0.638
     - 2.255 / 0.410
     - 4.186

Both runs read the same in shift as in func, and the trunk to the partition
pins took 3.087 ns in the last. The latest sink is ``u_table2``'s longest path
and the earliest ``u_table0``'s shortest, so the skew is now the partition's
own spread plus the spread of the four partition pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner, ``make exedra_lsh-timing``
     - Setup WNS, ns
     - Hold WNS slow / fast, ns
     - Hold buffers
   * - ``exedra_lsh_cand`` after the tree
     - -1.477
     - +0.044 / +0.038
     - 730
   * - ``exedra_lsh_cand`` after global route
     - -4.139
     - +0.073 / -0.186
     - 849 more
   * - ``exedra_lsh_final`` after the tree
     - -0.046
     - +0.054 / +0.016
     - 506
   * - ``exedra_lsh_final`` after global route
     - -3.593
     - -0.168 / -0.354
     - 690 more

Both global routes ended with no overflow (``exedra_lsh_final``: Metal2
36.6%, Metal3 36.2%, Metal5 17.6%), in 23 minutes for the last. The merge loop
is no longer the worst path. The global route stage's own setup repair ended
at -0.025 ns, and its hold repair then inserted 690 buffers, after which the
project's report reads -3.593 ns on the store macros' ``A_DIN`` and on
``access_query``::

     4    0.709    1.518    0.754    8.986 ^ fanout16273/X (sg13g2_buf_2)
     4    0.076    0.498    3.774   12.760 ^ fanout16271/X (sg13g2_buf_1)
     1    0.006    0.076    0.701   13.864 ^ hold20096/X (sg13g2_dlygate4sd3_1)
     1    0.022    0.160    0.871   15.022 v hold18437/X (sg13g2_dlygate4sd3_1)
     1    0.237    1.237    1.484   16.734 v hold20097/X (sg13g2_dlygate4sd3_1)
                                    -3.593   slack (VIOLATED)

The store select's fan-out net ends at a ``buf_2`` driving 709 fF, which the
stage's design repair, run before the hold repair, does not revisit, and the
hold cells for the macros' data inputs sit on the same paths. A design and
setup repair after the hold repair, tried on a copy of ``exedra_lsh_cand``'s
global route, took that run from -4.139 to -2.413 ns with the slew repair
alone and then stopped on an incremental global route error (GRT-0228). On
a copy of ``exedra_lsh_final``'s global route, the same repairs run on the
existing routes' estimate, with no incremental routing, gave::

    pgr: before setup -3.593 tns -68.4 hold slow -0.168 fast -0.354
    pgr: after_design setup -1.534 tns -27.4 hold slow -0.168 fast -0.354
    pgr: after_setup setup -0.081 tns -0.4 hold slow -0.168 fast -0.354

The nets that these repairs changed were not routed again, so the figures
are an estimate. Neither repair is in the flow yet.

What is open
------------

* Setup after global route misses by 3.593 ns on the store's read and write
  data paths, after the stage's hold repair and with a slew failure on the
  store select's fan-out. A design and setup repair after the hold repair
  took a copy to -0.081 ns on stale routes. It still has to go into the flow
  with the changed nets routed again, and hold at the macros' data inputs
  (-0.168 and -0.354 ns left) repaired where it does not meet the read path.
* The merge loop, restructured in row 32, has no margin of its own.
* The skew is the partition's own spread (0.51 ns in its view) plus its four
  pins' spread, and insertion is a partition pin plus its longest path. The
  specification's pin-edge targets are missed (4.186 ns at the ``query_ready``
  register against 3.6 ns).
* Every clock figure here rests on wires estimated from placement with the
  platform's resistance for clock nets (the project's clock tree script), not
  on extraction. The trunk was not routed.
