import argparse
import math
import os
import re
import subprocess
import time

from openroad import Design, Tech

from check_common import REGIONS, numbers, read_settings, run_check, script_arguments, verdict

SUPPLY = 1.2
TAP_LAYER = "TopMetal2"
RAILS = (("VDD", SUPPLY), ("VSS", 0.0))
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


# TOOL COMMANDS

def tcl(design, command, warnings=None):
    # evalTclString hands a Tcl error back as an ordinary result, so every
    # command runs under catch and its log is searched for errors.
    design.evalTclString("utl::teeStringBegin")
    status = design.evalTclString(f"catch {{{command}}} ::ir_message")
    log = design.evalTclString("utl::teeStringEnd")
    name = command.split()[0]
    if status != "0":
        raise RuntimeError(f"{name} failed: {design.evalTclString('set ::ir_message')}")
    for line in log.splitlines():
        if line.startswith("[ERROR") or (warnings and line.startswith(f"[WARNING {warnings}")):
            raise RuntimeError(f"{name}: {line}")
    return log


# SETTINGS

def corner_libraries(config, settings, corner):
    # Ask make for the corner's Liberty list, so that it matches the flow's
    # read_liberty step, platform additions included.
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", settings["PLATFORM"])
    variable = f"{corner.upper()}_LIB_FILES"
    query = f"print-libraries:\n\t@echo $({variable})\n"
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", config, "-f", os.path.join(platform, "config.mk"),
         "-f", "-", f"PLATFORM_DIR={platform}", "print-libraries"],
        input=query, capture_output=True, text=True)
    libraries = result.stdout.split()
    if result.returncode != 0 or not libraries:
        raise RuntimeError(f"make gives no {variable}: {result.stderr.strip()}")
    for library in libraries:
        if not os.path.isfile(library):
            raise OSError(f"no Liberty file {library}")
    return libraries


def span(settings, name):
    values = numbers(settings, name)
    if len(values) != 2 or values[0] >= values[1]:
        raise ValueError(f"{name} is not a span: {settings[name]}")
    return values


# SOURCES

def tap_boxes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise RuntimeError(f"the database has no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == TAP_LAYER:
                    boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


def write_sources(path, boxes, voltage):
    # psm takes square sources (x, y, side, voltage in um and V). Each tap is
    # tiled with squares as wide as the tap, so that no square reaches past it.
    with open(path, "w") as sources:
        for x0, y0, x1, y1 in boxes:
            side = min(x1 - x0, y1 - y0)
            count = math.ceil(max(x1 - x0, y1 - y0) / side - 1e-9)
            for index in range(count):
                fraction = 0.5 if count == 1 else index / (count - 1)
                if x1 - x0 >= y1 - y0:
                    x, y = x0 + side / 2 + fraction * (x1 - x0 - side), (y0 + y1) / 2
                else:
                    x, y = (x0 + x1) / 2, y0 + side / 2 + fraction * (y1 - y0 - side)
                sources.write(f"{x:.3f},{y:.3f},{side:.3f},{voltage}\n")


# VOLTAGE MAP

def read_drops(path, source_voltage):
    """Return (y in um, drop in V) for every node of the voltage file."""
    if not os.path.isfile(path):
        raise OSError(f"psm wrote no voltage file {path}")
    nodes = []
    with open(path) as voltages:
        header = voltages.readline().strip()
        if header != VOLTAGE_HEADER:
            raise ValueError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(voltages, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                y, voltage = float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}") from None
            nodes.append((y, abs(source_voltage - voltage)))
    if not nodes:
        raise ValueError(f"{path} holds no nodes")
    return nodes


def report_value(log, label):
    match = re.search(rf"^{label}\s*:\s*(\S+)", log, re.MULTILINE)
    if match is None:
        raise RuntimeError(f"the psm report gives no {label.lower()}")
    return float(match.group(1))


# MAIN

def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", default="build/flow/constraints/westerly_trs.sdc")
    parser.add_argument("--power-mw", type=float, required=True, help="full-rate workload power")
    parser.add_argument("--power-margin", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=2.0, help="worst drop per rail in % of 1.2 V")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--work", default="build/owncheck/ir_regions")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args(script_arguments())
    if arguments.power_mw <= 0:
        raise ValueError(f"power {arguments.power_mw} mW is not positive")
    for path in (arguments.config, arguments.database, arguments.spef, arguments.sdc):
        if not os.path.isfile(path):
            raise OSError(f"no file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    settings = read_settings(arguments.config)
    spans = {region: span(settings, f"REGION_{region}") for region in REGIONS}
    if arguments.corner not in settings.get("CORNERS", "").split():
        raise ValueError(f"corner {arguments.corner} is not in CORNERS of {arguments.config}")
    libraries = corner_libraries(arguments.config, settings, arguments.corner)

    # Design(Tech()) crashes in evalTclString, so the Tech stays referenced.
    tech = Tech()
    design = Design(tech)
    tcl(design, f"set_thread_count {arguments.threads}")

    # LOAD
    for library in libraries:
        tcl(design, f"read_liberty {library}")
    tcl(design, f"read_db {arguments.database}")
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{arguments.database} holds no block")

    # The SDC holds test_mode and scan_en low when MODE is func.
    os.environ["MODE"] = "func"
    tcl(design, f"read_sdc {arguments.sdc}", warnings="STA")
    tcl(design, f"read_spef {arguments.spef}", warnings="STA")

    # Taps
    taps = {}
    for net_name, _ in RAILS:
        taps[net_name] = tap_boxes(block, net_name)
        if not taps[net_name]:
            raise RuntimeError(f"{net_name} has no {TAP_LAYER} pin to feed the grid from")

    # POWER
    # Vectorless: inputs toggle 0.2 times a cycle at 50% duty, clocks come
    # from the SDC, and STA propagates the rest. The activity only spreads the
    # current over the block, since the total is scaled to the workload below.
    tcl(design, "set_power_activity -input -activity 0.2 -duty 0.5")
    power = re.search(r"^Total(\s+\S+){3}\s+(\S+)", tcl(design, "report_power"), re.MULTILINE)
    if power is None or float(power.group(2)) <= 0:
        raise RuntimeError("report_power gives no total power")
    computed_mw = float(power.group(2)) * 1e3
    target_mw = arguments.power_margin * arguments.power_mw
    scale = target_mw / computed_mw

    # GRID
    # psm converts the power of a ground net with the supply net's voltage,
    # so both voltages are set before either net is solved.
    for net_name, voltage in RAILS:
        tcl(design, f"set_pdnsim_net_voltage -net {net_name} -voltage {voltage}")
    drops = {}
    for net_name, voltage in RAILS:
        sources = os.path.join(arguments.work, f"{net_name}.vsrc")
        voltages = os.path.join(arguments.work, f"{net_name}_voltage.csv")
        errors = os.path.join(arguments.work, f"{net_name}_errors.rpt")
        for stale in (voltages, errors):
            if os.path.exists(stale):
                os.remove(stale)
        write_sources(sources, taps[net_name], voltage)
        log = tcl(design, f"analyze_power_grid -net {net_name} -vsrc {sources}"
                          f" -voltage_file {voltages} -error_file {errors}", warnings="PSM")
        if os.path.exists(errors) and os.path.getsize(errors) > 0:
            raise RuntimeError(f"psm reports grid errors on {net_name}, see {errors}")
        solved_mw = report_value(log, "Total power") * 1e3
        if abs(solved_mw - computed_mw) > 0.01 * computed_mw:
            raise RuntimeError(f"psm solved {net_name} at {solved_mw:.1f} mW, STA gives {computed_mw:.1f} mW")
        drops[net_name] = read_drops(voltages, voltage)

    # REGIONS
    # The overall row takes every node, those between the regions too.
    core_y = block.getCoreArea().yMin() / block.getDbUnitsPerMicron()
    rows = []
    for region in REGIONS:
        y0, y1 = spans[region]
        worst = {}
        for net_name, _ in RAILS:
            inside = [drop for y, drop in drops[net_name] if y0 <= y - core_y <= y1]
            worst[net_name] = max(inside) if inside else None
        rows.append((region.lower().replace("_", " "), worst))
    rows.append(("overall", {net_name: max(drop for _, drop in drops[net_name]) for net_name, _ in RAILS}))

    # REPORT
    print(f"taps on {TAP_LAYER}: " + ", ".join(f"{net_name} {len(taps[net_name])}" for net_name, _ in RAILS))
    print(f"power {computed_mw:.1f} mW at the vectorless activity ({arguments.corner} corner),"
          f" scaled to {arguments.power_margin:g} x {arguments.power_mw:g} = {target_mw:.1f} mW"
          f" (factor {scale:.4f})")
    print(f"{'region':<14}{'VDD (mV)':>10}{'VDD (%)':>9}{'VSS (mV)':>10}{'VSS (%)':>9}")
    misses = []
    for name, worst in rows:
        cells = []
        for net_name, _ in RAILS:
            if worst[net_name] is None:
                cells.append(f"{'-':>10}{'-':>9}")
                misses.append(f"{name} holds no {net_name} node")
                continue
            millivolts = worst[net_name] * scale * 1e3
            percent = 100 * millivolts / (SUPPLY * 1e3)
            cells.append(f"{millivolts:>10.2f}{percent:>9.3f}")
            if percent > arguments.limit:
                misses.append(f"{net_name} drop in {name} {millivolts:.2f} mV ({percent:.3f}%)"
                              f" over {arguments.limit:g}%")
        print(f"{name:<14}" + "".join(cells))
    print(f"run time {time.time() - started:.0f} s")

    return verdict("ir_regions", misses)


if __name__ == "__main__":
    run_check("ir_regions", main)
