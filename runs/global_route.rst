Global route and repair on the global routes
============================================

Global routing uses Metal2 to TopMetal1 with the reserves of the routing
section (0.65 on Metal2, 0.5 on Metal3, 0.15 above).

Overflow at the channel mouths
------------------------------

The first run ended with overflow on ten gcell edges::

    Metal3  579742  245703  42.38%  1 / 0 / 2
    Metal5 1190074  152095  12.78%  1 / 0 / 5
    [ERROR GRT-0116] Global routing finished with congestion.

Every marked edge lies at the east or west end of a map or quad channel
(x about 281 and 1,051 to 1,058 um for the map channels, 1,577 um for the
south quad), where the channel's horizontal wires turn past the macro
corners. Metal5 also carries the power straps across the rows there. Its
reserve dropped to 5% and that of Metal3 to 45%, which left one edge at the
west mouth of the lower map channel, beside the pins of ``g_bank[2]``. The
flow's incremental route after repair takes no ``-allow_congestion`` and
stopped on that edge. Metal3 at 40% cleared it.

.. list-table::
   :header-rows: 1

   * - run
     - Metal3 reserve
     - Metal5 reserve
     - overflow
     - result
   * - 1
     - 0.50
     - 0.15
     - 7 (10 edges)
     - stopped, GRT-0116
   * - 2
     - 0.45
     - 0.05
     - 1
     - stopped in the incremental route
   * - 3
     - 0.40
     - 0.05
     - 0
     - routed, 7.29 m of wire

Antennas
--------

The hook repairs with a 30% margin on the ratio: 416 violations, then 492
jumpers on 326 nets, 148 diodes and 7 more jumpers, and none left by
``check_antennas``.

Long nets round the banks
-------------------------

On global-route parasitics the functional setup slack fell from +0.033 to
-2.646 ns. Some sequencer nets join cells in the upper and lower map channels
and run round the bank macros, which block Metal1 to Metal4 (one such net of
a single load measured 0.32 pF). The detailed-route stage now starts with a
design repair on the global routes (170 buffers on 177 nets), then setup and
hold repair::

    [INFO FLW-0970] route_repair func: setup slow -0.776, tns slow -3.07, hold slow -0.005, setup fast 2.102, tns fast 0.00, hold fast -0.118

The worst setup endpoints left are the DOUT capture flops of
``g_lane[1].g_set[1]`` (5 endpoints, -2.7 ns in total). Hold at fast stopped
at -0.118 ns because the remaining cells would break setup. Both stay open for
the next pass.
