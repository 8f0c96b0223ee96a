Third layout
============

The third layout is the first from the RTL frozen again at ``cf24fd7``
(smaller lane, sequencer channel stage) and carries the clock-tree, hold and
route ECO changes of this pass. It took four starts from the same placed
database (commit ``223999b`` onwards, worktree builds on four to eleven
threads).

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - second layout
     - third layout
   * - logic cells after synthesis
     - 79,249
     - 64,880
   * - placed utilization (floorplan check)
     - 43.4%
     - 37.4% (middle band 47.3%)
   * - scan chains
     - 7 x 1,401 to 1,407 and 143
     - 7 x 1,270 to 1,276 and 143
   * - placed setup, clk, slow
     - +0.299 ns
     - -0.167 ns

Starts
------

.. list-table::
   :header-rows: 1

   * - start
     - hold before detailed routing
     - global route, func setup / hold fast
     - after repair on global routes
     - outcome
   * - 1 (``223999b``)
     - delay cells on SRAM pin branches (1,072), repair_timing -hold for
       the rest
     - -3.905 / -0.683 ns
     - -1.364 / -0.236 ns
     - stopped by hand in the router's first iteration. The worst path,
       lane 0 ``acc_p[1]`` to ``near_p[27]``, carried four
       ``dlygate4sd3_1`` (4 ns) that hold repair had put on the forwarding
       adder's carry-chain input.
   * - 2 (``101e752``)
     - delay cells on every short endpoint's branch, registers and SRAM
       pins (3,578), 118 hold buffers
     - -2.995 / -0.766 ns
     - -0.155 / -0.194 ns
     - the router's first iteration stalled: after 50 minutes one worker
       was still searching one net and the other threads were idle. Killed.
   * - 3 (``bd5664c``)
     - as 2, register endpoints only (3,211)
     - 1 overflow on Metal5 at the east mouth of lane 1's accumulator
       channel
     - not reached
     - the flow's incremental route after power recovery stopped
       (GRT-0116). Metal5 lost its 5% reserve.
   * - 3, again (``ab77874``)
     - as 3
     - -3.461 / -0.707 ns, no overflow
     - not reached
     - setup repair stopped on GRT-0228 (an edge usage of 65,524, a
       negative count) after it had removed buffers. Buffer removal is
       skipped after global routing since.
   * - 4 (``f6f710d``)
     - as 3
     - -3.461 / -0.707 ns
     - -1.068 / -0.193 ns
     - routed with 46 router violations left after 40 iterations and two
       antenna rounds; see below

The stall in start 2 is put down to the strip of delay cells in front of
each macro's pin edge, since start 1 (also with SRAM pin cells) had not
finished a tenth of the first iteration after 8 minutes either, where the
second layout took 30 seconds. It was not proved. From start 3 SRAM pins get
their hold delay only in the route ECO, on routed wires.

Detailed routing and the route ECO
----------------------------------

The fourth start's router left about 100 violations after its first 40
iterations, almost all shorts in a 100 um square at the pin edge of lane 1's
set 0 D macro (x 600 to 700 um, y 900 to 1,000 um), and 46 after the two
antenna rounds. The three router runs took 95 minutes on eleven threads.

The route ECO stage then read the routed database::

    [INFO FLW-0970] route_eco_before func: setup slow -2.120, tns slow -41.75, hold slow -0.029, setup fast 2.368, tns fast 0.00, hold fast -0.162
    [INFO FLW-0971] route_eco_before design rules: max_slew slow 54, max_capacitance slow 82, max_slew fast 0, max_capacitance fast 85

Setup repair without buffer removal reached -0.950 ns on the stage's own
extraction (143 endpoints, 70 cells resized). The first try then stopped on
a bracket error in the SRAM pin test. The second stopped in legalization::

    [ERROR DPL-0036] Detailed placement failed.

The SRAM hold cells of bank 2 found no legal site near the macro's pins,
because every untouched cell is locked and the decap, which the stage now
keeps, fills the rows in front of the pin edge. On the second layout's
trial the decap had been removed with the fill, which left room.

Fifth start: route ECO and the first whole sign-off run
-------------------------------------------------------

Commit ``d246fc1``, from the fourth start's routed database. Two causes of
the legalization stop were fixed. The decap stays free in the stage's
legalization (it has no signal pins). The SRAM hold margin had been
0.35 ns, read in the stage's two-corner session; read at the fast corner
alone, as sign-off reads it, 29 SRAM inputs were short of hold, 112 within
0.1 ns and 585 within 0.35 ns, against 1,028 counted in the stage. The
margin is now 0.1 ns::

    [INFO FLW-0973] route_eco_sram round 1: 208 endpoints short of hold.
    [INFO FLW-0980] 972 cells added, resized or moved, 208 SRAM and 507 endpoint hold cells, 990 nets to route again.
    [WARNING FLW-0982] Route ECO left 72 router violations, listed in .../5_4_route_eco_drc.rpt.
    [INFO FLW-0970] route_eco func: setup slow -1.049, tns slow -16.10, hold slow -0.037, setup fast 2.363, tns fast 0.00, hold fast -0.115

The 72 report entries are about 25 distinct shorts in two places: signal
wires over lane 1's set 0 D macro (x 640 to 720 um, y 950 to 1,110 um) on
Metal5 and Metal4 against the macro grid's supply, and Metal4 and Via4 at
the top edge of lane 1's set 1 P macro (y 1,430 um). The nets are long
sequencer and bank nets from the map channels down to the bottom strip,
which cross lane 1's macro stack. A probe that unwired the 16 nets and
routed them again on new guides ended with 149 violations, and the same
probe with a Metal4 region adjustment over the macros ran the same
iterations: the incremental global route does not read it. The global
router counts Metal4 over the SRAMs as capacity, between the macros'
upright Metal4 supply pins, where the detailed router finds none.

``make signoff SIGNOFF_FLAGS=--record`` then ran on this database in the
worktree. The late change's branch stopped in its spare mapping (13 of the
register block's unnamed flops renumbered by the patch; fixed in
``99c9abe``). Sign-off of ``westerly_trs``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, slow
     - -1.178 ns, 78 of 18,648 endpoints; worst lane 1 set 1 P macro
       ``B_DOUT[8]`` to ``drain_p[8]``: the macro is clocked at 4.08 ns,
       its capture flop at 3.02 ns
   * - hold, fast / typical
     - -0.134 / -0.086 ns, 5 / 2 endpoints, lane 0 ``acc_p[10]`` to the
       set 0 P macro's ``A_DIN[10]``
   * - electrical
     - fanout: 8 clock buffers at 16 (readout entry clock roots); slew 38
       and capacitance 59 pins over at slow
   * - clocks
     - clock pin slew within its limit (the second layout's pending row is
       stale); port skew passes
   * - routing, LVS
     - 28 shorts (Metal4 15, Metal5 12, TopMetal1 1); LVS 2 shorts
   * - antenna
     - 1 net, ``g_lane[1].acc_pd[31]``, ratio 325 against 200
   * - DRC with fill
     - only TM2.c (the ``tool:`` row)
   * - IR drop
     - 1.079% at 164.8 mW (worst region south quad, VSS)
   * - bench, coverage, gatesim, equiv, rtl, crossings, sdc, grid, power
     - pass; mutants 25 of 30 (the ``tool:`` row)

Own checks: utilization 50.2% overall, middle band 62.0% against 60%
(check_area and check_floorplan fail on that band); decap 5.10%, none in
the channels; spares 93.4 um; scan shift, TopMetal2 spacing, keep-out,
drop by region and the four-state check pass. Clock report at slow: clk
insertion 3.03 to 4.57 ns (mean 3.63), skew 1.53 ns, sink slew 297 ps;
axil_clk skew 166 ps.

The setup misses are read paths: each SRAM read clock pin was clocked 0.3
to 1.3 ns after the earliest of its capture flops (bank 2: 4.20 against
2.92 ns in the stage's view), because the post-tree hook hangs the pin on
the capture leaf with the most room, not the earliest one.

Sixth start: Metal4 over the SRAMs, and the route ECO's clock repairs
---------------------------------------------------------------------

From the same tree (``4_cts.odb`` of the fourth start), in a second
worktree on eight cores, with the flow that the head commit holds:

- ``route_pre.tcl`` draws a Metal4 routing obstruction over each SRAM, short
  of the 5 um strip along its pin edge, so that crossings of the macro
  stacks take TopMetal1.
- The route ECO splits clock nets over the fanout limit of 8 with copies of
  their tree buffer, moves each SRAM read clock pin to the clock net closest
  above the earliest arrival of its capture flops (while the port's inputs
  keep 0.15 ns of setup slack), and allows four antenna rounds.

Global routing ended with no overflow and the same timing as the fourth
start (func setup -3.461 ns at slow, 2:35 min). Detailed routing went down
faster in its first 24 iterations (683 against 746 violations after the
third, 66 against 217 after the 24th), but ended its 40 iterations with 44
violations against the fourth start's 23. The violations after 20
iterations were again over lane 1's set 0 D macro, now mostly on Metal5
and TopMetal1: the obstruction moved the crossing to TopMetal1 and did not
remove it. The crossing itself (the sequencer and bank nets from the map
channels to the bottom strip) is the cause to fix, in the floorplan or the
placement of those units.

The route ECO's clock repairs were run on the fifth start's routed
database in a session of their own, up to the repair: the split made 8
copies and left no clock net over 8 loads, and the SRAM read clock pins of
9 macros moved earlier by 0.15 to 0.99 ns at slow (bank 2 from 4.18 to
3.20 ns). Neither has run through a whole stage and sign-off yet.

The sixth start was stopped in its first antenna round (60 violations
after 32 of its iterations) so that the records could land; it has no
route ECO, no final database and no sign-off run.

The head flow's route ECO on the fifth start's database
-------------------------------------------------------

The route ECO of commit ``31756c2`` ran on the fifth start's routed
database (``5_3_fillcell.odb``) in a third worktree, through the ORFS steps
that the make target calls, on eight threads::

    [INFO FLW-0983] 8 tree buffer copies for clock nets over the fanout limit.
    [INFO FLW-0987] 9 SRAM read clock pins moved to earlier leaves.
    [INFO FLW-0973] route_eco_sram round 1: 72 endpoints short of hold.
    [INFO FLW-0980] 835 cells added, resized or moved, 72 SRAM and 507 endpoint hold cells, 936 nets to route again.
    [WARNING FLW-0982] Route ECO left 177 router violations, listed in .../5_4_route_eco_drc.rpt.
    [INFO FLW-0970] route_eco func: setup slow -0.567, tns slow -3.34, hold slow -0.023, setup fast 2.360, tns fast 0.00, hold fast -0.110
    [INFO FLW-0971] route_eco design rules: max_slew slow 22, max_capacitance slow 17, max_slew fast 0, max_capacitance fast 20

Against the fifth start's route ECO (same database, flow of ``d246fc1``),
on the stage's own extraction: setup at slow -0.567 against -1.049 ns and
TNS -3.34 against -16.10 ns; setup repair ended at -0.353 against
-0.950 ns; SRAM hold cells 72 against 208, since earlier SRAM clocks ease
the input hold. Router results are worse: 177 report entries, 78 distinct
(38 Metal5 and 36 Metal4 shorts), against 72 and about 25, most at the top
edge of lane 1's set 1 P macro (x 1,000 to 1,200 um, y 1,400 um) and over
its set 0 D macro; the four antenna rounds each left more than the one
before. The clock repairs pay off in timing; the routing at lane 1's stack
is still the blocking cause.

Its finish steps and the sign-off command of ``westerly_trs`` then ran on it
(``signoff run signoff/westerly_trs.toml --record``, four threads, without
the late change's branch). Against the fifth start's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - fifth start (``d246fc1``)
     - head flow's route ECO (``31756c2``)
   * - setup, func, slow
     - -1.178 ns, 78 endpoints
     - -1.097 ns, 32 endpoints, worst ``add_from_read`` to ``near_d[16]``
       in lane 1's set 1 pair
   * - hold, fast / typical
     - -0.134 / -0.086 ns
     - -0.129 / -0.078 ns, the same SRAM data input
   * - fanout, slew, capacitance at slow
     - 8, 38, 59 pins over
     - 0, 29, 60 pins over
   * - routing, LVS
     - 28 shorts, 2 LVS shorts
     - 31 shorts (18 Metal4, 13 Metal5) and 17 via shorts, 1 LVS short
   * - antenna
     - 1 net
     - 1 net, ``g_lane[1].acc_pd[31]`` (ratio 298)

The clock net split cleared the fanout misses, and the failing endpoints
fell from 78 to 32. Sign-off read -1.097 ns where the stage's own
extraction had read -0.567 ns, and its worst path is the accumulate loop of
lane 1's set 1 pair, not a read path. We did not trace the difference
between the two extractions. The shorts over lane 1's stack stayed, which
the fourth layout's floorplan addresses.
