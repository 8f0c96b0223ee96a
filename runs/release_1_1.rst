Release 1.1 run
===============

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` in a new
clone of commit ``8f90a03`` with an empty build folder, on the machine's
fifteen cores (the flow's own thread counts, sign-off at ``-j 8``), with
ECO mapping trials of four threads each pinned to cores 7 to 14 beside it
for most of its length. It rebuilt the frozen layout from the frozen RTL, signed it
off with the project's own checks, built the late change's metal-only ECO
on it, and signed off the post-ECO database with the ECO's own
configuration. The figures in ``runs/signoff.csv`` come from this run.
``make handoff`` then built the hand-off views from its post-ECO database.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis to the filled GDS of the frozen layout
     - 2 h 00 min
   * - sign-off of ``westerly_trs`` (DRC 38 min of it)
     - 38 min
   * - own checks and the clock report
     - 4 min
   * - sign-off of ``westerly_trs_eco``, the LVS short check and spare
       coverage (the ECO was built beside the first sign-off)
     - 39 min
   * - hand-off views
     - 1.5 min

Frozen layout
-------------

Every database from synthesis to the final layout equals the second
release attempt's (``f42dd2e``, run record "Release 1.1 release
attempts") byte for byte: ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_4_route_eco.odb``, the second
round's ``5_route.odb``, ``6_1_fill.odb``, ``6_final.odb``, ``6_final.v``
and ``6_final_fill.gds``. ``5_1_grt.odb`` differs in the one byte of each of its
1,265 records that differed between the two attempts as well, with no
effect downstream. So the frozen figures are the second attempt's, and the
pending rows at ``8f90a03`` turn its verdict from FAIL to OPEN::

    SIGNOFF OPEN westerly_trs (not signed off): 26 passed; open: mutants, drc, lvs; not applicable: frozen, rebuilt, levels, faults, record
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (970.00, 1455.00) in westerly_trs
    fail shorts: 1 shorts: u_seq/_1569_ [u_seq/_4636_/Y (542.88, 625.59)] with u_seq/_1746_ [u_seq/_4834_/Y (482.40, 663.39)]
    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    check_lvs_shorts: PASS (1 of 1 reported shorts are the cut reading alone)

.. list-table::
   :header-rows: 1

   * - check
     - release run
   * - setup, func, slow / typical / fast
     - +0.121 / +1.969 / +2.633 ns
   * - hold, func, fast / typical / slow
     - +0.005 / +0.099 / +0.161 ns
   * - shift mode, setup slow and hold fast
     - +2.453 ns, +0.005 ns
   * - port skew, clock pin slew, slew, capacitance, fanout
     - 301 ps; pass
   * - routing, antenna, equiv, bench, gatesim, coverage, rtl
     - pass
   * - power at the workload, static drop
     - 118.72 mW (clock group 23.26 mW), 0.733% (8.79 mV)
   * - DRC with fill
     - TM2.c only (``tool:`` row)
   * - LVS
     - one short, ``u_seq/_1569_`` with ``u_seq/_1746_``, which the
       command's Magic reading of two Via1 cuts at the minimum space makes
       and the GDS does not hold (``tool:`` row;
       ``scripts/check_lvs_shorts.py`` passes)
   * - mutants
     - 25 of 30, 18 of 20 in control logic (``tool:`` row)

The own checks passed: utilization 46.0% (north quad 33.6%, middle band
53.6%, south quad 46.6%, bottom strip 42.3%), decap 5.10% with none in the
six channels, 514 spare groups with every row point within 82.9 um of one
and 88.8 um of a second, 9,341 scan flops in chains of 1,314 and 143
flushed in simulation, ten TopMetal2 lines with no TM2.bR violation, the
drop by region (VDD / VSS in %: north quad 0.506 / 0.485, middle band
0.733 / 0.714, south quad 0.719 / 0.696, bottom strip 0.619 / 0.640), the
floorplan at its final stage, the keep-out, and known control outputs
from cycle 8 after reset. ``make clock-report`` failed on missed aims
(below; pending row ``clock_report``).

Power by kind (``scripts/power_by_kind.py`` on ``6_final.odb`` and
sign-off's ``power/instances.tsv``), against the Release 1.0 run:

.. list-table::
   :header-rows: 1

   * - kind
     - Release 1.0 cells
     - Release 1.0 (mW)
     - Release 1.1 cells
     - Release 1.1 (mW)
   * - clock buffers
     - 3,869
     - 66.39
     - 2,343
     - 22.99
   * - clock gates
     - 14
     - 0.04
     - 55
     - 0.27
   * - hold cells
     - 4,596
     - 2.25
     - 1,035
     - 0.59
   * - flops
     - 8,827
     - 46.17
     - 8,827
     - 45.96
   * - SRAMs
     - 12
     - 28.28
     - 12
     - 28.27
   * - spares
     - 3,024
     - 1.41
     - 6,168
     - 2.82
   * - other logic
     - 73,478
     - 18.32
     - 73,536
     - 17.80
   * - all, with decap, fill and taps
     - 279,074
     - 162.86
     - 288,153
     - 118.72

Hold cells by stage (``scripts/stage_cells.py``): 385 at the tree stage,
694 after detailed routing, 995 after the first repair round of the route
ECO and 1,035 in the final layout (Release 1.0: 2,661, 3,791, 4,409 and
4,596).

Clock report on the final layout (``make clock-report``, sign-off's
parasitics):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max (ns)
     - skew (ns)
     - port registers from the mean (ns)
     - worst sink slew (ps)
   * - clk, slow
     - 2.452 / 2.761 / 3.381
     - 0.929
     - 0.317
     - 277
   * - clk, typical
     - 1.604 / 1.804 / 2.310
     - 0.706
     - 0.262
     - 173
   * - clk, fast
     - 1.019 / 1.139 / 1.512
     - 0.493
     - 0.195
     - 113
   * - axil_clk, slow
     - 2.623 / 2.675 / 2.796
     - 0.173
     - 0.094
     - 94
   * - axil_clk, typical
     - 1.692 / 1.727 / 1.804
     - 0.112
     - 0.061
     - 59
   * - axil_clk, fast
     - 1.055 / 1.079 / 1.125
     - 0.069
     - 0.037
     - 39

Aims met: ``axil_clk``'s mean within 0.1 ns of ``clk``'s (0.086 ns at
slow, 0.060 ns at fast), port registers at fast (0.195 ns and 0.037 ns),
``axil_clk`` skew, port registers and sink slew at slow. Missed at slow:
``clk`` mean insertion 2.761 ns (about 2.5 ns), skew 0.929 ns (0.5 ns),
port registers 0.317 ns (0.3 ns), sink slew 277 ps (150 ps), and
``axil_clk`` mean insertion 2.675 ns. Crossing pairs, capture minus launch
at slow: ``clk`` to ``axil_clk`` -0.060 to +0.116 ns (32 pairs),
``axil_clk`` to ``clk`` -0.215 to +0.080 ns (76 pairs).

Post-ECO layout
---------------

The ECO was built with the mapping of ``8f90a03`` (cover cost 200 um) and
the ECO route with its antenna round (``836bd47``). The mapping made the
choices of the second attempt's ECO (the two change lists are equal byte for byte), and the
route took one antenna round for the frozen net that its router moved::

    eco_map: spare_220_sdfrbpq_1 opens spare_220, whose loss leaves row points uncovered
    eco_map: spare_204_buf_1 opens spare_204, whose loss leaves row points uncovered
    eco_map: 148 spare cells in 42 groups, 69 of them buffers for antenna reach, 431 pin connections in build/flow/results/ihp-sg13g2/westerly_trs/eco/eco_changes.txt
    eco_map: after the patch 472 of 514 spare groups wholly free, farthest row point 152.4 um, 2 of the groups taken each left row points uncovered
    [INFO FLW-0994] 283 nets rewired (126 new), 157 of them unwired.
    [INFO FLW-0992] Antenna round 1: routing 1 nets again: {g_lane\[1\].acc_p\[7\]}
    [INFO FLW-0995] ECO route: 0 router violations, 0 antenna nets, 0 cells changed.
    SIGNOFF OPEN westerly_trs_eco (not signed off): 28 passed; open: drc, lvs; not applicable: rebuilt, levels, faults, record
    check_lvs_shorts: PASS (1 of 1 reported shorts are the cut reading alone)

.. list-table::
   :header-rows: 1

   * - check
     - post-ECO layout
   * - ``frozen``
     - pass: base layers, logic, pins and outline unchanged; 0 cells
       added, moved, removed or resized
   * - setup, func, slow / typical / fast
     - +0.105 / +1.969 / +2.633 ns (slow: bank 3's ``A_DOUT[16]`` into
       ``u_seq/dout_q[208]``, a frozen path)
   * - hold, func, fast / typical / slow
     - +0.003 / +0.099 / +0.161 ns
   * - port skew, clock pin slew, slew, capacitance, fanout
     - 300 ps; pass
   * - routing, antenna
     - pass (0 router violations, 0 antenna nets)
   * - LVS
     - the same short as on the frozen layout (``tool:`` row;
       ``scripts/check_lvs_shorts.py`` passes)
   * - power at the workload, static drop
     - 118.77 mW, 0.733% (8.80 mV)
   * - equiv against the resynthesized patched RTL, bench, gatesim,
       coverage, rtl
     - pass
   * - mutants
     - 26 of 30, 18 of 20 in control logic (pass)
   * - DRC with fill
     - TM2.c only (``tool:`` row)
   * - spares (``check_spares.py``)
     - 148 in use from 42 groups, 472 of 514 groups whole, farthest row
       point 152.4 um from a free group (fails against 100 um, pending
       row)

The make target ends in error, since the clock report misses its aims and
``check_spares_eco`` fails::

    ECO sign-off failed: check_spares_eco
    sign-off failed: clock_report eco_branch

The two groups that the mapping opened in spite of its cover cost are the
last free group in reach of some row points; the mapping of ``96c99fc``,
which came after this run, keeps the cover on a copy of the same frozen
layout ("Westerly-TRS metal-only ECO", section "Spare cover with short
stacked links"), but is in no release.

``make handoff`` then built every view from the post-ECO database in 1.5
minutes: the filled GDS, the LEF abstract, Liberty models at slow,
typical and fast (one session each, three different files), the netlist,
SPEF per corner and SDC per mode.

``runs/route_1_1.png`` is drawn from the frozen layout's filled GDS
(``flow/scripts/route_picture.py``, the command of ``make route-picture``
with another output file). The tree stage equals the first attempt's, so
``runs/clock_tree_1_1_attempt.png`` shows this run's tree as well.

Not run
-------

- The kit's stricter antenna deck of the command's notes was not run on
  either GDS. The command's antenna check passed on both.
