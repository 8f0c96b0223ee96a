Release 1.0 run
===============

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` in a new
clone of commit ``5b53006`` with an empty build folder, on fourteen cores
(``taskset -c 0-13``, sign-off at ``-j 8``). It rebuilt the frozen layout
from the frozen RTL, signed it off with the project's own checks, built the
late change's metal-only ECO on it, and signed off the post-ECO database
with the ECO's own configuration. The figures in ``runs/signoff.csv`` come
from this run. ``make handoff`` then built the hand-off views from its
post-ECO database.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis to the filled GDS of the frozen layout
     - 2 h 21 min
   * - sign-off of ``westerly_trs`` (DRC 50 min of it)
     - 51 min
   * - own checks and the clock report
     - 5 min
   * - sign-off of ``westerly_trs_eco`` and spare coverage (the ECO was built
       beside the first sign-off)
     - 54 min
   * - hand-off views
     - 5 min

Frozen layout
-------------

Every stage from synthesis to the last repair round wrote the same
database as the clean-checkout run of ``ceb4ca0`` (the run record of the
fourth layout, section "Closing run from a clean checkout"), byte for byte
(``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
``5_3_fillcell.odb``, ``5_4_route_eco.odb``). The first touch-up round's
detailed route differed again, from the same database and the same edits
(the route ECO's messages match line for line)::

    release run:     [INFO DRT-0186] Done with 52291 vertical wires in 6 frboxes and 36590 horizontal wires in 9 frboxes.
    ceb4ca0 run:     [INFO DRT-0186] Done with 52362 vertical wires in 6 frboxes and 36543 horizontal wires in 9 frboxes.

The final databases therefore differ, but every recorded figure equals the
``ceb4ca0`` run's to the precision of ``runs/signoff.csv``::

    SIGNOFF OPEN westerly_trs (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, rebuilt, levels, faults, record
    fail rule/TM2.c 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (970.00, 1455.00) in westerly_trs
    fail all 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - check
     - release run
   * - setup, func, slow / typical / fast
     - +0.014 / +1.776 / +2.486 ns
   * - hold, func, fast / typical / slow
     - +0.055 / +0.133 / +0.221 ns
   * - shift mode, setup slow and hold fast
     - +2.188 ns, +0.064 ns
   * - port skew, clock pin slew, slew, capacitance, fanout
     - 371 ps; pass
   * - routing, antenna, LVS, equiv, bench, gatesim, coverage, rtl
     - pass
   * - power at the workload, static drop
     - 162.9 mW, 1.006% (12.07 mV)
   * - DRC with fill
     - TM2.c only (``tool:`` row)
   * - mutants
     - 25 of 30, 18 of 20 in control logic (``tool:`` row)

The own checks passed with the same figures as before: utilization 49.5%
(north quad 35.9%, middle band 58.6%, south quad 52.6%, bottom strip
44.4%), decap 5.10% with none in the six channels, 252 spare groups with
every row point within 89.8 um of one, 9,079 scan flops in chains of 1,274
to 1,277 and 143 flushed in simulation, ten TopMetal2 lines with no
TM2.bR violation, the drop by region, the floorplan at its final stage,
the keep-out, and known control outputs from cycle 8 after reset. The
clock report reads ``clk`` 3.053 / 3.400 / 4.279 ns at slow with 1.227 ns
of skew, and ``axil_clk`` 0.170 ns.

Post-ECO layout
---------------

The ECO was built with the mapping of ``5b53006`` (hold judged at slow and
at fast, bare captures on the copy that keeps hold, dead gates dropped;
"Westerly-TRS metal-only ECO", section "Mapping"). It made the same choices
as the trial on the ``ceb4ca0`` frozen layout (section "Hold at both
corners" there)::

    eco_map: g_lane[0].u_overflow_stage.detect_out takes spare_235_buf_1 in front of D for hold
    eco_map: u_overflow.strobe_q takes spare_91_buf_1 in front of D for hold
    eco_map: after the patch 204 of 252 spare groups wholly free, farthest row point 376.1 um
    SIGNOFF OPEN westerly_trs_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - post-ECO layout
   * - ``frozen``
     - pass: base layers, logic, pins and outline unchanged; 0 cells
       added, moved, removed or resized, 369 nets rerouted
   * - setup, func, slow / typical / fast
     - +0.005 / +1.775 / +2.485 ns (slow: lane 1 set 1's
       ``add_from_read`` into ``near_d[31]``)
   * - hold, func, fast / typical / slow
     - +0.024 / +0.133 / +0.227 ns
   * - port skew, slew, capacitance, fanout
     - 376 ps; pass
   * - routing, antenna, LVS
     - pass (0 router violations, 0 antenna nets)
   * - power at the workload, static drop
     - 162.9 mW, 1.006% (12.07 mV)
   * - equiv against the resynthesized patched RTL, bench, gatesim,
       coverage, rtl
     - pass
   * - mutants
     - 26 of 30, 18 of 20 in control logic (pass)
   * - DRC with fill
     - TM2.c only (``tool:`` row)
   * - spares (``check_spares.py``)
     - 146 in use from 48 groups, 204 of 252 groups whole, farthest row
       point 376.1 um from a free group (fails against 100 um, pending row)

The make target ends in error, since ``check_spares_eco`` fails::

    ECO sign-off failed: check_spares_eco
    sign-off failed: eco_branch

Setup at slow is 5 ps, 0.6 ps under the trial's on the other frozen
layout. Its margin is small because of the coupling that the ECO's branch
of lane 1's ``acc_pd[31]`` adds to that path (the ECO notes, section
"Sign-off on the clean checkout's frozen layout").

``make handoff`` then built every view from the post-ECO database in
5 minutes: the filled GDS, the LEF abstract, Liberty models at slow,
typical and fast (one session each, three different files), the netlist,
SPEF per corner and SDC per mode.

Not run
-------

- The kit's stricter antenna deck of the command's notes was not run on
  either GDS. The command's antenna check passed on both.
