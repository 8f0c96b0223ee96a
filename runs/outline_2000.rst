Outline of 2,000 x 3,000 um
===========================

The first routed layout reached 54.3% utilization against 52%, so we grew
the outline to a die of 2,000 x 3,000 um (core 1,960 x 2,940 um) with the
same region heights for the quads, 60 um more for the middle band and 30 um
more for the bottom strip. The run also carried the other fixes of this
pass (tap sites on the grid, scan input buffers, clock repeaters, repair on
routed wires). It was stopped in detailed routing, and the outline went back
to 1,940 x 2,910 um for the pass.

Placement
---------

The rows grew from 3.324 to 3.649 mm^2, and the placed cells filled 39.8% of
them (middle band 49.3%, bottom strip 35.6%). The spare cover took 276
groups. The floorplan check passed.

Clock tree
----------

With repeaters on every tree wire over 300 um, 152 nets took 276 buffers,
and setup at slow fell to -1.138 ns after the hold repair. With the limit at
1 mm, 12 nets took 12 buffers, and the result was the same::

    [INFO RSZ-0046] Found 1716 endpoints with hold violations.
    [INFO FLW-0970] cts func: setup slow -1.143, tns slow -21.79, hold slow 0.048, setup fast 2.314, tns fast 0.00, hold fast -0.090

Setup repair had ended at -0.055 ns. The worst path after the hold repair
runs from ``g_lane[1].g_set[1].u_acc/near_d[0]`` through the forwarding adder
to ``near_d[26]`` and holds four delay cells of 0.65 to 0.71 ns each, which
the hold repair put on the adder's shared nets for the short paths into the
SRAM data pins (0.40 ns of hold at fast) and the scan inputs. The repair on
global routes then brought setup back to -0.187 ns.

Global route
------------

The middle band grew by 60 um, and the macro script places the bank pairs at
the band's top and floor, so a row gap of 64.7 um opened between the pairs.
Its two mouths, at x 324 to 331 um and 1,051 to 1,087 um, carried most of the
overflow. The router needed all 30 extra iterations and 16 minutes to reach
none, against 5.5 minutes on the first outline.

Detailed route
--------------

.. list-table:: Router violations by iteration
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 27,670
   * - 3
     - 1,831
   * - 16
     - 962
   * - 17
     - 1,693
   * - 29
     - 976

The count stayed near 1,000 from the 10th iteration on, with shorts and
spacing on Metal5 (677) and TopMetal1 (625). They sat in two places: the
quad channel of lane 1, set 1 (x 1,100 to 1,300 um, y 900 to 1,200 um), with
``drain_d`` and the pair's own nets, and the lower map channel with the read
data of bank 2 (x 600 to 700 um, y 1,700 to 1,900 um). The first outline
reached no violations at the 27th iteration. We stopped the run at the 30th,
35 minutes into routing.

The macros moved by 30 um in x against the track grid, but the share of
SRAM pins on a Metal2 track is the same on both outlines (47 to 55 of 376),
so the offset does not explain the two spots. Not checked: the cell density
in the two channels and the Metal5 straps over them, compared with the first
outline.

A probe with the bank pairs stacked from the band's floor, two halos apart,
and the band's spare rows at its top, run with a macro script outside the
repository, did no better. Global routing had no overflow, but detailed
routing stood at 2,134 violations after its 16th iteration (first outline:
15 at the 7th), and we stopped it. So the row gap between the pairs is not
the cause.

Next
----

- Compare the cell density and the Metal5 and TopMetal1 use in the quad and
  map channels with the first outline, and the macro positions against the
  Metal5 straps, before the next routing attempt at a larger outline.
