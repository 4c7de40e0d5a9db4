Top estimate at sign-off's corners
==================================

The routed top of *Top repair margins* (flow of 2f8404a) read setup
+0.403 ns at global route and +0.394 ns on the flow's nominal extraction, but
-0.129 ns at sign-off, and hold +0.081 ns at global route against -0.046 ns
at sign-off's fast corner. Sign-off extracts with the rules' capacitance
times 1.12 at the slow corner and 0.88 at the fast corner; the flow's wire
estimate and the partition's timing views took the nominal figure at both.
These runs give the flow sign-off's scaling and read the result at global
route. No layout was routed from them in this record.

Changes
-------

* **Wire estimate** (``flow/exedra_lsh/layer_rc.tcl``). Each layer's
  capacitance and the signal wires' estimate are set per corner, at 1.12
  and 0.88 times the fitted figures. The clock wires' estimate before
  global routing stays nominal at both corners (see the first trial below).
  From global routing on, the clock nets take the layers' scaled figures like
  every other net.
* **Partition views** (``flow/lsh_table/views.tcl``). Each corner's Liberty
  view of the routed partition is written from its SPEF with the
  capacitance unit scaled by the same factor (1.12 slow, 1 typical, 0.88
  fast), as the hand-off's SPEF already were. On the partition of
  983422b's repair stage, the slow view's arcs changed by up to +0.266 ns
  and the fast view's by up to -0.105 ns; the clock pin's insertion delay
  at the slow corner became 0.907 to 1.441 ns (0.895 to 1.406 ns nominal).
* **Last repair at global route** (``flow/exedra_lsh/post_global_route.tcl``).
  After the two rounds, setup is repaired once more by sizing alone, to the
  same 0.4 ns margin, and legalized with the cells near setup held in place.
* **Clock balance** (``flow/exedra_lsh/clock_balance.tcl``). A tap that
  got four pad buffers or more is counted in the later passes with the
  delay that its own pads added, and loses pads when it lies past the
  target. After the passes, each leaf net whose registers' mean arrival
  lies more than 0.15 ns before the target gets pads ahead of its driver,
  up to 0.05 ns before the target. The routed top of *Top repair margins*
  had its top registers from 3.771 to 4.349 ns at the slow corner (nominal
  extraction, read in a scratch session that is not committed), the
  earliest being request store and distance unit registers behind clock
  gate copies.

Trials to global route
----------------------

Each trial ran in a scratch work folder; the thread count differs from the
committed flow's 8 where named, so the figures repeat only at that count.
Slack is the post-global-route hook's own figure on the flow's estimate, at
the slow corner for setup.

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes
     - Tap sink arrivals after the balance, ns
     - Setup, ns
     - Hold slow / fast, ns
   * - Routed top of *Top repair margins* (2f8404a), for comparison
     - none
     - 4.238 to 4.501
     - +0.403
     - +0.136 / +0.100
   * - 1: from the floorplan, 8 threads
     - estimate scaled, clock wires too
     - 4.424 to 4.867
     - +0.371
     - +0.213 / +0.092
   * - B: from the clock tree on trial 1's placement, 7 threads
     - estimate scaled, clock wires nominal
     - 4.261 to 4.581
     - +0.397
     - +0.228 / +0.061
   * - C: from synthesis, 3 threads
     - estimate scaled, clock wires nominal, scaled partition views,
       balance with measured pads and leaf pads
     - 4.262 to 4.425; registers 4.152 to 4.483
     - -0.014
     - +0.226 / +0.090
   * - C2: C again from global route, 3 threads
     - C's, and a last setup repair by sizing alone
     - as C
     - +0.233
     - +0.226 / +0.090

In trial 1 the taps that started earliest came out latest:
``clock_tap_63`` went from 1.513 ns to 4.867 ns against a target of
4.489 ns, since its pads, counted at 0.115 ns each, were slower on the
scaled clock wire estimate once legalization had spread them. With the clock wires' estimate nominal (trial B) the
balance came out as before, with ``clock_tap_63`` and ``clock_tap_0``
still 0.25 and 0.19 ns past the target. Trial C's balance took 18 pads
out of the taps that overshot and put 27 pads ahead of 24 leaf drivers.

The per-register spread at global route, read in a scratch session with
the global route estimate, was 4.218 to 4.765 ns on the routed top's
global route database and 4.456 to 5.186 ns in trial B: the scaled
estimate puts the long trunk wires later at the slow corner, and the
routed spread, which the project's clock tree report measures on the
nominal extraction, is not known until a trial is routed.

Reading of trial C
------------------

Trial C ended at -0.014 ns on one endpoint,
``u_distance0.access_query[221]``, the request store's read path, with 16
more endpoints between 0.23 and 0.4 ns, most of them
``u_distance1.stored_word``. The second round's setup repair had reached
+0.233 ns, and its legalization then moved the round's new buffers, which
are not held in place. On the failing path a ``buf_1`` rebuffer drove
0.123 pF at 0.78 ns of slew and a ``buf_2`` fan-out buffer 0.495 pF at
1.50 ns. The last repair by sizing (trial C2) took the worst endpoint back
to +0.233 ns and left hold as it was. The same endpoint read +0.397 ns in
trial B. Why the rounds ended lower in C was not found: the path lies wholly
in the top, and C differs from B in the partition views, the clock balance,
its own placement and its thread count.

The changes go into the flow together, in commit 2c4b4f5. The committed
flow was then run in the main build at its own thread counts, after the
partition's repair stage had written the scaled views (8 threads to global
route). It gave the same figures as trial C2 at every step of the hook:
+0.233 ns setup and +0.226 / +0.090 ns hold, with no overflow. The
project's stage report (``make exedra_lsh-timing EXEDRA_LSH_STAGE=5_1_grt``)
reads +0.233 ns setup, +0.226 ns slow hold and +0.055 ns fast hold; the
hook and the report differ at the fast corner, which was not looked into.
Its detailed routing (12 threads) ended with no violation, and the final
stage and the top's GDS followed (12:44 to 14:41 UTC, beside other runs).

Sign-off's timing parts on that routed top (``signoff run
signoff/exedra_lsh.toml --only slack,clocks,electrical``, 15 threads; no
whole sign-off run was made of it):

* setup +0.355 ns at the slow corner in ``func`` (release 1.0: -0.129 ns),
  worst from ``u_merge.token_id0_q[4]`` to ``u_merge.seen_q[149]``;
* hold +0.079 ns (slow) and +0.045 ns (typical) in ``func``; at the fast
  corner -0.0002 ns on one endpoint in ``func``
  (``u_distance0.u_ram3.u_macro/A_DIN[21]``) and -0.011 ns on two in
  ``shift`` (``u_apb_slave.reg_wdata[27]`` to ``reg_wdata[18]``'s scan
  input); release 1.0 missed by 0.046 ns on 12 and 13;
* clocks pass (port register skew 0.139 ns for ``clk`` and 0.202 ns for
  ``pclk`` in ``func`` at the slow corner, 0.212 ns in ``shift``), and
  electrical passes at every corner.

DRC, LVS and the other checks were not run on this layout, nor were the
project's own checks.
Setup at +0.233 ns on the scaled estimate is below the 0.4 ns margin that
the repairs aim at; what the routed layout reads at sign-off is open until
the next whole run.
