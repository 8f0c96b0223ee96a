Release 1.1 release attempts
============================

Each attempt is one ``make signoff SIGNOFF_FLAGS=--record`` in a new clone
of one commit with an empty build folder, on this machine's fifteen cores
(the back end at ten threads, sign-off at ``-j 8``). Neither attempt is a
release: both failed sign-off. Figures are sign-off's unless a script is named.

Attempt of 3b278b1
------------------

Started 14:43, filled GDS of the frozen layout at 16:45 (2 h 2 min), sign-off
of the frozen layout and the own checks done at 17:45. Synthesis to
detailed placement took 10 minutes, the tree stage 4, global route 4,
detailed route 28 and the route ECO's four rounds 74 (the first touch-up
round alone 43, most of it in the router's last iterations).

The verdict on the frozen layout::

    SIGNOFF FAIL westerly_trs (not signed off): 25 passed; failed: lvs, slack; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.067182 ns (at least 0), g_bank[3].u_bank/u_macro/A_DOUT[16] to u_seq/dout_q[208]$_DFF_P_/D; 1 of 18964 endpoints miss
    fail shorts: 1 shorts: u_seq/_1569_ [u_seq/_4636_/Y (542.88, 625.59)] with u_seq/_1746_ [u_seq/_4834_/Y (482.40, 663.39)]

DRC found only TM2.c and mutants stayed at 25 of 30 (18 of 20 in control
logic), both ``tool:`` rows. Equivalence, with the clock gates cloned into
their tiles, passed, and so did the bench, gatesim, coverage, rtl,
structure, crossings, routing, antennas, electrical, clocks, power, IR and
the goals (``power_mw`` at most 125).

.. list-table:: Frozen layout against Release 1.0
   :header-rows: 1

   * - figure
     - Release 1.0 (run of 5b53006)
     - attempt of 3b278b1
   * - ``power_mw`` at the workload
     - 162.86
     - 118.72
   * - ``clock_power_mw`` / ``sequential_`` / ``combinational_`` / ``macro_``
     - 66.43 / 47.58 / 20.58 / 28.28
     - 23.26 / 48.78 / 18.40 / 28.27
   * - setup at slow / typical / fast (ns)
     - +0.014 / +1.776 / +2.486
     - -0.067 / +1.969 / +2.633
   * - hold at fast / typical / slow (ns)
     - +0.055 / +0.133 / +0.221
     - +0.005 / +0.099 / +0.161
   * - shift mode, setup slow and hold fast (ns)
     - +2.188, +0.064
     - +2.453, +0.005
   * - port skew (sign-off clocks)
     - 371 ps
     - 301 ps
   * - static drop at the workload
     - 1.006% (12.07 mV)
     - 0.733% (8.79 mV)
   * - standard-cell area (sign-off's ``cell_area_um2``)
     - 1,473,850 um2
     - 1,354,696 um2
   * - utilization (``scripts/check_area.py``): overall, north quad, middle band, south quad, bottom strip
     - 49.5%, 35.9%, 58.6%, 52.6%, 44.4%
     - 46.0%, 33.6%, 53.6%, 46.6%, 42.3%
   * - decap
     - 5.10%, none in the six channels
     - 5.10% (17,905 cells), none in the six channels
   * - spares (``scripts/check_spares.py``)
     - 252 groups, farthest row point 89.8 um from a free group
     - 514 groups, farthest row point 82.9 um from a free group and 88.8 um
       from a second one
   * - scan (``scripts/scan_shift``)
     - chains of 1,274 to 1,277 and 143
     - 9,341 scan flops (the 514 spare flops included) in chains of 1,314
       and 143, flushed in both phases
   * - wire length
     - 5,139,751 um
     - 4,860,730 um

The other own checks passed: TopMetal2 spacing (10 lines, no TM2.bR
violation), keep-out, the floorplan at its final stage, drop by region
(VDD / VSS in %: north quad 0.506 / 0.485, middle band 0.733 / 0.714,
south quad 0.719 / 0.696, bottom strip 0.619 / 0.640) and known control
outputs from cycle 8 after reset. ``make clock-report`` failed on missed
aims (below).

Power by kind (``scripts/power_by_kind.py`` on ``6_final.odb`` and
sign-off's ``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - kind
     - Release 1.0 cells
     - Release 1.0 (mW)
     - attempt cells
     - attempt (mW)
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
     - 73,535
     - 17.80
   * - all, with decap, fill and taps
     - 279,074
     - 162.86
     - 288,153
     - 118.72

Hold cells by stage (``scripts/stage_cells.py``), against the Release 1.0
run's census ("Route ECO repeatability"):

.. list-table::
   :header-rows: 1

   * - stage
     - Release 1.0
     - attempt of 3b278b1
   * - tree (``4_cts``)
     - 2,661
     - 385
   * - detailed route (``5_3_fillcell``)
     - 3,791
     - 694
   * - first repair round
     - 4,409
     - 995
   * - second repair round
     - 4,583
     - 1,007
   * - touch-up rounds
     - 4,588, 4,596
     - 1,029, 1,035
   * - final
     - 4,596
     - 1,035

Of the final 1,035, the tree stage's padding gave 145, the repair ahead of
detailed routing 127, the route ECO's SRAM inputs 199 (384 in Release 1.0,
where each SRAM input was padded twice), its endpoint padding 99, the
touch-up rounds 28 and ``repair_timing -hold`` 437.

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
     - 2.624 / 2.676 / 2.796
     - 0.172
     - 0.094
     - 94
   * - axil_clk, typical
     - 1.693 / 1.727 / 1.804
     - 0.111
     - 0.060
     - 59
   * - axil_clk, fast
     - 1.056 / 1.079 / 1.125
     - 0.069
     - 0.036
     - 39

The report marks as missed at slow: ``clk`` mean insertion (2.761 against
about 2.5 ns), skew (0.929 against 0.5 ns), port registers (0.317 against
0.3 ns), sink slew (277 against 150 ps) and ``axil_clk`` mean insertion
(2.676 ns). It marks as met: ``axil_clk``'s mean from ``clk``'s (0.085 ns
at slow, 0.060 ns at fast), port registers at fast (0.195 ns) and
``axil_clk``'s skew, port registers and sink slew. The route ECO's first
repair round gave no clock pin its own leaf copy (FLW-0990: 0); the second
gave three lane 1 set 0 ``drain_d`` flops one each (slews of 152 to
162 ps), so that aim is missed too.

Eighteen clock pins are over 150 ps at slow on sign-off's parasitics (a
query of each register and SRAM clock pin): bank 0's and bank 1's
``A_CLK`` (234 and 277 ps) and two lane SRAMs' ``B_CLK`` (179 and 180 ps),
all four moved to an earlier leaf by the route ECO's SRAM read clock step
(FLW-0985), and 14 ``u_seq`` registers at 172 to 202 ps. Sign-off's clock
slew check, at typical, passes.

Worst paths, func mode (sign-off's reports)::

    setup, slow:  -0.0672  g_bank[3].u_bank/u_macro -> u_seq/dout_q[208]
                  +0.0702  g_bank[2].u_bank/u_macro -> u_seq/dout_q[144]
                  +0.1934  g_bank[3].u_bank/u_macro -> u_seq/dout_q[209]
                  +0.2325  g_lane[1].g_set[0].u_acc/add_from_read -> g_lane[1].g_set[0].u_acc/u_p/u_macro
    hold, fast:   +0.0051  scan_in[4] -> g_lane[1].u_lane/vd_q[466]
                  +0.0057  scan_in[3] -> g_lane[1].u_lane/vd_q[275]
                  +0.0126  scan_in[5] -> g_lane[1].u_lane/s23_fd_carry[4]
                  +0.0562  u_seq/seq_rd_addr[5] -> g_bank[0].u_bank/u_macro

Pictures of this layout: ``runs/route_1_1_attempt.png`` (metal of the
filled GDS) and ``runs/clock_tree_1_1_attempt.png`` (the tree above its
leaves on the final database).

Setup miss
~~~~~~~~~~

The route ECO read (func, slow, the flow's extraction) -0.365 ns before its
first round, -0.233 after it, -0.038 after the second repair round, and
-0.067 after each touch-up round. Only one endpoint missed after the second
round: bank 3's ``A_DOUT[16]`` through ``wire32328`` (``sg13g2_buf_1``,
0.063 pF, 0.40 ns of slew) and two ``buf_8`` into ``u_seq/dout_q[208]``.
The second round's ``repair_timing`` read +0.119 ns on its estimates, and
the touch-up rounds repair no setup. Fix at ``f42dd2e``: the touch-up
rounds run a sizing-only setup repair on the routed wires
(``ROUTE_TOUCHUP_SETUP_MARGIN`` 0.1 ns) before their hold padding. A trial
of that round on this attempt's second-round database, at five threads,
resized 2 cells (+0.151 ns on the routed wires before routing again) and
read +0.121 ns at slow after its detailed route, hold +0.005 ns at fast,
no slew or capacitance miss.

LVS short
~~~~~~~~~

The two nets meet at ``u_seq/_4846_`` (``sg13g2_nor3_1``), whose B and C
pins each take a Via1 cut at y 553.445 to 553.635 um: ``_1746_`` from x
550.02 to 550.21 um, ``_1569_`` from 550.43 to 550.62 um, 0.22 um apart,
the minimum Via1 space; DRC passes there. A trace of ``_1569_`` in the GDS
(Activ less GatPoly, GatPoly, Cont, every metal and cut, drawn, pin and
fill datatypes) does not reach ``_1746_``. With the cuts grown by 0.11 um it
does, and not with 0.105 um. The kit's Magic technology, with which the
command extracts the GDS, reads Via1 to Via4 by growing each cut by 5 and
then 105 nm before shrinking and growing the result, so it joins the two
cuts into one contact. The same vias are in the detail-routed database
(``5_3_fillcell.odb``) and in every round after it. The short stands as a
``tool:`` row, and ``scripts/check_lvs_shorts.py`` traces every reported
short in the GDS: on this attempt it reads "apart as drawn, joined only by
the Magic reading of the cuts".

Post-ECO layout
~~~~~~~~~~~~~~~

The late change's ECO was built beside the frozen layout's sign-off, and
its sign-off ran after it, ending at 18:35 (run total 3 h 52 min)::

    SIGNOFF FAIL westerly_trs_eco (not signed off): 27 passed; failed: lvs, slack; open: drc; not applicable: rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.084873 ns (at least 0), g_bank[3].u_bank/u_macro/A_DOUT[16] to u_seq/dout_q[208]$_DFF_P_/D; 1 of 18986 endpoints miss

The ECO took 148 spare cells from 42 groups (69 of them antenna buffers),
with no router violation and no antenna net; power 118.77 mW, hold
+0.003 ns at fast; ``frozen``, hold, slew,
capacitance, equivalence with the patched RTL, bench, gatesim, coverage,
mutants, power and the drop passed, DRC found only TM2.c, and LVS the same
false short as on the frozen layout. ``check_spares.py`` failed: 472 of
514 groups whole, the farthest row point 152.4 um from a free group
(376.1 um in Release 1.0), since the mapping opened two groups that were
each the last free one in reach of some row points. The ECO notes, section
"ECO on the Release 1.1 release attempt", give two more mappings on this
layout. The make target ended with::

    sign-off failed: signoff clock_report eco_branch

Stages run again
~~~~~~~~~~~~~~~~

From a copy of this attempt's build folder up to ``3_place.odb``, in a
second checkout of ``3b278b1`` at another path, ``make cts`` and then
``make global_route`` at the same ten threads wrote ``4_1_cts.odb``,
``4_cts.odb``, ``4_cts.sdc``, ``5_1_grt.odb``, ``5_1_grt.sdc`` and
``route.guide`` byte for byte equal to the attempt's. A run of the detailed
route at four threads was stopped before it ended, to free the cores.

Attempt of f42dd2e
------------------

Started 16:50 beside the first attempt's sign-off, at the same thread
counts. Its stages wrote the same databases as the first attempt's, byte
for byte, through the second route ECO round, the last one that both
commits run alike (``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``,
``3_3_place_gp.odb``, ``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb``,
``route.guide``, ``5_2_route.odb``, ``5_3_fillcell.odb``,
``5_4_route_eco.odb``, the second round's ``5_route.odb``; the router's
wire counts and the first round's messages match line for line). Only
``5_1_grt.odb`` differs, in one byte of each of 1,265 records 131 bytes
apart; its guides and every database after it are equal, so the difference
carries into no wire or cell. The SPEF files differ in their date line.

Its first touch-up round, the first with the sizing-only setup repair,
read +0.121 ns at slow and +0.005 ns of hold at fast after routing again,
with no slew or capacitance miss, and wrote the same database, byte for
byte, as the trial of that round on the first attempt's second-round
database (five threads, another checkout, another folder).

The frozen layout of this attempt (filled GDS at 18:49, 1 h 59 min after
the start) read on sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - attempt of f42dd2e, frozen layout
   * - setup, func, slow / typical / fast
     - +0.121 / +1.969 / +2.633 ns (slow: the same bank 3 path, now behind
       a resized buffer)
   * - hold, func, fast / typical / slow
     - +0.005 / +0.099 / +0.161 ns
   * - shift mode, setup slow and hold fast
     - +2.453 ns, +0.005 ns
   * - LVS
     - the same false short (this commit has no ``tool:`` row for it, so
       the check fails)
   * - mutants
     - 25 of 30 (``tool:`` row)
   * - DRC with fill
     - TM2.c only (``tool:`` row)
   * - every other check
     - pass: lock, size, structure, placement, antenna, crossings, equiv,
       bench, design, parasitics, electrical, slack, grid, corners,
       exceptions, clocks, constrained, sdc, macros, gatesim, coverage,
       power (118.72 mW), routing, rtl, ir (0.733%), goals

The verdict::

    SIGNOFF FAIL westerly_trs (not signed off): 26 passed; failed: lvs; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record

With the ``tool:`` row for the LVS short that the head carries, the same
layout would read OPEN with only ``tool:`` rows. ``scripts/check_lvs_shorts.py``
on this attempt's report and GDS reads "apart as drawn, joined only by the
Magic reading of the cuts". The own checks passed as on the first attempt
(utilization, decap, spares, scan shift, drop by region, floorplan,
keep-out), with the same figures. Setup at slow is +0.121 ns, above the
+0.05 ns margin kept for the frozen layout. The worst setup paths after the touch-up rounds::

    +0.1205  g_bank[3].u_bank/u_macro -> u_seq/dout_q[208]
    +0.1659  g_bank[2].u_bank/u_macro -> u_seq/dout_q[144]
    +0.1934  g_bank[3].u_bank/u_macro -> u_seq/dout_q[209]

The late change's ECO on this layout took the same 148 spare cells from
the same 42 groups as on the first attempt's (spare cover 152.4 um), but
its route left one antenna net: ``g_lane[1].acc_p[7]``, a frozen net of
896.9 um that the ECO does not touch, which the router moved while it
cleared the new wires (895.4 um after) and which then reads a cumulative
ratio of 274 against 200 on Metal4 at lane 1 set 0's ``_1244_`` (an
``inv_1``). A sign-off run of the post-ECO database outside the make
target, beside the frozen layout's DRC (``--only logic,layout,timing,goals``),
read setup +0.105 ns at slow, hold +0.003 ns at fast, power 118.77 mW, and
failed only the antenna check (its goals errored on the bench's frame
count, which that run does not measure). The make target's own sign-off of
the ECO then ended at 20:12 (whole run 3 h 22 min)::

    SIGNOFF FAIL westerly_trs_eco (not signed off): 27 passed; failed: antenna, lvs; open: drc; not applicable: rebuilt, levels, faults, record
    sign-off failed: signoff clock_report eco_branch

with DRC at TM2.c alone, the same LVS short, and ``check_spares.py`` at
152.4 um.

ECO antenna round
-----------------

From ``836bd47`` the ECO route unwires each net that breaks the antenna
rule after its detailed route and routes it again with the rest in place,
up to three times. A copy of the second attempt's ECO input (its frozen
layout and change list) was routed with that script, outside the flow's
results, at eight threads::

    [INFO FLW-0992] Antenna round 1: routing 1 nets again: {g_lane\[1\].acc_p\[7\]}
    [INFO FLW-0995] ECO route: 0 router violations, 0 antenna nets, 0 cells changed.

``g_lane[1].acc_p[7]`` came back at 894.2 um. ``signoff run
signoff/westerly_trs_eco.toml --only layout,timing,frozen,equiv`` on the
result passed all 17 checks that it ran, antenna, routing, ``frozen``,
electrical and slack among them (setup +0.105 ns at slow, hold +0.003 ns
at fast, power 118.77 mW). DRC, LVS, the bench, gatesim, coverage, mutants
and the spare cover were not run on it; the spare cells are those of the
attempt, so ``check_spares.py`` reads 152.4 um there as well.
