Leaf buffers and macro-pin hold
===============================

The second layout's sign-off gave 478 ps of slew at typical on 15 register
clock pins, against 150 ps. The project's clock report on that layout, with
sign-off's parasitics, shows the same pins and the spread behind them::

    slow clk sinks 9863 insertion min 3.551 mean 4.065 max 4.818 skew 1.266 sink slew max 0.554
    typ clk sinks 9863 insertion min 2.276 mean 2.688 max 3.278 skew 1.001 sink slew max 0.478
    fast clk sinks 9863 insertion min 1.432 mean 1.722 max 2.148 skew 0.716 sink slew max 0.434

A count of the tree's nets found 731 clock nets that drive both next-level
buffers and sinks, for example ``clknet_7_58_0`` of lane 0's gated clock
with four buffers and ``root_q[0][148]``. The tree builder clusters sinks in
groups of up to seven, and a sink left in a cluster of its own is hung on
the branch net of the level above. Its clock pin then sees the branch wire's
slew and an earlier edge than its neighbours.

Fix
---

- After the build, every clock net that drives both buffers and sinks gets
  a leaf buffer (``sg13g2_buf_16``, as the tree's own) in front of its
  sinks, placed at their centre (``buffer_mixed_clock_nets``).
- Repeaters every 200 um on long tree wires instead of 100 um.
- SRAM input pins that are short of hold at fast get delay cells
  (``sg13g2_dlygate4sd2_1``) on their own branch, in up to three rounds,
  where setup at slow has 1.5 ns of room. The general hold repair follows
  for the rest.

Each variant ran the clock-tree stage from the second layout's placed
database, on two threads, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - variant
     - leaf buffers
     - clk latency slow (mean, skew)
     - sink slew slow
     - setup slow (func)
     - hold fast
     - hold cells
   * - leaf buffers, repeaters every 100 um
     - 735
     - 4.138, 0.855 ns
     - 106 ps
     - +0.138 ns
     - -0.033 ns
     - 2,320
   * - leaf buffers, repeaters every 200 um
     - 765
     - 3.884, 0.814 ns
     - 85 ps
     - -0.188 ns
     - -0.065 ns
     - 2,174
   * - as above, with delay cells on SRAM pin branches
     - 765
     - 3.884, 0.815 ns
     - 85 ps
     - +0.117 ns
     - -0.033 ns
     - 880 on SRAM pins and 1,441 elsewhere

The flow keeps the last variant. The mean insertion delay stays near
3.9 ns, because the lanes' gated clocks are trees of their own behind a
clock gate that is itself a leaf of the ``clk`` tree. Sign-off's figures on
a routed layout with these settings are in the next layout's record.
