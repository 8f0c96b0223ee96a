Fourth layout
=============

The fourth layout keeps the frozen RTL of ``cf24fd7`` and the third layout's
flow, and changes the floorplan (commit ``290c21f``). It was built from an
empty build folder in a worktree of that commit, with
``make signoff SIGNOFF_FLAGS=--record`` on ten cores.

Cause
-----

On the third layout the router's shorts sat over lane 1's macros, and the
middle band ended at 62.0% against the 60% limit. We counted the nets of
its placed database whose pins lie both north and south of the south quad:
138. About 65 of them ran straight across the macro stack, from two
clusters that the placer had spread into the middle of the bottom strip
because the middle band was full, each with only a few nets to the rest of
its unit:

.. list-table::
   :header-rows: 1

   * - cluster
     - cells in the bottom strip
     - nets across the south quad
   * - lane 0, one square-root stage (``g_root``)
     - 2,851
     - 36
   * - DMA slot logic and bank 2's address multiplexer, beside the
       sequencer's read addressing (915 cells)
     - 877
     - 28

Another 35 are lane 1 nets to the 842 lane 1 cells left in the middle band.

The south quad stood 10 um below bank 3, with two halos between its sets,
so those nets could only cross on TopMetal1 and Metal5 over the macros or
detour through the side strips.

Fix
---

- Lane 1's quad moved down by 100 um (south quad 760 to 1,300 um), and the
  bank stack is placed from the middle band's north edge. That leaves 21
  rows (79.4 um) between bank 3's halo and the south quad's, and the middle
  band's rows grow from 1.031 to 1.207 mm^2.
- The two sets of each quad stand 60 um apart instead of 20, a 40 um
  corridor of rows across each quad.
- The route ECO is back to two antenna rounds, since four left more router
  shorts after each on the third layout.

A variant with the band change alone (no corridor) was placed and globally
routed beside it, on five cores each.

.. list-table::
   :header-rows: 1

   * - figure
     - third layout
     - band change only
     - band change and corridor
   * - nets across the south quad, placed
     - 138
     - 106
     - 84
   * - middle band, placed
     - 47.4% of 1.031 mm^2
     - 44.2% of 1.207 mm^2
     - 45.4% of 1.207 mm^2
   * - placed setup, clk, slow
     - -0.167 ns
     - -0.275 ns
     - -0.335 ns
   * - hold delay cells at the tree
     - 3,211
     - 3,186
     - 2,502
   * - global route: overflow, wirelength
     - 0, 6.98 m
     - 0, 7.28 m
     - 0, 6.92 m
   * - global route: func setup slow, hold fast
     - -3.461 / -0.707 ns
     - -4.143 / -0.494 ns
     - -3.023 / -0.500 ns

We took the corridor. The router's first iterations then read::

    [INFO FLW-0970] route_repair func: setup slow -0.015, tns slow -0.02, hold slow -0.155, setup fast 2.140, tns fast 0.00, hold fast -0.206
    [INFO FLW-0980] Decap: 17761 cells, 5.10% of 3.316 mm^2 of rows, 6 channels kept clear.

Detailed routing went to 0 violations in its 11th iteration (25,372, 8,068,
6,949, 418, 139, 29, 23, 8, 8, 1, 1, 0), in about 20 minutes. The third
layout's fourth start had 23 left after 40 iterations and 95 minutes.

Route ECO at nominal RC and the first sign-off run
--------------------------------------------------

The route ECO (flow of ``290c21f``) then read::

    [INFO FLW-0970] route_eco_before func: setup slow -0.234, tns slow -0.49, hold slow -0.219, setup fast 2.430, tns fast 0.00, hold fast -0.265
    [INFO FLW-0980] 666 cells added, resized or moved, 246 SRAM and 298 endpoint hold cells, 679 nets to route again.
    [INFO FLW-0970] route_eco func: setup slow 0.083, tns slow 0.00, hold slow 0.111, setup fast 2.162, tns fast 0.00, hold fast -0.037
    [INFO FLW-0971] route_eco design rules: max_slew slow 1, max_capacitance slow 22, max_slew fast 1, max_capacitance fast 22

with no router violation left and one antenna net after two rounds. The
whole ``make signoff SIGNOFF_FLAGS=--record`` run on it gave:

.. list-table::
   :header-rows: 1

   * - check
     - third layout (``d246fc1``)
     - fourth layout, route ECO at nominal RC (``290c21f``)
   * - setup, func, slow
     - -1.178 ns, 78 endpoints
     - -0.312 ns, 35 endpoints, worst ``u_seq/seq_rd_en[3]`` to
       ``u_dma/wait_data[42]``
   * - hold, fast
     - -0.134 ns, 5 endpoints
     - -0.036 ns, 2 endpoints (lane 0 ``acc_p[1]`` into the set 1 P
       macro's ``A_DIN[1]``)
   * - clock pin slew, typical
     - passes
     - 248 ps on 2 of 9,079 pins (limit 150 ps), lane 0 flops in the
       bottom strip on a leaf 270 um away
   * - fanout, slew, capacitance at slow
     - 8, 38, 59 pins over
     - 0, 3, 64 pins over
   * - routing, LVS
     - 28 shorts, 2 LVS shorts
     - clean
   * - antenna
     - 1 net
     - 1 net, ``post_x[2]`` at a hold cell (ratio 649)
   * - DRC with fill
     - TM2.c only
     - TM2.c only
   * - IR drop
     - 1.079% at 164.8 mW
     - 1.008% at 163.1 mW (worst region south quad, VDD)
   * - utilization, final
     - 50.2%, middle band 62.0%
     - 49.4%, middle band 58.4%, south quad 52.3%
   * - spares, scan shift, keep-out, TopMetal2, four-state, floorplan
     - pass (spares 93.4 um)
     - pass (252 groups, 89.8 um)

The stage's own timing was optimistic by 0.40 ns at slow. The same path
(``seq_rd_en[3]`` to ``wait_data[42]``) read +0.094 ns in a single-corner
session on the stage's parasitics and -0.312 ns on sign-off's, with
capacitances 8 to 11% higher in sign-off's file: sign-off scales the kit's
nominal extraction to maximum RC at slow and minimum RC at fast (its SPEF
headers read ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), while the stage
read the nominal extraction at both corners. The clock pin slew misses are
two lane 0 square-root flops that the placer left in the bottom strip, on a
leaf buffer in lane 1's quad channel.

The late change's ECO on this layout (mapping of ``290c21f``) used 40 spare
groups and gave setup -3.473 ns at slow on a detect path, the same frozen
hold misses, 2 fanout misses from spare stand-ins and a farthest row point
350.6 um from a free group.

Route ECO at sign-off's RC
--------------------------

From commit ``984a69f`` each corner of the route ECO reads the stage's
extraction with its capacitance unit scaled as sign-off scales it (1.12 at
slow, 0.88 at fast), and a register clock pin whose slew at slow is over
150 ps gets its own copy of its leaf buffer. The stage ran again on the same
routed database (``5_3_fillcell.odb``), and its figures now match
sign-off's::

    [INFO FLW-0970] route_eco_before func: setup slow -0.939, tns slow -9.08, hold slow -0.185, setup fast 2.508, tns fast 0.00, hold fast -0.269
    [INFO FLW-0971] route_eco_before design rules: max_slew slow 121, max_capacitance slow 111, max_slew fast 1, max_capacitance fast 28
    [INFO FLW-0989] g_lane\[0\].u_lane/g_root\[9\].remainder_q\[3\]$_DFF_P_ clock pin at 0.300 ns gets its own copy of g_lane\[0\].u_lane/clock_leaf_5730770.
    [INFO FLW-0980] 773 cells added, resized or moved, 306 SRAM and 278 endpoint hold cells, 926 nets to route again.
    [INFO FLW-0970] route_eco func: setup slow -0.150, tns slow -0.17, hold slow 0.083, setup fast 2.474, tns fast 0.00, hold fast -0.060
    [INFO FLW-0971] route_eco design rules: max_slew slow 3, max_capacitance slow 22, max_slew fast 1, max_capacitance fast 0

Sign-off of that database (``make signoff SIGNOFF_FLAGS=--record`` in a
worktree of ``6827aa0``, on the build of the run above) read setup -0.150 ns
at slow on 2 endpoints (lane 1 set 1 ``add_from_read`` to ``near_d[31]``),
hold -0.060 ns at fast on 9 endpoints and -0.005 ns at typical on one,
3 slew and 22 capacitance pins over at slow, one antenna net (``post_x[2]``
again), and clean clocks, fanout, routing and LVS.
DRC with fill showed TM2.c alone, IR drop 1.006% at 162.9 mW, and the
project's own checks passed (utilization 49.4%, middle band 58.4%; spares
89.8 um; scan shift, TopMetal2 spacing, drop by region, floorplan and
keep-out). Its late-change branch stopped in the spare mapping: an
antenna-reach string went back to a spare that it had taken in the other
polarity (``list.remove``), fixed in ``eae2bac``.

Second route ECO round and the recorded sign-off run
----------------------------------------------------

A second round of the same stage now runs on the first round's database
(``Makefile``, ``5_5_route_eco``). Its first try stopped at once: the round
names its tree buffer copies by a fixed prefix and a count, and the first
round had taken those names (``invalid command name "NULL"`` from
``dbInst_create``). The first round's copies are renamed before the second
round reads the database (``flow/scripts/route_eco_names.py``). The round
then read::

    [INFO FLW-0970] route_eco_before func: setup slow -0.150, tns slow -0.17, hold slow 0.083, setup fast 2.474, tns fast 0.00, hold fast -0.060
    [INFO FLW-0980] 186 cells added, resized or moved, 78 SRAM and 90 endpoint hold cells, 177 nets to route again.
    [INFO FLW-0970] route_eco func: setup slow 0.015, tns slow 0.00, hold slow 0.043, setup fast 2.475, tns fast 0.00, hold fast -0.007
    [INFO FLW-0971] route_eco design rules: max_slew slow 3, max_capacitance slow 16, max_slew fast 1, max_capacitance fast 0

with no router violation and no antenna net left.

``make signoff SIGNOFF_FLAGS=--record`` then ran at ``817b547`` on that
build (runs/signoff.csv). Sign-off of ``westerly_trs`` read SIGNOFF OPEN:
every check passes or stands in a pending row.

.. list-table::
   :header-rows: 1

   * - check
     - first round at sign-off's RC (``6827aa0``)
     - second round (``817b547``)
   * - setup, func, slow
     - -0.150 ns, 2 endpoints
     - +0.015 ns, met
   * - hold, fast / typical
     - -0.060 ns (9 endpoints) / -0.005 ns (1)
     - -0.007 ns (1 endpoint, DMA ``skid_data[38]`` into bank 1's
       ``A_DIN[38]``) / met
   * - slew, capacitance at slow
     - 3, 22 pins over
     - 3, 16 pins over
   * - antenna
     - 1 net
     - none
   * - clocks, fanout, routing, LVS, IR, bench, gatesim, equiv, rtl
     - pass
     - pass (IR 1.007% at 163.0 mW)
   * - DRC with fill, mutants
     - TM2.c; 25 of 30 (``tool:`` rows)
     - TM2.c; 25 of 30 (``tool:`` rows)

The project's own checks all passed: utilization 49.5% (middle band 58.5%,
south quad 52.6%), decap 5.10% with the channels clear, 252 spare groups
with the farthest row point at 89.8 um, scan shift over 9,079 flops,
TopMetal2 spacing, keep-out, drop by region, floorplan at the final stage
and the four-state check. The clock report reads clk insertion 3.05 to
4.26 ns at slow with 1.21 ns of skew, about what the third layout had.

What stays open on the frozen layout:

- The hold miss of 0.007 ns. Neither round's hold repair padded that SRAM
  data input; why is not traced yet.
- Three slew pins: bank 2's ``A_ADDR[8]`` (0.951 against 0.595 ns) and a
  DMA net, each driven by a ``buf_4`` 600 to 700 um away, from DMA logic in
  lane 1's quad channel and the west strip. Neither round buffered them.
- Sixteen capacitance pins, up to 6% over, on long lane 0 square-root and
  readout nets.

Touch-up rounds
---------------

Both repair rounds left the same nets over their limits, because
``repair_design`` in a session that reads SPEF has no wire estimate for a
net that it would buffer::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 26 slew violations.
    [INFO RSZ-0036] Found 169 capacitance violations.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 185 nets.

It resized drivers and left long nets alone: bank 2's ``A_ADDR[8]`` hangs
on a ``buf_4`` 1 mm away in lane 1's quad channel, two DMA select nets run
from the west strip to loads between the banks 700 um off, and the
capacitance misses are flop and readout outputs driving 500 to 750 um of
wire, plus five SRAM outputs over their 64 fF. The hold miss came out of
the second round itself: bank 1's ``A_DIN[38]`` read +0.216 ns at fast on
that round's input (worst path from ``wait_data[38]``) and -0.007 ns on its
output (from ``skid_data[38]``). What in the round sped up the
``skid_data`` path, a repair or the rerouting, is not traced.

Two touch-up rounds of the same stage now follow (``ROUTE_ECO_MODE =
touchup``, ``flow/scripts/route_touchup.tcl``). Each reads the previous
round's database on extracted parasitics, lists the pins over a slew or
capacitance limit at slow from ``report_check_types``, and buffers each such
net with a ``buf_4`` that drives all its loads: halfway to the loads'
centre for a cell driver, a tenth of the way for an SRAM output, moved to
the nearest macro edge where that point falls in a halo. A driver whose
loads all lie within 300 um would be resized instead; no net on this layout
qualified, so that branch has not run. Endpoints then short of 0.05 ns of
hold at fast, with 1 ns of setup slack, get a delay cell at the pin.

The first try placed the buffers on the straight line only and took the
first point outside a macro, which put the DMA buffers 40 um from their
drivers in the west strip; it was stopped before routing. The second padded
hold before buffering: the buffers then sped up the short paths from lane
0's ``acc_pd[1]`` and ``acc_p[28]`` into four SRAM data inputs of lane 0's
set 1, to -0.107 ns at fast, which that session could not see because it
times a split net on its old parasitics; padding after the buffers, the
order kept, read the same. A second touch-up round now reads them
extracted and pads them.

With the limits read as sign-off reads them (``f6afc74``), the rounds
buffered 18 nets, and the whole sign-off of ``westerly_trs`` at ``7fa4ac4``
read SIGNOFF OPEN with only the two ``tool:`` rows open (TM2.c and
mutants): setup, hold, slew, capacitance and fanout all passed. That run
was stopped in its late-change branch, which had read
one capacitance pin over, ``u_readout/_1744_`` at 300.0002 fF against 300,
a pin that the frozen layout met at exactly 300.0000 fF. The touch-up
now lists its misses on 5% more capacitance than sign-off reads
(``ROUTE_TOUCHUP_MARGIN``, ``c29ff6b``), so that no pin is left at its
limit:

::

    [INFO FLW-0971] route_eco_before design rules: max_slew slow 3, max_capacitance slow 16, max_slew fast 1, max_capacitance fast 0
    [INFO FLW-0972] Touch-up: 5 hold cells, 0 drivers resized, 34 nets buffered.
    [INFO FLW-0970] route_eco func: setup slow 0.014, tns slow 0.00, hold slow 0.066, setup fast 2.475, tns fast 0.00, hold fast -0.095
    [INFO FLW-0971] route_eco design rules: max_slew slow 0, max_capacitance slow 0, max_slew fast 0, max_capacitance fast 0
    [INFO FLW-0972] Touch-up: 8 hold cells, 0 drivers resized, 0 nets buffered.
    [INFO FLW-0970] route_eco func: setup slow 0.014, tns slow 0.00, hold slow 0.212, setup fast 2.475, tns fast 0.00, hold fast 0.060

The two rounds added 47 cells and rerouted 45 nets, and each ended with no
router violation.

``make signoff SIGNOFF_FLAGS=--record`` then ran at ``c29ff6b`` on that
build (runs/signoff.csv). Sign-off of ``westerly_trs`` read SIGNOFF OPEN
with only the ``tool:`` rows open:

.. list-table::
   :header-rows: 1

   * - check
     - second repair round (``817b547``)
     - touch-up rounds (``c29ff6b``)
   * - setup, func, slow / typical / fast
     - +0.015 / met / met
     - +0.014 / +1.777 / +2.486 ns
   * - hold, fast / typical / slow
     - -0.007 ns (1 endpoint) / met / met
     - +0.060 / +0.133 / +0.212 ns
   * - slew, capacitance at slow
     - 3, 16 pins over
     - met
   * - fanout, clocks, routing, antenna, LVS
     - pass
     - pass
   * - IR drop at the workload
     - 1.007% at 163.0 mW
     - 1.006% at 162.9 mW
   * - DRC with fill, mutants
     - TM2.c; 25 of 30 (``tool:`` rows)
     - TM2.c; 25 of 30 (``tool:`` rows)

The own checks all passed again (utilization 49.5%, middle band 58.6%;
decap 5.10%; spares 89.8 um; scan shift; TopMetal2 spacing; keep-out; drop
by region; floorplan; four-state). The clock report reads clk 3.05 to
4.27 ns at slow with 1.22 ns of skew. The run's late-change sign-off was
ended by the machine's out-of-memory killer (its Python process at 11.7
GB, beside the frozen layout's DRC and other runs) and was run again alone
with ``--record``.

Reading the hold lists for this record showed that ``hold_endpoints``
returns each SRAM input pin twice (once among the macros' inputs, once
among the registers' data pins), so a round of ``pad_hold`` gives such a
pin two delay cells: the first route ECO round put 306 cells on 153 SRAM
inputs, two each. The SRAM inputs keep their 1.5 ns setup reserve, so this
costs area and not timing. It is left in the frozen flow, since mending it
changes every stage from the clock tree on; the touch-up rounds take each
pin once.

Closing run from a clean checkout
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a new clone of ``ceb4ca0``
with an empty build folder, on ten cores. The flow reached the filled GDS
in 2 h 22 min and the sign-off of ``westerly_trs`` took 45 min, most of it
in DRC. Every stage from synthesis to the second repair round wrote the
same database as the build of the ``c29ff6b`` record, byte for byte
(``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
``5_3_fillcell.odb`` and both repair rounds' ``5_route.odb``). The first
touch-up round then read that identical database, made the same edits (34
nets buffered, 5 hold cells) and routed them differently::

    clean checkout:  [INFO DRT-0186] Done with 52362 vertical wires in 6 frboxes and 36543 horizontal wires in 9 frboxes.
    c29ff6b record:  [INFO DRT-0186] Done with 52404 vertical wires in 6 frboxes and 36456 horizontal wires in 9 frboxes.

Both routes ended with no violation, and the stage's hold at fast read
+0.055 ns against +0.060 ns after the second touch-up round. The touch-up's
detailed route is therefore not repeatable from run to run at a pinned
thread count, while the repair rounds are; the cause is not traced. The
sign-off of the frozen layout read SIGNOFF OPEN with the two ``tool:`` rows
open, as before:

.. list-table::
   :header-rows: 1

   * - check
     - ``c29ff6b`` record (carried build)
     - clean checkout of ``ceb4ca0``
   * - setup, func, slow / typical / fast
     - +0.014 / +1.777 / +2.486 ns
     - +0.014 / +1.776 / +2.486 ns
   * - hold, fast / typical / slow
     - +0.060 / +0.133 / +0.212 ns
     - +0.055 / +0.133 / +0.221 ns
   * - slew, capacitance, fanout, clocks, routing, antenna, LVS
     - pass
     - pass
   * - IR drop at the workload
     - 1.006% at 162.9 mW
     - 1.006% at 162.9 mW
   * - DRC with fill, mutants
     - TM2.c; 25 of 30 (``tool:`` rows)
     - TM2.c; 25 of 30 (``tool:`` rows)

The own checks passed again with the same figures (utilization 49.5%,
middle band 58.6%, decap 5.10%, spares 89.8 um, 9,079 scan flops in eight
chains, TopMetal2 spacing, keep-out, drop by region, floorplan, four-state
from cycle 8). The clock report reads clk 3.053 to 4.279 ns at slow with
1.227 ns of skew, axil_clk 0.170 ns.

The run's late-change branch built the ECO with the mapping of ``ceb4ca0``
beside the frozen layout's sign-off and started its own sign-off while the
frozen layout's DRC still ran. With a trial ECO route on the same machine,
memory ran out and the kernel ended the ECO's sign-off process (12.0 GB)::

    Out of memory: Killed process 31145 (python3) total-vm:15819472kB, anon-rss:11957496kB

This was the second such loss. ``make signoff`` now builds the ECO beside
the frozen layout's sign-off but starts the ECO's sign-off only after it,
as ``make signoff-eco`` (``5ddb78b``), which also carries the pipelined
overflow detect of the ECO notes. The clone was brought forward to
``5ddb78b``, which changes no input of a frozen stage, and ``make
signoff-eco SIGNOFF_FLAGS=--record`` ran on the same build.

The ECO's whole sign-off read setup -0.007 ns at slow on a frozen carry
path of lane 1 set 1 and hold -0.060 ns at fast on lane 0 set 1's capture
flop, with routing, antennas, LVS, the static drop, ``frozen``, equiv,
bench and mutants passing and DRC open only on TM2.c (the ECO notes,
section "Sign-off on the clean checkout's frozen layout")::

    SIGNOFF FAIL westerly_trs_eco (not signed off): 27 passed; failed: antenna; open: drc, slack

The one failed item is the pending row for the antenna net of the earlier
mapping, which no longer breaks the rule (``nothing fails under the pending
row westerly_trs_eco:antenna:nets: remove the row``). With that row and the
ECO's mutants row removed, ``signoff run --only antenna,slack,mutants`` on
the same database read antenna and mutants passing and slack open on the
two pending rows. ``check_spares.py`` read 159 spare cells in use, 203 of
252 groups whole and a row point 376.1 um from a free group; the mapping
had printed 164 spare cells, and the difference of five is not traced.
``make handoff`` then built every view from the post-ECO database.
