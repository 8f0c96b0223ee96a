Runs
====

Each row is a run that decided something. Timing is at the slow corner with
5% OCV and the SDC's uncertainty, clocks ideal, parasitics estimated from
placement. Hold is with ideal clocks at the fast corner. Overflow is the
global placer's final density overflow. Area is standard-cell area with the
macros left out.

From the clock tree on, clocks are propagated and timing is the func view
(``test_mode`` and ``scan_en`` at 0): placement parasitics after the tree,
global-route parasitics at global route, the flow's extraction after detailed
routing. Overflow there is the global router's, and DRC is the router's own
violation count.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS clk (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm^2)
   * - `First synthesis and the planned outline <synthesis_and_outline.rst>`_
     - floorplan, 81% of the planned rows
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.349
   * - `Global placement lost to a hook error <hook_syntax.rst>`_
     - global placement, lost
     - not run
     - not run
     - not run
     - 0.193 when stopped
     - not run
     - not recorded
   * - `Placement at the regrown outline <placement.rst>`_, report hook failed
     - detailed placement, lost
     - -0.281 (before legalization)
     - -8.08
     - not run
     - 0.099
     - not run
     - not recorded
   * - `Placement at the regrown outline <placement.rst>`_
     - detailed placement
     - -0.375 (test ports free), +0.299 (func)
     - -15.42 (test ports free), 0 (func)
     - -0.056
     - 0.099
     - not run
     - 1.446
   * - `Channel fences <channel_fences.rst>`_, boxes over the whole gap
     - global placement, diverged
     - not run
     - not run
     - not run
     - 2.60 when stopped
     - not run
     - not recorded
   * - `Channel fences <channel_fences.rst>`_, boxes on the rows
     - global placement, stopped at start
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - `Clock tree <clock_tree.rst>`_, test ports free in setup repair
     - clock tree
     - -0.232
     - -0.46
     - 0.049
     - not run
     - not run
     - not recorded
   * - `Clock tree <clock_tree.rst>`_
     - clock tree
     - +0.033
     - 0
     - 0.020
     - not run
     - not run
     - not recorded
   * - `Global route <global_route.rst>`_, stock reserves
     - global route, stopped
     - not run
     - not run
     - not run
     - 7 (10 edges)
     - not run
     - not recorded
   * - `Global route <global_route.rst>`_, Metal3 0.45, Metal5 0.05
     - global route, stopped
     - not run
     - not run
     - not run
     - 1
     - not run
     - not recorded
   * - `Global route <global_route.rst>`_, Metal3 0.40, Metal5 0.05
     - global route
     - -2.646
     - -155.72
     - -0.479
     - 0
     - not run
     - not recorded
   * - `Detailed route <detailed_route.rst>`_
     - final, with fill and GDS
     - -1.463
     - -8.36
     - -0.384
     - 0
     - 0
     - 1.805 (decap included)
   * - `First sign-off <signoff.rst>`_, extracted at each corner
     - sign-off, timing, layout, logic and LVS
     - -2.356
     - -33.49
     - -0.330
     - 0
     - 35 density markers, main rules not finished
     - 1.637 (no fill or decap)
   * - `First sign-off <signoff.rst>`_, whole run with ``--record``
     - sign-off, every check
     - -2.356
     - -33.49
     - -0.330
     - 0
     - 1,027 markers (992 off-grid on the taps, 35 density)
     - 1.637 (no fill or decap)
   * - `Outline of 2,000 x 3,000 um <outline_2000.rst>`_
     - detailed route, stopped at the 30th iteration
     - -1.143 (tree), -0.187 (global route)
     - -21.79 (tree), -0.27 (global route)
     - -0.193
     - 0 after 30 extra iterations
     - 976 router violations
     - not recorded
   * - `Second layout <second_layout.rst>`_, whole run with ``--record``
     - sign-off, every check
     - -3.383
     - -50.73
     - -0.241
     - 0
     - 1 marker (TM2.c)
     - 1.636 (no fill or decap)
   * - `Leaf buffers and macro-pin hold <leaf_buffers.rst>`_, second
       layout's placement
     - clock tree
     - +0.117
     - 0
     - -0.033
     - not run
     - not run
     - not recorded
   * - `Route ECO on the second layout <route_eco.rst>`_, sign-off timing
       and electrical only
     - repaired routed database, finish steps
     - -0.536
     - not recorded
     - -0.041
     - 0
     - not run
     - not recorded
   * - `Third layout <third_layout.rst>`_, fourth start
     - detailed route; route ECO stopped in legalization
     - -1.068 (repair on global routes), -0.950 (route ECO setup repair)
     - -23.19
     - -0.193
     - 0
     - 46 router violations at one SRAM pin edge
     - not recorded
   * - `Third layout <third_layout.rst>`_, fifth start, sign-off
       (d246fc1)
     - route ECO, finish steps, whole sign-off run
     - -1.178 (sign-off)
     - -26.99
     - -0.134
     - 0
     - 28 shorts (routing check), TM2.c (drc)
     - 1.498
   * - `ECO on the frozen third layout <../doc/eco.rst>`_ (46ea2aa)
     - metal-only ECO, its whole sign-off run
     - -5.154 (sign-off)
     - -41.81
     - -0.134
     - 0
     - 13 shorts (routing check), TM2.c (drc)
     - 1.498
   * - `Head flow's route ECO on the third layout <third_layout.rst>`_
       (31756c2)
     - route ECO only (stopped in the finish steps)
     - -0.567 (stage extraction)
     - -3.34
     - -0.110
     - 0
     - 177 entries, 78 distinct shorts (router)
     - not recorded
   * - `Fourth layout <fourth_layout.rst>`_, band change only
     - global route
     - -4.143
     - -379.37
     - -0.494
     - 0
     - not run
     - not recorded
   * - `Fourth layout <fourth_layout.rst>`_, band change and corridor
       (290c21f)
     - detailed route, route ECO at nominal RC, whole sign-off run
     - -0.015 (repair on global routes), -0.312 (sign-off)
     - -3.68
     - -0.036
     - 0
     - 0 router violations after 11 iterations; TM2.c (drc)
     - 1.469
   * - `Fourth layout <fourth_layout.rst>`_, route ECO at sign-off's RC
       (6827aa0)
     - route ECO, finish steps, whole sign-off run
     - -0.150 (sign-off)
     - -0.17
     - -0.060
     - 0
     - clean (routing check); TM2.c (drc)
     - 1.470
   * - `Fourth layout <fourth_layout.rst>`_, second route ECO round
       (817b547)
     - second route ECO round, finish steps, whole sign-off run
     - +0.015 (sign-off)
     - 0
     - -0.007
     - 0
     - clean (routing check); TM2.c (drc)
     - 1.473
   * - `Fourth layout <fourth_layout.rst>`_, two touch-up rounds
       (c29ff6b)
     - touch-up rounds, finish steps, whole sign-off run
     - +0.014 (sign-off)
     - 0
     - +0.060
     - 0
     - clean (routing check); TM2.c (drc)
     - 1.474
   * - `Fourth layout <fourth_layout.rst>`_, closing run from a clean
       checkout (ceb4ca0)
     - whole flow from an empty build folder, whole sign-off run
     - +0.014 (sign-off)
     - 0
     - +0.055
     - 0
     - clean (routing check); TM2.c (drc)
     - 1.474
   * - `Pipelined overflow detect <../doc/eco.rst>`_ on the clean
       checkout's frozen layout (5ddb78b)
     - metal-only ECO, its whole sign-off run
     - -0.007 (sign-off)
     - -0.01
     - -0.060
     - 0
     - clean (routing check); TM2.c (drc)
     - 1.474
   * - `Release 1.0 run <release_1_0.rst>`_, frozen layout (5b53006)
     - whole flow from an empty build folder, whole sign-off run
     - +0.014 (sign-off)
     - 0
     - +0.055
     - 0
     - clean (routing check); TM2.c (drc)
     - 1.474
   * - `Release 1.0 run <release_1_0.rst>`_, post-ECO layout (5b53006)
     - metal-only ECO, its whole sign-off run
     - +0.005 (sign-off)
     - 0
     - +0.024
     - 0
     - clean (routing check); TM2.c (drc)
     - 1.474
   * - `Power baseline of Release 1.0 <power_baseline.rst>`_ (5b53006)
     - sign-off's power report of the release run, summed by kind
     - +0.014 (sign-off)
     - 0
     - +0.055
     - 0
     - clean
     - 1.474
   * - `Route ECO repeatability <route_eco_repeat.rst>`_, Release 1.0's
       second repair round output
     - first touch-up round, six runs (three before and three after the fix)
     - +0.015 (stage)
     - 0
     - -0.105 (stage, fast)
     - 0
     - not recorded
     - 1.474
   * - `Clock tree of Release 1.1 at the tree stage <clock_tree_1_1.rst>`_,
       on Release 1.0's placement
     - tree stage, trials
     - +0.206 (func)
     - 0
     - +0.060
     - not run
     - not run
     - not recorded
   * - `First Release 1.1 build <first_build_1_1.rst>`_
     - first route ECO round; the second stopped on DRT-0206
     - -1.066 before the route ECO, -0.193 after its first round (sign-off)
     - -30.70, -0.54
     - -0.540 slow, -0.118 fast before; -0.175 slow, -0.078 fast after
     - 0
     - 0 (router); 13 nets open in the second round
     - 1.520
   * - `Clock distribution rule <clock_rule.rst>`_, first build's first
       ECO round again, and the Release 1.1.1 tree with the rule
     - first route ECO round (both)
     - -0.460 after the Release 1.1.1 tree's round (stage, func)
     - not recorded
     - not recorded
     - 0
     - 0 (router); 18 rule nets open as built, 0 with rule nets routed whole
     - not recorded
   * - `Second Release 1.1 build <second_build_1_1.rst>`_
     - detailed route; the first route ECO round stopped by the session's end
     - -1.085 before the route ECO (sign-off)
     - -2.83
     - +0.062 slow, -0.087 fast (sign-off, before the route ECO)
     - 0
     - 0 (router)
     - 1.516
   * - `Release 1.1 release attempts <release_1_1_attempts.rst>`_, frozen
       layout of 3b278b1
     - whole flow from an empty build folder, whole sign-off run (SIGNOFF
       FAIL: slack, lvs)
     - -0.067 (sign-off)
     - -0.07 (one endpoint)
     - +0.005 (fast)
     - 0
     - clean (routing check); TM2.c (drc); one LVS short of the command's
       cut reading
     - 1.355
   * - `Release 1.1 release attempts <release_1_1_attempts.rst>`_, post-ECO
       layout of 3b278b1
     - metal-only ECO, its whole sign-off run (SIGNOFF FAIL: slack, lvs)
     - -0.085 (sign-off)
     - -0.08 (one endpoint)
     - +0.003 (fast)
     - 0
     - clean (routing check); TM2.c (drc); the same LVS short
     - 1.355
   * - `Release 1.1 release attempts <release_1_1_attempts.rst>`_, frozen
       layout of f42dd2e
     - whole flow from an empty build folder, frozen layout's sign-off
       (SIGNOFF FAIL: lvs, the false short)
     - +0.121 (sign-off)
     - 0
     - +0.005 (fast)
     - 0
     - clean (routing check); TM2.c (drc); the same LVS short
     - 1.355
   * - `Release 1.1 release attempts <release_1_1_attempts.rst>`_, ECO
       antenna round on a copy of f42dd2e's ECO input
     - ECO route with the antenna round, sign-off of layout, timing,
       frozen and equiv only
     - +0.105 (sign-off)
     - 0
     - +0.003 (fast)
     - 0
     - clean (routing and antenna checks); DRC and LVS not run
     - 1.355
   * - `Release 1.1 run <release_1_1.rst>`_, frozen layout (8f90a03)
     - whole flow from an empty build folder, whole sign-off run (SIGNOFF
       OPEN: ``tool:`` rows only)
     - +0.121 (sign-off)
     - 0
     - +0.005 (fast)
     - 0
     - clean (routing check); TM2.c (drc); the LVS short of the command's
       cut reading
     - 1.355
   * - `Release 1.1 run <release_1_1.rst>`_, post-ECO layout (8f90a03)
     - metal-only ECO, its whole sign-off run (SIGNOFF OPEN: ``tool:``
       rows only); spare cover 152.4 um
     - +0.105 (sign-off)
     - 0
     - +0.003 (fast)
     - 0
     - clean (routing and antenna checks); TM2.c (drc); the same LVS short
     - 1.355
   * - ECO mapping of 96c99fc on a copy of the second attempt's frozen
       layout ("Westerly-TRS metal-only ECO", section "Spare cover with
       short stacked links")
     - mapping and ECO route, sign-off of layout, timing, frozen and equiv
       only; spare cover 95.4 um
     - +0.105 (sign-off)
     - 0
     - +0.003 (fast)
     - 0
     - clean (routing and antenna checks); DRC and LVS not run
     - 1.355
   * - ECO mapping of 96c99fc, ``make signoff-eco`` at 280769f on the
       Release 1.1 run's frozen layout ("Westerly-TRS metal-only ECO",
       section "Spare cover with short stacked links")
     - metal-only ECO, its whole sign-off run (SIGNOFF OPEN: ``tool:``
       rows only); spare cover 95.4 um, ``check_spares_eco`` passes
     - +0.105 (sign-off)
     - 0
     - +0.003 (fast)
     - 0
     - clean (routing and antenna checks); TM2.c (drc); the same LVS short
     - 1.355
   * - `Release 1.1.1 run <release_1_1_1.rst>`_, frozen layout (0c142b6)
     - whole flow from an empty build folder, whole sign-off run (SIGNOFF
       OPEN: ``tool:`` rows only); byte for byte the Release 1.1 layout
     - +0.121 (sign-off)
     - 0
     - +0.005 (fast)
     - 0
     - clean (routing check); TM2.c (drc); the LVS short of the command's
       cut reading
     - 1.355
   * - `Release 1.1.1 run <release_1_1_1.rst>`_, post-ECO layout (0c142b6)
     - metal-only ECO, its whole sign-off run (SIGNOFF OPEN: ``tool:``
       rows only); spare cover 95.4 um, ``check_spares_eco`` passes
     - +0.105 (sign-off)
     - 0
     - +0.003 (fast)
     - 0
     - clean (routing and antenna checks); TM2.c (drc); the same LVS short
     - 1.355
   * - `Clock distribution round the stacks <clock_paths.rst>`_, trial 1
       (upright cost 4)
     - tree stage and global route from the Release 1.1.1 run's
       placement; three distribution nets still round the stack ends
     - +0.450 (tree stage)
     - 0
     - +0.059 (fast, tree stage)
     - not recorded
     - not run
     - not recorded
   * - `Clock distribution round the stacks <clock_paths.rst>`_, trial 2
       (upright cost 20, gap 35 um)
     - tree stage to final layout on four threads, whole sign-off run of
       ``westerly_trs`` (SIGNOFF OPEN: ``tool:`` rows only)
     - +0.083 (sign-off)
     - 0
     - +0.066 (fast)
     - 0
     - clean (routing check); TM2.c (drc); LVS passes
     - 1.355
   * - `Release 1.2 trials <release_1_2_trials.rst>`_, the flow of bf0c45f
     - tree stage to the route ECO from the Release 1.1 run's placement;
       sign-off of ``westerly_trs`` stopped before DRC
     - +0.119 (route ECO's extraction)
     - not recorded
     - +0.075 (fast, route ECO's extraction)
     - not recorded
     - 0 router violations; LVS passes
     - not recorded
   * - `Hand-off reference registers <reference_pins.rst>`_, the Release
       1.1.1 post-ECO database rebuilt from 0c142b6
     - sign-off timing of the ECO configuration, hand-off views before and
       after the mend; every hand-off SDC names sign-off's register
     - +0.105 (sign-off)
     - 0
     - +0.003 (fast)
     - not recorded
     - not run
     - 1.355
   * - `Antenna diodes at the macros <antenna_diodes.rst>`_, the flow of
       0c5ab9e
     - post-ECO sign-off (28 passed, TM2.c open, the stale record row
       removed); strict antenna reading fails on one scan input at 202.3;
       frozen sign-off not seen to end
     - +0.161 (sign-off, post-ECO)
     - 0
     - +0.049 (fast)
     - not recorded
     - 0 router violations; LVS passes with no short
     - 1.381
