Route ECO on the second layout
==============================

The second layout lost 2.7 ns of setup between repair on global routes
(-0.722 ns) and sign-off on the routed, extracted database (-3.383 ns),
with 297 slew and 177 capacitance misses. The route ECO stage repairs on
extracted parasitics after detailed routing, in a session of its own that
reads ``5_3_fillcell.odb`` and writes ``5_route.odb``, the name that the
finish steps read.

DRT-1010
--------

The first tries stopped in the router::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1828.8, 1826.16) end=(1939.2, 1826.58), layer Metal3 on net m_wave_tdata[25]

Every port already lies on its layer's tracks (374 on Metal3, 18 on
Metal2), and a plain ``detailed_route`` in a new session on the same
database gave no such error. The cause is ``extract_parasitics`` run in the
session: it re-encodes the stored wires and joins the router's short pin
stub (zero extension) and the jog next to it into one path, which the router
then reads back as a diagonal wire. On the second layout's database 2,993
nets had the pattern before extraction and 2,819 after, and the first ECO
run stopped on 48 of them. The stage now extracts in a child process on the
database file and reads only the SPEF. Neither run below met DRT-1010.

Runs
----

Both runs used the second layout's routed database on six threads. Stage
figures are the stage's own (the kit's single OpenRCX corner); sign-off
figures come from ``signoff run --only timing,electrical`` on the repaired
database after the finish steps.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - hold margin 0.05 ns
     - hold margin 0.08 ns, SRAM 0.35 ns
   * - setup, func, slow, stage
     - -2.341 ns
     - -0.280 ns
     - -0.285 ns
   * - setup, func, slow, sign-off
     - -3.383 ns (86 endpoints)
     - -0.566 ns (15)
     - -0.536 ns (17)
   * - hold, fast, sign-off
     - -0.241 ns (152)
     - -0.199 ns (10)
     - -0.041 ns (3)
   * - slew and capacitance misses, slow, sign-off
     - 297 and 177
     - 63 and 85
     - 48 and 85
   * - SRAM pin delay cells and hold buffers
     - none
     - 48 and 355
     - 694 and 531
   * - nets routed again
     -
     - 836
     - 1,432
   * - stage time
     -
     - 23 min
     - 34 min (sharing cores)

The flow keeps the second column's settings. Setup stayed short on
``u_acc/drain_d[5]`` to ``near_d[15]``; part of the gap between the stage
and sign-off is the kit's single extraction corner, against sign-off's
maximum resistance and capacitance at slow (wire capacitance about 12%
higher). A routed SRAM address pin moved from +0.28 to -0.19 ns of hold once
its nets were routed again, hence the wider SRAM margin. One antenna net was
left after the second run's two antenna rounds. DRC, LVS and the GDS were
not run on these databases.

Both runs removed every filler-class cell before repair, and the kit's LEF
marks decap as a spacer, so the repaired databases had no decap. The stage
now removes only the plain fill cells.
