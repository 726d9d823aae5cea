#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from rst_table import simple_table

MODE = "func"
CORNERS = ("slow", "typ", "fast")
INPUT_CLOCK = "rx_clk"
OUTPUT_CLOCK = "tx_clk"
JTAG_CLOCK = "jtag_tck"
EDGE_WORDS = {"rise": "rising", "fall": "falling"}
# the path reports round to 4 decimals
TOLERANCE = 0.0002


class TimingError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# effective.sdc

def tcl_words(command):
    words = []
    word = ""
    depth = 0
    for character in command:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise ValueError("unbalanced brackets")
    if word:
        words.append(word)
    return words


def object_names(word, kind):
    match = re.fullmatch(rf"\[get_{kind}\s+(.*)\]", word)
    if not match:
        raise ValueError(f"expected get_{kind}, found {word}")
    return match.group(1).strip("{}").split()


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


def read_sdc(path):
    commands = []
    pending = ""
    first = 0
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((first, pending + line))
        pending = ""
    if pending:
        raise TimingError(f"{path}:{first}: command continues past the end of the file")

    clocks = {}
    delays = {"input": {}, "output": {}}
    for number, command in commands:
        text = command.strip()
        if not text or text.startswith("#"):
            continue
        try:
            words = tcl_words(text)
            if not re.fullmatch(r"[a-z_]+", words[0]):
                raise ValueError("no command word")
            if words[0] == "create_clock":
                period = float(option(words, "-period"))
                rise, fall = 0.0, period / 2
                if "-waveform" in words:
                    rise, fall = (float(value) for value in option(words, "-waveform").strip("{}").split())
                clocks[option(words, "-name")] = (period, rise, fall)
            elif words[0] == "create_generated_clock":
                clocks[option(words, "-name")] = None
            elif words[0] in ("set_input_delay", "set_output_delay"):
                direction = words[0].split("_")[1]
                value = float(words[1])
                clock = object_names(option(words, "-clock"), "clocks")[0]
                edge = "fall" if "-clock_fall" in words else "rise"
                sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
                for port in object_names(words[-1], "ports"):
                    specs = delays[direction].setdefault(port, {})
                    for side in sides:
                        key = (clock, edge, side)
                        worse = max if side == "max" else min
                        specs[key] = worse(specs[key], value) if key in specs else value
        except (ValueError, TypeError, IndexError) as error:
            raise TimingError(f"{path}:{number}: cannot parse '{text[:100]}' ({error})")
    return clocks, delays


# sta.tsv, which lists the worst path of every endpoint in each path group

def read_table(path):
    slacks = []
    sinks = {}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        try:
            if not re.fullmatch(r"[a-z_-]+", fields[0]):
                raise ValueError
            if fields[0] == "slack":
                kind, side, role, port, slack, end, start = fields
                if side not in ("max", "min") or port not in ("0", "1") or not end or not start:
                    raise ValueError
                slacks.append({"side": side, "role": role, "slack": float(slack), "end": end, "start": start})
            elif fields[0] == "sink":
                kind, clock, pin, latency = fields
                float(latency)
                sinks[instance_of(pin)] = clock
            elif fields[0] == "end":
                complete = True
        except ValueError:
            raise TimingError(f"{path}:{number}: cannot parse '{line[:100]}'")
    if not complete:
        raise TimingError(f"{path} has no end line, so it was cut short")
    return slacks, sinks


# setup.rpt and hold.rpt, read to confirm the edges and slacks taken from sta.tsv

PATTERNS = {
    "start": re.compile(r"Startpoint: (\S+)(?: \((.*)\))?"),
    "end": re.compile(r"Endpoint: (\S+)(?: \((.*)\))?"),
    "note": re.compile(r"\s+\((.*)\)"),
    "group": re.compile(r"Path Group: (.+)"),
    "type": re.compile(r"Path Type: (max|min)"),
    "clock": re.compile(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+?)('?) \((rise|fall) edge\)"),
    "external": re.compile(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]?\s*(input|output) external delay"),
    "arrival": re.compile(r"\s*(-?\d+\.\d+)\s+data arrival time"),
    "slack": re.compile(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)"),
    "row": re.compile(r"\s*(?:-?\d+(?:\.\d+)?\s+)+(?:[v^]\s+)?\S.*"),
    "figure": re.compile(r"[A-Za-z_' ]+?\s+-?\d+\.\d+"),
    "plain": re.compile(r"|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|Time Borrowing Information"),
}


def read_paths(path):
    paths = []
    block = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        kind = next((name for name, pattern in PATTERNS.items() if pattern.fullmatch(line)), None)
        if kind is None:
            raise TimingError(f"{path}:{number}: cannot parse '{line[:100]}'")
        match = PATTERNS[kind].fullmatch(line)
        if kind == "start":
            block = {"start": match.group(1), "clocks": [], "line": number}
            continue
        if block is None:
            if kind not in ("plain", "figure"):
                raise TimingError(f"{path}:{number}: '{line[:100]}' outside a path")
            continue
        if kind == "end":
            block["end"] = match.group(1)
            block["end_note"] = match.group(2)
        elif kind == "note" and "end" in block:
            block["end_note"] = match.group(1)
        elif kind in ("group", "type"):
            block[kind] = match.group(1)
        elif kind == "clock":
            name, inverted, edge = match.group(3), match.group(4), match.group(5)
            if inverted:
                edge = "fall" if edge == "rise" else "rise"
            section = "required" if "arrival" in block else "launch"
            block.setdefault(section, (name, edge, float(match.group(1))))
        elif kind == "external":
            block["external"] = float(match.group(1))
        elif kind == "arrival":
            block.setdefault("arrival", float(match.group(1)))
        elif kind == "slack":
            block["slack"] = float(match.group(1))
            if not {"end", "group", "type"} <= block.keys():
                raise TimingError(f"{path}:{block['line']}: path without endpoint, group or type")
            paths.append(block)
            block = None
    if block is not None:
        raise TimingError(f"{path}:{block['line']}: path without a slack line")
    if not paths:
        raise TimingError(f"{path} holds no path")
    return paths


# edges and budgets

# Synthesis keeps the cell type in every register's name, and $_DFF_N... is a falling-edge flop.
# The path reports confirm the edge for each register they show.
def capture_edge(instance):
    match = re.search(r"\$_[A-Z]*DFF[A-Z]*_([NP])[A-Z0-9]*_$", instance)
    if not match:
        raise TimingError(f"no clock edge in the register name {instance}")
    return "fall" if match.group(1) == "N" else "rise"


# Each input delay launches on one clock edge. The setup budget is the time from launch to
# capture less the maximum delay, and the hold budget the time from the hold edge to launch
# plus the minimum delay, each from the launch that leaves the least.
def budgets(specs, clock_name, clock, capture):
    period, rise, fall = clock
    times = {"rise": rise, "fall": fall}
    setup, hold = [], []
    for (name, launch, side), delay in specs.items():
        if name != clock_name:
            continue
        apart = (times[capture] - times[launch]) % period
        if side == "max":
            setup.append(((apart or period) - delay, delay))
        else:
            hold.append(((period - apart) % period + delay, delay))
    if not setup or not hold:
        raise TimingError(f"no maximum and minimum input delay against {clock_name}")
    return min(setup), min(hold)


# pins

def input_rows(ports, clock_name, clocks, delays, slacks, sinks, edges, need_hold):
    found = {}
    for row in slacks:
        if row["start"] not in ports or row["role"] not in ("setup", "hold"):
            continue
        instance, pin = row["end"].rsplit("/", 1)
        if pin != "D" or sinks.get(instance) != clock_name:
            continue
        found.setdefault((capture_edge(instance), row["role"]), []).append(row)

    rows = []
    for edge in edges:
        setups = found.get((edge, "setup"), [])
        holds = found.get((edge, "hold"), [])
        for port in ports:
            if not any(row["start"] == port for row in setups):
                raise TimingError(f"no setup figure for {port} at the {EDGE_WORDS[edge]} edge of {clock_name}")
            if need_hold and not any(row["start"] == port for row in holds):
                raise TimingError(f"no hold figure for {port} at the {EDGE_WORDS[edge]} edge of {clock_name}")
        before, after, latest, earliest = [], [], [], []
        for row in setups:
            (budget, delay), _ = budgets(delays["input"][row["start"]], clock_name, clocks[clock_name], edge)
            before.append(budget - row["slack"])
            latest.append(delay + row["slack"])
        for row in holds:
            _, (budget, delay) = budgets(delays["input"][row["start"]], clock_name, clocks[clock_name], edge)
            after.append(budget - row["slack"])
            earliest.append(delay - row["slack"])
        specs = [(side, value) for port in ports for (name, launch, side), value in delays["input"][port].items()
                 if name == clock_name]
        worst_setup = min(setups, key=lambda row: row["slack"])
        worst_hold = min(holds, key=lambda row: row["slack"]) if holds else None
        rows.append({
            "pins": ports, "direction": "in", "edge": f"{clock_name} {edge}",
            "endpoints": len({row["end"] for row in setups + holds}),
            "delay": (max(value for side, value in specs if side == "max"),
                      min(value for side, value in specs if side == "min")),
            "setup": (worst_setup["slack"], worst_setup["start"]),
            "hold": (worst_hold["slack"], worst_hold["start"]) if worst_hold else None,
            "from": -max(before), "until": max(after) if after else None,
            "implied": (min(latest), max(earliest) if earliest else None),
            "used": setups + holds,
        })
    return rows


def output_row(ports, clock_name, delays, slacks):
    figures = {"output setup": {}, "output hold": {}}
    for row in slacks:
        if row["end"] in ports and row["role"] in figures:
            known = figures[row["role"]].get(row["end"])
            if known is None or row["slack"] < known["slack"]:
                figures[row["role"]][row["end"]] = row
    before, after = [], []
    for port in ports:
        specs = {side: value for (name, edge, side), value in delays["output"][port].items()
                 if name == clock_name and edge == "rise"}
        if set(specs) != {"max", "min"}:
            raise TimingError(f"no maximum and minimum output delay of {port} against the rising {clock_name}")
        for role in figures:
            if port not in figures[role]:
                raise TimingError(f"no {role} figure for {port}")
        before.append(specs["max"] + figures["output setup"][port]["slack"])
        after.append(figures["output hold"][port]["slack"] - specs["min"])
    worst = {role: min((figures[role][port]["slack"], port) for port in ports) for role in figures}
    return {
        "pins": ports, "direction": "out", "edge": f"{clock_name} rise", "endpoints": len(ports),
        "delay": (specs["max"], specs["min"]),
        "setup": worst["output setup"], "hold": worst["output hold"],
        "from": -min(before), "until": min(after),
        "implied": (min(before), -min(after)),
        "used": [figures[role][port] for role in figures for port in ports],
    }


def check_reports(paths, used, clocks, delays):
    listed = {}
    for row in used:
        key = (row["side"], instance_of(row["start"]), instance_of(row["end"]))
        listed[key] = row["slack"]
    confirmed = 0
    for path in paths:
        key = (path["type"], path["start"], path["end"])
        if key not in listed:
            continue
        start, end, group = path["start"], path["end"], path["group"]
        if abs(listed[key] - path["slack"]) > TOLERANCE:
            raise TimingError(f"path {start} to {end}: slack {path['slack']:.4f} in the report, "
                              f"{listed[key]:.4f} in sta.tsv")
        if "external" not in path:
            raise TimingError(f"path {start} to {end} has no external delay")
        if start in delays["input"]:
            note = re.search(r"clocked by (\S+?)('?)$", path.get("end_note") or "")
            if not note or note.group(1) != group or "launch" not in path or "required" not in path:
                raise TimingError(f"path {start} to {end}: no capture clock, launch or capture edge")
            capture = "fall" if note.group(2) else "rise"
            if capture_edge(end) != capture or path["required"][1] != capture:
                raise TimingError(f"{end} captures on the {capture} edge of {group} in the report")
            setup, hold = budgets(delays["input"][start], group, clocks[group], capture)
            if path["type"] == "max":
                budget = path["required"][2] - path["launch"][2] - path["external"]
                expected = setup[0]
            else:
                budget = path["launch"][2] + path["external"] - path["required"][2]
                expected = hold[0]
            if abs(budget - expected) > TOLERANCE:
                raise TimingError(f"path {start} to {end}: budget {budget:.4f} ns in the report, "
                                  f"{expected:.4f} ns from effective.sdc")
        else:
            expected = [value for (name, edge, side), value in delays["output"][end].items()
                        if name == group and side == path["type"]]
            if not any(abs(abs(path["external"]) - abs(value)) <= TOLERANCE for value in expected):
                raise TimingError(f"path {start} to {end}: output delay {path['external']:.4f} differs "
                                  f"from effective.sdc")
        confirmed += 1
    return confirmed


# tables

def corner_folder(run, corner):
    found = sorted((run / "timing" / MODE).glob(f"{corner}_*"))
    if len(found) != 1:
        raise TimingError(f"{len(found)} folders for the {corner} corner in {run / 'timing' / MODE}")
    for name in ("setup.rpt", "hold.rpt", "effective.sdc", "sta.tsv"):
        if not (found[0] / name).is_file():
            raise TimingError(f"{found[0] / name} is missing")
    return found[0]


def corner_rows(folder):
    clocks, delays = read_sdc(folder / "effective.sdc")
    slacks, sinks = read_table(folder / "sta.tsv")
    for clock in (INPUT_CLOCK, OUTPUT_CLOCK, JTAG_CLOCK):
        if clock not in clocks:
            raise TimingError(f"{folder / 'effective.sdc'} has no clock {clock}")

    def against(direction, clock):
        ports = sorted(port for port, specs in delays[direction].items() if any(key[0] == clock for key in specs))
        if not ports:
            raise TimingError(f"{folder / 'effective.sdc'} has no {direction} delay against {clock}")
        return ports

    rows = input_rows(against("input", INPUT_CLOCK), INPUT_CLOCK, clocks, delays, slacks, sinks,
                      ("rise", "fall"), True)
    rows.append(output_row(against("output", OUTPUT_CLOCK), OUTPUT_CLOCK, delays, slacks))
    notes = []
    for port in against("input", JTAG_CLOCK):
        row = input_rows([port], JTAG_CLOCK, clocks, delays, slacks, sinks, ("rise",), False)[0]
        rows.append(row)
        count = row["endpoints"]
        notes.append(f"{port} figures cover the {count} endpoint{'s' if count > 1 else ''} at which a path "
                     f"from the pin is the worst listed.")
        if row["hold"] is None:
            notes.append(f"{port} has no hold figure, because another path has less hold slack at every "
                         f"endpoint that it reaches.")
    for port in against("output", JTAG_CLOCK):
        rows.append(output_row([port], JTAG_CLOCK, delays, slacks))

    used = [row for table_row in rows for row in table_row["used"]]
    confirmed = sum(check_reports(read_paths(folder / name), used, clocks, delays)
                    for name in ("setup.rpt", "hold.rpt"))
    return rows, notes, confirmed


def pin_group(ports):
    if len(ports) == 1:
        return ports[0]
    prefixes = {port.split("_")[0] for port in ports}
    if len(prefixes) == 1:
        return f"{prefixes.pop()}_* ({len(ports)})"
    return ", ".join(ports)


def figure(value, sign=True):
    if value is None:
        return "none"
    return f"{value:+.3f}" if sign else f"{value:.3f}"


def render(rows):
    header = ("pins", "edge", "delay max, min", "setup", "hold", "window", "implied max, min",
              "worst setup, hold")
    lines = []
    for row in rows:
        hold, hold_pin = row["hold"] if row["hold"] else (None, None)
        worst = row["setup"][1] if hold_pin in (None, row["setup"][1]) else f"{row['setup'][1]}, {hold_pin}"
        lines.append((f"{pin_group(row['pins'])} {row['direction']}", row["edge"],
                      f"{row['delay'][0]:.3f}, {row['delay'][1]:.3f}", figure(row["setup"][0]), figure(hold),
                      f"{figure(row['from'])} to {figure(row['until'])}",
                      f"{figure(row['implied'][0], False)}, {figure(row['implied'][1], False)}", worst))
    return "\n".join(simple_table(header, lines))


def main():
    parser = argparse.ArgumentParser(description="I/O timing at the pins from the sign-off timing reports")
    parser.add_argument("run", help="sign-off output folder, such as build/signoff/granville")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    output = [f".. generated by scripts/io_timing.py from {run}", ""]
    try:
        for corner in CORNERS:
            folder = corner_folder(run, corner)
            rows, notes, confirmed = corner_rows(folder)
            output += [f"{MODE} mode, {corner} corner ({folder.name}), slack in ns, {confirmed} paths of the "
                       f"path reports agree:", "", render(rows), ""]
            output += [f"* {note}" for note in notes] + [""]
    except (OSError, TimingError) as error:
        print(f"io_timing: {error}", file=sys.stderr)
        return 1

    output.append("Windows are in ns from the clock edge at its pin. An input must be valid over its window, "
                  "and an output is valid over its window. The implied delays are the input or output delays "
                  "against that edge at which the worst slack would be zero.")
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
