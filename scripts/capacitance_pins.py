#!/usr/bin/env python3
"""Fails when any capacitance item of a sign-off report has a pin over its limit other than the
jtag_tdo pad's outside pin.

A capacitance item of sign-off's electrical check is one mode and one corner with every pin of
the design in it, so the pending rows electrical:capacitance/* cover a miss on any pin. This
check stands in for the one pin that they are meant to cover. It reads each item's line,
"N pins over; worst PIN VALUE fF (at most LIMIT), ...", in which the pins over are shown worst
first: an item passes here when no pin is over, or when exactly one is and it is the listed pin.
"""
import json
import re
import sys
from pathlib import Path

# The one pin that the pending rows are meant to cover (signoff/pending).
PENDING_PIN = "u_pad_jtag_tdo/pad"
LINE = re.compile(r"(\d+) pins over; worst (\S+) ")


class ReportError(Exception):
    pass


def capacitance_items(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        electrical = report["checks"]["electrical"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path} holds no electrical check ({error!r})") from None
    if electrical.get("status") == "n/a":
        raise ReportError(f"{path}: the electrical check was not run")
    items = electrical.get("items", [])
    if errors := [item.get("name") for item in items if item.get("status") == "error"]:
        raise ReportError(f"{path}: electrical items that could not run: {', '.join(map(str, errors))}")
    items = [item for item in items if item.get("name", "").startswith("capacitance/")]
    if not items:
        raise ReportError(f"{path} holds no capacitance item")
    return items


def judge(item):
    """Returns (pins over, worst pin) or raises ReportError on a line it cannot read."""
    name, status, text = item.get("name"), item.get("status"), item.get("text", "")
    match = LINE.match(text)
    if status not in ("pass", "fail") or not match:
        raise ReportError(f"{name}: cannot read the item ({status}: {text!r})")
    over, worst = int(match.group(1)), match.group(2)
    if (over == 0) != (status == "pass"):
        raise ReportError(f"{name}: status {status} disagrees with {over} pins over")
    return over, worst


# tests/cases/capacitance_miss/report.json holds an electrical check cut down to four capacitance
# items, two of them with a core pin over (beside the jtag_tdo pad, and alone), and the check
# fails on it.
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: capacitance_pins.py SIGNOFF_OUT_FOLDER")
    path = Path(sys.argv[1]) / "report.json"

    try:
        items = capacitance_items(path)
    except ReportError as error:
        print(f"CAPACITANCE PINS FAIL: {error}")
        return 1

    failed = False
    for item in items:
        try:
            over, worst = judge(item)
        except ReportError as error:
            print(f"CAPACITANCE PINS FAIL: {error}")
            failed = True
            continue
        if over == 0:
            print(f"{item['name']}: no pin over")
        elif over == 1 and worst == PENDING_PIN:
            print(f"{item['name']}: {PENDING_PIN} alone over (pending)")
        else:
            print(f"CAPACITANCE PINS FAIL: {item['name']}: {item['text']}")
            failed = True

    print(f"{len(items)} capacitance items read")
    print("CAPACITANCE PINS FAIL" if failed else "CAPACITANCE PINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
