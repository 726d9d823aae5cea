#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# sessions of the pending rows slack:output_setup/MODE/CORNER
SESSIONS = [("func", "slow_1p08V_125C"), ("bist", "slow_1p08V_125C")]
# A slack item cannot name one endpoint, so those pending rows cover every output. Only this
# pin's miss stands on the list, at the figure that each row states for it.
PENDING_PORT = "jtag_tdo"
LISTED_MISS = re.compile(rf"\b{re.escape(PENDING_PORT)} misses [^.;]*? by (\d+)\.(\d+) ns")
# roles with items of their own
OTHER_ROLES = {"recovery", "removal", "clock gating setup", "clock gating hold"}
PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


class ReportError(Exception):
    pass


def output_slacks(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")

    slacks = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        kind, *fields = line.split("\t")
        if kind == "end":
            ended = True
        if kind != "slack":
            continue
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: cannot read the slack row {line!r}")
        side, role, at_port, value, endpoint, _ = fields
        if side != "max" or at_port != "1" or role in OTHER_ROLES:
            continue
        try:
            slack = float(value)
        except ValueError:
            raise ReportError(f"{path}:{number}: slack {value!r} of {endpoint} is no number") from None
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))

    if not ended:
        raise ReportError(f"{path} is cut off")
    if not slacks:
        raise ReportError(f"{path} holds no output setup slack")
    return slacks


# The listed figure of the pending port in a configuration's row for one session: the slack
# as a negative number and the count of decimals that the row states.
def listed_slack(pending, config, mode, corner):
    key = f"{config}:slack:output_setup/{mode}/{corner}"
    if not pending.is_file():
        raise ReportError(f"{pending} is missing")
    rows = [line for line in pending.read_text().splitlines() if line.split(maxsplit=1)[:1] == [key]]
    if len(rows) != 1:
        raise ReportError(f"{pending} has {len(rows)} rows {key}, not one")
    found = LISTED_MISS.search(rows[0])
    if not found:
        raise ReportError(f"{pending}: the row {key} states no figure for {PENDING_PORT}")
    whole, decimals = found.groups()
    return -float(f"{whole}.{decimals}"), len(decimals)


# tests/cases/output_slack_miss holds sign-off's rows cut down to four outputs, with tx_data[3]
# missing by 0.12 ns in func, and tests/cases/output_slack_tdo all 16 outputs with jtag_tdo at
# -1.6535 ns, worse than its listed figure. The check fails on both.
def main():
    parser = argparse.ArgumentParser(description="output setup slack beside the pending jtag_tdo rows")
    parser.add_argument("folder", type=Path, help="sign-off output folder")
    parser.add_argument("--config", default="granville", help="configuration whose pending rows list the miss")
    parser.add_argument("--pending", type=Path, default=PENDING, help="pending list")
    args = parser.parse_args()

    failed = False
    for mode, corner in SESSIONS:
        path = args.folder / "timing" / mode / corner / "sta.tsv"
        try:
            slacks = output_slacks(path)
            listed, decimals = listed_slack(args.pending, args.config, mode, corner)
        except ReportError as error:
            print(f"OUTPUT SLACK FAIL: {error}")
            failed = True
            continue
        missed = sorted((slack, endpoint) for endpoint, slack in slacks.items() if slack < 0 and endpoint != PENDING_PORT)
        for slack, endpoint in missed:
            print(f"OUTPUT SLACK FAIL: {endpoint} misses its budget by {-slack:.4f} ns in {mode}/{corner}")
        pending = slacks.get(PENDING_PORT)
        if pending is None:
            print(f"OUTPUT SLACK FAIL: {PENDING_PORT} is not timed in {mode}/{corner}")
            failed = True
        elif round(pending, decimals) < listed:
            print(f"OUTPUT SLACK FAIL: {PENDING_PORT} at {pending:+.4f} ns in {mode}/{corner} is worse than "
                  f"its listed {listed:+.{decimals}f} ns")
            failed = True
        shown = "not timed" if pending is None else f"{pending:+.4f} ns, listed {listed:+.{decimals}f}"
        print(f"{mode}/{corner}: {len(slacks)} output endpoints, {len(missed)} missing beside {PENDING_PORT} ({shown})")
        failed = failed or bool(missed)

    print("OUTPUT SLACK FAIL" if failed else "OUTPUT SLACK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
