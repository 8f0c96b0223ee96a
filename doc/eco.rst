Westerly-TRS metal-only ECO
===========================

The late change (the sticky ``OVERFLOW`` flag in ``STATUS`` bit 1) lands on
the frozen routed database as a metal-only ECO. Every cell of the frozen
layout keeps its master, place and orientation, no cell is added, and only
the metal and via layers change. The logic is built from spare cells alone.
``make eco`` runs the whole stage into the flow variant ``eco``.

Logic
-----

The patch registers each add's terms as they are and detects the overflow
one edge later, so no new gate stands between the frozen adders or the base
select's buffer tree and a register. Bit 31 of a base arrives at 5.5 to
7.9 ns at slow in the mapping's quick STA of the frozen layout, and bit 31
of a sum at about 9 ns. The flag sets three core edges after the add.

.. list-table::
   :header-rows: 1

   * - register
     - for each
     - D
     - placed
   * - ``added``, ``base_p_sign``, ``base_d_sign``, ``acc_d_sign``
     - accumulator pair (16)
     - ``add_valid`` and bit 31 of ``base_p``, ``base_d`` and ``acc_pd``
     - a base's sign at the base, the others by their loads
   * - ``u_overflow_stage.detect_out``
     - lane (2)
     - OR of both pairs' detects, each formed from its four registers and
       bit 31 of ``near_p`` and ``near_d``
     - beside the lane
   * - ``u_overflow_relay.detect_out``
     - lane (2)
     - the lane's stage
     - halfway from the stage to the flag
   * - ``u_overflow.flag``, ``u_overflow.strobe_q``
     - block (1 each)
     - the relays, the clear
     - between the relays and the read data register

A stage and a relay are needed because lane 0's stage stands about 3 mm
(straight) from the read data register, and a one-cycle run through 1x
spare gates and antenna links reaches only about 1.2 mm at slow (the runs
of the last section below). Both lanes have the same latency, since the
interface note gives one.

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
- Cuts are chosen by arrival time as well as by function. The mapping loads
  the frozen database with its SDC and runs a quick STA at the slow corner
  on placement parasitics, which is enough to rank frozen nets. Of several
  frozen copies of one signal (a buffer tree), the cut takes a copy with
  fewer than 8 loads, and of those the earliest.
- Each target register is walked on its own, with ports of its own, so that
  no mapped gate serves two accumulator pairs. Synthesis can hide a frozen
  signal (the patched netlist computes bit 31 of the D sum as
  ``acc_pd[31] ^ carry31`` and has no net for it), so the first cut can sit
  deep in a frozen adder, nine nets for each pair on the third layout. Frozen
  nets up to three levels past the cut then replace the cut nets that they
  make redundant, where the target stays a function of the smaller cut on
  every pattern with the same structural support. The target's logic is
  then the truth table over that cut, used only where every input
  combination occurs on the patterns. The pipelined detect reads no sum
  bit at the add, and no cone of it is tightened.
- Candidates are tried earliest first, and a frozen net replaces cut nets
  only when it arrives no more than 50 ps after the latest of them. Bit 31
  of a sum would otherwise replace the carry into bit 31 together with the
  bit's own inputs, although it comes one XOR later.
- Inputs that arrive within 1.2 ns of the cone's latest input are its late
  inputs. The window is wide because the quick STA understates routed
  arrivals (lane 1 set 0's carry ``_0587_`` reads 8.51 ns there and 9.19 ns
  on the routed layout), and a 0.6 ns window left that carry in the early
  parts. Every other input takes the copy of its signal nearest the late
  inputs (a pair's ``add_valid`` has copies up to 400 um apart). A frozen
  net that takes a new load is routed again as a whole, so a copy must also
  fit the antenna reach of its smallest gate with its existing routed
  length and the new branch, or else miss it by the least. The nearest copy
  for lane 0's set 1 is an 888 um repeater net, which broke the antenna rule
  once it was routed again.
- The early inputs are mapped as one part for each value of the late inputs
  (the cofactors of the table), and the late inputs select among these
  parts in the target's last gates. A cofactor that is constant or equal to
  one input needs no part. Where a cone has a single early input, inputs
  whose drivers lie within 100 um of each other are split off instead, as a
  function of their own where the table allows (at most two distinct rows
  of the decomposition chart).
- The cells between the cuts and the registers are mapped again by Yosys and
  ABC onto a Liberty that holds only the spare gate kinds (``nand2_1``,
  ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``inv_1``,
  ``buf_1``). New registers take spare ``sdfrbpq_1`` flops, which are on
  ``clk`` and ``core_rst_n`` and stay on their scan chain.
- A signal of the patched RTL inside a cone, such as a pair's ``overflow``
  output, stays a net of the patch (a ``keep`` wire for ABC), so that each
  pair's detect is mapped apart from the other set's and the OR of the
  lane's stage.
- A kept signal holds its driver in ABC's netlist even where ABC rebuilt
  the logic round it, so that driver can feed nothing. Mapped cells whose
  outputs reach no other cell and no target register are dropped, again
  until none is left. The mapping of ``5ddb78b`` placed five such gates
  (``spare_235_inv_1``, ``spare_235_nor2_1``, ``spare_104_nor2_1``,
  ``spare_97_inv_1``, ``spare_78_inv_1``), which is why it printed 164
  spare cells where ``scripts/check_spares.py`` counted 159 in use.
- Each mapped cell is placed by averaging its neighbours (frozen drivers,
  target registers and other patch cells) and then takes the cheapest free
  spare. In a cone that reads frozen nets alone, its late inputs count four
  times in the average, so that the cone's last gates sit at the end of its
  late path. A new register whose cone starts at frozen nets alone and
  whose latest input arrives late at slow (the section "Clock figures") is
  placed by that cone and not by its loads, since its output has a whole
  cycle. Bit 31 of a base comes from the select's buffer tree at 5.5 to
  7.9 ns, so its capture flop stands at the base. A register fed from an
  early net alone (``add_valid``, ``acc_pd[31]``, the clear decode) has most
  of the cycle left on its input side and is placed by its loads. Placed at
  its driver, the capture of lane 0's ``acc_pd[31]`` for set 0 sat south of
  the macro strip, 500 um from that set's detect. The cost is the distance,
  plus 60 um when the cell opens a group that the patch does not use yet,
  so that the patch takes its cells from few groups, plus 200 um when that
  group's loss leaves a row point with no free group within 100 um (the
  section "Spare cover"). Flops are assigned first.
- A flop on a long path costs 200 um less for each ns that its own clock
  arrives after the spare flops' mean at slow. Every new flop must also
  take a leaf that keeps hold at slow and at fast, each corner judged on
  its own figures. The data's earliest arrival at the flop is the frozen
  path to the input's driver, or a new register's early clock plus its
  clock to output (0.35 and 0.12 ns), plus the least delay of each patch
  gate on the way (0.05 and 0.025 ns), plus the straight distance at 0.5
  and 0.1 ns a mm. Hold is kept when that arrival is no earlier than the
  flop's own late clock arrival, less the clock pessimism of the path
  shared with the launch, plus the hold uncertainty of the frozen
  constraints (0.05 ns), as derived in the section "Clock figures". When the nearest flop that keeps this rule costs
  150 um more than the nearest one, the flop takes the nearest one and a
  spare buffer in front of its D. For a register between new registers
  (a stage, a relay, the flag) the bound is 40 um, about the run that a
  buffer's delay buys at 200 um a ns, since such a register stands at the
  balance of its one-cycle runs.
- Hold is judged on the frozen layout extracted with OpenRCX, in one child
  session for each corner. The two run side by side, scale the capacitance
  by 1.12 at slow and 0.88 at fast as the route's timing does, and take
  about two minutes. Placement parasitics miss the routed clock tree by
  about 0.4 ns at fast, and with a rule at slow alone lane 0's
  ``acc_pd[31]`` reached its set 1 capture 0.18 ns after the clock in the
  mapping and missed hold by 0.060 ns in sign-off (the section "Sign-off on
  the clean checkout's frozen layout"), since lane 0's gated clock runs
  0.54 ns ahead at fast. The quick STA on placement parasitics still ranks
  the frozen nets and sets the long-path bound.
- Every session reads the timer's own early and late arrival at a pin (the
  pin properties ``arrival_min_rise`` to ``arrival_max_fall``), since
  ``Timing.getPinArrival`` of OpenROAD's Python API returns the late
  arrival for either bound (the section "Early arrivals on the Release
  1.1.1 layout").
- A capture whose D is a bare wire from one frozen net, and whose input is
  early, may read any copy of that signal with fewer than 8 loads. It reads
  the nearest copy that keeps hold at its flop, so that its new branch
  stays by its own pair. Lane 0's ``acc_pd[31]`` has a frozen hold delay
  cell at each set, and both of its captures now read the copies behind
  them. A late capture (bit 31 of a base) keeps the earliest copy.
- A spare flop's output is the scan input of the next flop on its chain,
  and that net is routed again as a whole once the patch loads it. A flop
  whose scan net already runs past the antenna reach of its scan sink (the
  ``SCD`` pin, 0.226 um2 and 174 um) is never taken, and the scan net is
  treated as a frozen net when its new branches are measured. In the first
  run of the pipelined detect, the flop on ``spare_242`` had a 446 um scan
  net to ``spare_238``, which broke the rule on Metal3 (ratio 267).
- A new register that reads other new registers (a lane's stage and relay,
  the flag) has one cycle from each register that feeds it and to each
  register that reads it, frozen or new. It takes the spare flop whose
  longest straight distance to those registers is the shortest. Where the
  register's cone has logic (a pair's detect and the lane's OR, the flag's
  OR and clear), a distance to a source counts three times, so that the
  stage stands by its lane, and a relay, whose cone is a bare wire, stands
  halfway. The places are found four times over, as the neighbours move. The
  distance is taken straight, since the detour estimate described below
  sends lane 0's strings round the die edge, which the router does not do.
  Weighed once, lane 0's stage stood 750 um from its set 0, south of the
  macro strip, and missed by 0.86 ns in a quick STA.
- A spare gate with every input on one net serves as an inverter
  (``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``) or as a buffer
  (``mux2_1``). These stand-ins are found from the Liberty functions and
  cost 5 um more than the true kind. Each group has one cell of each kind,
  so without them every inverter of the patch would open a group.
- A stand-in adds one load for each of its inputs. The first link of an
  antenna string on a net therefore takes a kind whose inputs fit under the
  kit's fanout limit of 8, counting the net's frozen loads and its new
  sinks, and a wider stand-in only where no such string exists (the mapping
  then prints a warning). Several cones can read one frozen net (both pairs
  of a lane capture its ``acc_pd[31]``), and a frozen net can already carry
  up to 8 loads, so the sinks kept on a net stop at the limit, with one
  load left for the string that serves the others. The first pipelined run
  left lane 0's ``acc_pd[31]`` and lane 1 set 0's ``add_valid`` at 9 loads.
- Lengths of links, of new branches and of the copies' added wire are
  measured round the macros. The macros block Metal1 to Metal4, so a
  vertical run over a macro strip goes through a channel or past the
  strip's end, and the length then counts that detour. In the second
  mapping on the fourth layout the patch nets that crossed a strip were
  routed at 2.5 to 3.7 times their tree (``eco_net_90``, 322 um tree and
  1,207 um routed, 215 fF), and they were the slowest links of the flag
  path.

The result is a change list, one line per pin (instance, pin, net). A net
that the frozen database lacks is created under the name ``eco_net_N``.
The mapping prints the spare coverage before and after the patch, counting
only groups with no cell in use.

Clock figures
-------------

The mapping reads every figure that depends on the clock tree from the
database that it maps. The Release 1.0 mapping held three constants tuned
to the stock tree, with about 3.5 ns of insertion at slow and 1.2 ns of
skew. Release 1.1 aims at about 2.5 ns and 0.5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0 mapping
     - now
   * - long-path bound (quick STA, slow)
     - 6.0 ns
     - mean spare flop clock + 0.3 of the period
   * - pull of a later clock on a long-path flop
     - 200 um for each ns of clock arrival
     - 200 um for each ns of the flop's own clock past the mean
   * - hold at slow and at fast
     - data at least 0.3 ns and 0.1 ns after the clock
     - early data at least the late clock, less the clock pessimism of the
       path shared with the launch, plus 0.05 ns

The three rules are derived as follows.

- Long path. The quick STA's arrivals include the launching register's
  clock, so a fixed bound moves with the tree. Early inputs (``add_valid``,
  ``acc_pd[31]``, the clear decode) leave a register one clock to output
  and a wire after its clock, and bit 31 of a base comes after the select's
  buffer tree. The old bound sat 2.5 ns (0.3 of the 8.333 ns period) after
  a 3.5 ns insertion, and the new one keeps that distance from the mean
  clock arrival of the free spare flops. That mean is 3.40 ns on the
  Release 1.0 layout, so the bound is 5.90 ns there, and it comes to about
  5.0 ns on a 2.5 ns tree.
- Pull of a later clock. The weight turns time into distance. A one-cycle
  run of spare gates and antenna links reaches about 1.2 mm at slow (the
  section "Logic"), which is 165 um for each of the about 7.3 ns that a
  cycle leaves after setup, uncertainty and clock to output, so the weight
  stays at 200 um a ns and does not depend on the tree. The tree enters
  through each flop's own clock arrival, now taken from the extracted
  layout. The spare clocks spread over 0.96 ns at slow on the Release 1.0
  layout (3.22 to 4.18 ns), so a late leaf pulled a flop by up to 190 um.
  On a tree with 0.5 ns of skew it pulls by up to 100 um.
- Hold. Sign-off derates early paths by 5% and late paths by 5%, with
  0.05 ns of hold uncertainty, and gives back the derates on the clock path
  that launch and capture share. The frozen constraints carry these
  derates (``set_timing_derate``), so every arrival that the mapping reads
  from its timed sessions is derated already, and the mapping stops when
  the constraints have none. It asks the earliest data to reach the flop
  no sooner than the flop's own late clock, less the gap between the late
  and the early arrival at the shared clock pin, plus 0.05 ns. The spare
  flop's own hold time, about -0.1 ns at fast for sharp slews, is left out.
  The mapping walks each spare flop's clock pin back through the tree to
  the port, and does the same for a register that launches an input
  through buffers alone (``add_valid``, ``acc_pd[31]``) and for a new flop
  that feeds another. The last pin on both walks is the shared point. An
  input from logic or from the other clock (the clear decode) shares
  nothing and gets nothing back.

Spare cover
-----------

Every row point must lie within 100 um of a spare group that the change
left whole, and the Release 1.0 ECO broke that. It took 146 cells from 48 of
252 groups, and the farthest row point ended 376.1 um from a free group.
Release 1.1 places the groups densely enough that any one of them can go,
and the mapping weighs the cover when it takes a cell.

Groups are placed after global placement by a greedy cover of row samples
taken 10 um apart on every fourth row. A sample counts as reached by a group
whose centre lies within 90 um, which is 100 um less the 10 um between any
row point and its nearest sample. Each sample needs ``SPARE_DEPTH`` groups in
reach (2). Going from the southwest, a sample that is short of groups gets
one at the sample within reach that serves most of the samples still short,
and no two groups share a stretch of row. We measured both placements on the
global placement of the Release 1.0 build with ``scripts/check_spares.py``
and ``scripts/check_area.py``:

.. list-table::
   :header-rows: 1

   * - global placement of Release 1.0
     - one group in reach
     - two groups in reach
   * - groups
     - 252
     - 514
   * - spare cells
     - 41,150 um2
     - 83,930 um2
   * - farthest row point from a free group
     - 87.8 um
     - 81.5 um
   * - farthest row point from a second free group
     - 196.6 um
     - 88.5 um
   * - utilization overall, middle band
     - 37.5%, 45.3%
     - 38.8%, 46.5%

The 262 added groups take 42,780 um2, 1.3% of the 3.316 mm2 of rows. By
region they add 1.8 points in the north quad, 1.2 in the middle band, 1.4
in the south quad and 1.2 in the bottom strip. Note that the Release 1.0
final layout has the middle band at 58.6%, so with the same clock tree it
would reach about 59.8% of the specification's 60%. The smaller clock tree
of Release 1.1 is what gives the room. ``check_spares.py`` prints the
second-group distance for information, and its pass rule stays one free
group within 100 um.

The mapping keeps, for each row line, the stretch that each whole group
reaches within 100 um (through any of its cells). Taking a cell costs
nothing extra in a group that the patch already uses, 60 um in a new group,
and 200 um more in a new group whose loss leaves row points that no other
free group reaches. With two groups in reach, a neighbouring group lies
about 100 to 130 um away, so the extra 200 um moves a cell to the
neighbour rather than uncover a point. Antenna strings price each link the
same way. Two new
groups of one string may each keep the cover alone and not together, and
then the later one is priced as uncovering and the string is searched
again. The mapping names each group that it opens in spite of the cost.

No frozen layout with the denser groups exists yet, so we checked the
weighting on a model first, a short script run in the build folder and not
kept. Each of the 146 cells that the Release 1.0 ECO took is taken again,
in the same order, as the cheapest free cell of its kind on a global
placement, where the cost is the distance from the old cell plus the group
costs above. On the one-group placement the model gives 377.2 um against
the 376.1 um measured after the real ECO.

.. list-table::
   :header-rows: 1

   * - model of the Release 1.0 ECO's cells
     - groups opened
     - opened while uncovering
     - farthest row point from a free group
   * - one group in reach, no cover cost
     - 48
     - 41
     - 377.2 um
   * - one group in reach, cover cost
     - 41
     - 20
     - 303.0 um
   * - two groups in reach, no cover cost
     - 48
     - 4
     - 139.1 um
   * - two groups in reach, cover cost
     - 49
     - 0
     - 99.2 um

A cover cost of 150 um gives the same result in the model, and 100 um
opens one uncovering group and leaves a point 135.5 um from a free group,
so 200 um keeps some margin. The mapping itself on the second Release 1.1
build, in the section "Mapping on the second Release 1.1 build", leaves
every row point within 93.7 um of a free group.

Antenna reach
-------------

A metal-only change cannot add diodes, so the mapping keeps every net that
it rewires short enough to pass the antenna rule with no help from the
driver. The rule is a cumulative metal-to-gate area ratio of 200 on Metal1
to TopMetal1. We bound the metal by the whole net, routed at 0.2 um on
Metal2 to Metal5, and allow 1.3 times the rectilinear tree for detours, so a
net may run 769 um for each um2 of gate area on its smallest sink. The
first trial's routed lengths were 1.02 to 1.45 times their trees. The bound
has some margin beyond 1.3, because the check holds wire to the ratio of 200
only below the layer on which the net reaches its driver.

.. list-table::
   :header-rows: 1

   * - smallest sink on the net
     - gate area (um2)
     - reach (um)
   * - ``buf_1``
     - 0.181
     - 139
   * - ``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``
     - 0.242
     - 186
   * - ``o21ai_1``
     - 0.279
     - 215
   * - ``nand2_1`` or ``nor2_1`` as an inverter
     - 0.484
     - 372
   * - ``a21oi_1`` as an inverter
     - 0.725
     - 558
   * - ``o21ai_1`` as an inverter
     - 0.837
     - 644
   * - ``mux2_1`` as a buffer
     - 0.859
     - 661

A net that is longer than its reach keeps its nearest sinks, and its far
sinks are driven through the cheapest string of free spares found by a
shortest-path search. A link may be a buffer or an inverter, the string
must not invert, and each link must lie within the reach of the spare that
it drives. Stand-ins have all their inputs on the net, so their gate areas
add, which gives the long links.

When the detours leave no free spare within reach, the string is searched
again with straight lengths, and when that fails as well the far sink stays
on the net. The mapping prints a warning in both cases, and the route's
antenna check decides.

On a frozen net the new branch is measured from the nearest frozen pin, and
the reach is set by the smallest gate on the whole net. Some frozen nets
end on a hold delay cell (0.109 um2, 84 um), and no spare may lie that
close. The mapping then prints a warning and takes the first link at the
reach of the new sinks alone, since that branch normally joins the driver
on a low layer. The route's antenna check decides.

Routing
-------

``flow/scripts/eco_route.tcl`` reads a copy of the frozen ``6_final.odb``
and its SDC, then:

- starts incremental global routing and applies the change list (spare
  gates carry ``dont_touch`` from placement, so it is lifted around each
  connection and set again);
- removes the wires of every net whose pins changed, including the tie nets
  that lose a spare input. No other net is routed again;
- ends incremental global routing and runs ``detailed_route``;
- runs ``check_antennas`` and reports any net that breaks the rule
  (``eco_antennas.log``). The net is left to the sign-off antenna check,
  since repair would add diode cells.

The first version also removed the wires of every net with a pin-access stub
on a wrong-way jog (2,993 nets), to avoid DRT-1010. That error follows only
an in-session ``extract_parasitics``, which re-encodes such stubs (see the
run record "Route ECO on the second layout"). This script never extracts,
so those wires stay, and the second trial routed with no DRT-1010.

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

Trials on the second layout
---------------------------

Both trials ran the stage on the routed database of the second layout (run
record "Second layout"), with the RTL that built it and the RTL patch
applied, through ``make eco`` with ``FLOW_WORK``, ``ECO_WORK`` and
``ECO_FROZEN`` pointing at a work copy. Sign-off ran on that copy with
``-D frozen=...`` and ``-D eco=...``.

- The first trial had the combinational detect (the flag set on the edge
  that writes the sum) and the first version of both scripts. Its sign-off
  ran as ``--only frozen`` and ``--only timing,antenna,routing,equiv``.
- The second trial had the detect registered beside each accumulator pair,
  the scripts as described above, and ``ECO_PATCHES`` set to the RTL patch
  alone, since the testbench patch no longer applies to that older
  testbench. Its sign-off ran as ``--only frozen,antenna,routing,timing``.

The mapping found the four new detect registers by itself, with no change to
either script. The second layout's figures are from its own sign-off run.

.. list-table::
   :header-rows: 1

   * - item
     - second trial
     - first trial
     - second layout
   * - registers found by the mapping
     - 6 new (four ``u_acc.overflow``, ``u_overflow.flag``,
       ``u_overflow.strobe_q``), 1 changed (``u_regs.s_axil_rdata[1]``)
     - 2 new, 1 changed (the same)
     -
   * - patch
     - 45 synthesized cells between 45 cut nets, on 109 spares in 36
       groups, 51 of them buffers for antenna reach; 348 pin connections,
       103 new nets
     - 45 cells between 45 cut nets, on 51 spares in 27 groups; 157 pin
       connections, 49 new nets
     -
   * - nets routed again
     - 224 rewired, no others
     - 141 rewired and 2,993 with a pin stub on a jog
     -
   * - detailed route
     - 1,061, 263, 249, 1 and 0 violations in five passes, no DRT-1010;
       stage 14 minutes
     - 2,431, 621, 483, 32 and 0, no DRT-1010; stage 28 minutes
     - 0
   * - ``frozen``
     - pass, 5 of 5
     - pass, 5 of 5
     -
   * - ``routing``
     - pass, 6 of 6
     - pass, 6 of 6
     - pass
   * - antenna nets (route check and sign-off)
     - 0
     - 9 (3 new nets, 3 rewired frozen nets, 3 nets routed again)
     - 0
   * - setup, func, slow
     - -3.825 ns, 98 endpoints (worst on a detect flop)
     - -12.075 ns, 95 endpoints (worst on the flag flop)
     - -3.383 ns, 86 endpoints
   * - setup, func, typical
     - +0.914 ns (a detect flop)
     - -3.417 ns, 1 endpoint
     - +1.524 ns
   * - hold, worst corner
     - -0.242 ns (fast, 156 endpoints)
     - -0.242 ns (fast, 152 endpoints)
     - -0.241 ns (fast, 152 endpoints)
   * - slew and capacitance misses, slow
     - 301 and 178 pins
     - 308 and 176 pins
     - 297 and 177 pins
   * - fanout misses
     - 1 (``g_lane[1].u_lane`` ``acc_pd[31]``, 12 against 8)
     - 0
     -
   * - clock pin slew, typical
     - 480 ps, 15 pins
     - 478 ps, 15 pins
     - 478 ps, 15 pins
   * - spare groups wholly free, farthest row point
     - 206 of 242, 374.4 um
     - 215 of 242, 362.7 um
     - 242 of 242, 88.3 um

The second trial's routing and antenna results are what the changes were
for. Only rewired nets were routed again, the router reached zero
violations in half the time, and no net breaks the antenna rule, with no
diode and no cell moved. Three frozen nets of lane 1 (``acc_pd[31]`` and two
adder nets of set 1) took their first link by the fallback above, and they
pass as well.

The worst setup path now ends on the detect flop of lane 0, set 1. Bit 31
of the sum leaves the frozen adder at 11.71 ns at slow, and the detect with
its three antenna links adds 3.30 ns (the three ``mux2_1`` stand-ins take
1.53 ns of it). The frozen layout misses on the adder itself by 3.383 ns, so
the ECO adds 0.44 ns to the worst slack at slow and keeps typical positive.

The following are open.

- The fanout miss is caused by the stand-ins. ``acc_pd[31]`` of lane 1 had
  3 loads, and its branches took a ``nand2_1`` and two ``mux2_1`` with all
  inputs on the net, which count as 8 more pins. The first link on a frozen
  net must count a stand-in's inputs against the limit of 8. We tried this
  in the mapping alone, and the net then had no string within reach, since
  a true ``buf_1`` reaches 139 um and the nearest free one is farther. It
  needs either the far sinks of the net grouped behind one link or a cut
  on another frozen copy of the signal.
- Coverage is worse than in the first trial, although the group cost
  worked on the gates (58 cells in 24 groups). The 51 antenna links opened
  12 more groups, and each detect takes cells beside its accumulator pair.
  A group cost of 150 um gave 207 free groups and the same 374.4 um on the
  mapping alone.
- The detect registered beside each pair sets the flag one cycle after the
  edge that writes the sum. The interface note must allow that.
- DRC, LVS, equivalence, power, IR drop, structure, crossings, gate
  simulation and the testbench were not run on either trial, and the GDS
  was compared with the frozen GDS only after the first trial. There it
  held the same 290,874 cell instances at the same places and the same
  Activ fill, and the only base-layer difference was the Activ and GatPoly
  no-fill marker over the keep-out, which ``gds_fill.py`` has written only
  since the frozen GDS was made.

The ECO on the frozen third layout
----------------------------------

The third layout (RTL of ``cf24fd7``, flow of ``d246fc1``;
``runs/third_layout.rst``) is the first frozen database built from the
frozen RTL. ``make eco`` and the ECO configuration's sign-off ran on it in
full, with the scripts of ``46ea2aa``. Two script faults showed first and
were fixed:

- The mapping stopped on 13 frozen registers "not in the new netlist". The
  register block's flops are all unnamed (``u_regs._1118_``), and the patch
  renumbered them. Unnamed registers are now known by the net on their Q
  (``tests/test_eco_map_keys.py``).
- The rewiring stage stopped on the 13 router violations that the frozen
  layout's own shorts over lane 1's macros leave in the router's list.
  Router violations are now reported, as in the route ECO, and sign-off
  judges them.

.. list-table::
   :header-rows: 1

   * - item
     - third layout, post-ECO
     - third layout, frozen
   * - registers found by the mapping
     - the same seven as on the second layout's trials
     -
   * - patch
     - 112 spares in 36 groups, 49 of them buffers for antenna reach; 360
       pin connections; 230 nets rewired (106 new)
     -
   * - ``frozen`` (base layers, cells, pins, outline)
     - pass, 5 of 5
     -
   * - equiv, rtl, gatesim, bench, coverage
     - pass
     - pass
   * - setup, func, slow
     - -5.154 ns, 85 endpoints; worst lane 1 set 0 ``drain_d[1]`` into a
       spare flop that holds a detect
     - -1.178 ns, 78 endpoints
   * - hold, fast / typical
     - -0.134 / -0.086 ns (the frozen misses); shift at fast -0.044 ns on
       a spare flop's D
     - -0.134 / -0.086 ns
   * - recovery, shift, slow
     - -0.016 ns, 8 spare flops from ``rst_n``
     - met
   * - fanout misses
     - 11 (the frozen 8 and 3 ECO nets)
     - 8
   * - slew and capacitance misses, slow
     - 38 and 60
     - 38 and 59
   * - routing shorts (router check) / LVS shorts
     - 13 / 1
     - 28 / 2
   * - antenna nets
     - 3 (``drain_p[124]`` of the readout, lane 0 ``acc_pd[31]``, a spare
       flop's scan output)
     - 1
   * - IR drop, power, grid
     - pass
     - pass
   * - DRC with fill
     - only TM2.c (the ``tool:`` row)
     - only TM2.c
   * - spare groups wholly free, farthest row point
     - 206 of 242, 379.5 um
     - 242 of 242, 93.4 um

The post-ECO layout is not signed off. Its own misses are the detect
path's setup (the links that keep the antenna reach add their delay to the
adder's), three antenna nets that the reach bound did not prevent, three
fanout misses from stand-ins and the spare coverage; the rest are the
frozen layout's. The router's shorts over lane 1's macros fell from 28 to
13 because the ECO's router passes reworked them; the frozen layout keeps
its 28.

The mapping's cut and placement rules above came after this run. On the
same frozen database (``make eco`` with ``ECO_FROZEN`` pointed at a copy of
it, then ``signoff run signoff/westerly_trs_eco.toml --only timing,equiv``),
the patch took 105 spares in 30 groups (43 antenna-reach buffers) against
112 in 36, and each pair's detect five or six gates from two or three
groups against eleven from five:

.. list-table::
   :header-rows: 1

   * - item
     - cut on the first matching net
     - tightened cut, local parts
   * - setup, func, slow
     - -5.154 ns, 85 endpoints
     - -2.735 ns, 85 endpoints, worst lane 1 set 1 ``add_from_read`` into
       its detect flop
   * - hold, shift, fast
     - -0.044 ns on a spare flop's D
     - -0.067 ns, ``u_regs/w_data[1]`` into the clear strobe's spare flop
   * - equiv
     - pass
     - pass
   * - spare groups wholly free, farthest row point
     - 206 of 242, 379.5 um
     - 212 of 242, 356.6 um

The worst detect is the set 1 pair of lane 1: its tightened cut takes a
frozen net that arrives late (about 11.1 ns at slow), since the cut is
chosen by support and not by arrival time, and its gates are split over two
groups that each hold one gate of a kind. The other checks of the ECO's
configuration did not run on this trial.

The ECO on the frozen fourth layout
-----------------------------------

The fourth layout after its touch-up rounds (``runs/fourth_layout.rst``) is
the current frozen database. ``make signoff`` at ``c29ff6b`` ran the ECO
on it with the mapping of that commit, before the rules for arrival time,
copies, fanout and the flag's place (next two sections), and the ECO
configuration's whole sign-off run
(run again alone with ``--record`` after the machine's out-of-memory killer
ended the first one). The first column is the same mapping on the fourth
layout before its touch-up rounds (``817b547``).

.. list-table::
   :header-rows: 1

   * - item
     - post-ECO, ``817b547``
     - post-ECO, ``c29ff6b``
     - frozen, ``c29ff6b``
   * - patch
     - 110 spares in 30 groups, 47 of them buffers for antenna reach; 349
       pin connections
     - 110 spares in 30 groups; 349 pin connections
     -
   * - ``frozen`` (base layers, cells, pins, outline)
     - pass
     - pass
     -
   * - setup, func, slow
     - -2.319 ns, 7 endpoints
     - -2.404 ns, 6 endpoints; worst lane 1 set 1 ``add_from_read`` into
       the spare flop of that pair's detect
     - +0.014 ns
   * - hold, fast
     - -0.007 ns, the frozen layout's one miss
     - met
     - +0.060 ns
   * - fanout misses
     - 2 register block nets (10 and 9 loads) behind spare stand-ins
     - the same 2
     - met
   * - slew and capacitance misses, slow
     - 3 and 16, the frozen layout's
     - met
     - met
   * - routing, clocks
     - pass
     - pass
     - pass
   * - antenna nets
     - 1, lane 0 ``post_x[6]`` (ratio 301)
     - the same net
     - none
   * - spare groups wholly free, farthest row point
     - 222 of 252, 351.8 um
     - 222 of 252, 351.8 um
     - 252 of 252, 89.8 um
   * - equiv, rtl, gatesim, bench, coverage, LVS, IR drop
     - pass
     - pass
     - pass
   * - DRC with fill
     - only TM2.c (the ``tool:`` row)
     - only TM2.c
     - only TM2.c

The post-ECO layout is not signed off. Against the third layout's ECO the
detect's setup miss fell from 5.154 to 2.3 to 2.4 ns and the spare coverage
after the patch from 379.5 to 351.8 um. The causes, read on the ECO of
``817b547``:

- The cut is chosen by function and structural support, not by arrival, so
  the detect of a pair takes bit 31 of the sum (9.07 ns at slow) where the
  carry into it arrives at 8.82 ns, and the detect flop stands at the mean
  of all its inputs, drawn toward a far copy of ``add_valid``.
- The two fanout misses are ``u_regs/_0741_``, which took a three-input
  stand-in, and ``ar_held`` with eight loads, used where its complement
  had room.
- ``post_x[6]`` is not rewired by the ECO, but the router's repair passes
  turn its Metal4 jog near (117.1, 871.5) into a Metal5 jog, and the hold
  cell's Metal4 run is then left without its driver in the antenna check.
- Only 76 of the 252 groups can be used while their neighbours still cover
  their area, and none lies within 150 um of lane 0 set 0, so 100 um after
  the patch would need a denser spare placement in the frozen flow.

The second mapping on the fourth layout
---------------------------------------

The mapping rules for arrival time, copies, fanout, the flag's place and the
link length (see Mapping) came after the run above. We ran ``make eco`` with
``ECO_FROZEN`` pointed at a copy of the fourth layout's frozen database,
then ``signoff run signoff/westerly_trs_eco.toml --only
timing,electrical,antenna,equiv,frozen`` and ``check_spares.py --used-max
1000`` on the result. Two earlier trials of the same round ran with only
part of the rules. The first lacked the choice between a signal and its
complement by fanout, the routed length of copies, the flag's place and the
link length. The second added the choice by fanout.

.. list-table::
   :header-rows: 1

   * - item
     - this mapping
     - second trial
     - first trial
     - run at ``817b547``
   * - patch
     - 137 spares in 40 groups, 75 of them antenna buffers; 442 pin
       connections
     - 127 in 34, 65
     - 118 in 31, 55
     - 110 in 30, 47
   * - setup, func, slow
     - -4.638 ns, 8 endpoints; worst lane 0 set 1 detect into the flag
     - -3.344 ns, 6 endpoints; worst lane 1 set 0 detect
     - -4.456 ns, 7 endpoints; worst lane 0 set 1 detect into the flag
     - -2.319 ns, 7 endpoints; worst lane 1 set 1 detect
   * - detect flops, slow (lane 1 set 0, lane 1 set 1, lane 0 set 0, lane 0
       set 1)
     - -2.996, -2.431, -0.165, met
     - -3.344, -2.199, -0.161, met
     - -0.704, -0.346, -0.159, met
     - -2.173, -2.319, -1.472, -1.367
   * - flag flop, slow
     - -4.638 ns
     - -2.767 ns
     - -4.456 ns
     - better than -0.29 ns
   * - lane 1 set 1 ``near_d[31]`` (frozen, slower by the patch's loads)
     - -0.237 ns
     - -0.165 ns
     - -0.175 ns
     - -0.430 ns
   * - setup, func, typical
     - +0.674 ns
     - +1.276 ns
     - +0.830 ns
     - +1.776 ns
   * - hold, fast
     - -0.097 ns, ``u_regs/aw_addr[9]`` into the clear strobe's spare flop
     - -0.097 ns, the same path
     - -0.034 ns, ``u_regs/aw_addr[1]`` into the same flop
     - -0.007 ns, the frozen layout's
   * - fanout misses
     - none
     - none
     - 1 (``u_regs/ar_held``, 9 loads)
     - 2 (10 and 9 loads)
   * - slew and capacitance misses, slow
     - 7 (4 on patch links) and 16
     - 15 (12 on patch links) and 16
     - 7 (4 on patch links) and 16
     - 3 and 16, the frozen layout's
   * - antenna nets
     - none
     - 1 (lane 0 set 1 ``net34332``, ratio 224)
     - 1 (the same)
     - 1 (lane 0 ``post_x[6]``, ratio 301)
   * - ``frozen``, equiv
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - spare groups wholly free, farthest row point
     - 212 of 252, 383.2 um
     - 218 of 252, 363.5 um
     - 221 of 252, 341.0 um
     - 222 of 252, 351.8 um
   * - routing, LVS, DRC with fill
     - pass, pass, not finished (the run ended with status 143 in DRC)
     - not run
     - not run
     - pass, pass, only TM2.c

The causes that we found, and what the mapping now does about them:

- Setup. The tightened cut was chosen by structural support alone, so it
  took the latest frozen net that made others redundant (bit 31 of the sum,
  9.07 ns at slow on placement parasitics, where the carry into it arrives
  at 8.82 ns). The detect's gates then came from two or three groups, and
  its flop was placed at the average of all its inputs, away from the
  adder toward a far copy of ``add_valid`` (280 um on lane 1's set 1). The
  cut now follows arrival time, the late inputs enter the last gates, and
  the flop sits at the late inputs with a late clock. In the first trial
  this brought the four detects to -0.704 ns or better.
- Fanout. ``u_regs/_0286_`` (7 loads) took an ``o21ai_1`` stand-in as the
  first antenna link, and ``u_regs/ar_held`` (8 loads) took an inverter
  although its complement (``u_regs/_0207_``, 6 loads) is a frozen net.
  Both rules above closed them.
- Antenna. At ``817b547`` the ECO did not rewire ``post_x[6]``, but the
  router's repair passes did. Its Metal4 wrong-way jog at (117.1, 871.5 um)
  became a Metal5 jog, which parts the Metal4 run to the hold cell from the
  driver during the Metal4 step. The frozen net passes with about the same
  Metal4 length. The antenna check found that net clean in every trial of
  this round, since the new wires run elsewhere, but the cause stays: the
  router may reroute any frozen net near a new wire. The trials' own
  antenna net (``net34332``) came from the copy choice above, and the rule
  on routed length closed it.
- Coverage. Only 76 of the 252 groups can leave the count alone while
  their neighbours still cover their area, and none of them lies within
  150 um of lane 0's set 0 adders. The holes after the patch are where it
  uses neighbouring groups, as along the west edge beside the register
  block (groups 57, 72, 90 and 95) and around lane 0's set 0 (223, 226 and
  241). Every trial that charged a group for the hole it leaves (150 or
  300 um, on gates only or on antenna links too) either stopped with no
  antenna string within reach or used more groups (179 spares in 40
  groups, 296.4 um at 300 um on both).

The post-ECO layout is not signed off, and this round is worse on setup.
The rules for arrival time fixed the detects in the first trial, but two
new paths now limit it. The flag path crosses about 1.6 mm through eleven
spare gates and antenna links, four of them ``_1`` cells that drive 170 to
250 fF (1.3 to 2.0 ns each), and these links also give the four slew
misses on the patch. The cheapest-spare choice also sends a detect's
early parts to groups 300 um away when the nearest group has used its one
cell of a kind (lane 1 set 1, through groups 85 and 86). The clear strobe's
hold miss is new in this round. Its flop now samples the register block's
write decode through two spare gates beside the block (group 95), where the
run at ``817b547`` had more, and its clock arrives 0.45 ns after that of
the source flop at fast. The mapping has no hold rule yet, and the clock
weight that favours late clocks for the detects also applies to this flop.

The mapping on the touched-up fourth layout
-------------------------------------------

The frozen database is now the fourth layout after its route touch-up
rounds. Each run below is ``make eco ECO_FROZEN=build/frozen/6_final.odb``
with the mapping named, then ``signoff run signoff/westerly_trs_eco.toml
--only timing,electrical,antenna,equiv,frozen``. Between runs we judged
mappings alone with a placement-parasitic STA of the rewired frozen
database, which came within 0.5 ns of sign-off on the flag and detect paths
once the lengths counted the macro detours.

- Run A measured lengths round the macros and gave the clear strobe's flop
  an early clock, and kept the second mapping's flag at the centre of the
  box and its 450 um link limit.
- Run B placed the flag by the average of its neighbours and dropped the
  link limit.
- Run C widened the late window from 0.6 to 1.2 ns.
- Run D is the mapping described above, with the flag at the shortest
  longest distance to its six registers.

.. list-table::
   :header-rows: 1

   * - item
     - run D
     - run C
     - run B
     - run A
   * - patch (spares, groups, antenna buffers, pin connections)
     - 132, 40, 68, 429
     - 135, 35, 71, 439
     - 132, 36, 70, 434
     - 155, 49, 93, 508
   * - setup, func, slow
     - -1.179 ns, 6 endpoints, -3.75 ns in all; worst lane 0 set 0
       ``acc_pd[31]`` into its detect flop
     - -3.491 ns, 6 endpoints, -6.50 ns in all
     - -2.905 ns, 7 endpoints, -8.41 ns in all
     - -4.969 ns, 7 endpoints, -10.96 ns in all
   * - lane 0 set 0 detect into the flag, slow
     - -0.959 ns
     - -3.491 ns
     - -2.905 ns
     - -4.969 ns
   * - detect flops, slow (lane 1 set 0, lane 1 set 1, lane 0 set 0, lane 0
       set 1)
     - -1.010, -0.377, -1.179, met
     - -1.049, -0.418, -1.308, met
     - -2.289, -1.716, -1.278, met
     - -2.768, -1.459, -1.240, met
   * - read data bit 1 (flag to ``u_regs``), slow
     - met
     - met
     - met
     - -0.292 ns
   * - lane 1 set 1 ``near_d[31]`` (frozen, slower by the patch's loads)
     - -0.213 ns
     - -0.208 ns
     - -0.180 ns
     - -0.201 ns
   * - hold, fast
     - -0.013 ns, the same path
     - -0.012 ns, ``g_lane[0].u_lane/acc_p[28]`` into lane 0 set 1's
       detect flop
     - -0.012 ns, the same path
     - -0.010 ns, the same path
   * - slew, capacitance and fanout misses
     - none
     - none
     - none
     - none
   * - antenna nets
     - 1, ``post_x[6]`` as in run B
     - none
     - 1, lane 0 ``post_x[6]`` (ratio 301), a frozen net that the ECO does
       not rewire
     - none
   * - ``frozen``, equiv
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - spare groups wholly free, farthest row point
     - 212 of 252, 352.2 um
     - 217 of 252, 341.0 um
     - 216 of 252, 380.3 um
     - 203 of 252, 381.8 um

Measured round the macros, the patch nets of run A were routed at 1.02
times their trees in all (25.7 mm against 25.2 mm), and the largest
carried 77 fF. The second mapping's were routed at 1.36 times, with up to
215 fF. The clear strobe's flop meets hold in every run, where the second
mapping missed by 0.097 ns.

In run A the flag at the centre of the box sat in the slot between two
bank macros, and its gates and links alternated between the groups of that
slot and those below the bank (groups 152 to 155 and 122 to 124), so the
lane 0 set 0 string crossed that bank and came back, through 19 spare gates
in all. Run B took the flag back beside the register block. Its longest
string (lane 0 set 0, about 2.3 mm) runs through 13 spare gates, and the
four that drive 97 to 116 fF take 0.85 to 1.40 ns each at slow. In runs A
and B the lane 1 detects missed because their late carry entered through
the early parts, and the wider window of run C brought them to -1.05 and
-0.42 ns. Run D moves the flag to group 124, which shortens lane 0's
strings by 0.9 and 1.1 mm.

Run D misses setup by 1.179 ns against 4.969 ns in run A, and no path
through the flag is now the worst. What is left is each detect's own
cone: lane 0 set 0 from the lane's ``acc_pd[31]``, and lane 1 set 0 and
set 1 from their ``add_from_near`` and ``add_from_read`` flops through the
early parts. The flag path still misses by 0.959 ns.

The hold miss is new in these runs: the late clock that the detect flop of
lane 0's set 1 takes leaves its path from ``acc_p[28]`` 0.012 ns short.
The mapping has no hold rule for the detects. The antenna net of runs B
and D is the router's rework of ``post_x[6]`` that the run at ``817b547``
also showed, which the mapping cannot control. Routing, LVS, DRC, IR drop
and the other checks of the configuration were not run on these trials.

Run D then had the ECO configuration's whole sign-off run with ``--record``
(mapping of ``a9c4cd5``, runs/signoff.csv). It reads SIGNOFF OPEN: routing,
LVS, the static drop, equivalence, rtl, gatesim, the bench and DRC apart
from TM2.c pass, and the open rows are setup (-1.179 ns), hold (-0.013 ns),
the ``post_x[6]`` antenna net, TM2.c and mutants. ``check_spares.py
--used-max 1000`` reads 212 of 252 groups whole and the farthest row point
352.2 um from one, and fails. ``make handoff`` built every view from this
database.

The pipelined detect on the touched-up fourth layout
----------------------------------------------------

The runs of the previous section kept the detect flop beside each pair, fed
from bit 31 of the sums, and each mapping rule moved cuts and spares round
that cone. Its late input is the frozen adders' carry into bit 31 (about 9
ns at slow), so any spare gate after it missed. The patch now reads bit 31
of each sum from ``near_p`` and ``near_d`` one edge after the add, with the
add's own terms in capture flops, and a stage and a relay for each lane
carry the detect to the flag (section "Logic" above).

Each run below is ``make eco ECO_FROZEN=build/frozen/6_final.odb``, a byte
copy of the ECO configuration's ``[frozen]`` start (the fourth layout of
``c29ff6b`` after its touch-up rounds), then ``signoff run
signoff/westerly_trs_eco.toml --only bench,timing,electrical,antenna,equiv,frozen``
and ``check_spares.py --used-max 1000`` on the post-ECO database. The
frozen database must not be given by its path in the flow's results,
because that file is a target of the frozen flow, and ``make`` then starts
to rebuild the frozen design from synthesis.

- The first run captured the early terms through gates at the add
  (``add_valid & base_p[31]``, and both ``Pd`` addends non-negative or both
  negative), with one stage for each lane and the flag two edges after the
  add, and the mapping rules above up to the clock leaves and pipeline
  places.
- The second run is the patch and mapping described above. It registers
  ``add_valid`` and the addends' bit 31 as they are and adds the relays, so
  the flag sets three edges after the add, and the mapping adds the rules
  for scan nets, for fanout across cones, for placing early captures by
  their loads and for the source weight.
- The third run was the second with a hold margin of 0.5 ns, no allowance
  for wire delay, and a spare buffer in front of every capture whose D is a
  bare wire from a frozen flop. It was worse on both setup and hold, and the
  mapping went back to the second run's rules.

.. list-table::
   :header-rows: 1

   * - item
     - second run
     - third run
     - first run
     - mapping of ``a9c4cd5`` (run D above)
   * - setup, func, slow
     - -0.007 ns, 1 endpoint: the frozen carry path of lane 1 set 1 into
       ``near_d[31]`` (+0.014 ns on the frozen layout)
     - -0.639 ns, 1 endpoint: lane 1's relay into the flag
     - -1.170 ns, 3 endpoints (2.58 ns in all); worst lane 1 set 1's
       ``Pd`` capture from ``add_from_read`` through the select's buffer
       tree
     - -1.179 ns, 6 endpoints
   * - hold, fast
     - -0.054 ns, 2 endpoints: lane 0's ``acc_pd[31]`` into the capture of
       set 1, and the clear decode into the strobe flop (-0.019 ns)
     - -0.101 ns, the same ``acc_pd[31]`` capture behind its buffer
     - +0.006 ns
     - -0.013 ns
   * - fanout misses
     - none
     - none
     - 3 pins (lane 0 ``acc_pd[31]`` and lane 1 set 0 ``add_valid`` at 9)
     - none
   * - antenna nets
     - none
     - none
     - 1, the scan net of ``spare_242`` on Metal3 (ratio 267)
     - 1, ``post_x[6]`` (ratio 301)
   * - spares (mapping), groups wholly free
     - 164 in 49 groups (79 antenna links), 203 of 252
     - 180 in 46 groups, 206 of 252
     - 179 in 41 groups, 211 of 252
     - 132 in 40 groups, 212 of 252
   * - farthest row point from a whole group
     - 376.1 um
     - 386.3 um
     - 370.1 um
     - 352.2 um
   * - bench, equiv, ``frozen``
     - pass, pass, pass
     - pass, pass, pass
     - pass, pass, pass
     - pass, pass, pass

The causes, and what the mapping does about them:

- Setup. Bit 31 of a base leaves the select's buffer tree at 7.10 ns at slow
  on the routed layout of the first run (6.37 ns in the quick STA), so the
  gates of the first run's captures had about 3 ns, and their spares sat on
  both sides of a macro strip: lane 1's ``acc_pd[31]`` is south of the D
  strip and its bases north of it. The quick STA read +0.48 ns on that
  capture and sign-off -1.17 ns. The second run's captures have no gate in
  front and meet with 3.4 ns or more in the quick STA. What is left is one
  frozen endpoint, whose slack falls from +0.014 ns to -0.007 ns although
  the patch adds no load on its path. We did not trace which rerouted
  neighbour slows it. The longest one-cycle runs of the patch are now the
  stage to relay and relay to flag legs of 0.9 to 1.2 mm. In the third run
  the flag moved 200 um north, lane 1's relay to flag leg grew to 1.1 mm,
  and it missed by 0.64 ns through six 1x links of 0.6 to 1.6 ns each.
- Hold. The rule holds the capture clock at or below the data's earliest
  arrival at slow less 0.3 ns. Lane 0's ``acc_pd[31]`` is on the lane's
  gated clock, which arrives 0.54 ns ahead of the capture flop's leaf at
  fast, so the bare wire misses there although it keeps the rule at slow. A
  buffer in front (third run) sharpened the slew at D, the flop's hold time
  grew by more than the buffer's 0.094 ns, and the miss grew to 0.101 ns. A
  fix needs either a fast-corner STA in the mapping or a copy of
  ``acc_pd[31]`` behind the frozen hold cells as the capture's source.
- Antenna. The scan net rule closed the first run's miss, and ``post_x[6]``
  did not break the rule in the second and third runs, so its pending row
  would have nothing to list. The router may still rework that net in a
  later run.
- Coverage. The 22 flops of the patch each open a group, and the check stays
  far from 100 um, as with every mapping before.

The stage was then run again with the second run's patch and rules, into
the ``eco`` results that the ECO configuration reads. The mapping gave the
same 164 spares and 472 pin connections, the route reported no violation
and no antenna net, and the sign-off run above read the same figures
(setup -0.006635 ns, hold -0.054359 ns, 203 of 252 groups whole).

Mutants and coverage ran on the patched RTL of the second run (``signoff run
signoff/westerly_trs_eco.toml --only mutants,coverage``): both pass. The
three mutants drawn in the overflow logic (``u_overflow.strobe_q`` and
``u_overflow.event_in`` inverted, a stage input stuck at 1) are caught, and
the six survivors are the frozen logic's. The checks of the configuration
that need the whole layout (routing, LVS, DRC, IR drop, gate simulation)
were not run on these mappings.

Sign-off on the clean checkout's frozen layout
----------------------------------------------

The frozen layout rebuilt from a clean checkout of ``ceb4ca0`` differs from
the ``c29ff6b`` build in the routes of its touch-up rounds (the run record
of the fourth layout, section "Closing run from a clean checkout"). ``make
signoff-eco SIGNOFF_FLAGS=--record`` at ``5ddb78b`` built the pipelined
detect on it and ran the ECO configuration whole (``runs/signoff.csv``).
The mapping took the same 164 spares from 49 groups with 472 pin
connections, and the route ended with no violation and no antenna net::

    [INFO FLW-0995] ECO route: 0 router violations, 0 antenna nets, 0 cells changed.
    fail setup/func/slow_1p08V_125C: -0.006635 ns (at least 0), g_lane[1].g_set[1].u_acc/add_from_read$_DFF_PN0_/Q to g_lane[1].g_set[1].u_acc/near_d[31]$_DFF_PN0_/D; 1 of 18683 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.06031 ns (at least 0), g_lane[0].u_lane/acc_pd[31]$_DFF_P_/Q to spare_243_sdfrbpq_1/D; 2 of 18676 endpoints miss

.. list-table::
   :header-rows: 1

   * - check
     - mapping of ``a9c4cd5`` on the ``c29ff6b`` layout (run D)
     - pipelined detect on the clean checkout's layout
   * - setup, func, slow
     - -1.179 ns, 6 endpoints
     - -0.007 ns, 1 endpoint (frozen carry path into ``near_d[31]``)
   * - hold, fast
     - -0.013 ns
     - -0.060 ns, 2 endpoints (``spare_243`` capture, clear strobe
       -0.019 ns)
   * - slew, capacitance, fanout
     - met
     - met
   * - antenna nets
     - 1 (``post_x[6]``)
     - none
   * - ``frozen``, equiv, rtl, bench, gatesim, coverage
     - pass
     - pass
   * - mutants
     - 25 of 30 (``tool:`` row)
     - pass (four survivors, all in the frozen logic)
   * - routing, LVS, IR drop
     - pass
     - pass
   * - spares, farthest point from a whole group
     - 132 in 40 groups, 352.2 um
     - 164 in 49 groups, 376.1 um

The hold miss at fast is 6 ps larger than on the ``c29ff6b`` layout
(-0.054 ns), on the same capture. The setup miss is the same endpoint and
figure. The run's verdict was SIGNOFF FAIL, on the antenna row of the
earlier mapping alone, since no net breaks the rule any more; with that row
and the mutants row removed, antenna and mutants pass and only the slack
rows stay open. ``check_spares.py`` counts 159 spare cells in use where the
mapping printed 164. The five others are gates whose outputs reach no load
(the section "Mapping", on kept signals).

The setup miss was traced in sign-off's slow SPEF against the frozen
layout's. The path's cells and the wire of ``net34328`` (the buffered
``add_from_read`` of lane 1 set 1, 909 um) are unchanged. The ECO's new
branch of ``g_lane[1].acc_pd[31]`` to that set's capture flop runs beside
it for a long stretch and adds 17.9 fF of coupling, so ``place28754``
slows by 21 ps:

.. list-table::
   :header-rows: 1

   * - ``net34328``
     - frozen
     - post-ECO
   * - total capacitance
     - 172.9 fF
     - 188.1 fF
   * - coupling to ``g_lane[1].acc_pd[31]``
     - none
     - 17.9 fF
   * - ``place28754`` delay
     - 0.418 ns
     - 0.439 ns

The ECO's route rewired 306 nets whose pins changed or which are new, and
changed the wire length of 63 others whose pins did not change.

The testbench patch changed after this run (the design review, cases O1
and O2): the overflow run now checks the set edge exactly in each lane and
sees a ``Pd`` overflow in both directions in every set. The ECO's bench,
mutants (26 of 30, 18 of 20 in control logic) and coverage pass with it on
the patched RTL, in runs of those checks alone; the whole ECO sign-off has
not run with it.

Hold at both corners
--------------------

The mapping of ``5b53006`` judges hold at slow and at fast, reads the copy
of a bare capture's signal that keeps hold, and drops gates that drive no
load (the section "Mapping"). We ran it on the same frozen layout (the
clean checkout of ``ceb4ca0``) with ``make eco`` and ``signoff run
--only timing,electrical,antenna,equiv,frozen``. Both captures of lane 0's
``acc_pd[31]`` now read the copies behind its frozen hold delay cells, three
``add_valid`` captures read other copies, the clear strobe takes a spare
buffer in front of its D, and the five dead gates are dropped::

    eco_map: g_lane[0].g_set[1].u_acc.acc_d_sign reads g_lane\[0\].g_set\[1\].u_acc/net35445 instead of g_lane\[0\].acc_pd\[31\]
    eco_map: u_overflow.strobe_q takes spare_91_buf_1 in front of D for hold
    eco_map: 146 spare cells in 48 groups, 65 of them buffers for antenna reach, 426 pin connections in build/flow/results/ihp-sg13g2/westerly_trs/eco/eco_changes.txt
    pass setup/func/slow_1p08V_125C: 0.005246 ns (at least 0)
    pass hold/func/fast_1p32V_m40C: 0.023846 ns (at least 0)

.. list-table::
   :header-rows: 1

   * - check
     - mapping of ``5ddb78b``, whole sign-off
     - mapping of ``5b53006``, the groups above
   * - setup, func, slow
     - -0.007 ns
     - +0.005 ns, the same path
   * - hold, fast
     - -0.060 ns, 2 endpoints
     - +0.024 ns (``aw_addr[9]`` into the strobe flop, behind its hold
       buffer)
   * - slew, capacitance, fanout, antenna
     - met, no net
     - met, no net
   * - ``frozen``, equiv
     - pass
     - pass
   * - spares in use, groups, farthest point from a whole group
     - 159 (164 printed), 49, 376.1 um
     - 146, 48, 376.1 um

The 17.9 fF beside ``net34328`` stays, since lane 1's ``acc_pd[31]`` has no
other copy. The path came out 11 ps faster elsewhere (5 ps at
``add_from_read`` and 6 ps in its last two gates), so setup passes by only
5 ps. A route that
keeps a frozen net's wires was not tried. Bench, gatesim, coverage,
mutants, routing, LVS, DRC and the drop were not run in this trial.

Release 1.0
-----------

The Release 1.0 run (``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of ``5b53006``, run record "Release 1.0 run") built the ECO on
its own frozen layout, whose first touch-up round routed differently from
the ``ceb4ca0`` build. The mapping made the same choices as in the section
above, and the ECO configuration read SIGNOFF OPEN with TM2.c (``tool:``)
as the only open item. Setup at slow is +0.005 ns on the same carry path
and hold +0.024 ns at fast, with 0 antenna nets, 0 router violations, LVS,
``frozen``, equiv, bench, gatesim, coverage and mutants (26 of 30, 18 of
20) passing. ``check_spares.py`` reads 146 spares in use from 48 groups and
a row point 376.1 um from a free group, which stays a listed miss.

Mapping on the second Release 1.1 build
---------------------------------------

The second Release 1.1 build (run record "Second Release 1.1 build") has
the new clock tree and the denser spare groups, and stops after the first
round of the route ECO. We ran the mapping on a copy of that database
(``5_4_route_eco.odb``, with the constraints of its global route stage)
before the layout is frozen. The spares do not move after placement, so the
cover figures carry over to the frozen layout, and the timing will change
with the later rounds. The change lists were neither routed nor timed.

``check_spares.py`` on the same database reads 514 whole groups, every row
point within 82.9 um of a free group and within 91.3 um of a second one.
The mapping read these clock figures:

    eco_map: spare flop clocks at slow (quick STA) 2.99 to 3.20 ns, mean 3.12 ns, so inputs after 5.62 ns are late (6 flops on long paths): ...
    eco_map: slow corner timed on the extracted frozen layout with .../sg13g2_stdcell_slow_1p08V_125C.lib: spare flop clocks 2.40 to 2.97 ns, mean 2.60 ns
    eco_map: fast corner timed on the extracted frozen layout with .../sg13g2_stdcell_fast_1p32V_m40C.lib: spare flop clocks 1.04 to 1.33 ns, mean 1.13 ns

The quick STA on placement parasitics puts the new tree 0.5 ns later than
the extracted layout does, and the long-path bound follows it, since it is
compared with the quick STA's data arrivals.

.. list-table::
   :header-rows: 1

   * - second Release 1.1 build
     - no cover cost
     - cover cost (200 um)
   * - spare cells, groups
     - 131, 49
     - 154, 45
   * - buffers for antenna reach, for hold
     - 51, 1
     - 74, 1
   * - groups opened while uncovering
     - 15
     - 0
   * - farthest row point from a free group after the patch
     - 199.1 um
     - 93.7 um

With the cover cost no group that the patch opens leaves a row point
uncovered, and the cover after the patch meets the specification's 100 um.
The cost is 23 more antenna buffers, which the strings take from groups
that the patch has opened already. On the frozen layout the ECO's own
sign-off and ``check_spares_eco`` must confirm this.

Release 1.1 mapping on the Release 1.0 layout
---------------------------------------------

We ran the mapping with its new clock figures and cover cost on the
Release 1.0 frozen layout, which has one spare group in reach of each row
point, with the command line of the ECO stage in the Makefile and a work
folder outside the flow's results. It still maps the late change (the same
23 targets, 47 synthesized cells and 44 cut nets). The real test is the
Release 1.1 frozen layout, and this run shows how the new rules behave on
the old one. The log gives the clock figures that the mapping read:

    eco_map: spare flop clocks at slow (quick STA) 3.17 to 3.93 ns, mean 3.40 ns, so inputs after 5.90 ns are late (7 flops on long paths): ...
    eco_map: slow corner timed on the extracted frozen layout with .../sg13g2_stdcell_slow_1p08V_125C.lib: spare flop clocks 3.22 to 4.18 ns, mean 3.49 ns
    eco_map: fast corner timed on the extracted frozen layout with .../sg13g2_stdcell_fast_1p32V_m40C.lib: spare flop clocks 1.44 to 2.00 ns, mean 1.61 ns

The seven long-path flops are the captures of bit 31 of a base, all but
lane 1 set 0's capture of ``base_d``, which arrives earlier. To tell the two
changes apart, the mapping also ran with the cover cost set to 0. Each
change list was routed with ``eco_route.tcl`` on a copy of the frozen
database and timed with ``signoff run signoff/westerly_trs_eco.toml --only
timing,electrical,frozen``.

The first run without the cover cost took the same spare flops as the
Release 1.0 mapping but two. Lane 1 set 0's ``base_p`` capture went one
group over, since the pull of a late leaf now reads the extracted clock.
The flag moved from ``spare_131`` to ``spare_143``, 200 um farther from the
relays, because ``spare_131`` misses the new hold rule at fast by 29 ps on
an input from the clear decode (which shares no clock path with it), where
it met the old margin by 2 ps. Sign-off then read::

    fail setup/func/slow_1p08V_125C: -0.55446 ns (at least 0), spare_100_sdfrbpq_1/Q to spare_143_sdfrbpq_1/D; 1 of 18683 endpoints miss, by 0.5545 ns in all

A register between new registers therefore takes a hold buffer rather than
move more than 40 um (the section "Mapping"). With that bound the flag
keeps ``spare_131`` and takes ``spare_131_buf_1`` in front of its D, and the
run with the cover cost is unchanged.

.. list-table::
   :header-rows: 1

   * - Release 1.0 layout
     - Release 1.0 mapping
     - clock figures, no cover cost
     - clock figures and cover cost
   * - spare cells, groups
     - 146, 48
     - 146, 46
     - 182, 40
   * - buffers for antenna reach, for hold
     - 65, 2
     - 64, 3
     - 101, 2
   * - groups opened while uncovering
     - not counted
     - 38
     - 24
   * - farthest row point from a free group
     - 376.1 um
     - 373.7 um
     - 341.0 um
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 1 (lane 0's ``acc_pd[31]``)
   * - setup at slow
     - +0.005 ns
     - +0.024 ns
     - -0.363 ns, 2 endpoints
   * - hold at fast
     - +0.024 ns
     - +0.026 ns
     - +0.054 ns
   * - slew, capacitance, fanout
     - met
     - met
     - 4 slew pins over (``spare_203_mux2_1``, 2.646 ns)
   * - ``frozen``
     - pass
     - pass
     - pass

With the cover cost the patch opened 40 groups, 24 of them while
uncovering points, and the farthest row point came to 341.0 um, still far
from 100 um on this layout. Nearly every new group here leaves points
uncovered, so the cost drives the antenna strings through groups that the
patch has opened already, often through stand-in inverters (``o21ai_1``,
``a21oi_1``), and that gave three misses:

- The clear decode's path from ``u_regs/aw_addr[7]`` to the flag crosses
  seven groups and misses setup by 0.363 ns, and lane 0's stage
  (``spare_234``) by 0.055 ns.
- An ``o21ai_1`` stand-in drives a 425 um link to ``spare_203_mux2_1``,
  which sees 2.646 ns of slew against 2.507 ns.
- Lane 0 set 0's capture of ``acc_pd[31]`` reads the net itself, which now
  keeps hold through the shared clock path, and the rerouted net breaks the
  antenna rule at the frozen hold delay cell ``hold35446`` (Metal3, ratio
  264 against 200).

Without the cover cost, the new clock figures keep timing on this layout.
The worst setup path is the frozen carry into lane 1 set 1's
``near_d[31]``, as in Release 1.0, now at +0.024 ns, and the worst hold is
the clear strobe behind its hold buffer (``spare_91``) at +0.026 ns::

    figures: period_ns=8.333 setup_slack_ns=0.023978 hold_slack_ns=0.025727 timed_endpoints=41746 ...

With two groups in reach the model above opens no uncovering group, so the
cost should seldom act. The ECO on the Release 1.1 frozen layout must show
it, and its sign-off decides (setup at slow at least 0, hold at fast, slew,
antenna and ``check_spares_eco``). If setup or slew miss there, the cover
cost is the first figure to lower, since 150 um still kept the cover in the
model. Bench, equivalence, routing, DRC, LVS and the drop were not run on
these trials.

ECO on the Release 1.1 release attempt
--------------------------------------

The release attempt of ``3b278b1`` (run record "Release 1.1 release
attempts") built the ECO on its frozen layout with the mapping as it
stands, a cover cost of 200 um. The mapping read the new tree's clocks and
took 148 spare cells from 42 groups, 69 of them buffers for antenna reach::

    eco_map: spare flop clocks at slow (quick STA) 2.58 to 2.95 ns, mean 2.70 ns, so inputs after 5.20 ns are late (6 flops on long paths): ...
    eco_map: slow corner timed on the extracted frozen layout with .../sg13g2_stdcell_slow_1p08V_125C.lib: spare flop clocks 2.45 to 3.11 ns, mean 2.72 ns
    eco_map: spare_220_sdfrbpq_1 opens spare_220, whose loss leaves row points uncovered
    eco_map: spare_204_buf_1 opens spare_204, whose loss leaves row points uncovered
    eco_map: after the patch 472 of 514 spare groups wholly free, farthest row point 152.4 um, 2 of the groups taken each left row points uncovered

The route had no router violation and no antenna net. The ECO's sign-off
passed every check but two: setup at slow, -0.085 ns on the frozen path
from bank 3's ``A_DOUT[16]`` into ``u_seq/dout_q[208]`` that already
missed on the frozen layout, and the LVS short that the command's Magic
reading of two minimum-spaced Via1 cuts makes, which the ECO keeps (a
``tool:`` row). ``frozen``, hold, slew, capacitance, antennas, routing,
equivalence with the patched RTL, bench, gatesim, coverage, mutants, power
and the drop passed, and DRC found only TopMetal2 density (TM2.c, a
``tool:`` row). The spare cover after the patch misses the
specification's 100 um: the two groups opened in spite of the cost are lane
1's stage flop (``spare_220``, for ``u_overflow_stage.detect_out``, at
(1202.6, 1045.2) um) and an antenna buffer, each the last free group in
reach of some row points.

More mappings ran on a copy of the same frozen layout, outside the
flow's results, with the Makefile's command line and a changed copy of
the mapping:

.. list-table::
   :header-rows: 1

   * - mapping
     - spare cells, groups, antenna buffers
     - groups opened while uncovering
     - farthest row point from a free group
     - routed and signed off
   * - cover cost 200 um (the ECO above)
     - 148, 42, 69
     - 2
     - 152.4 um (mapping's figure, and ``check_spares.py`` on the post-ECO
       database)
     - antennas and slew pass; setup misses only on the frozen path
   * - cover cost 400 um
     - 156, 44, 76
     - 1
     - 146.8 um (mapping's figure)
     - not routed
   * - cover cost 600, 800 or 1000 um (the same change list)
     - 157, 43, 77
     - 0
     - 95.4 um (``check_spares.py`` on the routed database)
     - one antenna net (``g_lane[1].acc_p[7]`` at lane 1 set 0's
       ``_1244_``, ratio 274 against 200 on Metal4) and four slew pins
       (``spare_214_o21ai_1`` inputs, 2.956 ns against 2.507 ns); the
       frozen path as above
   * - cover cost 1000 um, antenna detours of 1.8 in place of 1.3
     - 200, 52, 120
     - 7
     - 317.6 um (mapping's figure)
     - not routed

The cover cost trades the spare cover against the patch's wire: from
600 um on the flops and gates go to groups farther from the accumulators,
and the longer branches break the antenna and slew limits, while a wider
antenna margin takes so many more buffers that seven groups are opened in
spite of the cost. The mapping stays at 200 um, and ``check_spares_eco``
stays a listed miss (``signoff/pending``). Sign-off of the 1000 um trial
ran only timing, electrical, frozen, antenna and routing. A mapping that
keeps the cover without longer branches, for example one that moves a
flop to a group that the patch opens anyway and buffers its far input,
has not been written.

The route of the same change list on the frozen layout of the second
attempt (``f42dd2e``, whose touch-up rounds resize for setup) left one
antenna net that the mapping never touched: the router moved the frozen
``g_lane[1].acc_p[7]`` (896.9 um, with an ``inv_1`` among its loads) while
it cleared the new wires, and the net then read a cumulative ratio of 274
against 200 on Metal4. Since ``836bd47`` the ECO route unwires each net that
breaks the rule and routes it again with the rest in place, up to
``ECO_ANTENNA_ROUNDS`` (3) times; a copy of that attempt's ECO input took
one round and then had no antenna net and no router violation (run record
"Release 1.1 release attempts", section "ECO antenna round").

Spare cover with short stacked links
------------------------------------

The cover cost of 1000 um kept the cover on the first attempt's layout but
gave four slew pins, all on one link: an ``o21ai_1`` with its three inputs
tied serves as a buffer in an antenna string, and the string search bounds
a link by the antenna reach of its load alone. Three tied inputs have
three times one input's gate area, so a link into such a stand-in may run
560 um, and a stand-in gate drives it through its stacked transistors. The
same mapping on a copy of the second attempt's frozen layout
(``f42dd2e``), routed with the head's ECO route and extracted with OpenRCX
at slow in a quick STA of our own, gave the slew at the loads of every
spare gate's output net against the straight distance from the gate to its
farthest load:

.. list-table::
   :header-rows: 1

   * - driver
     - nets reaching past 400 um
     - worst slew at slow
   * - ``o21ai_1``, ``a21oi_1``, ``nor2_1`` stand-ins
     - 7, from 425 to 617 um
     - 2.660 ns at 553 um (``spare_195_o21ai_1`` into
       ``spare_214_o21ai_1``), against 2.507 ns; 1.690 ns at most up to
       440 um
   * - ``inv_1``, ``buf_1``, ``mux2_1``
     - 4, from 409 to 550 um
     - 1.094 ns

A string's link that a ``nand2_1``, ``nor2_1``, ``a21oi_1`` or ``o21ai_1``
drives is now held to 450 um (``LINK_LIMIT``); the others keep the antenna
reach of their load. A limit of 250 um or 372 um on every link (tried
first) sent the strings through 53 to 61 groups and left one or two
groups opened while uncovering (146.8 to 152.4 um). With the limit on the
stacked drivers alone and the cover cost at 1000 um, the mapping on the
same copy took 158 spare cells from 42 groups, 78 of them antenna buffers,
and opened no group that leaves a row point uncovered; a cover cost of
600 um gave the same change list::

    eco_map: after the patch 472 of 514 spare groups wholly free, farthest row point 95.4 um, 0 of the groups taken each left row points uncovered

Routed with the ECO route of ``836bd47`` at four threads, it took one
antenna round (``g_lane[1].acc_p[7]`` again) and ended with no router
violation and no antenna net. On the routed database the quick STA found
no slew or capacitance miss among the spare cells, ``check_spares.py
--used-max 1000`` passed (95.4 um), and ``signoff run
signoff/westerly_trs_eco.toml --only layout,timing,frozen,equiv`` passed
all 17 checks that it ran: setup +0.105 ns at slow, hold +0.003 ns at
fast, slew and capacitance, antenna, routing, ``frozen`` and equivalence,
power 118.78 mW. DRC, LVS, the bench, gatesim, coverage and mutants were
not run on that copy.

The mapping came after the Release 1.1 run, whose ECO was mapped with a
cover cost of 200 um. ``make signoff-eco`` at ``280769f``, in a copy of
that run's checkout and build folder, kept its frozen layout (equal byte
for byte to the copy above) and rebuilt the ECO alone. The change list and
the routed ECO database equal the trial's above byte for byte, and the
whole ECO sign-off ran::

    SIGNOFF OPEN westerly_trs_eco (not signed off): 29 passed; open: drc, lvs; not applicable: rebuilt, levels, faults
    check_lvs_shorts: PASS (1 of 1 reported shorts are the cut reading alone)
    rows 1473, farthest row point 95.4 um from a free group (at most 100 um), 114.5 um from every cell of one
    check_spares: PASS
    ECO sign-off passed

DRC found only TopMetal2 density (TM2.c) and LVS only the short that the
command's reading of two minimum-spaced Via1 cuts makes, both ``tool:``
rows; the bench, gatesim, coverage, equivalence and mutants (26 of 30, 18
of 20) passed. Release 1.1.1 carries this mapping: its release run, one
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``0c142b6``
(run record "Release 1.1.1 run"), rebuilt the same frozen layout and wrote
the same routed ECO database, byte for byte, and passed
``check_spares_eco`` at 95.4 um.

Early arrivals on the Release 1.1.1 layout
------------------------------------------

The hold rules of the mapping read early arrivals through OpenROAD's
Python API, ``Timing.getPinArrival`` with ``Timing.Min``. We timed the
Release 1.1.1 frozen layout with its constraints on sign-off's extracted
parasitics, at slow and at fast, and compared that call with the timer's
own figures at 21 pins: frozen nets that the mapping reads, flop D pins
and SRAM inputs. The API gave the same figure for ``Timing.Min`` and
``Timing.Max`` at every pin and edge, and that figure is the late arrival.
The pin properties ``arrival_min_rise`` and ``arrival_min_fall`` match the
arrival on the path of ``report_checks -path_delay min`` at 19 pins. At
the other two (``u_regs/_1075_/D`` and the ``A_DIN[31]`` of lane 0 set 0's
power macro) the path with the least hold slack is not the earliest one,
and ``report_arrival`` agrees with the property.

.. list-table:: Arrivals in ns, the earlier edge in the min columns and the later edge in the max columns
   :header-rows: 1

   * - pin
     - corner
     - API, ``Timing.Min``
     - API, ``Timing.Max``
     - min path
     - max path
   * - ``g_lane[0].u_lane/acc_pd[31]`` flop Q
     - slow
     - 3.814
     - 3.957
     - 3.450
     - 3.957
   * - ``g_lane[0].u_lane/acc_pd[31]`` flop Q
     - fast
     - 1.587
     - 1.637
     - 1.436
     - 1.637
   * - ``g_lane[1].g_set[1].u_acc/_1469_/Y``
     - slow
     - 6.204
     - 6.599
     - 3.045
     - 6.599
   * - ``u_regs/_0903_/Y``
     - fast
     - 1.752
     - 2.041
     - 1.315
     - 2.041
   * - lane 0 set 0 ``u_d`` macro ``A_DIN[31]``
     - slow
     - 10.222
     - 10.275
     - 4.431
     - 10.275

Every session of the mapping now reads the timer's pin properties. The
quick STA, the capture clocks and the long-path bound keep their late
figures, which are unchanged. The frozen data take their early figures,
which moved 0.29 to 4.01 ns earlier at slow and 0.13 to 1.45 ns at fast on
the 40 nets that the mapping reads, and a new register that launches an
input counts from its early clock. A new test times a small netlist with a
short and a long path into one flop and fails when the two figures read
equal.

The true early figures alone made the mapping worse. The old rule added 5%
of the capture clock past the shared point on top of the constraints' own
derates, and it gave back none of the pessimism of the shared clock path.
The late data figures had hidden both. With true early figures it put hold
buffers on three flops that hold by 0.21 to 0.35 ns at fast in a quick STA
of the release's routed ECO, and it moved the clear strobe 200 um, so the
path from ``u_regs/w_strb[0]`` through the clear decode read -0.661 ns of
setup at slow where the release mapping reads +0.711 ns. The rule of the
section "Clock figures" fixes this. The first column below is the Release
1.1.1 run's mapping, which the mapping of ``5fd2a2b`` gives again byte for
byte here, and the other two were mapped with ``make eco`` on the same
frozen layout. The quick STA is our own (OpenRCX with the mapping's
capacitance scales, both modes in one SDC).

.. list-table::
   :header-rows: 1

   * - mapping
     - release (``5fd2a2b``)
     - true early figures, old rule
     - true early figures, new rule
   * - spare cells, groups, antenna buffers
     - 158, 42, 78
     - 161, 44, 78
     - 158, 42, 78
   * - hold buffers
     - 1 (lane 1's stage)
     - 4 (both stages, two captures of bit 31 of a base)
     - 1 (lane 1's stage)
   * - flops on other spares than the release's
     - none
     - 5, the clear strobe 200 um away
     - none
   * - farthest row point from a free group
     - 95.4 um
     - 95.7 um
     - 95.4 um
   * - clear strobe setup at slow, quick STA
     - +0.711 ns
     - -0.661 ns
     - +0.711 ns
   * - least hold slack of a new flop at fast, quick STA
     - +0.207 ns
     - +0.251 ns
     - +0.207 ns
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0

With the new rule the change list and the routed ECO database equal the
Release 1.1.1 run's byte for byte, so that run's ECO sign-off stands for
them. The rule still leaves out the spare flop's hold time and gives an
input from logic no pessimism back, so it stays on the safe side of the
timer. Sign-off was not run on the mapping with the old rule.
