First synthesis and the planned outline
=======================================

We synthesised the full RTL at ``LANES`` = 2, 3 and 1 (Yosys through
read_slang, hierarchical, ABC area script, slow Liberty) and took the
``LANES`` = 2 netlist into the floorplan at the planned outline, core
1,580 x 2,370 um.

The count per unit comes from ``make cell-count`` on the synthesis report.
"No buf" leaves out the ABC buffers, which the floorplan removes.

.. list-table:: Cells per unit, no buf
   :header-rows: 1

   * - unit
     - planned each
     - ``LANES`` = 1
     - ``LANES`` = 2
     - ``LANES`` = 3
   * - ``trs_lane`` (each)
     - 11,500
     - 32,395
     - 32,533
     - 32,466
   * - ``trs_acc_pair`` (each)
     - 900
     - 1,137
     - 1,137
     - 1,137
   * - ``trs_map_seq``
     - 1,500
     - 3,211
     - 3,706
     - 6,055
   * - ``trs_map_dma``
     - 1,000
     - 2,342
     - 2,397
     - 2,369
   * - ``trs_readout``
     - 2,000
     - 1,683
     - 2,376
     - 2,935
   * - ``trs_axil_regs``
     - 1,500
     - 654
     - 643
     - 649
   * - ``trs_frame_in``
     - 400
     - 523
     - 523
     - 523
   * - ``trs_clkrst``
     - 100
     - 13
     - 13
     - 13
   * - total, no buf
     - 33,100 at 2
     - 43,113
     - 79,291
     - 116,785
   * - total with buffers
     -
     - 52,096
     - 96,469
     - 142,405
   * - flops
     - 9,000 at 2
     - 5,785
     - 9,744
     - 13,744

At ``LANES`` = 2 the netlist holds 96,469 cells, over the 96,000 that a
synthesised netlist may hold, and 79,291 without buffers, over the cell
limit of 64,000. ``LANES`` = 3 is out of reach. The lane is 2.8 times its
planned size and carries 82% of the logic. Its 3,382 flops are close to the
plan, so the excess is combinational: a lane holds 40,861 cells of which
4,847 are XNOR2 and 5,860 NAND2, the signature of the multipliers.

At the planned outline the floorplan reported::

    [INFO IFP-0104] Effective utilization:                0.825
    Design area 3154448 um^2 84% utilization.
    [INFO FLW-0902] Scan flops 9744, plain flops left 0.

After the scan swap the cells take 1.349 mm^2, 81% of the planned rows
before any repair, tree, spares or decap. The outline cannot hold this
netlist at 52%, so we regrew it from the measured area to a die of
1,940 x 2,910 um (derivation in the floorplan notes). The regions keep their
order and the quads and bank pairs their sizes.

Stage times: canonicalize 2 s, Yosys 1 min 52 s (``LANES`` = 3: 3 min,
``LANES`` = 1: 58 s), database 4 s, floorplan 28 s, macros 2 s, rows 2 s,
grid 50 s.

Not checked: timing of this netlist, since it went no further.
