Release 1.1.1 run
=================

Release 1.1.1 carries the ECO mapping of ``96c99fc`` (section "Spare cover
with short stacked links" of "Westerly-TRS metal-only ECO") on the frozen
layout of Release 1.1. The release run is one ``make signoff
SIGNOFF_FLAGS=--record`` in a new clone of commit ``0c142b6`` with an empty
build folder, on the machine's fifteen cores (the flow's own thread counts,
sign-off at ``-j 8``), with clock tree trials of four threads beside it
(run record "Clock distribution round the stacks"). It rebuilt the frozen
layout from the frozen RTL, signed it off with the project's own checks,
built the late change's metal-only ECO on it, and signed off the post-ECO
database with the ECO's own configuration. The figures in
``runs/signoff.csv`` come from this run. ``make handoff`` then built the
hand-off views from its post-ECO database.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis to the filled GDS of the frozen layout
     - 2 h 00 min
   * - sign-off of ``westerly_trs`` (DRC the longest part)
     - 39 min
   * - own checks and the clock report
     - 4 min
   * - sign-off of ``westerly_trs_eco``, the LVS short check and spare
       coverage (the ECO was built beside the first sign-off)
     - 47 min
   * - hand-off views
     - 1.5 min

The whole ``make signoff`` took 3 h 30 min and ended ``sign-off failed:
clock_report``: the clock report's aims, a listed miss (pending row
``clock_report``), are the only failure.

Frozen layout
-------------

Every database from synthesis to the final layout equals the Release 1.1
run's (``8f90a03``, run record "Release 1.1 run") byte for byte:
``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
``5_route.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final_fill.gds``.
``5_1_grt.odb`` differs, as it did between the two Release 1.1 attempts,
with no effect downstream. Sign-off's figures of the frozen layout equal
the Release 1.1 run's in every line of its report, and so does the clock
report::

    SIGNOFF OPEN westerly_trs (not signed off): 26 passed; open: mutants, drc, lvs; not applicable: frozen, rebuilt, levels, faults, record
    check_lvs_shorts: PASS (1 of 1 reported shorts are the cut reading alone)
    check_spares: PASS

The open items are the ``tool:`` rows TM2.c, the LVS short of the
command's Magic cut reading and mutants (25 of 30). Setup +0.121 ns at
slow, hold +0.005 ns at fast, power 118.72 mW, port skew 301 ps, static
drop 0.733%: the table of the Release 1.1 run holds for this one.

Post-ECO layout
---------------

The routed ECO database (``eco/6_1_fill.odb``), ``eco/6_final.odb`` and
``eco/6_final_fill.gds`` equal byte for byte those of ``make signoff-eco``
at ``280769f`` in a copy of the Release 1.1 run's checkout and build folder
(README, Release 1.1.1), which used the same mapping on the same frozen
layout.

The mapping took 158 spare cells from 42 groups, 78 of them buffers for
antenna reach, with 464 pin connections, and opened no group whose loss
leaves a row point uncovered. The ECO route rewired 289 nets (136 new,
153 unwired first), routed ``g_lane[1].acc_p[7]`` once more in one antenna
round, and ended with 0 router violations, 0 antenna nets and 0 cells
changed::

    SIGNOFF OPEN westerly_trs_eco (not signed off): 28 passed; open: drc, lvs; not applicable: rebuilt, levels, faults, record
    check_lvs_shorts: PASS (1 of 1 reported shorts are the cut reading alone)
    rows 1473, farthest row point 95.4 um from a free group (at most 100 um), 114.5 um from every cell of one
    check_spares: PASS
    ECO sign-off passed

.. list-table::
   :header-rows: 1

   * - check
     - Release 1.1 run
     - Release 1.1.1 run
   * - setup, func, slow / typical / fast
     - +0.105 / +1.969 / +2.633 ns
     - +0.105 / +1.968 / +2.632 ns
   * - hold, func, fast / typical / slow
     - +0.003 / +0.099 / +0.161 ns
     - +0.003 / +0.099 / +0.161 ns
   * - port skew
     - 300 ps
     - 300 ps
   * - power at the workload
     - 118.77 mW
     - 118.78 mW (clock group 23.27 mW)
   * - static drop
     - 0.733%
     - 0.733% (8.80 mV)
   * - mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - spare cells taken, groups
     - 148 from 42
     - 158 from 42 (78 for antenna reach)
   * - nets rewired
     - 283 (126 new)
     - 289 (136 new)
   * - farthest row point from a free group
     - 152.4 um (``check_spares_eco`` failed)
     - 95.4 um (passes)
   * - open in sign-off
     - TM2.c, LVS short (``tool:`` rows)
     - TM2.c, LVS short (``tool:`` rows)

The ECO configuration's ``record`` check reads N/A in a ``--record`` run,
which writes the record; the sign-off run of ``280769f`` that compared its
figures with the record passed it (29 passed there).

Hand-off views
--------------

``make handoff`` built, from the post-ECO database, the GDS with fill, LEF,
Liberty at slow, typical and fast (one session a corner), the netlist,
SPEF per corner and SDC per mode, in 1.5 min. They are not committed.
