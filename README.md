# Westerly-TRS

Westerly-TRS is the terrain-return synthesizer of a radar altimeter test set
ASIC. Once per frame it takes the aircraft state, walks a 64 x 64-post
elevation tile held in four SRAM banks, and accumulates each post's return
power and Doppler-weighted power into 512 range bins of 1.25 m in two facet
lanes. The bins of one frame stream out to the RF synthesizer while the next
frame accumulates. It is one flat block, `westerly_trs`, in IHP SG13G2 at
120 MHz, with twelve SRAM macros.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS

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
