# Westerly-TRS

Westerly-TRS is the terrain-return synthesizer of a radar altimeter test set
ASIC. Once per frame it takes the aircraft state, walks a 64 x 64-post
elevation tile held in four SRAM banks, and accumulates each post's return
power and Doppler-weighted power into 512 range bins of 1.25 m in two facet
lanes. The bins of one frame stream out to the RF synthesizer while the next
frame accumulates. It is one flat block, `westerly_trs`, in IHP SG13G2 at
120 MHz, with twelve SRAM macros.

![Placement of the fourth layout: lane 0 (blue) in the middle band and down the west edge, lane 1 (teal) in the bottom strip and the south quad's east strip, accumulator pairs (orange, magenta) in the channels between their P and D macros, sequencer and DMA (greens) round the bank stack and in the rows below it, readout (violet) east of the banks, registers and resets (brown) on the west edge, keep-out at the southeast corner](runs/placement.png)

The picture is the placed database of the fourth layout (run record
"Fourth layout"), which the Release 1.0 run rebuilt byte for byte, with
cells shaded by unit and macros named by bank, lane (L), buffer set (S) and
sum (P or D). `runs/route.png` shows the metal of the release run's frozen
layout.

The RTL is frozen at commit `cf24fd7`. Two changes landed after the first
freeze at `cc8448e`, each with its reason in the specification (section RTL
freeze): a channel stage in the sequencer for the second layout's setup
miss, and a smaller lane for utilization. The late change, a sticky overflow
flag in `STATUS` bit 1, is a patch in `eco/` applied to copies, and a
metal-only ECO on the spare cells ("Westerly-TRS metal-only ECO").

## Releases

Release 1.0 is the latest release of `westerly_trs` (commit `bca8558`). Its
figures come from one `make signoff SIGNOFF_FLAGS=--record` in a new clone
of commit `5b53006` with an empty build folder (run record "Release 1.0
run", recorded in `runs/signoff.csv`), and `5b53006` still builds that
layout. The run rebuilt the frozen layout from the frozen RTL, ran
`signoff` and the project's own checks on it, built the late change's
metal-only ECO on that layout, and ran `signoff` on the post-ECO layout
with the ECO's own configuration. `make handoff` built every hand-off view
from the run's post-ECO database.

Neither Release 1.0 layout is signed off, since only SIGNOFF PASS signs
off:

| configuration | verdict | open |
|---|---|---|
| `signoff/westerly_trs.toml`, frozen layout | SIGNOFF OPEN | TopMetal2 density (TM2.c) and mutants, both `tool:` rows |
| `signoff/westerly_trs_eco.toml`, post-ECO layout | SIGNOFF OPEN | TopMetal2 density (TM2.c), the same `tool:` row |

The base layers of the post-ECO layout match the frozen GDS (`frozen`
passes). Every own check passes on the frozen layout. After the ECO, spare
coverage reads 376.1 um against 100 um (`check_spares_eco`).

## Release 1.1 in progress

Release 1.1 takes power back in the clock tree and the hold repair on the
same RTL, with a power goal of 125 mW at the workload (`power_mw`). It is
not released: the targets table below still gives Release 1.0's figures.
What the flow of Release 1.1 changes:

- the clock tree is the project's own (specification, "Clock tree"): a
  trunk to one central point shared by both clocks, matched branches, one
  tap stage a gate and tile with the clock gates copied into their tiles,
  and local trees of fixed depth with `buf_4` leaves
  (`runs/clock_tree_1_1_attempt.png`)
- hold endpoints are listed once, so SRAM inputs are padded once, and the
  touch-up round no longer orders them by pin address
- scan chains are reordered by clock leaf after the tree, with the spare
  flops strung close to their chain neighbours, and no chain ends on a
  spare flop
- spare groups are twice as dense
- the route ECO's touch-up rounds repair setup by sizing on the routed
  wires (from `f42dd2e`)

Two release attempts were made, each one `make signoff
SIGNOFF_FLAGS=--record` in a new clone with an empty build folder (run
record "Release 1.1 release attempts"):

- `3b278b1`: SIGNOFF FAIL on the frozen layout, for two items. Setup at
  slow missed by 0.067 ns on one endpoint (bank 3's `A_DOUT[16]` into
  `u_seq/dout_q[208]`, behind a `buf_1` that the second repair round of the
  route ECO had added); `f42dd2e` repairs it in the touch-up rounds. LVS
  reported one short, which the GDS does not hold: the command reads the
  GDS with the kit's Magic technology, which joins two Via1 cuts of
  different nets at the minimum space of 0.22 um. That stands as a `tool:`
  row from `bd1addb`, with `scripts/check_lvs_shorts.py` standing in. The
  rest of the frozen layout's sign-off passed or is a `tool:` row (TM2.c,
  mutants).
- `f42dd2e`: its stages wrote the same databases as the first attempt's
  through the second route ECO round, byte for byte. With the touch-up
  rounds' sizing its frozen layout reads setup +0.121 ns at slow and hold
  +0.005 ns at fast, and every check run passed but LVS (the same false
  short; this commit has no `tool:` row for it) and the mutants `tool:`
  row. The ECO on it left one antenna net, `g_lane[1].acc_p[7]`, a frozen
  net that the router moved while it cleared the new wires (ratio 274
  against 200), and its sign-off read SIGNOFF FAIL on antenna and the
  LVS short (27 checks passed, setup +0.105 ns at slow).

Figures of the frozen layout of the attempt of `3b278b1` (clean checkout),
against Release 1.0's release run:

| figure | Release 1.0 | attempt of 3b278b1 |
|---|---|---|
| power at the workload | 162.86 mW | 118.72 mW (clock 23.26 mW against 66.43) |
| clock buffers | 3,869 cells, 66.39 mW | 2,343 cells, 22.99 mW |
| hold cells, tree stage / detailed route / final | 2,661 / 3,791 / 4,596 | 385 / 694 / 1,035 |
| setup at slow / hold at fast | +0.014 / +0.055 ns | -0.067 / +0.005 ns |
| clk insertion at slow, min / mean / max, and skew | 3.05 / 3.40 / 4.28 ns, 1.23 ns | 2.45 / 2.76 / 3.38 ns, 0.93 ns (aims 2.5 and 0.5 ns missed) |
| port registers from the mean, slow / fast | 0.389 / 0.235 ns | 0.317 / 0.195 ns (aim 0.3 ns missed at slow) |
| `axil_clk` mean from `clk` mean, slow / fast | 0.195 / 0.164 ns | 0.085 / 0.060 ns (aim 0.1 ns met) |
| worst clock pin slew at slow, project's report | 109 ps | 277 ps (aim 150 ps missed) |
| port skew, sign-off | 371 ps | 301 ps |
| static drop | 1.006% | 0.733% |
| utilization, overall and middle band | 49.5%, 58.6% | 46.0%, 53.6% |
| spares, farthest row point from a free group | 252 groups, 89.8 um | 514 groups, 82.9 um (88.8 um from a second) |
| spares after the ECO, farthest row point from a free group | 376.1 um | 152.4 um (aim 100 um missed) |

The second attempt (`f42dd2e`) read the same figures but setup, +0.121 ns
at slow. `runs/route_1_1_attempt.png` shows the metal of the first
attempt's filled GDS.

The head adds, after `f42dd2e`: the `tool:` rows for the false LVS short
and `scripts/check_lvs_shorts.py` (`bd1addb`), and the ECO route's antenna
round (`836bd47`). The frozen stages read the same scripts and settings as at
`f42dd2e` (the new setting `ECO_ANTENNA_ROUNDS` is read by the ECO alone),
so the head should build the second attempt's frozen layout again; that
has not been run. Under the head's pending rows that layout would read
OPEN with only `tool:` rows, and a copy of its ECO input took one antenna
round to route clean. A release run of
the head, `make handoff` from its post-ECO database and the integration
figures of Release 1.1 remain; the spare cover after the ECO and the clock
aims stay listed misses.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | sign-off bench, release run, 5b53006 |
| frame rate | 58,000 frames/s | 58,596 frames/s | from the frame time at 8.333 ns |
| setup, core clock, slow with OCV | slack >= 0 | frozen +0.014 ns, post-ECO +0.005 ns | sign-off, release run, 5b53006 |
| setup, typical and fast, routed | slack >= 0 | frozen +1.776 ns, +2.486 ns; post-ECO +1.775 ns, +2.485 ns | sign-off, release run, 5b53006 |
| hold, every corner, routed | slack >= 0 | frozen +0.055 ns at fast, +0.133 ns at typical, +0.221 ns at slow; post-ECO +0.024 ns at fast, +0.133 ns at typical, +0.227 ns at slow | sign-off, release run, 5b53006 |
| port skew at port registers | 500 ps (with macros) | 371 ps frozen, 376 ps post-ECO | sign-off clocks, release run, 5b53006 |
| clock pin slew at typical | 150 ps | passes; 77 ps worst over register and SRAM clock pins in the project's report | sign-off clocks and `make clock-report`, release run, 5b53006 |
| clock insertion and skew, slow | as low as the tree allows | clk 3.05 to 4.28 ns, skew 1.23 ns; axil_clk skew 0.17 ns | `make clock-report`, release run, 5b53006 |
| slew, capacitance, fanout, slow | within Liberty's limits | met, frozen and post-ECO | sign-off electrical, release run, 5b53006 |
| cells | about 32,000 planned, 64,000 ceiling | 64,880 logic cells after synthesis of the frozen RTL | `make synth`, cf24fd7 |
| utilization, final layout | 52%, 60% in any region | 49.5%; north quad 35.9%, middle band 58.6%, south quad 52.6%, bottom strip 44.4% | `scripts/check_area.py`, release run, 5b53006 |
| outline | 3:2, long edges west and east, die area at most 5,645,400 um2 | die 1,940 x 2,910 um (5,645,400 um2) | sign-off goals, release run, 5b53006 |
| static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | frozen 1.006% (12.07 mV) at 162.9 mW, worst regions middle band and south quad on VDD; post-ECO 1.006% (12.07 mV) at 162.9 mW | `signoff` ir and `scripts/ir_by_region.py`, release run, 5b53006 |
| decap | >= 5% of row area, none in channels | 5.10%, none in the six channels | `scripts/check_area.py`, release run, 5b53006 |
| spare coverage | every row point within 100 um | frozen: 252 groups, farthest row point 89.8 um; post-ECO: 146 spares from 48 groups, 204 groups whole, farthest row point 376.1 um | `scripts/check_spares.py`, release run, 5b53006 |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 9,079 scan flops in chains of 1,274 to 1,277 and 143, flushed in simulation | `scripts/scan_shift`, release run, 5b53006 |
| TopMetal2 | only the ten taps, TM2.bR kept | 10 lines, no TM2.bR violation | `scripts/check_tm2_spacing.py`, release run, 5b53006 |
| keep-out | no mask shape, no-fill markers on every filled layer | passes | `scripts/check_keepout.py`, release run, 5b53006 |
| routing, antennas, LVS | clean | clean on both layouts: no router violation, no antenna net, LVS clean | sign-off, release run, 5b53006 |
| DRC with fill | clean, density met | one marker on each layout: TopMetal2 density (TM2.c), a fault of the command at block level | sign-off drc, release run, 5b53006 |
| testbench, coverage, gatesim, equiv, rtl | pass | pass on both configurations; four-state check passes | sign-off, release run, 5b53006 |
| mutants | 85% of 30 and 70% of 20 | frozen 25 of 30 (three survivors are equivalent mutants the command does not prove) and 18 of 20; post-ECO 26 of 30 and 18 of 20 | sign-off, release run, 5b53006 |
| late change (overflow flag) | metal-only ECO on spares, base layers kept | `frozen` passes (base layers, logic, pins, outline); every check of the ECO configuration passes apart from TM2.c (`tool:`), with setup +0.005 ns on the frozen carry path of lane 1 set 1 into `near_d[31]` and hold +0.024 ns at fast; 0 cells added, moved, removed or resized, 369 nets rerouted | sign-off of the ECO configuration, release run, 5b53006 |
| hand-off views | GDS, LEF, timing models, netlist | built from the post-ECO database: GDS with fill, LEF, Liberty at slow, typical and fast (one session a corner), netlist, SPEF per corner, SDC per mode | `make handoff` after the release run, 5b53006 |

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
  the nets still over a slew or capacitance limit, resize for setup on the
  routed wires (from `f42dd2e`) and pad the endpoints still short of hold.
- The fourth layout's floorplan (lane 1's quad lower, the bank stack from
  the middle band's north edge, 60 um between a quad's sets) removed the
  router shorts over lane 1's macros and brought the middle band under 60%;
  its review is in `doc/design_review.rst` (F1 to F10).
- The frozen layout of the release run: setup and hold at every corner,
  slew, capacitance, fanout, clocks, routing, antennas, LVS and static drop
  pass in sign-off, and so do the project's own checks (utilization and
  decap, spares, scan shift, TopMetal2 spacing, keep-out, drop by region
  from sign-off's maps, floorplan by stage, four-state reset, clock latency
  per corner).
- The late change is specified, modelled and patched, with its own
  sign-off configuration and a scripted metal-only ECO on the spares. Its
  detect is pipelined from the frozen `near_p` and `near_d` registers, and
  the flag sets three core edges after the add. The mapping judges hold at
  slow and at fast, the latter on an OpenRCX extraction of the frozen
  layout, and drops mapped gates that drive no load. On the release run's
  frozen layout the post-ECO database reads SIGNOFF OPEN with only the `tool:` row TM2.c open: setup, hold, electrical, antennas, routing, LVS, the static drop, `frozen`, equiv, bench, gatesim, coverage and mutants pass.
- Release 1.0: the release run above and `make handoff` from its post-ECO
  database.

Open:

- Release 1.1 is not released (section "Release 1.1 in progress"). The
  attempt of `3b278b1` failed sign-off on setup (-0.067 ns at slow, one
  endpoint) and on a false LVS short; the head carries the fix of the
  first and a `tool:` row for the second, and no release run has been
  made at the head. The release run, `make handoff` from its post-ECO
  database and the Release 1.1 integration figures remain.
- LVS short (`tool:` row): the command's Magic reading of the kit's cuts
  joins two Via1 cuts at the minimum space of 0.22 um; the GDS keeps the
  two nets apart, DRC passes there, and `scripts/check_lvs_shorts.py`
  traces each reported short and passes it only where that reading alone
  joins the nets. An integrator who runs Magic with the kit's technology
  on the block will see the same short.
- Clock aims on the attempt's frozen layout (pending row `clock_report`):
  missed at slow for `clk` mean insertion (2.761 ns against about
  2.5 ns), skew (0.929 ns against 0.5 ns), port registers (0.317 ns
  against 0.3 ns) and clock pin slew (277 ps against 150 ps, on SRAM clock
  pins that the route ECO moved to earlier leaves); met for the two
  clocks' means (0.085 ns slow, 0.060 ns fast) and port registers at fast.
  The route ECO's second repair round gave three clock pins a leaf copy of
  their own (aim: none). The taps are balanced on placement parasitics at
  the tree stage; balancing on the routed distribution has not been tried.
- The distribution runs without the plan's non-default rule: with double
  width and spacing the second route ECO round of a trial build left 13 of
  its nets open (DRT-0206), and the cause inside the router was not
  traced.
- The ECO's route can move frozen nets next to its new wires: on the
  attempt of `f42dd2e` it moved `g_lane[1].acc_p[7]` (896.9 um, an
  `inv_1` among its loads) and broke the antenna rule there (274 against
  200 on Metal4). From the head on, `eco_route.tcl` unwires each net that
  breaks the rule and routes it again with the rest in place, up to three
  times (`ECO_ANTENNA_ROUNDS`). On a copy of that attempt's ECO input one
  such round left no antenna net and no router violation; the ECO built
  that way has been signed off only in part (run record "Release 1.1
  release attempts", section "ECO antenna round").
- Spare coverage after the ECO (`check_spares_eco`, pending row): 376.1 um
  against 100 um in Release 1.0. On the attempt of `3b278b1`, with 514
  groups and the mapping's coverage cost, the ECO took 148 spare cells
  from 42 groups and left a row point 152.4 um from a free group: two of
  the groups taken were each the last free group in reach of some row
  points.
- TopMetal2 density (TM2.c) cannot be met at block level, because the block
  draws only the ten supply taps there. It stands as a `tool:` row on both
  configurations, and `scripts/check_tm2_spacing.py` checks the TopMetal2
  rules the block owns.
- Mutants: 25 of 30 against 85%, a `tool:` row with the reasons.
- In Release 1.0 the post-ECO setup slack is small: the ECO's new branch of
  lane 1's `acc_pd[31]` runs beside the frozen `add_from_read` net of lane
  1 set 1 and adds 17.9 fF of coupling to it ("Westerly-TRS metal-only
  ECO", section "Sign-off on the clean checkout's frozen layout").
- Fixed at the head, not yet in a release: `hold_endpoints` listed each
  SRAM input twice and the touch-up round ordered hold endpoints by pin
  address, so its detailed route was not repeatable (run record "Route ECO
  repeatability": three runs of the fixed round wrote byte-identical
  databases). The two release attempts, from two clean checkouts, wrote
  byte-identical databases from synthesis through the second route ECO
  round, and the tree stage and global route run again from the first
  attempt's databases wrote the same files ("Release 1.1 release
  attempts"). The touch-up rounds of the two attempts differ by design
  (`f42dd2e`); the new first touch-up round wrote the same database in
  the second attempt, at ten threads, as in a trial on the first
  attempt's second-round database at five.
- The ECO mapping's hold rules read data arrivals from OpenROAD's Python
  timing API, whose minimum and maximum arrivals read the same in a probe
  of these sessions, so both rules use the latest arrival and can be
  optimistic. Sign-off's hold check judges the result.
- The hand-off views are built by `make handoff` and are not committed. The
  timing models are written without the SDC's driving cells
  ("Westerly-TRS integration notes", section "Hand-off views").
- `LANES` = 1 and 3 are synthesised and smoke-tested only; the testbench runs
  at 2.
- The kit's stricter antenna deck from the command's notes was not run on
  either GDS; the command's antenna check passes on both.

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
| `make clock-report` | insertion delay, skew and sink slew per clock at each corner, and the tree's aims (fails on a missed aim) |
| `make clock-picture` | the tree above its leaves, drawn into `runs/clock_tree.png` |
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
