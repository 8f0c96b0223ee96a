Detailed route
==============

The detailed-route stage starts with the repair on global routes and 18,682
decap cells (5.10% of the 3.324 mm^2 of rows, none in the six channels), then
routes on ten threads. The router began at 28,541 violations and reached none
at the 27th iteration, 25 minutes in::

    [INFO DRT-0199]   Number of violations = 28541.
    [INFO DRT-0195] Start 27th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

Antenna repair then took two rounds, each with a full pass of the router:

.. list-table::
   :header-rows: 1

   * - round
     - antenna nets before
     - diodes
     - router violations after
   * - 1
     - 118
     - 232
     - 0
   * - 2
     - 14
     - 37
     - 0

Three nets are left over the cumulative Metal3 ratio of 200 (one of them at
226 on ``g_lane[0].u_lane/radicand_q[10][21]``), which sign-off's antenna check
will report. The diode step warns that fillers should be removed before
legalization (DPL-0037), because the decap cells are of class SPACER; the
filler step's placement check afterwards found no overlap.

The stage took 51 minutes, of which 25 went to the first routing and the rest
to the two antenna rounds. The filler step added 165,155 plain fill cells.
