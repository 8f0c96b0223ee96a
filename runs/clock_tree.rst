Clock tree and repair at both corners
=====================================

The tree is built from the placed database with leaves of at most seven
sinks. The 20 SRAM clock pins are taken off ``clk`` before the build and
joined afterwards to the leaf net of their own DOUT capture flops that has the
most room, so every macro sits on the same leaf level as its capture flops.
No leaf went past 6 sinks, so no extra buffer was needed. The ``axil_clk``
tree has 87 registers and 3 gates, far fewer than ``clk``, and got 18
``sg13g2_buf_4`` at its root::

    [INFO FLW-0963] axil_clk mean latency 3.899 ns, clk 3.856 ns at slow after 18 root buffers.

First run
---------

Setup repair ran with ``test_mode`` and ``scan_en`` free, as the flow SDC
leaves them. Their paths into the reset pins and scan enables are timed at the
core period, cannot be met and are not real in any mode. The repair stopped
after 29 passes on those endpoints and left the functional paths unrepaired::

    final |  0 | 51 | 5 | 0 | 1 | +0.0% | -0.527 | -198.2 | -57.6 | 627 | spare_211_sdfrbpq_1/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.

The hold cells beside the SRAM data pins also drove them past the macro's
0.6 ns slew limit (``A_DIN``, up to 0.64 ns).

Fix
---

Setup is now repaired with both test ports at 0 by case analysis, hold with
them free so that shift paths still get hold repair, and a design repair
follows the hold repair.

.. list-table:: Slack after the tree, placement parasitics (ns)
   :header-rows: 1

   * - run
     - setup slow (func)
     - TNS slow (func)
     - hold slow
     - hold fast
     - hold cells
   * - test ports free in setup repair
     - -0.232
     - -0.46
     - 0.064
     - 0.049
     - 2,059
   * - test ports at 0 in setup repair, design repair last
     - 0.033
     - 0
     - 0.064
     - 0.020
     - 2,059 and 43 repair buffers

The SRAM read paths meet with 0.36 to 0.70 ns at slow on placement
parasitics. The mean register latency at fast is 2.10 ns on ``clk`` and
1.86 ns on ``axil_clk``, since the tree was balanced at slow. The stage took
6.5 minutes on ten threads.
