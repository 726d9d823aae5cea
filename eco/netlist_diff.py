#!/usr/bin/env python3
"""Gate-level patch of one module, from release 1.0's synthesis to the patched one.

Both netlists are simulated on the same random values of the module's inputs and register
outputs. Walking back from each register input and module output of the new netlist, a net
whose values equal those of an old net is taken from the old logic, and only the cells above
such nets are added. Old cells that nothing reads any more are removed. The matches rest on
simulation, so the patched module is proved equal to the new one with Yosys's SAT solver,
registers cut out. A counterexample joins the simulation vectors and the match is made again.
"""
import argparse
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
MODULE = re.compile(r"^module\s+(\\\S+|\S+)\s*\(.*?^endmodule", re.S | re.M)
VECTORS = 1 << 14
WIDTH = VECTORS


def read_liberty(path):
    """Output pins of every cell, each with its function as a Python expression."""
    cells = defaultdict(dict)
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if found and cell and pin and found.group(1) == "output":
            cells[cell].setdefault(pin, None)
            continue
        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if found and cell and pin in cells[cell]:
            text = found.group(1)
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            cells[cell][pin] = text
    return cells


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_module(path, module):
    body = None
    for match in MODULE.finditer(Path(path).read_text()):
        name = clean(match.group(1))
        if name == module or name.startswith(module + "$"):
            body = match.group(0)
    if body is None:
        sys.exit(f"netlist diff: no module {module} in {path}")
    body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"netlist diff: assign statements in {module} of {path} are not handled")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                               body, re.M):
        for name in names.split(","):
            ports[clean(name)] = (direction, width)
    cells = {}
    for master, name, pins in CELL.findall(body):
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins)})
    return ports, cells


def port_bits(ports, direction):
    for port, (kind, width) in sorted(ports.items()):
        if kind != direction:
            continue
        if not width:
            yield port
            continue
        low, high = sorted(int(bit) for bit in width[1:-1].split(":"))
        for index in range(low, high + 1):
            yield f"{port}[{index}]"


class Netlist:
    def __init__(self, path, module, liberty):
        self.ports, self.cells = read_module(path, module)
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in liberty:
                sys.exit(f"netlist diff: {master} not in the Liberty file")
            for pin, net in pins.items():
                if pin in liberty[master]:
                    if net in self.driver:
                        sys.exit(f"netlist diff: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # registers and latches are the cells whose functions name an internal state
        self.registers = {name for name, (master, _) in self.cells.items()
                          if any(text is None or "IQ" in text for text in liberty[master].values())}
        self.values = {}

    def is_buffer(self, name):
        master = self.cells[name][0]
        return not name in self.registers and list(self.liberty[master].values()) == ["A"]

    def source(self, net):
        """The net with buffers taken out."""
        while net in self.driver and self.is_buffer(self.driver[net][0]):
            name, _ = self.driver[net]
            net = self.cells[name][1]["A"]
        return net

    def readers(self, net):
        """The cell pins that read a net, through buffers."""
        found = []
        for name, pin in self.loads.get(net, []):
            if self.is_buffer(name):
                found.extend(self.readers(self.cells[name][1][[out for out in self.cells[name][1]
                                                                if out in self.liberty[self.cells[name][0]]][0]]))
            else:
                found.append([name, pin])
        return found

    def leaf(self, net):
        net = self.source(net)
        if re.fullmatch(r"1'[bh][01]", net):
            return True
        return net not in self.driver or self.driver[net][0] in self.registers

    def value(self, net, leaves):
        net = self.source(net)
        if net in self.values:
            return self.values[net]
        mask = (1 << WIDTH) - 1
        if re.fullmatch(r"1'[bh][01]", net):
            result = mask if net[-1] == "1" else 0
        elif self.leaf(net):
            name = net if net not in self.driver else "/".join(self.driver[net])
            result = leaves.get(name)
            if result is None:
                sys.exit(f"netlist diff: {name} is a leaf of only one netlist")
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = {input_pin: self.value(input_net, leaves) for input_pin, input_net in pins.items()
                      if input_pin not in self.liberty[master]}
            result = eval(self.liberty[master][pin], {}, inputs) & mask
        self.values[net] = result
        return result


def random_leaves(names, seed, counterexamples):
    """Random values for each leaf, with some vectors biased towards ones or zeros so that
    wide ANDs and ORs (a saturation test, say) are exercised, and then the proof's
    counterexamples."""
    generator = random.Random(seed)
    values = {}
    blocks = [(0.5, VECTORS // 2), (0.95, VECTORS // 4), (0.05, VECTORS // 4)]
    for name in sorted(names):
        value = 0
        position = 0
        for probability, count in blocks:
            for _ in range(count):
                if generator.random() < probability:
                    value |= 1 << position
                position += 1
        for example in counterexamples:
            value |= example[name] << position
            position += 1
        values[name] = value
    return values


def difference(old, new, leaves, liberty, module):
    # old nets by their values, constants and single-vector coincidences aside
    by_value = {}
    mask = (1 << WIDTH) - 1
    for net in sorted(set(old.driver) | set(port_bits(old.ports, "input"))):
        net = old.source(net)
        value = old.value(net, leaves)
        if value not in (0, mask):
            by_value.setdefault(value, net)

    def old_reference(net):
        if re.fullmatch(r"1'[bh][01]", net):
            return {"const": int(net[-1])}
        if net not in old.driver:
            return {"port": net, "readers": old.readers(net)}
        name, pin = old.driver[net]
        return {"register" if name in old.registers else "cell": name, "pin": pin}

    added = {}
    used_old = set()

    def reference(net):
        """The old net equal to a new one, or the new cell that drives it, added with its inputs."""
        net = new.source(net)
        if re.fullmatch(r"1'[bh][01]", net):
            return {"const": int(net[-1])}
        if new.leaf(net):
            if net in new.driver:
                name, pin = new.driver[net]
                return {"register": name, "pin": pin}
            return old_reference(net)
        value = new.value(net, leaves)
        match = by_value.get(value)
        if match is not None:
            used_old.add(match)
            return old_reference(match)

        # the complement of an old net, through an inverter of its own
        match = by_value.get(value ^ mask)
        if match is not None:
            used_old.add(match)
            name = f"{net}_inverted"
            added[name] = {"name": name, "master": "sg13g2_inv_1",
                           "pins": {"A": old_reference(match), "Y": {"new": net}}}
            return {"new": net}
        name, pin = new.driver[net]
        if name not in added:
            master, pins = new.cells[name]
            added[name] = None
            connections = {}
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_pin in liberty[master]:
                    connections[cell_pin] = {"new": new.source(cell_net)}
                else:
                    connections[cell_pin] = reference(cell_net)
            added[name] = {"name": name, "master": master, "pins": connections}
        return {"new": net}

    # Register inputs and module outputs whose values changed. Where the old logic ended in a
    # cell, the net that this cell drove keeps its wiring and repair buffers and gets the new
    # driver. Otherwise the register's pin itself is moved.
    endpoints = []
    for name in sorted(new.registers):
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin not in liberty[master]:
                endpoints.append((name, pin, old.cells[name][1][pin], net))
    for bit in port_bits(new.ports, "output"):
        endpoints.append(("", bit, bit, bit))
    retargets = {}
    moved = []
    for name, pin, old_net, new_net in endpoints:
        if old.value(old_net, leaves) == new.value(new_net, leaves):
            continue
        source = reference(new_net)
        driver = old.driver.get(old.source(old_net))
        if driver and driver[0] not in old.registers:
            if retargets.setdefault(driver, source) == source:
                continue
        if not name:
            sys.exit(f"netlist diff: output {pin} cannot be given its new logic")
        moved.append({"register": name, "pin": pin, "source": source})
    retarget_list = [{"cell": cell, "pin": pin, "source": source}
                     for (cell, pin), source in sorted(retargets.items())]

    # old cells still read after the change
    live = set()
    stack = []
    retargeted = set(retargets)
    for name, pin, old_net, _ in endpoints:
        driver = old.driver.get(old.source(old_net))
        if driver in retargeted or any(item["register"] == name and item["pin"] == pin for item in moved):
            continue
        stack.append(old_net)
    stack.extend(used_old)
    for entry in added.values():
        for connection in entry["pins"].values():
            if "cell" in connection:
                stack.append(old.cells[connection["cell"]][1][connection["pin"]])
    while stack:
        net = old.source(stack.pop())
        if net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in live or name in old.registers:
            continue
        live.add(name)
        master, pins = old.cells[name]
        stack.extend(input_net for input_pin, input_net in pins.items() if input_pin not in liberty[master])
    removed = sorted(name for name in old.cells
                     if name not in old.registers and not old.is_buffer(name) and name not in live)

    change = {
        "module": module,
        "old_cells": sum(1 for n in old.cells if n not in old.registers and not old.is_buffer(n)),
        "new_cells": sum(1 for n in new.cells if n not in new.registers and not new.is_buffer(n)),
        "removed": removed,
        "add": list(added.values()),
        "retarget": retarget_list,
        "moved": moved,
    }
    return change


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="change list (JSON)")
    parser.add_argument("--patched", required=True,
                        help="the patched and the new module with registers cut out, for the proof")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    old = Netlist(args.old, args.module, liberty)
    new = Netlist(args.new, args.module, liberty)
    if old.ports != new.ports:
        sys.exit("netlist diff: the module's ports differ")
    if old.registers != new.registers:
        sys.exit("netlist diff: the registers differ, which this patch does not handle")

    global WIDTH
    # leaves: inputs, register outputs, and nets that submodules drive
    names = set(port_bits(old.ports, "input"))
    for name in old.registers:
        names.update(f"{name}/{pin}" for pin in old.liberty[old.cells[name][0]])
    for netlist in (old, new):
        names.update(net for net in netlist.loads if net not in netlist.driver
                     and not re.fullmatch(r"1'[bh][01]", net))
    counterexamples = []
    for attempt in range(1, 21):
        WIDTH = VECTORS + len(counterexamples)
        old.values.clear()
        new.values.clear()
        change = difference(old, new, random_leaves(names, 1, counterexamples), liberty, args.module)
        Path(args.patched).write_text(
            cut_module("patched", old.ports, patched_cells(old, change), old.registers, liberty)
            + cut_module("synthesized", new.ports, new.cells, old.registers, liberty))
        example = prove(args.patched, args.liberty, old, sorted(old.registers))
        if example is None:
            break
        counterexamples.append(example)
        print(f"attempt {attempt}: the proof found a counterexample, which joins the vectors")
    else:
        sys.exit("netlist diff: no proven patch after 20 attempts")

    text = json.dumps(change, indent=1) + "\n"
    out = Path(args.out)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(f"{args.module}: {change['old_cells']} cells before, {change['new_cells']} in the new synthesis; "
          f"{len(change['removed'])} removed, {len(change['add'])} added, "
          f"{len(change['retarget'])} nets given new drivers, {len(change['moved'])} register pins moved; "
          f"proved equal to the new synthesis after {attempt} attempts")


PROOF = """read_liberty -ignore_miss_func {liberty}
read_verilog {patched}
hierarchy -check
proc
miter -equiv -flatten -make_outputs patched synthesized miter
hierarchy -top miter
opt -fast
sat -prove trigger 0 -show-inputs miter
"""


def prove(patched, liberty, old, registers):
    """None when the cut modules are equal, else a counterexample for every leaf."""
    script = Path(patched + ".ys")
    script.write_text(PROOF.format(liberty=liberty, patched=patched))
    run = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True)
    log = run.stdout + run.stderr
    if run.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return None
    values = dict(re.findall(r"^\s+\\in_(\S+)\s+\S+\s+\S+\s+([01]+)\s*$", log, re.M))
    if not values:
        sys.exit(f"netlist diff: the proof neither passed nor gave a counterexample:\n{log[-2000:]}")
    example = {}
    for port, (direction, width) in old.ports.items():
        if direction != "input":
            continue
        text = values[port]
        if not width:
            example[port] = int(text)
            continue
        low, high = sorted(int(bit) for bit in width[1:-1].split(":"))
        for index in range(low, high + 1):
            example[f"{port}[{index}]"] = int(text[len(text) - 1 - (index - low)])
    for number, register in enumerate(registers):
        for pin in old.liberty[old.cells[register][0]]:
            example[f"{register}/{pin}"] = int(values.get(f"r{number}_{pin}", "0"))
    return example


def patched_cells(old, change):
    """The old module's cells with the change applied."""
    def net_of(reference):
        if "const" in reference:
            return f"1'b{reference['const']}"
        if "new" in reference:
            return f"eco_{reference['new']}"
        if "port" in reference:
            return reference["port"]
        return old.cells[reference.get("cell", reference.get("register"))][1][reference["pin"]]

    retargeted = {(item["cell"], item["pin"]): item["source"] for item in change["retarget"]}
    moved = {(item["register"], item["pin"]): item["source"] for item in change["moved"]}
    removed = set(change["removed"])
    cells = {}
    aliases = {old.cells[cell][1][pin]: net_of(source) for (cell, pin), source in retargeted.items()}
    for name, (master, pins) in old.cells.items():
        if name in removed:
            continue
        connections = {}
        for pin, net in pins.items():
            if (name, pin) in retargeted:
                net = f"eco_unused_{name}_{pin}"
            elif (name, pin) in moved:
                net = net_of(moved[(name, pin)])
            connections[pin] = net
        cells[name] = (master, connections)
    for entry in change["add"]:
        cells[f"eco_{entry['name']}"] = (entry["master"], {pin: net_of(reference)
                                                          for pin, reference in entry["pins"].items()})
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            while net in aliases:
                net = aliases[net]
            connections[pin] = net
    return cells


def cut_module(name, ports, cells, registers, liberty):
    """A module with every register cut out: its outputs become inputs and its inputs
    outputs, named after the register, so that two versions compare combinationally."""
    numbers = {}
    bits = {bit for direction in ("input", "output") for bit in port_bits(ports, direction)}

    def net(text):
        if re.fullmatch(r"1'[bh][01]", text) or text in bits:
            return text
        return f"n{numbers.setdefault(text, len(numbers))}"

    register_numbers = {register: index for index, register in enumerate(sorted(registers))}
    header = [port for port in sorted(ports)]
    declarations = [f"  {direction} {width} {port};" for port, (direction, width) in sorted(ports.items())]
    body = []
    for cell, (master, connections) in sorted(cells.items()):
        if cell in registers:
            for pin, text in sorted(connections.items()):
                port = f"r{register_numbers[cell]}_{pin}"
                header.append(port)
                if pin in liberty[master]:
                    declarations.append(f"  input {port};")
                    body.append(f"  assign {net(text)} = {port};")
                else:
                    declarations.append(f"  output {port};")
                    body.append(f"  assign {port} = {net(text)};")
            continue
        pins = ", ".join(f".{pin}({net(text)})" for pin, text in sorted(connections.items()))
        body.append(f"  {master} c{len(body)} ({pins});")
    wires = [f"  wire n{index};" for index in range(len(numbers))]
    return "\n".join([f"module {name} ({', '.join(header)});"] + declarations + wires + body + ["endmodule", ""])


if __name__ == "__main__":
    main()
