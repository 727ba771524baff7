#!/usr/bin/env python3
# Lists the DRC windows that an ECO's rerouted wires cross, and which sign-off draws covered each.
import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import sys

from eco_nets import net_entries

WINDOW_UM = 10.0
HALO_UM = 0.75        # the window cuts keep whole shapes reaching about 0.6 um past the window
LEAST_SHARE = 0.95    # of a cut's shapes that must reach the window it is taken for
LEAST_MARGIN = 0.15   # over the next best window


def fail(message):
    print("eco_windows: error: " + message, file=sys.stderr)
    sys.exit(1)


class Grid:
    """The die in whole windows of about 10 um, as the sign-off's drc counts them."""

    def __init__(self, width, height):
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    def cells(self, left, bottom, right, top, halo=0.0):
        first_column = max(0, int((left - halo) // self.pitch_x))
        last_column = min(self.columns - 1, int((right + halo) // self.pitch_x))
        first_row = max(0, int((bottom - halo) // self.pitch_y))
        last_row = min(self.rows - 1, int((top + halo) // self.pitch_y))
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]

    def box(self, cell):
        column, row = cell
        return (column * self.pitch_x, row * self.pitch_y, (column + 1) * self.pitch_x, (row + 1) * self.pitch_y)


def die_of(path):
    with open(path) as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if area:
                x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
                if x0 or y0:
                    fail(f"{path}: the die does not start at the origin")
                return scale, x1, y1
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no UNITS and DIEAREA before its components")


def wire_boxes(text, scale):
    """Boxes in um of every wire, via and patch of a routed net entry."""
    routing = text.partition("+")[2]
    boxes = []
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\b", routing)[1:]:
        points = []
        last = [None, None]
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0]):
            point = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            points.append(point)
            last = point
        if not points:
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect:
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            x, y = points[0]
            points = [[x + dx0, y + dy0], [x + dx1, y + dy1]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        boxes.append((min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
    return boxes


def rerouted_nets(path):
    nets = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "rerouted":
                nets.append(words[1])
    if not nets:
        fail(f"{path} lists no rerouted net")
    return nets


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_draw(folder, gds_hash):
    """A draw counts only if its drc check passed on the ECO's GDS."""
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"{folder} has no report.json: the draw did not finish")
    with open(report) as handle:
        checks = json.load(handle).get("checks", {})
    status = checks.get("drc", {}).get("status")
    if status != "pass":
        fail(f"{report}: drc is {status or 'missing'}, not pass")
    stamp = os.path.join(folder, "final_gds.sha256")
    if not os.path.isfile(stamp):
        fail(f"{folder} has no final_gds.sha256: the GDS that the draw read is not known")
    with open(stamp) as handle:
        drawn = handle.read().split()
    if drawn != [gds_hash]:
        fail(f"{stamp}: the draw read another GDS than the ECO's ({' '.join(drawn)[:16]}... for {gds_hash[:16]}...)")


def drawn_windows(folder, grid):
    """Window of each cut that a drc run of the sign-off left in its folder."""
    import klayout.db as db

    drc = os.path.join(folder, "drc")
    cuts = sorted(glob.glob(os.path.join(drc, "window*.gds")))
    if not cuts:
        fail(f"{drc} holds no window*.gds: the draw's windows are not known")
    windows = {}
    for cut in cuts:
        layout = db.Layout()
        layout.read(cut)
        top = layout.top_cell()
        reach = collections.Counter()
        shapes = 0
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                if box.width() > grid.pitch_x * grid.columns * 0.9 and box.height() > grid.pitch_y * grid.rows * 0.9:
                    continue
                shapes += 1
                for cell in grid.cells(box.left, box.bottom, box.right, box.top, HALO_UM):
                    reach[cell] += 1
        if not shapes:
            fail(f"{cut} holds no shape")
        ranked = reach.most_common(2) + [((None, None), 0)]
        (best, best_count), (_, next_count) = ranked[0], ranked[1]
        if best_count / shapes < LEAST_SHARE or (best_count - next_count) / shapes < LEAST_MARGIN:
            fail(f"{cut}: no single window holds its shapes ({best_count / shapes:.2f} of them reach {best})")
        windows[best] = os.path.basename(cut)
    if len(windows) != len(cuts):
        fail(f"{drc}: {len(cuts)} cuts name only {len(windows)} windows")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--gds", required=True, help="the ECO's GDS, which every draw must have read")
    parser.add_argument("--nets", required=True, help="eco_nets.txt of the ECO")
    parser.add_argument("--draw", action="append", default=[], help="NAME=FOLDER, a sign-off out folder with drc")
    parser.add_argument("--probe", action="append", default=[],
                        help="NAME=FOLDER, a draw that has cut its windows but need not have finished: its cover is "
                             "printed and written as a probe, and checks nothing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale, width, height = die_of(args.def_file)
    grid = Grid(width, height)

    # WINDOWS OF THE REROUTED WIRES
    wanted = set(rerouted_nets(args.nets))
    crossed = collections.defaultdict(set)
    driver_only = []
    for name, text in net_entries(args.def_file):
        if name not in wanted:
            continue
        wanted.discard(name)
        boxes = wire_boxes(text, scale)
        if not boxes:
            # A net that the edit left with its driver alone (a tie whose
            # readers moved away) lost its wires and crosses no window. Any
            # other net without a wire is an error.
            pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split(" + ")[0])
            if len(pins) != 1:
                fail(f"net {name} has no wire in {args.def_file} and {len(pins)} pins")
            driver_only.append(name)
            continue
        for box in boxes:
            for cell in grid.cells(*box):
                crossed[cell].add(name)
    if wanted:
        fail("nets missing from the DEF: " + ", ".join(sorted(wanted)))

    # DRAWS
    draws = []
    gds_hash = sha256_of(args.gds)
    for draw in args.draw:
        name, _, folder = draw.partition("=")
        if not folder:
            fail(f"--draw {draw} is not NAME=FOLDER")
        check_draw(folder, gds_hash)
        draws.append((name, drawn_windows(folder, grid)))

    probes = []
    for probe in args.probe:
        name, _, folder = probe.partition("=")
        if not folder:
            fail(f"--probe {probe} is not NAME=FOLDER")
        probes.append((name, drawn_windows(folder, grid)))

    unchecked = 0
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_windows.py from {args.def_file} and {args.nets}\n")
        out.write(f"# {grid.columns} x {grid.rows} windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um; "
                  f"draws: {', '.join(f'{name} ({len(windows)} windows)' for name, windows in draws) or 'none'}\n")
        out.write(f"{'window':<10} {'box (um)':<34} {'covered by':<24} nets\n")
        for cell in sorted(crossed):
            box = "{:.3f} {:.3f} {:.3f} {:.3f}".format(*grid.box(cell))
            covered = [f"{name}:{windows[cell]}" for name, windows in draws if cell in windows]
            if not covered:
                unchecked += 1
            out.write(f"{'c%d r%d' % cell:<10} {box:<34} {' '.join(covered) or 'unchecked':<24} "
                      f"{' '.join(sorted(crossed[cell]))}\n")
        for name in driver_only:
            out.write(f"# net {name}: one pin left, its driver; its wires were removed and it crosses no window\n")
        for name, windows in probes:
            cover = [f"c{column} r{row}" for column, row in sorted(crossed) if (column, row) in windows]
            line = f"probe {name}: its cuts hold {len(cover)} crossed windows: {' '.join(cover) or 'none'}"
            out.write(f"# {line} (a probe checks nothing)\n")
            print(f"eco_windows: {line}")
    if driver_only:
        print(f"eco_windows: {len(driver_only)} rerouted nets keep only their driver and no wire: {', '.join(driver_only)}")
    print(f"eco_windows: {len(crossed)} windows crossed by rerouted wires, {unchecked} unchecked ({args.out})")


if __name__ == "__main__":
    main()
