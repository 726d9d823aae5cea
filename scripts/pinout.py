#!/usr/bin/env python3
# usage: pinout.py DATABASE.odb [--output doc/pinout.rst] [--interface doc/interface.rst]
import argparse
import math
import os
import re
import sys
import textwrap

try:
    import odb
except ImportError:
    # the odb module lives inside OpenROAD
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit", __file__, *sys.argv[1:]])

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
POSITIONS = 20
PAD_WIDTH = 80.0
# pads.tcl rounds each pad's origin to a whole micrometre
POSITION_TOLERANCE = 1.0
SIDES = ("south", "east", "north", "west")
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
ACCEPTED = {"in": {"in"}, "out": {"out", "tri-state out"}, "inout": {"analog", "bidirectional"}}
TERMINAL = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--output", default=os.path.join(PROJECT, "doc", "pinout.rst"))
parser.add_argument("--interface", default=os.path.join(PROJECT, "doc", "interface.rst"))
arguments = parser.parse_args()

faults = []


def fail(message):
    print(f"pinout: {message}")
    sys.exit(1)


# port table of the interface
def read_port_table(path):
    lines = open(path).read().splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    for first, second, last in zip(rules, rules[1:], rules[2:]):
        header = lines[first + 1].split()
        if header[:3] == ["port", "dir", "side"] and second == first + 2:
            break
    else:
        fail(f"no port table in {path}")
    spans = [match.span() for match in re.finditer(r"=+", lines[first])]
    ports = {}
    for number in range(second + 1, last):
        line = lines[number]
        fields = [line[start:end].strip() for start, end in spans[:-1]] + [line[spans[-1][0]:].strip()]
        names, direction, side, cell = fields[:4]
        if not names:
            # a wrapped row continues in the last column only
            if direction or side or cell:
                fail(f"{path}:{number + 1}: unparsed port row")
            continue
        if direction not in TERMINAL or side not in SIDES or not cell.startswith("sg13g2_IOPad"):
            fail(f"{path}:{number + 1}: unparsed port row")
        for name in (name.strip() for name in names.split(",")):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                bits = [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
            elif re.fullmatch(r"\w+", name):
                bits = [name]
            else:
                fail(f"{path}:{number + 1}: unparsed port name {name!r}")
            for bit in bits:
                if bit in ports:
                    fail(f"{bit} is listed twice in {path}")
                ports[bit] = (direction, side, cell)
    return ports


if not os.path.isfile(arguments.interface):
    fail(f"{arguments.interface} is missing")
interface = read_port_table(arguments.interface)

if not os.path.isfile(arguments.database):
    fail(f"{arguments.database} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
insts = list(block.getInsts())


def microns(value):
    return value / dbu


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def side_of(inst):
    box = inst.getBBox()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def along(inst, side):
    return centre(inst)[0 if side in ("north", "south") else 1]


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet().getName() if iterm and iterm.getNet() else None


# pads, bond pads and filler
pads = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")]
bond_pads = {inst.getName(): inst for inst in insts if inst.getMaster().getName().startswith("bondpad")}
fillers = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_Filler")]
corners = [inst.getBBox() for inst in insts if inst.getMaster().getName() == "sg13g2_Corner"]
if len(corners) != 4:
    fail(f"{len(corners)} corner cells, not 4")

# pad rows between the corner cells, and the middle of each row's band
x_row = (min(box.xMax() for box in corners), max(box.xMin() for box in corners))
y_row = (min(box.yMax() for box in corners), max(box.yMin() for box in corners))
row = {"south": x_row, "north": x_row, "west": y_row, "east": y_row}
band = {"south": (min(box.yMin() for box in corners) + y_row[0]) / 2,
        "north": (max(box.yMax() for box in corners) + y_row[1]) / 2,
        "west": (min(box.xMin() for box in corners) + x_row[0]) / 2,
        "east": (max(box.xMax() for box in corners) + x_row[1]) / 2}

# The east row is split at the keep-out's lower edge, found as later stages find it, by its Metal1
# obstruction.
keepout = [obstruction.getBBox() for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer().getName() == "Metal1"]
if len(keepout) != 1:
    fail(f"{len(keepout)} Metal1 obstructions, not the one over the keep-out")
keepout_y = keepout[0].yMin()


def fits(pads_here, first, last, count):
    pitch = (last - first) / count
    slots = {}
    for inst in pads_here:
        offset = (along(inst, side_of(inst)) - first) / pitch - 0.5
        slot = round(offset)
        if not 0 <= slot < count or abs(offset - slot) * pitch > POSITION_TOLERANCE * dbu or slot in slots:
            return None
        slots[slot] = inst
    return slots


# Positions along each segment are evenly pitched, as in pads.tcl. The east row is split at the
# keep-out and holds as many positions below it as its pads there need.
positions = {}
for side in SIDES:
    here = [inst for inst in pads if side_of(inst) == side]
    first, last = row[side]
    if side == "east":
        low = [inst for inst in here if along(inst, side) < keepout_y]
        high = [inst for inst in here if along(inst, side) >= keepout_y]
        segments = []
        for count in range(max(len(low), 1), POSITIONS):
            below = fits(low, first, keepout_y, count)
            above = fits(high, keepout_y, last, POSITIONS - count)
            if below is not None and above is not None:
                segments = [(first, keepout_y, count, below), (keepout_y, last, POSITIONS - count, above)]
                break
    else:
        slots = fits(here, first, last, POSITIONS)
        segments = [(first, last, POSITIONS, slots)] if slots is not None else []
    if not segments:
        fail(f"the {side} pads do not sit on {POSITIONS} evenly pitched positions")
    entries = []
    for start, end, count, slots in segments:
        pitch = (end - start) / count
        for slot in range(count):
            entries.append((start + pitch * (slot + 0.5), slots.get(slot)))
    positions[side] = entries

# reserved positions hold filler across a whole pad width
for side, entries in positions.items():
    horizontal = side in ("north", "south")
    spans = sorted((box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
                   for box in (inst.getBBox() for inst in fillers if side_of(inst) == side))
    for middle, inst in entries:
        if inst is not None:
            continue
        cursor, end = middle - PAD_WIDTH * dbu / 2, middle + PAD_WIDTH * dbu / 2
        for low, high in spans:
            if low <= cursor < high:
                cursor = high
        if cursor < end:
            faults.append(f"{side} position at {microns(middle):.2f} um holds neither a pad nor filler")


def direction_of(master):
    pins = {mterm.getName() for mterm in master.getMTerms()}
    if master.getName() in SUPPLY_MASTERS:
        return "supply"
    if "padres" in pins:
        return "analog"
    if {"p2c", "c2p", "c2p_en"} <= pins:
        return "bidirectional"
    if {"c2p", "c2p_en"} <= pins:
        return "tri-state out"
    if "c2p" in pins:
        return "out"
    if "p2c" in pins:
        return "in"
    return "unknown"


# rows, with each pad's port and rail from its connections
rows = {}
placed_ports = {}
for side, entries in positions.items():
    rows[side] = []
    for middle, inst in entries:
        if inst is None:
            # where pads.tcl would put a pad, its origin rounded to a micrometre
            middle = (math.floor((middle - PAD_WIDTH * dbu / 2) / dbu + 0.5) + PAD_WIDTH / 2) * dbu
            location = (middle, band[side]) if side in ("north", "south") else (band[side], middle)
            rows[side].append(("NC", "I/O filler", "", "", location, None))
            continue
        master = inst.getMaster().getName()
        bond = bond_pads.pop(f"IO_BOND_{inst.getName()}", None)
        if bond is None:
            faults.append(f"{inst.getName()} has no bond pad")
        direction = direction_of(inst.getMaster())
        if direction == "supply":
            signal = net_of(bond, "pad") if bond else None
            if signal != SUPPLY_MASTERS[master]:
                faults.append(f"{inst.getName()} ({master}) bonds to {signal}")
            core_nets = (net_of(inst, "vdd"), net_of(inst, "vss"))
            pair = ("vdd", "vss") if signal in core_nets else ("iovdd", "iovss")
        else:
            net = inst.findITerm("pad").getNet()
            terminals = list(net.getBTerms()) if net else []
            signal = terminals[0].getName() if len(terminals) == 1 else None
            if signal is None:
                faults.append(f"{inst.getName()} ({master}) reaches no port")
            else:
                placed_ports[signal] = (inst, terminals[0])
            if signal and bond and net_of(bond, "pad") != signal:
                faults.append(f"{signal}: bond pad on {net_of(bond, 'pad')}")
            pair = ("iovdd", "iovss")
        rails = [net_of(inst, pin) for pin in pair]
        if None in rails:
            faults.append(f"{inst.getName()}: {'/'.join(pair)} not connected")
        rail = "/".join(str(name) for name in rails)
        rows[side].append((signal or "?", master, direction, rail, centre(inst), bond))
faults += [f"{name} sits at no pad" for name in bond_pads]

# database against the interface
ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
for port in sorted(set(interface) | ports):
    if port not in ports:
        faults.append(f"{port}: in the interface table, not a port of the database")
        continue
    if port not in placed_ports:
        faults.append(f"{port}: no pad in the database")
        continue
    if port not in interface:
        faults.append(f"{port}: a port of the database, not in the interface table")
        continue
    inst, terminal = placed_ports[port]
    direction, side, cell = interface[port]
    if side_of(inst) != side:
        faults.append(f"{port}: {side_of(inst)} side in the database, {side} in the interface table")
    if inst.getMaster().getName() != cell:
        faults.append(f"{port}: {inst.getMaster().getName()} in the database, {cell} in the interface table")
    pad_direction = direction_of(inst.getMaster())
    if pad_direction not in ACCEPTED[direction] or terminal.getIoType() != TERMINAL[direction]:
        faults.append(f"{port}: the interface table says {direction}, the database has a {pad_direction} pad"
                      f" and an {terminal.getIoType()} port")

if faults:
    for fault in faults:
        print(f"pinout: {fault}")
    print(f"pinout: {len(faults)} faults, {arguments.output} not written")
    sys.exit(1)


# document
def number(value):
    return f"{microns(value):.3f}".rstrip("0").rstrip(".")


def point(x, y):
    return f"{number(x)}, {number(y)}"


def table(header, body):
    widths = [max(len(line[column]) for line in [header, *body]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return text + [rule]


name = os.path.basename(arguments.database)
size = number(die.xMax() - die.xMin())
introduction = (
    f"This pinout of the {size} um die is generated by ``scripts/pinout.py`` from the layout database"
    f" ``{name}`` and checked against the port table of the Granville-VSB interface. Pins are numbered"
    " counter-clockwise from the south-west corner (1 to 20 from west to east along the south edge),"
    " centres are die coordinates in micrometres, and NC marks a reserved position, which holds I/O"
    " filler and no bond pad.")
lines = [
    f".. Generated by scripts/pinout.py from {name} with make pinout. Do not edit.",
    "",
    "Granville-VSB pinout",
    "====================",
    "",
    *textwrap.wrap(introduction, 100),
]
pin = 0
for side in SIDES:
    # counter-clockwise: east along the south edge, north up the east edge, and back
    entries = rows[side] if side in ("south", "east") else rows[side][::-1]
    body = []
    for signal, master, direction, rail, location, bond in entries:
        pin += 1
        bond_centre = point(*centre(bond)) if bond else ""
        body.append([str(pin), signal, master, direction, rail, point(*location), bond_centre])
    lines += ["", f"{side.capitalize()} edge", "-" * len(f"{side} edge"), ""]
    lines += table(["pin", "signal", "pad cell", "direction", "rail", "pad centre", "bond pad centre"], body)

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"pinout: {pin} positions from {name} written to {arguments.output}")
