#!/usr/bin/env python3
"""Offsets of the port-budget reference registers from the mean clock arrival.

For each corner, collects the -reference_pin of every clock from the SDC
files given by --method NAME=PATH (PATH may hold {view} and {signoff}, the
two names of the corner), then times the database as sign-off does at that
corner (scripts/reference_offsets.tcl, one OpenROAD session a corner) and
prints each register's arrival, the clock's mean and their difference as an
RST table, with the register that the SDC picked in that session.
"""

import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_reference_pins import reference_pins  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def time_corner(arguments, view, signoff, work):
    requests = []
    for method in arguments.method:
        name, _, pattern = method.partition("=")
        for clock, pins in reference_pins(pattern.format(view=view, signoff=signoff)).items():
            requests += [f"{name} {clock} {{{pin}}}" for pin in pins]
    pins_file = os.path.join(work, f"pins_{view}.txt")
    with open(pins_file, "w") as out:
        out.write("\n".join(requests) + "\n")
    environment = dict(os.environ, OFFSET_CORNER=view, OFFSET_DATABASE=arguments.database,
                       OFFSET_SPEF=os.path.join(arguments.signoff, "parasitics", f"{signoff}.spef"),
                       OFFSET_SDC=" ".join(arguments.sdc), OFFSET_PINS=pins_file, MODE=arguments.mode,
                       PLATFORM_DIR=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                             os.path.join(HERE, "reference_offsets.tcl")],
                            capture_output=True, text=True, env=environment)
    with open(os.path.join(work, f"offsets_{view}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line.split() for line in result.stdout.splitlines() if line.startswith(("OFFSET ", "PICKED "))]
    if result.returncode != 0 or sum(line[0] == "OFFSET" for line in lines) != len(requests):
        raise RuntimeError(f"{view}: the timing session failed, see {work}/offsets_{view}.log")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder with parasitics/CORNER.spef")
    parser.add_argument("--sdc", nargs="+", required=True, help="the project's SDC files")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True, help="VIEW:SIGNOFF, as slow:slow_1p08V_125C")
    parser.add_argument("--method", action="append", required=True, help="NAME=PATH of an SDC with reference pins")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()
    work = arguments.work or tempfile.mkdtemp(prefix="reference_offsets_")
    os.makedirs(work, exist_ok=True)

    corners = [corner.split(":") for corner in arguments.corners]
    with ThreadPoolExecutor(len(corners)) as pool:
        results = list(pool.map(lambda corner: time_corner(arguments, corner[0], corner[1], work), corners))

    print(".. list-table::\n   :header-rows: 1\n")
    for cell in ("corner", "SDC", "clock", "reference register clock pin", "arrival (ns)", "mean (ns)", "offset (ns)"):
        print(f"   {'*' if cell == 'corner' else ' '} - {cell}")
    picked = []
    for lines in results:
        for line in lines:
            if line[0] == "OFFSET":
                _, corner, method, clock, pin, arrival, mean, offset = line
                print(f"   * - {corner}\n     - {method}\n     - ``{clock}``\n     - ``{pin}``\n"
                      f"     - {arrival}\n     - {mean}\n     - {offset}")
            else:
                picked.append(f"{line[1]} {line[2]}: {line[3]}")
    print("\nPicked in the sessions above (the project's SDC read after the corner's SPEF):\n")
    for line in picked:
        print(f"- {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
