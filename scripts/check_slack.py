#!/usr/bin/env python3
import argparse
import re
import sys


def worst_slack(report):
    with open(report) as handle:
        for line in handle:
            match = re.match(r"worst slack (max|min)\s+(-?[0-9.]+)\s*$", line)
            if match:
                return match.group(1), float(match.group(2))
    raise SystemExit(f"check_slack: no 'worst slack' line in {report}")


def pending_row(pending, key):
    try:
        with open(pending) as handle:
            for line in handle:
                if line.split() and line.split()[0] == key:
                    return line.strip()
    except FileNotFoundError:
        pass
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("pending")
    parser.add_argument("--key", default="placed_setup_slack")
    args = parser.parse_args()
    check, slack = worst_slack(args.report)
    kind = "setup" if check == "max" else "hold"
    print(f"check_slack: worst {kind} slack {slack:.1f} ps in {args.report}")
    if slack >= 0:
        return 0
    row = pending_row(args.pending, args.key)
    if row is None:
        print(f"check_slack: FAIL, negative slack and no '{args.key}' row in {args.pending}")
        return 1
    print(f"check_slack: listed as pending: {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
