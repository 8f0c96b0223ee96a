"""Fail on SDC warnings, check_setup findings or failed checks in the CI logs."""

import re
import sys

WARNING = re.compile(r"\[(WARNING|ERROR) (STA|ORD|ODB)-\d+\]|not found|no valid objects", re.IGNORECASE)

failures = 0
for path in sys.argv[1:]:
    with open(path) as log:
        lines = log.read().splitlines()
    mode = path
    section = None
    seen = set()
    for line in lines:
        marker = re.match(r"^(BEGIN|END) (SDC|SETUP) (\w+)$", line)
        if marker:
            kind, section_name, mode = marker.groups()
            section = section_name if kind == "BEGIN" else None
            seen.add(f"{kind} {section_name}")
            continue
        if line.startswith("FAIL "):
            failures += 1
            print(f"{mode}: {line}")
        elif section == "SDC" and WARNING.search(line):
            failures += 1
            print(f"{mode}: constraint problem: {line}")
        elif section == "SETUP" and line.strip():
            failures += 1
            print(f"{mode}: check_setup: {line}")
    needed = {"BEGIN SDC", "END SDC", "BEGIN SETUP", "END SETUP"}
    if not needed <= seen or not any(line.startswith("CI CHECKS RAN") for line in lines):
        failures += 1
        print(f"{path}: the checks did not run to the end")

print(f"CI LOG CHECK {'FAIL' if failures else 'PASS'}: {failures} problems")
sys.exit(1 if failures else 0)
