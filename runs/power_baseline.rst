Power baseline of Release 1.0
=============================

Release 1.1 takes power back in the clock tree and the hold repair of the
same design. Every change is judged against the figures below, which come
from the Release 1.0 run (one ``make signoff SIGNOFF_FLAGS=--record`` in a new
clone of ``5b53006``): sign-off's own power figures for the frozen layout at
the workload's activity on the typical corner, and its per-instance report
(``power/instances.tsv``) summed by kind with ``scripts/power_by_kind.py`` on
that run's ``6_final.odb``.

Sign-off's groups
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0 (mW)
   * - ``power_mw``
     - 162.86
   * - ``clock_power_mw``
     - 66.43
   * - ``sequential_power_mw``
     - 47.58
   * - ``combinational_power_mw``
     - 20.58
   * - ``macro_power_mw``
     - 28.28
   * - ``leakage_power_mw``
     - 0.03

Instances by kind
-----------------

A clock buffer is a buffer, inverter or delay cell that drives a clock net,
found by walking back from every clock pin (``scripts/stage_cells.py``). Hold
cells are the delay cells and named hold buffers off the tree. Spares hold
the 252 spare groups, whose flops are clocked.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - clock buffers
     - 3,869
     - 44.78
     - 21.60
     - 66.39
   * - clock gates
     - 14
     - 0.03
     - 0.01
     - 0.04
   * - hold cells
     - 4,596
     - 1.85
     - 0.40
     - 2.25
   * - flops
     - 8,827
     - 42.18
     - 3.99
     - 46.17
   * - SRAMs
     - 12
     - 28.17
     - 0.10
     - 28.28
   * - spares
     - 3,024
     - 1.41
     - 0.00
     - 1.41
   * - other logic
     - 73,478
     - 5.71
     - 12.60
     - 18.32
   * - all, with decap, fill and taps
     - 279,074
     - 124.14
     - 38.69
     - 162.86

The clock buffers are two fifths of the block's power. 3,188 of them are
``sg13g2_buf_16``, the tree builder's only cell in that run, and each carries
about 16 fF of input capacitance, so the tree loads itself with about 51 pF
before any clock pin. The flops' own clock pins (sequential) and the SRAMs
stay as they are in Release 1.1, so the goal of 125 mW must come from the
tree.
