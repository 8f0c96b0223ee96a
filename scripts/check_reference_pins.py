#!/usr/bin/env python3
"""Hand-off SDC against sign-off: the same port-budget reference register.

The SDC counts every port budget from the register nearest the mean clock
arrival (at_mean_arrival, written as -reference_pin). Sign-off picks it in
one session for each mode and corner, and writes the constraints as it read
them to timing/MODE/CORNER/effective.sdc. Each hand-off SDC of a mode and
corner must name the same reference pin for each clock. A missing file, a
file without reference pins or any difference fails.
"""

import argparse
import os
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\b")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+(?:\{([^}]*)\}|([^\]\s]+))\]")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|([^\]\s]+))\]")


def reference_pins(path):
    """{clock: sorted reference pins} of the input and output delays of an SDC."""
    if not os.path.isfile(path):
        raise OSError(f"no SDC {path}")
    found = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            if not DELAY.match(line) or "-reference_pin" not in line:
                continue
            clock = CLOCK.search(line)
            pin = REFERENCE.search(line)
            if not clock or not pin:
                raise ValueError(f"{path}:{number}: a delay with a reference pin that can't be read: {line.strip()}")
            # Brackets in a name are escaped or not, by whoever wrote the file.
            name = (pin.group(1) or pin.group(2)).replace("\\", "")
            found.setdefault(clock.group(1) or clock.group(2), set()).add(name)
    if not found:
        raise ValueError(f"{path}: no delay with a reference pin")
    return {clock: sorted(pins) for clock, pins in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="folder of westerly_trs_MODE_CORNER.sdc")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the same database")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="VIEW:SIGNOFF corner names, as slow:slow_1p08V_125C")
    parser.add_argument("--top", default="westerly_trs")
    arguments = parser.parse_args()

    failed = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            view, _, signoff_corner = corner.partition(":")
            if not signoff_corner:
                raise ValueError(f"corner {corner} is not VIEW:SIGNOFF")
            ours = reference_pins(os.path.join(arguments.handoff, f"{arguments.top}_{mode}_{view}.sdc"))
            theirs = reference_pins(os.path.join(arguments.signoff, "timing", mode, signoff_corner, "effective.sdc"))
            for clock in sorted(set(ours) | set(theirs)):
                mine, signoff = ours.get(clock, []), theirs.get(clock, [])
                verdict = "same" if mine == signoff else "DIFFERS"
                failed += mine != signoff
                print(f"{mode} {view} {clock}: hand-off {' '.join(mine) or 'none'}, sign-off {' '.join(signoff) or 'none'}: {verdict}")
    if failed:
        print(f"check_reference_pins: FAIL ({failed} clocks differ from sign-off)")
        return 1
    print("check_reference_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
