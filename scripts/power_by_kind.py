import csv
import sys

from check_common import load_block, run_check, script_arguments
from stage_cells import KINDS, clock_nets, kind_of


# POWER BY KIND
# Sums sign-off's power of each instance (power/instances.tsv, in W) by the
# kind that the cell census gives it on the same database. An instance of the
# report that the database lacks, or the other way round, fails the script.
def main():
    arguments = script_arguments()
    if len(arguments) != 2:
        raise ValueError(f"expected a database and an instances.tsv, got {arguments}")
    block = load_block(arguments[0])
    nets = clock_nets(block)
    # The report gives names without the escapes that the database keeps.
    kinds = {inst.getName().replace("\\", ""): kind_of(inst, nets) for inst in block.getInsts()}

    totals = {kind: [0, 0.0, 0.0, 0.0] for kind in KINDS}
    reported = set()
    with open(arguments[1], newline="") as report:
        for row in csv.DictReader(report, delimiter="\t"):
            name = row["instance"]
            if name not in kinds:
                raise KeyError(f"{name} of the power report is not in {arguments[0]}")
            total = totals[kinds[name]]
            total[0] += 1
            total[1] += float(row["internal_w"])
            total[2] += float(row["switching_w"])
            total[3] += float(row["total_w"])
            reported.add(name)
    missing = [name for name, kind in kinds.items() if name not in reported and kind != "decap_fill_tap"]
    if missing:
        raise KeyError(f"{len(missing)} cells have no power in the report, first {missing[0]}")

    print("kind cells internal_mw switching_mw total_mw")
    for kind in KINDS:
        count, internal, switching, total = totals[kind]
        print(f"{kind} {count} {internal * 1e3:.2f} {switching * 1e3:.2f} {total * 1e3:.2f}")
    print(f"all {sum(t[0] for t in totals.values())} {sum(t[1] for t in totals.values()) * 1e3:.2f} "
          f"{sum(t[2] for t in totals.values()) * 1e3:.2f} {sum(t[3] for t in totals.values()) * 1e3:.2f}")
    return 0


if __name__ == "__main__":
    run_check("power_by_kind", main)
