Westerly-TRS floorplan
======================

The block is a 3:2 rectangle with its long edges west and east. Twelve SRAM
strips sit in three bands: lane 0's accumulators in the north quad, the four
map banks in the west of the middle band, and lane 1's accumulators in the
south quad. Logic fills the channels between facing pin edges, the strips
beside the quads, the east of the middle band and the bottom strip. The
process monitor keep-out takes the southeast corner. The flow settings hold
every number below, and the floorplan scripts place macros, pins and
blockages from them.

Outline
-------

The plan sized the core at about 1,580 x 2,370 um from about 0.9 mm^2 of
final cell area. The first synthesis of the RTL gives far more, so we
regrew the outline from the measured area, as the plan foresees after the
first full pass.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - measured at floorplan
   * - logic cells at ``LANES`` = 2 (no synthesis buffers)
     - about 33,000
     - 79,291
   * - standard-cell area after the scan swap
     - about 0.75 mm^2
     - 1.349 mm^2
   * - macro area
     - 1.81 mm^2
     - 1.806 mm^2

The final cell area is the placed area plus the tree and repair (about 18%),
the spare groups (0.02 mm^2 in Release 1.0, 0.08 mm^2 from Release 1.1 on)
and decap at 5% of the row area. For 52% on the
final layout:

- final cells 1.349 x 1.18 + 0.02 = 1.61 mm^2, so rows
  R = 1.61 / (0.52 - 0.05) = 3.43 mm^2,
- the core adds the macros (1.806 mm^2), the keep-out inside the core
  (280 x 270 um, 0.076 mm^2) and the rows lost to 10 um halos (about
  0.2 mm^2), about 5.5 mm^2,
- at 3:2 that is a core of about 1,900 x 2,850 um. With margins of 20 um
  west and east and 30 um north and south for the ring, the die is
  1,940 x 2,910 um.

The core as built is 1,899.84 x 2,846.34 um after snapping to the site grid,
with 3.324 mm^2 of rows. The cell area at floorplan fills 40.6% of them,
and the projection for the final layout is 53%. Note that the lane holds
32,500 cells against 11,500 planned. If the lane comes back to its planned
size, the planned outline holds again, and only the settings change.

Regions
-------

Spans are core y, north to south. Every quad is 540 um tall, two macro
heights (219.77 um) and the 100 um channel.

.. list-table::
   :header-rows: 1

   * - region
     - y (um)
     - contents
   * - north quad
     - 2,310 to 2,850
     - lane 0 accumulators: P macros on top (R0, pins down), D macros below
       (MX, pins up), set 0 west, set 1 east, the pairs' logic in the channel
   * - middle band
     - 1,310 to 2,300
     - west: map banks as two face-to-face pairs (R0 over MX) with 60 um
       channels; east: sequencer, lane 0 and the readout against the east
       edge
   * - south quad
     - 760 to 1,300
     - lane 1 accumulators, arranged as the north quad
   * - bottom strip
     - 0 to 750
     - lane 1 and the AXI4-Lite block, west of the keep-out

- The two sets of a quad stand 60 um apart, which leaves a 40 um corridor of
  rows between their halos. The rest of the width goes to the strips west
  and east of the quads, (1,900 - 2 x 685.49 - 60) / 2 = 234 um each. The
  map banks share the quads' west edge.
- Each bank pair is 2 x 191.33 + 60 = 442.7 um tall. The two pairs stand
  back to back one halo apart from the band's north edge down, 895.4 um.
  Bank 3 stands 104.6 um above the south quad, which leaves 21 rows
  (79.4 um) between the two halos.
- The corridor and the rows under the bank stack came with the fourth
  layout. Before them, lane 1's macros stood 10 um below the bank stack with
  no row between the sets. The nets from the middle band to the bottom strip
  (138 at placement, many of them from lane 0 and DMA logic that the placer
  had spread into the bottom strip) ran over lane 1's macros, and the router
  left its shorts there. With both changes 84 nets cross at placement. The
  middle band's rows also grow by 0.18 mm^2, since that band reached 62% on
  the final layout.
- The quad channel is 100 um, so that the DOUT capture flops, the forwarding
  registers, the tie cells and the hold delay cells of four macros sit within
  about 50 um of the pins. The map channels are 60 um and hold the bank read
  registers and the write holding registers.
- Halos are 10 um on every side. Rows are cut at the halos and at the
  keep-out, so the row area counts only sites that cells can use.

Channels
--------

The channels carry no fence or blockage yet. Placed without them, the acc
pairs land 70 to 90% in their own quads and the bank registers beside their
pins, and every SRAM read path meets with 0.69 ns or more.

- Soft blockages would keep the channel's own logic out at global
  placement, which the SRAM read path cannot afford.
- Exclusive fences for that logic (both acc pairs of a quad, the cells on
  nets private to one bank pin) made the global placer diverge on the 60 um
  map channels (GPL-0305), and with boxes that stop at the halos it counted
  68% of a quad channel as blocked (GPL-0301, 152% utilization).

Decap must stay out of the channels: between the facing pin edges of each
quad (100 um) and of each bank pair (60 um).

Keep-out
--------

The keep-out is 300 x 300 um at the die's southeast corner
(x 1,640 to 1,940, y 0 to 300). It holds a hard placement blockage and an
obstruction on every layer from Metal1 to TopMetal1, so that neither cells,
signal wires nor the grid enter it, and no row reaches into it.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. Each group is spread evenly over the span of the region that
holds its registers.

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order
     - span (core y or x, um)
   * - west
     - frame state (``s_frame_*``)
     - north quad, 20 um in from its ends
   * - west
     - clocks and resets (``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``)
     - between the north quad and the middle band
   * - west
     - map stream (``s_map_*``)
     - middle band, 40 um in from its ends
   * - west
     - AXI4-Lite (``s_axil_*``)
     - 20 um up to the top of the south quad
   * - east
     - waveform stream (``m_wave_*``)
     - middle band, 200 um in from its ends
   * - south
     - test ports (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - x from 200 um to 200 um short of the keep-out

On the west edge the groups run north to south in the order above, and
inside a group the names run in natural order north to south.

Scan and spares
---------------

- Every flop becomes its muxed-D twin (``sg13g2_sdfrbpq_1``) at floorplan,
  ahead of the grid. After global placement eight chains are stitched in a
  serpentine over 40 um bands: the ``clk`` flops split into seven chains of
  equal length, and the ``axil_clk`` flops form chain 7. A gated clock counts
  as its root clock.
- A reset synchronizer's first stage is stitched just ahead of its second
  stage, so no chain ends on it.
- Spare groups (NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, INV, BUF and a scan
  flop, with tie cells of eight inputs each) are placed by a greedy cover of
  row samples taken 10 um apart on every fourth row. A sample is covered
  within 90 um, which is 100 um less the 10 um between any row point and its
  nearest sample. Until every sample is covered SPARE_DEPTH times, the
  sample within reach that serves most of the samples still short, from the
  southwest, gets a group. Release 1.0 placed one group in reach of each
  sample: 242 groups on the first outline, 252 on the regrown one. From
  Release 1.1 on two groups are in reach of each sample, so that the late
  change's ECO can take cells without leaving a row point far from a free
  group: the 21,920 samples of the 3.32 mm^2 of rows take 514 groups and
  83,934 um^2 of cells (placement log of the Release 1.1 release attempt,
  FLW-0930 and FLW-0932).
- The spare flop takes ``clk`` and ``core_rst_n`` and joins a chain. Gates
  and ties are dont_touch, the flop is not, since a dont_touch flop stops the
  tree builder.

Utilization bounds
------------------

Utilization is standard-cell area (every cell but filler) over row area.
The check holds the placed database to these bounds:

- overall 35% to 44%: after placement the tree and hold buffers add about
  3 points and decap 5, so 44% placed reaches 52% final, and below 35% the
  outline is too large for the logic,
- each region at most 60%, the point at which the plan splits lane 1 across
  the bottom strip and the middle band.
