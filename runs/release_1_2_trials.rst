Release 1.2 trials
==================

These runs tried the clock closure of the flow at ``bf0c45f``
(``CLOCK_CHANNEL_PATHS = 1``, the detour check at global route, the taps
balanced again on global-route parasitics, SRAM clock pins held within
100 um of their drivers, the SDC read again in the route ECO) from the
placed database of the Release 1.1 run, which the Release 1.1.1 run rebuilt
byte for byte. None of them is a release, and no run of the head's clock
settings has a whole sign-off. The build folders of these runs were in a
cache that has since been cleared: the databases, logs and reports are no
longer on the machine, and the figures below are those read from them
while they were there.

Detour check on the Release 1.1 global route
--------------------------------------------

The check of ``flow/scripts/clock_detours.tcl`` (bound 500 um, derived in
the specification's section "Clock tree") ran on the Release 1.1 run's
global-route database, whose tree was built with ``CLOCK_CHANNEL_PATHS``
at 0. It stopped with ``FLW-0993`` on eight distribution nets, with
excesses of 546 to 1,196 um.

Trial of the flow
-----------------

Tree stage, global route, detailed route and the route ECO, then ``make
signoff``, which the end of the session stopped during the sign-off run of
the frozen configuration.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - tree stage, placement parasitics, slow
     - ``clk`` min / mean / max 2.656 / 2.834 / 3.011 ns, skew 0.355 ns
   * - detour check at global route
     - passes; largest excess 400 um (``clock_repeater_42``); largest sum
       from the port to a tap stage 587 um (``clock_core_tap_26``)
   * - rebalance on global-route parasitics
     - target 2.764 ns (the latest tap without delay buffers); one tap
       lost delay buffers, 60 gained them
   * - repair on global routes
     - setup -0.296 ns at slow, hold +0.029 ns at fast
   * - detailed route
     - 0 router violations
   * - route ECO
     - no SRAM read clock moved (``FLW-0987``), no leaf copy
       (``FLW-0990``), no macro pin moved off its driver in a fanout split
       (``FLW-0983``); setup +0.119 ns at slow and hold +0.075 ns at fast on
       the stage's extraction; the touch-up rounds added 20 and 2 hold cells

When the run stopped, sign-off of the frozen configuration had reported
every check but DRC: all passed, LVS too, apart from mutants (25 of 30, the
``tool:`` row). DRC, the project's own checks, the ECO and its sign-off were
not run.

``make clock-report`` on that run's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - aim
   * - ``clk`` min / mean / max
     - 2.585 / 2.756 / 3.014 ns
     - not kept
     - not kept
     - mean about 2.5 ns at slow (missed)
   * - skew over register and SRAM clock pins
     - 0.430 ns
     - 0.354 ns
     - 0.270 ns
     - 0.5 ns
   * - port registers from the mean
     - 0.163 ns
     - not kept
     - 0.069 ns
     - 0.3 ns
   * - ``axil_clk`` mean from ``clk`` mean
     - 0.178 ns
     - 0.105 ns
     - 0.061 ns
     - 0.1 ns at slow and fast (missed at slow)
   * - worst sink slew
     - 115 ps
     - 72 ps
     - not kept
     - 150 ps at slow

On global routes the ``axil_clk`` string had gained two buffers, which put
its mean 0.04 ns after ``clk``'s there; sign-off's extraction read it
0.178 ns after at slow.

Tap arrivals against sign-off
-----------------------------

On the layout of the run record "Clock distribution round the stacks", the
tap means at slow lay within 0.234 ns at the tree stage, 0.477 ns on
global-route parasitics and 0.456 ns on sign-off's extraction. Against
sign-off's offsets of each tap from the mean, the RMS error was 0.101 ns
for placement parasitics and 0.063 ns for global-route parasitics.

Attempts on the insertion delay
-------------------------------

Each change was run from the same placed database to the tree stage and,
where its tree stage was worth routing, to global route:

.. list-table::
   :header-rows: 1

   * - change
     - latest tap without delay at global route
     - note
   * - none
     - 2.764 ns
     - 50 repeaters
   * - loads isolated only beyond 1,200 um
     - 2.748 ns
     - the branch buffers drive more wire
   * - stray sinks kept on their side of a macro
     - not routed
     - tree stage mean 3.220 against 2.834 ns, the centre moved 15 to
       26 um and ten nets passed a 600 um step (60 repeaters)
   * - repeaters every 800 um
     - 2.727 ns
     - 38 repeaters, sink-weighted tap mean 2.574 against 2.646 ns
   * - turn offset 120 um and upright band 100 um (design review R2)
     - not routed
     - tree stage mean 3.217 against 2.834 ns, 58 repeaters

None was adopted; the flow keeps repeaters every 600 um and turn offsets of
40 and 35 um.
