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
MACRO_FILL = (70, 82, 100)
MACRO_EDGE = (25, 30, 40)
PIN_COLOUR = (190, 0, 0)
CANVAS = (238, 238, 238)
DIE_FILL = (255, 255, 255)
INK = (20, 20, 20)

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
    "l": (".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "m": (".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"),
    "n": (".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"),
    "o": (".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."),
    "p": (".....", ".....", "####.", "#...#", "#...#", "####.", "#....", "#...."),
    "r": (".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."),
    "s": (".....", ".....", ".####", "#....", ".###.", "....#", "####."),
    "t": (".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."),
    "u": (".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"),
    "x": (".....", ".....", "#...#", ".#.#.", "..#..", ".#.#.", "#...#"),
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
    return units, die, components, pins


def unit_index(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in (".", "/", "\\", "_", ""):
            return index
    return len(UNITS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append",
                        help="LEF file, repeatable (default: every LEF of the platform)")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME", "")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        sys.exit("no LEF files, set FLOW_HOME or give --lef")
    sizes, blocks = read_lefs(lefs)
    units, die, components, pins = read_def(args.def_file)

    # CANVAS GEOMETRY
    margin = 12
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = (args.width - 2 * margin) / die_width
    plot_height = int(math.ceil(die_height * scale))
    legend_top = margin + plot_height + 12
    height = legend_top + 2 * 14 + 10 + margin
    image = Image(args.width, height, CANVAS)
    image.fill(margin, margin, margin + int(round(die_width * scale)), margin + plot_height, DIE_FILL)

    def to_pixels(x, y):
        return (margin + (x / units - die[0] / units) * scale,
                margin + plot_height - (y / units - die[1] / units) * scale)

    # CELL COVERAGE
    colours = [colour for _, _, colour in UNITS] + [OTHER_COLOUR]
    plot_width = args.width - 2 * margin
    planes = [[0.0] * (plot_width * plot_height) for _ in range(4)]
    macros = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height_um = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height_um = height_um, width
        left, top = to_pixels(x, y + height_um * units)
        right, bottom = to_pixels(x + width * units, y)
        if master in blocks:
            macros.append((left, top, right, bottom))
            continue
        if HIDDEN_MASTERS.match(master):
            continue
        left, right, top, bottom = left - margin, right - margin, top - margin, bottom - margin
        weights = (1.0,) + colours[unit_index(name)]
        for py in range(max(0, int(top)), min(plot_height, int(math.ceil(bottom)))):
            dy = min(bottom, py + 1) - max(top, py)
            for px in range(max(0, int(left)), min(plot_width, int(math.ceil(right)))):
                amount = (min(right, px + 1) - max(left, px)) * dy
                index = py * plot_width + px
                for plane, weight in zip(planes, weights):
                    plane[index] += amount * weight
    if missing:
        print("layout_picture: no LEF size for " + ", ".join(sorted(missing)), file=sys.stderr)

    # Smooth over 3x3 pixels (about 1.2 um) so that the shade follows local density
    # rather than the gaps left between single cells.
    for plane in planes:
        for py in range(plot_height):
            row = plane[py * plot_width:(py + 1) * plot_width]
            for px in range(plot_width):
                plane[py * plot_width + px] = sum(row[max(0, px - 1):px + 2]) / 3.0
        for px in range(plot_width):
            column = plane[px::plot_width]
            for py in range(plot_height):
                plane[py * plot_width + px] = sum(column[max(0, py - 1):py + 2]) / 3.0

    # SHADE BY DENSITY
    total_plane, red_plane, green_plane, blue_plane = planes
    for py in range(plot_height):
        for px in range(plot_width):
            index = py * plot_width + px
            total = total_plane[index]
            if total <= 0.002:
                continue
            alpha = round(min(1.0, total) * DENSITY_STEPS) / DENSITY_STEPS
            shade = (red_plane[index], green_plane[index], blue_plane[index])
            colour = tuple(int(DIE_FILL[k] * (1.0 - alpha) + value / total * alpha) & 0xF8
                           for k, value in enumerate(shade))
            image.put(margin + px, margin + py, colour)

    # MACROS
    for left, top, right, bottom in macros:
        box = (int(round(left)), int(round(top)), int(round(right)), int(round(bottom)))
        image.fill(*box, MACRO_FILL)
        image.frame(*box, MACRO_EDGE)

    # DIE OUTLINE AND PINS
    die_right = margin + int(round(die_width * scale))
    image.frame(margin - 1, margin - 1, die_right + 1, margin + plot_height + 1, INK)
    for x, y in pins:
        px, py = to_pixels(x, y)
        px, py = int(px), int(py)
        distances = [px - margin, die_right - px, py - margin, margin + plot_height - py]
        side = distances.index(min(distances))
        if side == 0:
            image.fill(margin - 4, py, margin, py + 1, PIN_COLOUR)
        elif side == 1:
            image.fill(die_right, py, die_right + 4, py + 1, PIN_COLOUR)
        elif side == 2:
            image.fill(px, margin - 4, px + 1, margin, PIN_COLOUR)
        else:
            image.fill(px, margin + plot_height, px + 1, margin + plot_height + 4, PIN_COLOUR)

    # LEGEND
    entries = [(label, colour) for _, label, colour in UNITS]
    entries += [("other logic", OTHER_COLOUR), ("sram macro", MACRO_FILL)]
    x = margin
    y = legend_top
    for label, colour in entries:
        image.fill(x, y, x + 14, y + 14, colour)
        image.frame(x, y, x + 14, y + 14, INK)
        x = image.text(x + 20, y, label, INK) + 14

    # SCALE BAR
    bar_um = 50
    bar = int(round(bar_um * scale))
    x = margin
    y = legend_top + 26
    image.fill(x, y + 6, x + bar, y + 8, INK)
    image.fill(x, y + 2, x + 2, y + 12, INK)
    image.fill(x + bar - 2, y + 2, x + bar, y + 12, INK)
    x = image.text(x + bar + 10, y, "%d um" % bar_um, INK)
    image.text(x + 30, y, "die %.1f x %.1f um" % (die_width, die_height), INK)

    image.save(args.png_file, "Generated by scripts/layout_picture.py from "
               + os.path.basename(args.def_file))


if __name__ == "__main__":
    main()
