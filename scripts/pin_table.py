#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
EDGES = ("west", "south", "east", "north")


# DEF

def read_pins(path):
    units = 1000.0
    die = None
    pins = []
    inside = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[6]) / units, int(words[7]) / units)
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                pin = {"name": words[1], "direction": "", "use": "", "layer": None, "at": None}
                pins.append(pin)
            if not inside or pin is None:
                continue
            for key, field in (("DIRECTION", "direction"), ("USE", "use")):
                if key in words:
                    pin[field] = words[words.index(key) + 1]
            if "LAYER" in words and pin["layer"] is None:
                pin["layer"] = words[words.index("LAYER") + 1]
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    pin["at"] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
    if die is None:
        sys.exit(f"pin_table: no DIEAREA in {path}")
    return die, [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]


def edge_of(pin, die):
    x, y = pin["at"]
    width, height = die
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    return edge, (y if edge in ("west", "east") else x)


# GROUPS
# Bits of one bus that lie within cluster_gap of each other share a row. A bus
# that falls apart into more pieces than max_rows gets one row with its span.

def index_ranges(indices):
    indices = sorted(indices, reverse=True)
    ranges = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous - 1:
            ranges.append((start, previous))
            start = index
        previous = index
    ranges.append((start, previous))
    return ",".join(f"{high}" if high == low else f"{high}:{low}" for high, low in ranges)


def rows_of_edge(pins, cluster_gap, max_rows):
    buses = defaultdict(list)
    for pin in pins:
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses[base].append((pin["position"], index, pin))

    rows = []
    for base, bits in buses.items():
        bits.sort(key=lambda bit: bit[0])
        pieces = [[bits[0]]]
        for bit in bits[1:]:
            if bit[0] - pieces[-1][-1][0] > cluster_gap:
                pieces.append([])
            pieces[-1].append(bit)
        spread = len(pieces) > max_rows
        if spread:
            pieces = [bits]
        for piece in pieces:
            indices = [index for _, index, _ in piece if index is not None]
            name = f"{base}[{index_ranges(indices)}]" if indices else base
            positions = [position for position, _, _ in piece]
            steps = [high - low for low, high in zip(positions, positions[1:])]
            first = piece[0][2]
            rows.append({
                "name": name,
                "direction": {"INPUT": "in", "OUTPUT": "out"}.get(first["direction"], first["direction"].lower()),
                "layer": "/".join(sorted({pin["layer"] for _, _, pin in piece})),
                "count": len(piece),
                "first": positions[0],
                "last": positions[-1],
                "step": "spread" if spread else (f"{min(steps):.3f}" if steps else ""),
            })
    return sorted(rows, key=lambda row: row["first"])


# TABLES

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pin_tables(die, pins, cluster_gap, max_rows):
    by_edge = defaultdict(list)
    for pin in pins:
        edge, position = edge_of(pin, die)
        pin["position"] = position
        by_edge[edge].append(pin)

    text = []
    for edge in EDGES:
        if not by_edge[edge]:
            continue
        axis = "y" if edge in ("west", "east") else "x"
        rows = rows_of_edge(by_edge[edge], cluster_gap, max_rows)
        body = [(f"``{row['name']}``", row["direction"], row["layer"], row["count"],
                 f"{row['first']:.3f}", f"{row['last']:.3f}" if row["count"] > 1 else "", row["step"])
                for row in rows]
        text.append(f"{edge}, {len(by_edge[edge])} pins, positions in {axis}")
        text.append("")
        text.append(table(("Pins", "Dir", "Layer", "Count", f"First {axis} (um)", f"Last {axis} (um)", "Step (um)"), body))
        text.append("")
    return "\n".join(text)


# SCAN CHAINS

def chain_table(path, pins):
    at = {pin["name"]: pin["at"] for pin in pins}
    body = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)\s+latches\s+(\d+)\s+longest_hop_um\s+([\d.]+)", line)
            if not match:
                continue
            chain, length, latches, hop = match.groups()
            scan_in = at.get(f"scan_in[{chain}]")
            scan_out = at.get(f"scan_out[{chain}]")
            body.append((chain, f"{int(length):,}", latches, hop,
                         f"{scan_in[0]:.3f}" if scan_in else "missing",
                         f"{scan_out[0]:.3f}" if scan_out else "missing"))
    if not body:
        sys.exit(f"pin_table: no chain lines in {path}")
    return table(("Chain", "Elements", "Latches", "Longest hop (um)", "scan_in x (um)", "scan_out x (um)"), body)


def main():
    parser = argparse.ArgumentParser(description="Pin order of a placed DEF as reStructuredText tables.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", help="scan chain record; adds a table of chains and their pins")
    parser.add_argument("--cluster-gap", type=float, default=10.0, help="um between bits that start a new row")
    parser.add_argument("--max-rows", type=int, default=4, help="rows of one bus before it is given as a span")
    args = parser.parse_args()

    die, pins = read_pins(args.def_path)
    missing = [pin["name"] for pin in pins if pin["at"] is None]
    if missing:
        sys.exit(f"pin_table: unplaced pins {', '.join(missing[:5])}")
    print(f"die {die[0]:.3f} x {die[1]:.3f} um, {len(pins)} signal pins, from {args.def_path}")
    print()
    print(pin_tables(die, pins, args.cluster_gap, args.max_rows))
    if args.chains:
        print(chain_table(args.chains, pins))


if __name__ == "__main__":
    main()
