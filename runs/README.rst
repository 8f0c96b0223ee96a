Runs
====

Each row is a run that decided something. Timing is at the slow corner with
5% OCV and the SDC's uncertainty, clocks ideal, parasitics estimated from
placement. Hold is with ideal clocks at the fast corner. Overflow is the
global placer's final density overflow. Area is standard-cell area with the
macros left out. No run has reached routing yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS clk (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm^2)
   * - `First synthesis and the planned outline <synthesis_and_outline.rst>`_
     - floorplan, 81% of the planned rows
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.349
   * - `Global placement lost to a hook error <hook_syntax.rst>`_
     - global placement, lost
     - not run
     - not run
     - not run
     - 0.193 when stopped
     - not run
     - not recorded
   * - `Placement at the regrown outline <placement.rst>`_, report hook failed
     - detailed placement, lost
     - -0.281 (before legalization)
     - -8.08
     - not run
     - 0.099
     - not run
     - not recorded
   * - `Placement at the regrown outline <placement.rst>`_
     - detailed placement
     - -0.375 (test ports free), +0.299 (func)
     - -15.42 (test ports free), 0 (func)
     - -0.056
     - 0.099
     - not run
     - 1.446
   * - `Channel fences <channel_fences.rst>`_, boxes over the whole gap
     - global placement, diverged
     - not run
     - not run
     - not run
     - 2.60 when stopped
     - not run
     - not recorded
   * - `Channel fences <channel_fences.rst>`_, boxes on the rows
     - global placement, stopped at start
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
