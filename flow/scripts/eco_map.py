import argparse
import collections
import fnmatch
import json
import math
import os
import random
import re
import subprocess
import sys

import odb

SPARE = re.compile(r"spare_\d+_")
SPARE_GATES = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_inv_1", "sg13g2_buf_1")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
HELD_LOW = ("scan_en", "test_mode")
WIDTH = 4096
MASK = (1 << WIDTH) - 1


# LIBERTY

def liberty_blocks(text):
    """Yield (name, start, end) of every cell group."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, start, end in liberty_blocks(text):
            body = text[start:end]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\bv\['([01])'\]", r"\1", expression)
    if expression.strip() == "1":
        expression = "-1"
    return eval(f"lambda v: ({expression}) & {MASK}")


def verilog_function(function, inputs):
    if function.strip() in ("0", "1"):
        return f"1'b{function.strip()}"
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: inputs[m.group(1)], expression)


def spare_liberty(path, keep, out):
    text = open(path).read()
    blocks = list(liberty_blocks(text))
    with open(out, "w") as handle:
        handle.write(text[:blocks[0][1]])
        for name, start, end in blocks:
            if name in keep:
                handle.write(text[start:end] + "\n")
        handle.write("}\n")


# NETLISTS
# Both netlists reduce to: cells (name, master, {pin: net}), and for each net
# its driver. Names are compared with '.' for the hierarchy separator and the
# synthesis suffix of a register dropped.

def register_key(name):
    return name.replace("\\", "").replace("/", ".").split("$")[0]


class Netlist:
    def __init__(self):
        self.cells = {}            # name -> (master, {pin: net})
        self.driver = {}           # net -> (cell or None, pin or port)
        self.outputs = {}          # port -> net

    def add(self, name, master, pins, outputs):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if net is not None and pin in outputs:
                self.driver[net] = (name, pin)


def frozen_netlist(block, library):
    netlist = Netlist()
    for inst in block.getInsts():
        pins = {}
        outputs = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
                pins[iterm.getMTerm().getName()] = net.getName()
                if iterm.getMTerm().getIoType() == "OUTPUT":
                    outputs.add(iterm.getMTerm().getName())
        netlist.add(inst.getName(), inst.getMaster().getName(), pins, outputs)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getIoType() == "INPUT":
            netlist.driver[net.getName()] = (None, bterm.getName())
        elif bterm.getIoType() == "OUTPUT":
            netlist.outputs[bterm.getName()] = net.getName()
    return netlist


def synthesized_netlist(path, top, liberty_paths, work):
    flat = os.path.join(work, "synth_flat.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty_paths)
    script += f"read_verilog {path}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten; opt_clean -purge; write_json {flat}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    module = json.load(open(flat))["modules"][top]
    names = {}
    for name, entry in module["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in names or not name.startswith("$")):
                names.setdefault(bit, []).append(name if len(entry["bits"]) == 1 else
                                                 f"{name}[{entry['bits'].index(bit) + entry.get('offset', 0)}]")
    bit_name = {bit: sorted(choices, key=lambda n: (n.startswith("$"), len(n)))[0] for bit, choices in names.items()}
    netlist = Netlist()
    for name, cell in module["cells"].items():
        pins = {}
        outputs = set()
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                pins[label] = bit_name[bit] if isinstance(bit, int) else ("<1>" if bit == "1" else "<0>")
                if cell.get("port_directions", {}).get(pin) == "output":
                    outputs.add(label)
        netlist.add(name, cell["type"], pins, outputs)
    for port, entry in module["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            net = bit_name.get(bit) if isinstance(bit, int) else None
            label = port if len(entry["bits"]) == 1 else f"{port}[{index}]"
            if entry["direction"] == "input" and net is not None:
                netlist.driver[net] = (None, label)
            elif entry["direction"] == "output":
                netlist.outputs[label] = net if net is not None else {"0": "<0>", "1": "<1>"}[bit]
    return netlist


# SIGNATURES

class Simulator:
    """Random-pattern values of every net, with registers, macro outputs and
    input ports as free variables shared by name between both netlists."""

    def __init__(self, netlist, library, leaves):
        self.netlist = netlist
        self.library = library
        self.leaves = leaves
        self.functions = {}
        self.values = {"<0>": 0, "<1>": MASK}

    def leaf_value(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(WIDTH)
        return self.leaves[key]

    def support(self, net):
        """Leaf names that a net depends on, by structure."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.netlist.driver.get(current)
            if source is None:
                continue
            cell, pin = source
            if cell is None:
                if pin not in HELD_LOW:
                    found.add(("port", pin))
                continue
            master, pins = self.netlist.cells[cell]
            if self.is_leaf(cell):
                found.add((register_key(cell), pin.removesuffix("_N")))
                continue
            stack.extend(pins[name] for name, (direction, _) in self.library[master][1].items()
                         if direction == "input" and pins.get(name))
        return frozenset(found)

    def is_leaf(self, cell):
        master = self.netlist.cells[cell][0]
        return master not in self.library or self.library[master][0]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell, pin = source
            if cell is None:
                self.values[current] = 0 if pin in HELD_LOW else self.leaf_value(("port", pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if self.is_leaf(cell):
                key = register_key(cell)
                if pin.endswith("_N"):
                    self.values[current] = ~self.leaf_value((key, pin[:-2])) & MASK
                else:
                    self.values[current] = self.leaf_value((key, pin))
                stack.pop()
                continue
            inputs = [pins.get(name) for name, (direction, _) in self.library[master][1].items()
                      if direction == "input"]
            missing = [name for name in inputs if name is not None and name not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.library[master][1][pin][1]
            if function not in self.functions:
                self.functions[function] = python_function(function)
            variables = {name: self.values.get(pins.get(name), 0)
                         for name, (direction, _) in self.library[master][1].items() if direction == "input"}
            self.values[current] = self.functions[function](variables)
            stack.pop()
        return self.values[net]


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="westerly_trs")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args([word for word in sys.argv[1:] if word != "--"])
    random.seed(arguments.seed)
    os.makedirs(arguments.work, exist_ok=True)
    library = read_liberty([arguments.liberty])

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.frozen)
    block = db.getChip().getBlock()
    old = frozen_netlist(block, library)
    new = synthesized_netlist(arguments.netlist, arguments.top,
                              [arguments.liberty] + arguments.macro_liberty, arguments.work)
    leaves = {}
    old_sim = Simulator(old, library, leaves)
    new_sim = Simulator(new, library, leaves)

    # Registers of both netlists by name
    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.cells.items():
            if master in library and library[master][0] and "D" in pins and not SPARE.match(name):
                found.setdefault(register_key(name), name)
        return found

    old_registers = registers(old)
    new_registers = registers(new)

    # Changed registers and outputs
    # Scan and test ports are held low, so a frozen scan flop is compared by
    # its functional D.
    targets = []
    for key, name in sorted(new_registers.items()):
        net = new.cells[name][1]["D"]
        if key not in old_registers:
            targets.append(("new", key, name, net))
            continue
        old_net = old.cells[old_registers[key]][1].get("D")
        if old_net is None or new_sim.value(net) != old_sim.value(old_net) \
                or new_sim.support(net) != old_sim.support(old_net):
            targets.append(("changed", key, name, net))
    for port, net in sorted(new.outputs.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted_ports):
            continue
        if port in old.outputs and new_sim.value(net) != old_sim.value(old.outputs[port]):
            targets.append(("output", port, None, net))
    for kind, key, _, _ in targets:
        print(f"eco_map: {kind} {key}")

    # A frozen register that the new netlist lacks means that the netlist was
    # not synthesized from the frozen RTL with the patch, and no spare patch can
    # remove a register.
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise RuntimeError(f"{len(removed)} frozen registers are not in the new netlist: {' '.join(removed[:8])}")

    # Every output port of this block leaves a register or an output buffer,
    # so a changed output means a changed register and is not patched here.
    outputs = [key for kind, key, _, _ in targets if kind == "output"]
    if outputs:
        raise RuntimeError(f"output ports change without a register: {' '.join(outputs[:8])}")

    # Frozen nets by signature
    # Spare outputs and tie nets are never taken as cut points.
    # A match also needs the same support, since rare decodes can share a
    # random-pattern value.
    by_signature = collections.defaultdict(list)
    for net in sorted(old.driver, key=lambda n: (n.startswith("net"), len(n), n)):
        cell, pin = old.driver[net]
        if cell is not None and (SPARE.match(cell) or old.cells[cell][0].startswith("sg13g2_tie")):
            continue
        value = old_sim.value(net)
        if value in (0, MASK):
            continue
        by_signature[value].append(net)

    def frozen_match(value, net):
        for candidate in by_signature.get(value, []):
            if old_sim.support(candidate) == new_sim.support(net):
                return candidate
        return None

    # Patch cones
    # Each cone is walked back from its target and cut at the first net whose
    # value matches a frozen net, or its complement.
    new_flops = {key: name for kind, key, name, _ in targets if kind == "new"}
    new_flop_q = {}
    for key, name in new_flops.items():
        for pin, net in new.cells[name][1].items():
            if pin in ("Q", "Q_N"):
                new_flop_q[net] = (key, pin)
    changed_nets = {target for kind, _, _, target in targets if kind == "changed"}
    cuts = {}
    patch_cells = []
    seen = set()
    for _, _, _, target in targets:
        stack = [target]
        while stack:
            net = stack.pop()
            if net in seen or net in ("<0>", "<1>"):
                continue
            seen.add(net)
            if net in new_flop_q:
                continue
            value = new_sim.value(net)
            if net not in changed_nets:
                match = frozen_match(value, net)
                if match is not None:
                    cuts[net] = (match, False)
                    continue
                match = frozen_match(~value & MASK, net)
                if match is not None:
                    cuts[net] = (match, True)
                    continue
            source = new.driver.get(net)
            if source is None or source[0] is None:
                raise RuntimeError(f"cone reaches {net} with no frozen match")
            cell = source[0]
            if new_sim.is_leaf(cell):
                raise RuntimeError(f"cone reaches register {cell} with no frozen match")
            patch_cells.append(cell)
            master, pins = new.cells[cell]
            stack.extend(pins[name] for name, (direction, _) in library[master][1].items()
                         if direction == "input" and pins.get(name))
    print(f"eco_map: {len(patch_cells)} synthesized cells in the patch, {len(cuts)} cut nets")

    # Patch as generic logic
    # Patch inputs are frozen nets (c*) and the new flops' outputs (q*).
    identifiers = {}

    def identifier(net):
        if net == "<0>":
            return "1'b0"
        if net == "<1>":
            return "1'b1"
        return identifiers.setdefault(net, f"n{len(identifiers)}")

    input_source = {}
    body = []
    for net, (frozen_name, inverted) in sorted(cuts.items()):
        port = f"c{len(input_source)}"
        input_source[port] = ("frozen", frozen_name)
        body.append(f"  assign {identifier(net)} = {'~' if inverted else ''}{port};")
    for net, (key, pin) in sorted(new_flop_q.items()):
        port = f"q{len(input_source)}"
        input_source[port] = ("flop", key)
        body.append(f"  assign {identifier(net)} = {'~' if pin == 'Q_N' else ''}{port};")
    output_target = {}
    for kind, key, _, target in targets:
        port = f"t{len(output_target)}"
        output_target[port] = (kind, key)
        body.append(f"  assign {port} = {identifier(target)};")
    for cell in patch_cells:
        master, pins = new.cells[cell]
        names = {name: identifier(pins.get(name, "<0>")) for name in library[master][1]}
        for pin, (direction, function) in library[master][1].items():
            if direction == "output" and pins.get(pin):
                body.append(f"  assign {identifier(pins[pin])} = {verilog_function(function, names)};")
    ports = list(input_source) + list(output_target)
    lines = [f"module eco_patch ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in input_source]
    lines += [f"  output {port};" for port in output_target]
    lines += [f"  wire {name};" for name in identifiers.values()]
    lines += body + ["endmodule"]
    patch_path = os.path.join(arguments.work, "eco_patch.v")
    open(patch_path, "w").write("\n".join(lines) + "\n")

    # Mapping onto the spare kinds
    spare_lib = os.path.join(arguments.work, "spare_cells.lib")
    spare_liberty(arguments.liberty, SPARE_GATES, spare_lib)
    mapped_path = os.path.join(arguments.work, "eco_patch_mapped.json")
    subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "eco_patch_yosys.log"), "-p",
                    f"read_verilog {patch_path}; synth -flatten -top eco_patch; "
                    f"abc -liberty {spare_lib}; opt_clean -purge; stat -liberty {spare_lib}; "
                    f"write_json {mapped_path}"], check=True)
    module = json.load(open(mapped_path))["modules"]["eco_patch"]
    port_of_bit = collections.defaultdict(list)
    for port, entry in module["ports"].items():
        port_of_bit[entry["bits"][0]].append(port)

    # Frozen nets for the patch's ports
    dbu = block.getDbUnitsPerMicron()

    def center(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    free = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not SPARE.match(inst.getName()) or master not in SPARE_GATES + (SPARE_FLOP,):
            continue
        if master == SPARE_FLOP:
            source = inst.findITerm("D").getNet()
            driver = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()] if source else []
            if driver and driver[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                free[master].append(inst)
        else:
            output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
            net = output.getNet()
            if net is None or not any(iterm.isInputSignal() for iterm in net.getITerms()):
                free[master].append(inst)

    def net_place(name):
        net = block.findNet(name)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return [center(iterm.getInst())]
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            return [((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)]
        raise RuntimeError(f"frozen net {name} has no driver")

    # Placement graph of the patch: its gates and new flops move, the frozen
    # cut nets and target registers stay.
    gates = {}
    for name, cell in module["cells"].items():
        gates[name] = (cell["type"], {pin: bits[0] for pin, bits in cell["connections"].items()})
    fixed = collections.defaultdict(list)        # mapped bit -> frozen points
    frozen_net_of = {}                           # mapped bit -> frozen net name
    flop_bit = {}
    target_bit = {}
    for bit, ports in port_of_bit.items():
        for port in ports:
            if port in input_source and input_source[port][0] == "frozen":
                frozen_net_of[bit] = input_source[port][1]
                fixed[bit] = net_place(input_source[port][1])
            elif port in input_source:
                flop_bit[input_source[port][1]] = bit
    for bit, ports in port_of_bit.items():
        for port in ports:
            if port not in output_target:
                continue
            kind, key = output_target[port]
            if not isinstance(bit, int):
                raise RuntimeError(f"the mapped patch drives {key} with a constant")
            target_bit[key] = (kind, bit)
            if kind == "changed":
                fixed[bit].append(center(block.findInst(old_registers[key])))

    position = {}
    movable = list(gates) + [f"flop:{key}" for key in new_flops]

    def pins_of(node):
        if node.startswith("flop:"):
            key = node[5:]
            return [flop_bit[key], target_bit[key][1]] if key in flop_bit else [target_bit[key][1]]
        return list(gates[node][1].values())

    members = collections.defaultdict(list)
    for node in movable:
        for bit in pins_of(node):
            members[bit].append(node)
    everything = [point for points in fixed.values() for point in points]
    start = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    for node in movable:
        position[node] = start

    def relax(rounds):
        for _ in range(rounds):
            for node in movable:
                if node in placed:
                    continue
                points = []
                for bit in pins_of(node):
                    points += fixed.get(bit, [])
                    points += [position[other] for other in members[bit] if other != node]
                if points:
                    position[node] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def nearest(master, node):
        choices = free[master]
        if not choices:
            raise RuntimeError(f"no free spare {master}")
        x, y = position[node]
        best = min(choices, key=lambda inst: math.hypot(center(inst)[0] - x, center(inst)[1] - y))
        choices.remove(best)
        placed[node] = best
        position[node] = center(best)
        return best

    placed = {}
    relax(200)
    for key in new_flops:
        nearest(SPARE_FLOP, f"flop:{key}")
    relax(200)
    for node in sorted(gates, key=lambda n: -len([b for b in pins_of(n) if b in fixed])):
        nearest(gates[node][0], node)
        relax(20)

    # Change list
    # One line for each pin to connect: instance, pin, net. A net that the
    # frozen database lacks is created.
    net_names = dict(frozen_net_of)
    for key, name in new_flops.items():
        flop = placed[f"flop:{key}"]
        if key in flop_bit:
            net_names[flop_bit[key]] = flop.findITerm("Q").getNet().getName()
    count = 0
    for bit in sorted({bit for node in gates for bit in gates[node][1].values() if isinstance(bit, int)}):
        if bit not in net_names:
            net_names[bit] = f"eco_net_{count}"
            count += 1
    changes = []
    for node, (master, pins) in sorted(gates.items(), key=lambda item: placed[item[0]].getName()):
        inst = placed[node]
        for pin, bit in sorted(pins.items()):
            if bit in ("0", "1"):
                raise RuntimeError(f"the mapped patch ties {inst.getName()}/{pin} to a constant")
            changes.append((inst.getName(), pin, net_names[bit]))
        used = set(pins)
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.isInputSignal() and name not in used:
                raise RuntimeError(f"{inst.getName()}/{name} is left tied by the mapped patch")
    for key in new_flops:
        changes.append((placed[f"flop:{key}"].getName(), "D", net_names[target_bit[key][1]]))
    for key, (kind, bit) in target_bit.items():
        if kind == "changed":
            changes.append((old_registers[key], "D", net_names[bit]))
    with open(arguments.changes, "w") as handle:
        for change in changes:
            handle.write(" ".join(change) + "\n")
    for node, inst in sorted(placed.items(), key=lambda item: item[1].getName()):
        x, y = center(inst)
        print(f"eco_map: {inst.getName()} ({inst.getMaster().getName()}) at {x:.1f} {y:.1f} for {node}")
    print(f"eco_map: {len(placed)} spare cells, {len(changes)} pin connections in {arguments.changes}")


if __name__ == "__main__":
    main()
