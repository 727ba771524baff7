#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

# CELL CLASSES
CLASSES = [
    ("macro views", re.compile(r"^fakeram")),
    ("clock gates", re.compile(r"^ICG")),
    ("registers and latches", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")),
    ("clock buffers", None),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")),
    ("other logic", re.compile(r".")),
]
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clknet|delaybuf)")

# UNITS
# Instance name prefixes, first match wins. Registers keep their RTL names,
# while the logic that synthesis maps and the cells that layout adds carry
# generated names, so they fall to the last row.
UNITS = [
    ("line buffer macros", r"^u_linebuf\.g_row\[\d+\]\.u_(left|right)\.u_ram$"),
    ("line buffer macro wrappers", r"^u_linebuf\.g_row\[\d+\]\.u_(left|right)\."),
    ("line buffer readers", r"^u_linebuf\.g_row\[\d+\]\.u_pair\.u_reader_"),
    ("line buffer pairs, other", r"^u_linebuf\.g_row\[\d+\]\.u_pair\."),
    ("line buffer input stage", r"^u_linebuf\.u_input\."),
    ("line buffer sequencer", r"^u_linebuf\."),
    ("left eye", r"^u_filters\.u_left\."),
    ("right eye", r"^u_filters\.u_right\."),
    ("filter pipes", r"^u_filters\."),
    ("lanes", r"^u_lanes\.g_lane\["),
    ("selector and confidence", r"^u_lanes\.(g_select|u_conf)"),
    ("lane inputs and tag delay", r"^u_lanes\."),
    ("output FIFO macros", r"^u_outfifo\.g_bank\[\d+\]\.u_sram\.u_ram$"),
    ("output FIFO macro wrappers", r"^u_outfifo\.g_bank\["),
    ("output FIFO and staging", r"^u_outfifo\."),
    ("BIST, TAP, registers, status", r"^(u_bist|u_tap|u_regs|u_status|u_reg_icg|u_reg_rst_sync|u_rst_sync|u_rev)\."),
    ("spares", r"^spare_"),
    ("clock tree", r"^(clkbuf|clkload|clknet|delaybuf)"),
    ("cells without a unit name", r"."),
]


def fail(message):
    sys.exit(f"power_split: {message}")


def cell_class(instance, cell):
    if CLOCK_BUFFER.match(instance) and not cell.startswith("ICG"):
        return "clock buffers"
    for name, pattern in CLASSES:
        if pattern is not None and pattern.match(cell):
            return name
    fail(f"no class for {instance} ({cell})")


def read(path):
    rows = []
    try:
        with open(path) as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader)
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header {header}")
            for line, row in enumerate(reader, 2):
                if len(row) != 6:
                    fail(f"{path}:{line}: {len(row)} fields")
                try:
                    rows.append((row[0].replace("\\", ""), row[1], *map(float, row[2:])))
                except ValueError:
                    fail(f"{path}:{line}: unreadable figure")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path}: no instance")
    return rows


def table(title, sums, total, order):
    print(f"{title:34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for name in order:
        if name not in sums:
            continue
        count, internal, switching, leakage, whole = sums[name]
        print(f"{name:34s} {count:7d} {internal:9.2f} {switching:9.2f} {leakage:8.2f} {whole:8.2f}")
    print(f"{'sum':34s} {sum(s[0] for s in sums.values()):7d} {'':9s} {'':9s} {'':8s} {total:8.2f}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Sums the sign-off's instance power by cell class and by unit, in mW.")
    parser.add_argument("instances", nargs="+", help="power/instances.tsv of one or more sign-off runs")
    args = parser.parse_args()
    for path in args.instances:
        rows = read(path)
        classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        total = 0.0
        for instance, cell, internal, switching, leakage, whole in rows:
            for sums, key in ((classes, cell_class(instance, cell)),
                              (units, next(name for name, pattern in UNITS if re.match(pattern, instance)))):
                entry = sums[key]
                entry[0] += 1
                entry[1] += internal * 1e3
                entry[2] += switching * 1e3
                entry[3] += leakage * 1e3
                entry[4] += whole * 1e3
            total += whole * 1e3
        print(f"# {path}")
        table("cell class", classes, total, [name for name, _ in CLASSES])
        table("unit", units, total, [name for name, _ in UNITS])


if __name__ == "__main__":
    main()
