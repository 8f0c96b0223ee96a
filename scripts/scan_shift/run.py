import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))

from check_common import SCAN_FLOP, run_check, verdict

CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CLK_CHAINS = range(0, 7)
AXIL_CHAINS = range(7, 8)
INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)
PLAIN_STORAGE = re.compile(r"sg13g2_(df|dl[hl])\w+$")


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}")


def chain_length(pattern, observed, bound):
    """Smallest length at which the chain's output is its input delayed, or None."""
    for length in range(1, min(bound, len(pattern) - 128) + 1):
        if observed[length - 1:] == pattern[:len(pattern) - length + 1]:
            return length
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/owncheck/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spread", type=int, default=8)
    arguments = parser.parse_args()

    netlist = pathlib.Path(arguments.netlist).resolve()
    text = netlist.read_text()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    misses = []

    # CELLS OF THE NETLIST
    cells = collections.Counter(cell for cell, _ in INSTANCE.findall(text)
                                if cell.startswith(("sg13g2_", "RM_IHPSG13_")))
    scan_flops = sum(count for cell, count in cells.items() if SCAN_FLOP.match(cell))
    plain = sum(count for cell, count in cells.items() if PLAIN_STORAGE.match(cell))
    print(f"netlist {netlist.name}: {sum(cells.values())} cells, {scan_flops} scan flops, "
          f"{plain} flops or latches without scan")
    if scan_flops == 0:
        raise RuntimeError("the netlist has no scan flops")
    if plain:
        misses.append(f"{plain} flops or latches are outside scan")

    # MODELS
    flow_home = os.environ["FLOW_HOME"]
    pdk_root = os.environ["PDK_ROOT"]
    script = [f"read_liberty -ignore_miss_func {flow_home}/{CELL_LIBERTY}"]
    for cell in sorted(cells):
        if cell.startswith("RM_IHPSG13_"):
            script.append(f"read_liberty -lib {pdk_root}/{SRAM_LIBERTY}/{cell}_typ_1p20V_25C.lib")
    # The clock gates come from our own models instead.
    script += ["delete sg13g2_slgcp_1 sg13g2_lgcp_1", f"write_verilog -noattr {work}/cells.v",
               f"write_verilog -noattr -blackboxes {work}/macros.v"]
    run(["yosys", "-q", "-p", "; ".join(script)], work / "yosys.log")

    # BUILD
    binary = work / "obj" / "scan_shift_tb"
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"),
         "-CFLAGS", "-O1", "-o", "scan_shift_tb",
         str(HERE / "scan_shift_tb.sv"), str(HERE / "clock_gates.v"), str(work / "cells.v"),
         str(work / "macros.v"), str(netlist)],
        work / "verilator.log")

    # SIMULATION
    cycles = scan_flops + 256
    record = work / "record.txt"
    run([str(binary), f"+cycles={cycles}", f"+record={record}", f"+seed={arguments.seed}",
         f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"], work / "simulation.log")

    # CHAINS
    streams = collections.defaultdict(lambda: ([], []))
    for line in record.read_text().split("\n"):
        if line:
            phase, scan_in, scan_out = line.split()
            streams[phase][0].append(scan_in[::-1])
            streams[phase][1].append(scan_out[::-1])
    lengths = {}
    for phase, chains in (("clk", CLK_CHAINS), ("axil_clk", AXIL_CHAINS),
                          ("both", list(CLK_CHAINS) + list(AXIL_CHAINS))):
        inputs, outputs = streams[phase]
        if len(inputs) != cycles:
            raise RuntimeError(f"phase {phase} recorded {len(inputs)} of {cycles} cycles")
        for chain in chains:
            pattern = "".join(bits[chain] for bits in inputs)
            observed = "".join(bits[chain] for bits in outputs)
            length = chain_length(pattern, observed, scan_flops)
            print(f"phase {phase:8} chain {chain}: " + (f"{length} flops" if length else "pattern lost"))
            if length is None:
                misses.append(f"chain {chain} loses the pattern with {phase} shifting")
            elif lengths.setdefault(chain, length) != length:
                misses.append(f"chain {chain} is {lengths[chain]} flops long on its own clock, {length} with both")

    # LENGTHS
    if len(lengths) == len(CLK_CHAINS) + len(AXIL_CHAINS):
        total = sum(lengths.values())
        clk_lengths = [lengths[chain] for chain in CLK_CHAINS]
        print(f"chains hold {total} of {scan_flops} scan flops, clk chains {min(clk_lengths)} to {max(clk_lengths)}")
        if total != scan_flops:
            misses.append(f"the chains hold {total} flops, the netlist {scan_flops}")
        if max(clk_lengths) - min(clk_lengths) > arguments.spread:
            misses.append(f"clk chains differ by {max(clk_lengths) - min(clk_lengths)} flops, "
                          f"more than {arguments.spread}")

    return verdict("scan_shift", misses)


if __name__ == "__main__":
    run_check("scan_shift", main, subprocess.SubprocessError)
