Placement at the regrown outline
================================

The full RTL at ``LANES`` = 2 went through synthesis, floorplan, global
placement with spares and chains, repair and detailed placement on the
1,940 x 2,910 um die, with six threads.

The first attempt lost its detailed placement to the timing report hook,
which called a command that this OpenROAD does not have::

    Error: detail_place.tcl, 42 invalid command name "sta::find_corner"

The hook now uses ``worst_slack`` and ``total_negative_slack`` with
``-corner slow``, and it was checked on the resized database before the
rerun. The pin placer of the flow left the scripted pins in place
(``Number of I/O 0``), and the macro placer skipped the fixed macros
(``MPL-0013 Skipping macro placement``).

Setup repair ahead of legalization reported::

    [INFO RSZ-0094] Found 12190 endpoints with setup violations.
        0* | ... |   -3.878 |     -135.1 |   -24057.2 |  12192 | g_lane\[0\].g_set\[1\].u_acc/far_p\[19\]$_DFF_PN0_/RESET_B
     final | ... |   -0.440 |     -128.2 |      -25.7 |    288 | spare_101_sdfrbpq_1/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.

The placed report (``make placed-timing``) gives::

    clk: worst setup slack -0.375 ns
    axil_clk: worst setup slack 0.172 ns
    total negative setup slack -15.420 ns
    worst hold slack, ideal clocks, fast corner -0.056 ns
    FUNCTIONAL PATHS (scan_en and test_mode at 0)
    clk: worst setup slack 0.299 ns
    axil_clk: worst setup slack 3.175 ns

Every failing path starts at ``scan_en`` or ``test_mode``. The flow leaves
both free so that shift paths get hold repair, and the scan SDC times
``scan_en`` on ``clk`` with 2.0 ns outside. The worst run to the scan
enables of spare flops at the far end of the die (6 cells of buffer tree).
In shift they run at 40 ns. The -0.375 ns stays inside the 0.42 ns
allowance.

.. list-table:: Worst functional paths, scan_en and test_mode at 0
   :header-rows: 1

   * - slack (ns)
     - cells
     - start
     - end
     - unit
   * - 0.299
     - 12
     - ``m_wave_tready``
     - ``u_readout/reserved[2]``
     - ``trs_readout``
   * - 0.591
     - 22
     - ``u_seq/walk_cycle[2]``
     - ``u_seq/y_row[7]``
     - ``trs_map_seq``
   * - 0.688
     - 2
     - ``g_lane[0].g_set[1].u_acc/u_d/u_macro``
     - ``g_lane[0].g_set[1].u_acc/drain_d[14]``
     - ``trs_acc_pair``
   * - 0.732
     - 27
     - ``u_dma/fill_slot[1]``
     - ``u_dma/skid_data[37]``
     - ``trs_map_dma``

The ``u_dma`` path carries six ``buf_1`` long-wire buffers in a row, since
36% of the DMA was placed in the bottom strip, far from the banks. The
``u_seq`` and ``u_dma`` paths are 22 and 27 cells deep, which leaves little
for the clock tree and extraction.

.. list-table:: Utilization by region, placed
   :header-rows: 1

   * - region
     - utilization
   * - overall
     - 43.5%
   * - north quad
     - 31.2%
   * - middle band
     - 50.8%
   * - south quad
     - 46.1%
   * - bottom strip
     - 41.0%

The floorplan check passed on the placed database, with eight chains of
1,401 to 1,407 flops on ``clk`` and 143 on ``axil_clk``, 242 spare groups,
and no cell in the keep-out.

Stage times (wall clock): Yosys 1 min 52 s, floorplan 24 s, macros 1 s,
rows 1 s, grid 1 min 40 s, global placement with spares and chains
4 min 3 s, repair 3 min 46 s, detailed placement with the report 2 min 35 s.

Not checked: clock tree, routing, extraction and DRC, which are later stages.
The acc pairs landed 70 to 90% in their quads and lane 0 61% in the middle
band with no fence. The channels have no soft blockages yet.
