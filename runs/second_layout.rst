Second layout
=============

The second layout keeps the first outline (die 1,940 x 2,910 um) and the
RTL, and carries the fixes that the first whole sign-off run called for:

- TopMetal2 tap sites rounded to whole microns, for the 992 off-grid markers
  of the main deck,
- a buffer at each ``scan_in`` pin, since the stock port buffering runs
  before the chains are stitched and four scan inputs met their first flop
  unbuffered,
- repeaters on clock tree wires over 1 mm, for the 2 mm branch of ``clk``
  that gave 546 ps at its clock pins,
- Activ and metal fill drawn into the GDS by ``flow/scripts/gds_fill.py``
  instead of the flow's metal fill, for the density rules.

The repair on routed wires that the first run also called for did not make
it into this layout. As a hook of the detailed-route stage it stopped on an
inconsistent parasitics state::

    [INFO FLW-0970] route_eco_before func: setup slow -2.341, tns slow -15.38, hold slow -0.120, setup fast 2.033, tns fast 0.00, hold fast -0.303
    [ERROR EST-0104] inconsistent parasitics state

Run as a session of its own on the first layout's routed database, it
cleared 175 slew and 178 capacitance violations, brought setup from -1.463
to -0.350 ns on that extraction and hold at fast from -0.390 to +0.050 ns
with 743 hold buffers (2,892 cells added, resized or moved, 4,298 nets to
route again). The router then
read its own pin connections at off-track macro and port pins back as
non-orthogonal wires and stopped, about 80 nets at a time::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1828.8, 1826.16) end=(1939.2, 1826.58), layer Metal3 on net m_wave_tdata[25]

Unwiring the named nets and routing again cleared 81 and then 76 nets in
two rounds, and more followed region by region. The stage needs the full
list of such nets ahead of the first route, and was left for the next pass.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - 242 spare groups, floorplan check passed, chains of 1,411 (seven on
       ``clk``) and 143 flops
   * - clock tree
     - 3 tree wires over 1 mm buffered; axil_clk mean latency 3.774 ns, clk
       3.824 ns at slow; 1,737 hold endpoints before repair; setup +0.084 ns
       (func), hold at fast -0.029 ns
   * - global route
     - no overflow, 2 minutes; setup -2.196 ns, hold at fast -0.540 ns
       before repair
   * - repair on global routes
     - setup -0.722 ns (func), hold at fast -0.197 ns
   * - detailed route
     - 28,587 violations at the start, none at the 9th iteration
   * - antenna rounds
     - two, each ending with no router violation
   * - fill
     - Activ 38.3%, Metal1 to Metal5 39.4 to 41.7%, TopMetal1 34.7% in the
       GDS (script's figures), 63 s

Sign-off
--------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran the whole
sign-off command and then the project's own checks, in 50 minutes. The
figures are in ``runs/signoff.csv``::

    SIGNOFF FAIL westerly_trs (not signed off): 24 passed; failed: antenna, drc, clocks, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    sign-off failed: signoff check_area ir_regions check_floorplan

The antenna, drc, clocks and electrical failures are pending rows of the
first layout under which nothing failed any more (antenna nets, port
buffers, port skew, Activ and metal densities and the window rules). They
are removed now, which leaves the misses below.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
     - limit
   * - setup, func, slow
     - -2.356 ns, 71 endpoints
     - -3.383 ns, 86 endpoints
     - 0
   * - setup, typical and fast
     - +1.439, +2.245 ns
     - +1.524, +2.385 ns
     - 0
   * - hold, worst corner
     - -0.330 ns
     - -0.241 ns (fast, 152 endpoints)
     - 0
   * - port skew, clk, slow
     - 0.631 ns
     - 0.481 ns
     - 0.5 ns
   * - clock pin slew, typical
     - 546 ps, 15 pins
     - 478 ps, 15 pins
     - 150 ps
   * - slew and capacitance misses, slow
     - 224 and 143 pins
     - 297 and 177 pins
     - 0
   * - antenna nets
     - 3
     - 0
     - 0
   * - DRC markers
     - 1,027
     - 1 (TM2.c)
     - 0
   * - LVS, router violations
     - pass, 0
     - pass, 0
     -
   * - static IR drop (sign-off)
     - 1.09%
     - 1.09% (13.1 mV)
     - 1.6%
   * - power
     - 163.3 mW
     - 163.1 mW
     -
   * - cell area
     - 1.637 mm^2
     - 1.636 mm^2
     -

The rtl check passes (10,410 registers), and so do gatesim (24 runs),
equiv, crossings, mutants, coverage and the bench. The setup miss is the
same sequencer path as before (``u_seq/word_bank[0]`` to
``u_seq/post_sigma[15]``), now 1 ns worse, and slew and capacitance misses
grew, because nothing repairs them after detailed routing. The clock pin
slew is on registers that the tree hung directly on branch nets, such as
``g_lane[0].u_lane/root_q[0][148]`` on a level-7 net of lane 0's gated
clock. The 1 mm repeaters reached 3 nets and missed these.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - result
   * - check_area
     - fail: 54.3% overall, middle band 62.8%, decap 5.10%, no decap in the
       six channels
   * - check_spares
     - pass: 242 groups, none in use, farthest row point 88.3 um
   * - scan_shift
     - pass: 9,986 scan flops, clk chains of 1,401 to 1,407, axil_clk 143
   * - check_tm2_spacing
     - pass: 10 TopMetal2 lines, no TM2.bR violation
   * - ir_regions
     - fail: VDD 2.374% in the south quad at 203.9 mW (1.25 x 163.1 mW),
       VSS 1.734% in the middle band
   * - check_floorplan
     - fail on utilization only (49.2% against the placed bounds)
   * - x_after_reset
     - pass: control outputs known from cycle 8

The IR script gave 1.73% on the first layout with the same tap sites in the
south, so its south-quad figure moved by 0.64 points between two layouts
with the same grid. The cause is not known yet. The sign-off command's own
drop, at the workload's simulated activity, is 1.09% on both.
