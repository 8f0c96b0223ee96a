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
sum (P or D). `runs/route_1_1.png` shows the metal of the Release 1.1
run's frozen layout, which the Release 1.1.1 run rebuilt byte for byte,
and `runs/route.png` that of the Release 1.0 run.

The RTL is frozen at commit `cf24fd7`. Two changes landed after the first
freeze at `cc8448e`, each with its reason in the specification (section RTL
freeze): a channel stage in the sequencer for the second layout's setup
miss, and a smaller lane for utilization. The late change, a sticky overflow
flag in `STATUS` bit 1, is a patch in `eco/` applied to copies, and a
metal-only ECO on the spare cells ("Westerly-TRS metal-only ECO").

## Releases

Release 1.1.1 is the latest release of `westerly_trs`, built by commit
`0c142b6`. Its figures come from one `make signoff SIGNOFF_FLAGS=--record`
in a new clone of `0c142b6` with an empty build folder (run record
"Release 1.1.1 run", recorded in `runs/signoff.csv`). The run rebuilt the
frozen layout of Release 1.1 byte for byte from the frozen RTL, ran
`signoff` and the project's own checks on it, built the late change's
metal-only ECO on it with the ECO mapping of `96c99fc`, and ran `signoff`
on the post-ECO layout with the ECO's own configuration. `make handoff`
built every hand-off view from the run's post-ECO database.

Each release is built by its own commit, and only by it:

| release | commit that builds it | run record |
|---|---|---|
| 1.1.1 | `0c142b6` | "Release 1.1.1 run" |
| 1.1 | `8f90a03` | "Release 1.1 run" |
| 1.0 | `bca8558` (figures from the run of `5b53006`, whose flow it keeps) | "Release 1.0 run" |

The head does not build any release's layout. Its clock tree settings
(section "After Release 1.1.1") are unreleased and not signed off.

No layout of any release is signed off, since only SIGNOFF PASS signs off:

| release, configuration | verdict | open |
|---|---|---|
| 1.1.1 and 1.1, `signoff/westerly_trs.toml`, frozen layout (the same layout) | SIGNOFF OPEN | TopMetal2 density (TM2.c), mutants and one LVS short that the command's reading of the GDS makes, all `tool:` rows |
| 1.1.1, `signoff/westerly_trs_eco.toml`, post-ECO layout | SIGNOFF OPEN | TopMetal2 density (TM2.c) and the same LVS short, both `tool:` rows |
| 1.1, `signoff/westerly_trs_eco.toml`, post-ECO layout | SIGNOFF OPEN | TopMetal2 density (TM2.c) and the same LVS short, both `tool:` rows |
| 1.0, `signoff/westerly_trs.toml`, frozen layout | SIGNOFF OPEN | TopMetal2 density (TM2.c) and mutants, both `tool:` rows |
| 1.0, `signoff/westerly_trs_eco.toml`, post-ECO layout | SIGNOFF OPEN | TopMetal2 density (TM2.c), the same `tool:` row |

In every release the base layers of the post-ECO layout match the frozen
GDS (`frozen` passes), and every own check passes on the frozen layout but
the clock report's aims in Releases 1.1 and 1.1.1 (pending row
`clock_report`). After the ECO, spare coverage (`check_spares_eco`)
passes in Release 1.1.1, with every row point within 95.4 um of a free
group; it read 152.4 um in Release 1.1 and 376.1 um in Release 1.0, both
against 100 um.

## Release 1.1

Release 1.1 takes power back in the clock tree and the hold repair on the
same RTL, with a power goal of 125 mW at the workload (`power_mw`), met at
118.72 mW. What its flow changes against Release 1.0:

- the clock tree is the project's own (specification, "Clock tree"): a
  trunk to one central point shared by both clocks, matched branches, one
  tap stage a gate and tile with the clock gates copied into their tiles,
  and local trees of fixed depth with `buf_4` leaves
  (`runs/clock_tree_1_1_attempt.png`, drawn from the first release
  attempt, whose tree stage equals the release run's)
- hold endpoints are listed once, so SRAM inputs are padded once, and the
  touch-up round no longer orders them by pin address
- scan chains are reordered by clock leaf after the tree, with the spare
  flops strung close to their chain neighbours, and no chain ends on a
  spare flop
- spare groups are twice as dense (two groups in reach of every row
  sample)
- the route ECO's touch-up rounds repair setup by sizing on the routed
  wires
- the ECO route unwires and routes again each net that breaks the antenna
  rule, up to three times

Two release attempts came first (run record "Release 1.1 release
attempts"): the attempt of `3b278b1` missed setup by 0.067 ns, which
`f42dd2e` repaired, and both met a false LVS short and the attempt of
`f42dd2e` an antenna net that the ECO's router moved; `bd1addb` and
`836bd47` answer those. The release run rebuilt the second attempt's
frozen layout byte for byte.

Figures of the Release 1.1 run (commit `8f90a03`) against the Release 1.0
run (commit `5b53006`):

| figure | Release 1.0 | Release 1.1 |
|---|---|---|
| power at the workload | 162.86 mW | 118.72 mW (clock group 23.26 mW against 66.43) |
| clock buffers | 3,869 cells, 66.39 mW | 2,343 cells, 22.99 mW |
| hold cells, tree stage / detailed route / final | 2,661 / 3,791 / 4,596 | 385 / 694 / 1,035 |
| frozen setup at slow / hold at fast | +0.014 / +0.055 ns | +0.121 / +0.005 ns |
| post-ECO setup at slow / hold at fast | +0.005 / +0.024 ns | +0.105 / +0.003 ns |
| clk insertion at slow, min / mean / max, and skew | 3.05 / 3.40 / 4.28 ns, 1.23 ns | 2.45 / 2.76 / 3.38 ns, 0.93 ns (aims 2.5 and 0.5 ns missed) |
| port registers from the mean, slow / fast | 0.389 / 0.235 ns | 0.317 / 0.195 ns (aim 0.3 ns missed at slow) |
| `axil_clk` mean from `clk` mean, slow / fast | 0.195 / 0.164 ns | 0.086 / 0.060 ns (aim 0.1 ns met) |
| worst clock pin slew at slow, project's report | 109 ps | 277 ps (aim 150 ps missed) |
| port skew, sign-off | 371 ps | 301 ps |
| static drop | 1.006% | 0.733% |
| utilization, overall and middle band | 49.5%, 58.6% | 46.0%, 53.6% |
| spares, farthest row point from a free group | 252 groups, 89.8 um | 514 groups, 82.9 um (88.8 um from a second) |
| spares after the ECO, farthest row point from a free group | 376.1 um | 152.4 um (aim 100 um missed) |

`runs/route_1_1.png` shows the metal of the release run's filled GDS.

## Release 1.1.1

Release 1.1.1 keeps the frozen layout of Release 1.1 and changes the ECO
mapping alone (from `96c99fc`): each link of an antenna string that a
stacked stand-in gate (`nand2_1`, `nor2_1`, `a21oi_1`, `o21ai_1` with its
inputs tied) drives is held to 450 um, and a group whose loss leaves a row
point uncovered is priced at 1000 um in place of 200 um
("Westerly-TRS metal-only ECO", section "Spare cover with short stacked
links"). In the release run (run record "Release 1.1.1 run") the mapping
took 158 spare cells from 42 groups without opening a group whose loss
leaves a row point uncovered; the ECO route rewired 289 nets, took one
antenna round and ended with no router violation and no antenna net; and
`make signoff-eco` ended "ECO sign-off passed":

- `signoff` on the post-ECO layout: SIGNOFF OPEN with 28 checks passed and
  only the `tool:` rows TM2.c and the LVS short open (`record` is N/A in a
  `--record` run); setup +0.105 ns at slow, hold +0.003 ns at fast,
  mutants 26 of 30 and 18 of 20, power 118.78 mW
- `scripts/check_lvs_shorts.py` passes; `check_spares_eco` passes, with
  the farthest row point 95.4 um from a free group

The routed ECO database equals, byte for byte, the one that `make
signoff-eco` at `280769f` built on a copy of the Release 1.1 run's frozen
layout. The frozen layout's figures are those of Release 1.1 above, and
the whole `make signoff` ended in error on the clock report's aims alone.

## After Release 1.1.1

The clock aims of the frozen layout are missed mostly through the global
router: it took the five distribution nets whose repeaters stood on two
sides of a lane stack round the stack's end, at 2.8 to 3.6 times their
length (1,359 to 1,539 um routed against pin spreads of 397 to 540 um),
so the 13 taps below them arrive 0.30 to 0.37 ns later than the tree
stage balanced them (run record "Clock distribution round the stacks").

The head's flow differs from Release 1.1.1's in its clock tree, so it
builds another layout than any release:

- `CLOCK_CHANNEL_PATHS = 1` in `flow/config.mk` lays the distribution's
  repeaters on paths that turn round the SRAM stacks.
- Global route stops on any distribution, tile or tap net whose guide
  runs more than `CLOCK_DETOUR_LIMIT` (500 um) beyond its pin spread. On
  the Release 1.1 global route it stops on eight nets (run record
  "Release 1.2 trials").
- The taps are balanced again on global-route parasitics before detailed
  routing, every SRAM clock pin keeps a driver within 100 um, and the
  route ECO reads the SDC again on the routed tree.
- `CLOCK_DISTRIBUTION_NDR` (0) would give the distribution double width and
  spacing; it is off, since no layout with the rule has been through
  sign-off (run record "Clock distribution rule").

These settings are unreleased and not signed off: no sign-off run of what
the head builds is recorded. The trial of them (run record "Release 1.2
trials") reached a routed layout whose sign-off run was stopped before DRC,
the own checks and the ECO.

An earlier trial of the channel paths alone from the release's placement
(four threads, the trial's own version of the script) reached a final
layout whose sign-off run read SIGNOFF OPEN with only the `tool:` rows
TM2.c and mutants open, LVS passing:

| figure, sign-off's parasitics | Releases 1.1 and 1.1.1 | trial |
|---|---|---|
| clk at slow, min / mean / max, skew | 2.452 / 2.761 / 3.381 ns, 0.929 ns | 2.460 / 2.720 / 3.021 ns, 0.561 ns |
| port registers from the mean, slow | 0.317 ns | 0.211 ns (aim met) |
| worst clock pin slew, slow / typical | 277 / 173 ps | 204 / 128 ps |
| setup at slow, hold at fast | +0.121 ns, +0.005 ns | +0.083 ns, +0.066 ns |
| power at the workload | 118.72 mW | 118.99 mW |

Still missed in the trial: mean insertion, skew (0.561 ns against 0.5 ns)
and the slew at slow on bank 2's and bank 3's `A_CLK`, which the route
ECO moved to their capture flops' leaves. The project's own checks and
the ECO were not run on it. This is not a release.

### Antenna diodes at the macros

The head also gives every SRAM input pin, and every cell input that an SRAM
output drives, an antenna diode on its own net (specification, section
"Memories"). The kit's antenna rule, read on the GDS with the wires and
gates inside the macros, counts each macro input's own wire and counts a
driver only from the metal that joins it, which `check_antennas` does not
see. A build of `ff73b28` from a clean checkout read 249 and 246 against
200 on Metal5 at two lane SRAM address pins in that reading. The touch-up
rounds also list capacitance misses on 10% more wire capacitance (5%
before), since after that build's metal-only ECO a flop output read
309.1 fF against its 300 fF.

`scripts/check_antenna_strict.py` (`make antenna-strict`) runs that
reading of the kit's antenna deck on a GDS, and `make signoff` and `make
signoff-eco` run it on the frozen and the post-ECO GDS.

The head's flow files are those of `0c5ab9e`. Its figures come from the
run of `0c5ab9e` and from the sign-off run of the head on that run's build
(run record "Antenna diodes at the macros"):

| figure | head (flow of `0c5ab9e`) |
|---|---|
| macro diodes placed, at placement / tree / global route / route ECO rounds | 4,124 / 37 / 16 / 171, 23, 17 and more |
| macro pins without a diode within 45 um in the final layout | 3 tied pins at bank 2 and bank 3 (`A_BIST_DIN[45]`, `A_BM[45]`, `A_BIST_BM[57]`) |
| strict antenna reading, frozen and post-ECO GDS (`make antenna-strict`) | FAIL on both: one gate, the `SCD` input of `g_lane[1].u_lane/first_q[6]`, at 202.3 against 200 on Metal5 (and so on TopMetal1 and TopMetal2, 6 items); `check_antennas` reads it at 199.80. No macro pin or pin driven by a macro is listed |
| post-ECO layout, `signoff run signoff/westerly_trs_eco.toml --record` on that build | 28 checks passed, DRC open on TM2.c alone (`tool:` row); `record` failed only because the pending row for the old excepted-endpoint figure had nothing left under it; that row is removed, and `runs/signoff.csv` holds the run's figures (the ECO rows). Setup +0.161 ns at slow, hold +0.049 ns at fast, no slew or capacitance miss, 5,462 excepted endpoints, power 119.97 mW, LVS with no short, mutants pass, `frozen` passes |
| post-ECO own checks | `check_lvs_shorts.py` PASS (no short reported); `check_spares_eco` PASS: 147 spares from 43 groups in use, farthest row point 95.8 um from a free group |
| frozen layout, own checks | all PASS: utilization 46.7% (middle band 54.5%), decap 5.10%, 514 spare groups with the farthest row point 80.3 um, scan shift over 9,341 flops in 8 chains, TopMetal2 spacing, floorplan, keep-out, four-state reset |
| frozen layout, `signoff run signoff/westerly_trs.toml --record` | not finished when this was written: every check that had ended passed (24 checks, among them electrical, slack, antenna, power, routing, ir, macros, rtl and LVS with 11 of 11 and no short); gatesim, mutants, DRC, levels, goals and record were still running. The run of `0c5ab9e` read the same for its finished checks, mutants open (`tool:` row). `runs/signoff.csv` therefore still holds Release 1.1.1's figures for the frozen configuration |

## Targets and results

Release 1.1.1 and 1.1 figures come from their release runs (commits
`0c142b6` and `8f90a03`), which built the same frozen layout, so the
frozen figures are one column and the post-ECO figures name their
release where they differ; Release 1.0 figures come from its own run
(commit `5b53006`).

| target | specification | Releases 1.1.1 (run of 0c142b6) and 1.1 (run of 8f90a03) | Release 1.0, run of 5b53006 | measured by |
|---|---|---|---|---|
| frame time at full rate | 2,048 cycles | 2,048 cycles | 2,048 cycles | sign-off bench |
| frame rate | 58,000 frames/s | 58,596 frames/s | 58,596 frames/s | from the frame time at 8.333 ns |
| power at the workload | 125 mW (goal from Release 1.1) | 118.72 mW frozen; post-ECO 118.78 mW (1.1.1), 118.77 mW (1.1) | 162.86 mW | sign-off power |
| setup, core clock, slow with OCV | slack >= 0 (+0.05 ns kept on the frozen layout) | frozen +0.121 ns, post-ECO +0.105 ns | frozen +0.014 ns, post-ECO +0.005 ns | sign-off |
| setup, typical and fast, routed | slack >= 0 | frozen +1.969 ns, +2.633 ns; post-ECO +1.968 ns, +2.632 ns (1.1.1), +1.969 ns, +2.633 ns (1.1) | frozen +1.776 ns, +2.486 ns; post-ECO +1.775 ns, +2.485 ns | sign-off |
| hold, every corner, routed | slack >= 0 | frozen +0.005 ns at fast, +0.099 ns at typical, +0.161 ns at slow; post-ECO +0.003 ns at fast, +0.099 ns at typical, +0.161 ns at slow | frozen +0.055 ns at fast, +0.133 ns at typical, +0.221 ns at slow; post-ECO +0.024 ns at fast, +0.133 ns at typical, +0.227 ns at slow | sign-off |
| port skew at port registers | 500 ps (with macros) | 301 ps frozen, 300 ps post-ECO | 371 ps frozen, 376 ps post-ECO | sign-off clocks |
| clock pin slew at typical | 150 ps | sign-off passes (122 ps worst over the 9,341 register clock pins); the project's report, which adds the SRAM clock pins, reads 173 ps at bank 1's `A_CLK` (missed, pending row `clock_report`) | passes; 77 ps worst over register and SRAM clock pins in the project's report | sign-off clocks and `make clock-report` |
| clock insertion and skew, slow | aims of the specification's "Clock tree" from Release 1.1 | clk 2.452 / 2.761 / 3.381 ns, skew 0.929 ns (aims missed); axil_clk skew 0.173 ns | clk 3.05 to 4.28 ns, skew 1.23 ns; axil_clk skew 0.17 ns | `make clock-report` |
| slew, capacitance, fanout, slow | within Liberty's limits | met, frozen and post-ECO | met, frozen and post-ECO | sign-off electrical |
| cells | about 32,000 planned, 64,000 ceiling | the same synthesis as Release 1.0: 65,121 cells with buffers and ties aside in sign-off's count, which passes them against its 96,000; over the 64,000 ceiling, as the specification records (section RTL freeze) | 64,880 logic cells after `make synth` at cf24fd7 (over the ceiling) | sign-off size; `make synth` |
| utilization, final layout | 52%, 60% in any region | 46.0%; north quad 33.6%, middle band 53.6%, south quad 46.6%, bottom strip 42.3% | 49.5%; north quad 35.9%, middle band 58.6%, south quad 52.6%, bottom strip 44.4% | `scripts/check_area.py` |
| outline | 3:2, long edges west and east, die area at most 5,645,400 um2 | die 1,940 x 2,910 um (5,645,400 um2) | the same | sign-off goals |
| static IR drop per rail | 1.6% at workload power (2% at 1.25 times) | frozen 0.733% (8.79 mV) at 118.7 mW, worst in the middle band on VDD; post-ECO 0.733% (8.80 mV) at 118.8 mW | frozen and post-ECO 1.006% (12.07 mV) at 162.9 mW | `signoff` ir and `scripts/ir_by_region.py` |
| decap | >= 5% of row area, none in channels | 5.10%, none in the six channels | 5.10%, none in the six channels | `scripts/check_area.py` |
| spare coverage | every row point within 100 um | frozen: 514 groups, farthest row point 82.9 um; post-ECO in 1.1.1: 158 spares from 42 groups, 472 groups whole, farthest row point 95.4 um (met); in 1.1: 148 spares from 42 groups, 152.4 um (missed) | frozen: 252 groups, 89.8 um; post-ECO: 146 spares from 48 groups, 376.1 um | `scripts/check_spares.py` |
| scan | 8 chains, 7 on clk, 1 on axil_clk | 9,341 scan flops (spare flops included) in chains of 1,314 and 143, flushed in simulation | 9,079 in chains of 1,274 to 1,277 and 143 | `scripts/scan_shift` |
| TopMetal2 | only the ten taps, TM2.bR kept | 10 lines, no TM2.bR violation | the same | `scripts/check_tm2_spacing.py` |
| keep-out | no mask shape, no-fill markers on every filled layer | passes | passes | `scripts/check_keepout.py` |
| routing, antennas | clean | clean on both layouts | clean on both layouts | sign-off |
| LVS | clean | one short on both layouts that the command's Magic reading of two Via1 cuts at the minimum space makes; apart in the GDS (`tool:` row, `scripts/check_lvs_shorts.py` passes) | clean | sign-off lvs |
| DRC with fill | clean, density met | one marker on each layout: TopMetal2 density (TM2.c), a fault of the command at block level | the same | sign-off drc |
| testbench, coverage, gatesim, equiv, rtl | pass | pass on both configurations; four-state check passes | the same | sign-off |
| mutants | 85% of 30 and 70% of 20 | frozen 25 of 30 (three survivors are equivalent mutants the command does not prove) and 18 of 20; post-ECO 26 of 30 and 18 of 20 | frozen 25 of 30 and 18 of 20; post-ECO 26 of 30 and 18 of 20 | sign-off |
| late change (overflow flag) | metal-only ECO on spares, base layers kept | `frozen` passes (base layers, logic, pins, outline); every check of the ECO configuration passes apart from TM2.c and the LVS short (`tool:` rows), with setup +0.105 ns at slow on the frozen path from bank 3's `A_DOUT[16]` into `u_seq/dout_q[208]` and hold +0.003 ns at fast; 0 cells added, moved, removed or resized, one antenna round; 289 nets rewired (136 new) in 1.1.1, 283 (126 new) in 1.1 | `frozen` passes; every check of the ECO configuration passes apart from TM2.c (`tool:`); 0 cells added, moved, removed or resized, 369 nets rerouted | sign-off of the ECO configuration |
| hand-off views | GDS, LEF, timing models, netlist | built from the post-ECO database: GDS with fill, LEF, Liberty at slow, typical and fast (one session a corner), netlist, SPEF per corner, SDC per mode; the head's `make handoff` on the Release 1.1.1 post-ECO database writes SDC per mode and corner whose reference registers equal sign-off's at all twelve mode, corner and clock pairs (run record "Hand-off reference registers") | the same | `make handoff` after the release run |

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
  routed wires and pad the endpoints still short of hold.
- The fourth layout's floorplan (lane 1's quad lower, the bank stack from
  the middle band's north edge, 60 um between a quad's sets) removed the
  router shorts over lane 1's macros and brought the middle band under 60%;
  its review is in `doc/design_review.rst` (F1 to F10).
- The clock tree of the specification's section "Clock tree" and the hold
  repair of Release 1.1: power at the workload 118.72 mW against the goal
  of 125 mW (162.86 mW in Release 1.0), clock buffers 22.99 mW against
  66.39 mW, hold cells 1,035 against 4,596 in the final layout.
- Repeatability: the route ECO's touch-up round no longer orders hold
  endpoints by pin address (run record "Route ECO repeatability": three
  runs of the round wrote byte-identical databases), and the Release 1.1
  run rebuilt the second release attempt's frozen layout byte for byte from
  another clean checkout, synthesis to GDS (run record "Release 1.1 run");
  the Release 1.1.1 run rebuilt it once more from a third (run record
  "Release 1.1.1 run").
- The frozen layout of the Release 1.1 and 1.1.1 runs: setup and hold at every corner,
  slew, capacitance, fanout, clocks, routing, antennas and static drop pass
  in sign-off, and so do the project's own checks (utilization and decap,
  spares, scan shift, TopMetal2 spacing, keep-out, drop by region from
  sign-off's maps, floorplan by stage, four-state reset, the LVS short
  trace) but the clock report's aims.
- The late change is specified, modelled and patched, with its own
  sign-off configuration and a scripted metal-only ECO on the spares. Its
  detect is pipelined from the frozen `near_p` and `near_d` registers, and
  the flag sets three core edges after the add. The mapping judges hold at
  slow and at fast, the latter on an OpenRCX extraction of the frozen
  layout, and drops mapped gates that drive no load. The ECO route routes
  again each net that breaks the antenna rule; in the Release 1.1 and
  1.1.1 runs it took one such round, for the frozen `g_lane[1].acc_p[7]`
  that the router moved. In the Release 1.1.1 run the post-ECO database
  reads SIGNOFF OPEN with only the `tool:` rows TM2.c and the LVS short
  open: setup, hold, electrical, antennas, routing, the static drop,
  `frozen`, equiv, bench, gatesim, coverage and mutants pass.
- Spare coverage after the ECO: in Release 1.1.1 the mapping takes 158
  spare cells from 42 groups and leaves every row point within 95.4 um of
  a free group (`check_spares_eco` passes; 152.4 um in Release 1.1, where
  lane 1's stage flop `spare_220` and an antenna buffer `spare_204` were
  each the last free group in reach of some row points).
- Release 1.0 (run of `5b53006`), Release 1.1 (run of `8f90a03`) and
  Release 1.1.1 (run of `0c142b6`), each with `make handoff` from its
  post-ECO database.

Open:

- LVS short (`tool:` row): the command's Magic reading of the kit's cuts
  joins two Via1 cuts at the minimum space of 0.22 um; the GDS keeps the
  two nets apart, DRC passes there, and `scripts/check_lvs_shorts.py`
  traces each reported short and passes it only where that reading alone
  joins the nets. An integrator who runs Magic with the kit's technology
  on the block will see the same short.
- Clock aims of Releases 1.1 and 1.1.1, one frozen layout (pending row
  `clock_report`): missed at slow for `clk` mean insertion (2.761 ns
  against about 2.5 ns), skew (0.929 ns against 0.5 ns), port registers
  (0.317 ns against 0.3 ns) and clock pin slew (277 ps against 150 ps);
  met for the two clocks' means (0.086 ns slow, 0.060 ns fast) and port
  registers at fast. At typical, bank 1's `A_CLK` reads 173 ps in the
  project's report against the specification's 150 ps; sign-off's clock
  pin slew check, which reads the 9,341 register clock pins alone, passes
  at 122 ps. The route ECO's second repair round gave three clock pins a
  leaf copy of their own (aim: none). Causes, read on the release's
  layout (run record "Clock distribution round the stacks"): the global
  router took five distribution nets round the ends of the lane stacks,
  which makes the 13 taps below them 0.30 to 0.37 ns late and sets the
  skew; and the route ECO's move of SRAM read clocks hangs bank 0's and
  bank 1's `A_CLK` on their capture flops' leaves 438 and 456 um away,
  which sets the worst clock pin slews. The head's flow answers both and
  balances the taps on global routes (section "After Release 1.1.1"), but
  is not released or signed off.
- The released distribution runs without the plan's non-default rule. The
  cause of the open rule nets (DRT-0206) is traced: the detailed router
  can lose a segment end of a rule wire that it reads back. The head's
  route ECO routes rule nets again whole, and the rule stays off until a
  layout with it is signed off (run record "Clock distribution rule").
- TopMetal2 density (TM2.c) cannot be met at block level, because the block
  draws only the ten supply taps there. It stands as a `tool:` row on both
  configurations, and `scripts/check_tm2_spacing.py` checks the TopMetal2
  rules the block owns.
- Mutants: 25 of 30 against 85%, a `tool:` row with the reasons.
- The ECO mapping's hold rules read each pin's early and late arrival from
  the timer's own pin properties (`arrival_min_rise` to `arrival_max_fall`),
  since the Python timing API returns the late arrival for either bound;
  on the Release 1.1.1 frozen layout the mapping gives the release's change
  list byte for byte ("Westerly-TRS metal-only ECO", section "Early
  arrivals on the Release 1.1.1 layout"). It has not been mapped on any
  other frozen layout. Sign-off's hold check judges the result.
- Hold at fast on the frozen layout of Release 1.1 is +0.005 ns (Release
  1.0: +0.055 ns), within the limit but with little room.
- The hand-off views are built by `make handoff` and are not committed. The
  timing models are written without the SDC's driving cells
  ("Westerly-TRS integration notes", section "Hand-off views").
- The hand-off SDC that `make handoff` wrote for Releases 1.0 to 1.1.1 was
  picked without parasitics at typical: on the Release 1.1.1 post-ECO
  database it counts the `clk` budgets from a register 26 to 34 ps before
  the mean, where sign-off's register lies within 0.1 ps of it, and the
  `axil_clk` budgets 2 to 8 ps after it. The head writes an SDC per mode
  and corner with sign-off's registers; the timing models are the same
  byte for byte (run record "Hand-off reference registers"). The flow's own
  final SDC, which the ECO mapping reads, still counts the `clk` budgets of
  Release 1.1.1 from a register 0.17 to 0.27 ns after the mean.
- `LANES` = 1 and 3 are synthesised and smoke-tested only; the testbench runs
  at 2.
- Strict antenna reading (pending rows `antenna_strict` and
  `antenna_strict_eco`): on the head's frozen and post-ECO GDS it lists one
  gate, the `SCD` input of `g_lane[1].u_lane/first_q[6]`, at 202.3 against
  200 on Metal5, on a 1.3 mm scan link whose driver joins it only through
  TopMetal1; `check_antennas` reads 199.80 there. The macro pins are clean
  in that reading. The flow gives diodes only at the macros and where
  `check_antennas` reads a violation; a diode step after the touch-up
  rounds cleared the reading but broke setup and slew on its new routes
  (run record "Antenna diodes at the macros"), so a step for pins near the
  limit has to come before the touch-up rounds. No release's GDS has been
  read this way.
- `runs/signoff.csv` holds the head's post-ECO figures (the ECO rows, from
  the run of the head on the build of `0c5ab9e`) and still Release 1.1.1's
  frozen figures: the head's frozen sign-off with `--record` had not
  finished, so `record` of the frozen configuration may fail on the head's
  layout until it is renewed. The head is not signed off: the strict
  antenna reading fails, and its frozen DRC and record were not seen to
  end.
- In Release 1.0 the post-ECO setup slack is small (+0.005 ns): the ECO's
  new branch of lane 1's `acc_pd[31]` runs beside the frozen
  `add_from_read` net of lane 1 set 1 and adds 17.9 fF of coupling to it
  ("Westerly-TRS metal-only ECO", section "Sign-off on the clean
  checkout's frozen layout").

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in `read_slang`), OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, GNU make, GNU patch, Tcl's
`tclsh` (the clock path tests) and Python 3 with pytest, and the IHP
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
| `make antenna-strict` | the strict reading of the kit's antenna deck on the filled GDS (`ANTENNA_GDS`), which counts a diode or driver only from the metal that joins it |
| `make handoff` | from the post-ECO database and its sign-off run: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode and corner, with the check that each SDC names sign-off's reference registers |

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
