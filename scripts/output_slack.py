#!/usr/bin/env python3
import sys
from pathlib import Path

# sessions of the pending rows slack:output_setup/MODE/CORNER
SESSIONS = [("func", "slow_1p08V_125C"), ("bist", "slow_1p08V_125C")]
# A slack item cannot name one endpoint, so those pending rows cover every output. Only this
# pin's miss stands on the list.
PENDING_PORT = "jtag_tdo"
# roles with items of their own
OTHER_ROLES = {"recovery", "removal", "clock gating setup", "clock gating hold"}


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


# tests/cases/output_slack_miss holds sign-off's rows cut down to four outputs, with tx_data[3]
# missing by 0.12 ns in func, and the check fails on it.
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: output_slack.py SIGNOFF_OUT_FOLDER")
    folder = Path(sys.argv[1])

    failed = False
    for mode, corner in SESSIONS:
        path = folder / "timing" / mode / corner / "sta.tsv"
        try:
            slacks = output_slacks(path)
        except ReportError as error:
            print(f"OUTPUT SLACK FAIL: {error}")
            failed = True
            continue
        missed = sorted((slack, endpoint) for endpoint, slack in slacks.items() if slack < 0 and endpoint != PENDING_PORT)
        for slack, endpoint in missed:
            print(f"OUTPUT SLACK FAIL: {endpoint} misses its budget by {-slack:.4f} ns in {mode}/{corner}")
        pending = slacks.get(PENDING_PORT)
        shown = "not timed" if pending is None else f"{pending:+.4f} ns"
        print(f"{mode}/{corner}: {len(slacks)} output endpoints, {len(missed)} missing beside {PENDING_PORT} ({shown})")
        failed = failed or bool(missed)

    print("OUTPUT SLACK FAIL" if failed else "OUTPUT SLACK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
