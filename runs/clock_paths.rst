Clock distribution round the stacks
===================================

Why the clock aims of Release 1.1 are missed, read on its frozen layout
(which the Release 1.1.1 run rebuilt byte for byte), and a trial of
distribution paths that turn round the SRAM stacks. The trial is not in a
release: ``CLOCK_CHANNEL_PATHS`` stays 0 in ``flow/config.mk``.

Cause on the released layout
----------------------------

Every ``clk`` register and SRAM clock pin was timed at slow with sign-off's
parasitics of the release run (``build/signoff/full/parasitics``) on
``6_final.odb``, and again with placement parasitics on ``4_cts.odb``, and
each pin was traced up the tree to its tap stage. Grouped by tap, most taps
lie within 0.12 ns of their tree-stage arrival, but the input of 13 taps
(lane 1's gated taps 44 to 49, lane 0's 73, 74 and 82, and free taps 24,
26, 29 and 30) arrives 0.30 to 0.37 ns later than at the tree stage, and
their sinks form the late end of the spread (1,803 pins from 2.91 to
3.38 ns; the other taps' pins reach 3.08 ns at most, and the median pin is
at 2.70 ns). On the path to lane 1's taps the delay is gained on the two
repeaters above ``clock_core_branch_7``, 0.39 and 0.35 ns where the tree
stage saw 0.20 and 0.18 ns.

The routed lengths in ``6_final.def`` give the reason. Of the 414
distribution, tile, tap and delay nets, five run at 2.8 to 3.6 times their
pin spread, all repeater nets whose two ends lie on two sides of a lane
stack:

.. list-table::
   :header-rows: 1

   * - net
     - from, to (um)
     - routed (um)
     - pin spread (um)
   * - ``clock_repeater_28_net30826``
     - 1011,1365 to 1204,1096, across lane 1 set 1's P macro
     - 1,539
     - 461
   * - ``clock_repeater_27_net30825``
     - 1204,1096 to 1196,707, across lane 1 set 1's D macro
     - 1,359
     - 397
   * - ``clock_repeater_13_net30811``
     - 1220,2075 to 1210,2604, across lane 0 set 1's D macro
     - 1,528
     - 540
   * - ``clock_repeater_31_net30829``
     - lane 1 set 0's stack
     - 1,413
     - 426
   * - ``clock_repeater_32_net30830``
     - lane 1 set 0's stack
     - 1,482
     - 416

The global route guides (``route.guide``) already hold the detours: each
net leaves along x on Metal5, turns upright beyond the stack's west or
east end and comes back. Metal4 is blocked over the macros
(``route_pre.tcl``), and the router took neither TopMetal1 over the stack
nor the 60 um gap between the two lane stacks. The repeaters stand where
``repeat_clock_net`` put them, on an L that runs along x first and then
upright, straight across the stack.

The worst clock pin slews have a second cause. The route ECO's move of SRAM
read clocks (``FLW-0985``) hung bank 0's and bank 1's ``A_CLK`` on the
leaves of their capture flops east of the banks, 438 and 456 um from the
pins at x 641 um, which gives 234 and 277 ps at slow.

Trials
------

Both trials ran the tree stage, global route, detailed route and the route
ECO from the release run's ``3_place.odb``, with ``NUM_CORES = 4`` (the flow
uses 10), beside the Release 1.1.1 run.

1. Paths as the cheapest of the two L shapes and the Z shapes that turn
   20 um beside a macro, each um upright over a macro costing 4 um. The
   tree stage placed 39 repeaters (37 in the release); the guides still
   took three nets round the stack ends (1,483 to 1,570 um), since the
   cost let one net run straight across lane 0 set 1's D macro and put two
   into the 60 um gap between the lane stacks. Stopped at global route.
2. The same with each um of an upright run over a macro, or within 35 um
   of one at either side, costing 20 um, and turns 40 um beside the edge:
   50 repeaters, and no distribution net in the guides over 1,130 um
   (``clock_core_branch_net_16``, a net of four loads). The guides of the
   distribution's nets add up to 34,135 um, against 36,058 um in the
   release run and 32,983 um in trial 1. Taken on to the final
   layout and a whole sign-off run.

.. list-table:: Trial 2 against the released frozen layout
   :header-rows: 1

   * - figure
     - Release 1.1 / 1.1.1
     - trial 2
   * - tree stage, clk at slow (placement parasitics)
     - 2.579 / 2.704 / 2.968 ns, skew 0.389 ns
     - 2.656 / 2.834 / 3.012 ns, skew 0.356 ns
   * - balance buffers, hold cells at the tree stage
     - 265, 385
     - 285, 399
   * - func setup / hold at fast, flow's timing after the repair at
       global route
     - -0.228 / -0.014 ns
     - -0.382 / -0.056 ns
   * - SRAM read clock pins moved by the route ECO, leaf copies
       (``FLW-0990``)
     - 5, 3
     - 1, 6
   * - clk at slow, OpenRCX after detailed routing (``5_3_fillcell``)
     - 2.461 / 2.773 / 3.427 ns, skew 0.966 ns
     - 2.452 / 2.714 / 3.012 ns, skew 0.560 ns
   * - clk at slow, sign-off's parasitics (``make clock-report``)
     - 2.452 / 2.761 / 3.381 ns, skew 0.929 ns
     - 2.460 / 2.720 / 3.021 ns, skew 0.561 ns
   * - clk at typical / fast, skew
     - 0.706 / 0.493 ns
     - 0.415 / 0.279 ns
   * - port registers from the mean, slow / fast
     - 0.317 / 0.195 ns
     - 0.211 / 0.059 ns
   * - worst clock pin slew, slow / typical
     - 277 / 173 ps
     - 204 / 128 ps
   * - ``axil_clk`` mean from ``clk`` mean, slow / fast
     - 0.086 / 0.060 ns
     - 0.076 / 0.049 ns
   * - sign-off: setup at slow, hold at fast / typical / slow
     - +0.121, +0.005 / +0.099 / +0.161 ns
     - +0.083, +0.066 / +0.139 / +0.228 ns
   * - sign-off: clock skew figure, port skew
     - 0.885 ns, 301 ps
     - 0.534 ns, 205 ps
   * - sign-off: power at the workload (clock group)
     - 118.72 mW (23.26 mW)
     - 118.99 mW (23.58 mW)
   * - sign-off: static drop
     - 0.733%
     - 0.734%
   * - sign-off verdict
     - OPEN: mutants, TM2.c, the LVS short (``tool:`` rows)
     - OPEN: mutants, TM2.c (``tool:`` rows); LVS passes

The trial's sign-off run (``signoff run signoff/westerly_trs.toml -j 4``,
in a work tree of ``0c142b6`` with the trial's ``clock_tree.tcl``) read
SIGNOFF OPEN with 28 checks passed, ``record`` among them; it noted that
nothing failed under the pending row of the LVS short on this layout. The
project's own checks were not run on it, and neither was the ECO.

Left after the trial: ``clk`` mean insertion 2.720 ns against about 2.5 ns,
skew 0.561 ns against 0.5 ns, and the worst clock pin slew 204 ps at slow
against 150 ps, on bank 2's and bank 3's ``A_CLK`` (204 and 176 ps), which
the route ECO moved to their capture leaves, and on four ``u_seq``
registers at 152 ps. The latest sinks (3.02 ns) hang below lane 1's gated
tap 45, whose middle buffer ``clock_local_933`` arrives 0.45 ns after its
local root. The routed taps span 2.49 to 2.94 ns by their means; the tree
stage balances them on placement parasitics only.

The switch as committed
-----------------------

``clock_tree.tcl`` as committed counts repeater positions along each run in
whole um steps from the run's start, the way the released L path did, where
the trial scaled each run by proportion; the two place a repeater at most a
rounding step apart. With ``CLOCK_CHANNEL_PATHS = 0`` the committed script
rebuilt the release run's ``4_1_cts.odb`` byte for byte (ten threads, from
the release run's ``3_place.odb``). With 1 it gave a tree stage of 2.656 /
2.834 / 3.011 ns, skew 0.355 ns (four threads), against the trial's 2.656
/ 2.834 / 3.012 ns, skew 0.356 ns; its routed layout has not been built.
The trial's routed figures therefore stand for the switch only as far as
the two trees and the two thread counts route alike, which a release run
has to show.
