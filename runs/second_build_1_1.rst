Second Release 1.1 build
========================

The second build ran the current tree (the scripts of commit ``fc9e17e``,
with the first build's spare and stitch scripts, so that the first build's
placement was reused) from the tree stage
to the detail-routed layout, and into the first route ECO round, which the
session's end stopped. Like the first, it is a trial, not a clean-checkout
run. ``signoff run --only power,clocks,slack`` read the detail-routed
database (``5_3_fillcell.odb`` given as the final database).

Power
-----

::

    figures: power_mw=118.46 period_ns=8.333 setup_slack_ns=-1.0853 hold_slack_ns=-0.086687

.. list-table::
   :header-rows: 1

   * - kind
     - Release 1.0 final (mW)
     - second build, detail-routed (mW)
   * - clock buffers
     - 66.39 (3,869 cells)
     - 22.89 (2,278 cells)
   * - clock gates
     - 0.04 (14)
     - 0.26 (55)
   * - hold cells
     - 2.25 (4,596)
     - 0.37 (697)
   * - flops
     - 46.17
     - 46.01
   * - SRAMs
     - 28.28
     - 28.28
   * - spares
     - 1.41
     - 2.81
   * - other logic
     - 18.32
     - 17.82
   * - all
     - 162.86
     - 118.46

Sign-off's groups read clock 23.15, sequential 48.82, combinational 18.21,
macro 28.28 and leakage 0.03 mW. The goal of 125 mW holds by 6.5 mW before
the route ECO, whose rounds added 0.8 mW of cells in Release 1.0.

Clocks on extracted parasitics
------------------------------

Sign-off's clocks check passes (port skew 270 ps, clock pin slew 70 ps at
typical). The project's clock report on the same parasitics:

::

    slow clk sinks 9218 insertion min 2.514 mean 2.757 max 3.359 skew 0.845 sink slew max 0.111
    MISS slow clk insertion mean 2.757 ns, aim 2.500
    MISS slow clk skew 0.845 ns, aim 0.500
    slow clk port registers (286) from mean 0.284 ns, aim 0.300, met
    MISS slow axil_clk mean from clk mean 0.315 ns, aim 0.100
    fast clk sinks 9218 insertion min 1.012 mean 1.136 max 1.513 skew 0.501 sink slew max 0.045
    fast clk port registers (286) from mean 0.188 ns, aim 0.300, met
    MISS fast axil_clk mean from clk mean 0.131 ns, aim 0.100

.. list-table::
   :header-rows: 1

   * - figure at slow
     - Release 1.0 final
     - first build, round 1
     - second build, detailed route
   * - ``clk`` insertion (ns)
     - 3.05 to 4.28
     - 2.39 to 4.20
     - 2.51 to 3.36
   * - ``clk`` skew (ns)
     - 1.23
     - 1.81
     - 0.85
   * - port registers from the mean (ns)
     - 0.389
     - 0.308
     - 0.284
   * - sink slew (ns)
     - 0.109
     - 0.345
     - 0.111
   * - ``axil_clk`` mean from ``clk`` mean (ns)
     - 0.195
     - 0.087
     - 0.315

The tree stage balanced the taps to 0.39 ns of skew on placement
parasitics, and the routed distribution moves them apart again: at global
route the south taps of lane 1 already read 3.0 to 3.16 ns against a median
of 2.62 ns. ``axil_clk``'s string was sized on the same estimate, and its
short routed wires come out 0.3 ns early. Balancing on the routed
distribution (after global route, or in the route ECO's first round) is the
next step for skew and for the two clocks' means; it was not tried here.

Hold, setup and cells
---------------------

Before the route ECO the database misses hold only on eight ``scan_in`` and
spare flop inputs (-0.087 ns at fast), and setup by 1.085 ns at slow on the
DMA's ``fill_slot`` paths, which the route ECO's first repair round took
from -1.066 to -0.193 ns in the first build. That round reported no clock
net over the fanout limit and no clock pin over 150 ps:

::

    [INFO FLW-0990] 0 register clock pins with their own copy of their leaf buffer.
    [INFO FLW-0983] 0 tree buffer copies for clock nets over the fanout limit.

.. list-table:: Cells by stage (``scripts/stage_cells.py``)
   :header-rows: 1

   * - stage
     - clock buffers
     - clock gates
     - hold cells
     - standard-cell area (um2)
   * - tree
     - 2,278
     - 55
     - 393
     - 1,337,276
   * - detailed route, with decap
     - 2,278
     - 55
     - 697
     - 1,516,082

Release 1.0 had 2,661 hold cells after its tree stage and 3,791 after
detailed routing, so hold cells fell by 85% and 82%. Utilization on the
detail-routed database is 45.7% overall and 53.4% in the middle band.

Not run
-------

The route ECO's later rounds, the final database, DRC, LVS, antennas, IR,
equivalence with the copied clock gates, the scan shift simulation, the late
change's ECO and ``check_spares_eco`` were not run on this build.
