# Westerly-TRS

Westerly-TRS is the terrain-return synthesizer of a radar altimeter test set
ASIC. Once per frame it takes the aircraft state, walks a 64 x 64-post
elevation tile held in four SRAM banks, and accumulates each post's return
power and Doppler-weighted power into 512 range bins of 1.25 m in two facet
lanes. The bins of one frame stream out to the RF synthesizer while the next
frame accumulates. It is one flat block, `westerly_trs`, in IHP SG13G2 at
120 MHz, with twelve SRAM macros.

![Placement of the third layout: lane 0 (blue) in the middle band and down the west edge, lane 1 (teal) in the south, accumulator pairs (orange, magenta) in the channels between their P and D macros, sequencer and DMA (greens) round the bank stack, readout (violet) east of the banks, registers and resets (brown) on the west edge, keep-out at the southeast corner](runs/placement.png)

The picture is the placed database of the third layout
(`runs/third_layout.rst`), cells shaded by unit and macros named by bank,
lane (L), buffer set (S) and sum (P or D). `runs/route.png` shows the metal
of the third routed layout.

The RTL is frozen at commit `cf24fd7`. Two changes landed after the first
freeze at `cc8448e`, each with its reason in the specification (section RTL
freeze): a channel stage in the sequencer for the second layout's setup
miss, and a smaller lane for utilization. The late change, a sticky overflow
flag in `STATUS` bit 1, is a patch in `eco/` applied to copies, and a
metal-only ECO on the spare cells (`doc/eco.rst`).

## Targets and results

The design is not signed off. The last whole sign-off run is the third
layout's, the first from the frozen RTL of `cf24fd7`, with the flow of
commit `d246fc1` (`runs/third_layout.rst`, fifth start); its figures are in
`runs/signoff.csv`. Every miss stands in `signoff/pending` with its figure
and cause.

| target | specification | measured | run, commit |
|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | sign-off bench, third layout run, d246fc1 |
| frame rate | 58,000 frames/s | 58,596 frames/s | from the frame time at 8.333 ns |
| setup, core clock, slow with OCV | slack >= 0 | -1.178 ns, 78 endpoints (SRAM read paths) | sign-off, third layout, d246fc1 |
| setup, typical and fast, routed | slack >= 0 | met | sign-off, third layout, d246fc1 |
| hold, every corner, routed | slack >= 0 | -0.134 ns at fast (5 endpoints), -0.086 ns at typical (2) | sign-off, third layout, d246fc1 |
| port skew at port registers | 500 ps (with macros) | passes | sign-off clocks, third layout, d246fc1 |
| clock pin slew at typical | 150 ps | passes in sign-off; the project's clock report reads 234 ps worst over its sinks at typical, SRAM clock pins included (the two readings are not reconciled yet) | sign-off clocks and `make clock-report`, third layout, d246fc1 |
| clock insertion and skew, slow | as low as the tree allows | clk 3.03 to 4.57 ns, skew 1.53 ns; axil_clk skew 0.17 ns | `make clock-report`, third layout, d246fc1 |
| slew, capacitance, fanout, slow | within Liberty's limits | 38, 59 and 8 pins over | sign-off electrical, third layout, d246fc1 |
| cells | about 32,000 planned, 64,000 ceiling | 64,880 logic cells after synthesis of the frozen RTL | `make synth`, cf24fd7 |
| utilization, final layout | 52%, 60% in any region | 50.2%; middle band 62.0% | `scripts/check_area.py`, third layout, d246fc1 |
| outline | 3:2, long edges west and east, die area at most 5,645,400 um2 | die 1,940 x 2,910 um (5,645,400 um2) | sign-off goals, d246fc1 |
| static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | 1.079% (12.95 mV) at 164.8 mW; worst region south quad, VSS | `signoff` ir and `scripts/ir_by_region.py`, d246fc1 |
| decap | >= 5% of row area, none in channels | 5.10%, none in the six channels | `scripts/check_area.py`, d246fc1 |
| spare coverage | every row point within 100 um | 242 groups, farthest row point 93.4 um | `scripts/check_spares.py`, d246fc1 |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 9,069 scan flops in chains of 1,270 to 1,276 and 143, flushed in simulation | `scripts/scan_shift`, d246fc1 |
| TopMetal2 | only the ten taps, TM2.bR kept | 10 lines, no TM2.bR violation | `scripts/check_tm2_spacing.py`, d246fc1 |
| keep-out | no mask shape, no-fill markers on every filled layer | passes | `scripts/check_keepout.py`, d246fc1 |
| routing, antennas, LVS | clean | 28 router shorts over lane 1's macros, 1 antenna net, LVS 2 shorts | sign-off, third layout, d246fc1 |
| DRC with fill | clean, density met | one marker: TopMetal2 density (TM2.c), a fault of the command at block level | sign-off drc, d246fc1 |
| testbench, coverage, gatesim, equiv, rtl | pass | pass | sign-off, third layout, d246fc1 |
| mutants | 85% of 30 and 70% of 20 | 25 of 30 (three survivors are equivalent mutants the command does not prove) and 18 of 20 | sign-off, d246fc1; again under signoff 1.6d |
| late change (overflow flag) | metal-only ECO on spares, base layers kept | on the frozen third layout: `frozen` passes (base layers, cells, pins, outline), equiv and bench pass; setup -5.154 ns on a detect path, 3 antenna nets, 11 fanout misses, 112 spares leave a row point 379.5 um from a free group | sign-off of `westerly_trs_eco`, 46ea2aa (`doc/eco.rst`) |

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
  stage that repairs on extracted parasitics after detailed routing.
- The project's own checks (utilization and decap, spares, scan shift,
  TopMetal2 spacing, keep-out, drop by region from sign-off's maps,
  floorplan by stage, four-state reset, clock latency per corner) run in
  `make signoff`.
- The late change is specified, modelled and patched, with its own
  sign-off configuration and a scripted metal-only ECO on the spares.

Open:

- The third layout is not signed off (`runs/third_layout.rst`): setup at
  slow misses by 1.178 ns on SRAM read paths, whose read clock pins hang
  up to 1.3 ns after their capture flops; hold misses by 0.134 ns on five
  SRAM data inputs; 28 router shorts where the sequencer's nets cross lane
  1's macro stack; one antenna net; electrical misses; the middle band is
  at 62.0% against 60%.
- The late change's ECO on the frozen third layout passes `frozen`,
  equivalence and the bench, and misses setup on its detect paths
  (-5.154 ns), with 3 antenna nets and spare coverage of 379.5 um
  (`doc/eco.rst`).
- The flow at the head commit goes beyond `d246fc1`, for the next start: a
  Metal4 routing obstruction over the SRAMs before global routing, and in
  the route ECO a split of clock nets over the fanout limit, SRAM read
  clock pins moved to earlier leaves (the cause of the setup misses) and
  four antenna rounds. Its routing ran once without reaching the route ECO
  (sixth start in `runs/third_layout.rst`). Its route ECO on the third
  layout's routed database brought setup at slow on the stage's extraction
  from -1.049 to -0.567 ns, but left 78 distinct router shorts against
  about 25. No sign-off run exists of the head flow. The crossing of lane 1's macro stack by the
  sequencer's nets, the cause of the router shorts, is not fixed yet.
- TopMetal2 density (TM2.c) cannot be met at block level, because the block
  draws only the ten supply taps there. It stands as a `tool:` row, and
  `scripts/check_tm2_spacing.py` checks the TopMetal2 rules the block owns.
- Mutants: 25 of 30 against 85%, a `tool:` row with the reasons.
- `make handoff` built every view from the post-ECO third layout (46ea2aa):
  GDS with fill, LEF, netlist, Liberty at slow, typical and fast (one
  session a corner), SPEF per corner and SDC per mode. They carry the
  layout's open misses and are not committed.
- Release 1.0 is not made: it needs a signed-off frozen layout.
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
