Clock tree of Release 1.1 at the tree stage
===========================================

The trials below ran the tree stage alone on the Release 1.0 placement (the
``3_place.odb`` of the Release 1.0 run, ``5b53006``), so that every tree is
judged on the same cells. Figures are placement parasitics at slow with both
corners loaded, over all register and SRAM clock pins, unless a line says
global route. The Release 1.0 tree stage read, on the same placement:

::

    [INFO FLW-0966] slow clk sinks 8956 insertion min 3.171 mean 3.534 max 4.172 skew 1.001 sink slew max 0.094
    [INFO FLW-0967] 2502 delay cells on endpoint branches.
    [INFO RSZ-0032] Inserted 159 hold buffers.

Stock builder below our own taps
--------------------------------

The first two trials built the trunk, branches, tile buffers and tap stages
by script and let the flow's builder expand the tap nets.

- With a buffer list of ``buf_4`` and ``buf_8`` and 100 um between buffers,
  the builder put 2,631 ``buf_8`` and 508 dummy-load inverters below the
  taps, with sinks two to seven stages down. clk read 2.73 to 3.78 ns, skew
  1.05 ns.
- With ``buf_4`` as the sink buffer, 400 um between buffers and no dummy
  loads, it still used 1,173 ``buf_8`` and 799 ``buf_4`` at two to four
  depths: 2.36 to 3.29 ns, skew 0.93 ns.

Its H-tree adds a buffer at every branching point and its depth follows the
size of each tap, so the gated and free taps cannot be matched. The local
trees are therefore our own too.

Own local trees
---------------

With a fixed depth below each tap (``buf_16`` root, ``buf_8`` middle,
``buf_4`` leaves of seven), 1,606 buffers served the same sinks, 1,332 of
them ``buf_4``: 2.52 to 3.09 ns, skew 0.57 ns. Two faults showed:

- The leaves of the spare flops, one flop a group apart, spanned up to
  230 x 400 um and gave 286 ps of sink slew. Local buffers are now upsized by
  their measured slew.
- At global route the same tree read 2.50 to 3.88 ns, skew 1.38 ns, and
  973 ps of sink slew, on leaves whose sinks lay on both sides of a macro.
  Groups are now cut at the middle of any macro between their sinks.

Trunk and branches
------------------

A tap's input arrived at 2.2 to 2.5 ns, most of it on the way from the
north-west pin to the sink centroid and back out. Each ``buf_16`` stage with
400 to 700 um of wire costs 0.15 to 0.3 ns at slow on the flow's clock wire
estimate (2.49 ohm/um).

- A buffer at the pin took the pin's own ramp from 0.21 ns to 0.03 ns.
- Isolating each load over 150 um behind its own repeater at the driver
  added stages and made it worse (2.86 to 3.59 ns).
- The central point was moved from the sink centroid to the point with the
  shortest longest path from the pin to a tile buffer: 2.23 to 3.04 ns.

Whole stage
-----------

The whole stage (``cts_stage.tcl``: build, sizing, tap balance, axil_clk
delay, setup repair, hold padding and repair) on the same placement, before
the scan reorder by leaf was added:

::

    [INFO FLW-0811] Balance round 1: 71 delay buffers, tap means 2.726 to 2.973 ns at slow.
    [INFO FLW-0963] axil_clk mean latency 2.662 ns, clk 2.675 ns at slow after 8 root buffers.
    [INFO FLW-0967] 212 delay cells on endpoint branches.
    [INFO RSZ-0032] Inserted 337 hold buffers.
    [INFO FLW-0970] cts func: setup slow 0.206, tns slow 0.00, hold slow 0.062, setup fast 2.313, tns fast 0.00, hold fast 0.060
    [INFO FLW-0966] slow clk sinks 8956 insertion min 2.676 mean 2.809 max 3.010 skew 0.334 sink slew max 0.152

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0 tree
     - Release 1.1 tree
   * - clk insertion at slow (ns)
     - 3.17 to 4.17, mean 3.53
     - 2.68 to 3.01, mean 2.81
   * - clk skew at slow (ns)
     - 1.00
     - 0.33
   * - hold cells at the tree stage
     - 2,661
     - 549
   * - func setup at slow (ns)
     - +0.093
     - +0.206
   * - clock group power, typical, default activity (mW)
     - 79.1
     - 23.8

The power line is OpenSTA's ``report_power`` on the two tree-stage
databases with placement parasitics and default activity, so it compares the
trees but is not the workload figure.

At global route, without the repair that follows it, that tree read 2.56 to
3.44 ns, skew 0.88 ns and 317 ps of sink slew at slow; the late taps were
those that spanned the south quad's macros from the channel above them. Tap
and tile groups are now cut at macros as the local groups are.

Current tree on the first build's placement
-------------------------------------------

The first Release 1.1 build (run record "First Release 1.1 build") and a
global route of its successor showed four more faults, each fixed in the
tree since: the clock gate copies drove a second root across a macro, a
tile buffer drove 11 tap stages, leaf buffer copies for SRAM clock pins
filled middle nets to 12 loads, and ``axil_clk`` matched ``clk`` at slow
only. The whole stage with the current scripts, on the first build's
placement (514 spare groups, 9,218 ``clk`` sinks):

::

    [INFO FLW-0811] Balance round 1: 199 delay buffers, tap means 2.528 to 2.774 ns at slow.
    [INFO FLW-0963] axil_clk mean latency 2.484 ns, clk 2.483 ns at slow after 0 root buffers; at fast 1.365 and 1.296 ns.
    [INFO FLW-0967] 159 delay cells on endpoint branches.
    [INFO RSZ-0032] Inserted 234 hold buffers.
    [INFO FLW-0970] cts func: setup slow 0.406, tns slow 0.00, hold slow 0.066, setup fast 2.271, tns fast 0.00, hold fast 0.059
    [INFO FLW-0966] slow clk sinks 9218 insertion min 2.472 mean 2.608 max 2.857 skew 0.386 sink slew max 0.100

.. list-table::
   :header-rows: 1

   * - figure, tree stage, same placement
     - first build's tree
     - current tree
   * - clk insertion at slow (ns)
     - 3.02 to 3.34, mean 3.13
     - 2.47 to 2.86, mean 2.61
   * - clk skew at slow (ns)
     - 0.31
     - 0.39
   * - ``axil_clk`` mean from clk mean, slow / fast (ns)
     - 0.01 / 0.17
     - 0.00 / 0.07
   * - balance buffers
     - 257
     - 199
   * - hold cells
     - 519
     - 393
   * - func setup at slow (ns)
     - +0.102
     - +0.406
