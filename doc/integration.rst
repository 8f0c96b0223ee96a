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
- The GDS carries Activ fill and Metal1 to TopMetal1 fill in the block's top
  cell (datatype 22), outside the keep-out. The LEF and the database carry
  none. TopMetal2 density is the chip's to meet with its power straps,
  because the block draws no TopMetal2 fill.
- The static drop inside the block is held to 1.6% of the supply at the
  workload's power, measured from the taps. The chip's own drop to the taps
  comes on top and must be budgeted by the chip team.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, Liberty for each corner, the netlist,
SPEF and SDC of the final layout under ``build/handoff``.
