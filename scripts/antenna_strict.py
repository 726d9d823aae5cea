#!/usr/bin/env python3
"""Runs the stricter copy of the kit's antenna deck on a GDS and fails when a gate's
cumulative metal ratio (rule Ant.b) is above the bar of 220, or when the deck reports any
other antenna rule.

The stricter copy is the kit's antenna.drc with the three changes that the sign-off tool's
notes on closing give for IHP: no net counts as protected as a whole (has_diode is 0), and
each layer's ratio is taken as 0 where a diffusion of more than 0.16 um2 is joined to the gate
through the layers up to that one, and counted otherwise. A diode or a driver that only a
higher metal joins therefore protects the gate on that metal and above, not below. The
kit's own deck counts it on every layer, and sign-off's antenna check does not see the gates
inside the SRAMs. The deck is written into the build folder from the kit's file each run;
a kit deck in which a change does not apply exactly once fails the check.

Ant.b marks every gate from a ratio of 200, the kit's limit; a ratio up to 220 may stand
(the specification's bar for this deck). Every marker of another rule fails. The report
gives, for each gate shape marked, its highest cumulative ratio, the metal at which it is
reached and the shape's lower left corner in um. A deck that stops, a report that is missing
or a marker whose ratio cannot be read fails.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

BAR = 220.0
DECK = "libs.tech/klayout/tech/drc/rule_decks"
# Ant.b_<metal> reports the cumulative ratio under these names
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def strict_deck(deck_dir):
    """The kit's antenna deck with the three changes of the notes on closing, and its own
    folder named, since it is run from the build folder."""
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        text = handle.read()
    changes = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in changes:
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != 1:
            raise RuntimeError(f"the kit's antenna deck has {count} places for {pattern!r}, not 1")
    return text


def read_markers(report):
    """(category, gate polygon, values) of each marker in the deck's report."""
    root = ElementTree.parse(report).getroot()
    if root.find("categories") is None or root.find("items") is None:
        raise RuntimeError(f"{report} has no categories or items")
    markers = []
    for item in root.find("items").findall("item"):
        category = item.findtext("category", "").strip("'")
        polygon = None
        values = {}
        for value in item.find("values").findall("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon: ") and polygon is None:
                polygon = [tuple(float(c) for c in point.split(","))
                           for point in text[len("polygon: "):].strip("()").split(";")]
            else:
                raise RuntimeError(f"marker of {category}: value not understood: {text!r}")
        markers.append((category, polygon, values))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="granville")
    parser.add_argument("--build", required=True, help="folder for the deck, its log and report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    # The deck takes a relative report path from the input's folder: both are made absolute.
    args.gds = os.path.abspath(args.gds)
    args.build = os.path.abspath(args.build)
    try:
        if not os.path.isfile(args.gds):
            raise RuntimeError(f"no GDS {args.gds}")
        os.makedirs(args.build, exist_ok=True)
        deck = os.path.join(args.build, "strict.drc")
        with open(deck, "w") as handle:
            handle.write(strict_deck(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", DECK)))
        report = os.path.join(args.build, "antenna.lyrdb")
        log = os.path.join(args.build, "antenna.log")
        if os.path.exists(report):
            os.remove(report)
        with open(log, "w") as handle:
            run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
                                  "-rd", f"topcell={args.top}", "-rd", f"report={report}",
                                  "-rd", f"threads={args.threads}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            raise RuntimeError(f"the deck stopped with exit status {run.returncode} (see {log})")
        if not os.path.isfile(report):
            raise RuntimeError(f"the deck wrote no report (see {log})")
        markers = read_markers(report)
    except (OSError, RuntimeError, KeyError, ValueError, ElementTree.ParseError) as error:
        print(f"ANTENNA STRICT FAIL: {error}")
        return 1

    gates = {}
    others = []
    for category, polygon, values in markers:
        rule = re.fullmatch(r"Ant\.b_(\w+)", category)
        if rule is None or rule.group(1) not in CUMULATIVE:
            others.append(category)
            continue
        name = CUMULATIVE[rule.group(1)]
        if polygon is None or name not in values:
            print(f"ANTENNA STRICT FAIL: a marker of {category} gives no gate or no {name}")
            return 1
        corner = (min(x for x, _ in polygon), min(y for _, y in polygon))
        ratio = values[name]
        # the lowest metal at which the gate's highest ratio is reached
        order = list(CUMULATIVE).index(rule.group(1))
        if corner not in gates or (ratio, -order) > (gates[corner][0], -gates[corner][2]):
            gates[corner] = (ratio, rule.group(1), order)
    over = sorted((item for item in gates.items() if item[1][0] > BAR), key=lambda g: -g[1][0])
    seconds = time.time() - start
    verdict = "FAIL" if over or others else "PASS"
    if gates:
        highest = f"highest cumulative ratio {max(ratio for ratio, _, _ in gates.values()):.1f}"
    else:
        highest = "no gate at the kit's limit of 200 or above"
    print(f"ANTENNA STRICT {verdict}: {len(markers)} markers, {len(gates)} gate shapes marked "
          f"by Ant.b, {highest}, {len(over)} of them above {BAR:.0f}, "
          f"{len(others)} markers of other rules ({seconds:.0f} s)")
    for corner, (ratio, metal, _) in sorted(gates.items(), key=lambda g: -g[1][0]):
        mark = " above the bar" if ratio > BAR else ""
        print(f"  {ratio:.1f} at {metal}, gate shape at ({corner[0]:.3f}, {corner[1]:.3f}){mark}")
    for category in sorted(set(others)):
        print(f"  {others.count(category)} markers of {category}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
