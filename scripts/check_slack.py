#!/usr/bin/env python3
import re
import sys

KEY = "placed_setup_slack"


def worst_slack(report):
    with open(report) as handle:
        for line in handle:
            match = re.match(r"worst slack max\s+(-?[0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"check_slack: no 'worst slack max' line in {report}")


def pending_row(pending):
    try:
        with open(pending) as handle:
            for line in handle:
                if line.split() and line.split()[0] == KEY:
                    return line.strip()
    except FileNotFoundError:
        pass
    return None


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_slack.py PLACE_TIMING_REPORT PENDING")
    slack = worst_slack(sys.argv[1])
    print(f"check_slack: worst placed setup slack {slack:.1f} ps")
    if slack >= 0:
        return 0
    row = pending_row(sys.argv[2])
    if row is None:
        print(f"check_slack: FAIL, negative slack and no '{KEY}' row in {sys.argv[2]}")
        return 1
    print(f"check_slack: listed as pending: {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
