Clock distribution rule
=======================

The first Release 1.1 build routed the clock distribution at double width and
spacing from Metal3 up (350 nets: every clock net but the local trees and
the tap nets), and its second route ECO repair round stopped on DRT-0206
(run record "First Release 1.1 build"). We traced the failure on that
build's databases, gave the rule back behind ``CLOCK_DISTRIBUTION_NDR`` (0
by default) and tried it on the Release 1.1.1 run's tree. Every run here used
four threads.

Cause
-----

The second round did not open the nets. Its input, the first round's
output, already held 18 open rule nets, while the first round's input (the
detail-routed ``5_3_fillcell.odb``) held none. A connectivity check of the
wire and pin shapes of every clock net gave:

.. list-table::
   :header-rows: 1

   * - database
     - open clock nets
     - paths of one point
   * - main detailed route (``5_3_fillcell.odb``)
     - 0
     - 0
   * - after the first repair round (``5_4_route_eco.odb``)
     - 18
     - 23

Each open net holds a rule path of one point with the rule's extension of
0.2 um on Metal3 or Metal4, and no via on it. That is a segment whose far
end the router did not write. No default net holds such a path. The round
added, moved or resized no cell on any of the 18 nets, so it did not unwire
them. Its detailed router rerouted parts of them while it cleared the 855
new routes, and wrote them back broken. Its own connectivity check passed and
``design_is_routed`` finds a wire on every net, so the open database went on
to the second round, whose router then reported 14 of them::

    Error: clock_core_tile_net_7 2 pin not visited #guides = 33
    [ERROR DRT-0206] checkConnectivity error.

On ``clock_core_tile_net_7`` the tile buffer ``clock_core_tile_7``
(``sg13g2_buf_8`` at 201.12, 2162.16) drives five delay stages. The main
route ran Metal4 from the buffer's pin at x 204.48 up to y 2315.88, where a
Via3 joins a Metal3 run from x 133.44 to 205.44. Metal2 stubs at both ends
of that run reach the A pins of ``clock_delay_3830860`` and
``clock_delay_19931021``. The first round gave the buffer's pin a new via
stack at 204.48, 2165.10 and wrote the Metal4 segment above it as that
single point. The Metal3 run and its stubs stayed, joined to nothing, which
is the piece that the second round did not visit. The guides still covered
the whole path (Metal4 from y 2160.0 to 2318.4 beside the buffer, Metal3
along the row of the two stages).

The rule starts at Metal3, so the ``sg13g2_buf_2`` stages and the tap stages
are reached by default Via1 and Metal2 as before. Pin access was not the
cause: every lost segment is a Metal3 or Metal4 run between pins.

Reproduction
------------

The first round, run again from its input with the scripts of that build
(its extraction read from the stored SPEF), repeated the build: 464 cells,
855 nets to route again, router violations 4,793 to 0. After its first
detailed route 19 rule nets were broken, and 18 after the antenna rounds,
the same 18 as in the build.

One detailed route of the second round's input, after
``global_route -start_incremental`` and ``-end_incremental`` and with the
route ECO's arguments:

.. list-table::
   :header-rows: 1

   * - rule nets unwired first
     - router
     - broken rule nets after
   * - none
     - DRT-0206 on 11 nets (586 s)
     - 13, three of them new
   * - the 18 broken nets
     - 0 violations, connected (569 s)
     - 3 (``axil_clk``, ``clock_core_tile_net_9``, a delay stage net)
   * - those 3, on the result of the row above
     - 0 violations, connected (579 s)
     - 12, 11 of them laid in the run before
   * - all 350
     - 0 violations, connected (561 s)
     - 0

A rule wire that the router reads back from the database can come out with a
segment end lost. One that it lays in the same run comes out whole. Routing
the broken nets again does not converge, because the next route reads them
back. Routing every rule net whole costs no time, since the router's pin
access and first pass over the block take most of each route.

Fix
---

- ``cts_post.tcl`` creates ``clock_distribution`` (double width and spacing
  from Metal3 up) and gives it to the port, centre, branch, tile and
  repeater nets and the ``axil_clk`` delay string, when
  ``CLOCK_DISTRIBUTION_NDR`` is 1. On the Release 1.1.1 tree that is 101
  nets. The tap nets (4 to 28 um of half perimeter) and the delay stages
  (2 to 36 um) keep the default rule.
- The route ECO unwires every rule net before its route and before the
  route of each antenna round, and stops (FLW-0981) on a broken rule net.
  The late change's ECO does the same.
- After the main route's antenna rounds, ``route_rules.tcl`` routes every
  rule net again whole if one is broken (FLW-0952), and stops if one still
  is (FLW-0953).

The first round, run again with the fix in the same scripts, unwired 1,203
nets (the 855 and 348 rule nets) and took about as long (35 minutes each):

.. list-table::
   :header-rows: 1

   * - first round
     - router violations, first route
     - broken rule nets after each route
     - open clock nets written
   * - as built
     - 4,793 to 0
     - 19, 18, 18
     - 18
   * - rule nets routed whole
     - 5,054 to 0
     - 0, 0, 0
     - 0

Both antenna rounds ended at 0 violations in either case.

Release 1.1.1 tree with the rule
--------------------------------

The rule was given to a copy of the Release 1.1.1 run's ``4_cts.odb`` (101
nets), and global route, detailed route and one route ECO repair round ran
on it with the flow's settings.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1.1 run
     - with the rule
   * - global route overflow
     - 0
     - 0
   * - global route demand
     - 686,011
     - 716,348
   * - global route wire
     - 6,454,562 um
     - 6,665,580 um
   * - setup at slow, func, route repair (estimate)
     - -0.228 ns
     - -0.294 ns
   * - iterations of the first detailed route pass to 0 violations
     - 12
     - 17
   * - diodes (antenna rounds)
     - 174, 15
     - 268, 15
   * - detailed route wire
     - 4,916,038 um
     - 5,021,243 um
   * - broken rule nets after the detailed route stage
     - none
     - 0 (``route_rules.tcl`` did not route again)

The first pass of the detailed route with the rule stayed at 28 to 44
violations for five iterations, all on Metal5 and TopMetal1 among bank nets
between x 620 and 670 um, y 1500 and 1620 um, where the rule nets take
tracks from the signals that cross the bank stack. It reached 0 at the 17th
iteration. The stage ran on four threads in 72 minutes, against 26 minutes
on ten threads in the release run.

The route ECO round on it (963 nets to route again, 472 cells) routed to 0
violations in its route and both antenna rounds and stopped on no broken
rule net. It ended at -0.460 ns of func setup at slow (from -2.340 ns before
it, a slow ``u_dma`` net behind an ``o21ai_1``) and +0.045 ns of hold at
fast, where the release run's first round ended at -0.233 and -0.084 ns. The
second round, the touch-up rounds and sign-off were not run on it.
