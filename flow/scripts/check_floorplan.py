#!/usr/bin/env python3
# usage: check_floorplan.py [--placed] DATABASE.odb [SCAN_CHAINS.txt], with the flow's settings in the
# environment
import argparse
import math
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # the odb module lives inside OpenROAD
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit", __file__, *sys.argv[1:]])

SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PAD_POSITIONS = 20
PAD_WIDTH = 80.0
HOLD_SHARE_PCT = 8.0
# hold repair names its buffers holdN
HOLD_BUFFER = re.compile(r"hold\d+")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)")
CHANNEL_WIDTH = 100.0
SPINE_WIDTH = 140.0
POSITION_TOLERANCE = 4.0
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

failures = []
left_out = []


def report(check, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {check:<22} {detail}")
    if not passed:
        failures.append(check)


# A check that needs routing fails on an unrouted database, unless --placed names it as left out.
def needs_routing(check):
    if routed:
        return True
    if placed_mode:
        print(f"skip  {check:<22} not routed yet")
        left_out.append(check)
    else:
        report(check, False, "not routed yet")
    return False


def setting(name):
    if name not in os.environ:
        report("settings", False, f"{name} is not set")
        sys.exit(1)
    return os.environ[name]


def microns(value):
    return value / dbu


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# documents: port table of the interface, macro rows of the plan
def read_port_table(path):
    lines = open(path).read().splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    table = []
    for start, end in zip(rules, rules[1:]):
        if lines[start + 1].split()[:3] == ["port", "dir", "side"]:
            body = lines[start + 3:rules[rules.index(end) + 1]]
            columns = [match.span() for match in re.finditer(r"=+", lines[start])]
            for line in body:
                port, direction, side, cell = (line[a:b].strip() for a, b in columns[:4])
                if port:
                    table.append((port, side, cell))
            break
    ports = {}
    for field, side, cell in table:
        for name in [name.strip() for name in field.split(",")]:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                for bit in range(low, high + 1):
                    ports[f"{bus.group(1)}[{bit}]"] = (side, cell)
            else:
                ports[name] = (side, cell)
    return ports


def read_macro_rows(path):
    text = open(path).read()
    columns = re.search(r"west\s+x (\d+) to (\d+) and east\s+x (\d+) to (\d+)", text)
    rows = {}
    for match in re.finditer(r"^([A-F])\s+(\d+) - (\d+)\s+(R0|MX)\s+(.+?)\s{2,}(.+)$", text, re.M):
        row, bottom, top, orient, west, east = match.groups()
        for column, content in (("W", west), ("E", east)):
            unit = re.fullmatch(r"(context|survivor) (\d)", content.strip())
            if unit:
                rows[(unit.group(1), int(unit.group(2)))] = (row, float(bottom), float(top), orient, column)
    return [float(value) for value in columns.groups()], rows


def read_reserved(path):
    text = open(path).read()
    table = re.search(r"^Pin sides\n~+\n\n\.\. list-table::\n(.*?)\n\n(?=\S)", text, re.M | re.S).group(1)
    reserved = {}
    for row in re.split(r"^ *\* - ", table, flags=re.M)[1:]:
        items = re.split(r"^ *- ", row, flags=re.M)
        if items[-1].strip().isdigit():
            reserved[items[0].strip()] = int(items[-1])
    return reserved


parser = argparse.ArgumentParser()
parser.add_argument("--placed", action="store_true", help="placed database: leave out what needs routing")
parser.add_argument("database")
parser.add_argument("chains", nargs="?")
arguments = parser.parse_args()
placed_mode = arguments.placed
odb_path = arguments.database
chain_path = arguments.chains or os.path.join(os.path.dirname(odb_path), "scan_chains.txt")
for path in (odb_path, chain_path):
    if not os.path.isfile(path):
        report("inputs", False, f"{path} is missing")
        sys.exit(1)
project = setting("PROJECT_HOME")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = box_of(block.getCoreArea())
die = box_of(block.getDieArea())
insts = list(block.getInsts())
signal_nets = [net for net in block.getNets() if not net.isSpecial()]
routed = any(net.getWire() for net in signal_nets)
print(f"{odb_path}: {'routed' if routed else 'not routed'}, {len(insts)} instances")


# utilization
def area(inst):
    master = inst.getMaster()
    return microns(master.getWidth()) * microns(master.getHeight())


core_area = microns(core[2] - core[0]) * microns(core[3] - core[1])
keepout_side = math.sqrt(core_area * float(setting("KEEPOUT_FRACTION")))
keepout = (core[2] - round(keepout_side * dbu), core[3] - round(keepout_side * dbu), core[2], core[3])
cells = [inst for inst in insts if inst.getMaster().getType() == "CORE"
         and not re.search(r"fill|decap|tap", inst.getMaster().getName())]
macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]
cell_area = sum(area(inst) for inst in cells)
sram_area = sum(area(inst) for inst in macros if inst.getMaster().getName() == SRAM_MASTER)
macro_area = sum(area(inst) for inst in macros)
utilization = 100 * (cell_area + sram_area) / (core_area - keepout_side ** 2)
command_figure = 100 * (cell_area + macro_area) / core_area
target = float(setting("TARGET_UTILIZATION"))
tolerance = float(setting("UTILIZATION_TOLERANCE"))
detail = (f"{utilization:.1f}% (cells {cell_area:.0f} + SRAMs {sram_area:.0f} um2 over core less keep-out,"
          f" target {target:.0f} +/- {tolerance:.0f}); utilisation_pct {command_figure:.1f}%")
# The target is the final design's: the clock tree and the repairs add about 15% to the placed
# cells, so a placed database only shows its figure.
if needs_routing("utilization"):
    report("utilization", abs(utilization - target) <= tolerance, detail)
else:
    print(f"      {'utilization':<22} placed {detail}")

# keep-out
intruders = [inst.getName() for inst in insts
             if inst.getMaster().getName() != "process_monitor" and overlap(box_of(inst.getBBox()), keepout)]
report("keepout_cells", not intruders, f"{len(intruders)} instances besides the monitor {intruders[:3]}")
monitors = [inst for inst in macros if inst.getMaster().getName() == "process_monitor"]
report("keepout_monitor", len(monitors) == 1 and covers(keepout, box_of(monitors[0].getBBox())),
       "process_monitor inside the keep-out")
hard_blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()
                  if not blockage.isSoft() and blockage.getMaxDensity() in (0.0, 100.0)]
report("keepout_blockage", any(covers(box, keepout) for box in hard_blockages), "placement blockage over it")
top_level = tech.findLayer("TopMetal1").getRoutingLevel()
low_layers = [layer.getName() for layer in tech.getLayers() if 0 < layer.getRoutingLevel() < top_level]
obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if covers(box_of(obstruction.getBBox()), keepout)}
report("keepout_obstruction", set(low_layers) <= obstructed,
       f"routing obstructions on {', '.join(sorted(obstructed))}")


# a via counts on its bottom layer, so TopVia1 (Metal5 to TopMetal1) is below TopMetal1
def layer_of(shape):
    if shape.isVia():
        via = shape.getTechVia() or (shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia())
        return via.getBottomLayer()
    return shape.getTechLayer()


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape
            shape = odb.dbWirePathShape()


def below_top_metal(shape):
    layer = layer_of(shape)
    return layer is not None and 0 < layer.getRoutingLevel() < top_level and overlap(box_of(shape), keepout)


low_supply = []
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if below_top_metal(shape):
                low_supply.append(f"{net.getName()} {layer_of(shape).getName()}")
report("keepout_supply", not low_supply, f"{len(low_supply)} supply wires or vias below TopMetal1 {low_supply[:3]}")

# signal wiring, in one pass for the keep-out and the top layer
limits = tomllib.load(open(os.path.join(project, "signoff", "granville.limits.toml"), "rb"))
top_layer = limits["routing"]["top_layer"]
top_routing_level = tech.findLayer(top_layer).getRoutingLevel()
low_signal, high_wires = [], set()
for net in signal_nets if routed else []:
    for shape in wire_shapes(net.getWire()) if net.getWire() else []:
        if below_top_metal(shape):
            low_signal.append(f"{net.getName()} {layer_of(shape).getName()}")
        layer = (shape.getTechVia() or shape.getVia()).getTopLayer() if shape.isVia() else shape.getTechLayer()
        if layer and layer.getRoutingLevel() > top_routing_level:
            high_wires.add(net.getName())
if needs_routing("keepout_signal"):
    report("keepout_signal", not low_signal, f"{len(low_signal)} signal wires or vias below TopMetal1 {low_signal[:3]}")

# pin sides
pads = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")]


def side_of(inst):
    x1, y1, x2, y2 = box_of(inst.getBBox())
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distances, key=distances.get)


def along(inst):
    x1, y1, x2, y2 = box_of(inst.getBBox())
    return (x1 + x2) / 2 if side_of(inst) in ("north", "south") else (y1 + y2) / 2


pad_of_port = {}
for inst in pads:
    pad_pin = inst.findITerm("pad")
    if pad_pin and pad_pin.getNet():
        for bterm in pad_pin.getNet().getBTerms():
            pad_of_port[bterm.getName()] = inst
table = read_port_table(os.path.join(project, "doc", "interface.rst"))
wrong = []
for port, (side, cell) in sorted(table.items()):
    inst = pad_of_port.get(port)
    if inst is None:
        wrong.append(f"{port}: no pad")
    elif side_of(inst) != side or inst.getMaster().getName() != cell:
        wrong.append(f"{port}: {inst.getMaster().getName()} on {side_of(inst)}")
ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
report("pin_sides", not wrong and set(table) == ports,
       f"{len(table)} ports from the interface table, {len(ports)} in the design {wrong[:4]}")

by_side = {side: sorted((inst for inst in pads if side_of(inst) == side), key=along)
           for side in ("west", "north", "east", "south")}
supply = {side: [SUPPLY_MASTERS[inst.getMaster().getName()] for inst in by_side[side]
                 if inst.getMaster().getName() in SUPPLY_MASTERS] for side in by_side}
rails = {rail: sum(side.count(rail) for side in supply.values()) for rail in SUPPLY_MASTERS.values()}
report("supply_pads", all(len(side) == 5 for side in supply.values()) and set(rails.values()) == {5}
       and supply["west"].count("VDD") == 2,
       " ".join(f"{side} {'/'.join(rails_on_side)}" for side, rails_on_side in supply.items()))
port_of_pad = {inst.getName(): port for port, inst in pad_of_port.items()}
east_low = [inst for inst in by_side["east"] if inst.getBBox().yMax() <= keepout[1]]
east_high = [inst for inst in by_side["east"] if inst.getBBox().yMin() >= keepout[1]]
outputs = [port_of_pad.get(inst.getName(), "") for inst in east_low if inst.getName() in port_of_pad]
east_supply_low = [SUPPLY_MASTERS.get(inst.getMaster().getName()) for inst in east_low
                   if inst.getMaster().getName() in SUPPLY_MASTERS]
east_supply_high = sorted(SUPPLY_MASTERS.get(inst.getMaster().getName(), "signal") for inst in east_high)
report("east_edge", len(outputs) == 15 and east_supply_low == ["VSS"]
       and east_supply_high == ["IOVDD", "IOVSS", "VDD", "VSS"] and outputs.index("tx_clk") == 7,
       f"{len(outputs)} outputs and {east_supply_low} below the keep-out, {east_supply_high} beside it,"
       f" tx_clk {outputs.index('tx_clk') + 1 if 'tx_clk' in outputs else '-'} of {len(outputs)}")
north = [port_of_pad.get(inst.getName(), "") for inst in by_side["north"]]
south = [port_of_pad.get(inst.getName(), inst.getMaster().getName()) for inst in by_side["south"]]
middle = (len(south) - 1) / 2
order_ok = (set(north[:2]) == {"rx_seg_sync", "rx_field_sync"} and set(north[-2:]) == {"pmon_a", "pmon_b"}
            and abs(south.index("jtag_tdo") - south.index("jtag_tck")) == 1
            and all(abs(south.index(port) - middle) <= 2 for port in ("clk", "rst_n")))
report("pad_order", order_ok and [len(by_side[side]) for side in ("west", "north", "east", "south")] == [20, 17, 20, 18],
       f"pads per side W/N/E/S {len(by_side['west'])}/{len(by_side['north'])}/{len(by_side['east'])}/"
       f"{len(by_side['south'])}, north ends {north[:2]} {north[-2:]}, south middle clk {south.index('clk')}"
       f" rst_n {south.index('rst_n')} of {len(south)}")

# pad positions, I/O filler and bond pads
ring_start = round((float(setting("SEAL_AND_BOND")) + float(setting("PAD_LENGTH"))) * dbu)
reserved_plan = read_reserved(os.path.join(project, "doc", "plan.rst"))
fillers = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_Filler")]
bond_pads = {inst.getName(): inst for inst in insts if inst.getMaster().getName().startswith("bondpad")}


def extent(inst, side):
    x1, y1, x2, y2 = box_of(inst.getBBox())
    return (x1, x2) if side in ("north", "south") else (y1, y2)


positions, ring_faults, bond_faults = {}, [], []
for side in ("west", "north", "east", "south"):
    horizontal = side in ("north", "south")
    low = (die[0] if horizontal else die[1]) + ring_start
    high = (die[2] if horizontal else die[3]) - ring_start
    pieces = sorted([(*extent(inst, side), "pad", inst) for inst in by_side[side]]
                    + [(*extent(inst, side), "filler", inst) for inst in fillers if side_of(inst) == side],
                    key=lambda piece: piece[:2])
    cursor, previous, stretch, stretches = low, None, 0, []
    for start, end, kind, inst in pieces:
        if start != cursor:
            ring_faults.append(f"{side} {'gap' if start > cursor else 'overlap'} at {microns(cursor):.2f}")
        if (kind == "pad" and previous is not None and previous[0] == "pad" and start == previous[1]
                and {inst.getMaster().getName(), previous[2].getMaster().getName()} & set(SUPPLY_MASTERS)):
            ring_faults.append(f"{previous[2].getName()} abuts {inst.getName()}")
        if kind == "filler":
            stretch += end - start
        else:
            stretches.append(stretch)
            stretch = 0
        cursor = max(cursor, end)
        previous = (kind, end, inst)
    stretches.append(stretch)
    if cursor != high:
        ring_faults.append(f"{side} ends at {microns(cursor):.2f}, not {microns(high):.2f}")

    # the positions left over are reserved, and each needs a stretch of filler as wide as a pad
    reserved = PAD_POSITIONS - len(by_side[side])
    room = sum(int(microns(length) // PAD_WIDTH) for length in stretches)
    positions[side] = (len(by_side[side]), reserved, room)
    if reserved != reserved_plan.get(side) or room < reserved:
        ring_faults.append(f"{side}: {reserved} reserved positions, {reserved_plan.get(side)} planned,"
                           f" filler room for {room}")

    for inst in by_side[side]:
        bond = bond_pads.pop(f"IO_BOND_{inst.getName()}", None)
        if bond is None:
            bond_faults.append(f"{inst.getName()} has none")
            continue
        start, end = extent(inst, side)
        centre = sum(extent(bond, side)) / 2
        outside = {"west": bond.getBBox().xMax() <= inst.getBBox().xMin(),
                   "east": bond.getBBox().xMin() >= inst.getBBox().xMax(),
                   "south": bond.getBBox().yMax() <= inst.getBBox().yMin(),
                   "north": bond.getBBox().yMin() >= inst.getBBox().yMax()}[side]
        if not start <= centre <= end or not outside:
            bond_faults.append(f"{bond.getName()} off its pad")
bond_faults += [f"{name} on no pad" for name in bond_pads]
report("pad_positions", sum(pads + reserved for pads, reserved, room in positions.values()) == 4 * PAD_POSITIONS
       and not [fault for fault in ring_faults if "reserved" in fault],
       " ".join(f"{side} {pads}+{reserved}" for side, (pads, reserved, room) in positions.items())
       + f" pads and reserved positions {[fault for fault in ring_faults if 'reserved' in fault][:2]}")
ring_faults = [fault for fault in ring_faults if "reserved" not in fault]
report("io_filler", not ring_faults, f"{len(fillers)} I/O fillers close the ring between pads {ring_faults[:3]}")
report("bond_pads", not bond_faults, f"one bond pad outside each of {len(pads)} pads, none elsewhere {bond_faults[:3]}")

# macros
(west_x1, west_x2, east_x1, east_x2), rows = read_macro_rows(os.path.join(project, "doc", "plan.rst"))
scale = microns(core[2] - core[0]) / float(setting("TRIAL_CORE_SIDE"))
spine_centre = scale * (west_x2 + east_x1) / 2
placed = {}
for inst in macros:
    index = re.search(r".*\[(\d+)", inst.getName())
    unit = re.search(r"context|survivor", inst.getName())
    if inst.getMaster().getName() == SRAM_MASTER and index and unit:
        placed[(unit.group(0), int(index.group(1)))] = inst
misplaced = []
for key, (row, bottom, top, orient, column) in sorted(rows.items()):
    inst = placed.get(key)
    if inst is None:
        misplaced.append(f"{key[0]} {key[1]} missing")
        continue
    x1, y1, x2, y2 = (microns(value) for value in box_of(inst.getBBox()))
    x1, x2 = x1 - microns(core[0]), x2 - microns(core[0])
    y1, y2 = y1 - microns(core[1]), y2 - microns(core[1])
    # the pin edge faces the channel, whose centre scales with the core
    if orient == "MX":
        expected_edge, edge = scale * (top + CHANNEL_WIDTH / 2) - CHANNEL_WIDTH / 2, y2
    else:
        expected_edge, edge = scale * (bottom - CHANNEL_WIDTH / 2) + CHANNEL_WIDTH / 2, y1
    expected_x = spine_centre + SPINE_WIDTH / 2 if column == "E" else spine_centre - SPINE_WIDTH / 2 - (x2 - x1)
    if (inst.getOrient() != orient or abs(edge - expected_edge) > POSITION_TOLERANCE
            or abs(x1 - expected_x) > POSITION_TOLERANCE or overlap(box_of(inst.getBBox()), keepout)):
        misplaced.append(f"{key[0]} {key[1]} {inst.getOrient()} at ({x1:.1f}, {y1:.1f})")
report("macros", not misplaced and len(placed) == len(rows) == 11,
       f"{len(placed)} SRAMs against {len(rows)} planned rows {misplaced[:3]}")


# scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


clock_cache = {}


def clock_of(pin):
    start = pin.getNet().getName()
    if start not in clock_cache:
        clock_cache[start] = trace_clock(pin.getNet())
    return clock_cache[start]


def trace_clock(net):
    inverted = False
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            return (net.getBTerms()[0].getName() if net.getBTerms() else "none"), inverted
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_IOPad"):
            return pad_of_port_name.get(inst.getName(), master), inverted
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        elif BUFFER.fullmatch(master):
            net = inst.findITerm("A").getNet()
        elif "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        else:
            return f"{master} {inst.getName()}", inverted
    return "none", inverted


def loads_through_buffers(net):
    loads, pending = [], [net]
    while pending:
        for iterm in pending.pop().getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.fullmatch(inst.getMaster().getName()):
                output = inst.findITerm("X").getNet()
                if output:
                    pending.append(output)
            else:
                loads.append(iterm)
    return loads


def source_through_buffers(net):
    driver = driver_of(net)
    while driver and BUFFER.fullmatch(driver.getInst().getMaster().getName()):
        driver = driver_of(driver.getInst().findITerm("A").getNet())
    return driver


pad_of_port_name = {inst.getName(): port for port, inst in pad_of_port.items()}
scan_flop = setting("SCAN_FLOP")
lockup = setting("LOCKUP_LATCH")
chain_count = int(setting("SCAN_CHAINS"))
scan_flops = [inst for inst in insts if inst.getMaster().getName() == scan_flop]
plain_flops = [inst.getName() for inst in insts if re.fullmatch(r"sg13g2_dfrbpq?_\d", inst.getMaster().getName())]
scan_enable = pad_of_port["test_scan_en"].findITerm("p2c").getNet()
test_mode = pad_of_port["test_mode"].findITerm("p2c").getNet()
enable_loads = {iterm.getInst().getName() for iterm in loads_through_buffers(scan_enable)
                if iterm.getMTerm().getName() == "SCE"}
unenabled = [inst.getName() for inst in scan_flops if inst.getName() not in enable_loads]
report("scan_cells", not plain_flops and not unenabled,
       f"{len(scan_flops)} {scan_flop}, {len(plain_flops)} flops left unscanned,"
       f" {len(unenabled)} without test_scan_en")

chains, problems, visited = [], [], set()
for index in range(chain_count):
    elements = []
    net = pad_of_port[f"rx_sym[{index}]"].findITerm("p2c").getNet()
    tail = pad_of_port[f"test_so[{index}]"].findITerm("c2p")
    while True:
        steps = [iterm for iterm in loads_through_buffers(net)
                 if (iterm.getInst().getMaster().getName() == scan_flop and iterm.getMTerm().getName() == "SCD")
                 or (iterm.getInst().getMaster().getName() == lockup and iterm.getMTerm().getName() == "D")]
        if len(steps) != 1:
            # the tail reaches its pad through a gate that test_mode opens
            gate = source_through_buffers(tail.getNet()) if tail.getNet() else None
            sources = set()
            for pin in gate.getInst().getITerms() if gate else []:
                if pin.getNet() and pin.isInputSignal():
                    source = source_through_buffers(pin.getNet())
                    sources.add(source.getInst().getName() if source else None)
            last = elements[-1][1] if elements else None
            if steps or last not in sources or pad_of_port["test_mode"].getName() not in sources:
                problems.append(f"chain {index} breaks after {len(elements)} elements")
            break
        inst = steps[0].getInst()
        if inst.getName() in visited:
            problems.append(f"chain {index} loops at {inst.getName()}")
            break
        visited.add(inst.getName())
        if inst.getMaster().getName() == lockup:
            domain, inverted = clock_of(inst.findITerm("GATE_N"))
            elements.append(("latch", inst.getName(), domain, inverted))
        else:
            domain, inverted = clock_of(inst.findITerm("CLK"))
            elements.append(("flop", inst.getName(), domain, inverted))
        net = inst.findITerm("Q").getNet()
        if net is None:
            problems.append(f"chain {index} ends open at {inst.getName()}")
            break
    chains.append(elements)

missing = len(scan_flops) - sum(1 for chain in chains for element in chain if element[0] == "flop")
lengths = [sum(1 for element in chain if element[0] == "flop") for chain in chains]
balance = 100 * (max(lengths) - min(lengths)) / max(min(lengths), 1)
report("chains", not problems and missing == 0 and len(chains) == chain_count
       and balance <= float(setting("SCAN_BALANCE_PCT")),
       f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({balance:.2f}% apart),"
       f" {missing} flops off the chains {problems[:2]}")

crossing_faults, latch_count = [], 0
for index, chain in enumerate(chains):
    flops = [element for element in chain if element[0] == "flop"]
    if flops and re.search(r"first_stage", flops[-1][1]):
        crossing_faults.append(f"chain {index} ends on {flops[-1][1]}")
    previous, latches = None, []
    for element in chain:
        if element[0] == "latch":
            latches.append(element)
            latch_count += 1
            continue
        if previous is not None:
            crossing = element[2] != previous[2]
            rise_to_fall = not crossing and not previous[3] and element[3]
            if (crossing or rise_to_fall) and not latches:
                crossing_faults.append(f"chain {index}: no lockup between {previous[1]} and {element[1]}")
            for latch in latches:
                if latch[2] != previous[2] or latch[3]:
                    crossing_faults.append(f"chain {index}: {latch[1]} not on {previous[2]}'s clock")
            if crossing and element[3]:
                crossing_faults.append(f"chain {index} enters {element[2]} on a falling-edge flop")
        previous, latches = element, []
report("lockups", not crossing_faults, f"{latch_count} lockup latches {crossing_faults[:3]}")

# the description names every element with its clock and edge, as the netlist's clock pins show them
listed = {}
for line in open(chain_path):
    fields = line.split()
    if fields and not line.startswith("#"):
        listed.setdefault(int(fields[0]), []).append(tuple(fields[3:6]))
differences = []
for index, chain in enumerate(chains):
    traced = [(name, domain, "latch" if kind == "latch" else "fall" if inverted else "rise")
              for kind, name, domain, inverted in chain]
    described = listed.get(index, [])
    for position, (listed_element, traced_element) in enumerate(zip(described, traced)):
        if listed_element != traced_element:
            differences.append(f"chain {index} element {position}: {' '.join(listed_element)} against"
                               f" {' '.join(traced_element)}")
            break
    if len(described) != len(traced):
        differences.append(f"chain {index}: {len(described)} elements described, {len(traced)} stitched")
report("chain_description", not differences and sorted(listed) == list(range(chain_count)),
       f"{os.path.basename(chain_path)} against the stitched netlist {differences[:2]}")

# routing layers
report("routing_layers", setting("MAX_ROUTING_LAYER") == top_layer and not high_wires,
       f"MAX_ROUTING_LAYER {setting('MAX_ROUTING_LAYER')} against top_layer {top_layer},"
       f" {len(high_wires)} signal wires above it")

# hold buffers, by the standard-cell area of the utilization
if needs_routing("hold_buffers"):
    hold_buffers = [inst for inst in cells if HOLD_BUFFER.fullmatch(inst.getName())]
    hold_area = sum(area(inst) for inst in hold_buffers)
    masters = sorted({inst.getMaster().getName() for inst in hold_buffers})
    share = 100 * hold_area / cell_area
    report("hold_buffers", share < HOLD_SHARE_PCT,
           f"{share:.2f}% of cell area ({len(hold_buffers)} cells, {hold_area:.0f} um2, {', '.join(masters) or 'none'},"
           f" limit {HOLD_SHARE_PCT:.0f}%)")

if left_out:
    print(f"left out on the placed database: {', '.join(left_out)}")
print(f"{len(failures)} checks failed" if failures else "all floorplan and scan checks pass")
sys.exit(1 if failures else 0)
