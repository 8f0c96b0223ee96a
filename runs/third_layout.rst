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
     - routed; see below

The stall in start 2 is put down to the strip of delay cells in front of
each macro's pin edge, since start 1 (also with SRAM pin cells) had not
finished a tenth of the first iteration after 8 minutes either, where the
second layout took 30 seconds. It was not proved. From start 3 SRAM pins get
their hold delay only in the route ECO, on routed wires.
