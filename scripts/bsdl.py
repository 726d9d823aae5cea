#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENTITY = "granville"
PIN_MAP_NAME = "DIE"

# instructions of IEEE 1149.1 itself, while the chip's own are declared private
STANDARD_INSTRUCTIONS = {"EXTEST", "SAMPLE", "PRELOAD", "BYPASS", "IDCODE", "USERCODE", "INTEST",
                         "RUNBIST", "CLAMP", "HIGHZ"}

# Scan shift runs through the TAP's own flops, so boundary scan needs both test pins low. They
# have no boundary cells and are declared as compliance-enable pins.
COMPLIANCE_PINS = ("test_mode", "test_scan_en")

# The interface names no cell design. Input cells capture and shift only, which is the
# observe-only BC_4, and output cells capture the core's value in EXTEST and SAMPLE alike,
# which is BC_1. No output has a control cell, so none may sit on a tri-state pad.
CELL_DESIGN = {"input": "BC_4", "output2": "BC_1"}

# TCK may stop in either state, because the TAP holds no dynamic logic.
TCK_STOP = "BOTH"

TAP_FUNCTIONS = {
    "TCK": "TAP_SCAN_CLOCK",
    "TMS": "TAP_SCAN_MODE",
    "TDI": "TAP_SCAN_IN",
    "TDO": "TAP_SCAN_OUT",
    "TAP reset": "TAP_SCAN_RESET",
}


class SpecError(Exception):
    pass


def section_lines(lines, title):
    for number, line in enumerate(lines[:-1]):
        underline = lines[number + 1]
        if line.strip() == title and underline and set(underline) <= set("=-~^") and len(underline) >= len(title):
            return number + 2
    raise SpecError(f"no section {title!r}")


# simple reStructuredText table: rule, header, rule, rows, rule. A row whose first column is
# blank continues the row above it.
def first_table(lines, start):
    number = start
    while number < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[number]):
        if re.fullmatch(r"([-~^])\1+", lines[number]):
            break
        number += 1
    if number >= len(lines) or not lines[number].startswith("="):
        raise SpecError(f"no table after line {start}")
    rule = lines[number]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]

    def cells(line):
        padded = line.ljust(len(rule))
        columns = []
        for index, (begin, _) in enumerate(spans):
            stop = spans[index + 1][0] if index + 1 < len(spans) else len(padded)
            columns.append(padded[begin:stop].strip())
        return columns

    header = cells(lines[number + 1])
    if lines[number + 2] != rule:
        raise SpecError(f"table at line {number + 1} has no rule under its header")
    rows = []
    number += 3
    while number < len(lines) and lines[number] != rule:
        line = lines[number]
        if line.strip():
            columns = cells(line)
            if columns[0]:
                rows.append(columns)
            elif rows:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], columns)]
            else:
                raise SpecError(f"line {number + 1} continues no row")
        number += 1
    if number >= len(lines):
        raise SpecError(f"table with header {header} has no closing rule")
    return header, rows


def read_ports(lines):
    header, rows = first_table(lines, section_lines(lines, "Ports"))
    if header[:2] != ["port", "dir"] or "pad cell" not in header or "function" not in header:
        raise SpecError(f"port table header {header}")
    pad_column = header.index("pad cell")
    function_column = header.index("function")
    ports = {}
    for row in rows:
        for name in row[0].split(","):
            match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", name.strip())
            if not match:
                raise SpecError(f"port {name.strip()!r} cannot be read")
            direction = row[1]
            if direction not in ("in", "out", "inout"):
                raise SpecError(f"port {match.group(1)} has direction {direction!r}")
            width = None
            if match.group(2):
                if int(match.group(3)) != 0:
                    raise SpecError(f"port {name.strip()} does not end at bit 0")
                width = int(match.group(2)) + 1
            ports[match.group(1)] = {
                "direction": direction,
                "width": width,
                "pad": row[pad_column],
                "function": row[function_column],
            }
    return ports


def read_tap(lines):
    start = section_lines(lines, "TAP")
    text = " ".join(lines[start:start + 40])
    match = re.search(r"instruction register has (\d+) bits, captures ``([01]+)``", text)
    if not match:
        raise SpecError("the instruction register's length and capture value are not stated")
    length = int(match.group(1))
    capture = match.group(2)
    if len(capture) != length:
        raise SpecError(f"IR capture {capture} is not {length} bits")

    header, rows = first_table(lines, start)
    if header[:3] != ["instruction", "code", "length"]:
        raise SpecError(f"instruction table header {header}")
    instructions = {}
    other = None
    for name, code, bits, register in rows:
        if name == "other":
            other = (int(bits), register)
            continue
        if not re.fullmatch(r"[A-Z][A-Z0-9_]*", name) or not re.fullmatch(r"[01]+", code):
            raise SpecError(f"instruction row {name} {code} cannot be read")
        if len(code) != length:
            raise SpecError(f"instruction {name} has a {len(code)}-bit code")
        if code in (entry["code"] for entry in instructions.values()):
            raise SpecError(f"code {code} is given twice")
        instructions[name] = {"code": code, "length": int(bits), "register": register}
    for name in ("EXTEST", "SAMPLE", "IDCODE", "BYPASS"):
        if name not in instructions:
            raise SpecError(f"no {name} instruction")
    if instructions["BYPASS"]["code"] != "1" * length or instructions["BYPASS"]["length"] != 1:
        raise SpecError("BYPASS must be the all-ones code with a 1-bit register")
    if other != (1, "BYPASS"):
        raise SpecError("unused codes are not stated to select BYPASS")
    if instructions["EXTEST"]["length"] != instructions["SAMPLE"]["length"]:
        raise SpecError("EXTEST and SAMPLE give different boundary lengths")

    idcode = re.search(r"``0x([0-9A-Fa-f]{8})``", instructions["IDCODE"]["register"])
    if not idcode or instructions["IDCODE"]["length"] != 32:
        raise SpecError("IDCODE value cannot be read")
    idcode_bits = format(int(idcode.group(1), 16), "032b")
    if idcode_bits[-1] != "1":
        raise SpecError("IDCODE bit 0 must be 1")
    return {"length": length, "capture": capture, "instructions": instructions, "idcode": idcode_bits}


def expand_cells(text, ports):
    names = []
    for item in re.findall(r"``([^`]+)``", text):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)(?:\.\.(\d+))?\])?", item)
        if not match:
            raise SpecError(f"cell {item!r} cannot be read")
        port = match.group(1)
        if port not in ports:
            raise SpecError(f"cell {item!r} names an unknown port")
        width = ports[port]["width"]
        if match.group(2) is None:
            if width is not None:
                raise SpecError(f"cell {item!r} names the whole vector {port}")
            names.append((port, None))
            continue
        if width is None:
            raise SpecError(f"cell {item!r} indexes the scalar port {port}")
        first = int(match.group(2))
        last = int(match.group(3)) if match.group(3) is not None else first
        step = 1 if last >= first else -1
        for bit in range(first, last + step, step):
            if bit >= width:
                raise SpecError(f"cell {item!r} names bit {bit} of {port}, which has {width}")
            names.append((port, bit))
    return names


def read_boundary(lines, ports):
    header, rows = first_table(lines, section_lines(lines, "Boundary register"))
    if header[0] != "bits":
        raise SpecError(f"boundary table header {header}")
    cells = {}
    for bits, text in rows:
        match = re.fullmatch(r"(\d+)(?:\.\.(\d+))?", bits)
        if not match:
            raise SpecError(f"boundary row {bits!r} has no cell index")
        first = int(match.group(1))
        last = int(match.group(2)) if match.group(2) else first
        if last < first:
            raise SpecError(f"boundary row {bits} runs backwards")
        kinds = re.findall(r"\b(?:in|out)puts?\b", re.sub(r"``[^`]*``", "", text))
        if len(kinds) > 1:
            raise SpecError(f"boundary row {bits} runs on into a line of {kinds[1]} without a cell index")
        kind = text.split()[0] if text else ""
        if kind in ("input", "inputs"):
            function = "input"
        elif kind in ("output", "outputs"):
            function = "output2"
        else:
            raise SpecError(f"boundary row {bits} has cells of unknown kind {kind!r}")
        names = expand_cells(text, ports)
        if len(names) != last - first + 1:
            raise SpecError(f"boundary row {bits} lists {len(names)} cells")
        for index, (port, bit) in zip(range(first, last + 1), names):
            if index in cells:
                raise SpecError(f"boundary cell {index} is given twice")
            entry = ports[port]
            if function == "input" and entry["direction"] != "in":
                raise SpecError(f"input cell {index} sits on {entry['direction']} port {port}")
            if function == "output2":
                if entry["direction"] != "out":
                    raise SpecError(f"output cell {index} sits on {entry['direction']} port {port}")
                if "Tri" in entry["pad"]:
                    raise SpecError(f"output cell {index} drives the tri-state pad of {port} with no control cell")
            cells[index] = (port, bit, function)
    if not cells:
        raise SpecError("the boundary table lists no cell")
    missing = sorted(set(range(max(cells) + 1)) - set(cells))
    if missing:
        raise SpecError(f"no boundary cell {', '.join(map(str, missing))}")
    seen = {}
    for index, (port, bit, _) in sorted(cells.items()):
        if (port, bit) in seen:
            raise SpecError(f"boundary cells {seen[(port, bit)]} and {index} both sit on {port_reference(port, bit)}")
        seen[(port, bit)] = index
    return [cells[index] for index in range(len(cells))]


def port_reference(port, bit):
    return port if bit is None else f"{port}({bit})"


def pin_names(port, entry):
    if entry["width"] is None:
        return port
    return "(" + ", ".join(f"{port}_{bit}" for bit in reversed(range(entry["width"]))) + ")"


def tap_ports(ports):
    found = {}
    for port, entry in ports.items():
        for function, attribute in TAP_FUNCTIONS.items():
            if re.match(rf"{function}\b", entry["function"]):
                if attribute in found:
                    raise SpecError(f"{found[attribute]} and {port} are both {function}")
                found[attribute] = port
    missing = set(TAP_FUNCTIONS.values()) - set(found)
    if missing:
        raise SpecError(f"no TAP port for {', '.join(sorted(missing))}")
    return found


def string_lines(items, indent="    "):
    # one quoted piece per item, joined with the concatenation operator
    return [f'{indent}"{item}{", " if number < len(items) - 1 else ""}"' + (" &" if number < len(items) - 1 else ";")
            for number, item in enumerate(items)]


def write_bsdl(ports, tap, cells):
    taps = tap_ports(ports)
    tck_rate = re.search(r"(\d+(?:\.\d+)?) MHz", ports[taps["TAP_SCAN_CLOCK"]]["function"])
    if not tck_rate:
        raise SpecError("the TCK rate is not stated")
    for pin in COMPLIANCE_PINS:
        if ports.get(pin, {}).get("direction") != "in":
            raise SpecError(f"compliance pin {pin} is not an input")
    with_cells = {port for port, _, _ in cells}
    boundary_length = tap["instructions"]["EXTEST"]["length"]
    if boundary_length != len(cells):
        raise SpecError(f"EXTEST selects {boundary_length} bits, the table gives {len(cells)} cells")

    # outputs without a cell and the analog pins are linkage, so that no tool expects a cell
    # on them
    modes = {}
    for port, entry in ports.items():
        if port in with_cells or port in taps.values() or port in COMPLIANCE_PINS:
            modes[port] = entry["direction"]
        elif entry["direction"] == "in":
            raise SpecError(f"input {port} has neither a boundary cell nor a compliance pattern")
        else:
            modes[port] = "linkage"
    linkage = [port for port, mode in modes.items() if mode == "linkage"]

    out = [
        "-- generated by scripts/bsdl.py from the Granville-VSB interface, sections Ports and TAP",
        "-- change the specification and rerun the script rather than editing this file",
        "",
        f"entity {ENTITY} is",
        "",
        f'  generic (PHYSICAL_PIN_MAP : string := "{PIN_MAP_NAME}");',
        "",
        "  port (",
    ]
    declarations = []
    for port, entry in ports.items():
        kind = "bit" if entry["width"] is None else f"bit_vector({entry['width'] - 1} downto 0)"
        declarations.append(f"    {port:<14}: {modes[port]:<7} {kind}")
    out += [line + (";" if number < len(declarations) - 1 else "") for number, line in enumerate(declarations)]
    out += [
        "  );",
        "",
        "  use STD_1149_1_2001.all;",
        "",
        f'  attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";',
        "",
        f"  attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;",
        "",
        f"  constant {PIN_MAP_NAME} : PIN_MAP_STRING :=",
    ]
    out += string_lines([f"{port}:{pin_names(port, entry)}" for port, entry in ports.items()])
    out.append("")

    rate = float(tck_rate.group(1))
    out += [
        f"  attribute TAP_SCAN_IN    of {taps['TAP_SCAN_IN']} : signal is true;",
        f"  attribute TAP_SCAN_MODE  of {taps['TAP_SCAN_MODE']} : signal is true;",
        f"  attribute TAP_SCAN_OUT   of {taps['TAP_SCAN_OUT']} : signal is true;",
        f"  attribute TAP_SCAN_CLOCK of {taps['TAP_SCAN_CLOCK']} : signal is ({rate:.1f}e6, {TCK_STOP});",
        f"  attribute TAP_SCAN_RESET of {taps['TAP_SCAN_RESET']} : signal is true;",
        "",
        f"  attribute COMPLIANCE_PATTERNS of {ENTITY} : entity is",
        f'    "({", ".join(COMPLIANCE_PINS)}) ({"0" * len(COMPLIANCE_PINS)})";',
        "",
        f"  attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {tap['length']};",
        "",
    ]

    # SAMPLE and PRELOAD share one code, because 1149.1-2001 tools look for both names. Every
    # code that the table leaves free selects BYPASS and is listed under it.
    instructions = tap["instructions"]
    opcodes = []
    for name, entry in instructions.items():
        if name == "BYPASS":
            continue
        opcodes.append((name, [entry["code"]]))
        if name == "SAMPLE" and "PRELOAD" not in instructions:
            opcodes.append(("PRELOAD", [entry["code"]]))
    used = {entry["code"] for entry in instructions.values()}
    free = [format(code, f"0{tap['length']}b") for code in range(2 ** tap["length"])]
    opcodes.append(("BYPASS", [instructions["BYPASS"]["code"]] + [code for code in free if code not in used]))
    out.append(f"  attribute INSTRUCTION_OPCODE of {ENTITY} : entity is")
    out += string_lines([f"{name} ({', '.join(codes)})" for name, codes in opcodes])
    out += [
        "",
        f'  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{tap["capture"]}";',
    ]
    private = [name for name in instructions if name not in STANDARD_INSTRUCTIONS]
    if private:
        out.append(f'  attribute INSTRUCTION_PRIVATE of {ENTITY} : entity is "{", ".join(private)}";')

    idcode = tap["idcode"]
    out += [
        "",
        f"  attribute IDCODE_REGISTER of {ENTITY} : entity is",
        f'    "{idcode[0:4]}" &              -- version',
        f'    "{idcode[4:20]}" &  -- part number',
        f'    "{idcode[20:31]}" &       -- manufacturer',
        '    "1";',
        "",
    ]

    access = [
        "BOUNDARY (EXTEST, SAMPLE, PRELOAD)",
        "DEVICE_ID (IDCODE)",
        "BYPASS (BYPASS)",
    ]
    for name in private:
        access.append(f"{name}[{instructions[name]['length']}] ({name})")
    out.append(f"  attribute REGISTER_ACCESS of {ENTITY} : entity is")
    out += string_lines(access)
    out += [
        "",
        f"  attribute BOUNDARY_LENGTH of {ENTITY} : entity is {len(cells)};",
        "",
        f"  attribute BOUNDARY_REGISTER of {ENTITY} : entity is",
        f"    -- num {'cell':<5} {'port':<17} {'function':<9} safe",
    ]
    entries = [f"{index:<4} ({CELL_DESIGN[function] + ',':<5} {port_reference(port, bit) + ',':<17} {function + ',':<9} X)"
               for index, (port, bit, function) in enumerate(cells)]
    out += string_lines(entries)
    out += [
        "",
        f"  attribute DESIGN_WARNING of {ENTITY} : entity is",
    ]
    warnings = [
        f"{taps['TAP_SCAN_RESET']} must be held low at power-up, or the TAP can start in ",
        "EXTEST and drive the output bus.",
    ]
    if linkage:
        names = linkage[0] if len(linkage) == 1 else f"{', '.join(linkage[:-1])} and {linkage[-1]}"
        warnings[-1] += " "
        warnings.append(f"{names} have no boundary cells and are declared linkage.")
    out += [f'    "{text}"' + (" &" if number < len(warnings) - 1 else ";") for number, text in enumerate(warnings)]
    out += [
        "",
        f"end {ENTITY};",
    ]
    return "\n".join(out) + "\n"


# count line as 8 hex digits like the other case files, then one cell a line from the cell
# nearest TDO: port, bit (0 for a scalar port) and BSDL function
def write_order(cells):
    lines = [f"{len(cells):08x} boundary cells, generated by scripts/bsdl.py from the Granville-VSB interface"]
    lines += [f"{port} {0 if bit is None else bit} {function}" for port, bit, function in cells]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="BSDL and boundary order file from the interface specification")
    parser.add_argument("--spec", default=ROOT / "doc" / "interface.rst", type=Path)
    parser.add_argument("--bsdl", default=ROOT / "doc" / "granville.bsd", type=Path)
    parser.add_argument("--order", default=ROOT / "tests" / "cases" / "boundary_order.txt", type=Path)
    arguments = parser.parse_args()

    try:
        lines = arguments.spec.read_text().splitlines()
        ports = read_ports(lines)
        tap = read_tap(lines)
        cells = read_boundary(lines, ports)
        bsdl = write_bsdl(ports, tap, cells)
    except (SpecError, OSError) as error:
        print(f"bsdl: {arguments.spec}: {error}", file=sys.stderr)
        return 1

    arguments.bsdl.write_text(bsdl)
    arguments.order.write_text(write_order(cells))
    print(f"bsdl: {len(cells)} boundary cells, {arguments.bsdl} and {arguments.order} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
