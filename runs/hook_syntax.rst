Global placement lost to a hook error
=====================================

The first placement at the regrown outline ran global placement to the end
(about 5 minutes) and then stopped in the spare-group hook::

    [INFO GPL-0101]    Iter: 1517, overflow: 0.193, keep resizer changes at: 1, HPWL: 3801096456
    Error: global_place.tcl, 78 missing close-brace

The sort of the rows had unbalanced braces inside ``lsort -command``, and the
flow writes the global placement only after its hooks, so the placement was
lost.

Fix:

- rows are sorted by a key list, and every fourth row level is sampled
  (before, every fourth row segment, which skipped levels beside macros),
- the hook first writes ``3_3_place_gp_bare.odb``, so spares and chains can
  be redone without a new global placement,
- the spare and chain scripts were then run by hand on the floorplan
  database. The floorplan check caught a spare group that ran into the
  keep-out (``spare_25_sdfrbpq_1 lies in the keep-out``), so each group is now
  kept inside its row segment.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - spare groups (lattice and fill-in)
     - 370
     - 242 (greedy cover)
   * - chains
     - none
     - 7 x 1,401 to 1,407 on ``clk``, 143 on ``axil_clk``
