Runs
====

Every run that decided something, in order. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty, from the
project's timing report of that stage (``make lsh_table-timing``). Before the
clock tree the clock is ideal and no setup repair has run yet. Area is the
standard-cell area without fill. A commit names the sources that the run
read.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 9 9 12 9 7 14

   * - Run
     - Level
     - Sources
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold WNS slow / fast, ns
     - Overflow
     - DRC
     - Area, um²
   * - `Trial synthesis <size_trial.rst>`_
     - both
     - 7f31652
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - `Partition at depth 4 <lsh_table_trial.rst>`_
     - partition
     - before f5cf24a
     - global route
     - +0.142
     - 0
     - +0.125 / +0.048
     - 0
     - not routed
     - 222,701
   * - `Partition at depth 3 <lsh_table_trial.rst>`_, placement
     - partition
     - 7f31652
     - placement
     - -3.381
     - -58.1
     - -0.613 / -0.254
     - n/a
     - n/a
     - 170,100
   * - `Partition at depth 3 <lsh_table_trial.rst>`_, clock tree
     - partition
     - 7f31652
     - clock tree
     - +0.043
     - 0
     - +0.058 / +0.050
     - n/a
     - n/a
     - n/a
   * - `Partition at depth 3 <lsh_table_trial.rst>`_, global route
     - partition
     - 7f31652
     - global route
     - +0.004
     - 0
     - +0.051 / +0.012
     - 0
     - not routed
     - 198,820
   * - `Top placement <exedra_lsh_trial.rst>`_
     - top
     - 3410cb5
     - placement
     - -5.303
     - -3,373
     - -0.376 / -0.161
     - n/a
     - n/a
     - 820,825
   * - `Top placement, third <exedra_lsh_trial.rst>`_
     - top
     - 9b50995
     - placement
     - -7.089
     - -4,323
     - -0.355 / -0.153
     - n/a
     - n/a
     - see record
   * - `Top through the clock tree <exedra_lsh_clock_tree.rst>`_, first tree
     - top
     - 9b50995
     - clock tree
     - -0.814
     - -124.9
     - +0.064 / +0.006
     - n/a
     - n/a
     - see record
   * - `Top through the clock tree <exedra_lsh_clock_tree.rst>`_, first global route
     - top
     - 9b50995
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 2,309 at iteration 15
     - n/a
     - see record
   * - `Top through the clock tree <exedra_lsh_clock_tree.rst>`_, ``-balance_levels`` (ignored)
     - top
     - 8b2158d without scan
     - clock tree
     - -0.468
     - -2.25
     - +0.019 / +0.027
     - n/a
     - n/a
     - see record
   * - `Top through the clock tree <exedra_lsh_clock_tree.rst>`_, with scan
     - top
     - a8cd5df
     - clock tree
     - -0.150
     - -0.39
     - +0.048 / +0.030
     - n/a
     - n/a
     - see record
   * - `Partition routed <lsh_table_routed.rst>`_
     - partition
     - 8b2158d
     - routed, sign-off
     - -0.741
     - -5.28
     - -0.111 / -0.047
     - 0
     - 0 (router)
     - see record
   * - `Partition post-route repair <lsh_table_eco.rst>`_
     - partition
     - 2d2fd54
     - routed, sign-off
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - see record
   * - `Top routed <exedra_lsh_routed.rst>`_, global route
     - top
     - ccf2a0d
     - global route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - see record
   * - `Top routed <exedra_lsh_routed.rst>`_, routed
     - top
     - ccf2a0d
     - routed, sign-off
     - -4.377
     - -1,302
     - -0.220 / -0.160
     - 0
     - 0 (router)
     - see record
   * - `Hand-off views <handoff_views.rst>`_
     - both
     - 4147d8c on ccf2a0d
     - hand-off views
     - -4.377
     - n/a
     - -0.220 / n/a
     - n/a
     - n/a
     - n/a
   * - `Surviving mutants <mutants.rst>`_
     - both
     - e980471
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Top scan capture <exedra_lsh_scan_capture.rst>`_
     - both
     - ccf2a0d
     - routed, scan simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Query interval at the rate bound <query_interval.rst>`_
     - top
     - 88e9771, a64f012
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Leaving test mode <exedra_lsh_test_mode_exit.rst>`_
     - top
     - ccf2a0d, test 1cd3a59
     - routed, netlist simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Top clock trunk, stock tree with new estimates <exedra_lsh_trunk.rst>`_
     - top
     - 1aa7147, flow of f5c3bc1
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - `Top clock trunk, trunk <exedra_lsh_trunk.rst>`_
     - top
     - 1aa7147, flow of 14c42f3
     - clock tree
     - -0.982
     - -4.062
     - +0.040 / +0.018
     - n/a
     - n/a
     - see record
   * - `Top clock trunk, trunk <exedra_lsh_trunk.rst>`_
     - top
     - 1aa7147, flow of 14c42f3
     - global route
     - -1.110
     - -62.661
     - -0.051 / -0.133
     - 0
     - n/a
     - see record
   * - `Top clock trunk, merge overlap <exedra_lsh_trunk.rst>`_
     - top
     - a2e8821, flow of 14c42f3
     - clock tree
     - -1.786
     - -58.436
     - +0.053 / +0.030
     - n/a
     - n/a
     - see record
   * - `Merge loop at the clock tree <exedra_lsh_merge_loop.rst>`_
     - top
     - f9b8501, flow of 14c42f3
     - clock tree
     - -0.099
     - -0.228
     - -0.012 / +0.007
     - n/a
     - n/a
     - n/a
   * - `Top clock trunk, merge overlap, gate balance <exedra_lsh_trunk.rst>`_
     - top
     - a2e8821, flow of 13b07cd
     - global route
     - -4.139
     - -110.997
     - +0.073 / -0.186
     - 0
     - n/a
     - see record
   * - `Top clock trunk, merge loop <exedra_lsh_trunk.rst>`_
     - top
     - 983422b
     - clock tree
     - -0.046
     - -0.292
     - +0.054 / +0.016
     - n/a
     - n/a
     - see record
   * - `Top clock trunk, merge loop <exedra_lsh_trunk.rst>`_
     - top
     - 983422b
     - global route
     - -3.593
     - -68.414
     - -0.168 / -0.354
     - 0
     - n/a
     - see record
   * - `Top clock layers <exedra_lsh_clock_layers.rst>`_, trunk on Metal4 and Metal5, repair after global route
     - top
     - 983422b, flow of 7fc06cf
     - global route
     - -0.232
     - -0.423
     - +0.087 / -0.009
     - 0
     - n/a
     - see record
   * - `Top clock layers <exedra_lsh_clock_layers.rst>`_, routed
     - top
     - 983422b, flow of ccc0f9a
     - routed (sign-off)
     - -0.644
     - -30.52
     - -0.018 / -0.051
     - 0
     - see record
     - see record
   * - `Top clock layers <exedra_lsh_clock_layers.rst>`_, post-route repair, round 1 (stopped)
     - top
     - 983422b, flow of ccc0f9a
     - routed, after one repair round
     - -1.200
     - see record
     - -0.111 / -0.126
     - n/a
     - n/a
     - see record
   * - `Top repair margins <exedra_lsh_repair_margins.rst>`_, global route
     - top
     - 983422b, flow of 2f8404a
     - global route
     - +0.403
     - 0
     - +0.060 / +0.081
     - 0
     - n/a
     - see record
   * - `Top repair margins <exedra_lsh_repair_margins.rst>`_, routed
     - top
     - 983422b, flow of 2f8404a
     - routed (sign-off)
     - -0.129
     - -1.351
     - +0.004 / -0.046
     - 0
     - see record
     - see record
   * - `Top repair margins <exedra_lsh_repair_margins.rst>`_, post-route repair by sizing and delay cells, round 1 (not used)
     - top
     - 983422b, flow of 2f8404a and this stage's settings
     - routed, after one repair round
     - -0.119
     - see record
     - -0.107 / -0.075
     - n/a
     - n/a
     - see record
   * - `Top estimate at sign-off's corners <exedra_lsh_corner_estimate.rst>`_, trial B
     - top
     - 983422b, flow of 2f8404a with the estimate scaled and clock wires nominal (scratch, 7 threads)
     - global route
     - +0.397
     - 0
     - +0.228 / +0.061 (the hook's figures)
     - 0
     - n/a
     - not read
   * - `Top estimate at sign-off's corners <exedra_lsh_corner_estimate.rst>`_, trial C
     - top
     - 983422b, flow of 2c4b4f5 without its last sizing repair (scratch, 3 threads)
     - global route
     - -0.014
     - -0.014
     - +0.226 / +0.090 (the hook's figures)
     - 0
     - n/a
     - not read
   * - `Top estimate at sign-off's corners <exedra_lsh_corner_estimate.rst>`_, trial C2
     - top
     - 983422b, flow of 2c4b4f5 (scratch, 3 threads)
     - global route
     - +0.233
     - 0
     - +0.226 / +0.090 (the hook's figures)
     - 0
     - n/a
     - not read
   * - `Release 1.0 <release_1_0.rst>`_, partition
     - partition
     - ee98b9e, from a fresh clone
     - routed (sign-off)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - see record
   * - `Release 1.0 <release_1_0.rst>`_, top
     - top
     - ee98b9e, from a fresh clone
     - routed (sign-off)
     - -0.129
     - -1.351
     - +0.004 / -0.046
     - 0
     - 0
     - see record
   * - `Top estimate at sign-off's corners <exedra_lsh_corner_estimate.rst>`_, flow of 2c4b4f5 in the main build
     - top
     - 983422b, flow of 2c4b4f5 (8 threads)
     - global route (routing not finished in this record)
     - +0.233
     - 0
     - +0.226 / +0.055
     - 0
     - n/a
     - not read
   * - `Top estimate at sign-off's corners <exedra_lsh_corner_estimate.rst>`_, flow of 2c4b4f5, routed
     - top
     - 983422b, flow of 2c4b4f5
     - routed (sign-off's slack, clocks and electrical parts only)
     - +0.355
     - 0
     - +0.079 / -0.011
     - 0
     - not run
     - not read
   * - `Top hold repair at the final stage <exedra_lsh_final_hold.rst>`_, first run (not used)
     - top
     - 983422b, flow of 2c4b4f5 with the final stage's hold repair, clock rules on
     - final stage (its own extraction)
     - +0.349
     - 0
     - -0.085 / -0.050
     - 0
     - not run
     - not read
   * - `Top hold repair at the final stage <exedra_lsh_final_hold.rst>`_
     - top
     - 983422b, flow of 64bc98c (main build)
     - final stage (its own extraction)
     - +0.349
     - 0
     - +0.097 / +0.022
     - 0
     - see below
     - not read
   * - `Top hold repair at the final stage <exedra_lsh_final_hold.rst>`_, sign-off
     - top
     - 983422b, flow of 64bc98c (main build)
     - routed (whole sign-off, ``--record``, stopped before DRC ended)
     - +0.349
     - 0
     - +0.093 / +0.007
     - 0
     - not finished
     - not read
   * - `Query interval at the rate bound <query_interval.rst>`_, 16 candidates a query
     - top
     - 6cc1767 (RTL of 983422b)
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Final hold repair in sign-off's view <exedra_lsh_hold_view.rst>`_
     - top
     - 983422b, flow of 64bc98c to the route stage, final stage of this change (3 threads)
     - routed (sign-off's slack, clocks and electrical)
     - +0.349
     - 0
     - +0.093 / +0.021
     - 0
     - not run
     - not read
   * - `Release 1.1 <release_1_1.rst>`_, partition
     - partition
     - 6cc1767, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - 198,646
   * - `Release 1.1 <release_1_1.rst>`_, top
     - top
     - 6cc1767, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.349
     - 0
     - +0.093 / +0.007
     - 0
     - 0
     - 1,216,791
   * - `Query interval at the rate bound <query_interval.rst>`_, three attempts at 16 candidates
     - top
     - 3c260a0 with each trial patch
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release 1.2 <release_1_2.rst>`_, partition
     - partition
     - 3c260a0, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - 198,646
   * - `Release 1.2 <release_1_2.rst>`_, top
     - top
     - 3c260a0, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.349
     - 0
     - +0.093 / +0.021
     - 0
     - 0
     - 1,216,820
   * - `Query interval at the rate bound <query_interval.rst>`_, fourth attempt (store slot hold)
     - top
     - d74ce04
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Top with the store slot hold <exedra_lsh_slot_hold.rst>`_, first form
     - top
     - d74ce04 with 18-entry bank queues
     - global route
     - +0.245
     - 0
     - +0.093 / +0.047
     - 0
     - n/a
     - not read
   * - `Top with the store slot hold <exedra_lsh_slot_hold.rst>`_
     - top
     - d74ce04
     - global route
     - +0.384
     - 0
     - +0.030 / +0.023
     - 0
     - n/a
     - not read
   * - `Clock rules in a new session <exedra_lsh_clock_rules.rst>`_, final stage with the clock wires held
     - top
     - 3c260a0 with the held clock wires, on release 1.2's routed top
     - final stage
     - +0.355
     - 0
     - +0.096 / +0.021
     - 0
     - 0 (router)
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, partition
     - partition
     - 9d08679, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - 198,646
   * - `Release 1.3 <release_1_3.rst>`_, top
     - top
     - 9d08679, from a fresh clone
     - routed (sign-off, SIGNOFF FAIL on ``rtl``; skew 0.702 ns)
     - +0.352
     - 0
     - +0.062 / +0.0215
     - 0
     - 0
     - 1,215,730
   * - `Release 1.3 <release_1_3.rst>`_, ``rtl`` check on the synthesized netlist
     - top
     - 9d08679, then 1f0c1cf
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release 1.3 <release_1_3.rst>`_, partition clock balance trial A
     - top
     - c5df6da's final stage, on release 1.3's routed top
     - final stage
     - +0.352
     - 0
     - -0.047 / -0.008 (sign-off's view)
     - n/a
     - 0 (router)
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, partition clock balance trial C
     - top
     - cb407f6's final stage, on release 1.3's routed top
     - final stage (skew 0.676 ns)
     - +0.352
     - 0
     - +0.063 / +0.022 (sign-off's view)
     - n/a
     - 0 (router)
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, second run, stopped
     - both
     - c5df6da, from a fresh clone
     - partition SIGNOFF PASS; top stopped in detailed routing
     - top +0.371 at global route
     - 0
     - top +0.114 / -0.022 at global route
     - n/a
     - 44 (router, stopped)
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, third run, partition
     - partition
     - b050efe, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - 198,646
   * - `Release 1.3 <release_1_3.rst>`_, third run, top
     - top
     - b050efe, from a fresh clone
     - routed (sign-off, SIGNOFF FAIL on electrical; skew 0.963 ns)
     - +0.132
     - 0
     - +0.197 / +0.0222
     - 0
     - 0
     - 1,217,750
   * - `Release 1.3 <release_1_3.rst>`_, trial D
     - top
     - 9ae4e6f's final stage, on the third run's routed top
     - final stage (skew 0.648 ns)
     - +0.419 (flow's view)
     - 0
     - +0.197 / +0.022 (sign-off's view)
     - n/a
     - 0 (router)
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, trial E
     - top
     - 38dda65's global route stage, on the third run's clock tree
     - global route (no slew or capacitance violator in the stage's view)
     - +0.401
     - 0
     - +0.238 / +0.050
     - 0
     - main route 0 (router); stopped in the first antenna round
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, fourth run, partition
     - partition
     - a28a3a0, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - 198,646
   * - `Release 1.3 <release_1_3.rst>`_, fourth run, top
     - top
     - a28a3a0, from a fresh clone
     - detailed route; final stage stopped on two unrouted clock nets
     - +0.401 (global route stage's view)
     - 0
     - +0.238 / +0.050 (global route stage's view)
     - n/a
     - 0 (router)
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, trial F
     - top
     - 008415a's final stage, on the fourth run's route
     - final stage (flat timing and clock tree report pass)
     - +0.046 (flat)
     - 0
     - +0.122 / +0.025 (flat)
     - n/a
     - 0 (router)
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, fifth run, partition
     - partition
     - 008415a, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - 198,646
   * - `Release 1.3 <release_1_3.rst>`_, fifth run, top
     - top
     - 008415a, from a fresh clone
     - routed (sign-off, SIGNOFF FAIL on ``crossings`` in ``shift``; 775b194's listing passes on it)
     - +0.461
     - 0
     - +0.122 / +0.0247
     - 0
     - 0
     - 1,218,080
   * - `Release 1.3 <release_1_3.rst>`_, sixth run (the release), partition
     - partition
     - 3ab9305, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - 198,646
   * - `Release 1.3 <release_1_3.rst>`_, sixth run (the release), top
     - top
     - 3ab9305, from a fresh clone
     - routed (sign-off, SIGNOFF PASS; layout identical to the fifth run's)
     - +0.461
     - 0
     - +0.122 / +0.0247
     - 0
     - 0
     - 1,218,080
   * - `Release 1.4 <release_1_4.rst>`_, first run, stopped
     - top
     - 14a5634, from a fresh clone
     - global route (crash in the router)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release 1.4 <release_1_4.rst>`_, second run (the release), partition
     - partition
     - a129fd1 and d74b9df, build of the first run
     - routed (sign-off, SIGNOFF PASS)
     - +0.038
     - 0
     - +0.133 / +0.040
     - 0
     - 0
     - 198,646
   * - `Release 1.4 <release_1_4.rst>`_, second run (the release), top
     - top
     - a129fd1 and d74b9df, build of the first run
     - routed (sign-off, SIGNOFF PASS)
     - +0.391
     - 0
     - +0.065 / +0.0232
     - 0
     - 0
     - 1,218,550
   * - `Release 1.5 <release_1_5.rst>`_, partition
     - partition
     - fd3f8f8, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.077
     - 0
     - +0.163 / +0.053
     - 0
     - 0
     - 202,728
   * - `Release 1.5 <release_1_5.rst>`_, top
     - top
     - fd3f8f8, from a fresh clone
     - routed; final stage stopped (STA-2204)
     - +0.366 (flow view)
     - n/a
     - +0.045 / -0.043 (flow view)
     - 0
     - 0
     - n/a
   * - `Release 1.6 <release_1_6.rst>`_, first run, stopped
     - both
     - 7827447, from a fresh clone
     - top final stage (stopped with the machine)
     - +0.428 (flow view)
     - n/a
     - -0.012 / -0.074 after round 1 (flow view)
     - 0
     - 0
     - n/a
   * - `Release 1.6 <release_1_6.rst>`_, partition
     - partition
     - 53e88f1, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.077
     - 0
     - +0.163 / +0.053
     - 0
     - 0
     - 202,728
   * - `Release 1.6 <release_1_6.rst>`_, top
     - top
     - 53e88f1, from a fresh clone
     - routed (sign-off, SIGNOFF PASS)
     - +0.428
     - 0
     - +0.0887 / +0.0205
     - 0
     - 0
     - 1,218,221
