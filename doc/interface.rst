Westerly-TRS interface
======================

This note gives what is seen at the ports and registers of ``westerly_trs``.
It is written to verify from. The arithmetic that turns a post into power,
Doppler and a bin is in the specification, section "Lane arithmetic".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 120 MHz (8.333 ns) in ``func``, 25 MHz in ``shift``
   * - ``axil_clk``
     - in
     - AXI4-Lite clock, 60 MHz (16.666 ns), divided from the core source and rising with every second ``clk`` edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to both clocks
   * - ``axil_rst_n``
     - in
     - AXI4-Lite reset, active low, asynchronous to both clocks

Both clocks must run while either reset is low.

Each reset passes through a two-stage synchronizer of its own domain, with no
asynchronous set or clear, so the domain's flops enter and leave reset on a
clock edge. The domain is in reset from at most the third edge of its clock
after the reset port falls until at most the third edge after it rises. In
``test_mode`` the synchronizer is bypassed and the flops take the port
directly.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what it leaves alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - frame input, map DMA (all rows invalid, fill slot 0, row count 0),
       sequencer, lanes, accumulate pipelines, readout and its FIFO, status
       flags, frame count; then the accumulators are cleared in a 512-cycle
       sweep
     - AXI4-Lite registers and any AXI4-Lite transfer
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - AXI4-Lite slave state and the configuration registers (to 0)
     - every core unit, including a frame in progress, which keeps the
       configuration it latched at its start

The minimum covers the synchronizer (two edges), the edge on which the
domain's flops clear, and one edge of margin. Every pipeline, FIFO and
handshake of a domain has a reset flop or a reset valid bit, so one edge in
reset clears it. The two resets may be asserted in any order and overlap in
any way.

No port accepts a transfer while the logic behind it is in reset:

- While the core is in reset, ``s_frame_tready``, ``s_map_tready`` and
  ``m_wave_tvalid`` are low. ``s_frame_tready`` stays low after the reset
  until the accumulator clear sweep has ended (about 520 cycles).
  ``s_map_tready`` may rise from the first cycle after the reset.
- While the AXI4-Lite side is in reset, ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low. A
  transfer in flight when the reset takes effect is lost, so the master must be
  reset with it.

A core reset during an output frame cuts that frame: ``m_wave_tvalid`` falls
with no ``tlast``. After the reset only frames that start after it are sent.
A core reset during a map row discards the row; the beats that follow are
taken as the start of a new row (see "Map stream").

An AXI4-Lite access while the core alone is in reset completes normally.
Reads of status return the core's reset values, and status clear writes have
no effect.

Frame-state stream
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``s_frame_tdata``
     - in
     - 128
   * - ``s_frame_tvalid``
     - in
     - 1
   * - ``s_frame_tready``
     - out
     - 1

One beat is one frame's state. A beat is accepted at a ``clk`` edge where
``s_frame_tvalid`` and ``s_frame_tready`` are both high. ``s_frame_tready`` is
a register output. While ``INIT_DONE`` is high and no beat is held, it is high
on every second ``clk`` edge. It falls on the edge that takes a beat and
rises again on edge S + 6 of that beat's frame, where S is the edge on which
the frame starts (see "Frames").

.. list-table:: Frame beat
   :header-rows: 1

   * - bits
     - field
     - format
   * - 19:0
     - ``px``
     - signed, range units (1/16 bin, 78.125 mm)
   * - 39:20
     - ``py``
     - signed, range units
   * - 59:40
     - ``pz``
     - signed, range units
   * - 71:60
     - ``vx``
     - signed, scaled by 2/lambda
   * - 83:72
     - ``vy``
     - signed
   * - 95:84
     - ``vz``
     - signed
   * - 111:96
     - ``inv_h``
     - unsigned, 2^24 / altitude in range units
   * - 127:112
     - ``r0``
     - unsigned, range-window start in bins

Frames
~~~~~~

A frame starts at a ``clk`` edge, S below, when all of these hold:

1. a frame beat is held,
2. the accumulator clear sweep after core reset has ended,
3. the previous frame has issued its last post, and
4. the buffer set that the new frame uses has been drained and cleared.

Frame k after core reset (k from 0) accumulates into buffer set k mod 2. The
frame start latches the frame beat, the configuration registers, the row-valid
bits, the fill slot and the row count. Nothing that changes after that edge
affects the frame. Walk cycle c of the frame lies between edges S + c and
S + c + 1. At ``LANES`` = 2 a frame issues its posts in 2,048 consecutive
cycles, so frames whose beats are held in time run back to back at 2,048
cycles each.

When a frame's last post has left every lane's accumulate pipeline, the
readout drains its set: 512 output beats, bins 0 to 511 in order. Outputs
come out in frame order and every frame gives exactly 512 beats.

Map stream
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``s_map_tdata``
     - in
     - 64
   * - ``s_map_tvalid``
     - in
     - 1
   * - ``s_map_tready``
     - out
     - 1
   * - ``s_map_tlast``
     - in
     - 1

The tile holds 64 rows of 64 posts in 64 row slots. A map beat is one word of
two posts, and a row is 32 beats with ``tlast`` on the last.

.. list-table:: Map beat
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - elevation of the even post
     - signed, 4 range units (0.3125 m)
   * - 31:16
     - backscatter of the even post
     - unsigned
   * - 47:32
     - elevation of the odd post
     - signed, 4 range units
   * - 63:48
     - backscatter of the odd post
     - unsigned

Beat j of a row (j from 0) holds the posts of columns 2j and 2j+1.

Rows
~~~~

Rows are written whole into the oldest slot, the fill slot, which is slot
N mod 64 where N is the row count: the number of rows committed since core
reset. After core reset N is 0 and every slot is invalid.

A map beat acts on the row state on the ``clk`` edge after its handshake,
and later only while a beat ahead of it waits (see Open, and the map rate in
"Map stream"). The open, commit and early and missing ``tlast`` happen on
that edge, and so do the changes of ``ROW_ERROR`` and ``MAP_STATUS``. The
same-edge rules here and in "Where requests meet" refer to it.

- **Open.** The first beat of a row opens the fill slot. Opening clears the
  slot's valid bit before any word is written. The slot may be opened only
  when no frame is issuing posts, or when the frame that is issuing posts
  has issued the slot's last post, in walk cycle floor((64k + 63) /
  ``LANES``), or when the slot was invalid at that frame's start. Here k is
  the slot's logical row in that frame: the frame reads it k-th, from 0 at
  the fill slot latched at its start. Until then the first beat and the one
  after it wait in the input registers, and ``s_map_tready`` holds the
  third. The open acts at the earliest on edge
  S + floor((64k + 63) / ``LANES``) + 2.
- **Commit.** A row commits when ``tlast`` comes on its beat 31 (the 32nd).
  Commit sets the slot's valid bit and adds 1 to N, which moves the fill slot
  to the next slot.
- **Early tlast.** ``tlast`` on beats 0 to 30 discards the row. The slot stays
  open and invalid, and the next beat starts a new row in the same slot.
  ``ROW_ERROR`` is set.
- **Missing tlast.** Beat 31 without ``tlast`` discards the row, and every
  beat up to and including the next ``tlast`` is dropped. The beat after that
  starts a new row in the same slot. ``ROW_ERROR`` is set once, on beat 31.

A frame reads the slots in order from the fill slot latched at its start, so
the oldest row comes first. A frame takes the row-valid bits at its start,
so a row that commits during a frame is used from the next frame on, and a
slot opened at or before a frame start is left out of that frame (its posts
run with valid low). An open and a frame start on the same edge leave the row
out of that frame.

The Nth row committed after core reset (N from 0) lies at
y = ``TILE_Y0`` + N x ``POST_SPACING``, and column c of every row at
x = ``TILE_X0`` + c x ``POST_SPACING``, both modulo 2^20 as signed 20-bit
range units. Each frame uses the ``TILE_X0``, ``TILE_Y0`` and
``POST_SPACING`` that it latched at its start, so a change of any of them,
or an AXI4-Lite reset, moves every row from the next frame on.

Map writes use the cycles in which the sequencer does not read the bank.
A one-word wait register absorbs a collision, so one beat a cycle is
sustained while frames run, apart from the wait for an open and, after a row
is discarded by an early ``tlast``, a one-cycle stall in each read of a bank
while the following beats keep falling in that bank, and at ``LANES`` = 3 one
more on the first beat in the next bank.

Waveform stream
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``m_wave_tdata``
     - out
     - 64
   * - ``m_wave_tvalid``
     - out
     - 1
   * - ``m_wave_tready``
     - in
     - 1
   * - ``m_wave_tlast``
     - out
     - 1

A beat is bin b of one frame: bits 31:0 the power sum ``P``, bits 63:32 the
Doppler-weighted power sum ``Pd``, with ``tlast`` on bin 511. ``P`` is the
sum over lanes of each lane's 32-bit power accumulator, as unsigned numbers,
saturated at 2^32 - 1. ``Pd`` is the sum of the lanes' Doppler-weighted
accumulators as signed numbers, saturated to -2^31 and 2^31 - 1. Each lane's
accumulator wraps modulo 2^32.

``m_wave_tvalid``, ``m_wave_tdata`` and ``m_wave_tlast`` are register
outputs. Once ``m_wave_tvalid`` is high the beat stays until a ``clk`` edge
with ``m_wave_tready`` high. ``m_wave_tready`` may be low for up to
ceil(4,096 / ``LANES``) - 558 cycles of each frame (1,490 at ``LANES`` = 2,
808 at ``LANES`` = 3) without delaying the next frame start. A longer stall
holds the next frame at its start, and sets ``DRAIN_LATE``.

AXI4-Lite
---------

32-bit data, 12-bit byte address on ``axil_clk``. Ports: ``s_axil_awaddr``
[11:0], ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata`` [31:0],
``s_axil_wstrb`` [3:0], ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp``
[1:0], ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr`` [11:0],
``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata`` [31:0],
``s_axil_rresp`` [1:0], ``s_axil_rvalid``, ``s_axil_rready``.

- The slave holds one write and one read at a time. AW and W are accepted
  independently and in either order; the write takes effect on the
  ``axil_clk`` edge after both are held, and ``bvalid`` rises with it.
- A read returns the register value on the edge after AR is accepted.
- Address bits 1:0 are ignored. Bytes whose ``wstrb`` bit is low are left
  unchanged.
- Every response is OKAY (``bresp`` and ``rresp`` are 0). Unmapped
  addresses read 0 and ignore writes, and so do writes to read-only
  registers.
- ``bvalid`` and ``rvalid`` hold until the edge with ``bready`` or
  ``rready`` high. ``bready`` and ``rready`` drive the response registers'
  load enables directly, so a response is never lost or repeated.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54525301
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - ``LANES``
     - 3:0 number of lanes
   * - 0x010
     - ``TILE_X0``
     - RW
     - 0
     - 19:0 x of column 0, signed range units
   * - 0x014
     - ``TILE_Y0``
     - RW
     - 0
     - 19:0 y of row 0, signed range units
   * - 0x018
     - ``POST_SPACING``
     - RW
     - 0
     - 15:0 post spacing, unsigned range units
   * - 0x020
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``ROW_ERROR`` (sticky), 1 ``OVERFLOW`` (sticky), 2 ``DRAIN_LATE``
       (sticky), 8 ``INIT_DONE``, 9 ``FRAME_ACTIVE``
   * - 0x024
     - ``FRAME_COUNT``
     - RO
     - 0
     - 31:0 frames started since core reset
   * - 0x028
     - ``MAP_STATUS``
     - RO
     - 0
     - 5:0 fill slot, 8 a row is open, 31:16 row count N (low 16 bits)

Unused bits read 0. ``TILE_X0`` and ``TILE_Y0`` keep bits 19:0 only.

- ``ROW_ERROR`` is set by an early or missing ``tlast`` on the map stream.
- ``DRAIN_LATE`` is set in every cycle in which a frame beat is held and the
  previous frame has issued its last post, but the new frame's buffer set
  is still draining.
- ``OVERFLOW`` is set by any accumulator add whose sum does not fit 32 bits
  in the sum's own format (see "Overflow flag" below).
- ``INIT_DONE`` is high once the accumulator clear sweep after core reset has
  ended. ``FRAME_ACTIVE`` is high while a frame issues posts.
- Writing 1 to a sticky bit clears it. The clear acts on one ``clk`` edge,
  the first that samples the write, and a flag that is set on that edge or
  later reads 1 (set wins over clear).
- A read whose AR is accepted on ``axil_clk`` edge A returns the state after
  ``clk`` edge A + 1. ``ROW_ERROR`` and ``MAP_STATUS`` change on the edge on
  which their beat acts (see "Rows"). ``FRAME_COUNT`` and ``FRAME_ACTIVE``
  change on the frame start edge S, and ``FRAME_ACTIVE`` falls on
  S + ceil(4,096 / ``LANES``) unless the next frame starts there.

Overflow flag
~~~~~~~~~~~~~

``OVERFLOW`` (``STATUS`` bit 1) arrives as a metal-only ECO on the spare cells
of the frozen database. The frozen RTL and database read the bit as 0, and
the first release, which is taken from the post-ECO database, is the first
to have it.

The flag is set when an accumulator add in either buffer set of any lane
overflows:

.. list-table::
   :header-rows: 1

   * - sum
     - format
     - the add overflows when
   * - ``P``
     - unsigned
     - it carries out of bit 31, so the exact sum is 2^32 or more
   * - ``Pd``
     - signed
     - both addends have one sign and the sum the other, so the exact sum
       lies outside -2^31 to 2^31 - 1

Every add counts, whether its old sum comes from the macro or from a forward
register. A ``P`` sum that passes 2^31, and a ``Pd`` add that carries out of
bit 31 while its signed sum fits, do not set the flag. The accumulators still
wrap, and the output is as before.

The flag is set on the third ``clk`` edge after the edge that writes the
overflowing sum. Post q of a frame (q = 64k + c for logical row k and
column c) is issued in walk cycle floor(q / ``LANES``) of "Frames" above,
which starts on the frame start edge S. The post's sum is written on edge
S + floor(q / ``LANES``) + 33, so the flag is set on edge
S + floor(q / ``LANES``) + 36. The 33 edges are the five from the frame
start to the post registers, the 25 lane stages to the bin, and the three
from the bin to the accumulator write (specification, sections "Frame walk" and "Accumulate
loop", and microarchitecture, section "trs_lane").

A frame beat that is accepted on edge H while the block is idle, with
``INIT_DONE`` high, no frame issuing posts and the next buffer set drained
and cleared, starts its frame on edge H + 1. When the frame's first
overflowing add is that of post q, the flag is then set on edge
H + floor(q / ``LANES``) + 37.

A write of 1 to bit 1 of ``STATUS``, with ``wstrb`` bit 0 high, clears the
flag. The clear acts on the ``clk`` edge one cycle after the ``axil_clk`` edge
on which the later of AW and W is accepted, which is two ``clk`` cycles ahead
of the other flags' clears. Set wins over clear, so an add written on the
edge three before the clear's edge, or on any later edge, reads 1 after the
clear, and an add written four or more edges before it is cleared. A clear
one edge after the set edge clears the flag. The flag is a level on ``clk``
and is read as the other flags are (see "Registers").

A core reset alone clears the flag and every overflow on its way to it, so
an add written on any of the last three ``clk`` edges before the reset is
asserted is lost, and a read in the first cycle after the reset ends
returns 0. An AXI4-Lite reset alone
leaves the flag as it is, so an overflow before or during it is read as 1
after it.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``test_mode``
     - in
     - 1 in test: clock gates open, reset synchronizers bypassed; 0 in use
   * - ``scan_en``
     - in
     - 1 shifts the scan chains and disables every SRAM
   * - ``scan_in[7:0]``
     - in
     - chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``axil_clk``
   * - ``scan_out[7:0]``
     - out
     - chain outputs

In use ``test_mode`` and ``scan_en`` are held at 0. The chains are stitched
after synthesis, so in the RTL ``scan_out`` is 0 and ``scan_in`` is unread.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - map write and sequencer read on one bank in one cycle
     - the read goes first; the write waits in the wait register and is
       written in the next cycle, which the sequencer does not use for that
       bank
   * - open of the fill slot and a frame start on one edge
     - the frame leaves the row out
   * - commit and a frame start on one edge
     - the frame takes the state before the commit, so the row waits for the
       next frame
   * - accumulate read and write on one address (post j and post j+2)
     - the read of post j+2 is not issued, and its sum takes post j's result
       from the forward register; every post sees the sums of all earlier
       posts
   * - drain of a set and accumulation
     - never on the same set: a frame starts only on a drained set, and a
       set drains only after its frame's last post
   * - configuration write and frame start on one edge
     - the frame takes the old value; a write whose register updates at an
       earlier edge is taken
   * - status event and status clear on one ``clk`` edge
     - the flag is set
   * - AXI4-Lite read and write to one register at once
     - the order is free: the read returns the old or the new value
   * - AXI4-Lite reset and a status clear in flight
     - the clear may be lost; the flag then stays set
