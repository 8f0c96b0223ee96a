Antenna diodes at the macros
============================

The flow of ``0c5ab9e`` gives every SRAM input pin, and every cell input
that an SRAM output drives, an antenna diode on its own net, and lists
capacitance misses in the touch-up rounds on 10% more wire capacitance.
The head's flow, constraints and RTL files are those of ``0c5ab9e``; later
commits change documents, ``signoff/pending`` and this record only.

What ran
--------

#. Run of ``0c5ab9e``: ``make signoff SIGNOFF_FLAGS=--record`` in a new
   clone, with a build folder that held synthesis, floorplan and global
   placement made from the same inputs; placement to GDS and the ECO were
   built in the run, which a session stop ended during sign-off.
#. A build of ``0401abd`` (the same flow files) in a new clone with an
   empty build folder, stopped after detailed routing: every database from
   ``1_2_yosys.v`` to ``5_3_fillcell.odb`` equals the run of ``0c5ab9e``'s
   byte for byte (SHA-1 of ``1_2_yosys.v``, ``2_floorplan.odb``,
   ``3_2_place_iop.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
   ``5_2_route.odb``, ``5_3_fillcell.odb``). The route ECO and later stages
   were not rebuilt from empty.
#. ``scripts/check_antenna_strict.py`` (four threads, 2,220 s each) on the
   frozen and on the post-ECO ``6_final_fill.gds`` of the run of
   ``0c5ab9e``.
#. Sign-off of the head on that run's build, in a new clone of the head
   with the build folder linked: ``make eco`` (it rewrote only the post-ECO
   filled GDS, equal byte for byte to the one read by the strict check);
   ``signoff run signoff/westerly_trs_eco.toml -j 8 --record``, then
   ``scripts/check_lvs_shorts.py`` and ``check_spares.py --used-max 1000``
   on the post-ECO layout; ``signoff run signoff/westerly_trs.toml -j 8
   --record``, then ``check_lvs_shorts.py``, ``ir_by_region.py`` and ``make
   clock-report`` on the frozen layout; and ``check_area.py``,
   ``check_spares.py``, ``scan_shift``, ``check_tm2_spacing.py``,
   ``check_floorplan.py``, ``check_keepout.py`` and the four-state check
   on the frozen layout. These are the commands of ``make signoff``, run
   one by one so that the strict antenna reading, whose results are above,
   was not run a second time on the same files.

Strict antenna reading
----------------------

The same six items on both GDS, one gate (two gate shapes of one pin)::

  Ant.b_Metal5     at (748.170, 1053.400) um, ratio 202.3 (limit 200)
  Ant.b_Metal5     at (747.285, 1051.800) um, ratio 202.3 (limit 200)
  Ant.b_TopMetal1  at (748.170, 1053.400) um, ratio 202.3 (limit 200)
  Ant.b_TopMetal1  at (747.285, 1051.800) um, ratio 202.3 (limit 200)
  Ant.b_TopMetal2  at (748.170, 1053.400) um, ratio 202.3 (limit 200)
  Ant.b_TopMetal2  at (747.285, 1051.800) um, ratio 202.3 (limit 200)
  antenna strict: FAIL

The gate is the ``SCD`` input of ``g_lane[1].u_lane/first_q[6]``, on the
scan link from ``g_lane[0].u_lane/g_root[10].remainder_q[11]`` (about
1,278 um of wire: 475 um on Metal5 and 314 um on TopMetal1), whose driver
joins the gate only through TopMetal1. ``check_antennas -verbose`` reads
its cumulative ratio on Metal5 at 199.80 against 200. No macro pin and no
pin that a macro drives is listed; the build of ``ff73b28`` had two lane
SRAM address pins at 249 and 246.

On the routed database before the finish, ``check_antennas`` puts 65 gate
pins within 10% of the limit at a layer that no diode or driver joins (5
of them on nets that already hold 8 loads); the nearest three read 199.80,
199.32 and 199.32, and the strict reading lists only the first.

Sign-off of the head
--------------------

Post-ECO layout, ``signoff run signoff/westerly_trs_eco.toml -j 8
--record`` (sign-off began 04:08 and ended after DRC at 5,642 s)::

  OPEN  drc          3 of 4 items passed, 5642 s
          fail rule/TM2.c: ... [open: tool: as westerly_trs:drc:rule/TM2.c]
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/excepted_endpoints: nothing fails under the pending
          row westerly_trs_eco:record:excepted_endpoints: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=119.97 setup_slack_ns=0.16126 hold_slack_ns=0.048675
           timed_endpoints=42884
  SIGNOFF FAIL westerly_trs_eco (not signed off): 28 passed; failed:
  record; open: drc; not applicable: lock, rebuilt, levels, faults

Every other check passed: electrical (19 of 19), slack (39 of 39),
antenna, routing, LVS (11 of 11), ``frozen`` (5 of 5), gatesim, equiv,
bench, coverage, mutants, power, ir. The pending row named in ``record``
is removed and the 15 figures are kept in ``runs/signoff.csv``.
``check_lvs_shorts.py`` passes (sign-off's LVS reports no short) and
``check_spares.py --used-max 1000`` passes: 147 spares in use, 471 of 514
groups free, farthest row point 95.8 um from a free group.

Frozen layout: the own checks all pass (utilization 46.7%, north quad
36.2%, middle band 54.5%, south quad 48.7%, bottom strip 42.2%; decap
5.10%, none in the six channels; 514 spare groups, farthest row point
80.3 um; 9,341 scan flops in chains of 1,314 and 143, shifted in
simulation; 10 TopMetal2 lines with no TM2.bR violation; floorplan and
keep-out; control outputs known from cycle 8). ``signoff run
signoff/westerly_trs.toml -j 4 --record`` ran beside the post-ECO run
and had not ended when this record was written: the 24 checks that had
ended (among them electrical, slack, antenna, power, routing, ir, macros,
rtl and LVS with 11 of 11 and no short) passed; gatesim, mutants, DRC,
levels, goals and record had not ended, and no figure of them is claimed. The frozen rows of ``runs/signoff.csv`` are still Release
1.1.1's.

A step tried and not kept
-------------------------

A stage after the last touch-up round that gave each of those pins a diode
and routed its net again whole (commit ``5881a65``, reverted by the next
commit) was built on a copy of the run's build: two passes, 61 diodes, the
route ECO's antenna rounds after each (the first pass's routes broke the
rule on three nets, one round mended them), 0 router violations. The
strict reading of its frozen GDS passed (no item in 31 categories), but
sign-off of that layout failed setup at slow by -1.240 ns into
``g_lane[0].u_lane/g_root[10].remainder_q[13]``, slew at that pin and at a
new diode (3.699 ns against 2.507) and capacitance at
``g_lane[0].u_lane/acc_pd[4]`` (313.9 fF against 300): the new routes come
after the rounds that mend slew, capacitance and setup. Such a step would
have to run before the touch-up rounds.
