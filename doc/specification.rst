Westerly-TRS specification
==========================

Westerly-TRS is the terrain-return synthesizer of the radar altimeter test
set. Once per frame it takes the aircraft state, walks a 64 x 64-post
elevation tile, and accumulates the return power and Doppler-weighted power
of each post into 512 range bins of 1.25 m. The bins of frame n stream out to
the RF synthesizer while frame n+1 accumulates. It is one flat block,
``westerly_trs``, in IHP SG13G2 at 120 MHz, with twelve SRAM macros and two
facet lanes.

What is seen at the ports and registers is in the interface note. This note
gives the function, the arithmetic, the units and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
     - cells
   * - ``trs_axil_regs``
     - ``axil_clk``
     - AXI4-Lite slave, configuration and status registers
     - 651
   * - ``trs_frame_in``
     - ``clk``
     - frame-state stream slave, holds the next frame's constants
     - 523
   * - ``trs_map_dma``
     - ``clk``
     - map stream slave, row framing, bank writes in idle cycles, row-valid
       bits, fill slot, row count
     - 2,252
   * - ``trs_map_seq``
     - ``clk``
     - frame start, tile walk, post coordinates, one post a cycle to each lane
     - 3,770
   * - ``trs_lane`` x ``LANES``
     - ``clk``
     - range, bin, incidence weight, power, Doppler, Doppler-weighted power
     - 25,376 each
   * - ``trs_acc_pair`` x 2 ``LANES``
     - ``clk``
     - one buffer set of one lane: P and D macros, read-modify-write with
       forwarding, drain and clear ports
     - 1,137 each
   * - ``trs_readout``
     - ``clk``
     - clear sweep, drain of every lane's finished set, lane sum, output FIFO
     - 2,351
   * - ``trs_clkrst``
     - both
     - reset synchronizers and the test-mode bypass
     - 13

The planned size is restated from synthesis. Cells are logic cells without
buffers, as ``make synth`` counts them at ``LANES`` = 2 with the lane of the
post-freeze change (section RTL freeze). The block holds 64,880 of them,
17 of which are in the wrappers and at the top level. The lanes hold 78% of
the logic, so the block's size follows ``LANES`` closely.

Wrappers hold every kit cell that the RTL names: ``trs_sram_1p512x64``,
``trs_sram_2p512x32``, ``trs_clkgate`` (``sg13g2_slgcp_1``) and ``trs_sync``.

``LANES`` sets the size (1 to 3, built at 2). A frame takes
ceil(4,096 / ``LANES``) cycles: 2,048 at 2 and 1,366 at 3. At 1 it takes
4,096 cycles, 34 us, which misses the 58,000 frames/s target. The macro count
is 4 map banks plus 4 accumulators a lane, 12 at ``LANES`` = 2.

Data flow
---------

Tile and banks
~~~~~~~~~~~~~~

Row slot s holds words 32s to 32s+31. Word w lives in bank w mod 4 at
address w div 4. A word holds two posts of 32 bits each, elevation in the low
half and backscatter in the high half.

Frame walk
~~~~~~~~~~

At frame start the sequencer latches the fill slot F, the row-valid bits,
the row count N and the configuration. It reads the 64 slots in the order
F, F+1, ... F+63 (mod 64), so logical row k is slot (F + k) mod 64 and the
oldest row comes first. Logical row k lies at

    y_k = ``TILE_Y0`` + (N - 64 + k) x ``POST_SPACING``  (mod 2^20)

so the row committed as number n lies at ``TILE_Y0`` + n x ``POST_SPACING``.
The sequencer forms y_k and x_c = ``TILE_X0`` + c x ``POST_SPACING`` as
running sums.

In frame order the posts are numbered q = 64k + c, and post q goes to lane
q mod ``LANES``. At ``LANES`` = 2 the sequencer reads one word a cycle in
order, so each bank is read once in four cycles, and lane 0 takes the even
post, lane 1 the odd. At ``LANES`` = 3 it reads words w and w+1 together on
alternate cycles, 1.5 words a cycle through a one-post carry register;
consecutive words are in different banks. The last cycle of a frame at
``LANES`` = 3 carries one post, for lane 0.

Banks 0 and 1 face the north map channel and banks 2 and 3 the south one,
so the read data of one bank pair is registered on the other side of the
bank stack from the other pair. The choice of a lane's half is therefore
split over two stages:

- each map channel picks, for every lane, the half of its own bank pair
  that the lane takes, and registers it beside the banks, with zero when
  the lane's word is in the other pair,
- the post registers take the OR of the two channels' halves.

A post that the walk forms in cycle c is loaded into the post registers at
the end of cycle c+4, after the read registers, the macro, the DOUT
registers and the channel registers. The walk's cycle 0 follows the frame
start edge, so the frame token reaches the lanes on the fifth edge after it.
Every stage passes one post a cycle a lane, so a frame issues posts on
2,048 consecutive cycles at ``LANES`` = 2.

A post is valid when its row was valid at the frame start. Posts of invalid
rows run down the lanes with valid low, so a frame always takes the same
number of cycles. A frame's constants travel with a frame token beside its
first post, and each lane stage switches its copy when the token passes, so
frames follow each other with no bubble.

Map scroll
~~~~~~~~~~

The DMA writes each beat into its bank in a cycle in which the sequencer does
not read that bank; a one-word wait register takes a beat that collides and
writes it in the next cycle, which the sequencer never uses for the same
bank. The rules for open, commit, early
and missing ``tlast`` are in the interface note, section "Map stream".

Because a frame reads the fill slot first, in its first 32 cycles, the DMA
can open it from cycle 32 on and trails the sequencer by one slot. At full
scroll rate about 62 rows commit per frame, and each frame leaves out the one
row that is open at its start.

Lane arithmetic
~~~~~~~~~~~~~~~

All values are integers. ``>>`` is an arithmetic shift right (floor
division by a power of two), products are exact, and no intermediate value
wraps unless stated. Frame constants are ``px``, ``py``, ``pz``, ``vx``,
``vy``, ``vz``, ``inv_h``, ``r0`` from the frame beat. For a post at x_c and
y_k with elevation e (signed 16 bits) and backscatter s (unsigned 16 bits):

.. list-table::
   :header-rows: 1

   * - step
     - definition
     - width
   * - offsets
     - dx = x_c - px, dy = y_k - py, dz = 4e - pz
     - 21 bits signed
   * - range squared
     - r2 = dx^2 + dy^2 + dz^2
     - 42 bits
   * - range
     - r = floor(sqrt(r2)), two result bits a stage
     - 21 bits
   * - bin
     - b = (r >> 4) - r0; in the window when 0 <= b <= 511
     - 18 bits signed
   * - range over altitude
     - x = r x inv_h (r/h with 24 fraction bits)
     - 37 bits
   * - reciprocal
     - y = 32768 if x < 2^24, else the seed and Newton step below
     - 16 bits, 1.0 = 32768
   * - incidence weight
     - w = y (h/r, at most 1.0)
     - 16 bits
   * - power
     - p = s x w
     - 31 bits unsigned
   * - inverse range
     - ir = (inv_h x y) >> 15 (2^24 / r)
     - 16 bits
   * - line-of-sight product
     - vd = vx dx + vy dy + vz dz
     - 35 bits signed
   * - Doppler
     - fd = (vd x ir) >> 24
     - 13 bits signed
   * - Doppler-weighted power
     - pd = (p x fd) >> 12
     - 32 bits signed

The reciprocal for x >= 2^24: let t be the index of the top set bit of x
(24 to 36) and e = t - 24. The mantissa m = x >> (t - 15) lies in 2^15 to
2^16 - 1. With i = (m >> 10) & 31 the seed is
y0 = round(2^21 / (65 + 2i)), given by the table below. One Newton step
gives u = (m y0) >> 15, y1 = (y0 (2^16 - u)) >> 15 and y = y1 >> e.
Over every m, y1 is within 2.6e-4 of 2^30 / m (about 12 bits) and at most
32,760.

.. code-block:: text

   i  0..7   32264 31301 30394 29537 28728 27962 27236 26546
   i  8..15  25891 25267 24672 24105 23564 23046 22550 22075
   i 16..23  21620 21183 20764 20361 19973 19600 19240 18893
   i 24..31  18559 18236 17924 17623 17332 17050 16777 16513

The inverse range ir has 16 bits, so its step is about 1% of 1/r at 12 km
and 2.3% at 30 km, and the Doppler of far posts is that coarse. The
incidence weight is good to about 2^-12 over every altitude.

The bounds hold by construction: ``|vd| <= |v| r`` and ``ir <= 2^24 / r``,
so ``|fd| <= |v| + 1 <= 3,548`` and ``|p fd| < 2^43``.

A post adds p to ``P_acc[b]`` and pd to ``Pd_acc[b]`` of its lane's current
set when it is valid and in the window. Both accumulators wrap modulo 2^32.
The readout adds the lanes' accumulators for each bin and saturates, as the
interface note gives.

Accumulate loop
~~~~~~~~~~~~~~~

The lane delivers the bin two cycles ahead of p and pd. For post j the bin is
the port B read address in cycle j; DOUT is registered at the macro pins at
edge j+2; the add runs in cycle j+2 and writes through port A at edge j+3.
Posts j+1 and j+2 cannot see that write, so each sum takes the youngest
in-flight sum on the same address from two forward registers, with the
compare made one stage early. Post j+2's read would meet post j's write on
the same address and edge, which the macro does not resolve, so its read is
not issued when that compare hits. The loop is the read register or a
forward register, a 3:1 select, a 32-bit add, and the write port and forward
register.

Readout
~~~~~~~

When a frame's last post has left every lane's accumulate pipeline, the
readout drains that set: bins 0 to 511, a port B read of every lane's P and
D macro, and a port A write of zero two cycles later. DOUT is registered at
the pins, carried to the readout, summed across lanes and pushed into an
8-entry FIFO. Reads are issued only with FIFO credit for every read in
flight. After core reset the readout first clears every accumulator in a
512-cycle sweep.

Status
~~~~~~

Only levels cross from ``clk`` to ``axil_clk``, because an ``axil_clk`` edge
sees only every second core edge. An event flag is a sticky flop on ``clk``
next to its source. The AXI4-Lite write of 1 to a flag raises a clear strobe
for one ``axil_clk`` cycle, which two core edges sample; the core turns the
first of them into a one-cycle clear, and set wins over clear.

``OVERFLOW`` in bit 1 follows the sums' number formats. An add overflows
when ``P`` carries out of bit 31 (unsigned) or ``Pd`` leaves the signed
range. Bit 31 of each sum is the frozen design's slowest path, and bit 31 of
each base comes late from the select's buffer tree, so no new gate reads
them at the add. Each accumulator pair registers ``add_valid`` and bit 31 of
its three addends (``base_p``, ``base_d``, ``acc_pd``) as they are, at the
add's edge. One edge later the sums' bit 31 is in ``near_p`` and ``near_d``,
and the pair's detect is formed from those six flops: ``P`` carries out when
its base had bit 31 set and the sum has it clear (``p`` never sets bit 31 of
its addend), and ``Pd`` overflows when both addends had one sign and the sum
has the other.

A stage flop beside each lane ORs the detects of both sets, a relay flop
carries each stage halfway to the flag, and the flag ORs the two relays, so
the flag sets three core cycles after the add. The relay keeps every
one-cycle run of the late change to about half the die's height, since the
spare gates (all of drive 1) cannot carry lane 0's detect to the flag in one
cycle. Every flop of the path is on ``core_rst_n``, so a core reset clears
an overflow on its way with the flag. The flag's clear is decoded from the
AXI4-Lite write without a register, because the late change has only ``clk``
spare flops to use, so it acts two core cycles ahead of the other flags'
clears. The interface note gives the timing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - SDC name
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - ``clk``
     - 8.333 ns
     - 40 ns
   * - AXI4-Lite
     - ``axil_clk``
     - ``axil_clk``
     - 16.666 ns, synchronous
     - 40 ns

The chip divides ``axil_clk`` from the core source, phase-aligned. The SDC
declares both clocks from time 0 with no clock groups, so the two domains are
timed against each other as synchronous paths with no synchronizers.
Configuration is sampled by the core at frame start and status crosses as
levels.

Every functional flop of a domain takes that domain's synchronized reset,
which is asserted and released on a clock edge. One domain's reset therefore
never changes a flop between the other domain's edges, and the crossings stay
timed paths during a reset of either side. The spare flops take the same
reset. The minimum reset lengths are in the interface note.

Modes are ``func`` and ``shift``. ``test_mode`` forces every clock gate open
and bypasses the reset synchronizers. ``scan_en`` selects shift and disables
the SRAMs (MEN low), so shift leaves their contents untouched. In ``shift``
both clocks run at 25 MHz with ``test_mode`` and ``scan_en`` at 1 by case
analysis. Uncertainty is 250 ps setup on ``clk`` and 500 ps on ``axil_clk``,
and 50 ps hold, in both modes.

Clock gates (``trs_clkgate``, test enable from ``test_mode``) cut the clock
of each lane and the readout when idle, and of each configuration register
when it is not written.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - size (um)
     - clock to DOUT, slow
   * - map bank
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.5 x 191.3
     - 6.56 ns
   * - accumulator
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - 685.5 x 219.8
     - 6.70 ns

- All signal pins are on Metal2 along the bottom long edge. Power pins are
  Metal4 stripes over the full height, and Metal1 to Metal4 are blocked.
- BIST pins are tied low, bit masks high, and A_DLY and B_DLY to 1. Tied
  pins share tie cells, eight pins each.
- Orientation is R0 or MX only, so every pin edge faces a logic channel.
- Every signal input pin, and every cell input that a DOUT pin drives, has
  an antenna diode (``sg13g2_antennanp``) on its own net within 45 um. The
  kit's antenna rule, read on the GDS, counts the macro's own input wire
  (up to 82 of the 200 allowed on Metal2) and counts a driver only from the
  metal layer that joins it to the gate, and ``check_antennas`` sees
  neither. A clock pin takes a leaf with room for the pin and its diode
  within the fanout limit of 8.
- SRAM read to register is the tightest path: 6.70 x 1.05 + 0.32 (scan
  flop setup) + 0.25 = 7.61 ns of 8.333, which leaves about 0.7 ns for wire
  and skew. Every DOUT flop is placed within about 50 um of its pin, and the
  macro clock pin is not clocked later than its capture flops.
- The slow Liberty asks up to about 1 ns of hold on address and data pins, so
  about 40 delay cells a macro are expected beside the pins.

Floorplan
---------

The outline is a 3:2 rectangle, long edges west and east. Utilization is
standard-cell area (every cell but filler, so decap, spares, ties, delay
cells and buffers count) over row area, on the final layout, and the target
is 52%.

The plan sized the core at about 1,580 x 2,370 um from about 0.9 mm^2 of
final cell area, counted bottom-up from about 33,000 cells. The first
synthesis gave 79,291 logic cells at ``LANES`` = 2, because each lane holds
about 32,500 cells against 11,500 planned (its multipliers and square root
in a kit without full-adder cells). We regrew the outline from the measured
area, as the plan foresees: the die is 1,940 x 2,910 um and the core
1,900 x 2,850 um. The floorplan notes give the derivation, the region spans
and the measured utilization by region. The smaller lane of the post-freeze
change brings synthesis down to 64,880 logic cells in this outline.

.. list-table:: Regions, north to south
   :header-rows: 1

   * - region
     - contents
   * - north quad
     - lane 0 accumulators: P macros on top (R0, pins down), D macros below
       (MX, pins up), a 100 um channel between with both pairs' logic; set 0
       west, set 1 east
   * - middle band
     - west: map banks as two face-to-face pairs (R0 over MX, 60 um channels
       open west and east); east: sequencer output, lane 0, and the readout
       against the east edge
   * - south quad
     - lane 1 accumulators, arranged as the north quad
   * - bottom strip
     - lane 1 and the AXI4-Lite block, west of the keep-out

- Strips on the west and east of each quad hold the input registers of the
  west pins and carry each lane into its quad channel and the drain data out
  to the readout.
- If the bottom strip is over about 60% after placement, lane 1 is split at
  its square-root output and its front half moves into the middle band below
  lane 0.
- The keep-out is 300 x 300 um at the die's southeast corner, for the chip's
  process monitor: a placement blockage and a routing blockage on Metal1 to
  TopMetal1, grid included. The block's LEF carries it as an obstruction.
- Channels hold logic, delay cells and buffers only, with no decap.
- Pins: the west edge carries, from north to south, the frame state, clocks
  and resets, the map stream and AXI4-Lite. The waveform stream is on the
  east edge, and the test ports on the south edge.
- Macro and pin placement are scripts that find the macros by their role in
  the hierarchy and place them from the outline.

Power grid
----------

- VDD and VSS enter at five TopMetal2 taps each, three on the north edge
  (x near W/6, W/2 and 5W/6) and two on the south edge (x near W/5 and 3W/5,
  clear of the keep-out). The taps are the only supply pins and the feed
  points of the IR check. No other TopMetal2 shape is drawn, and every
  TopMetal2 pair keeps 5 um where TM2.bR applies.
- TopMetal1 straps run north to south over the whole height. A TopMetal1
  collector under each tap row joins one net's straps, and the other net's
  straps pass under it on short Metal5 bridges with via stacks at both ends,
  so the two nets never cross on one layer.
- The keep-out cuts the south feed of the straps above it. A TopMetal1 bar
  along the top of the keep-out, tied to the south collector west of it,
  feeds them from the south too.
- Metal5 straps run east to west over the rows and over every macro, crossing
  the macros' Metal4 VDD!, VDDARRAY! and VSS! stripes. Metal1 follows the
  rows.
- Power at typical is about 120 mW. The limit of 2% at 1.25 times full-rate
  power is 1.6% at the workload's power. The end-fed strap drop is about
  I x 0.021 ohm x (H/W) x (pitch/width) / 8; with 8 um straps at 100 um
  pitch a net it is about 0.4%, and the via stacks, bridges and Metal5 take
  the rest.
- Decap is at least 5% of the row area, inserted before detailed routing,
  outside the channels.

Clock tree
----------

The tree is built by the project's own stage script, not by the flow's tree
builder, because the builder's H-tree put about 2,000 buffers below the taps
at two to seven depths in a trial on the Release 1.0 placement. Every sink of
a clock passes the same stages:

#. a buffer at the port pin, then a trunk of ``sg13g2_buf_16`` repeaters to
   one central buffer, which both clocks share
#. two levels of branch buffers (``sg13g2_buf_16``) that split the tiles
   four ways at each level along the wider side, so that every tile lies the
   same number of stages below the centre
#. one ``sg13g2_buf_8`` for up to 8 tap stages of a tile, on each side of
   any macro that cuts the tile
#. one tap stage a gate and tile: the clock gate itself in one tile, a copy
   of it in each other tile (sharing the enable and test pins), or an
   ``sg13g2_buf_2`` on the tile's free sinks
#. a local tree of fixed depth: a root (``sg13g2_buf_16``), middle buffers
   of up to 7 loads (``sg13g2_buf_8``) and leaf buffers (``sg13g2_buf_4``)
   of up to 7 sinks within 200 um of half-perimeter, which leaves room under
   each middle and on each leaf for an SRAM clock pin or a copy of a leaf
   buffer within the kit's fanout limit of 8

The tiles are a 4 x 6 grid of the core. A gate or the free sinks with fewer
than 16 sinks in a tile join their nearest tap, and a tap over 392 sinks,
more than its local tree takes, is split. The central point is the core point
that gives the shortest longest path from the ``clk`` pin to a tile buffer,
and each branch buffer stands at the point of its group's bounding box
nearest to its driver, so every path runs the plain distance from the centre
to its tile. ``axil_clk`` uses the same central point and as many branch
levels, so that its latency follows ``clk``'s at every corner. With
``CLOCK_DISTRIBUTION_NDR`` at 1 the port, centre, branch, tile and repeater
nets and the ``axil_clk`` delay string run at double width and spacing from
Metal3 up. The tap nets and the delay stages in front of tap stages keep the
default rule, since they span only a few um among the cells' pins. The
setting is 0 in the released layouts and in Release 1.2, because the rule has
not yet been carried through sign-off. The route ECO lays the rule nets whole
in each of its routes, because the detailed router can lose a segment end of
a rule wire that it reads back (run record "Clock distribution rule").

Repeaters stand every 600 um on the trunk and the branches, along a path
that turns round the SRAM stacks. The global router does not take a clock
wire upright across a stack, because Metal4 is blocked over the macros, and
on the Release 1.1 layout it took five repeater nets round the ends of the
lane stacks at 2.8 to 3.6 times their length. The path is the cheapest of
the two L shapes and of the Z shapes that turn 40 um beside a macro's edge,
where each um run upright over a macro, or within 35 um of one, costs as
much as 20 um elsewhere.

The flow stops at global route, with the net named, where a distribution,
tile or tap net's guide runs more than 500 um beyond its pin spread, the
spanning tree over its pins along these paths. On the Release 1.1 layout
the taps below the five detoured nets arrived 0.30 to 0.37 ns late for
about 1,000 um of excess each, about 0.33 ns a millimetre. A detour that
costs more than one distribution stage (0.18 ns at slow) would be faster
with another repeater, so it shows a path that the tree did not plan. That
gives 0.18 / 0.33 = 0.55 mm, rounded down to 500 um. The same check stops
on eight nets of the Release 1.1 global route (excess 546 to 1,196 um).
Detours under the bound add up along a path, and the rebalance on the
global routes (below) takes them in. A net of more than two pins is measured
against its spanning tree, which can be longer than the router's Steiner
tree, so a detour on such a net reads short by up to the difference.

Local groups are cut by halves across the wider side, and first at the middle
of any macro that lies between their sinks, so that no leaf or middle net
runs round a macro. A tap stage stands next to its root. After the build:

- a local buffer whose sinks see more than 100 ps of slew at slow on
  placement parasitics moves to the next size (``buf_4``, ``buf_8``,
  ``buf_16``); the routed leaves read up to 50 ps more, and the route ECO
  gives any clock pin over 150 ps a buffer of its own
- each SRAM clock pin joins a leaf of its DOUT capture flops where the leaf
  has room and its buffer lies within 100 um, else a copy of that leaf's
  buffer placed at the pin under a parent with room, so the macro is
  clocked with its capture flops and every SRAM clock pin has its driver
  within 100 um; a pin with neither stops the stage
- a tap whose sinks arrive more than 0.25 ns before the latest tap of its
  clock at slow gets ``sg13g2_buf_2`` stages in front of its tap stage; this
  takes up the taps near the centre and the free taps, whose buffer is
  faster than a clock gate
- a string of ``sg13g2_buf_4`` behind the ``axil_clk`` port buffer brings its
  mean sink latency to within 0.08 ns of ``clk``'s at slow

Placement parasitics misjudge the taps against each other. On the layout
of the run record "Clock distribution round the stacks" the tap means at
the tree stage lay within 0.234 ns, but on sign-off's parasitics within
0.456 ns, because the estimate reads the long distribution wires 0.2 ns
slower than extraction and the chains of delay buffers only 0.06 ns slower.
Global-route parasitics put the same taps within 0.477 ns, with an RMS
error of 0.063 ns against sign-off's tap offsets (0.101 ns for placement).
So before detailed routing, on the global routes:

- the latest tap without delay buffers sets the target, a tap later than
  that by more than half a delay unit loses delay buffers, and a tap more
  than 0.1 ns early gains them
- the ``axil_clk`` string gains or loses buffers until its mean is within
  0.08 ns of ``clk``'s at slow

The route ECO moves an SRAM read clock to an earlier leaf of its capture
flops only where that leaf has room for the pin and its antenna diode and
its buffer lies within 100 um of the pin (section "Memories" gives the read path), and a split of a clock
net over the fanout limit keeps macro clock pins on the driver placed for
them.

The aims, measured by ``make clock-report`` on sign-off's parasitics at each
corner, are:

.. list-table::
   :header-rows: 1

   * - figure
     - aim
   * - ``clk`` mean insertion at slow
     - about 2.5 ns or less
   * - skew over all register and SRAM clock pins at slow
     - 0.5 ns
   * - port registers from the mean, slow and fast
     - 0.3 ns (sign-off allows 0.5 ns)
   * - ``axil_clk`` mean from ``clk`` mean, slow and fast
     - 0.1 ns
   * - clock pin slew at slow
     - 150 ps

Hold delay at SRAM inputs is placed on each macro pin's own branch where
setup at slow has 1.5 ns of room, so that the adders' shared nets carry
none.

Floor of the insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At slow an ``sg13g2_buf_16`` stage of the distribution costs about 0.18 ns
whether it drives 5 um or 550 um of wire, so the insertion delay follows the
stage count. The farthest tile buffer (``clock_core_tile_27``, beside the
keep-out) lies 3,580 um from the ``clk`` pin, as far through the central
point as directly. The tree reaches it in 9 stages: the port buffer, two
trunk repeaters, the centre, a branch buffer, the repeater that isolates its
long loads, two repeaters and the second branch buffer. A plain repeated
line of that length would need 6. Below the tile a gated tap adds about
0.87 ns in five stages (tile ``buf_8``, ``sg13g2_slgcp_1``, root, middle,
leaf), which puts the latest tap without delay buffers at about 2.52 ns.
The balance leaves the mean about 0.14 ns below that tap.

.. list-table::
   :header-rows: 1

   * - step
     - ns at slow
   * - pin to port buffer
     - 0.03
   * - 9 distribution stages of about 0.18 ns
     - 1.62
   * - tile buffer, tap stage and local tree of a gated tap
     - 0.87
   * - latest tap without delay buffers
     - 2.52
   * - mean below it after the balance
     - -0.14
   * - floor of the mean
     - 2.38

Paths that turn round the stacks put 10 or 11 stages on eight far tiles,
since a net whose length passes a multiple of the 600 um repeater spacing
gets one more repeater, or two where the isolation rule adds one at its
driver. That lifts the floor to about 2.56 ns, and the rebalance on the
global routes sets its target at the latest tap without delay buffers, so
the mean sits above 2.5 ns. These changes were tried at the tree stage and
global route on the Release 1.1 placement (run record "Release 1.2
trials"):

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
     - tree stage mean 3.220 against 2.834 ns, since the centre moved 15
       to 26 um and ten nets passed a 600 um step (60 repeaters)
   * - repeaters every 800 um
     - 2.727 ns
     - 38 repeaters, sink-weighted tap mean 2.574 against 2.646 ns

None brings the mean to 2.5 ns, and the mean insertion stays a listed aim.
The stage count is what a further change must cut, for example by placing
repeaters along the whole path from the centre to each tile rather than net
by net.

Test
----

The block has full scan with muxed-D scan flops in eight chains, seven on
``clk`` and one on ``axil_clk``, so no chain mixes clocks. The rules that the
chains must keep are:

- every scan flop is on exactly one chain, spare flops included
- every flop of a chain is clocked from that chain's clock port
- the ``clk`` chains differ in length by at most 8 flops (about 1,300 each)
- a reset synchronizer's first stage sits just ahead of its second stage, so
  its Q reaches only that stage and no chain ends on it

A scan shift simulation of the final netlist flushes a pattern through every
chain and checks these lengths.

Stitching at placement
~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched after global placement, once the spare groups are
placed. The ``clk`` flops are cut by x into seven strips with equal counts,
west to east in chain order, and the ``axil_clk`` flops form chain 7. Inside
its strip a chain runs over columns of about 40 um, north and south in turn.
The column count is even, so every chain starts and ends at the south edge,
where ``scan_in`` and ``scan_out`` are placed. The strip is entered from the
side that gives the shorter wires to the two ports.

We measured this on the Release 1.0 global placement (clean checkout of
``5b53006``) with the denser spare groups, 1,314 flops a ``clk`` chain.
Scan wire is the sum of the Manhattan distances between consecutive flops.

.. list-table::
   :header-rows: 1

   * - stitch
     - scan wire
     - wire from ``scan_in`` and to ``scan_out``
   * - 40 um bands across the die (Release 1.0)
     - 244.4 mm
     - 31.4 mm
   * - strips with both ends at the south edge
     - 236.7 mm
     - 10.9 mm

Spare flops (``spare_*_sdfrbpq_1``) lie a group apart, often in channels and
along the south edge where no other flop is near. Each one needs a chain
neighbour within the antenna reach of a scan input (section Order by clock
leaf), so that the late change can take it. The stitch therefore treats
them apart from the plain flops:

- Each spare joins the chain of its anchor. The anchor is the plain flop
  that the spare reaches by the shortest path of hops within that reach,
  through other spares where no plain flop is in reach. A spare that
  reaches no plain flop stays with the strip that holds it.
- The plain flops are then cut by x so that each ``clk`` chain, spares
  included, gets an equal share. A moved cut can hand the anchor of a spare
  to the next chain, so the cut is repeated until every spare stays in its
  chain. After eight cuts the stitch keeps the last one and warns
  (FLW-0936).
- Columns span the plain flops of the strip, and a spare outside them
  joins the nearest column.
- No chain starts or ends on a spare. The reorder by leaf keeps both ends in
  place, so a spare there could not be strung to a near flop. The plain flop
  nearest to the first place of the serpentine starts the chain, and the
  plain flop nearest to its last place ends it.

We measured the change on the global placement of the first Release 1.1
build, with the spare groups placed again by the spare step (514 groups)
and each stitch run alone on the result. A spare counts as unreached when no
path of hops of at most 174 um through spares of its own chain leads to a
plain flop of that chain after the first. The last column runs the reorder
by leaf on the stitched database with placement alone, before any tree, and
counts spares whose next scan input lies more than 174 um away.

.. list-table::
   :header-rows: 1

   * - stitch
     - spares at chain ends
     - spares unreached
     - scan wire
     - wire from ``scan_in`` and to ``scan_out``
     - spare nets over 174 um after a reorder
   * - strips with equal counts
     - 11 (5 starts, 6 ends)
     - 1
     - 236.7 mm
     - 10.9 mm
     - 7
   * - strips with anchored spares and plain ends
     - 0
     - 0
     - 237.7 mm
     - 11.3 mm
     - 2

In both stitches every spare has another flop of its own chain within
174 um. The first stitch put ``spare_16`` and ``spare_26`` at the starts of
chains 3 and 6 and left ``spare_17`` on chain 3 with no flop of that chain
in reach other than ``spare_16``. The new stitch moves 31 spares to the chain of a
neighbouring strip, among them ``spare_17`` to chain 4 and ``spare_26`` to
chain 5, and ``spare_16`` becomes the second flop of chain 3. Chains keep
1,314 flops each on ``clk`` and 143 on ``axil_clk``, both synchronizer first
stages stay just ahead of their second stages, the floorplan script's chain
check passes, and two runs give the same order.

The two spare nets left over 174 um after the reorder, ``spare_511`` at
352.4 um and ``spare_135`` at 194.4 um on chain 6, both have a path within
reach. They are left by the reorder's shortest-first links, not by the
stitch. We have not rerun the tree stage on the new stitch.

Order by clock leaf
~~~~~~~~~~~~~~~~~~~

Shift paths are the shortest paths in the block, so a shift path between two
leaves of the clock tree sees their whole skew as a hold risk. Once the tree
is built, and before hold repair, each chain is therefore reordered so that
the flops of one leaf net are consecutive:

- A chain keeps its clock, its members, its first and last flops and its
  ports. The paths from ``scan_in`` and to ``scan_out`` are not touched.
- Leaves are visited in a tour by placement (nearest neighbour, then 2-opt).
  A hop into a leaf whose clock arrives later costs 2,000 um a ns on top of
  its length, because that skew comes back as hold delay.
- Inside a leaf the flops run along the line from the leaf before to the
  leaf after.
- Spare flops (``spare_*_sdfrbpq_1``) stay out of the leaf groups and are
  put back in strings, as described below.
- Every shift path becomes a bare Q to SCD wire, and delay cells or buffers
  that served only the old order are removed.

We measured the reorder on the tree-stage database of the same Release 1.0
build, at the fast corner with placement parasitics and ``test_mode`` and
``scan_en`` free (shift mode gives the same counts). The database already
holds the tree stage's delay cells, 748 SI pins behind them, so the second
row strips them first. Short paths are counted against zero and against the
tree stage's hold margin of 0.06 ns. The last column is the number of delay
cells that the tree stage's endpoint padding (three rounds) puts in.

.. list-table::
   :header-rows: 1

   * - order
     - leaf changes
     - SI short of hold
     - SI within 0.06 ns
     - scan wire
     - delay cells
   * - as built, with the tree stage's delay cells
     - 5,391
     - 0
     - 2
     - 242.1 mm
     -
   * - as stitched, shift paths bare
     - 5,391
     - 471
     - 685
     - 242.1 mm
     - 1,066
   * - by leaf, placement only
     - 1,882
     - 185
     - 265
     - 233.0 mm
     -
   * - by leaf, 2,000 um a ns
     - 1,882
     - 29
     - 72
     - 248.8 mm
     - 99

The 1,882 leaf changes were the least possible, one fewer than the leaves of
each chain, since no leaf was visited twice. The reordered database passes the
chain check of the floorplan script, and its netlist passes the scan shift
simulation with chains of 1,274 to 1,277 and 143 flops.

The late change's ECO reroutes the Q net of each spare flop that it takes.
The ECO mapping does not take a flop whose scan net is longer than the antenna
reach of the scan input at its far end, which is 174 um for
``sg13g2_sdfrbpq_1``. In the lanes' regions some free taps drive only spare
flops a group apart, and grouped by leaf these spares drove one another
across that gap. The spare flops are therefore put back after the tour:

- Links from a spare to a flop after the first, or to another spare, are
  taken shortest first.
- A spare takes at most two links and a flop at most one. Each string of
  spares ends on one flop, and no string closes on itself.
- Each string goes just ahead of its flop, so the last spare of the string
  drives that flop's SCD.
- A spare that begins or ends a chain keeps its place.

A first form put each spare just ahead of its nearest flop. On database B
below it left 40 spares past the reach, 35 of them on chain 6 near the east
edge. There chain 6 has no flop within 174 um of them apart from other
spares, which lie a few tens of um apart, so the spares were strung.

We measured this on two tree-stage databases of the Release 1.1 placement,
each reordered by its own stage run and then again here. The stage of
database A grouped spares by leaf like any flop. The stage of database B ran
the first form. Hold is counted as above. A spare net is the Manhattan
distance between the cell origins of a spare and the flop after it, over the
508 spares that do not end a chain.

.. list-table::
   :header-rows: 1

   * - database and order
     - leaf changes
     - SI short of hold
     - SI within 0.06 ns
     - scan wire
     - spare nets over 174 um
     - median spare net
   * - A, as built by its stage
     - 1,597
     - 0
     - 0
     - 273.2 mm
     - 49
     - 55.2 um
   * - A, spares in the leaf groups
     - 1,597
     - 0
     - 5
     - 273.6 mm
     - 50
     - 55.8 um
   * - A, spares in strings
     - 2,093
     - 0
     - 13
     - 255.6 mm
     - 4
     - 16.6 um
   * - B, as built by its stage (first form)
     - 2,270
     - 0
     - 0
     - 279.6 mm
     - 40
     - 17.2 um
   * - B, spares in the leaf groups
     - 1,597
     - 0
     - 10
     - 274.3 mm
     - 57
     - 56.8 um
   * - B, spares in strings
     - 2,091
     - 5
     - 24
     - 255.0 mm
     - 4
     - 16.6 um

On database A the 374 strings add 496 leaf changes and no SI pin short of
hold. On database B they leave 5 SI pins on spare shift paths up to 0.060 ns
short of hold at fast. Spare links do not weigh clock arrival, because the
scan nets must stay short and the stage's hold repair follows the reorder.
The same four spares stay past the reach on both databases:

- ``spare_16`` and ``spare_26`` begin chains 3 and 6, at 261.4 um and
  174.9 um from the next flop on database A. No other flop of chain 6 lies
  nearer to ``spare_26``.
- ``spare_17`` lies 179.8 um from the nearest flop of chain 3 other than
  ``spare_16``.
- ``spare_449`` is left at 179.8 um by the shortest-first rule.

The first three can only be fixed by the stitch. Both databases reordered
with strings pass the chain check of the floorplan script, and the netlist of
database A passes the scan shift simulation with chains of 1,314 and 143
flops.

Spares and the late change
--------------------------

- Spare groups (NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, INV, BUF and a scan
  flop) are placed after global placement so that every point of every row,
  channels included, lies within 100 um of two groups. That takes 514
  groups on the regrown outline, about 84,000 um2 of cells, where one group
  in reach took 252. After the late change, every row point must still lie
  within 100 um of a group with no cell in use, and the ECO takes a cell
  whose group's loss breaks that only when no other cell lies within
  200 um of the same cost.
  Gate inputs are tied. The spare flop has only D tied: its clock is its
  region's clock before the tree is built, its reset is the core's
  synchronized reset, and it is on a scan chain. A change then rewires D and
  Q alone.
- The late change, the sticky ``OVERFLOW`` flag in ``STATUS`` bit 1, is a
  patch to copies of the frozen RTL and testbench, kept in ``eco/`` and
  applied by ``make eco-rtl``. It takes a few gates and four spare flops on
  ``clk`` (the add's terms of the detect) beside each accumulator pair, one
  spare flop for each lane's stage and one for its relay, two more for the
  flag and the clear strobe's first cycle (as in every event flag), and a
  few gates beside the status read mux, and keeps every base layer as
  frozen. Its own sign-off configuration holds the patched RTL to the same
  limits and the post-ECO layout to the frozen database.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - frame
     - 2,048 cycles = 17.07 us, 58,600 frames/s
   * - drain
     - 512 beats plus about 10 cycles, starting about 40 cycles into the
       next frame, so up to about 1,490 cycles of ``m_wave_tready`` low are
       absorbed without delaying frames
   * - frame-state input
     - 2.9 ns outside, 5.18 ns inside to the first register
   * - waveform output
     - 4.2 ns outside, 3.88 ns from the output register
   * - AXI4-Lite
     - 7.5 ns outside, 8.67 ns inside
   * - SRAM read to register
     - about 0.7 ns of wire and skew at slow with OCV
   * - accumulate loop
     - about 4 ns including wires, in 8.08 ns
   * - clock skew at port registers
     - 3% of the period or 500 ps of the mean (with macros)

The frame is 8.333 ns x 2,048 = 17.07 us. An inside budget is the period
less the outside budget and the setup uncertainty (for AXI4-Lite
16.666 - 7.5 - 0.5 = 8.67 ns); the register's own clock-to-output or setup
comes out of it.

Every input is taken as driven by an ``sg13g2_buf_4`` and every output as
loaded with 10 fF, one ``sg13g2_buf_4`` input and about 40 um of wire, so the
chip places its first buffer within about 40 um of each output. The test
ports (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``) have 2.0 ns
outside on their clock in both modes. Both resets are held high through
scan shift.

RTL freeze
----------

The RTL was frozen at commit ``cc8448e``, and the first routed layout, the
first whole sign-off run and the second layout were built from it. From then
on an RTL change needs a reason from a report, a review row or a failing
test. The late change of the status register goes in as a metal-only ECO on
the spare cells, with its RTL as a patch, so that the frozen RTL still
rebuilds the frozen database.

Two changes have landed after the freeze, and the RTL is frozen again at
commit ``cf24fd7``. The sequencer's channel stage (section Frame walk) is
the first. Its reason is the second layout's setup miss of 3.383 ns from the
bank select to the post registers, across the bank stack, and its review
is in the design review notes (section Sequencer word stage).

The lane is the second, and its reason is size. On the second
layout ``check_area`` measured 54.3% utilization against the specification's
52%, and its netlist held 79,249 logic cells against the specification's
ceiling of 64,000, about 32,500 of them in each lane. The new lane gives the
same outputs in the same cycles (``acc_bin`` at stage 25, ``acc_p`` and
``acc_pd`` at stage 27) with 25,376 cells against 32,533:

- Products are reduced column by column in Dadda trees that hold only the
  grid bits that can be set, where the frozen lane reduced whole 51-bit rows.
- The three squares share one tree, each pair of offset bits entered once,
  and the three velocity products share another.
- The square root starts a stage earlier, with two non-restoring steps in
  series up to stage 8 and restoring radix-4 digits from stage 9.
- Where only the high bits of a product are used, the carry out of the low
  bits is registered in place of the low bits.
- Every pipeline register keeps its own name through synthesis, so the
  sign-off configuration lists no retimed register.

The new lane passes every run of the testbench. A lane-level Verilator run,
which is not kept in the repository, also compared it bit for bit with the
reference model on the 2,028 lane vectors of the case file and on 167,000
random posts, and with the frozen lane on the same inputs.

At 64,880 logic cells in synthesis the block is still 880 cells (1.4%) over
the ceiling. The utilization of a layout built from the new lane has not
been measured yet.
