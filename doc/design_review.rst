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

Layout review
-------------

The filled GDS was worked through for what chip integration adds to it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The block's fill keeps out of the 300 x 300 um keep-out, but the GDS
       has nothing there that stops chip-level fill, so fill of the chip can
       be drawn over the process monitor.
     - medium
     - the fill script draws the kit's no-fill markers (datatype 23) over
       the keep-out on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
       TopMetal2
     - ``scripts/check_keepout.py`` in ``make signoff`` (no mask shape
       inside, markers on all nine layers) and its test

Sequencer word stage
--------------------

The second routed layout showed that the sequencer's post stage could not
close in one cycle. The change that followed adds a pipeline stage, so it
goes to the same review. W1 is the case that led to it. We then worked the
changed sequencer through the cases W2 to W10 and found no fault.

Besides the testbench, two checks of our own were run and are not kept in
the repository:

- A comparison simulation (Verilator 5.046) drives the changed and the frozen
  sequencer with the same random inputs for 60,000 cycles at each of
  ``LANES`` = 1, 2 and 3. Configuration, row and frame inputs change every
  cycle, frames are held back or run back to back, the bank model writes a
  random word on half of the idle bank cycles, and 14 to 18 core resets
  fall in mid-frame. Every post output of the changed sequencer must equal
  the frozen one's of the cycle before, and every other output must be
  equal in the same cycle. Two mutants of the changed RTL (a swapped channel
  decode, and ``cfg_tile_x0`` in place of ``walk_x0``) fail on their first
  post.
- A cone trace on a generic Yosys synthesis of ``trs_map_seq`` follows
  every ``channel_half`` input back to flops and lists the select flops that
  reach each channel. A mutant in which both channels share one channel's
  picks is reported.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - case
     - severity
     - fix
     - covered by
   * - W1
     - Setup at slow missed by 3.383 ns on 86 endpoints, worst
       ``u_seq/word_bank[0]`` to ``u_seq/post_sigma[15]`` (second layout).
       The DOUT registers of banks 0 and 1 sit in the north map channel and
       those of banks 2 and 3 in the south one, 447 um apart, and one stage
       chose among all four banks. The bank select ran from its register in
       the south quad through a gate in the south channel and a second in
       the north channel to post registers east of the bank stack.
     - high
     - A channel stage. Each map channel registers its bank pair's half
       for each lane beside the banks, with its own one-hot select flops,
       and the post registers take the OR of the two channels. The lanes
       see the same posts one cycle later, with every flag delayed alike.
     - the twelve testbench runs, unchanged, on the changed RTL
       (``test=workload`` at 2,048 cycles a frame, ``test=drain`` absorbing
       1,499 cycles of ready low), and setup at slow on the next routed
       layout
   * - W2
     - Latency and frame length. No fault found. ``post_first`` comes on
       the fifth edge after the start edge. Issue, valid, new-row, first
       and last all pass the new stage together, and the walk and its end
       test are untouched. Back-to-back frames measured 4,096, 2,048 and
       1,366 cycles apart at one, two and three lanes, and the flags
       matched the frozen sequencer's, one cycle later, through held frames
       and sets that were not free.
     - none
     - none needed
     - comparison simulation; ``test=workload`` (2,048 cycles a frame),
       ``test=stalls``
   * - W3
     - Frame copies on the token. No fault found. ``walk_x0``,
       ``walk_spacing`` and ``walk_set`` are copied on edge 5 and can only
       change on the next start, at least 1,366 edges later. The row-origin
       product is whole after edge 3 and its carry-save sum stays constant
       after that, so ``y_sum + y_carry`` read on edge 5 is the same value
       as on edge 4.
     - none
     - none needed
     - comparison simulation with the configuration changing every cycle
       (the ``walk_x0`` mutant fails)
   * - W4
     - Lane frame constants and ``frame_take``. No fault found. The lanes
       copy ``frame_const`` in the cycle of ``post_first``, which is also
       the cycle of ``frame_take``, and the holding register cannot load
       before then because ``s_frame_tready`` stays low while a beat is held
       and not taken. ``s_frame_tready`` now rises one edge later in the
       frame, a time that the interface note leaves free, and the next beat
       is needed only by the next start.
     - none
     - none needed
     - ``test=workload``, ``test=stalls``, ``test=wrap``
   * - W5
     - Readout ``frame_done`` and the drain margin. No fault found. The
       last post reaches the accumulators, and ``frame_done`` the readout,
       one edge later, so the ready-low time absorbed from the first output
       beat fell from 1,500 cycles (frozen sequencer) to 1,499 (changed),
       9 cycles above the 1,490 that the interface note gives.
     - none
     - none needed
     - ``test=drain`` on both sequencers
   * - W6
     - Map scroll against data in flight. No fault found. The added stage
       lies behind the DOUT registers, so a bank write cannot reach the
       data of a read already made. The DMA writes a bank only when
       ``seq_rd_en`` is low for it, and the macro leaves DOUT unchanged on a
       write with REN low, which the high half at one and three lanes
       relies on one cycle after its read. ``slot_free`` is still set from
       the walk stage, so slots open on the same edge as before, and no
       ordering rule of the interface note changes.
     - none
     - none needed
     - comparison simulation with writes on idle bank cycles;
       ``test=scroll``, ``test=rows``, ``test=workload``
   * - W7
     - Reset of each domain alone in mid-frame. No fault found.
       ``channel_issue``, ``channel_first`` and ``channel_last`` take the
       core reset. ``word_pick``, ``channel_half``, ``channel_valid`` and
       ``channel_new_row`` do not, but they reload every cycle, and
       ``post_issue`` and ``post_valid`` stay low until a new frame's posts
       arrive, which is after the clear sweep of about 520 cycles. The
       copies on the token come from the latched ``walk_*`` registers, so an
       AXI4-Lite reset in mid-frame does not reach them. A core reset in the
       five edges between a start and ``post_first`` drops the held beat,
       as in the frozen design.
     - none
     - none needed
     - comparison simulation with core resets in mid-frame;
       ``test=reset_core``, ``test=reset_axil``, ``test=reset_min``
   * - W8
     - Scan and merged selects. No fault found. The new registers are plain
       ``clk`` flops and are swapped and stitched like the rest. The two
       channels' ``word_pick`` flops decode different bank pairs, so they
       are different functions and cannot be merged. At ``LANES`` = 2
       synthesis keeps 4 of the 16 (lane 0 takes only low halves and lane 1
       only high halves of the same word, so each channel keeps one flop a
       bank), and at one and three lanes 8 and 24. In every case each select
       flop reaches one channel only.
     - none
     - none needed
     - cone trace at one, two and three lanes (the shared-select mutant is
       reported); scan shift simulation of the final netlist
   * - W9
     - ``LANES`` = 1 and 3. No fault found. The decode, the channel select
       and the post OR loop over the lanes with no lane-specific case, and
       the half read one cycle earlier is chosen from the held DOUT as
       before.
     - none
     - none needed
     - comparison simulation at one and three lanes (59,851 and 179,488
       posts, no mismatch)
   * - W10
     - Timing of the new paths. No fault found on paper. ``mem_bank`` to
       ``word_pick`` is one decode gate on a net that reaches both channels
       and ends there. ``dout_q`` to ``channel_half`` stays in one channel,
       but DOUT bits i and i+32 are 414.5 um apart on the bank edge, so each
       bit gathers over about 415 um before its AND-OR. ``channel_half`` to
       the post registers is one OR gate over at most about 780 um to the
       east mouth and 225 um to the middle band. Each path has one gate
       level and about 1.2 mm of wire at most, against about 7.3 ns of the
       8.08 ns budget once clock-to-output and setup are taken, where W1
       crossed the stack through two gates with a select fanning out over
       both channels.
     - none
     - none needed
     - setup at slow on the next routed layout (not yet run)

Fourth layout floorplan
-----------------------

The fourth layout moved lane 1's quad 100 um south, stacked the banks from
the middle band's north edge and set a quad's two sets 60 um apart
(floorplan notes, Regions). The change was worked through on its placed
database and on a variant without the corridor, with the project's floorplan,
area and spare checks, row and grid queries and placement timing at slow with
ideal clocks. F1 to F3 are faults. F1 lay in the floorplan check itself and
was older than the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The facing-pin-edge rule of the floorplan check holds every macro to
       the smaller of the two channels (60 um), so a quad channel is never
       checked to its 100 um. On a copy of the fourth layout's placement with
       lane 1's set 0 D macro 40 um higher (a 60 um quad channel) the macros
       part passes. With bank 3 10 um higher (a 50 um map channel) it fails
       and names banks 2 and 3.
     - medium
     - the depth follows the macro, ``QUAD_CHANNEL`` for the accumulator
       macros and ``MAP_CHANNEL`` for the banks
     - the floorplan check's test with lane 1's set 0 D macro 40 um higher,
       which passed before the fix
   * - F2
     - Lane 0's corridor leads nowhere. Its rows (x 950.4 to 989.8 um) end
       at bank 0's top halo at 2,340 um, because bank 0 spans x 254.5 to
       1,039.0 um, and at the core's north edge at the other end. No net
       between the middle band and the bottom strip can use it. It still
       takes 20 um from each strip beside lane 0's quad, and 636 cells were
       placed in it, 34 of them from the frame-state block. Among those are
       the decode gates of ``frame_beat[96]`` to ``[102]`` at (984, 2355),
       950 um from their input buffers at x 30. On the fourth layout's
       placement the worst frame-state input has 2.368 ns of setup slack
       at slow with ideal clocks, against 4.072 ns on the variant with the
       band change alone.
     - low
     - none in the fourth layout, whose frame-state inputs keep 2.4 ns at
       placement. A later floorplan gives the gap to lane 1's quad only.
     - frame-state input slack at slow on the next placement and routed
       layout
   * - F3
     - The floorplan notes (Regions) and the fourth layout's record give
       about 95 um of rows under bank 3. Bank 3 ends at 1,434.64 um and the
       south quad at 1,330.00 um (die y), which leaves 104.64 um between the
       macros, 84.64 um between the halos and 21 rows (1,341.9 to
       1,421.3 um, 79.4 um). The 0.18 mm² of added rows is right, from
       1.031 to 1.207 mm².
     - low
     - the floorplan notes and the run record now give 21 rows (79.4 um)
     - row query on the fourth layout's placed database
   * - F4
     - Pin spans against regions. No fault found. The spans come out at
       die y 2,360 to 2,860 um (frame state), 2,310 to 2,350 (clocks),
       1,380 to 2,290 (map stream), 50 to 1,310 (AXI4-Lite) and 1,540 to
       2,130 on the east edge (waveform). The AXI4-Lite block has 632 cells
       in the bottom strip and 146 in the west strip of the south quad.
       Setup slack at slow on the fourth layout's placement with ideal
       clocks is 3.388 ns for the map stream (3.799 with the band change
       alone), 2.378 ns for the waveform (2.435), and 7.038 and 7.137 ns
       for AXI4-Lite in and out. The worst waveform path is from the
       ``m_wave_tvalid`` flop at (1423, 1440), 1,202 um from its pin, in
       both placements.
     - none
     - none needed
     - floorplan check, pins part; port paths at slow on the routed layout
   * - F5
     - Power grid against the moved macros. No fault found. The VDD Metal5
       straps are centred at 32.13 + 37.8k um. Every bank's 68 VDD! stripes
       (38.825 um at the pin edge) and every accumulator's 40 (47.045 um)
       get one Via4 each. The smallest margin is at bank 3, whose strap
       (1,619.13 to 1,620.33 um) lies 5.65 um inside the band's end. Each
       bank has 340 VSS vias. The corridors' Metal1 rails run 60 um from
       macro to macro while the halos are lifted, so each holds a strap of
       each net (VSS at x 955.66, VDD at x 980.66), and none of the 733 VDD
       and 734 VSS rails lacks a Via1 stack. The collectors, taps and
       keep-out bar are drawn from the die and the keep-out alone. The
       lowest macro (lane 1's D macros, at 790.46 um) is 457 um above the
       bar.
     - none
     - none needed
     - grid and IR checks of sign-off on the fourth layout
   * - F6
     - Channels and decap. No fault found. The area check on the fourth
       layout's placement finds exactly six channels: two of 60 um between
       the bank pairs and four of 100 um in the quads. A corridor lies
       between macros side by side, and the rows under bank 3 face the
       backs of bank 3 and lane 1's P macros, so neither counts as a
       channel, and decap may go there. Decap in the channels was not
       checked here, because no database of this change after the decap
       step was read.
     - none
     - none needed
     - area check on the routed fourth layout (decap count per channel)
   * - F7
     - Banks 1 and 2 back to back. No fault found. Bank 1 (MX, 1,887.32 to
       2,078.66 um) and bank 2 (R0, 1,685.98 to 1,877.32 um) stand
       10.00 um apart with their backs facing, inside both halos, with no
       row between them. On the third layout they stood 4.64 um apart, and
       its DRC with fill showed only TM2.c. Bank 2's pin edge faces bank 3
       at exactly 60.00 um, so the facing check passes with no margin (F1
       shows that it fails at 50 um).
     - none
     - none needed
     - floorplan check, macros part; DRC of sign-off on the fourth layout
   * - F8
     - Spares in the corridors and the new rows. No fault found. The spare
       check passes with 252 groups and the farthest row point 89.8 um from
       a group (245 groups and 89.8 um with the band change alone). A group
       is 43.2 um long and a corridor row 39.4 um, so the two groups placed
       in corridors (113 and 248) were folded over three or four rows,
       inside the corridor from x 958.1 to 989.8 um. The widest group on the
       placement spans 56.6 um.
     - none
     - none needed
     - spare check on the placed and final databases
   * - F9
     - Sequencer channel stage across the bank stack. No fault found. The
       two map channels' centres are 452.68 um apart, against 447.32 um on
       the third layout. Setup slack at slow on the fourth layout's
       placement with ideal clocks, with the band change alone in
       parentheses: into ``channel_half`` 3.659 ns (3.623), from
       ``channel_half`` to the post registers 5.592 ns (5.617), into
       ``word_pick`` 6.113 ns (6.479), bank DOUT to ``dout_q`` 0.845 to
       0.875 ns (0.836 to 0.872), and posts to lane 0 5.651 ns (6.144) and to
       lane 1 5.719 ns (6.020).
     - none
     - none needed
     - setup at slow on the routed fourth layout
   * - F10
     - Keep-out, utilization by region and drop by region. No fault found.
       The floorplan check passes on the fourth layout's placement: overall
       37.5%, north quad 24.5%, middle band 45.4%, south quad 38.2%,
       bottom strip 33.9%, keep-out clear on six layers. The drop-by-region
       script takes its spans from the same settings. Note that the rows in
       the 10 um gaps between regions (0.014 mm² of the 3.316 mm²) belong to
       no region, and their cells (5,300 um², 38%) count only in the
       overall figures.
     - none
     - none needed
     - floorplan check, area check and drop by region on the fourth layout

Late change: pipelined overflow detect
--------------------------------------

The late change now registers each add's terms, forms the overflow detect
one edge later from ``near_p[31]`` and ``near_d[31]``, and carries it through
a stage and a relay flop on each lane to the flag, so it goes to the same
review. We worked the patched RTL, the interface note's overflow section and
the testbench patch through by hand and with three checks of our own, which
are not kept in the repository:

- A pair simulation (Verilator 5.046) drives both accumulator pairs of one
  lane with the stage, relay and flag. After a clear sweep it sends 200,000
  posts on bins 0 to 2, seven in eight valid and each set in turn, with
  ``p`` and ``pd`` taken from edge values (2^31 - 1, 2^31, 2^32 - 1, 1,
  2^30, 3 x 2^30 and two near 2^31) or random words, and bit 31 of ``p``
  clear as the lane makes it. The flag's input on every edge must equal the
  exact 64-bit overflow of the add written three edges before, and
  ``near_p`` and ``near_d`` must hold that add's sum one edge after it.
- The testbench's ``test=overflow`` and ``test=status`` on the patched RTL,
  and ``test=overflow`` on a copy with a probe on the path's flops and the
  resets.
- Three mutants of the patched RTL under both runs: the relay bypassed (the
  flag sets two edges after the add), set 0 detecting a ``Pd`` overflow
  above 2^31 - 1 only, and the overflow clear registered like the other
  flags' clears.

The detect held in every case. In the pair simulation 82,315 adds
overflowed (43,669 in ``P``, 25,889 above and 25,573 below the ``Pd``
range), 30,898 ``P`` sums passed 2^31 and 46,403 ``Pd`` adds carried out of
bit 31 without overflow, and the bases came 51,046 times from ``near``,
35,980 from ``far`` and 88,187 from the read. No edge and no sum differed.
``near_p`` and ``near_d`` load every cycle and ``added`` follows
``add_valid``, which is low through the clear sweep and has no source but
a post, so the detect always reads the captured add's sum.

The probe shows the path and both resets as the note gives them. A detect
that is high at edge 81,539 is taken by the stage on that edge, by the relay
on the next and by the flag on edge 81,541, the third after the add's write.
The clear acts on the core edge after the ``axil_clk`` edge that takes the
write, set wins over clear, and the clear sweep pins that edge (the
registered-clear mutant fails it). A core reset that starts with the
overflow in the relay loses it. In both core reset tests the read is
accepted on the first or second ``axil_clk`` edge after the release and
returns 0. The AXI4-Lite reset of the run ends on the edge that sets the flag, and
the first read after it returns 1.

Two faults were found, in what the overflow run checks and in what the
note gives it to check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The interface note gives the set edge only against the edge that
       writes a sum, which no port shows, and the overflow run takes any
       latency from the frame beat that explains its clear sweep. With the
       relay bypassed, so that the flag sets two edges after the add,
       ``test=overflow`` and ``test=status`` both pass, and report 2,054
       edges from the frame beat where the patched RTL gives 2,055.
     - medium
     - the interface note gives the set edge from a port event (the frame
       start edge and the post's place in the walk), and the overflow run
       fails unless the located edge equals it
     - ``test=overflow`` and ``test=status`` with the bypassed relay,
       which passed before the fix
   * - O2
     - Each buffer set sees a ``Pd`` overflow in one direction only. Set 0
       takes the two high frames and set 1 the two low ones, so a detect
       that misses a ``Pd`` sum below -2^31 in set 0 passes both runs. Each
       pair's detect is mapped onto spare gates of its own, so such a fault
       can sit in one pair of the post-ECO netlist alone.
     - medium
     - the overflow run adds a low frame in set 0 and a high frame in set 1
       for each lane, and counts ``P``, ``Pd`` high and ``Pd`` low apart in
       each set
     - ``test=overflow`` with the set 0 mutant; the ECO's sign-off bench
       on the post-ECO netlist

Both fixes are in. The interface note gives the set edge from the frame
start (F + floor(q / 2) + 36 for post q at ``LANES`` = 2), the clear sweep
of the overflow run fails unless the edge it finds equals that for each
lane, and the run counts ``P``, ``Pd`` high and ``Pd`` low apart in each
lane and set, with a ``Pd`` low frame in set 0 and a ``Pd`` high frame in
set 1 added for each lane. With the new testbench both mutants above fail
``test=overflow`` and ``test=status`` (the bypassed relay finds 2,054
against 2,055 for lane 0 and 2,060 against 2,061 for lane 1; the set 0
mutant reads 0 after a ``Pd`` low frame in set 0), and the ECO's sign-off
bench, mutants and coverage pass on the patched RTL. The edge formula is
stated and checked at ``LANES`` = 2 only, and the ``Pd`` frames check that
the flag sets, not on which edge.

The following were not checked. The post-ECO netlist was not simulated,
and the mapping, placement, hold and antenna rules of the ECO notes were
read but not worked on a database, since no post-ECO database was opened
here. ``LANES`` = 1 and 3, scan shift and the ECO's sign-off bench were not
run.

Release 1.1 clock tree
----------------------

Release 1.1 builds the clock tree with a stage script of its own, reorders
the scan chains by clock leaf before hold repair, and keeps the route ECO's
clock steps (specification, Clock tree and Test). We worked the committed
structure (``0f31e9e``) through on the Release 1.0 placement, with the tree
stage run alone on one thread and its database read with placement
parasitics at slow and at fast. These checks were run and are not kept in
the repository:

- the committed stage as it stands (run A)
- the same stage with its ``axil_clk`` delay step taking the new buffer from
  its input net (run B), run twice so that the two databases can be compared
- the clock report's procedures on run B's database, from a copy with the
  three changes of C2
- STA's fanout, capacitance and slew checks, arrivals per tap and per SRAM
  clock pin, and a walk of the spare flops' scan nets, on run B's database
  and on the tree-stage trial of the clock tree run record, which has no
  reorder by leaf

Figures are run B's unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Run A stops at the ``axil_clk`` delay step with ``Error:
       cts_stage.tcl, 15 invalid command name "NULL"``. ``insert_buffer``
       makes the name it is given unique with a numeric suffix (a buffer
       asked for as ``review_delay_1`` was made as ``review_delay_131404``),
       so ``findInst`` of the given name returns NULL and the stage writes
       no database.
     - high
     - fixed: the new buffer is taken from the loads of the port buffer's
       net, and no inserted cell is looked up by the name it was asked for
     - ``make cts`` from a clean checkout, with its log in the tree stage's
       run record
   * - C2
     - ``make clock-report`` cannot run, so no aim of the tree is measured
       and ``make signoff`` always lists ``clock_report`` as failed. The
       report stops at ``invalid command name "all_fanout"``, since the
       installed OpenROAD has ``get_fanout`` and ``get_fanin``. With those,
       ``find_timing_paths -corner slow`` fails with STA-0134 because the
       report's one-corner session has no corner of that name, and reading
       a path end's points after pin arrivals have been read crashes the
       tool (signal 11 in ``PathExpanded::expand``). A MISS line does not
       fail the target either.
     - high
     - fixed: port registers found from timing paths to and from the data
       ports, no ``-corner`` in a one-corner session, the crossing pairs'
       clock pins collected before any arrival is read, and ``make
       clock-report`` fails on a MISS line (seen on Release 1.0's final
       database, where it reports five misses)
     - ``make clock-report`` on the tree-stage database at every corner, and
       once on a database with one tap delayed past the skew aim, where it
       must fail
   * - C3
     - ``clock_core_tile_9`` (``sg13g2_buf_8``) drives 11 tap stages, the
       readout gate, its eight entry gates, a copy of lane 0's gate and the
       tile's free-sink buffer. STA reports fanout 11 against the kit's 8.
       No step of the stage counts tap stages a tile, and the route ECO's
       ``split_clock_fanout`` copies the tile buffer only after detailed
       routing, outside the tap balance and without the non-default rule.
     - medium
     - fixed: a tile's tap stages are grouped by eight, each group with a
       tile buffer of its own on the same branch net, which keeps the stage
       count. The stage does not yet stop on a clock net over
       ``CTS_LEAF_FANOUT``.
     - fanout check at the tree stage, and the route ECO's count of tree
       buffer copies for fanout (FLW-0983), which must be 0
   * - C4
     - The post-tree hook hangs each SRAM clock pin on the capture leaf with
       the most room, whatever its arrival. Ten of the twelve read clock
       pins arrive 0.017 to 0.132 ns after their earliest DOUT capture flop
       at slow, where the specification's rule (Memories) is that the macro
       clock pin is not clocked later than its capture flops. Lane 1 set 0's
       P macro ``B_CLK`` lies 481 um from its leaf buffer and reads 2.810 ns
       and 152 ps of slew, while its earliest capture flop reads 2.678 ns.
       The route ECO moves a read clock only for a gain of 0.15 ns, and its
       slow-sink step skips macros, so both stay.
     - medium
     - in part: a pin more than 100 um from its leaf buffer now hangs on a
       copy of that buffer placed at the pin. The leaf is still chosen by
       room, not by arrival, and no report compares a read clock with its
       earliest capture flop.
     - a clock report line for each SRAM read clock (arrival against the
       earliest capture flop, and slew) at slow, and setup at slow on the
       DOUT paths
   * - C5
     - ``axil_clk`` is matched to ``clk`` at slow only. The stage's own line
       reads ``axil_clk mean latency 2.626 ns, clk 2.675 ns at slow after 7
       root buffers; at fast 1.268 and 1.429 ns``, so the means are 0.161 ns
       apart at fast against the aim of 0.1 ns. Each ``sg13g2_buf_4`` of
       the string adds 0.13 ns at slow and 0.05 ns at fast, while the
       ``clk`` trunk reaches its central buffer at 0.66 ns at slow and
       0.37 ns at fast. A string sized at slow therefore
       leaves the means apart at fast, and they do not track as the
       specification says.
     - medium
     - fixed: ``axil_clk`` runs from the same central point with as many
       branch levels as ``clk``, and the string takes only the rest. In the
       tree-stage trial on the new placement the means were 0.053 ns apart
       at slow and 0.025 ns at fast after one buffer.
     - clock report at slow and at fast (means and crossing pairs), and hold
       at fast on the crossing paths in sign-off, frozen and after the ECO
   * - C6
     - The tree stage pads SRAM inputs for hold. ``hold_endpoints 0`` leaves
       out the macro pins that it lists itself but still takes them from
       ``all_registers -data_pins``, which counts a macro with setup checks
       as a register. Run B put 329 of its 580 delay cells on SRAM input
       pins, the strip in front of the pin edge that the hold tools keep out
       before detailed routing.
     - medium
     - fixed: ``hold_endpoints 0`` drops every pin of a block, whichever
       list it came from, and lists each endpoint once
     - tree-stage delay cells counted by the kind of pin they drive in the
       tree stage's run record (none on SRAM inputs)
   * - C7
     - The reorder by leaf lengthens the spare flops' scan nets. In the
       lanes' regions the free taps hold only spare flops, so 71 of the 252
       sit on 11 leaves of spare flops a group apart, and the reorder chains
       them leaf by leaf. The distance from a spare flop to the next scan
       input grows from a median of 35 um to 97 um, and 54 spare flops (17
       in the trial without the reorder) lie more than 174 um from it. That
       is the ECO mapping's antenna reach for an ``sg13g2_sdfrbpq_1`` scan
       input, so the mapping will not take those flops.
     - medium
     - fixed in part: spare flops are left out of the leaf groups and
       strung by distance, each string just ahead of a flop. On the first
       Release 1.1 tree stage the count over 174 um fell from 50 to 4; two
       of the four start a chain and one needs another chain, which is the
       stitch's to fix.
     - count of spare flops whose scan net runs past that reach, at the tree
       stage, and the ECO trial on the new frozen layout
   * - C8
     - ``copy_tree_buffer`` hangs a copy on the parent net without counting
       the parent's loads. The post-tree SRAM step and the route ECO's read
       clock and slow-sink steps all use it, and 51 of the 212 middle nets
       already drive 8 leaf buffers. The route ECO splits clock fanout
       before those steps in each repair round and not at all in the
       touch-up rounds, so a copy made in the second repair round under a
       full middle net reaches sign-off at fanout 9.
     - medium
     - fixed: middle buffers take at most 7 leaves, the post-tree SRAM step
       hangs a copy only under a parent with room, and the route ECO splits
       fanout after its copy steps
     - fanout on clock nets in the route ECO's design-rule figures after
       each round, and sign-off's electrical check (fanout 8 on clocks)
   * - C9
     - Every tap is lifted to within 0.25 ns of the latest tap of its clock,
       so the mean insertion follows the latest tap. Lane 1's taps in the
       south reach 2.97 ns at slow before balancing, and ``clk`` reads a
       mean of 2.809 ns (2.676 to 3.010 ns) against the aim of about
       2.5 ns.
     - low
     - none in the stage yet. The aim is judged on extracted parasitics of
       the distribution routed at double width, which placement parasitics
       do not model. If it still misses there, the balance window can widen
       towards the skew aim of 0.5 ns.
     - clock report at slow on the routed layout
   * - C10
     - Cloned gates. No fault found. Lane 0's gate stands in 17 taps and
       lane 1's in 16, each copy sharing ``GATE`` and ``SCE`` with its gate,
       so ``test_mode`` opens all of them in shift. The stage's setup repair
       starts at -6.509 ns on ``g_lane[0].u_lane/u_clkgate/u_cell_tap_54``
       (``GATE``), where one enable net reaches every copy, and ends at
       +0.345 ns with 10 buffers. Every enable and test net then has at most
       8 loads.
     - none
     - none needed
     - sign-off's equivalence, which proves clock gates as enables, and its
       gating and setup slack on the final layout (neither run here)
   * - C11
     - Order of the stage's loops. No fault found. Every loop of the tree
       scripts and of the reorder walks nets, pins and dictionaries in the
       order in which they were made, and ties keep that order. Pin and net
       handles serve as keys and in equality tests, and are sorted only to
       count leaves. The two run B databases and their SDC are byte for
       byte the same. Both runs used one thread, where the flow's stage uses
       ten.
     - none
     - none needed
     - two rebuilds from a clean checkout at the flow's thread count,
       compared stage by stage
   * - C12
     - Tap balance at fast. No fault found. Taps balanced with
       ``sg13g2_buf_2`` strings at slow keep less of their delay at fast
       (fast over slow 0.465 with five cells, 0.487 with none), so the tap
       means span 0.247 ns at slow and 0.185 ns at fast, and
       ``clock_core_tap_net_8`` moves from the middle of the span at slow to
       the earliest tap at fast. Port registers stay within 0.106 ns of the
       mean at fast, and the stage's hold repair covers the rest.
     - none
     - none needed
     - clock report at fast (skew and port registers), and hold at fast in
       sign-off

The plan review of Release 1.1 found five faults, which the structure above
answers. Each is covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A trunk from the west pin with taps along its way clocks the near
       taps early and the far ones late, and a clock gate on the gated
       branches alone adds its own delay there, so port registers fall
       outside the window of the mean and the skew stays near that of
       Release 1.0.
     - high
     - the port feeds one central point, matched branches reach a tap in
       each region, and gated and free branches pass the same number of
       stages
     - ``make clock-report`` at slow and at fast on sign-off's parasitics
       (insertion, skew, port registers from the mean), and sign-off's
       clocks check
   * - P2
     - A slew aim at typical lets small leaf buffers through that are over
       the limit at slow, where the route ECO gives every such clock pin a
       copy of its leaf buffer. The requirements also ask for the tree to
       meet the limit at slow.
     - high
     - 150 ps at slow on every clock pin, with ``sg13g2_buf_4`` or larger
       on full leaves
     - the clock report's sink slew at slow, and the route ECO's count of
       clock pins given their own buffer (FLW-0990), which must be 0 in
       both repair rounds
   * - P3
     - Matching ``axil_clk`` to ``clk`` at slow alone leaves the means apart
       at fast, and the crossing into the late change's clear strobe holds
       with the least margin after the ECO, where a metal-only change can
       only add weak spare cells.
     - medium
     - means within 0.1 ns at slow and at fast, delay cells at the root
       allowed, and the skew of the crossing pairs reported
     - the clock report at both corners, and hold at fast on the
       ``clk``/``axil_clk`` crossing paths in sign-off, frozen and after the
       ECO
   * - P4
     - Spare coverage already failed after the Release 1.0 ECO, so keeping
       the spares as they were cannot hold every target.
     - medium
     - denser spare groups, and an ECO mapping that weighs coverage when it
       picks a spare
     - ``check_spares`` on the frozen layout and ``check_spares`` after the
       ECO in ``make signoff-eco``
   * - P5
     - The ECO mapping's long-path bound and its weight of clock arrival
       against distance were tuned to the Release 1.0 tree and misjudge late
       inputs on a tree with less insertion and skew.
     - medium
     - constants derived again from the new tree, or each flop's own clock
       arrival read
     - the ECO's sign-off on the new frozen layout (setup at slow, hold at
       fast)

When the review was written no run had gone past the tree stage. The
Release 1.1 release attempt of ``3b278b1`` (run record "Release 1.1
release attempts") then covered on a routed layout, on sign-off's
parasitics: equivalence with the cloned gates (pass), LVS (one short that
the command's Magic reading of two minimum-spaced Via1 cuts makes, a
``tool:`` row), the scan shift simulation after the reorder (pass, chains
of 1,314 and 143), the workload's power (118.72 mW), the clock report at
each corner (P1 to P3: aims met for the two clocks' means and for port
registers at fast, missed at slow for mean insertion, skew, port registers
and clock pin slew) and the route ECO's clock steps (P2: three clock pins
given a leaf copy in the second repair round). The non-default rule was
not used in that build, so its routing was seen only in a trial build that
stopped on DRT-0206. P4 and P5 are judged by that attempt's ECO (section
"Attempt of 3b278b1" of the record). ``LANES`` = 1 and 3 were not
tried.

The Release 1.1 run of ``8f90a03`` (run record "Release 1.1 run") rebuilt
the second attempt's frozen layout byte for byte, so its clock report
reads the same figures as the first attempt's at ``clk`` (P1 to P3 as
above). Its ECO, mapped with the flop clock arrivals of P5, met setup
(+0.105 ns at slow) and hold (+0.003 ns at fast) in sign-off; the spare
cover after the ECO (P4) was 152.4 um against 100 um. The mapping of
``96c99fc``, which came after that run, kept the cover on the same
frozen layout (95.4 um), and the Release 1.1.1 run of ``0c142b6`` (run
record "Release 1.1.1 run") carried it: the same frozen layout byte for
byte, ``check_spares_eco`` passing at 95.4 um. P1 to P3 read as above in
that run too; the cause of the skew that remains, five distribution nets
that the global router took round the ends of the lane stacks, is in the
run record "Clock distribution round the stacks".

Release 1.2 clock closure
-------------------------

Release 1.2 keeps the tree's structure and changes how it meets the routed
layout (specification, Clock tree): distribution paths round the SRAM
stacks, a detour check at global route, the taps balanced again on
global-route parasitics, SRAM clock pins driven from within 100 um through
the route ECO, and a wider hold margin behind data inputs. We worked the
change through against the specification's sections "Clock tree" and
"Memories" alone. Copies of the path and spread procedures ran in tclsh on
the trial's macro boxes and pins, and a copy of the trial's global-route
database was read for SRAM clock drivers (all 20 within 97.2 um), clock
fanout (none over 8), the delay chains (287 cells, none shared), each tap's
chain to the port, the guides of the nets with the largest excess and the
SDC's reference pins. The flow, the clock report and sign-off were not run
for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The bound is applied to each net, but detours add up along a path.
       On the trial's global route seven ``clk`` taps, lane 1's tap 45
       among them, lie below ``clock_repeater_42`` (400 um of excess) and
       ``clock_repeater_43`` (186 um), 587 um on one path, about 0.19 ns.
       Tap 45 is the latest tap without delay buffers and sets the
       rebalance target.
     - medium
     - in part: the bound stays per net, with its derivation restated for
       a net (a detour that costs more than a stage would be faster with
       a repeater), and the sum from the port to each tap stage goes into
       the detour report; the rebalance takes the sums in, and their cost
       to the mean insertion is listed with the insertion aim
     - detour report of the trial (run record "Release 1.2 trials")
   * - R2
     - The router does not take the uprights that the channel paths plan
       35 to 44 um beside the stacks. The guides run upright 110 to 240 um
       out (``clock_repeater_42``: planned 485 um, guide 886 um along the
       core's west edge).
     - medium
     - none yet: turn offset 120 um and upright band 100 um, taken from
       the guides, made the tree stage's paths longer (58 repeaters
       against 50, ``clk`` mean 3.217 against 2.834 ns at slow), so the
       offsets stay at 40 and 35 um; the router's reason is not traced
     - run record "Release 1.2 trials"
   * - R3
     - A net of more than two pins is measured against its spanning tree,
       which can be longer than the router's Steiner tree (four pins at
       the corners of a 1,000 um diamond read 3,000 um against 2,000 um),
       so a detour on such a net reads short.
     - low
     - none: stated in the specification; the nets concerned are the
       centre, branch and tile nets
     - specification, Clock tree
   * - R4
     - The route ECO's fanout split moves the loads with the highest x to
       a copy at their centroid, so an SRAM clock pin on a full net could
       end over 100 um from its new driver.
     - medium
     - fixed: macro clock pins sort first and stay on the driver placed
       for them
     - route ECO of the trial (``FLW-0983``)
   * - R5
     - The specification says the route ECO moves an SRAM read clock to an
       earlier capture leaf, while the script also offered the SRAM's own
       path four levels up the tree.
     - low
     - fixed: capture leaves only
     - route ECO of the trial (``FLW-0985``)
   * - R6
     - The route ECO times input ports from the reference pin that the
       SDC picked at the tree stage on placement parasitics, while sign-off
       picks its own on the final layout.
     - low
     - fixed: the route ECO reads the SDC again on the routed tree; the
       comment on the port hold margin says why it stays
     - sign-off hold at fast on the port endpoints of the trial
   * - R7
     - The setting's comment called the rebalance a window; the rule lets
       a tap end up to half a unit late.
     - low
     - fixed: the comment gives the rule
     - ``FLW-0995`` lines of the trial
   * - R8
     - The ``axil_clk`` loop can end with the gap over 0.08 ns without a
       word.
     - low
     - fixed: a warning (``FLW-0998``)
     - ``FLW-0996`` of the trial
