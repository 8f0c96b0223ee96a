Westerly-TRS power grid
=======================

VDD and VSS enter the block only at ten TopMetal2 taps, five a net, three on
the north edge and two on the south edge. Under each tap row two TopMetal1
collectors, one a net, spread the supply along the edge. TopMetal1 straps run
north to south over the whole height and end on the collectors, so every strap
is fed from both ends. The net whose collector lies on the inside of a row
stops its straps there, and the other net's straps pass under that collector on
short Metal5 bridges. The two nets therefore never meet on one layer. Metal5
straps run east to west over the rows and over the SRAMs, and Metal1 follows
the rows.

The grid is built by the PDN hook of the flow. pdngen draws the regular part
(Metal1 rails, Metal5 and TopMetal1 straps, the SRAM vias). The collectors,
bridges, keep-out feed and taps are odb shapes, placed from the die outline and
the keep-out obstruction that the floorplan leaves, so they follow the outline
when it is regrown.

Budget
------

At the specification's typical power of 120 mW each rail carries
I = 120 mW / 1.2 V = 100 mA. The limit of 2% at 1.25 times full-rate power is
1.6% at the workload's power, 19.2 mV. We aim at half of that, because the
final power, the clock tree and the decap fill are not known yet.

Straps
------

- TopMetal1 straps are 4 um wide at 50 um pitch a net, VDD and VSS 25 um
  apart. A strap fed at both ends with an even load drops
  I x rho x (H/W) x (pitch/width) / 8 = 0.1 x 0.021 x 1.5 x 12.5 / 8 = 4.9 mV
  (0.41%). This is the same copper and the same drop as 8 um at 100 um, but
  every 90 um edge strip and every channel then holds straps of both nets. With
  100 um pitch some strips held one net only, and pdngen's channel repair
  failed at the core edge. The straps cover 16% of TopMetal1, which leaves the
  layer's density window (25% to 70%) to the fill and room for signal wires.
- Metal5 straps are 1.2 um wide, ten rows (37.8 um) apart a net, VSS five rows
  from VDD. Ten rows keep a whole VDD strap over every VDD! band of the macros
  (38.8 um tall on the map banks, 47 um on the accumulators) in either
  orientation. They take 6.3% of the Metal5 tracks.
- The Metal5 straps sit on row centres. A strap over a rail of the other net
  blocks that rail's via stack to TopMetal1, and with straps off the centres
  pdngen dropped stacks and took minutes to finish.
- Metal1 rails are 0.44 um. A rail reaches a strap of its own net within
  25 um, so its drop is a few microvolts.
- The SRAM grid holds only Metal4 to Metal5 vias. The core Metal5 straps cross
  the macros' Metal4 VDD!, VDDARRAY! and VSS! stripes, which the stock grid
  does not reach.

Collectors and bridges
----------------------

.. list-table::
   :header-rows: 1

   * - shape
     - net
     - width (um)
     - place
   * - north outer collector
     - VDD
     - 12
     - 1 um from the north die edge, full width
   * - north inner collector
     - VSS
     - 12
     - 6 um inside the outer one
   * - south outer collector
     - VSS
     - 20
     - 1 um from the south die edge, west of the keep-out
   * - south inner collector
     - VDD
     - 20
     - 6 um inside the outer one
   * - keep-out links
     - VSS outer, VDD inner
     - 20
     - up the west side of the keep-out, 3 um clear of it, 6 um apart
   * - keep-out bars
     - VSS outer, VDD inner
     - 12
     - along the top of the keep-out to the east edge

- The outer shape of each row belongs to the net that bridges. Its straps are
  cut 3 um clear of the inner collector and carried under it on a Metal5 bridge
  as wide as the strap, with a TopVia1 field of 4 x 9 cuts on each end. Both
  fields land on TopMetal1 of the bridging net, which is checked before a
  bridge is drawn.
- A bridge is 34 um long (12 + 2 x 3 + 2 x 8). Its Metal5 is
  0.103 x 26 / 4 = 0.67 ohm between the field centres, and each field is
  4 ohm / 36 = 0.11 ohm, so a bridge costs about 0.9 ohm. At the 1.5 mA or so
  that one strap end carries that is 1.3 mV.
- A north tap feeds 270 um of collector each way. With half the current
  through the north row, a half segment carries about 8 mA over
  0.021 x 270 / 12 = 0.47 ohm, which drops about 2 mV at its far end under an
  even load.
- Where a collector lies over rows (the south inner collector and the keep-out
  bars), the straps that end at it still run under it on Metal5, so the rails
  there keep their stacks to their own net.
- The other net's Metal5 straps are cut back 1 um from each bridge, together
  with their vias.

Keep-out feed
-------------

Straps above the keep-out have no south collector. Fed from the north only over
about 2,600 um they would drop four times the double-fed figure. The links and
bars join them to the south collectors west of the keep-out. The path from the
south tap at 3W/5 is about 0.34 ohm of collector, 0.33 ohm of link and up to
0.5 ohm of bar. The Metal5 straps also tie these straps to their neighbours to
the west, so the bar gains less than the strap formula suggests (see the
results below).

Taps
----

- Each tap site holds a VDD tap west of a VSS tap, 20 um wide and 10 um apart.
  A tap runs from the die edge across both collectors of its row and is joined
  by TopVia2 to its own net's collector only (10 x 6 cuts on the north, 10 x 10
  on the south).
- North sites are at W/6, W/2 and 5W/6, south sites at W/5 and 3W/5, each
  rounded to a whole micron so that the taps and their TopVia2 cuts stay on
  the 5 nm grid. On the current outline the east south site is well clear of
  the keep-out.
- The taps are the block pins of VDD and VSS, on TopMetal2, and the only
  TopMetal2 shapes of the block. Two taps run side by side for at most 47 um,
  so TM2.bR does not apply between them, and they keep 10 um anyway. The chip's
  TopMetal2 straps must keep the 5 um of TM2.bR to the taps of the other net.

Flow setting
------------

The flow sets ``PDN_TCL`` to ``flow/scripts/pdn.tcl``. The hook reads no
variables. It finds the keep-out as the TopMetal1 obstruction at the southeast
die corner (else it assumes the 300 um square), the SRAMs as every instance of
an RM_IHPSG13 master, and the row height from the rows.

- pdngen keeps its via stacks out of instance halos, and the rows beside a
  macro start right at the halo edge. The hook lifts the halos while pdngen
  runs and puts them back, or the first rail beside each macro gets no stack.
- pdngen is run with ``-dont_add_pins``, since its pins at the strap ends
  would float once the straps are cut at the collectors.
- The flow calls pdngen once more after the hook. The hook resets pdngen and
  leaves an empty existing grid, so that call only warns that it made no
  shapes (PDN-0213, once a net).

Results
-------

The grid was built on the flow's floorplan (die 1,940 x 2,910 um) and on the
earlier 1,620 x 2,430 um outline. check_power_grid passes on VDD and VSS in
both. On a GDS of the grid alone the kit's KLayout deck finds nothing in its
Metal2 to Metal5, via, TopVia1, TopMetal1, TopVia2 and TopMetal2 tables, and
the project's TM2.bR check finds 10 TopMetal2 lines and no violation. A
comparison of the two nets' shapes, layer by layer, finds no overlap.

For the drop we took the flow's global placement, legalized it, and rebuilt
the grid. analyze_power_grid wrote the resistive network, fed only at the tap
pins. In this hierarchical netlist it kept its own instance power for most
cells despite set_pdnsim_inst_power (312 mA a rail for a reported 120 mW), so we
solved its network with the budget's currents instead. With its own currents
the same solve gives its figure to 0.01 mV. The budget is 5.9 mW an
accumulator (one set accumulating, the other draining for a quarter of the
frame), 2.5 mW a map bank, and 62.8 mW of logic spread by cell area.

.. list-table:: Worst static drop at 120 mW, typical corner (estimate)
   :header-rows: 1

   * - region
     - VDD (mV)
     - VSS (mV)
   * - north quad
     - 5.5
     - 4.8
   * - middle band, west half
     - 7.1
     - 7.2
   * - middle band, east half
     - 7.6
     - 7.5
   * - south quad
     - 7.8
     - 7.6
   * - bottom strip
     - 6.9
     - 7.0
   * - above the keep-out
     - 7.3
     - 7.1
   * - worst (limit 19.2)
     - 7.8 (0.65%)
     - 7.6 (0.63%)

- The drop is linear in the current, so 1.25 times the power gives 9.7 mV
  (0.81%) against the 2% limit.
- With every accumulator at 9.4 mW (148 mW in all) the worst is 9.2 mV
  (0.77%).
- On the earlier outline the worst was 9.4 mV (0.78%, VSS, east strip of the
  south quad). Without the links and bars it was 10.0 mV there (0.83%).
- The hand figures add up to about 9 mV (straps 4.9, collectors 2, bridges
  1.3, vias under 1), close to the solved figure.

On the routed layout
~~~~~~~~~~~~~~~~~~~~

The sign-off command's ir check solves the final database at the workload's
power (163.1 mW at typical on the second layout), fed at the ten taps alone.
``scripts/ir_by_region.py`` takes the worst pin of each region from its
voltage maps. The figures below are from the whole sign-off run of the
second layout, at commit 1a740ab (runs record of the second layout).

.. list-table:: Worst static drop at 163.1 mW, second layout
   :header-rows: 1

   * - region
     - VDD (mV)
     - VSS (mV)
   * - north quad
     - 8.90 (0.742%)
     - 7.85 (0.655%)
   * - middle band
     - 12.42 (1.035%)
     - 12.28 (1.023%)
   * - south quad
     - 12.48 (1.040%)
     - 13.10 (1.092%)
   * - bottom strip
     - 11.33 (0.944%)
     - 11.52 (0.960%)
   * - worst (limit 19.2)
     - 12.48 (1.040%)
     - 13.10 (1.092%)

- The worst pins of both nets lie in the east half of the south quad, near
  (1,230, 1,190) um, about 1,150 um north of the south collector. The
  command names clock buffers there (``clkbuf_7_106_0`` of lane 1's gated
  clock for VSS, ``clkbuf_4_6_1_clk_regs`` for VDD).
- At 1.25 times the power the worst is 16.4 mV (1.36%) against the 2% limit.
- The first layout, with the same grid, gives the same figures within
  0.1 mV in every region.
- The placement estimate above (7.8 mV at 120 mW) scales to 10.6 mV at
  163.1 mW, and the routed figure is about 25% higher. The estimate spread
  the logic's power by cell area, while the workload puts 62.5 mW into the
  clock trees alone.

Open points
-----------

- The estimate above rests on a typical-only budget and on a placement
  without clock tree, repair or decap.
- TopMetal2 holds 10 taps, far below the kit's 25% density minimum. The fill
  must supply it, and TM2 fill keeps TM2.bR to the taps. The TM2.bR check reads
  drawn and pin shapes of TopMetal2 only.
- The kit's deck ran on the grid alone. Spacing to the macros' own metal and to
  signal wires is left to the sign-off decks.
- Decap goes into the rows before detailed routing. The grid uses only the
  Metal1 rails in the rows, so it leaves the rows free for it.
