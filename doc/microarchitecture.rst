Westerly-TRS microarchitecture
==============================

This note gives the units' own ports, so that each unit can be built and
tested on its own. Signals are active high unless they end in ``_n``. Every
``clk`` unit takes ``core_rst_n`` and every ``axil_clk`` unit takes
``axil_rst_sync_n`` from ``trs_clkrst`` on its flops' asynchronous reset pins;
both are asserted and released on an edge of their clock.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - ``u_clkrst``
     - ``trs_clkrst``
   * - ``u_regs``
     - ``trs_axil_regs``
   * - ``u_frame``
     - ``trs_frame_in``
   * - ``u_dma``
     - ``trs_map_dma``
   * - ``u_seq``
     - ``trs_map_seq``
   * - ``g_bank[b].u_bank`` (b = 0 to 3)
     - ``trs_sram_1p512x64``, macro ``u_macro``
   * - ``g_lane[l].u_lane``
     - ``trs_lane``
   * - ``g_lane[l].g_set[k].u_acc`` (k = 0, 1)
     - ``trs_acc_pair``, macros ``u_p.u_macro`` and ``u_d.u_macro``
   * - ``u_readout``
     - ``trs_readout``

The floorplan scripts find the macros by these names.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - notes
   * - ``trs_sram_1p512x64``
     - ``clk``, ``scan_en``, ``men``, ``wen``, ``ren``, ``addr[8:0]``,
       ``din[63:0]``, ``dout[63:0]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist as ``u_macro``
   * - ``trs_sram_2p512x32``
     - ``clk``, ``scan_en``, ``a_men``, ``a_wen``, ``a_addr[8:0]``,
       ``a_din[31:0]``, ``b_men``, ``b_ren``, ``b_addr[8:0]``,
       ``b_dout[31:0]``
     - RM_IHPSG13_2P_512x32_c2_bm_bist as ``u_macro``; port A writes, port B
       reads
   * - ``trs_clkgate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - sg13g2_slgcp_1 as ``u_cell``
   * - ``trs_sync``
     - ``clk``, ``d``, ``q``; parameter ``STAGES`` (2)
     - plain flops, no reset

In both SRAM wrappers ``scan_en`` forces MEN low, so shift leaves the
contents untouched. BIST inputs are tied low, bit masks high, and A_DLY and
B_DLY to 1.

trs_clkrst
----------

Inputs ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``, ``test_mode``;
outputs ``core_rst_n`` and ``axil_rst_sync_n``. Each output is a two-stage
``trs_sync`` of its port on its own clock, with no asynchronous set or clear,
and a mux that passes the raw port when ``test_mode`` is 1.

trs_axil_regs
-------------

On ``axil_clk``. Parameter ``LANES`` (for ``PARAMS``). The ``s_axil_*``
ports of the top, and:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``cfg_tile_x0[19:0]``, ``cfg_tile_y0[19:0]``, ``cfg_post_spacing[15:0]``
     - out
     - configuration registers
   * - ``clr_row_error``, ``clr_drain_late``
     - out
     - register outputs, high for one ``axil_clk`` cycle after a write of 1
       to the status bit
   * - ``st_row_error``, ``st_drain_late``, ``st_init_done``,
       ``st_frame_active``
     - in
     - status levels from ``clk`` flops
   * - ``st_frame_count[31:0]``, ``st_fill_slot[5:0]``, ``st_row_open``,
       ``st_row_count[15:0]``
     - in
     - status levels from ``clk`` flops
   * - ``test_mode``
     - in
     - clock-gate test enable

Each configuration register sits on its own gated clock, enabled by a write
to its address.

trs_event_flag
--------------

A sticky event flag on ``clk``: input ``event_in``, input ``clear_strobe`` (the
``axil_clk`` strobe), output ``flag``. It registers the strobe, clears on the
first core cycle of the strobe only, and set wins over clear.

trs_frame_in
------------

On ``clk``: ``s_frame_tdata``, ``s_frame_tvalid``, ``s_frame_tready``, and
``init_done`` (in), ``frame_take`` (in, one cycle when the frame's first post
goes to the lanes), ``frame_held`` (out), ``frame_beat[127:0]`` (out). Input
data and valid are registered at the pins and ``s_frame_tready`` is a register
output, low until ``init_done``. The held beat stays until ``frame_take`` and
is the frame's latched copy, because the lanes copy it with the frame token.

trs_map_dma
-----------

On ``clk``. The ``s_map_*`` ports of the top, and:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``slot_free[63:0]``
     - in
     - from the sequencer, a register: the slot may be opened
   * - ``seq_rd_en[3:0]``, ``seq_rd_addr[3:0][8:0]``
     - in
     - the sequencer's bank reads in this cycle, register outputs
   * - ``bank_men[3:0]``, ``bank_wen[3:0]``, ``bank_addr[3:0][8:0]``,
       ``bank_din[3:0][63:0]``
     - out
     - bank macro ports: the sequencer's read, else a pending write; the
       top drives each macro's read enable from ``seq_rd_en``
   * - ``row_valid[63:0]``, ``fill_slot[5:0]``, ``row_count[19:0]``
     - out
     - registers; ``row_count`` is N modulo 2^20
   * - ``row_opening``
     - out
     - high in the cycle whose edge opens the fill slot
   * - ``row_open``, ``row_error``
     - out
     - status: a row is open; the sticky flag
   * - ``clr_row_error``
     - in
     - clear strobe

trs_map_seq
-----------

On ``clk``. Parameter ``LANES``.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``frame_held``, ``frame_beat[127:0]``, ``frame_take``
     - in, in, out
     - frame input; ``frame_take`` comes with the first post
   * - ``init_done``, ``set_free[1:0]``, ``set_claim[1:0]``
     - in, in, out
     - from and to the readout; ``set_claim[k]`` is one cycle at the start of
       a frame on set k
   * - ``cfg_tile_x0``, ``cfg_tile_y0``, ``cfg_post_spacing``
     - in
     - latched at frame start
   * - ``row_valid``, ``row_opening``, ``fill_slot``, ``row_count``
     - in
     - latched at frame start; the fill slot is left out when
       ``row_opening`` is high on that edge
   * - ``slot_free[63:0]``
     - out
     - register: no frame issues posts, or the slot is already read in this
       frame, or it was invalid at the frame start
   * - ``seq_rd_en[3:0]``, ``seq_rd_addr[3:0][8:0]``
     - out
     - bank reads, register outputs
   * - ``bank_dout[3:0][63:0]``
     - in
     - registered at the pins
   * - ``post_issue[LANES-1:0]``, ``post_valid[LANES-1:0]``
     - out
     - a post is issued to the lane; its row was valid
   * - ``post_x``, ``post_y`` (20 bits), ``post_elev``, ``post_sigma``
       (16 bits), each a lane
     - out
     - the post
   * - ``post_first``, ``post_last``, ``post_set``
     - out
     - frame token, last issue cycle of the frame (for every lane, issued or
       not), buffer set
   * - ``frame_const[127:0]``
     - out
     - the held frame beat, valid in the cycle of ``post_first``; the lanes
       copy it then, and frame tokens are at least 13 cycles apart, which
       the lanes' copy chain needs
   * - ``frame_active``, ``frame_count[31:0]``, ``drain_late``
     - out
     - status
   * - ``clr_drain_late``
     - in
     - clear strobe

The post data and the issue, valid, new-row, ``first`` and ``last`` flags
run through the same register stages, one post a cycle a lane. Edges count
from the frame start edge, which ends the cycle of ``set_claim``.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - registers
   * - read
     - 1
     - ``seq_rd_en``, ``seq_rd_addr``
   * - macro
     - 2
     - the SRAM read, with only the flags (``mem_*``) in the sequencer
   * - word
     - 3
     - ``dout_q`` of each bank, and ``word_pick``, a one-hot choice of bank
       and half for each map channel and lane
   * - channel
     - 4
     - ``channel_half``, the 32-bit half that each map channel gives each
       lane, zero when the lane's word is in the other channel
   * - post
     - 5
     - the ``post_*`` outputs, the OR of the two channels' halves

``post_first`` and ``frame_take`` are high in the cycle after edge 5. The
word and channel registers of banks 0 and 1 belong in the north map channel
and those of banks 2 and 3 in the south one. Each channel has its own
``word_pick`` flops, decoded for its bank pair, so synthesis does not merge
the two copies and no select crosses the bank stack.

trs_lane
--------

On ``clk``. The post inputs above for one lane, ``frame_const``, and
``test_mode``. Outputs to both accumulator pairs of the lane:

.. list-table::
   :header-rows: 1

   * - signal
     - cycle
     - description
   * - ``acc_valid``
     - j
     - the post is valid and in the window
   * - ``acc_bin[8:0]``
     - j
     - bin
   * - ``acc_set``
     - j
     - buffer set
   * - ``acc_last``
     - j
     - the frame's last issue cycle
   * - ``acc_p[31:0]``, ``acc_pd[31:0]``
     - j+2
     - power and Doppler-weighted power of that post

The latency from the post inputs to ``acc_bin`` is fixed. The lane's clock
gate is open while a post or a ``last`` marker is in flight.

The lane is a 27-stage pipeline that takes one post a cycle. A register
named ``sN_`` or indexed N is loaded at edge N after the post inputs.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - post captured; frame constants copied on ``post_first``
   * - 2
     - offsets dx, dy, dz; Booth digits of the velocities, once a frame
   * - 3
     - squares tree and line-of-sight tree, each ending in a sum and a
       carry row
   * - 4 to 8
     - r2 and vd added; square root, two non-restoring steps in series
       a stage
   * - 9 to 13
     - square root, one restoring radix-4 digit a stage, three trials in
       parallel
   * - 14
     - last root bit, bin and window; tree of r x ``inv_h``
   * - 15 to 16
     - x added; mantissa, exponent and reciprocal seed
   * - 17 to 20
     - u = m y0, the Newton step, and y1 >> e as the weight's Booth digits
   * - 21 to 22
     - power and inverse-range trees, then both added
   * - 23 to 25
     - Doppler tree, added and held
   * - 26 to 27
     - Doppler-weighted power tree, then added

Products use radix-4 Booth rows reduced by a Dadda tree of full and half
adders, generated per tree from a mask of the grid bits that can be set.
The three squares share one tree, as do the three velocity products. Where
only the high bits of a product are used, the carry out of the low bits is
formed in the tree's stage and only the high bits are registered.

Every pipeline register is a vector, or a packed array written in one
assignment, and each square-root stage has its own registers
(``g_root[k].radicand_q``, ``remainder_q`` and ``root_q``). Synthesis
therefore names every flop after its RTL register or the output port that it
drives, and the sign-off configuration lists none of them as retimed.
Unpacked arrays must not be used for pipeline registers here, because
synthesis reshapes them as memories, drops their constant bits and renames
the flops.

trs_acc_pair
------------

On ``clk``. Parameter ``SET``. The lane outputs above, and from the readout
``drain_rd_en``, ``drain_rd_addr[8:0]``, ``clr_wr_en``, ``clr_wr_addr[8:0]``;
outputs ``drain_p[31:0]``, ``drain_d[31:0]`` (the read registers at the macro
pins) and ``frame_done``, one cycle when a ``last`` of set ``SET`` has passed
the write edge. It accumulates only posts with ``acc_set`` equal to ``SET``.

trs_readout
-----------

On ``clk``. Parameter ``LANES``. ``set_claim[1:0]`` in, ``set_free[1:0]`` and
``init_done`` out; ``frame_done`` of every pair in; the drain and clear ports
of every pair out (one set of ports a set, shared by the lanes);
``drain_p``/``drain_d`` of every pair in; the ``m_wave_*`` ports; and
``test_mode``.

The pair inputs are packed by lane and set (``frame_done[LANES-1:0][1:0]``,
``drain_p`` and ``drain_d`` as ``[LANES-1:0][1:0][31:0]``); the drain and
clear ports are ``[1:0]`` by set (addresses ``[1:0][8:0]``).

Each set goes FREE, then ACCUMULATE on ``set_claim``, then DRAIN when every
lane's pair of that set has given ``frame_done``, then FREE when its last
zero write has been issued. After core reset the readout clears every
accumulator of both sets in a 512-cycle sweep and then raises ``init_done``.
