# Westerly-TRS

Westerly-TRS is the terrain-return synthesizer of a radar altimeter test set
ASIC. Once per frame it takes the aircraft state, walks a 64 x 64-post
elevation tile held in four SRAM banks, and accumulates each post's return
power and Doppler-weighted power into 512 range bins of 1.25 m in two facet
lanes. The bins of one frame stream out to the RF synthesizer while the next
frame accumulates. It is one flat block, `westerly_trs`, in IHP SG13G2 at
120 MHz, with twelve SRAM macros.

![Placement of the fourth layout: lane 0 (blue) in the middle band and down the west edge, lane 1 (teal) in the bottom strip and the south quad's east strip, accumulator pairs (orange, magenta) in the channels between their P and D macros, sequencer and DMA (greens) round the bank stack and in the rows below it, readout (violet) east of the banks, registers and resets (brown) on the west edge, keep-out at the southeast corner](runs/placement.png)

The picture is the placed database of the fourth layout
(`runs/fourth_layout.rst`), cells shaded by unit and macros named by bank,
lane (L), buffer set (S) and sum (P or D). `runs/route.png` shows the metal
of the routed fourth layout after its touch-up rounds.

The RTL is frozen at commit `cf24fd7`. Two changes landed after the first
freeze at `cc8448e`, each with its reason in the specification (section RTL
freeze): a channel stage in the sequencer for the second layout's setup
miss, and a smaller lane for utilization. The late change, a sticky overflow
flag in `STATUS` bit 1, is a patch in `eco/` applied to copies, and a
metal-only ECO on the spare cells (`doc/eco.rst`).

## Targets and results

The frozen layout holds only `tool:` rows open: rebuilt from a clean
checkout, the fourth layout after its two touch-up rounds reads SIGNOFF
OPEN with TopMetal2 density (TM2.c) and mutants open, both faults of the
command at block level, and every other check and every own check passes.
The design is not signed off, and the late change's ECO still misses setup
by 0.007 ns and hold by 0.060 ns. Its sign-off run read SIGNOFF FAIL on a
pending row that no longer had a miss under it (the earlier mapping's
antenna net); that row is now removed, and antenna passes.

The frozen layout's figures come from `make signoff SIGNOFF_FLAGS=--record`
in a new clone of commit `ceb4ca0` with an empty build folder
(run record "Fourth layout", section "Closing run from a clean checkout";
recorded in `runs/signoff.csv`). The ECO's sign-off of that run was ended
by the machine's out-of-memory killer. The ECO's figures come from `make
signoff-eco SIGNOFF_FLAGS=--record` at commit `5ddb78b` (the pipelined
overflow detect, "Westerly-TRS metal-only ECO") on the same build, since `5ddb78b` changes
no input of a frozen stage.

| target | specification | measured | run, commit |
|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | sign-off bench, clean checkout, ceb4ca0 |
| frame rate | 58,000 frames/s | 58,596 frames/s | from the frame time at 8.333 ns |
| setup, core clock, slow with OCV | slack >= 0 | +0.014 ns | sign-off, clean checkout, ceb4ca0 |
| setup, typical and fast, routed | slack >= 0 | +1.776 ns, +2.486 ns | sign-off, clean checkout, ceb4ca0 |
| hold, every corner, routed | slack >= 0 | +0.055 ns at fast, +0.133 ns at typical, +0.221 ns at slow | sign-off, clean checkout, ceb4ca0 |
| port skew at port registers | 500 ps (with macros) | 371 ps | sign-off clocks, clean checkout, ceb4ca0 |
| clock pin slew at typical | 150 ps | passes; 77 ps worst over register and SRAM clock pins in the project's report | sign-off clocks and `make clock-report`, clean checkout, ceb4ca0 |
| clock insertion and skew, slow | as low as the tree allows | clk 3.05 to 4.28 ns, skew 1.23 ns; axil_clk skew 0.17 ns | `make clock-report`, clean checkout, ceb4ca0 |
| slew, capacitance, fanout, slow | within Liberty's limits | met | sign-off electrical, clean checkout, ceb4ca0 |
| cells | about 32,000 planned, 64,000 ceiling | 64,880 logic cells after synthesis of the frozen RTL | `make synth`, cf24fd7 |
| utilization, final layout | 52%, 60% in any region | 49.5%; north quad 35.9%, middle band 58.6%, south quad 52.6%, bottom strip 44.4% | `scripts/check_area.py`, clean checkout, ceb4ca0 |
| outline | 3:2, long edges west and east, die area at most 5,645,400 um2 | die 1,940 x 2,910 um (5,645,400 um2) | sign-off goals, clean checkout, ceb4ca0 |
| static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | 1.006% (12.07 mV) at 162.9 mW; worst regions middle band and south quad, VDD | `signoff` ir and `scripts/ir_by_region.py`, clean checkout, ceb4ca0 |
| decap | >= 5% of row area, none in channels | 5.10%, none in the six channels | `scripts/check_area.py`, clean checkout, ceb4ca0 |
| spare coverage | every row point within 100 um | 252 groups, farthest row point 89.8 um | `scripts/check_spares.py`, clean checkout, ceb4ca0 |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 9,079 scan flops in chains of 1,274 to 1,277 and 143, flushed in simulation | `scripts/scan_shift`, clean checkout, ceb4ca0 |
| TopMetal2 | only the ten taps, TM2.bR kept | 10 lines, no TM2.bR violation | `scripts/check_tm2_spacing.py`, clean checkout, ceb4ca0 |
| keep-out | no mask shape, no-fill markers on every filled layer | passes | `scripts/check_keepout.py`, clean checkout, ceb4ca0 |
| routing, antennas, LVS | clean | clean: no router violation, no antenna net, LVS clean | sign-off, clean checkout, ceb4ca0 |
| DRC with fill | clean, density met | one marker: TopMetal2 density (TM2.c), a fault of the command at block level | sign-off drc, clean checkout, ceb4ca0 |
| testbench, coverage, gatesim, equiv, rtl | pass | pass; four-state check passes | sign-off, clean checkout, ceb4ca0 |
| mutants | 85% of 30 and 70% of 20 | 25 of 30 (three survivors are equivalent mutants the command does not prove) and 18 of 20 | sign-off, clean checkout, ceb4ca0 |
| late change (overflow flag) | metal-only ECO on spares, base layers kept | `frozen` passes (base layers, cells, pins, outline); equiv, rtl, bench, gatesim, coverage, mutants, routing, antennas, LVS, IR, slew, capacitance and fanout pass, and DRC apart from TM2.c; setup -0.007 ns on a frozen carry path into lane 1 set 1's `near_d[31]`, hold -0.060 ns at fast on lane 0 set 1's capture of `acc_pd[31]`; the ECO's spares use 49 of 252 groups and leave a row point 376.1 um from a free group | `make signoff-eco --record` at 5ddb78b on the frozen layout of the clean checkout ("Westerly-TRS metal-only ECO", section "Sign-off on the clean checkout's frozen layout") |

## Status

Closed:

- The specification, interface and unit notes, the reference model and the
  RTL of every unit at full size, frozen at `cf24fd7`.
- The self-checking testbench (twelve runs) passes on the RTL with coverage
  in CI; mutants stand at 25 of 30 with the survivors argued in
  `signoff/pending`.
- Constraints for `func` and `shift`; `signoff run --early` on the placed
  database runs in CI.
- The flow to a routed, filled GDS with its floorplan, pin, power grid,
  scan, spare, clock, decap, fill and hand-off scripts, and the route ECO
  stage after detailed routing: two repair rounds on extracted parasitics
  at sign-off's RC corners, then two touch-up rounds that buffer by name
  the nets still over a slew or capacitance limit and pad the endpoints
  still short of hold.
- The fourth layout's floorplan (lane 1's quad lower, the bank stack from
  the middle band's north edge, 60 um between a quad's sets) removed the
  router shorts over lane 1's macros and brought the middle band under 60%;
  its review is in `doc/design_review.rst` (F1 to F10).
- The frozen fourth layout, rebuilt from a clean checkout: setup and hold
  at every corner, slew, capacitance, fanout, clocks, routing, antennas,
  LVS and static drop pass in sign-off, and so do the project's own checks
  (utilization and decap, spares, scan shift, TopMetal2 spacing, keep-out,
  drop by region from sign-off's maps, floorplan by stage, four-state
  reset, clock latency per corner).
- The late change is specified, modelled and patched, with its own
  sign-off configuration and a scripted metal-only ECO on the spares. Its
  detect is pipelined from the frozen `near_p` and `near_d` registers, and
  the flag sets three core edges after the add. Its design review
  ("Westerly-TRS design review", cases O1 and O2) found two gaps in the overflow run,
  which the testbench patch now closes. The ECO's record above was made
  with the testbench patch before that change; with the new patch the
  ECO's sign-off bench, mutants (26 of 30, 18 of 20) and coverage pass in
  runs of those checks alone on the patched RTL.

Open:

- Release 1.0 is not made. Its run, `make signoff SIGNOFF_FLAGS=--record`
  from a clean checkout at one commit with the ECO included, has not run
  whole: the clean-checkout run at `ceb4ca0` lost its ECO sign-off to the
  out-of-memory killer, and its ECO rows come from a second run at
  `5ddb78b`. `make signoff` now starts the ECO's sign-off only after the
  frozen layout's. The run takes about four hours.
- The late change's ECO reads SIGNOFF OPEN. It misses setup by 0.007 ns on
  a frozen carry path of lane 1 set 1 that the patch does not load (which
  rerouted net slowed it is not traced), and hold by 0.060 ns at fast on lane 0 set 1's capture of
  `acc_pd[31]`, whose source is on lane 0's early gated clock; the
  mapping's hold rule reads the slow corner only. Spare coverage after it
  is 376.1 um. The fourth layout has had four mappings (setup -2.404 ns
  with the mapping of `c29ff6b`, -4.64 and then -1.179 ns with cuts ranked
  by arrival, -0.007 ns with the pipelined detect; "Westerly-TRS metal-only ECO"). Post-ECO spare coverage of 100 um would need denser
  spare groups in the frozen flow.
- TopMetal2 density (TM2.c) cannot be met at block level, because the block
  draws only the ten supply taps there. It stands as a `tool:` row, and
  `scripts/check_tm2_spacing.py` checks the TopMetal2 rules the block owns.
- Mutants: 25 of 30 against 85%, a `tool:` row with the reasons.
- Clock insertion is 3.05 to 4.28 ns at slow with 1.23 ns of skew on
  `clk`, about the third layout's. A trial at the clock-tree stage
  (repeaters every 500 um, dummy loads not counted as branches) gave a mean
  insertion of 3.16 against 3.53 ns and a skew of 0.89 against 1.00 ns at
  that stage, but 7% more hold cells; it has not been routed and is not in
  the flow.
- Weaknesses found while reading the flow, left as they are in the frozen
  layout because mending them changes it: `hold_endpoints` lists each SRAM
  input twice, so each hold-padding round of the clock-tree and repair
  stages gives such a pin two delay cells (306 cells on 153 pins in the
  first repair round); the second repair round sped up the DMA's
  `skid_data[38]` path into bank 1 by about 0.22 ns of hold for a reason
  not traced; the touch-up's resizing branch has not run on this layout.
  The first touch-up round's detailed route is not repeatable: from the
  same input database and edits, the clean-checkout run routed it
  differently from the `c29ff6b` build, and hold at fast read +0.055
  against +0.060 ns (cause not traced).
- `make handoff` builds every view from the post-ECO database; the views
  carry the ECO's open misses and are not committed. The timing models are
  written without the SDC's driving cells (`doc/integration.rst`).
- `LANES` = 1 and 3 are synthesised and smoke-tested only; the testbench runs
  at 2.


## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in `read_slang`), OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, GNU make, GNU patch and Python 3 with
pytest, and the IHP
SG13G2 PDK under `$PDK_ROOT`. `.ci/run` installs pytest and stops if a tool
is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, placement |
| `make signoff` | the whole flow to GDS with the route ECO, `signoff run` and the project's own checks, then the metal-only ECO (built beside the first sign-off run) and its own sign-off run after it |
| `make signoff-eco` | the metal-only ECO, its sign-off run and spare coverage, on a frozen layout that is already built |
| `make eco-rtl`, `make eco` | the patched RTL and testbench copies; the metal-only ECO on the frozen routed database |
| `make clock-report` | insertion delay, skew and sink slew per clock at each corner |
| `make handoff` | from the post-ECO database: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode |

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan, clocking, power grid and test plan
- `doc/interface.rst`: ports and registers, fully enough to verify from
- `doc/microarchitecture.rst`: unit ports
- `doc/constraints.rst`, `doc/floorplan.rst`, `doc/power_grid.rst`: implementation notes
- `doc/verification.rst`: the testbench runs and what they cover
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: notes for chip integration
- `doc/eco.rst`: the metal-only ECO of the late change
- `runs/`: the runs table and the records of runs that decided something
