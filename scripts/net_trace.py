import re

import odb

from check_common import SCAN_FLOP

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


# SOURCES

def driver(net):
    """The input port or output pin that drives a net."""
    # Ports first, so that a clock or reset net with thousands of loads is
    # not scanned once for every flop on it.
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_back(net, clock=False):
    """Follow a net back through buffers (and, for a clock, inverters and clock
    gates) and return the net that a real source drives, with its inversions."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return net, inversions
        inst = source.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master):
            pin = "A"
        elif clock and INVERTER.match(master):
            pin = "A"
            inversions += 1
        elif clock and CLOCK_GATE.match(master):
            pin = "CLK"
        else:
            return net, inversions
        net = inst.findITerm(pin).getNet()
    return None, inversions


def port_of(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


# SCAN CHAINS

def scan_successors(net, depth=0):
    """Scan flops whose SCD the net reaches through buffers, and scan_out ports."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif BUFFER.match(master) and depth < 32:
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found.extend(scan_successors(output.getNet(), depth + 1))
    found.extend(bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out["))
    return found


def walk_chain(net, seen):
    """Follow a chain from its scan_in net and return its flops in order, how it
    ends and where. The end is the scan_out port reached, 'fork' or 'stop' at a
    net with several or no successors, 'loop' at a flop met before (here or in
    seen), or 'open' at a flop whose Q is unconnected."""
    flops = []
    names = set()
    while net is not None:
        successors = scan_successors(net)
        if len(successors) != 1:
            return flops, "fork" if successors else "stop", net
        step = successors[0]
        if isinstance(step, odb.dbBTerm):
            return flops, step.getName(), step
        if step.getName() in seen or step.getName() in names:
            return flops, "loop", step
        flops.append(step)
        names.add(step.getName())
        net = step.findITerm("Q").getNet()
    return flops, "open", None
