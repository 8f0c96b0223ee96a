Fourth layout
=============

The fourth layout keeps the frozen RTL of ``cf24fd7`` and the third layout's
flow, and changes the floorplan (commit ``290c21f``). It was built from an
empty build folder in a worktree of that commit, with
``make signoff SIGNOFF_FLAGS=--record`` on ten cores.

Cause
-----

On the third layout the router's shorts sat over lane 1's macros, and the
middle band ended at 62.0% against the 60% limit. We counted the nets of
its placed database whose pins lie both north and south of the south quad:
138. About 65 of them ran straight across the macro stack, from two
clusters that the placer had spread into the middle of the bottom strip
because the middle band was full, each with only a few nets to the rest of
its unit:

.. list-table::
   :header-rows: 1

   * - cluster
     - cells in the bottom strip
     - nets across the south quad
   * - lane 0, one square-root stage (``g_root``)
     - 2,851
     - 36
   * - DMA slot logic and bank 2's address multiplexer, beside the
       sequencer's read addressing (915 cells)
     - 877
     - 28

Another 35 are lane 1 nets to the 842 lane 1 cells left in the middle band.

The south quad stood 10 um below bank 3, with two halos between its sets,
so those nets could only cross on TopMetal1 and Metal5 over the macros or
detour through the side strips.

Fix
---

- Lane 1's quad moved down by 100 um (south quad 760 to 1,300 um), and the
  bank stack is placed from the middle band's north edge. That leaves 21
  rows (79.4 um) between bank 3's halo and the south quad's, and the middle
  band's rows grow from 1.031 to 1.207 mm^2.
- The two sets of each quad stand 60 um apart instead of 20, a 40 um
  corridor of rows across each quad.
- The route ECO is back to two antenna rounds, since four left more router
  shorts after each on the third layout.

A variant with the band change alone (no corridor) was placed and globally
routed beside it, on five cores each.

.. list-table::
   :header-rows: 1

   * - figure
     - third layout
     - band change only
     - band change and corridor
   * - nets across the south quad, placed
     - 138
     - 106
     - 84
   * - middle band, placed
     - 47.4% of 1.031 mm^2
     - 44.2% of 1.207 mm^2
     - 45.4% of 1.207 mm^2
   * - placed setup, clk, slow
     - -0.167 ns
     - -0.275 ns
     - -0.335 ns
   * - hold delay cells at the tree
     - 3,211
     - 3,186
     - 2,502
   * - global route: overflow, wirelength
     - 0, 6.98 m
     - 0, 7.28 m
     - 0, 6.92 m
   * - global route: func setup slow, hold fast
     - -3.461 / -0.707 ns
     - -4.143 / -0.494 ns
     - -3.023 / -0.500 ns

We took the corridor. The router's first iterations then read::

    [INFO FLW-0970] route_repair func: setup slow -0.015, tns slow -0.02, hold slow -0.155, setup fast 2.140, tns fast 0.00, hold fast -0.206
    [INFO FLW-0980] Decap: 17761 cells, 5.10% of 3.316 mm^2 of rows, 6 channels kept clear.

Detailed routing went to 0 violations in its 11th iteration (25,372, 8,068,
6,949, 418, 139, 29, 23, 8, 8, 1, 1, 0), in about 20 minutes. The third
layout's fourth start had 23 left after 40 iterations and 95 minutes.
