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
of the routed fourth layout after its second route ECO round.

The RTL is frozen at commit `cf24fd7`. Two changes landed after the first
freeze at `cc8448e`, each with its reason in the specification (section RTL
freeze): a channel stage in the sequencer for the second layout's setup
miss, and a smaller lane for utilization. The late change, a sticky overflow
flag in `STATUS` bit 1, is a patch in `eco/` applied to copies, and a
metal-only ECO on the spare cells (`doc/eco.rst`).

## Targets and results

The design is not signed off. The figures below come from the whole sign-off
run of the fourth layout, `make signoff SIGNOFF_FLAGS=--record` at commit
`817b547` (`runs/fourth_layout.rst`, second route ECO round; recorded in
`runs/signoff.csv`). Both configurations read SIGNOFF OPEN: every check
passes or stands in `signoff/pending` with its figure and cause. That run's
build is not from an empty folder: synthesis to detailed routing ran from
an empty build folder at `290c21f`, the first route ECO round at `984a69f`
and the second at `0357a61`, whose stage inputs equal those of `817b547`
(content stamps).

| target | specification | measured | run, commit |
|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | sign-off bench, fourth layout, 817b547 |
| frame rate | 58,000 frames/s | 58,596 frames/s | from the frame time at 8.333 ns |
| setup, core clock, slow with OCV | slack >= 0 | met | sign-off, fourth layout, 817b547 |
| setup, typical and fast, routed | slack >= 0 | met | sign-off, fourth layout, 817b547 |
| hold, every corner, routed | slack >= 0 | -0.007 ns at fast on 1 endpoint (DMA `skid_data[38]` into bank 1's `A_DIN[38]`); met at typical | sign-off, fourth layout, 817b547 |
| port skew at port registers | 500 ps (with macros) | passes | sign-off clocks, fourth layout, 817b547 |
| clock pin slew at typical | 150 ps | passes; 78 ps worst over register and SRAM clock pins in the project's report | sign-off clocks and `make clock-report`, fourth layout, 817b547 |
| clock insertion and skew, slow | as low as the tree allows | clk 3.05 to 4.26 ns, skew 1.21 ns; axil_clk skew 0.17 ns | `make clock-report`, fourth layout, 817b547 |
| slew, capacitance, fanout, slow | within Liberty's limits | 3 slew and 16 capacitance pins over; fanout met | sign-off electrical, fourth layout, 817b547 |
| cells | about 32,000 planned, 64,000 ceiling | 64,880 logic cells after synthesis of the frozen RTL | `make synth`, cf24fd7 |
| utilization, final layout | 52%, 60% in any region | 49.5%; north quad 35.8%, middle band 58.5%, south quad 52.6%, bottom strip 44.4% | `scripts/check_area.py`, fourth layout, 817b547 |
| outline | 3:2, long edges west and east, die area at most 5,645,400 um2 | die 1,940 x 2,910 um (5,645,400 um2) | sign-off goals, 817b547 |
| static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | 1.007% (12.08 mV) at 163.0 mW; worst region south quad, VDD | `signoff` ir and `scripts/ir_by_region.py`, 817b547 |
| decap | >= 5% of row area, none in channels | 5.10%, none in the six channels | `scripts/check_area.py`, 817b547 |
| spare coverage | every row point within 100 um | 252 groups, farthest row point 89.8 um | `scripts/check_spares.py`, 817b547 |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 9,079 scan flops in chains of 1,274 to 1,277 and 143, flushed in simulation | `scripts/scan_shift`, 817b547 |
| TopMetal2 | only the ten taps, TM2.bR kept | 10 lines, no TM2.bR violation | `scripts/check_tm2_spacing.py`, 817b547 |
| keep-out | no mask shape, no-fill markers on every filled layer | passes | `scripts/check_keepout.py`, 817b547 |
| routing, antennas, LVS | clean | clean: no router short, no antenna net, LVS clean | sign-off, fourth layout, 817b547 |
| DRC with fill | clean, density met | one marker: TopMetal2 density (TM2.c), a fault of the command at block level | sign-off drc, 817b547 |
| testbench, coverage, gatesim, equiv, rtl | pass | pass; four-state check passes | sign-off, fourth layout, 817b547 |
| mutants | 85% of 30 and 70% of 20 | 25 of 30 (three survivors are equivalent mutants the command does not prove) and 18 of 20 | sign-off, 817b547 |
| late change (overflow flag) | metal-only ECO on spares, base layers kept | on the frozen fourth layout: `frozen` passes (base layers, cells, pins, outline), equiv, bench, routing and LVS pass; setup -2.319 ns on an overflow detect, 2 fanout misses, 1 antenna net, 110 spares leave a row point 351.8 um from a free group | sign-off of `westerly_trs_eco`, 817b547 (`doc/eco.rst`) |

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
  stage, in two rounds, that repairs on extracted parasitics at sign-off's
  RC corners after detailed routing.
- The fourth layout's floorplan (lane 1's quad lower, the bank stack from
  the middle band's north edge, 60 um between a quad's sets) removed the
  router shorts over lane 1's macros and brought the middle band under 60%;
  its review is in `doc/design_review.rst` (F1 to F10).
- On the fourth layout: setup at every corner, clocks, fanout, routing,
  antennas and LVS pass in sign-off.
- The project's own checks (utilization and decap, spares, scan shift,
  TopMetal2 spacing, keep-out, drop by region from sign-off's maps,
  floorplan by stage, four-state reset, clock latency per corner) run in
  `make signoff`.
- The late change is specified, modelled and patched, with its own
  sign-off configuration and a scripted metal-only ECO on the spares.

Open:

- The fourth layout is not signed off. Hold misses by 0.007 ns at fast on
  one SRAM data input. Three slew and 16 capacitance pins are over at slow:
  bank 2's `A_ADDR[8]` and a DMA net run 600 to 700 um from buffers in
  lane 1's quad channel and the west strip, and neither route ECO round
  buffered them (not traced yet). The capacitance pins are up to 6% over
  on long lane 0 square-root and readout nets.
- Clock insertion is 3.05 to 4.26 ns at slow with 1.21 ns of skew on
  `clk`, about the third layout's; the tree was not changed for the fourth
  layout.
- The late change's ECO on the frozen fourth layout passes `frozen`
  (base layers match), equivalence, the bench, routing, clocks and LVS, and
  misses setup on its overflow detect (-2.319 ns), with two fanout misses
  from spare stand-ins, one antenna net and spare coverage of 351.8 um
  after it (`doc/eco.rst`).
- TopMetal2 density (TM2.c) cannot be met at block level, because the block
  draws only the ten supply taps there. It stands as a `tool:` row, and
  `scripts/check_tm2_spacing.py` checks the TopMetal2 rules the block owns.
- Mutants: 25 of 30 against 85%, a `tool:` row with the reasons.
- `make handoff` built every view from the post-ECO fourth layout
  (817b547): GDS with fill, LEF with the ten taps as found in the
  integration notes, netlist, Liberty at slow, typical and fast (one
  session a corner, distinct delays), SPEF per corner and SDC per mode.
  They carry the layout's open misses and are not committed.
- Release 1.0 is not made: the frozen layout is not signed off, the open
  rows above have not had three attempts each, and the recorded run is not
  a rebuild from a clean checkout.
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
| `make signoff` | the whole flow to GDS with the route ECO, `signoff run` and the project's own checks, then the metal-only ECO and its sign-off run |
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
