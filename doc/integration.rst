Westerly-TRS integration notes
==============================

These notes are for the chip team that places ``westerly_trs`` in the test
set ASIC. The ports and registers are in the interface note.

Clocks
------

- ``axil_clk`` must be divided by two from the source of ``clk`` and rise
  with every second ``clk`` edge. The block times the two domains against
  each other as synchronous paths and has no synchronizers between them, so
  a free-running or phase-shifted ``axil_clk`` is not supported.
- Both clocks must run during either reset, because the resets are
  synchronized and asserted on a clock edge.
- In scan shift both clocks run at 25 MHz with ``test_mode`` and ``scan_en``
  high.

Resets
------

- ``rst_n`` must be low for at least 4 ``clk`` cycles and ``axil_rst_n`` for
  at least 4 ``axil_clk`` cycles. Either may be asserted alone.
- After ``rst_n`` the block clears its accumulators for about 520 cycles
  before ``s_frame_tready`` rises. Software can poll ``STATUS.INIT_DONE``.

Port timing
-----------

The block is signed off with these outside budgets, counted from the mean
clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
   * - frame state
     - ``clk``
     - 2.9 ns
   * - map stream
     - ``clk``
     - 3.3 ns
   * - waveform
     - ``clk``
     - 4.2 ns
   * - AXI4-Lite
     - ``axil_clk``
     - 7.5 ns

Every output and every data and valid input is registered next to its pin.
The ready inputs ``m_wave_tready``, ``s_axil_bready`` and ``s_axil_rready``
reach a load enable through a few gates.

Physical
--------

- The block is a 3:2 rectangle with its long edges west and east. The
  AXI4-Lite, frame-state, clock, reset and map-stream pins are on the west
  edge, the waveform pins on the east edge and the test pins on the south
  edge.
- A 300 x 300 um keep-out at the southeast corner is left free for the
  chip's process monitor. The LEF carries it as an obstruction on every
  layer up to TopMetal1.
- Signals use Metal1 to TopMetal1. TopMetal2 belongs to chip power: the
  block's only TopMetal2 shapes are its supply taps, five for VDD and five
  for VSS, three on the north edge and two on the south edge. Chip straps
  must land on every tap and keep the kit's TM2.bR spacing (5 um beside a
  line wider than 5 um over more than 50 um) to the taps of the other net.
  Each tap is 20 um wide and 10 um from its neighbour of the other net.

.. list-table:: TopMetal2 taps (um, block coordinates)
   :header-rows: 1

   * - net
     - edge
     - x from
     - x to
     - y from
     - y to
   * - VDD
     - north
     - 298
     - 318
     - 2,879
     - 2,910
   * - VSS
     - north
     - 328
     - 348
     - 2,879
     - 2,910
   * - VDD
     - north
     - 945
     - 965
     - 2,879
     - 2,910
   * - VSS
     - north
     - 975
     - 995
     - 2,879
     - 2,910
   * - VDD
     - north
     - 1,592
     - 1,612
     - 2,879
     - 2,910
   * - VSS
     - north
     - 1,622
     - 1,642
     - 2,879
     - 2,910
   * - VDD
     - south
     - 363
     - 383
     - 0
     - 47
   * - VSS
     - south
     - 393
     - 413
     - 0
     - 47
   * - VDD
     - south
     - 1,139
     - 1,159
     - 0
     - 47
   * - VSS
     - south
     - 1,169
     - 1,189
     - 0
     - 47

- The GDS carries Activ fill and Metal1 to TopMetal1 fill in the block's top
  cell (datatype 22), outside the keep-out. The LEF and the database carry
  none. TopMetal2 density is the chip's to meet with its power straps,
  because the block draws no TopMetal2 fill. Sign-off runs the kit's whole
  density deck, so its TopMetal2 density rule (TM2.c) stays open at block
  level.
- The keep-out carries the kit's no-fill markers (datatype 23) on Activ,
  GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, so chip-level fill
  stays out of the process monitor's corner.
- The static drop inside the block is held to 1.6% of the supply at the
  workload's power, measured from the taps. The chip's own drop to the taps
  comes on top and must be budgeted by the chip team.

Figures of Release 1.1.1
------------------------

From the release run, one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``0c142b6`` (run record "Release 1.1.1 run"), on
sign-off's parasitics. Release 1.1.1 rebuilt the frozen layout of Release
1.1 byte for byte, so its clock latencies, skew, slews, port arrival,
frozen power and static drop are those of the next section. Only the
metal-only ECO differs, with the mapping of section "Spare cover with short
stacked links" ("Westerly-TRS metal-only ECO"):

- Spares: the ECO takes 158 spare cells from 42 groups (78 of them buffers
  for antenna reach) and leaves every row point within 95.4 um of a free
  group (``check_spares_eco`` passes; 152.4 um in Release 1.1).
- Post-ECO timing: setup +0.105 ns at slow (the frozen path from bank 3's
  ``A_DOUT[16]`` into ``u_seq/dout_q[208]``), hold +0.003 ns at fast, port
  skew 300 ps. The timing models are written from this database.
- Post-ECO power at the workload 118.78 mW (clock group 23.27 mW), static
  drop 0.733% (8.80 mV).
- Open items that integration must know (``signoff/pending``): the
  ``tool:`` rows (TopMetal2 density, the LVS short that the command's
  Magic reading of two minimum-spaced Via1 cuts makes, and on the frozen
  layout mutants) and the clock aims.

Figures of Release 1.1
----------------------

From the release run, one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``8f90a03`` (run record "Release 1.1 run"), on
sign-off's parasitics. Neither the frozen nor the post-ECO layout is
signed off, and the pending rows below apply. The tree is the
specification's own (section "Clock tree"), so the mean latencies at slow are
0.64 ns (``clk``) and 0.53 ns (``axil_clk``) shorter than in Release 1.0,
and the two clocks' means lie closer together.

.. list-table:: Clock insertion delay and skew over register and SRAM clock pins (``make clock-report``, frozen layout of the release run)
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max (ns)
     - skew (ns)
     - worst sink slew (ps)
   * - clk, slow
     - 2.452 / 2.761 / 3.381
     - 0.929
     - 277
   * - clk, typical
     - 1.604 / 1.804 / 2.310
     - 0.706
     - 173
   * - clk, fast
     - 1.019 / 1.139 / 1.512
     - 0.493
     - 113
   * - axil_clk, slow
     - 2.623 / 2.675 / 2.796
     - 0.173
     - 94
   * - axil_clk, typical
     - 1.692 / 1.727 / 1.804
     - 0.112
     - 59
   * - axil_clk, fast
     - 1.055 / 1.079 / 1.125
     - 0.069
     - 39

- Clock arrival at the port registers, as sign-off reads it (mean over
  the port registers; the skew is the farthest one from that mean):
  ``clk`` 2.629 / 1.718 / 1.199 ns at slow / typical / fast with 301 /
  249 / 206 ps of skew, ``axil_clk`` 2.548 / 1.645 / 1.136 ns with 90 / 58
  / 39 ps.
- The worst clock pin slews are on SRAM clock pins that the route ECO
  moved to earlier leaves (bank 1's ``A_CLK`` 277 ps at slow, 173 ps at
  typical) and on 14 ``u_seq`` registers (172 to 202 ps at slow); register
  clock pins read at most 122 ps at typical in sign-off.
- Power at the workload: 118.72 mW on the frozen layout (clock group
  23.26 mW, sequential 48.78 mW, combinational 18.40 mW, macros 28.27 mW,
  leakage 0.03 mW), 118.77 mW post-ECO.
- Static drop: 0.733% (8.79 mV) of 1.2 V at the workload's power on the
  frozen layout, worst in the middle band on VDD; by region
  (``scripts/ir_by_region.py``), VDD / VSS in %: north quad 0.506 / 0.485,
  middle band 0.733 / 0.714, south quad 0.719 / 0.696, bottom strip
  0.619 / 0.640. Post-ECO 0.733% (8.80 mV).
- Spares: 514 groups; every row point within 82.9 um of a free group on
  the frozen layout. The ECO takes 148 spare cells from
  42 groups and leaves a row point 152.4 um from a free group.
- Post-ECO timing: setup +0.105 ns at slow (the frozen path from bank 3's
  ``A_DOUT[16]`` into ``u_seq/dout_q[208]``), hold +0.003 ns at fast, port
  skew 300 ps. The timing models are written from this
  database.
- Open items that integration must know (``signoff/pending``): the
  ``tool:`` rows (TopMetal2 density, the LVS short that the command's
  Magic reading of two minimum-spaced Via1 cuts makes, and on the frozen
  layout mutants), the clock aims, and the spare coverage after the ECO.
- The overflow flag sets three ``clk`` edges after the add that overflows
  (interface note, section "Overflow flag").

Figures of Release 1.0
----------------------

From the release run, one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``5b53006`` (run record "Release 1.0 run"), on
sign-off's parasitics. Neither the frozen nor the post-ECO layout is
signed off, and the pending rows below apply.

.. list-table:: Clock insertion delay and skew over register and SRAM clock pins (``make clock-report``, frozen layout of the release run)
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max (ns)
     - skew (ns)
     - worst sink slew (ps)
   * - clk, slow
     - 3.053 / 3.400 / 4.279
     - 1.227
     - 109
   * - clk, typical
     - 1.977 / 2.223 / 2.858
     - 0.881
     - 77
   * - clk, fast
     - 1.238 / 1.407 / 1.850
     - 0.612
     - 58
   * - axil_clk, slow
     - 3.124 / 3.204 / 3.294
     - 0.170
     - 41
   * - axil_clk, typical
     - 1.957 / 2.017 / 2.078
     - 0.122
     - 27
   * - axil_clk, fast
     - 1.202 / 1.243 / 1.281
     - 0.079
     - 19

- Power at the workload: 162.9 mW, frozen and post-ECO.
- Static drop: 1.006% (12.07 mV) of 1.2 V at the workload's power, frozen
  and post-ECO, worst in the middle band and the south quad on VDD; by
  region on the frozen layout (``scripts/ir_by_region.py``), VDD / VSS in
  %: north quad 0.708 / 0.723, middle band 1.006 / 0.981, south quad
  1.006 / 0.988, bottom strip 0.859 / 0.900.
- Spares: 252 groups; every row point within 89.8 um of a free group on the
  frozen layout. The ECO takes 146 spare cells from 48 groups and leaves a
  row point 376.1 um from a free group.
- Post-ECO timing: setup +0.005 ns at slow (a frozen carry path of lane 1
  set 1, slowed by the coupling of a new ECO wire), hold +0.024 ns at fast,
  port skew 376 ps. The timing models are written from this database.
- Open items that integration must know (``signoff/pending``): on both
  layouts only the ``tool:`` rows (TopMetal2 density, and on the frozen
  layout mutants), and the spare coverage after the ECO.
- The overflow flag sets three ``clk`` edges after the add that overflows
  (interface note, section "Overflow flag").

Hand-off views
--------------

``make handoff`` builds these from the post-ECO database and its sign-off
run, under ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``westerly_trs.gds``
     - with fill and the keep-out's no-fill markers, SRAM layouts merged
   * - abstract
     - ``westerly_trs.lef``
     - pins, the ten TopMetal2 taps as supply pins, one obstruction over
       the block on Metal1 to TopMetal1 (the keep-out included), TopMetal2
       open
   * - timing models
     - ``westerly_trs_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one session a corner, func mode, with sign-off's parasitics and
       that corner's func SDC
   * - netlist
     - ``westerly_trs.v``
     - final, with scan, spares and fill-free cells
   * - parasitics
     - ``westerly_trs_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction at each corner
   * - constraints
     - ``westerly_trs_MODE_CORNER.sdc`` for ``func`` and ``shift`` at
       ``slow``, ``typ`` and ``fast``
     - plain SDC, test pins held by case analysis; port budgets counted
       from the register that sign-off timed at that corner

Each SDC counts the port budgets from the register whose clock arrival is
nearest the mean (``-reference_pin``). Sign-off picks it at each corner on
its own extraction, and the pick differs between corners, so the hand-off
has an SDC for each mode and corner, each written on sign-off's SPEF of
that corner read before the SDC. ``make handoff`` then compares the
reference pins of each file with sign-off's constraints as read at that
mode and corner and fails on any difference (``reference_pins.txt``). On
the Release 1.1.1 post-ECO database all twelve pairs of mode, corner and
clock agree, and the registers lie within 1.5 ps of the mean; the SDC that
``make handoff`` at ``0c142b6`` wrote counted the ``clk`` budgets from a
register 26 to 34 ps before the mean at every corner (run record
"Hand-off reference registers"). The timing models do not depend on the
reference register: they were equal byte for byte before and after.

The timing models assume the port budgets above and outputs loaded with
10 fF. They are written from the corner's func SDC without its driving cells
(``views_func_CORNER.sdc`` beside them), because write_timing_model adds the clock
port's driving cell to every arc. Built from the post-ECO fourth layout
(817b547) with the SDC's ``sg13g2_buf_4`` drivers, the fast model's arcs on
``clk`` were 52 to 54 ps further apart (a hold constraint of -0.271 ns
against -0.219 ns without them), which would hide hold misses at the top. The chip's own clock and input drivers
are timed at the top.
