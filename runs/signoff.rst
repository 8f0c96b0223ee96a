First sign-off of the routed layout
===================================

The final database (6_final.odb, 106,981 placed cells, metal fill without
TopMetal2) and its GDS went through the sign-off command first in three
groups (timing and layout, the decks, and the logic checks) and then in one
whole run with ``--record``, which wrote ``runs/signoff.csv``. The whole run
is at the end of this record.

Timing and layout
-----------------

::

    SIGNOFF FAIL westerly_trs (not signed off): 11 passed; failed: antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, slow
     - -2.356 ns (71 endpoints)
     - 0
   * - setup slack, func, typical and fast
     - +1.439 and +2.245 ns
     - 0
   * - hold slack, worst of all corners
     - -0.330 ns
     - 0
   * - clock latency (mean of clk registers, slow)
     - 3.97 ns
     -
   * - port skew
     - 0.631 ns
     - 0.5 ns
   * - clock pin slew at typical
     - 546 ps (15 pins)
     - 150 ps
   * - router violations
     - 0
     - 0
   * - antenna nets
     - 3
     - 0
   * - power
     - 163.3 mW
     -
   * - static IR drop
     - 1.09% (13.1 mV)
     - 1.6%
   * - wire length
     - 5.42 m, 661,776 vias
     -

Placement, macros, grid, routing, power, IR drop, corners, parasitics, SDC,
constrained and exceptions passed, and so did size, structure, crossings and
equivalence (scan_en at 0) in the logic group. The bench passed on the final
netlist (gatesim, 24 items), and LVS passed with the SRAMs as the kit's black
boxes, after 23 minutes. The worst setup path is in the sequencer,
from ``u_seq/word_bank[0]`` to ``u_seq/post_elev[17]``, a net between the two
map channels that runs round the bank macros. Slew and capacitance misses are
on long lane and accumulator nets that detailed routing made longer than their
guides, since design repair last ran on global routes. The clock pins over
150 ps sit on the leaves that also drive SRAM clock pins, whose buffers were
not upsized when the macros joined them.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check_area
     - FAIL: utilization 54.3% (limit 52%), middle band 62.9% (limit 60%),
       decap 5.10% of rows, no decap in the six channels
   * - check_spares
     - PASS: 242 groups, farthest row point 90.1 um from a group
   * - scan_shift
     - PASS: 9,986 scan flops in 8 chains
   * - check_tm2_spacing
     - PASS: 10 TopMetal2 lines, no TM2.bR violation
   * - check_floorplan
     - FAIL on utilization only (49.2% against the placed bounds of 35 to 44%);
       macros, layers and chains pass
   * - x_after_reset
     - PASS: control outputs known from cycle 8

Decks
-----

LVS passed. The density rules ran on the filled GDS (19 minutes):

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - limit
   * - Activ
     - 33.62%
     - 35 to 55%
   * - GatPoly
     - 21.19%
     - at least 15%
   * - Metal1 to Metal5
     - 30.27, 23.43, 26.61, 30.68, 31.01%
     - 35 to 60%
   * - TopMetal1
     - 31.46%
     - 25 to 70%
   * - TopMetal2
     - 0.13%
     - 25 to 70%

The metal fill of the flow's rules (1.2 um between fill shapes) is not dense
enough, and Activ has no fill yet. TopMetal2 is left to the chip. The main and
extra rule decks were still running when the time for this pass ran out, so
their markers are not known.

The rtl check of the logic group found 804 of 10,346 registers whose next
state differs from the RTL, with 213 RTL registers of the lanes' square-root
stages left without a partner. The final netlist equals the synthesized one
(equiv passes), so the difference lies between the RTL and synthesis.

Whole run
---------

The whole run read the same database, GDS and synthesized netlist from a
copy, on five cores, with ``patience = 3``. Every check ran, and it took
67 minutes::

    SIGNOFF FAIL westerly_trs (not signed off): 23 passed; failed: drc; open: rtl, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, structure, bench, placement, crossings, grid, equiv,
coverage, parasitics, corners, exceptions, constrained, sdc, lvs, power,
macros, ir, routing, gatesim (24 of 24), mutants and goals passed. The
antenna, slack, clocks and electrical items are the ones above. The main and
extra rule decks (862 rules with density) finished this time:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cause
   * - ``topvia2_drw_Offgrid``
     - 960
     - TopVia2 cuts of the taps off the 5 nm grid
   * - ``topmetal2_drw_Offgrid``, ``topmetal2_pin_Offgrid``
     - 16 and 16
     - tap edges at x = die width / 6 and 5/6 (298.33 um and so on)
   * - ``AFil.g``, ``M1.j`` to ``M5.j``, ``M1Fil.h`` to ``M4Fil.h``, ``TM2.c``
     - 35
     - layer densities, as in the decks run above

The grid script put the north tap sites at a sixth of the die width, which
is off the manufacturing grid. The sites are now rounded to whole microns.
No other rule of the main or extra tables had a marker, so this run is the
first with the decks complete.

The rtl check failed as before (804 registers), because this run began ahead
of the fix. Synthesis keeps the lanes' square-root stage arrays as memories,
drops the bits that are always 0 and names each remaining flop by its
reshaped word and column, so the check paired the wrong bits
(``radicand_q[5][0]`` of the netlist holds the RTL's ``radicand_q[5][4]``).
The ``[[retimed]]`` entries for those arrays, run with ``--only rtl`` on the
same netlist, prove 10,410 of 10,410 registers, 109 of 109 outputs and 3,632
of 3,632 macro inputs, and the check passes. Nothing is retimed. A Verilator
run of each lane's synthesized netlist against the RTL over 200,000 random
cycles, outside the project's tests, found no mismatch.

The recorded figures, from ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst of all modes and corners)
     - -2.356 ns
   * - hold slack
     - -0.330 ns
   * - cell area
     - 1.637 mm^2
   * - wire length
     - 5.42 m
   * - power
     - 163.3 mW
   * - synthesized cells
     - 96,457
   * - frame cycles, frame rate
     - 2,048, 58,596 frames/s
