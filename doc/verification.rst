Westerly-TRS verification
=========================

The top-level testbench (module ``westerly_trs_tb``) drives ``westerly_trs``
through its ports alone and checks every waveform beat, every AXI4-Lite
response and every handshake rule of the interface note. It is written from
the interface note and the specification, section "Lane arithmetic", without
reference to the RTL. The sign-off command builds it with Verilator and runs
it once for each entry of the bench plusargs in the design description, with
the default ``LANES`` of 2.

Bench
-----

- ``clk`` runs at the ``+period_ns`` value and ``axil_clk`` at twice that
  period, rising with every second ``clk`` edge. Core edges are counted from
  time 0, and the AXI4-Lite edges are the odd counts.
- The frame and map streams and ``m_wave_tready`` are driven on the rising
  edge from one process, which samples every port before the design's edge.
  Data is random whenever valid is low.
- The AXI4-Lite master drives on the falling ``clk`` edge, because Verilator
  commits the nonblocking assignments of a timed process ahead of the
  design's own edge. Separate processes serve the write and read channels,
  so a read and a write can overlap. Address, data and strobe lines carry
  random values whenever their valid is low.
- Both resets change on a falling ``clk`` edge, half a cycle from any rising
  edge of either clock.
- Every run has a watchdog of 8,000 to 50,000 core cycles, and every wait
  has its own time limit.

Scoreboard
----------

We keep the tile history of the current core reset epoch at the map port: the
handshake edge of every open and commit, and the words of every committed
row, following the row rules of the interface note (open on the first beat,
commit on ``tlast`` at beat 31, early and missing ``tlast``). The
configuration history records the edge on which each register changes,
which is the edge before ``bvalid`` is first seen, and an AXI4-Lite reset as
a change to 0 on one of the first three ``axil_clk`` edges after it falls.

A frame's output is the sum over the rows that its start latched, in the lane
arithmetic of the specification, with each lane's accumulators wrapping
modulo 2^32 and the lane sum saturated as the interface note gives. Column c
goes to lane c mod 2. Every run first checks the bench's lane arithmetic
against all of the model's lane vectors, and each scenario run checks the
bench's whole frames against the model's expected frames, before the design
is started.

The ports do not show the edge on which a frame starts. For frame k we use
the window

- lo = the largest of the frame beat's handshake edge + 1, lo of frame k-1
  + 2,048, and the reset release + 1 + 512,
- hi = the first edge on which frame k's first output beat is valid, less
  2,048 and less 4.

The 4 edges are the least latency from the last post to an output beat: three
edges through the accumulate loop and one through the drain read. From a map
handshake to its open or commit we allow up to 6 edges, where the interface
note gives one (section "Rows"). Every tile state (rows committed, and whether the
fill slot is open) and every configuration that a start in the window could
latch gives a candidate frame, and every output frame must equal one
candidate exactly, bin for bin. A frame that mixed two tile states, read an
open slot or lost a row matches none of them.

Frames whose first beats come exactly 2,048 edges apart, with no stall on the
two outputs before them, started exactly 2,048 edges apart. The matched
candidate of each frame bounds its start, and one start phase must satisfy
the bounds of every frame of such a train. At full scroll rate this narrows
the start of every frame after the second to about 7 edges. At full scroll rate a commit
lands near nearly every frame start, so most frames have two to four
candidates, and the runs print each frame's window, its number of
candidates and the one it matched.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 8

   * - run
     - drives
     - checks
     - review
   * - ``workload``
     - the static scenario tile loaded while no frame runs, six frames back
       to back with ``m_wave_tready`` high, the map scrolling at one beat a
       cycle from the end of frame 1
     - every beat; frames 0 and 1 against the model's frames; 2,048 cycles
       between every pair of ``tlast`` beats, printed as
       ``FIGURE frame_cycles``
     - R3
   * - ``stalls``
     - random valid gaps on both input streams, ``m_wave_tready`` high in
       55% of cycles, random AXI4-Lite valid delays and ``bready`` and
       ``rready`` stalls, AXI4-Lite traffic that leaves the configuration
       unchanged
     - every beat once and in order; no response without a request, every
       response held until its ready; register reads
     - R2
   * - ``reset_core``
     - ``rst_n`` for 40 cycles in mid output frame, mid row and mid frame,
       with AXI4-Lite reads and writes during it
     - ready and valid low in reset; ``s_frame_tready`` low for 512 cycles
       after it; configuration kept, status at reset values and a clear
       ignored during it; the cut frame ends with no ``tlast``; the rest of
       the row starts a new row; frames after it
     - R7, R8
   * - ``reset_axil``
     - ``axil_rst_n`` with a write response pending, a read held from inside
       the reset until it is taken, frames and scrolling around it
     - AXI4-Lite ready and valid low in reset; the read taken within four
       edges of the release and reading 0; frames keep 2,048 cycles and
       their latched configuration
     - R8
   * - ``reset_min``
     - random traffic, then in random order: ``rst_n`` alone, ``axil_rst_n``
       alone, and both with a random offset, each for 4 cycles of its clock;
       either reset at each of 6 core cycles after a status clear is taken;
       either reset after a configuration write that lands at a frame start
     - ready and valid low in every reset; flags, registers and frames after
       every episode; a clear lost to an AXI4-Lite reset is taken only as
       the flag still set
     - R8
   * - ``rows``
     - ``tlast`` on beat 0 and on beat 30, 33- and 45-beat rows, a row with
       no ``tlast`` that swallows the next row, a core reset after beat 20;
       then 150 rows, some short, long or paused, starting 65 cycles apart
       while frames run; then, with the stream idle, three rows offered 150
       cycles apart into a frame that latched fill slot 63
     - ``MAP_STATUS`` and ``ROW_ERROR`` after each row; frames against the
       row rules; row starts in all 32 phases of the slot period; each row
       into a running frame taken at one beat a cycle
     - R3, R7
   * - ``window``
     - the model's window scenario
     - frames against the model; the scenario has posts on bins -1, 0, 511
       and 512 with ``r0`` at least 256
     - R1
   * - ``wrap``
     - the model's wrap scenario; then, after a core reset, one tile at zero
       spacing and six frames taken from the model's lane vectors (largest
       ``inv_h``, ``r0`` and velocity, ``inv_h`` of 1, two flight cases),
       with two rows in three aimed into the window of one of the frames;
       then, after another core reset, the model's low scenario (flat ground
       at 2.5 m spacing, four passes at 8 to 45 m with the velocity near its
       limits, and a straight descent at ``vz`` = -2,048 from 640 m)
     - frames against the model; the scenario wraps both lane accumulators
       and saturates both lane sums; the lane arithmetic at its extremes
       through the ports; ``ir`` up to 65,535 in the passes, and in the
       descent ``vd`` = 2^24 at every post, so that every Doppler product
       lies exactly on a step of the shift by 24
     - R6
   * - ``status``
     - an early ``tlast`` on each core phase; an early ``tlast`` from 8
       cycles before to 8 cycles after a ``ROW_ERROR`` clear is taken
     - the flag set on both phases; cleared for early events and kept for
       late ones, with one step between
     - R11
   * - ``drain``
     - ``m_wave_tready`` low for 1,490 and 1,700 cycles, then twice for one
       cycle past the measured margin (once on each buffer set), from the
       first beat of a frame
     - no delay and no ``DRAIN_LATE`` at 1,490; a delay and ``DRAIN_LATE``
       at 1,700; a delay of exactly one cycle and ``DRAIN_LATE`` on each
       core phase
     - R14, R11
   * - ``regs``
     - every register after reset, all 16 byte strobes, byte offsets,
       writes to read-only and 23 unmapped addresses, a read during a write,
       an open row and a running frame; reads held with ``rready`` low
       across a ``TILE_Y0`` write, a frame start and a frame end
     - reset values, field widths, unchanged read-only and unmapped
       registers, old or new value on the read during a write,
       ``MAP_STATUS``, ``FRAME_ACTIVE`` and ``FRAME_COUNT``; each held read
       returns the value of the edge after AR was taken
     -
   * - ``scroll``
     - rows at one beat a cycle from core reset on, four frames back to
       back, ``MAP_STATUS`` reads with ``rready`` held low for 30 to 100
       edges
     - at least 60 rows committed in every frame time, more than 128 rows,
       no map stall over 80 cycles; each held read returns the row count of
       the edge that took it; ``MAP_STATUS`` at the end
     - R2, R3

Reset windows
~~~~~~~~~~~~~

A domain is in reset from at most the third edge of its clock after the
reset port falls, and the second stage of its synchronizer still holds the
reset after the first edge past the release. The bench therefore samples its
ready and valid outputs as low from the fourth edge after the fall to the
second edge after the rise.
``s_frame_tready`` must then stay low for 512 more ``clk`` edges. Every
AXI4-Lite response must be first seen two ``axil_clk`` edges after the edge
that took the request.

Rows into a running frame
~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note lets ``s_map_tready`` hold a row's beats only until its
fill slot may be opened, and one beat a cycle is sustained otherwise. At the
end of ``rows`` we fill the tile until the fill slot is 63, send one frame
beat, and then offer three rows with the stream idle before each, 200, 350
and 500 cycles after the beat was taken. A second frame shows the rows.

- Row r of the three (from 0) must be offered no earlier than the frame's
  latest start plus 32 (r + 1) + 8 edges, so that the frame has read its
  slot. The run fails if the start window does not allow that.
- Its first beat must be taken on the edge on which it is first offered, and
  its ``tlast`` 31 edges later.

Fill slot 63 is chosen because a slot index with any one bit cleared then
names a slot between 31 and 62, which the frame reads only after its first
1,000 cycles.

Held reads
~~~~~~~~~~

At the end of ``regs`` three reads are held with ``rready`` low, for 40, 120
and 150 ``axil_clk`` edges: ``TILE_Y0`` while a write to it lands,
``FRAME_COUNT`` while a frame beat is taken and its frame starts, and
``STATUS`` while that frame ends. Each must return the value of the edge
after AR was taken, and the monitor checks ``rdata`` on every edge of the
stall. The frame's start window is known only once its output begins, so the
run checks afterward that the start and the end fell inside the stalls.

Overflow flag
~~~~~~~~~~~~~

The late change's patch to the testbench runs an ``OVERFLOW`` test at the
end of ``status`` (and alone as ``+test=overflow``). One map row holds
groups of posts at their own elevations, so that each frame state brings
one group into the window, and the bench's own sums give the flag bits that
each frame must set.

- Each lane and buffer set sees three kinds of overflow, each on a frame of
  its own: ``P`` past 2^32 - 1, ``Pd`` above 2^31 - 1 and ``Pd`` below
  -2^31. Every frame state comes twice, on frames of opposite parity, so
  both sets see it whatever set the test starts on. The run counts the frames
  of each (lane, set, kind) cell that were read with the flag set, and fails
  unless all twelve cells have at least one.
- A frame in which ``P`` passes 2^31 and ``Pd`` carries out of bit 31 leaves
  the flag clear.
- Writes with bit 1 low, with ``wstrb`` bit 0 low, or to another address
  leave the flag set.
- An overflow inside an AXI4-Lite reset is read as 1 after it, and the first
  read after a core reset in mid-frame returns 0.

A clear acts on the ``clk`` edge after the ``axil_clk`` edge that takes the
write, so it reaches only every second core edge. The flag sets a fixed
number L of edges after the frame beat's handshake, and an idle
``s_frame_tready`` takes beats only on every second edge, on a phase that
the core reset release sets. The test therefore measures L and covers both
phases:

- one frame, with ``STATUS`` read from its handshake on, bounds L to a few
  edges;
- clears are placed from two edges before that window to three after it,
  first on the present ``s_frame_tready`` phase and then after a core reset
  released so that the phase moves;
- each point records a ``STATUS`` read just before the clear and the flag
  after the frame. Exactly one L must explain every point with set winning
  over clear, and the points must include a clear on edge L and one on
  edge L + 1;
- L must equal the set edge that the interface note gives for a beat taken
  by the idle block, for the first overflowing post of the bench's own sums.

The sweep runs for lane 1 and then for lane 0, on their ``P`` frames. The
overflowing add is the third of each group, post 4049 (column 17 of logical
row 63) in lane 1 and post 4036 (column 4) in lane 0, so L must be 2,061
and 2,055.

In the bench of ``signoff run signoff/westerly_trs_eco.toml --only bench``
on the patched RTL, both sweeps find that L from 13 points, and each of the
twelve cells has one frame. The twelve runs take 6.2 s of simulation
together, 2.2 s of it in ``status``. We also ran ``overflow`` and ``status`` on two
copies of the patched RTL, each with one fault, to see the new checks fail:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - ``overflow`` and ``status``
   * - relay flops bypassed, so the flag sets two edges after the add
     - fail, L is 2,060 for lane 1 and 2,054 for lane 0
   * - set 0 detects a ``Pd`` overflow above 2^31 - 1 only
     - fail, the ``Pd`` low frames of set 0 read 0 in both lanes

With the frozen RTL and the patched testbench the test fails from its first
frame, because bit 1 reads 0.

Results
-------

The table gives the runs of the frozen testbench on the frozen RTL, built
with Verilator 5.046, as they were first taken. It has not been taken again
since the last changes of the RTL (``cf24fd7``) and of the testbench
(``433c533``), so some figures are stale: in the sign-off bench of the
clean-checkout run at ``ceb4ca0`` the ``stalls`` run reads 890 AXI4-Lite
transfers against the 895 below. That bench passes every run, with
``bench_frame_cycles`` at 2,048.

.. list-table::
   :header-rows: 1

   * - run
     - frames checked
     - more than one candidate
     - notes
   * - ``workload``
     - 6
     - 4
     - ``frame_cycles`` 2,048; 392 rows committed; longest map stall 64
       cycles
   * - ``stalls``
     - 5
     - 2
     - 895 AXI4-Lite transfers
   * - ``reset_core``
     - 5
     - 4
     - one output frame cut after 303 beats
   * - ``reset_axil``
     - 5
     - 3
     -
   * - ``reset_min``
     - 9
     - 1
     -
   * - ``rows``
     - 7
     - 3
     - 32 of 32 phases; rows into the running frame offered from 162
       cycles after its latest start
   * - ``window``
     - 3
     - 0
     -
   * - ``wrap``
     - 14
     - 0
     - 3 wrap frames, 6 lane-vector frames and 5 low-scenario frames
   * - ``status``
     - 0
     - 0
     - a flag is kept for events from 2 core cycles after the clear is taken
   * - ``drain``
     - 10
     - 0
     - ``m_wave_tready`` may stay low for 1,500 cycles
   * - ``regs``
     - 2
     - 0
     - three held reads
   * - ``scroll``
     - 4
     - 4
     - 269 rows committed; longest map stall 64 cycles; 43 held
       ``MAP_STATUS`` reads

Mutants
~~~~~~~

The mutant check of sign-off fails on the current RTL. The sign-off run
``--only design,bench,coverage,mutants`` catches 25 of 30 drawn mutants
(83%, where 85% is needed) and 18 of 20 control mutants. The rows into a
running frame catch the control mutant that takes bit 2 of the fill slot as
0 where the DMA decides whether to accept a beat for a closed row. With fill
slot 63 the open then comes one cycle before the first beat is accepted, and
the row shows a one-cycle stall at the port.

The descent frame of the low scenario catches mutant 27, which inverts bit 2
of ``vd`` in the +/-2 term of Booth digit 1 of the Doppler product in lane 1.
That moves the product by 32, so ``fd`` changes only where the product lies
within 32 of a multiple of 2^24, which a random post meets about once in
2^19. In the descent every product is an exact multiple of 2^24, so every
lane 1 post whose digit is -2 loses one step of ``fd``.

The five survivors of the draw and the two of the control set change no port
value under any input, or need far more frames than a run can hold. Five
survivors of 30 leave the check one mutant short, and no test can close it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - reason
   * - 0
     - in lane 0, one Booth digit of ``vy`` is negative whenever its top bit
       is set
     - The two differ only when the digit's three bits are all 1, where the
       digit is 0. The mutant negates that zero, so its row holds all ones
       and the next row gets the +1 of the negation, which add to exactly 0.
       The tree keeps every bit of such a row, because its mask is built
       from every digit code with a zero multiplicand too. A short model of
       the rows, which is not kept in the repository, gives the exact
       product for every 12-bit ``vy`` and three random offsets each, with
       the mutant on any of the six digits.
   * - 1
     - the sequencer's read address term of lane 1 for bank 2 is dropped
     - At ``LANES`` = 2 lane 1 always takes the high half of the word that
       lane 0 reads, so lane 1 never issues a read and the term is always 0.
   * - 29
     - the sequencer's read address term of lane 1 for bank 1 is taken when
       the word is in another bank
     - The term is gated by lane 1's read, which is always 0 at ``LANES`` = 2,
       as for mutant 1.
   * - 7
     - the read enable of map bank 3 is held high
     - Each map write to bank 3 then also drives the written word onto DOUT.
       The sequencer uses a bank's registered DOUT only on the second edge
       after one of its own reads of that bank, and a read and a write never
       share an edge, so the extra data is never used.
   * - 9
     - the clock gate of output FIFO entry 0 takes the inverted clock
     - The entry is written on the falling edge with the enable and data of
       the same cycle, half a cycle earlier than normal. It is read only on
       rising edges. The write pointer meets the read pointer only when the
       FIFO is empty, where nothing is read, or full, where the credit count
       leaves no read in flight and so no push. An entry is therefore never
       written and read on one edge, and zero-delay simulation shows no
       difference. In the netlist the change would be a half-cycle path,
       which static timing covers.
   * - 93
     - buffer set 1 leaves READY on any drain start
     - A drain start for set 0 with set 1 READY needs both sets READY at
       once. A set stays in READY only while the other set drains, and it
       starts its own drain one cycle after the other set becomes FREE,
       while that set needs a whole frame of 2,048 cycles to become READY
       again.
       The readout's own assertion (``one_set_waiting``) states the same.
   * - 107
     - the carry into bits 31:16 of ``FRAME_COUNT`` is lost
     - It shows after 65,536 frames, 134 million cycles or about two and a
       half hours of simulation at the bench's speed of about 130 us a
       second.

Four-state check
----------------

``tests/x_after_reset/run.sh`` runs the RTL in Icarus from an all-X start.
Both resets are held for 12 core cycles, then the test writes and reads a
register and sends one map row of unknown data, and runs past the end of the
accumulator clear sweep. It fails if any ready or valid output, ``tlast``,
``bresp``, ``rresp`` or ``scan_out`` is unknown on any edge from the fourth
``axil_clk`` edge of reset on, or if the ID read or ``s_frame_tready`` shows
that the design is not running.

Icarus does not read the SystemVerilog of the lane and the sequencer, so the
script first elaborates the RTL with the synthesis front end (Yosys with
``read_slang`` and ``proc``, no optimization) and simulates that netlist with
the kit's standard cells and SRAM models. A multiplexer with an unknown select
is more pessimistic there than an ``if`` in the RTL.

The check passes on the RTL. On a copy of the RTL whose ``s_axil_bvalid``
flop has no reset it fails from the first checked edge.

Not checked
-----------

- The edge on which a frame starts, and the edge on which a clear acts, are
  not visible at the ports. The bench checks the window and the single step
  that they imply, not the exact edge.
- ``LANES`` other than 2, because the bench never overrides parameters.
- ``FRAME_COUNT`` past 65,535 frames, which no run reaches.
- ``test_mode`` and ``scan_en`` stay at 0. Scan shift is covered by its own
  simulation.
- The gate-level runs of sign-off pass on the synthesized netlist, from
  three random starts and from all ones. The final netlist does not exist
  yet, so that half of the check fails for now.

Own sign-off scripts
--------------------

Scripts of our own measure the targets that the sign-off command leaves
out, and ``make signoff`` runs them after it. Each takes the final database,
GDS or netlist as its argument, prints its figures, and exits non-zero on a
miss or on an input that it cannot read. The four-state run
(``tests/x_after_reset/run.sh``) and the floorplan check also run there, the
latter with ``--stage final``. At that stage the upper overall bound is the
specification's 52% in place of the placed 44%, each region stays at 60%, and
decap counts as it does in the area check.

The SDC sets no slew limit on clock paths, so there is no own clock-tree slew
script. Clock pin slew is judged by the sign-off command's clocks check.

.. list-table::
   :header-rows: 1

   * - script
     - reads
     - checks
   * - ``scripts/check_area.py``
     - a database, and the region spans in ``flow/config.mk``
     - Standard-cell utilization is at most 52% overall and 60% in each
       region. Decap covers at least 5% of the row area, and no decap cell
       lies in a channel.
   * - ``scripts/check_spares.py``
     - a database
     - Every group holds a NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, INV, BUF
       and scan flop. Unused gates have every input tied. The spare flop is
       clocked from ``clk``, reset by ``core_rst_n``, enabled by ``scan_en``
       and on a chain. No spare is in use, and every row point lies within
       100 um of a group.
   * - ``scripts/scan_shift/run.py``
     - a netlist
     - A random pattern passes intact through each of the eight chains, and
       the chain lengths account for every scan flop of the netlist.
   * - ``scripts/check_tm2_spacing.py``
     - a GDS
     - TopMetal2 lines wider than 5 um keep 5 um from a line that runs beside
       them for over 50 um (the kit's TM2.bR), taps and straps included.
   * - ``scripts/ir_by_region.py``
     - the output folder of a sign-off run
     - The worst static drop of VDD and of VSS in every floorplan region, from
       the sign-off command's own voltage maps, is within the specification's
       limit at the workload's power.
   * - ``scripts/check_keepout.py``
     - a GDS, and the keep-out in ``flow/config.mk``
     - No mask shape lies inside the keep-out on any layer, and the kit's
       no-fill markers cover it on Activ, GatPoly, Metal1 to Metal5,
       TopMetal1 and TopMetal2.
   * - ``scripts/check_antenna_strict.py``
     - a GDS, and the kit's antenna deck
     - The kit's antenna rules hold when each metal layer counts a diode or
       driver only where the layers up to it join it to the gate, and the
       limit without a diode (Ant.b, 200) applies to every net. The
       reading is made from the kit's deck at run time by three edits, and
       a deck that an edit no longer fits fails the check.

Area and spares
~~~~~~~~~~~~~~~

- Utilization is the area of every cell but filler over the row area.
  Filler is an ``sg13g2_fill`` cell or any cell that the filler step placed
  (named ``FILLER_``), so decap placed as filler counts in neither figure.
  Such decap still must not enter a channel.
- Regions are the core y spans of the floorplan note over the full core
  width. A cell across a region edge counts in part on each side. The 60%
  bound is the point at which the plan splits lane 1 between the bottom
  strip and the middle band.
- A channel is the box between a macro with its pins on its lower edge and
  the macro under it with its pins on its upper edge. The script finds the
  six channels from the macros' pins rather than from the settings.
- Spare cells are found by the ``spare_N_`` names that the spare script
  gives them. A gate is in use when its output has a load, and a flop when
  its D is not tied. A cell in use stays in its group. Before the late change
  no cell may be in use, and the run after it gives the number that the
  change takes (``--used-max``).
- The flop's clock is traced back to the ``clk`` port through buffers,
  inverter pairs and clock gates, its reset to ``core_rst_n`` and SCE to
  ``scan_en`` through buffers. Chains are traced from each ``scan_in`` port
  through SCD pins, buffers and delay cells.
- The distance from a row point to a group is the distance to the nearest
  of its nine cells. Each row is tested along its lower edge, centre line
  and upper edge. The script also prints the radius within which one group
  has all nine cells, which no target bounds.

IR drop by region
~~~~~~~~~~~~~~~~~

The sign-off command gives one drop for each net. Its ir check also writes
the voltage at every supply pin of every cell (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` in the run's folder), solved at the workload's own
power and activity with the grid fed at the TopMetal2 taps alone. The script
takes the worst pin of each net in each floorplan region from these files
and prints it beside the command's figure.

- Regions are the core y spans over the full core width. Pins in the 10 um
  gaps between regions count only in the overall row.
- Percentages are of the 1.2 V supply that the command solved at, as its own
  figure is. The limit is ``ir_drop_pct`` of the sign-off limits, 1.6% at the
  workload's power, which is the specification's 2% at 1.25 times.
- The worst pin of each file must equal the worst drop in the command's log
  for that net, to the log's three digits. A missing file or log, a line that
  cannot be read, or a file and log that disagree stop the script (exit 2).

An earlier script solved the grid itself with a vectorless current spread,
scaled to 1.25 times the workload's power, and read VDD 1.73% in the south
quad on the first layout and 2.37% on the second. We looked for the cause of
the move in the grid first and found none:

- All 120,211 VDD and VSS special-wire shapes of the two final databases
  are the same, except the north taps at W/6 and 5W/6 and their TopVia2
  arrays, which moved by 1/3 um when the sites were rounded.
- Every TopVia2 array of the two south taps lies inside its own net's
  collector in both layouts (10 x 10 cuts, 19.5 um square, on a 20 um
  collector).
- The command's maps of the two layouts agree within 0.1 mV in every
  region (VDD in the south quad 12.55 and 12.48 mV).

The move is local to that solver. Rerun on both layouts, it gave the same
figures again (1.729% and 2.374%). Before scaling, its two VDD maps part
most (39 mV, against at most 21 mV elsewhere) on a few Metal1 rails at the
east core edge of the south quad (y 896, 934 and 949 um), east of the last
VDD TopMetal1 strap at x 1,883 um. At
(1,913, 934) um they read 78.8 mV on the first layout and 116.9 mV on the
second, with the rails beside them at about 70 mV in both. The cells there
draw the same vectorless power within 2% (4.52 and 4.57 mW in the
80 x 120 um around that point, with the same largest cells), and the
command's maps read 11.4 and 11.5 mV on that rail. The solver's figure at
these rail ends thus follows neither the grid nor the load, and we did not
trace it further inside the solver.

The script was therefore replaced by the summary of the command's maps,
which carry the workload's activity.

Scan shift
~~~~~~~~~~

The netlist runs in Verilator with cell models that Yosys writes from the
typical Liberty (``read_liberty``). Liberty gives no function for the clock
gates, so ``scripts/scan_shift/clock_gates.v`` models ``sg13g2_slgcp_1`` and
``sg13g2_lgcp_1``. The SRAMs are empty shells, which shift does not use. We
do not use Icarus with the kit's Verilog models, because there a flop behind
a clock buffer can take the value that its driver has just clocked in.

``test_mode``, ``scan_en``, ``rst_n`` and ``axil_rst_n`` are held at 1. The
testbench shifts random bits into all eight chains at 25 MHz for the number
of scan flops plus 256 cycles, three times: with ``clk`` alone, with
``axil_clk`` alone and with both. A flop on the wrong clock therefore breaks
its chain in one of the first two passes. A chain's length is the delay at
which its output repeats its input on every bit after it has filled, at
least 128 bits. The check requires that:

- chains 0 to 6 come through with ``clk``, chain 7 with ``axil_clk``, and
  all eight with both, at the same lengths,
- the lengths add up to the scan flops of the netlist, and no flop or latch
  is outside scan,
- the seven ``clk`` chains differ by at most 8 flops. Seven equal chains
  leave up to six fewer flops in the last, and a synchronizer's first stage
  kept with its second adds one.

Results
~~~~~~~

The figures below are from the second routed layout and its netlist, as
``make signoff`` ran them (the runs record of the second layout).

.. list-table::
   :header-rows: 1

   * - script
     - figures
     - result
   * - ``check_area.py``
     - 54.3% overall, 40.9% north quad, 62.8% middle band, 58.0% south
       quad, 51.0% bottom strip, decap 5.10%, none in the six channels
     - fails on the overall and middle-band bounds
   * - ``check_spares.py``
     - 242 groups, all whole and none in use, 242 spare flops on the chains,
       farthest row point 88.3 um from a group (114.2 um from all nine cells
       of one)
     - passes
   * - ``scan_shift/run.py``
     - chains 0 to 5 of 1,407 flops, chain 6 of 1,401 and chain 7 of 143,
       9,986 in all, the same in every pass
     - passes
   * - ``check_tm2_spacing.py``
     - 10 TopMetal2 lines, no violation
     - passes
   * - ``ir_by_region.py``
     - VDD 0.742, 1.035, 1.040 and 0.944% and VSS 0.655, 1.023, 1.092 and
       0.960% in the north quad, middle band, south quad and bottom strip,
       beside the command's 1.092% (13.10 mV, VSS), at 163.1 mW
     - passes
   * - ``check_keepout.py``
     - no mask shape inside the keep-out on 42 layers; no no-fill marker on
       any of the nine layers
     - fails on the markers, which the fill script did not draw yet
   * - ``check_floorplan.py --stage final``
     - 54.3% overall, 40.9% north quad, 62.8% middle band, 58.0% south
       quad, 51.0% bottom strip; keep-out, pins, macros, layers and the
       eight chains pass
     - fails on the overall and middle-band bounds

The rows of ``ir_by_region.py``, ``check_keepout.py`` and the final stage
of the floorplan check come from the same run's folder and databases, run
after it, since these scripts replaced the own IR solver and the placed-stage
floorplan check of that run. The GDS filled again by the current fill script
(markers drawn on all nine layers, densities as in the run) passes
``check_keepout.py``.

Each script has a test (``tests/test_check_area.py``,
``tests/test_check_spares.py``, ``tests/test_scan_shift.py``,
``tests/test_check_tm2_spacing.py``, ``tests/test_ir_by_region.py``,
``tests/test_check_keepout.py``, ``tests/test_check_antenna_strict.py``)
that builds a small block, netlist, GDS or sign-off folder and sees it
pass. It then breaks one rule at a time, and an
unreadable input, and sees the script fail on each. The IR summary starts
from the made-up run folder in ``tests/cases/ir_run`` and sees a pin over
the limit in one region, a region without pins, an unreadable line, a
missing log, a log that disagrees with its file and a report without the
figure each fail. The keep-out test draws a die with a cell, fill and the
markers, then a fill square and a cell inside the keep-out, a missing
TopMetal2 marker and markers 10 um short. The antenna test draws a gate
whose contact joins 400 um2 of Metal1, and sees it fail with no diode,
pass with a diode on Metal1 and fail with a diode joined only through
Metal2 (which the kit's own reading passes). It also sees the check fail
on a deck that one edit no longer fits, on a missing GDS and on a
klayout run that writes no report, a broken report or a short log.

The scripts do not check scan capture, or shift timing, which sign-off
judges in the ``shift`` mode. The simulation has two states, so an unknown
in a chain shows only as a lost pattern.
