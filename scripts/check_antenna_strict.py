#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

RULE_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The strict reading is made from the kit's deck by three edits: the has_diode
# flag is held at 0, so the no-diode limit (Ant.b) always applies, and each
# layer's ratio counts only where no diode is joined by the layers up to it.
# Each edit is applied once per line, as sed's s command, and must change
# exactly one line, since a deck that the edits no longer fit would run the
# lenient reading without a word.
STRICT_EDITS = (
    ("diode flag", r"area\(d\) > 0.16 \? 1 : 0", lambda match: "0"),
    ("diode input", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("layer ratio", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
)
SCRIPT_DIR = r"^ *script_dir = .*"


class CheckError(Exception):
    pass


# STRICT DECK

def edit_lines(lines, pattern, replace):
    expression = re.compile(pattern)
    changed = 0
    result = []
    for line in lines:
        body = line.rstrip("\n")
        if expression.search(body):
            changed += 1
        result.append(expression.sub(replace, body, count=1) + line[len(body):])
    return result, changed


def strict_deck(text, rule_decks):
    lines = text.splitlines(keepends=True)
    for name, pattern, replace in STRICT_EDITS:
        lines, changed = edit_lines(lines, pattern, replace)
        if changed != 1:
            raise CheckError(f"edit '{name}' ({pattern}) matched {changed} lines of the deck, not 1, "
                             "so the strict reading cannot be made from it")

    # The deck finds its limits (JSON) beside itself, and it runs from the work folder.
    lines, changed = edit_lines(lines, SCRIPT_DIR, lambda match: f"script_dir = '{rule_decks}'")
    if changed != 1:
        raise CheckError(f"edit 'script_dir' ({SCRIPT_DIR}) matched {changed} lines of the deck, not 1")
    return "".join(lines)


def last_message(deck):
    messages = re.findall(r"""logger\.info\((?:'([^']*)'|"([^"]*)")\)""", deck)
    if not messages:
        raise CheckError("the deck logs no message to mark its end")
    single, double = messages[-1]
    return single or double


def ratio_tags(deck):
    # Ant.b_Metal2 is judged on the deck's sum_m1_m2, Ant.d_Via1 on sum_v1.
    return dict(re.findall(r"""(?:met|via)_name:\s*'(\w+)',\s*ratio:\s*["'](\w+)["']""", deck))


# KLAYOUT RUN

def run_klayout(deck_path, gds, top, report, log, threads, timeout):
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CheckError("klayout is not on PATH")
    command = [klayout, "-b", "-r", deck_path,
               "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}",
               "-rd", f"threads={threads}", "-rd", "run_mode=deep"]

    start = time.monotonic()
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"klayout ran past the time-out of {timeout} s (log {log})")
    seconds = time.monotonic() - start
    if code != 0:
        raise CheckError(f"klayout exited with {code} after {seconds:.1f} s (log {log})")
    return seconds


def check_log(log, message):
    with open(log, errors="replace") as log_file:
        for line in log_file:
            if line.rstrip().endswith(": " + message):
                return
    raise CheckError(f"the log has no '{message}', the deck's last step (log {log})")


# REPORT

def category_name(path):
    quoted = re.findall(r"'([^']*)'", path)
    return ".".join(quoted) if quoted else path.strip()


def read_categories(parent, prefix, descriptions):
    if parent is None:
        return
    for category in parent.findall("category"):
        name = prefix + (category.findtext("name") or "")
        descriptions[name] = category.findtext("description") or ""
        read_categories(category.find("categories"), name + ".", descriptions)


def read_cells(root):
    # A cell other than the top is listed with one of its placements.
    cells = {}
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name") or ""
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        reference = cell.find("references/ref")
        if reference is not None:
            cells[key] = (reference.findtext("parent") or "", reference.findtext("trans") or "")
    return cells


def read_item(item):
    geometry = None
    values = {}
    for value in item.iterfind("values/value"):
        text = (value.text or "").strip()
        tagged = re.match(r"\[#([^\]]+)\]\s*\w+:\s*(.*)$", text)
        if tagged:
            values[tagged.group(1)] = tagged.group(2)
        elif geometry is None:
            geometry = text
    return {
        "category": category_name(item.findtext("category") or ""),
        "cell": item.findtext("cell") or "",
        "geometry": geometry,
        "values": values,
    }


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"klayout wrote no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise CheckError(f"{path} is not a report database with categories and items")

    descriptions = {}
    read_categories(root.find("categories"), "", descriptions)
    items = [read_item(item) for item in root.iterfind("items/item")]
    return {
        "top": root.findtext("top-cell") or "",
        "descriptions": descriptions,
        "cells": read_cells(root),
        "items": items,
    }


# MARKERS

def transform(point, trans):
    match = re.match(r"([rm])([-\d.]+)\s+\*([-\d.eE+]+)\s+([-\d.eE+]+),([-\d.eE+]+)$", trans.strip())
    if match is None:
        raise ValueError(f"cannot read the placement '{trans}'")
    kind, angle, scale, dx, dy = match.groups()
    x, y = point[0] * float(scale), point[1] * float(scale)
    turn = math.radians(float(angle))
    if kind == "m":
        y = -y
        turn *= 2
    return (x * math.cos(turn) - y * math.sin(turn) + float(dx),
            x * math.sin(turn) + y * math.cos(turn) + float(dy))


def marker_centre(item, cells, top):
    pairs = re.findall(r"(-?[\d.]+(?:[eE][-+]?\d+)?),(-?[\d.]+(?:[eE][-+]?\d+)?)", item["geometry"] or "")
    if not pairs:
        return None, ""
    xs = [float(x) for x, _ in pairs]
    ys = [float(y) for _, y in pairs]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    cell = item["cell"]
    if cell in ("", top):
        return centre, ""
    local = centre
    seen = set()
    while cell != top:
        if cell not in cells or cell in seen:
            return local, f" in the coordinates of cell {item['cell']}"
        seen.add(cell)
        cell, trans = cells[cell]
        try:
            centre = transform(centre, trans)
        except ValueError:
            return local, f" in the coordinates of cell {item['cell']}"
    return centre, f" (cell {item['cell']} at its first placement)"


def item_ratio(item, tags, descriptions):
    category = item["category"]
    rule = category.split("_", 1)
    tag = tags.get(rule[1]) if len(rule) == 2 else "ratio"
    text = item["values"].get(tag) if tag else None
    if text is None:
        return "no ratio in the report"
    try:
        ratio = float(text)
    except ValueError:
        return f"ratio '{text}'"

    limit = item["values"].get("max_ratio")
    if limit is None:
        found = re.search(r"[=:]\s*([\d.]*\d)\.?\s*$", descriptions.get(category, ""))
        limit = found.group(1) if found else None
    if limit is None:
        return f"ratio {ratio:.1f}"
    return f"ratio {ratio:.1f} (limit {float(limit):g})"


def summarize(report, tags):
    counts = collections.Counter()
    for item in report["items"]:
        centre, note = marker_centre(item, report["cells"], report["top"])
        place = f"({centre[0]:.3f}, {centre[1]:.3f}) um{note}" if centre else "an unreadable marker"
        print(f"{item['category']} at {place}, {item_ratio(item, tags, report['descriptions'])}")
        counts[item["category"]] += 1
    return counts


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Antenna check on a GDS with the strict reading of the kit's deck")
    parser.add_argument("gds")
    parser.add_argument("--top", default="westerly_trs")
    parser.add_argument("--work", required=True, help="folder for the strict deck, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=10800, help="seconds")
    parser.add_argument("--deck", help="antenna deck to edit (default: the kit's)")
    arguments = parser.parse_args()

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        rule_decks = os.path.join(pdk_root, RULE_DECKS)
        source = arguments.deck or os.path.join(rule_decks, "antenna.drc")
        try:
            with open(source) as deck_file:
                deck = strict_deck(deck_file.read(), rule_decks)
        except OSError as error:
            raise CheckError(f"cannot read the deck: {error}")
        gds = os.path.abspath(arguments.gds)
        if not os.path.isfile(gds):
            raise CheckError(f"no GDS at {gds}")

        os.makedirs(arguments.work, exist_ok=True)
        deck_path = os.path.abspath(os.path.join(arguments.work, "antenna_strict.drc"))
        report_path = os.path.abspath(os.path.join(arguments.work, "antenna_strict.lyrdb"))
        log_path = os.path.abspath(os.path.join(arguments.work, "klayout.log"))
        with open(deck_path, "w") as deck_file:
            deck_file.write(deck)
        if os.path.exists(report_path):
            os.remove(report_path)

        seconds = run_klayout(deck_path, gds, arguments.top, report_path, log_path,
                              arguments.threads, arguments.timeout)
        check_log(log_path, last_message(deck))
        report = read_report(report_path)
        if report["top"] != arguments.top:
            raise CheckError(f"the report is of cell '{report['top']}', not {arguments.top}")
    except CheckError as error:
        print(f"antenna strict: cannot judge {arguments.gds}: {error}")
        print("antenna strict: FAIL")
        return 1

    print(f"antenna strict: klayout ran {seconds:.1f} s on {arguments.threads} threads")
    counts = summarize(report, ratio_tags(deck))
    total = sum(counts.values())
    if total:
        listed = ", ".join(f"{category} {count}" for category, count in sorted(counts.items()))
        print(f"antenna strict: {total} items ({listed}) in {report_path}")
        print("antenna strict: FAIL")
        return 1
    print(f"antenna strict: no item in {len(report['descriptions'])} categories, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
