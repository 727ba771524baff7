#!/usr/bin/env python3
# Draws a placed or routed DEF as a PNG with cells shaded by top-level unit.
import argparse
import glob
import math
import os
import re
import struct
import sys
import zlib

# UNIT COLOURS
UNITS = [
    ("u_linebuf", "linebuf", (230, 159, 0)),
    ("u_filters", "filters", (0, 158, 115)),
    ("u_lanes", "lanes", (0, 114, 178)),
    ("u_outfifo", "outfifo", (213, 94, 0)),
    ("u_regs", "regs", (204, 121, 167)),
    ("u_status", "status", (120, 60, 160)),
    ("u_tap", "jtag tap", (200, 30, 60)),
    ("u_bist", "bist", (40, 170, 200)),
]
OTHER_COLOUR = (150, 150, 150)
SPARE_COLOUR = (0, 0, 0)
REVISION_COLOUR = (0, 200, 0)
CLOCK_GATE_COLOUR = (255, 0, 255)
SPARE_GROUP = re.compile(r"^spare_g(\d+)_")
REVISION_TIE = re.compile(r"^u_rev\.")
CLOCK_GATE = re.compile(r"^ICG")
MACRO_FILL = (70, 82, 100)
MACRO_EDGE = (25, 30, 40)
PIN_COLOUR = (190, 0, 0)
CANVAS = (238, 238, 238)
DIE_FILL = (255, 255, 255)
ROW_FILL = (242, 238, 224)
ROW_EDGE = (170, 160, 130)
INK = (20, 20, 20)
CLOCK_COLOUR = (215, 25, 28)
WIRE_LOW = (255, 255, 255)
WIRE_HIGH = (20, 40, 120)

# Coarse shading steps keep the PNG small without visible banding.
DENSITY_STEPS = 12

# Welltaps, fillers and decaps carry no logic and would hide the density.
HIDDEN_MASTERS = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")

# 5x7 GLYPHS
GLYPHS = {
    "a": (".....", ".....", ".###.", "....#", ".####", "#...#", ".####"),
    "b": ("#....", "#....", "####.", "#...#", "#...#", "#...#", "####."),
    "c": (".....", ".....", ".###.", "#....", "#....", "#...#", ".###."),
    "d": ("....#", "....#", ".####", "#...#", "#...#", "#...#", ".####"),
    "e": (".....", ".....", ".###.", "#...#", "#####", "#....", ".###."),
    "f": ("..##.", ".#..#", ".#...", "###..", ".#...", ".#...", ".#..."),
    "g": (".....", ".....", ".####", "#...#", "#...#", ".####", "....#", ".###."),
    "h": ("#....", "#....", "#.##.", "##..#", "#...#", "#...#", "#...#"),
    "i": ("..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."),
    "j": ("...#.", ".....", "..##.", "...#.", "...#.", "...#.", "#..#.", ".##.."),
    "k": ("#....", "#....", "#..#.", "#.#..", "##...", "#.#..", "#..#."),
    "l": (".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "m": (".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"),
    "n": (".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"),
    "o": (".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."),
    "p": (".....", ".....", "####.", "#...#", "#...#", "####.", "#....", "#...."),
    "r": (".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."),
    "s": (".....", ".....", ".####", "#....", ".###.", "....#", "####."),
    "t": (".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."),
    "u": (".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"),
    "v": (".....", ".....", "#...#", "#...#", "#...#", ".#.#.", "..#.."),
    "w": (".....", ".....", "#...#", "#...#", "#.#.#", "#.#.#", ".#.#."),
    "x": (".....", ".....", "#...#", ".#.#.", "..#..", ".#.#.", "#...#"),
    "y": (".....", ".....", "#...#", "#...#", ".####", "....#", ".###."),
    "0": (".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": ("..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."),
    ".": (".....", ".....", ".....", ".....", ".....", ".##..", ".##.."),
    "-": (".....", ".....", ".....", "#####", ".....", ".....", "....."),
    " ": (".....",) * 7,
}


def paeth_filter(row, previous):
    out = bytearray(len(row))
    for i, value in enumerate(row):
        left = row[i - 3] if i >= 3 else 0
        up = previous[i]
        corner = previous[i - 3] if i >= 3 else 0
        guess = left + up - corner
        to_left, to_up, to_corner = abs(guess - left), abs(guess - up), abs(guess - corner)
        if to_left <= to_up and to_left <= to_corner:
            predicted = left
        elif to_up <= to_corner:
            predicted = up
        else:
            predicted = corner
        out[i] = (value - predicted) & 0xFF
    return out


class Image:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            i = 3 * (y * self.width + x)
            self.pixels[i:i + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x1 <= x0:
            return
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            i = 3 * (y * self.width + x0)
            self.pixels[i:i + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, string, colour, scale=2):
        for char in string:
            glyph = GLYPHS.get(char, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    def save(self, path, comment):
        stride = 3 * self.width
        raw = bytearray()
        previous = bytes(stride)
        for y in range(self.height):
            row = self.pixels[y * stride:(y + 1) * stride]
            raw.append(4)
            raw += paeth_filter(row, previous)
            previous = row

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1")))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            handle.write(chunk(b"IEND", b""))


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] in ("BLOCK", "RING"):
                    blocks.add(macro)
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, blocks


def read_def(path):
    units = 1000.0
    die = None
    rows = []
    components = []
    pins = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    # ROW name site x y orient DO count BY 1 STEP step 0
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    rows.append((words[2], x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS" and components and pins:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # A statement can span several lines and ends at its semicolon.
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(words[i + 2]), float(words[i + 3]), words[i + 5])
            if place is None:
                continue
            if section == "COMPONENTS":
                components.append((words[1], words[2]) + place)
            elif "SIGNAL" in words or "CLOCK" in words:
                pins.append(place[:2])
    return units, die, rows, components, pins


def read_routes(path):
    """Wire segments of the regular nets, as (is_trunk, x0, y0, x1, y1) in DEF units."""
    segments = []
    inside = False
    net = []
    clock = False
    wide = False
    previous = None
    skip_point = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            i = 0
            while i < len(words):
                word = words[i]
                if word == "-" and i == 0:
                    net, clock, wide, previous = [], False, False, None
                elif word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    previous = None
                elif word == "USE" and i + 1 < len(words):
                    clock = words[i + 1] == "CLOCK"
                elif word == "NONDEFAULTRULE":
                    wide = True
                elif word in ("RECT", "VIRTUAL"):
                    skip_point = True
                    if word == "VIRTUAL":
                        previous = None
                elif word == "(":
                    end = words.index(")", i)
                    values = words[i + 1:end]
                    i = end
                    if skip_point:
                        skip_point = False
                    elif len(values) >= 2 and values[0] != "PIN" and re.fullmatch(r"-?\d+|\*", values[1] or ""):
                        try:
                            x = previous[0] if values[0] == "*" else float(values[0])
                            y = previous[1] if values[1] == "*" else float(values[1])
                        except (TypeError, ValueError):
                            previous = None
                        else:
                            if previous and (x, y) != previous:
                                net.append((previous[0], previous[1], x, y))
                            previous = (x, y)
                elif word == ";":
                    segments += [(clock and wide,) + segment for segment in net]
                    net, previous = [], None
                i += 1
    return segments


def unit_index(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in (".", "/", "\\", "_", ""):
            return index
    return len(UNITS)


def smooth(plane, width, height):
    for py in range(height):
        row = plane[py * width:(py + 1) * width]
        for px in range(width):
            plane[py * width + px] = sum(row[max(0, px - 1):px + 2]) / 3.0
    for px in range(width):
        column = plane[px::width]
        for py in range(height):
            plane[py * width + px] = sum(column[max(0, py - 1):py + 2]) / 3.0


class Panel:
    """One view of the die, placed on the image at (left, top)."""

    def __init__(self, image, left, top, die, units, scale):
        self.image = image
        self.left = left
        self.top = top
        self.die = die
        self.units = units
        self.scale = scale
        self.width = int(round((die[2] - die[0]) / units * scale))
        self.height = int(math.ceil((die[3] - die[1]) / units * scale))

    def to_pixels(self, x, y):
        return ((x - self.die[0]) / self.units * self.scale,
                self.height - (y - self.die[1]) / self.units * self.scale)

    def box(self, x0, y0, x1, y1):
        left, top = self.to_pixels(x0, y1)
        right, bottom = self.to_pixels(x1, y0)
        return left, top, right, bottom

    def fill(self, left, top, right, bottom, colour):
        self.image.fill(self.left + int(round(left)), self.top + int(round(top)),
                        self.left + int(round(right)), self.top + int(round(bottom)), colour)

    def frame(self, left, top, right, bottom, colour):
        self.image.frame(self.left + int(round(left)), self.top + int(round(top)),
                         self.left + int(round(right)), self.top + int(round(bottom)), colour)

    def outline(self):
        self.image.frame(self.left - 1, self.top - 1, self.left + self.width + 1, self.top + self.height + 1, INK)


def macro_boxes(panel, components, sizes, blocks):
    boxes = []
    for _, master, x, y, orient in components:
        if master in blocks:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append(panel.box(x, y, x + width * panel.units, y + height * panel.units))
    return boxes


def draw_rows(panel, rows, site_height):
    for _, x0, y, x1 in rows:
        panel.fill(*panel.box(x0, y, x1, y + site_height * panel.units), ROW_FILL)
    if rows:
        low = min(row[2] for row in rows)
        high = max(row[2] for row in rows) + site_height * panel.units
        panel.frame(*panel.box(min(row[1] for row in rows), low, max(row[3] for row in rows), high), ROW_EDGE)


def draw_cells(panel, components, sizes, blocks):
    colours = [colour for _, _, colour in UNITS] + [OTHER_COLOUR]
    width, height = panel.width, panel.height
    planes = [[0.0] * (width * height) for _ in range(4)]
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        if master in blocks or HIDDEN_MASTERS.match(master):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, top, right, bottom = panel.box(x, y, x + cell_width * panel.units, y + cell_height * panel.units)
        weights = (1.0,) + colours[unit_index(name)]
        for py in range(max(0, int(top)), min(height, int(math.ceil(bottom)))):
            dy = min(bottom, py + 1) - max(top, py)
            for px in range(max(0, int(left)), min(width, int(math.ceil(right)))):
                amount = (min(right, px + 1) - max(left, px)) * dy
                index = py * width + px
                for plane, weight in zip(planes, weights):
                    plane[index] += amount * weight
    if missing:
        print("layout_picture: no LEF size for " + ", ".join(sorted(missing)), file=sys.stderr)

    # Smooth over 3x3 pixels (about 1.2 um) so that the shade follows local density
    # rather than the gaps left between single cells.
    for plane in planes:
        smooth(plane, width, height)

    total_plane, red_plane, green_plane, blue_plane = planes
    for py in range(height):
        for px in range(width):
            index = py * width + px
            total = total_plane[index]
            if total <= 0.002:
                continue
            alpha = round(min(1.0, total) * DENSITY_STEPS) / DENSITY_STEPS
            shade = (red_plane[index], green_plane[index], blue_plane[index])
            base = panel.image.pixels[3 * ((panel.top + py) * panel.image.width + panel.left + px):][:3]
            colour = tuple(int(base[k] * (1.0 - alpha) + value / total * alpha) & 0xF8
                           for k, value in enumerate(shade))
            panel.image.put(panel.left + px, panel.top + py, colour)


# Spare groups, the revision ties and the clock gates are a few um wide, so
# each cluster is drawn as a solid mark of at least five pixels over the cells.
MARK_COLOURS = {"gate": CLOCK_GATE_COLOUR, "spare": SPARE_COLOUR, "revision": REVISION_COLOUR}


def draw_marks(panel, components, sizes):
    clusters = {}
    for name, master, x, y, orient in components:
        group = SPARE_GROUP.match(name)
        if group:
            key = ("spare", group.group(1))
        elif REVISION_TIE.match(name):
            key = ("revision", "")
        elif CLOCK_GATE.match(master):
            key = ("gate", name)
        else:
            continue
        cell_width, cell_height = sizes[master]
        box = panel.box(x, y, x + cell_width * panel.units, y + cell_height * panel.units)
        if key in clusters:
            old = clusters[key]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        clusters[key] = box
    for (kind, _), (left, top, right, bottom) in sorted(clusters.items()):
        centre_x, centre_y = (left + right) / 2, (top + bottom) / 2
        half_width, half_height = max(2.5, (right - left) / 2), max(2.5, (bottom - top) / 2)
        panel.fill(centre_x - half_width, centre_y - half_height, centre_x + half_width, centre_y + half_height,
                   MARK_COLOURS[kind])
    return {kind: sum(1 for other, _ in clusters if other == kind) for kind in MARK_COLOURS}


def draw_wires(panel, segments):
    """Wire length per pixel as a shade, with the clock trunk drawn over it."""
    width, height = panel.width, panel.height
    plane = [0.0] * (width * height)
    for trunk, x0, y0, x1, y1 in segments:
        if trunk:
            continue
        left, top, right, bottom = panel.box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if y0 == y1:
            py = min(height - 1, int(top))
            for px in range(max(0, int(left)), min(width, int(math.ceil(right)))):
                plane[py * width + px] += min(right, px + 1) - max(left, px)
        elif x0 == x1:
            px = min(width - 1, int(left))
            for py in range(max(0, int(top)), min(height, int(math.ceil(bottom)))):
                plane[py * width + px] += min(bottom, py + 1) - max(top, py)
    smooth(plane, width, height)

    # The shade saturates at the 99th percentile, so a few crowded pixels do not wash out the rest.
    ordered = sorted(value for value in plane if value > 0)
    top_value = ordered[int(0.99 * (len(ordered) - 1))] if ordered else 1.0
    for py in range(height):
        for px in range(width):
            value = plane[py * width + px]
            if value <= 0:
                continue
            alpha = round(min(1.0, value / top_value) * DENSITY_STEPS) / DENSITY_STEPS
            colour = tuple(int(low * (1.0 - alpha) + high * alpha) & 0xF8 for low, high in zip(WIRE_LOW, WIRE_HIGH))
            panel.image.put(panel.left + px, panel.top + py, colour)

    for trunk, x0, y0, x1, y1 in segments:
        if trunk:
            draw_line(panel, x0, y0, x1, y1)
    return top_value


def draw_line(panel, x0, y0, x1, y1):
    left, top, right, bottom = panel.box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    left, top = int(left), int(top)
    right, bottom = max(left + 2, int(math.ceil(right))), max(top + 2, int(math.ceil(bottom)))
    panel.image.fill(panel.left + left, panel.top + top, panel.left + right, panel.top + bottom, CLOCK_COLOUR)


def draw_pins(panel, pins):
    for x, y in pins:
        px, py = (int(value) for value in panel.to_pixels(x, y))
        distances = [px, panel.width - px, py, panel.height - py]
        side = distances.index(min(distances))
        if side == 0:
            panel.image.fill(panel.left - 4, panel.top + py, panel.left, panel.top + py + 1, PIN_COLOUR)
        elif side == 1:
            panel.image.fill(panel.left + panel.width, panel.top + py, panel.left + panel.width + 4,
                             panel.top + py + 1, PIN_COLOUR)
        elif side == 2:
            panel.image.fill(panel.left + px, panel.top - 4, panel.left + px + 1, panel.top, PIN_COLOUR)
        else:
            panel.image.fill(panel.left + px, panel.top + panel.height, panel.left + px + 1,
                             panel.top + panel.height + 4, PIN_COLOUR)


def legend_entry(image, x, y, label, colour):
    image.fill(x, y, x + 14, y + 14, colour)
    image.frame(x, y, x + 14, y + 14, INK)
    return image.text(x + 20, y, label, INK) + 14


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append",
                        help="LEF file, repeatable (default: every LEF of the platform)")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--site-height", type=float, default=0.27, help="row height in um")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME", "")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        sys.exit("no LEF files, set FLOW_HOME or give --lef")
    sizes, blocks = read_lefs(lefs)
    units, die, rows, components, pins = read_def(args.def_file)
    segments = read_routes(args.def_file)

    # CANVAS GEOMETRY
    # A routed DEF gets a second panel below the cells, with wire density and the clock tree.
    margin = 12
    scale = (args.width - 2 * margin) / ((die[2] - die[0]) / units)
    plot_height = int(math.ceil((die[3] - die[1]) / units * scale))
    panel_tops = [margin] + ([2 * margin + plot_height] if segments else [])
    legend_top = panel_tops[-1] + plot_height + 12
    height = legend_top + 3 * 20 + margin
    image = Image(args.width, height, CANVAS)
    panels = [Panel(image, margin, top, die, units, scale) for top in panel_tops]

    # CELLS BY UNIT
    cells = panels[0]
    cells.fill(0, 0, cells.width, cells.height, DIE_FILL)
    draw_rows(cells, rows, args.site_height)
    draw_cells(cells, components, sizes, blocks)
    for box in macro_boxes(cells, components, sizes, blocks):
        cells.fill(*box, MACRO_FILL)
        cells.frame(*box, MACRO_EDGE)
    marks = draw_marks(cells, components, sizes)
    cells.outline()
    draw_pins(cells, pins)

    # WIRES AND CLOCK TREE
    if segments:
        wires = panels[1]
        wires.fill(0, 0, wires.width, wires.height, DIE_FILL)
        peak = draw_wires(wires, segments)
        for box in macro_boxes(wires, components, sizes, blocks):
            wires.frame(*box, MACRO_EDGE)
        wires.outline()
        draw_pins(wires, pins)

    # LEGEND
    x, y = margin, legend_top
    for _, label, colour in UNITS:
        x = legend_entry(image, x, y, label, colour)
    x = legend_entry(image, x, y, "other logic", OTHER_COLOUR)
    legend_entry(image, x, y, "sram macro", MACRO_FILL)
    x, y = margin, legend_top + 20
    x = legend_entry(image, x, y, "row area", ROW_FILL)
    if marks["spare"]:
        x = legend_entry(image, x, y, "spare group", SPARE_COLOUR)
        x = legend_entry(image, x, y, "revision ties", REVISION_COLOUR)
    if marks["gate"]:
        x = legend_entry(image, x, y, "clock gate", CLOCK_GATE_COLOUR)
    if segments:
        x = legend_entry(image, x, y, "clock trunk", CLOCK_COLOUR)
        for step in range(DENSITY_STEPS + 1):
            alpha = step / DENSITY_STEPS
            colour = tuple(int(low * (1.0 - alpha) + high * alpha) for low, high in zip(WIRE_LOW, WIRE_HIGH))
            image.fill(x + 6 * step, y, x + 6 * step + 6, y + 14, colour)
        image.frame(x, y, x + 6 * (DENSITY_STEPS + 1), y + 14, INK)
        x = image.text(x + 6 * (DENSITY_STEPS + 1) + 6, y, "wire 0 to %.0f um per um2" % (peak * scale), INK)

    # SCALE BAR
    bar_um = 50
    bar = int(round(bar_um * scale))
    x = margin
    y = legend_top + 40
    image.fill(x, y + 6, x + bar, y + 8, INK)
    image.fill(x, y + 2, x + 2, y + 12, INK)
    image.fill(x + bar - 2, y + 2, x + bar, y + 12, INK)
    x = image.text(x + bar + 10, y, "%d um" % bar_um, INK)
    image.text(x + 30, y, "die %.1f x %.1f um" % ((die[2] - die[0]) / units, (die[3] - die[1]) / units), INK)

    image.save(args.png_file, "Generated by scripts/layout_picture.py from "
               + os.path.basename(args.def_file))


if __name__ == "__main__":
    main()
