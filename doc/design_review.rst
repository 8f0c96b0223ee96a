Westerly-TRS design review
==========================

The plan was reviewed before design work, against the requirements only, by
working concrete cases through it. Each row is a fault that was shown with a
failing case, the fix now in the specification, and the test or run that
covers it. Runs named ``test=...`` are runs of the top-level testbench
(the verification note lists them); ``model`` names a test of the reference
model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The bin index mixed units: (R - R0) >> 4 with R in 1/16 bin and R0 in
       bins put a post at 1,000 m with R0 = 800 bins into bin 750, not 0.
     - high
     - b = (R >> 4) - R0, window test on b
     - model window test; ``test=window`` (posts on bins -1, 0, 511, 512
       with R0 far from zero)
   * - R2
     - A registered ready input lost one beat and repeated another at every
       stall (m_wave_tready low in cycles 5 to 9 lost beat 5 and sent beat 6
       twice); on AXI4-Lite R and B a response was lost.
     - high
     - ready inputs drive the output register's load enable or FIFO pop
     - ``test=stalls`` (random stalls on every stream and on R and B, every
       beat checked once and in order)
   * - R3
     - The map scroll raced the sequencer: a row opened just ahead of the
       walk was read while invalid, and a row landing far ahead mixed two
       tile versions in one frame.
     - high
     - a slot opens only after the walk has read it or between frames; rows
       and the origin step take effect at the next frame start; row-valid
       bits latched at frame start
     - ``test=scroll`` and ``test=workload`` (full scroll rate, every frame
       checked), ``test=rows`` (loads in every phase against the walk)
   * - R4
     - Both nets' TopMetal1 straps crossed the other net's TopMetal1
       collector under the taps, a VDD to VSS short.
     - high
     - collectors on TopMetal1, the other net's straps pass under on Metal5
       bridges
     - sign-off routing (no shorts) and LVS, both passed on the first routed
       layout (runs record of the first sign-off)
   * - R5
     - Area was undercounted (0.70 mm² against about 0.9 mm² from the flop
       count), and lane 1 with the AXI4-Lite block filled the bottom strip to
       76 to 95%.
     - high
     - core about 1,580 x 2,370 um with a 375 um bottom strip; outline
       recomputed from the measured area; lane 1 split if the strip passes
       60%
     - cell count per unit at first synthesis and utilization by region at
       placement (runs record, floorplan check in CI)
   * - R6
     - One Newton step from a constant seed gave w = 0.5 for 0.667 at
       h = 200 m, R = 300 m, and zero beyond 2h.
     - medium
     - 32-entry seed table and one Newton step, w = min(y, 1),
       1/R = inv_h x y
     - model accuracy test over altitudes and off-nadir ranges; lane vectors
       in the testbench
   * - R7
     - A core reset after beat 19, or a 31- or 33-beat row, shifted every
       later row or validated words with power-up contents.
     - medium
     - commit only on tlast at beat 31; early or missing tlast discards the
       row and sets ``ROW_ERROR``
     - ``test=rows`` (short, long and reset-interrupted rows)
   * - R8
     - An AXI4-Lite reset 1 ns before the core's frame-start edge cleared
       configuration flops across that edge, untimed.
     - medium
     - every functional flop takes its domain's synchronously asserted reset
     - ``test=reset_axil``, ``test=reset_min``; crossings check
   * - R9
     - Straps above the keep-out, fed from the north only over 1,985 um,
       dropped about 1.2%, three times the plan.
     - medium
     - TopMetal1 bar along the top of the keep-out, tied to the south
       collector
     - sign-off IR check with the taps as the only sources: 1.09% on the
       first routed layout; per-region drop in the power grid notes
   * - R10
     - A tied-off spare flop needed a clock on a full leaf (fanout 9 against
       8), a reset on a full net, and sat on no chain.
     - medium
     - spare flop is a scan flop with clock, reset and chain connected
       before the tree, only D tied
     - ECO trial on the routed database; electrical and scan checks after
       the ECO
   * - R11
     - A one-cycle core event launched on an odd core edge was never seen by
       axil_clk.
     - medium
     - only levels cross; event flags are sticky on clk
     - ``test=status`` (events on both core-cycle phases)
   * - R12
     - At ``LANES`` = 3 the frame stayed 2,048 cycles because the sequencer
       still read one word a cycle.
     - medium
     - 1.5 words a cycle through a carry register, 1,366 cycles
     - synthesis at ``LANES`` = 3 (runs record); model frame walk at three
       lanes
   * - R13
     - Waiting P and Pd flops, 222 tie cells a macro and hold cells filled
       the 80 um quad channel to about 78% with halos.
     - medium
     - bin two cycles ahead of P and Pd; ties shared eight pins each;
       100 um channels
     - channel utilization and global-route overflow at placement
   * - R14
     - The drain margin (3/4 of a frame) and the AXI4-Lite inside budget
       (8.9 ns) were overstated.
     - medium
     - 0.73 of a frame and 8.67 ns
     - ``test=drain`` (ready low for 0.73 of a frame, frame time still 2,048
       cycles)

Second review
-------------

A second pass worked the map scroll, status and reset rules through cycle by
cycle. Every case held against the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With frames back to back and rows read in slot order, slot 63 became
       the oldest and could only open after the frame had read it, but the
       next frame started in the very next cycle, so scrolling stopped for
       good.
     - high
     - each frame's walk starts at the fill slot (the oldest), so it is read
       in the frame's first 32 cycles and can open after that
     - ``test=scroll``, ``test=workload``; model scroll test
   * - S2
     - A row opened and left unfinished across a frame start (or ended by an
       early tlast) kept its old valid bit, so the next frame read a mix of
       new and old posts at the old row's position.
     - high
     - opening clears the slot's valid bit before any write; commit sets
       it; a frame starting in between, or on the edge of the open, omits
       the row
     - ``test=rows``, ``test=scroll``; model map-rule tests
   * - S3
     - The two-cycle clear strobe cleared a flag again on its second core
       edge, so an event in the first cycle of the clear was lost.
     - medium
     - a one-cycle clear from the strobe's first core cycle, set wins over
       clear, for every event flag including the later overflow flag
     - ``test=status`` (event on the clear edge and one cycle after)
   * - S4
     - Asynchronously reset flops fed the crossing flops, so one domain's
       reset changed their D inside the other domain's setup window.
     - medium
     - every functional flop of a domain takes the synchronously asserted
       reset; its latency is in the minimum reset length
     - ``test=reset_core``, ``test=reset_axil``, ``test=reset_min``
   * - S5
     - The spare flop for the late overflow flag had the asynchronously
       asserted reset, so a core reset could change it inside an axil_clk
       setup window.
     - medium
     - spare flops take the core's synchronously asserted reset
     - spare insertion script (reset net of every spare flop); post-ECO
       crossings check
