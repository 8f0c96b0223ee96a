# Westerly-TRS

Westerly-TRS is the terrain-return synthesizer of a radar altimeter test set
ASIC. Once per frame it takes the aircraft state, walks a 64 x 64-post
elevation tile held in four SRAM banks, and accumulates each post's return
power and Doppler-weighted power into 512 range bins of 1.25 m in two facet
lanes. The bins of one frame stream out to the RF synthesizer while the next
frame accumulates. It is one flat block, `westerly_trs`, in IHP SG13G2 at
120 MHz, with twelve SRAM macros.

![Placed layout: lane 0 accumulators north, map banks and lane 0 in the middle band, lane 1 accumulators and the bottom strip south, keep-out at the southeast corner](runs/placement.png)

The picture is the placement of the run in `runs/placement.rst`; `runs/route.png` shows the routed layout.

## Targets and results

Figures come from the runs named, at the commit given. The first routed
layout is not signed off: every miss stands in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | testbench `test=workload`, CI run of 30aa73d |
| frame rate | 58,000 frames/s | 58,593 frames/s | from the frame time at 8.333 ns |
| setup, core clock, slow with OCV | slack >= 0 | placed +0.299 ns (functional); routed -2.356 ns, 71 endpoints | `runs/placement.rst` e34cf1f; `runs/signoff.rst` fa5a780 |
| setup, typical and fast, routed | slack >= 0 | +1.439 and +2.245 ns | `runs/signoff.rst`, fa5a780 |
| hold, every corner, routed | slack >= 0 | -0.330 ns | `runs/signoff.rst`, fa5a780 |
| port skew, routed | 500 ps (with macros) | 631 ps | `runs/signoff.rst`, fa5a780 |
| clock pin slew at typical | 150 ps | 546 ps on 15 pins | `runs/signoff.rst`, fa5a780 |
| cells | about 32,000 planned, 64,000 ceiling | 79,291 logic cells, 96,469 with buffers; 106,981 placed cells on the routed layout | `runs/synthesis_and_outline.rst` e34cf1f; `runs/signoff.rst` fa5a780 |
| utilization, final layout | 52% | 54.3% (middle band 62.9%) | `scripts/check_area.py`, `runs/signoff.rst` fa5a780 |
| outline | 3:2, long edges west and east | die 1,940 x 2,910 um, regrown from the first synthesis | `doc/floorplan.rst` |
| static IR drop per rail | 1.6% at workload power | 1.09% (13.1 mV) at 163.3 mW | `signoff` ir, `runs/signoff.rst` fa5a780 |
| decap | >= 5% of row area, none in channels | 5.10%, none in the six channels | `scripts/check_area.py`, fa5a780 |
| spare coverage | every row point within 100 um | 242 groups, farthest row point 90.1 um | `scripts/check_spares.py`, fa5a780 |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 9,986 scan flops, chains of 1,401 to 1,407 on clk and 143 on axil_clk, flushed in simulation | `scripts/scan_shift`, fa5a780 |
| TopMetal2 | only the ten taps, TM2.bR kept | 10 lines, no TM2.bR violation | `scripts/check_tm2_spacing.py`, fa5a780 |
| routing, LVS | clean | 0 router violations, 3 antenna nets; LVS passed | `runs/detailed_route.rst`, `runs/signoff.rst` fa5a780 |
| DRC | clean, density met | density misses on Activ, Metal1 to Metal5 and TopMetal2; main and extra rules not finished | `runs/signoff.rst`, fa5a780 |
| testbench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; pass; 26 of 30 and 18 of 20 | `signoff --only lock,design,bench,coverage,mutants`, CI run of 30aa73d |
| gate simulation, equivalence, crossings | pass | pass on the final netlist | `runs/signoff.rst`, fa5a780 |

## Status

Closed:

- The specification, interface and unit notes, the reference model and the
  RTL of every unit at full size (`LANES` = 2, twelve macros).
- The self-checking testbench (twelve runs) passes on the RTL, with coverage
  and mutants, in CI; it also passes on the synthesised and the final
  netlists.
- Constraints for `func` and `shift`; `signoff run --early` on the placed
  database passes its checks in CI.
- The flow through placement with its floorplan, pin, power grid, scan and
  spare scripts, within the placed timing target.
- A first routed, filled GDS with LVS clean and the IR drop within its limit.

Open (each with its figure in `signoff/pending`):

- The design is not signed off. The routed layout misses setup at slow
  (-2.356 ns), hold (-0.330 ns), port skew, clock pin slew, slew and
  capacitance on long nets, three antenna nets, and the layer densities; the
  main and extra DRC decks had not finished.
- The lane is about 32,500 cells against 11,500 planned, so the block holds
  79,291 logic cells against the 64,000 ceiling, and the outline was regrown
  from the planned 1,620 x 2,430 um die to 1,940 x 2,910 um. Utilization on
  the routed layout is 54.3% against 52%. The synthesised netlist stays
  within the sign-off size bar (1.5 times 64,000 logic cells).
- TopMetal2 density cannot be met at block level, because the block draws
  only the ten supply taps there; the chip's power straps fill it.
- The rtl check finds 804 registers whose next state differs from the RTL,
  while the final netlist equals the synthesised one.
- RTL freeze is not declared. The metal-only ECO, `runs/signoff.csv` and the
  release are not done.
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
