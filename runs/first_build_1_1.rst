First Release 1.1 build
=======================

The first build of the Release 1.1 flow ran from global placement to the
routed layout on the carried synthesis and floorplan of the Release 1.0 run
(equal stage inputs). Its scripts were those of commit ``0f31e9e`` with the
denser spares and the hold endpoint change then in the working tree, so the
build is not a clean-checkout run and its figures are a trial, not a release.
The tree is the first form of the Release 1.1 tree (branch buffers at their
groups' centres, ``axil_clk`` with its own central point), which the next
build replaces.

Power at the workload
---------------------

``signoff run --only power,slack,clocks,electrical`` ran on the detail-routed
database before the route ECO rounds (``5_3_fillcell.odb`` given to the
command as the final database). On the Release 1.0 run the same database read
162.78 mW against 162.86 mW after its route ECO, so the rounds move power
little. Sign-off's instance report, summed by kind
(``scripts/power_by_kind.py``):

.. list-table::
   :header-rows: 1

   * - kind
     - Release 1.0 cells
     - Release 1.0 (mW)
     - first 1.1 build cells
     - first 1.1 build (mW)
   * - clock buffers
     - 3,869
     - 66.39
     - 2,081
     - 20.91
   * - clock gates
     - 14
     - 0.04
     - 53
     - 0.39
   * - hold cells
     - 4,596
     - 2.25
     - 1,150
     - 0.65
   * - flops
     - 8,827
     - 46.17
     - 8,827
     - 46.21
   * - SRAMs
     - 12
     - 28.28
     - 12
     - 28.28
   * - spares
     - 3,024
     - 1.41
     - 6,168
     - 2.74
   * - other logic
     - 73,478
     - 18.32
     - 73,413
     - 18.27
   * - all
     - 279,074
     - 162.86
     - 288,026
     - 117.47

The tree's buffers take 20.9 mW where the stock tree took 66.4 mW. The clock
gates cost 0.35 mW more as 53 copies, and the doubled spare groups 1.33 mW
more, since every spare flop is clocked. The goal of 125 mW holds with
7.5 mW to spare on this database.

Tree, global route and routing
------------------------------

::

    [INFO FLW-0811] Balance round 1: 256 delay buffers, tap means 3.047 to 3.299 ns at slow.
    [INFO FLW-0963] axil_clk mean latency 2.991 ns, clk 2.978 ns at slow after 10 root buffers; at fast 1.422 and 1.596 ns.
    [INFO FLW-0967] 114 delay cells on endpoint branches.
    [INFO RSZ-0032] Inserted 405 hold buffers.
    [INFO FLW-0970] cts func: setup slow 0.102, tns slow 0.00, hold slow 0.077, setup fast 2.232, tns fast 0.00, hold fast 0.032
    [INFO FLW-0966] slow clk sinks 9218 insertion min 3.023 mean 3.127 max 3.337 skew 0.314 sink slew max 0.120
    [INFO FLW-0970] grt func: setup slow -3.675, tns slow -125.55, hold slow -0.485, setup fast 2.261, tns fast 0.00, hold fast -0.339
    [INFO FLW-0970] route_repair func: setup slow -0.684, tns slow -6.41, hold slow 0.038, setup fast 2.261, tns fast 0.00, hold fast -0.036

Global routing ended with no overflow (21.1% of the tracks used). The
detailed router ended with no violation.

.. list-table:: Cells by stage (``scripts/stage_cells.py``)
   :header-rows: 1

   * - stage
     - clock buffers
     - clock gates
     - hold cells
     - standard-cell area (um2)
   * - placement
     - 0
     - 14
     - 0
     - 1,288,259
   * - tree
     - 2,081
     - 53
     - 519
     - 1,334,948
   * - global route
     - 2,081
     - 53
     - 519
     - 1,335,542
   * - detailed route, with decap
     - 2,081
     - 53
     - 1,150
     - 1,519,914

Release 1.0 had 2,661 hold cells after its tree stage and 4,596 in its final
layout. ``scripts/check_area.py`` on the detail-routed database, with the
doubled spares and decap at 5.10% of the rows, reads 45.8% utilization
overall (Release 1.0 final: 49.5%) and 53.4% in the middle band (58.6%),
the fullest region.

What the early sign-off found
-----------------------------

Before the route ECO rounds the database misses setup at slow by 1.066 ns
(the DMA's ``fill_slot`` into bank 2's ``A_WEN``, 92 endpoints), hold by up
to 0.540 ns at slow and 0.118 ns at fast, and slew, capacitance and fanout on
about 170 pins. The route ECO rounds exist for these, as on Release 1.0,
whose same database also missed them. Two of the fanout misses are the tree's
own and are fixed in the next form of the tree:

- ``clock_core_tile_10`` drives 11 tap stages (review row C3)
- ``clock_local_287`` drives 12 loads after the SRAM clock copies (C8)

``axil_clk``'s mean lies 0.17 ns from ``clk``'s at fast (C5), which the next
form of the tree also answers.

Route ECO
---------

The first repair round read sign-off's RC corners, as on Release 1.0, and
ended at -0.193 ns of setup at slow (4 endpoints, lane 1 set 1's
``add_from_read`` into ``near_d[12]``) and -0.078 ns of hold at fast
(``u_dma/skid_data[14]`` into bank 1's ``A_DIN[14]``); Release 1.0's first
round ended at -0.150 and -0.060 ns. It split 5 clock nets over the fanout
limit and gave 8 register clock pins at 151 to 166 ps their own leaf buffer
copy, where the aim is none.

The second repair round stopped in the detailed router::

    Error: clock_core_tile_net_7 2 pin not visited #guides = 33
    Error: checkConnectivity break, net axil_clk_delay_1_net31079
    [ERROR DRT-0206] checkConnectivity error.

Every one of the 13 nets it named carried the distribution's non-default
rule (double width and spacing on Metal3 and above): tile, branch and trunk
repeater nets and the ``axil_clk`` delay string. The main detailed route had
connected them. The first round's router reported them connected too, but
the database that it wrote already held them open (run record "Clock
distribution rule"), so the clock figures below were read with 18
distribution nets open. The distribution kept the default rule after this
build.

Clocks on extracted parasitics
------------------------------

``signoff run --only clocks,slack`` and ``make clock-report``'s script read
the database after the first repair round:

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0 final
     - first 1.1 build, after round 1
   * - ``clk`` mean at slow (sign-off)
     - 3.238 ns
     - 2.534 ns
   * - ``axil_clk`` mean at slow (sign-off)
     - 3.052 ns
     - 2.616 ns
   * - port skew (sign-off)
     - 371 ps
     - 293 ps
   * - ``clk`` insertion at slow, report
     - 3.053 to 4.279 ns
     - 2.389 to 4.199 ns
   * - ``axil_clk`` mean from ``clk`` mean, slow / fast
     - 0.195 / 0.164 ns
     - 0.087 / 0.027 ns

420 ``clk`` sinks read over 3.0 ns at slow. They hang on lane 1 gate copies
whose tap stage the legalizer placed up to 500 um from its root, so that an
``sg13g2_slgcp_1`` drove the wire. The tree now builds the local tree first
and places each tap stage at its root.
