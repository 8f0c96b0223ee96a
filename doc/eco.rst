Westerly-TRS metal-only ECO
===========================

The late change (the sticky ``OVERFLOW`` flag in ``STATUS`` bit 1) lands on
the frozen routed database as a metal-only ECO. Every cell of the frozen
layout keeps its master, place and orientation, no cell is added, and only
the metal and via layers change. The logic is built from spare cells alone.
``make eco`` runs the whole stage into the flow variant ``eco``.

Mapping
-------

The patch is derived from the patched RTL, never written by hand.

- ``make eco-rtl`` applies the RTL patch to a copy of ``rtl/``, and the copy
  is synthesized with the frozen design's flow settings into
  ``eco/1_2_yosys.v``. That netlist is also the equivalence reference of the
  ECO's sign-off configuration.
- ``flow/scripts/eco_map.py`` flattens the new netlist and reads the frozen
  netlist from the database. Registers, macro outputs and input ports are
  shared by name, with ``scan_en`` and ``test_mode`` held low. Every net of
  both netlists gets a value on 4,096 random patterns of those shared
  points.
- A register is new when the frozen database has no register of its name,
  and changed when its D input differs from the frozen one in value or in
  structural support. A frozen register missing from the new netlist, or an
  output port that changes, stops the mapping, since spares cannot remove a
  register.
- Each changed cone is walked back from its register and cut at the first
  net that matches a frozen net (or its complement) in value and in support.
  The support test is needed because an address decode is true on few
  patterns, so two different decodes can share a value.
- The cells between the cuts and the registers are mapped again by Yosys and
  ABC onto a Liberty that holds only the spare gate kinds (``nand2_1``,
  ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``inv_1``,
  ``buf_1``). New registers take spare ``sdfrbpq_1`` flops, which are on
  ``clk`` and ``core_rst_n`` and stay on their scan chain.
- Each mapped cell is placed by averaging its neighbours (frozen drivers,
  target registers and other patch cells) and then takes the nearest free
  spare of its kind. Flops are assigned first.

The result is a change list, one line per pin (instance, pin, net). A net
that the frozen database lacks is created under the name ``eco_net_N``.

Routing
-------

``flow/scripts/eco_route.tcl`` reads a copy of the frozen ``6_final.odb``
and its SDC, then:

- starts incremental global routing and applies the change list (spare
  gates carry ``dont_touch`` from placement, so it is lifted around each
  connection and set again);
- removes the wires of every net whose pins changed, including the tie nets
  that lose a spare input;
- removes the wires of every net that has a pin-access stub meeting a
  wrong-way jog on its own layer. Read back in a new session, such a stub is
  merged with the jog into one diagonal segment and ``detailed_route`` stops
  with DRT-1010, so those nets are routed again as well;
- ends incremental global routing and runs ``detailed_route``;
- runs ``check_antennas``. Antenna repair would add diode cells, so a net
  that breaks the rule is reported (``eco_antennas.log``) and left to the
  sign-off antenna check. Jumpers were no help. After detailed routing
  ``repair_antennas -jumper_only`` left the same nets in violation, and
  before it the router stopped on DRT-1231 at a clock buffer pin.

The stage fails, and writes ``6_0_eco_route-failed.odb`` instead, when any
cell changed master, place, orientation or status, or when the router left a
violation or an open. Otherwise it writes ``6_1_fill.odb`` with the frozen
SDC, and the flow's final report, GDS merge and ``gds_fill.py`` follow as
for the frozen design.

Sign-off
--------

The ECO has its own sign-off configuration with the same limits. Its
``[frozen]`` table starts from the frozen ``6_final.odb`` and keeps the base
layers, the logic, the pins and the outline. The exceptions are the spare
cells (``spare_*``), which the change rewires, and the read data register
of ``STATUS`` bit 1, the only frozen register whose input cone changes.

Trial on the second layout
--------------------------

We ran the stage on the routed database of the second layout
(``runs/second_layout.rst``), with the RTL that built it and both patches
applied. The commands were ``make eco`` with ``FLOW_WORK``, ``ECO_WORK`` and
``ECO_FROZEN`` pointing at a work copy, then ``signoff run
signoff/westerly_trs_eco.toml --only frozen`` and ``--only
timing,antenna,routing,equiv``, each with ``-D frozen=...`` and ``-D eco=...``
on that copy. A second run of ``make eco`` from a fresh copy gave the same
change list, routing and ``frozen`` and ``antenna`` results. The second
layout's figures are from its own sign-off run.

.. list-table::
   :header-rows: 1

   * - item
     - after the ECO
     - second layout
   * - registers found by the mapping
     - 2 new (``u_overflow.flag``, ``u_overflow.strobe_q``), 1 changed
       (``u_regs.s_axil_rdata[1]``)
     -
   * - patch
     - 45 synthesized cells between 45 cut nets, mapped onto 51 spares in
       27 groups (15 ``inv_1``, 13 ``o21ai_1``, 9 ``a21oi_1``, 6
       ``nand2_1``, 6 ``nor2_1``, 2 ``sdfrbpq_1``), 157 pin connections, 49
       new nets
     -
   * - nets routed again
     - 141 rewired, 2,993 with a pin stub on a jog; sign-off counts 1,624
       nets whose wires differ
     -
   * - detailed route
     - 2,431, 621, 483, 32 and 0 violations in five passes, no DRT-1010
     - 0
   * - ``frozen``
     - pass, 5 of 5; no cell added, removed, resized or moved
     -
   * - ``equiv`` against the patched RTL's netlist
     - pass, 6 of 6
     -
   * - ``routing``
     - pass, 6 of 6
     - pass
   * - antenna nets
     - 9 (3 ECO nets, 6 nets routed again)
     - 0
   * - setup, func, slow
     - -12.075 ns, 95 endpoints (worst on the flag flop)
     - -3.383 ns, 86 endpoints
   * - setup, func, typical
     - -3.417 ns, 1 endpoint (the flag flop)
     - +1.524 ns
   * - hold, worst corner
     - -0.242 ns (fast, 152 endpoints)
     - -0.241 ns (fast, 152 endpoints)
   * - slew and capacitance misses, slow
     - 308 and 176 pins (4 slew misses on ECO pins)
     - 297 and 177 pins
   * - clock pin slew, typical
     - 478 ps, 15 pins
     - 478 ps, 15 pins

The GDS was compared with the frozen GDS as well. It holds the same 290,874
cell instances at the same places and the same Activ fill. The only
base-layer difference is the Activ and GatPoly no-fill marker over the
keep-out, which ``gds_fill.py`` has written only since the frozen GDS was
made. DRC, LVS, power, IR drop, structure, crossings, gate simulation and the
bench were not run on the trial.

The setup miss is the change itself, not its mapping. In the flow's final
timing at slow, bit 31 of an accumulator sum arrives at 11.08 ns and the flag
flop requires its D at 11.33 ns, so 0.25 ns is left for the detect, the OR of the
four pairs across the die and the wire. No choice of spares meets that. A
detect registered beside each pair would meet it, but the flag would then be
set one cycle after the edge that writes the sum, which the interface note
does not allow now.

Spare coverage after the trial, by ``scripts/check_spares.py``, is unchanged
by its own measure (a group counts while all its cells are placed): 242
groups, farthest row point 88.3 um. Counting only groups with no cell in
use, the farthest row point is 362.7 um, because the patch took cells from
27 groups along two rows of the die.
