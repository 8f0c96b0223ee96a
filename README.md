# Westerly-TRS

Westerly-TRS is the terrain-return synthesizer of a radar altimeter test set
ASIC. Once per frame it takes the aircraft state, walks a 64 x 64-post
elevation tile held in four SRAM banks, and accumulates each post's return
power and Doppler-weighted power into 512 range bins of 1.25 m in two facet
lanes. The bins of one frame stream out to the RF synthesizer while the next
frame accumulates. It is one flat block, `westerly_trs`, in IHP SG13G2 at
120 MHz, with twelve SRAM macros.

![Routed layout, metal layers only: lane 0 accumulators north, map banks and lane 0 in the middle band, lane 1 accumulators and the bottom strip south, keep-out at the southeast corner](runs/route.png)

The picture is the second routed layout (`runs/second_layout.rst`);
`runs/placement.png` shows the placement of `runs/placement.rst`.

The RTL is frozen: the files under `rtl/` are as of commit `cc8448e`
(see the specification, section RTL freeze).

## Targets and results

Figures come from the runs named, at the commit given. Neither routed layout
is signed off: every miss of the second stands in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | testbench `test=workload`, sign-off bench of the second layout, 1a740ab |
| frame rate | 58,000 frames/s | 58,596 frames/s | from the frame time at 8.333 ns |
| setup, core clock, slow with OCV | slack >= 0 | placed +0.299 ns (functional); routed -3.383 ns, 86 endpoints | `runs/placement.rst` e34cf1f; `runs/second_layout.rst` 1a740ab |
| setup, typical and fast, routed | slack >= 0 | +1.524 and +2.385 ns | `runs/second_layout.rst`, 1a740ab |
| hold, every corner, routed | slack >= 0 | -0.241 ns at fast (152 endpoints) | `runs/second_layout.rst`, 1a740ab |
| port skew at port registers | 500 ps (with macros) | 481 ps on clk, 100 ps on axil_clk | `runs/second_layout.rst`, 1a740ab |
| clock pin slew at typical | 150 ps | 478 ps on 15 pins | `runs/second_layout.rst`, 1a740ab |
| slew and capacitance, slow | within Liberty's limits | 297 and 177 pins over | `runs/second_layout.rst`, 1a740ab |
| cells | about 32,000 planned, 64,000 ceiling | 79,249 logic cells, 96,457 with buffers; 106,974 placed cells routed | sign-off size check and `runs/second_layout.rst`, 1a740ab |
| utilization, final layout | 52% | 54.3% (middle band 62.8%) | `scripts/check_area.py`, 1a740ab |
| outline | 3:2, long edges west and east | die 1,940 x 2,910 um; 2,000 x 3,000 um did not route | `doc/floorplan.rst`, `runs/outline_2000.rst` |
| static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | 1.09% (13.1 mV) at 163.1 mW by sign-off; 2.37% by region at 1.25 times with a vectorless spread | `signoff` ir and `scripts/ir_regions.py`, 1a740ab |
| decap | >= 5% of row area, none in channels | 5.10%, none in the six channels | `scripts/check_area.py`, 1a740ab |
| spare coverage | every row point within 100 um | 242 groups, farthest row point 88.3 um | `scripts/check_spares.py`, 1a740ab |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 9,986 scan flops, chains of 1,401 to 1,407 on clk and 143 on axil_clk, flushed in simulation | `scripts/scan_shift`, 1a740ab |
| TopMetal2 | only the ten taps, TM2.bR kept | 10 lines, no TM2.bR violation | `scripts/check_tm2_spacing.py`, 1a740ab |
| routing, antennas, LVS | clean | 0 router violations, 0 antenna nets, LVS passed | `runs/second_layout.rst`, 1a740ab |
| DRC with fill | clean, density met | one marker: TopMetal2 density (TM2.c), which the chip's straps fill | `runs/second_layout.rst`, 1a740ab |
| testbench, coverage, mutants | pass; 90% lines and branches; 85% of 30 and 70% of 20 | pass; pass; 26 of 30 and 18 of 20 | `signoff --only lock,design,bench,coverage,mutants`, CI run of 30aa73d |
| gate simulation, equivalence, rtl, crossings | pass | pass on the final netlist (rtl: 10,410 registers proved) | `runs/second_layout.rst`, 1a740ab |


## Status

Closed:

- The specification, interface and unit notes, the reference model and the
  RTL of every unit at full size (`LANES` = 2, twelve macros). RTL freeze is
  declared at `cc8448e`.
- The self-checking testbench (twelve runs) passes on the RTL with coverage
  and mutants in CI, and on the synthesised and final netlists (gatesim).
- Constraints for `func` and `shift`; `signoff run --early` on the placed
  database runs in CI.
- The flow to a routed, filled GDS with its floorplan, pin, power grid,
  scan, spare, clock, decap, fill and hand-off scripts.
- Whole sign-off runs of both routed layouts, every check run; their
  figures are in `runs/signoff.rst` and `runs/second_layout.rst`, and
  `runs/signoff.csv` holds the second run's.
- The project's own checks (utilization and decap, spares, scan shift,
  TopMetal2 spacing, IR drop by region, floorplan, four-state reset) run in
  `make signoff`.

Open (each with its figure in `signoff/pending`):

- The design is not signed off. The second layout misses setup at slow
  (-3.383 ns on a sequencer path between the map channels), hold
  (-0.241 ns), clock pin slew on 15 registers that the tree hung on branch
  nets, and slew and capacitance on long routed nets. Design and timing
  repair after detailed routing is the fix, and it is not yet a stage of the
  flow: inside the detailed-route session it stops on an inconsistent
  parasitics state, and in a new session the router reads its own off-track
  pin connections back as non-orthogonal wires (`runs/second_layout.rst`).
- Utilization is 54.3% against 52% (middle band 62.8% against 60%). The
  outline regrown to 2,000 x 3,000 um for it stalled in detailed routing
  near 1,000 violations in two channels (`runs/outline_2000.rst`). The lane
  holds about 32,500 cells against 11,500 planned, so the block has 79,249
  logic cells; the sign-off size bar (1.5 times 64,000) holds.
- The IR drop by region reads 2.37% in the south quad at 1.25 times the
  workload power with a vectorless current spread, against 1.73% for the
  first layout with the same taps; the cause of the difference is open.
- TopMetal2 density (TM2.c) cannot be met at block level, because the block
  draws only the ten supply taps there; the locked limits ask for density
  at block level while the requirements give TopMetal2 to chip power.
- The metal-only ECO and the release are not done.
- `LANES` = 1 and 3 are synthesised and smoke-tested only; the testbench runs
  at 2.


## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in `read_slang`), OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, GNU make and Python 3 with
pytest, and the IHP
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
