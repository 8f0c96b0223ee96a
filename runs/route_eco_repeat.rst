Route ECO repeatability and hold cells per stage
================================================

The first touch-up round of the route ECO read the same database and made
the same edits in the Release 1.0 run and in the clean-checkout run of
``ceb4ca0``, yet routed them differently::

    Release 1.0 run: [INFO DRT-0186] Done with 52291 vertical wires in 6 frboxes and 36590 horizontal wires in 9 frboxes.
    ceb4ca0 run:     [INFO DRT-0186] Done with 52362 vertical wires in 6 frboxes and 36543 horizontal wires in 9 frboxes.

We traced the cause to the order of the hold endpoints, mended it in
``hold_tools.tcl`` and ran the round again from one database. The same
reading of the hold lists showed that the padding before detailed routing
reaches the SRAM inputs, which its own comment says it leaves out. The hold
cells of each Release 1.0 stage are counted at the end.

Cause
-----

The touch-up round passed its endpoints through ``lsort -unique``. An STA
pin in Tcl is a SWIG handle whose text holds the object's address, low byte
first (``_c91bd61eea550000_p_Pin``), so the sort orders pins by their
addresses. ``pad_hold`` collects the short endpoints in list order and names
its delay cells ``route_touchup_hold_1``, ``_2`` and so on in that order, and
the new instances take their database ids in the same order. The router
then meets the same five cells under other names and ids.

A probe session on the Release 1.0 ``4_cts.odb``, run twice, listed the
same 39,928 endpoints both times. The plain ``hold_endpoints`` list came out
in the same order, while the two lists sorted with ``lsort -unique`` differ
in 21,825 of their 39,928 lines. The five touch-up hold cells of the
Release 1.0 run and of our runs of the round (below) sit on the same pins
with other names. The Release 1.0 run routed on ten threads, so only its
names compare with ours:

.. list-table::
   :header-rows: 1

   * - pin padded
     - Release 1.0 run
     - runs A and B
   * - ``g_lane[0].g_set[0].u_acc/u_d/u_macro/A_DIN[20]``
     - ``route_touchup_hold_1``
     - ``route_touchup_hold_4``
   * - ``g_bank[2].u_bank/u_macro/A_DIN[38]``
     - ``route_touchup_hold_2``
     - ``route_touchup_hold_1``
   * - ``g_bank[1].u_bank/u_macro/A_DIN[38]``, first round
     - ``route_touchup_hold_3``
     - ``route_touchup_hold_2``
   * - ``u_dma/wait_data[30]$_DFFE_PP_/D``
     - ``route_touchup_hold_4``
     - ``route_touchup_hold_3``
   * - ``g_bank[1].u_bank/u_macro/A_DIN[38]``, second round
     - ``route_touchup_hold_5``
     - ``route_touchup_hold_5``

The order follows the low bytes of the addresses, which the allocation
history of the session sets, so two runs can agree by chance. Runs A and B
did, and their track assignment equals that of the ``ceb4ca0`` run.

The same reading found two faults in ``hold_endpoints`` itself:

- Timing counts a macro with setup checks as a register, so
  ``all_registers -data_pins`` already holds the 3,552 SRAM data, address
  and control inputs. With the macros' own input pins added, the list held
  43,480 entries for 39,928 pins, and every SRAM input was padded twice in
  each round of the repair stages.
- ``hold_endpoints 0``, called before detailed routing, kept those 3,552
  SRAM pins. In the Release 1.0 build 869 of the 2,502 tree-stage cells and
  131 of the 874 cells padded on global routes sit on branches that end at
  an SRAM pin, although the comment leaves SRAM pins to the route ECO.

Fix
---

- ``hold_endpoints`` lists each pin once, in order of its full name. With
  ``with_macros`` at 0 it drops every pin of a macro, the register data pins
  included. On ``4_cts.odb`` it returns 39,928 pins (3,612 on macros), or
  36,316 with ``with_macros`` at 0.
- The touch-up round uses that list as it is, without ``lsort``.
- The touch-up mends its slew and capacitance nets in name order, so that
  its buffers keep their names when the slack order of the report changes.

We also read both rounds for other orders taken from handles, pointer-keyed
dictionaries, array iteration, unsorted sets, the time or the process id.
The remaining loops walk the database in its own order, walk STA
collections in their own order (the same in every session, as the plain
list above), or sort with ties kept in that order. The repair round never
sorted its endpoints, so it had the doubled SRAM pins but not the address
order. The SPEF header carries the date, which the database does not see.

Runs
----

Each run is the first touch-up round (``ROUTE_ECO_MODE=touchup``) on a copy
of ``base_round2/5_route.odb`` from the Release 1.0 build (a clean checkout
of ``5b53006``), with that build's ``5_1_grt.sdc`` and ``clock_period.txt``,
the ``5b53006`` configuration and ``NUM_CORES=3``, two runs side by side on
three cores each. Runs A to D sit in folders with names of one length, and
E and F in folders with longer names, which changes what the session
allocates before it sorts. The fixed scripts are those of ``5b53006`` with
the new ``hold_tools.tcl``, ``route_eco.tcl`` and ``route_touchup.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - scripts
     - first track assignment (vertical, horizontal wires)
     - ``5_route.odb``
   * - A
     - ``5b53006``
     - 52362, 36543
     - 161,826,161 bytes
   * - B
     - ``5b53006``
     - 52362, 36543
     - equal to A
   * - E, longer folder name
     - ``5b53006``
     - 52387, 36518
     - differs from A at byte 725,523
   * - C
     - fixed
     - 52324, 36567
     - 161,823,326 bytes
   * - D
     - fixed
     - 52324, 36567
     - equal to C
   * - F, longer folder name
     - fixed
     - 52324, 36567
     - equal to C

Every run buffered the same 34 nets and added 5 hold cells. Runs A and B
agreed by chance, where the Release 1.0 and ``ceb4ca0`` runs had not, and E
named the same cells in a third order (``u_dma/wait_data[30]`` got
``route_touchup_hold_2``). Written as DEF, A and E hold the same
279,070 components in the same places. They differ in the names of the
four first-round hold cells and their nets and in the wires of 20 nets
that the router met in another order. The three runs of the fixed scripts
wrote the same database byte for byte, with the hold cells named in pin
order (``g_bank[1]``, ``g_bank[2]``, ``g_lane[0]``, ``u_dma``).

The stage's own figures after the round show what the order alone moves:

.. list-table::
   :header-rows: 1

   * - figure
     - A and B
     - E
     - C, D and F
   * - setup, func, slow
     - +0.014 ns
     - +0.014 ns
     - +0.015 ns
   * - hold, func, fast
     - -0.102 ns
     - -0.095 ns
     - -0.105 ns
   * - slew and capacitance misses
     - 0
     - 0
     - 0

The second touch-up round pads what this round leaves short at fast. It was
not run here.

Hold cells per stage of Release 1.0
-----------------------------------

``scripts/stage_cells.py`` counts the cells of one database by kind. We ran
it on each stage of the Release 1.0 build from a clean checkout of
``5b53006``::

    openroad -python -no_splash -exit scripts/stage_cells.py -- build/flow/results/ihp-sg13g2/westerly_trs/base/4_cts.odb

Hold cells are the ``sg13g2_dlygate`` cells off the clock tree, with their
source read from the name. Every hold cell in this build is a delay cell.

.. list-table::
   :header-rows: 1

   * - stage
     - tree padding
     - global-route padding
     - route ECO SRAM
     - route ECO endpoints
     - touch-up
     - ``repair_timing``
     - hold cells
     - area (um^2)
   * - ``3_place``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``4_cts``
     - 2,502
     - 0
     - 0
     - 0
     - 0
     - 159
     - 2,661
     - 38,913
   * - ``5_1_grt``
     - 2,502
     - 0
     - 0
     - 0
     - 0
     - 159
     - 2,661
     - 38,913
   * - ``5_3_fillcell``
     - 2,502
     - 874
     - 0
     - 0
     - 0
     - 415
     - 3,791
     - 55,780
   * - ``5_4_route_eco`` (first repair round)
     - 2,502
     - 874
     - 306
     - 278
     - 0
     - 449
     - 4,409
     - 65,367
   * - ``base_round2/5_route`` (second repair round)
     - 2,502
     - 874
     - 384
     - 368
     - 0
     - 455
     - 4,583
     - 68,045
   * - ``base_round3/5_route`` (first touch-up)
     - 2,502
     - 874
     - 384
     - 368
     - 5
     - 455
     - 4,588
     - 68,118
   * - ``base_round4/5_route`` (second touch-up)
     - 2,502
     - 874
     - 384
     - 368
     - 13
     - 455
     - 4,596
     - 68,234
   * - ``6_final``
     - 2,502
     - 874
     - 384
     - 368
     - 13
     - 455
     - 4,596
     - 68,234

The rest of the final layout, from the same census:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um^2)
   * - clock buffers and inverters (718 of them the tree builder's dummy loads)
     - 3,869
     - 151,463
   * - clock gates
     - 14
     - 432
   * - hold cells
     - 4,596
     - 68,234
   * - flops (spare flops not included)
     - 8,827
     - 560,740
   * - SRAMs
     - 12
     - 1,805,611
   * - spare cells
     - 3,024
     - 41,151
   * - other logic
     - 73,478
     - 651,831
   * - standard cells without fill
     -
     - 1,642,966

Following each hold cell of the final database to its loads, 1,403 of the
4,596 sit on branches that end at an SRAM pin: 869 from the tree stage,
131 from global-route padding, 384 from the route ECO's SRAM padding, 8
from the touch-up and 11 from ``repair_timing``. The tree stage put 869
cells in front of 430 SRAM pins and the first repair round 306 cells on
153 pins, about two to a pin, as the doubled listing gives. Release 1.1
counts its stages with the same script.

The census test (``tests/test_stage_cells.py``) builds on the small test
block and adds a gated clock branch, hold cells of each source, fill and a
spare. It was seen to fail once, on a copy of the script whose clock walk
stopped at delay cells (``assert (5.0 - 2.0) == 4`` on the clock net count).

Not checked
-----------

- The fixed scripts ran at three threads only. The repair round was not run
  with the fix. It now pads each SRAM input once, so its cell counts and
  hold figures will change.
- ``cts_post.tcl`` calls ``hold_endpoints 0``, which now leaves the SRAM
  pins out as its comment says. The tree stage and the global-route padding
  have not been run with that change, so the hold cells that it moves to
  the route ECO are not yet counted.
