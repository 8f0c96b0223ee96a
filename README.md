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
of the second routed layout.

The RTL is frozen at commit `cf24fd7`. Two changes landed after the first
freeze at `cc8448e`, each with its reason in the specification (section RTL
freeze): a channel stage in the sequencer for the second layout's setup
miss, and a smaller lane for utilization. The late change, a sticky overflow
flag in `STATUS` bit 1, is a patch in `eco/` applied to copies, and a
metal-only ECO on the spare cells (`doc/eco.rst`).

## Targets and results

The design is not signed off. The last whole sign-off run is the second
layout's (commit `1a740ab`); the third layout, from the frozen RTL of
`cf24fd7`, was routed but stopped in its route ECO (`runs/third_layout.rst`). Every miss stands in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | testbench `test=workload`, CI run of `16678dc` |
| frame rate | 58,000 frames/s | 58,596 frames/s | from the frame time at 8.333 ns |
| setup, core clock, slow with OCV | slack >= 0 | routed -3.383 ns (second layout); -0.536 ns after the route ECO on that database (timing only) | `runs/second_layout.rst` 1a740ab; `runs/route_eco.rst` 684946e |
| setup, typical and fast, routed | slack >= 0 | +1.524 and +2.385 ns | `runs/second_layout.rst`, 1a740ab |
| hold, every corner, routed | slack >= 0 | -0.241 ns at fast (second layout); -0.041 ns after the route ECO | `runs/second_layout.rst`; `runs/route_eco.rst` |
| port skew at port registers | 500 ps (with macros) | 481 ps on clk, 100 ps on axil_clk | `runs/second_layout.rst`, 1a740ab |
| clock pin slew at typical | 150 ps | 478 ps on 15 pins (second layout); sinks on branch nets now get leaf buffers, 99 ps at slow after the tree of the third layout | `runs/second_layout.rst`; `runs/leaf_buffers.rst`, `runs/third_layout.rst` |
| slew and capacitance, slow | within Liberty's limits | 297 and 177 pins over (second layout); 48 and 85 after the route ECO | `runs/second_layout.rst`; `runs/route_eco.rst` |
| cells | about 32,000 planned, 64,000 ceiling | 64,880 logic cells after synthesis of the frozen RTL | `make synth`, cf24fd7 |
| utilization, final layout | 52% | 54.3% (second layout); 37.4% placed in the third layout against 43.4% placed in the second | `scripts/check_area.py` 1a740ab; `scripts/check_floorplan.py`, CI run of 16678dc |
| outline | 3:2, long edges west and east, die area at most 5,645,400 um2 | die 1,940 x 2,910 um (5,645,400 um2) | `doc/floorplan.rst` |
| static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | 1.09% (13.1 mV) at 163.1 mW; worst region 1.09% (south quad, VSS) | `signoff` ir and `scripts/ir_by_region.py`, 1a740ab |
| decap | >= 5% of row area, none in channels | 5.10%, none in the six channels | `scripts/check_area.py`, 1a740ab |
| spare coverage | every row point within 100 um | 242 groups, farthest row point 88.3 um | `scripts/check_spares.py`, 1a740ab |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 9,986 scan flops, flushed in simulation (second layout); chains of 1,270 to 1,276 and 143 in the third | `scripts/scan_shift`, 1a740ab; `runs/third_layout.rst` |
| TopMetal2 | only the ten taps, TM2.bR kept | 10 lines, no TM2.bR violation | `scripts/check_tm2_spacing.py`, 1a740ab |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna nets, LVS passed | `runs/second_layout.rst`, 1a740ab |
| DRC with fill | clean, density met | one marker: TopMetal2 density (TM2.c), a fault of the command at block level | `runs/second_layout.rst`, 1a740ab |
| testbench, coverage, mutants | pass; 90% lines and branches; 85% of 30 and 70% of 20 | pass; pass; 25 of 30 (three survivors are equivalent mutants the command does not prove) and 18 of 20 | CI run of 16678dc |
| late change (overflow flag) | metal-only ECO on spares, base layers kept | patched RTL passes design, bench and coverage; trial on the second layout: frozen and routing pass, 0 antenna nets, setup -3.825 ns | `doc/eco.rst`, second trial |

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

- No layout from the frozen RTL has been signed off yet. The third layout's
  starts and their figures are in `runs/third_layout.rst`. Its detailed
  routing left 46 router violations at the pin edge of one lane 1
  accumulator macro, and its route ECO stopped in legalization because the
  SRAM hold cells found no site between the locked decap and the macro's
  pins.
- Setup and hold of the second layout after the route ECO are still short
  (-0.536 and -0.041 ns), and slew and capacitance misses remain.
- The metal-only ECO's flag path misses setup at slow (-3.825 ns on the
  second layout's trial), one net breaks the fanout limit, and the spares
  it takes leave a row point 374 um from a free group.
- Mutants: 25 of 30 against 85%, a `tool:` row with the reasons.
- TopMetal2 density (TM2.c) cannot be met at block level, because the block
  draws only the ten supply taps there. It stands as a `tool:` row, and
  `scripts/check_tm2_spacing.py` checks the TopMetal2 rules the block owns.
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
