# Westerly-TRS

Westerly-TRS is the terrain-return synthesizer of a radar altimeter test set
ASIC. Once per frame it takes the aircraft state, walks a 64 x 64-post
elevation tile held in four SRAM banks, and accumulates each post's return
power and Doppler-weighted power into 512 range bins of 1.25 m in two facet
lanes. The bins of one frame stream out to the RF synthesizer while the next
frame accumulates. It is one flat block, `westerly_trs`, in IHP SG13G2 at
120 MHz, with twelve SRAM macros.

![Placed layout: lane 0 accumulators north, map banks and lane 0 in the middle band, lane 1 accumulators and the bottom strip south, keep-out at the southeast corner](runs/placement.png)

The picture is the detailed placement of the run in `runs/placement.rst`.

## Targets and results

Figures come from the runs named, at the commit given. Nothing is routed
yet, so no figure is signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | testbench `test=workload`, CI run of 6647724 |
| frame rate | 58,000 frames/s | 58,593 frames/s | from the frame time at 8.333 ns |
| core clock, setup at slow with OCV, placed | 8.333 ns, slack >= -0.42 ns at placement | +0.299 ns functional, -0.375 ns with the test ports free | `runs/placement.rst`, e34cf1f |
| AXI4-Lite clock, setup at slow, placed | 16.666 ns | +3.175 ns functional | `runs/placement.rst`, e34cf1f |
| hold at fast, ideal clocks, placed | >= 0 | -0.056 ns (before the clock tree and hold repair) | `runs/placement.rst`, e34cf1f |
| cells | about 32,000 planned, 64,000 ceiling | 79,291 logic cells, 96,469 with buffers | `runs/synthesis_and_outline.rst`, e34cf1f |
| utilization, final layout | 52% | 43.5% at placement, no clock tree, repair or decap yet | `runs/placement.rst`, e34cf1f |
| outline | 3:2, long edges west and east | die 1,940 x 2,910 um | `doc/floorplan.rst` |
| static IR drop per rail | 1.6% at workload power | 0.65% estimated at 120 mW on the placed cells (typical-only macro power) | `doc/power_grid.rst`, 089c57f |
| spare coverage | every row point within 100 um | 242 groups, farthest row point 90.1 um | `scripts/check_spares.py` on the placed database, 008337e |
| decap | >= 5% of row area | not inserted yet | |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 7 of 1,401 to 1,407 flops on clk, 143 on axil_clk | `runs/placement.rst`, e34cf1f |
| testbench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; pass; 26 of 30 and 18 of 20 | `signoff --only lock,design,bench,coverage,mutants`, 6647724 |

## Status

Closed:

- The specification, interface and unit notes, the reference model and the
  RTL of every unit at full size (`LANES` = 2, twelve macros).
- The self-checking testbench (twelve runs) passes on the RTL, with coverage
  and mutants, in CI.
- Constraints for `func` and `shift`; `signoff run --early` on the placed
  database passes its checks.
- Synthesis, floorplan, macro and pin placement, the power grid with its
  TopMetal2 taps, scan chains and spare groups, and detailed placement
  within the placed timing target.

Open:

- The lane is about 32,500 cells against 11,500 planned, so the block holds
  79,291 logic cells against the 64,000 ceiling, and the outline was regrown
  from the planned 1,620 x 2,430 um die to 1,940 x 2,910 um. The synthesised
  netlist stays within the sign-off size bar (1.5 times 64,000 logic cells).
- Clock tree, routing, fill, GDS, the full sign-off run and the hand-off
  views are not done yet, so the design is not signed off.
- `make signoff` and `make handoff` are defined with the back-end stages.
- `LANES` = 1 and 3 are synthesised and smoke-tested only; the testbench runs
  at 2.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in `read_slang`), OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with pytest, and the IHP
SG13G2 PDK under `$PDK_ROOT`. `.ci/run` installs pytest and stops if a tool
is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, placement |
| `make signoff` | the whole flow to GDS, then `signoff run` and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC |

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan, clocking, power grid and test plan
- `doc/interface.rst`: ports and registers, fully enough to verify from
- `doc/microarchitecture.rst`: unit ports
- `doc/constraints.rst`, `doc/floorplan.rst`, `doc/power_grid.rst`: implementation notes
- `doc/verification.rst`: the testbench runs and what they cover
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: notes for chip integration
- `runs/`: the runs table and the records of runs that decided something
