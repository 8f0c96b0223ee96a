import argparse
import json
import os
import re
import tomllib

from check_common import REGIONS, numbers, read_settings, run_check, script_arguments, verdict

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


# SIGN-OFF OUTPUT

def read_log(path):
    """Return the supply voltage and worst drop (V) that psm printed for a net."""
    if not os.path.isfile(path):
        raise OSError(f"no IR log {path}")
    text = open(path).read()
    values = {}
    for label in ("Supply voltage", "Worstcase IR drop"):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
        if match is None:
            raise ValueError(f"{path} gives no {label.lower()}")
        values[label] = float(match.group(1))
    return values["Supply voltage"], values["Worstcase IR drop"]


def read_nodes(path, supply):
    """Return (x, y, drop) in um and V for every node of a voltage file."""
    if not os.path.isfile(path):
        raise OSError(f"no voltage file {path}")
    nodes = []
    with open(path) as voltages:
        header = voltages.readline().strip()
        if header != VOLTAGE_HEADER:
            raise ValueError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(voltages, start=2):
            # Instance names can hold commas, so the fields are taken from the right.
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}") from None
            nodes.append((x, y, abs(supply - voltage)))
    if not nodes:
        raise ValueError(f"{path} holds no nodes")
    return nodes


def command_figure(path):
    figures = json.load(open(path))["figures"]
    return figures["ir_drop_pct"], figures["ir_drop_mv"]


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/westerly_trs.limits.toml")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--margin", type=float, default=1.25, help="power factor of the specification's limit")
    arguments = parser.parse_args(script_arguments())

    settings = read_settings(arguments.config)
    core = numbers(settings, "CORE_AREA")
    spans = {region: numbers(settings, f"REGION_{region}") for region in REGIONS}
    with open(arguments.limits, "rb") as limits:
        limit = tomllib.load(limits)["limits"]["ir_drop_pct"]
    command_pct, command_mv = command_figure(os.path.join(arguments.run, "report.json"))

    # Every percentage is of the power net's supply, as the sign-off figure is.
    nets = arguments.nets.split()
    logs = {net: read_log(os.path.join(arguments.run, "ir", f"{net}.log")) for net in nets}
    base = max(supply for supply, _ in logs.values())
    if base <= 0:
        raise ValueError("no net has a positive supply voltage")

    rows = {region: {} for region in REGIONS}
    overall = {}
    misses = []
    for net in nets:
        supply, log_worst = logs[net]
        nodes = read_nodes(os.path.join(arguments.run, "ir", f"{net}.voltage.csv"), supply)
        overall[net] = max(nodes, key=lambda node: node[2])

        # psm prints three digits, so the file and the log agree to half a unit in the last.
        if abs(overall[net][2] - log_worst) > 0.005 * log_worst + 1e-5:
            raise ValueError(f"{net}: worst node {overall[net][2] * 1e3:.2f} mV, the log gives {log_worst * 1e3:.2f} mV")

        for region in REGIONS:
            name = region.lower().replace("_", " ")
            y0, y1 = spans[region]
            inside = [node for node in nodes if core[0] <= node[0] <= core[2]
                      and core[1] + y0 <= node[1] <= core[1] + y1]
            if not inside:
                misses.append(f"{name} holds no {net} node")
                continue
            rows[region][net] = max(inside, key=lambda node: node[2])

    # REPORT
    print(f"sign-off figure: {command_pct:.3f}% ({command_mv:.2f} mV) at the workload's power")
    print(f"limit {limit:g}% of {base:g} V at the workload's power, {limit * arguments.margin:g}% at {arguments.margin:g} times")
    print(f"{'region':<14}" + "".join(f"{net + ' (mV)':>11}{net + ' (%)':>9}{'x, y (um)':>20}" for net in nets))
    table = [(region.lower().replace("_", " "), rows[region]) for region in REGIONS] + [("overall", overall)]
    for name, worst in table:
        cells = []
        for net in nets:
            if net not in worst:
                cells.append(f"{'-':>11}{'-':>9}{'-':>20}")
                continue
            x, y, drop = worst[net]
            percent = 100 * drop / base
            cells.append(f"{drop * 1e3:>11.2f}{percent:>9.3f}{f'{x:.0f}, {y:.0f}':>20}")
            if percent > limit:
                misses.append(f"{net} drop in {name} {drop * 1e3:.2f} mV ({percent:.3f}%) over {limit:g}%")
        print(f"{name:<14}" + "".join(cells))

    return verdict("ir_by_region", misses)


if __name__ == "__main__":
    run_check("ir_by_region", main)
