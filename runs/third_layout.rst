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
trial the decap had been removed with the fill, which left room. The next
fix is to let decap in front of the SRAM pin edges move or give way to the
hold cells. The third layout has no final database and no sign-off run.
