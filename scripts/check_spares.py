#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import lef_paths
from netsim import read_record

SPARE = re.compile(r"^spare_g(\d+)_([A-Za-z0-9]+)_(\d+)$")
REVISION = re.compile(r"^u_rev\.g_bit\[(\d+)\]\.u_(high|low)$")
LINE_BUFFER = re.compile(r"\.g_row\[(\d+)\]\.u_(left|right)\.")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")    # flops, latches excluded
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORT = "clk"
REVISION_BITS = 4
REVISION_SPREAD_UM = 5.0    # between the centres of any two revision ties
GAP_MARGIN_UM = 2.0         # on top of a back gap's half-height


def fail(message):
    sys.exit(f"check_spares: {message}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def master_type(master):
    return master.split("_ASAP7")[0]


# SETTINGS
# Single-line settings as check_floorplan.py reads them, and brace lists that
# run over several lines, such as spare_group_rows.
def read_settings(path):
    settings = {}
    lines = iter(read_text(path).splitlines())
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
        if not match:
            continue
        name, value = match.group(1), match.group(2)
        if value.startswith("{") and value.count("{") > value.count("}"):
            depth = value.count("{") - value.count("}")
            for more in lines:
                value += " " + more.strip()
                depth += more.count("{") - more.count("}")
                if depth == 0:
                    break
            if depth:
                fail(f"{path}: unbalanced braces in {name}")
            settings[name] = value.strip()[1:-1]
        else:
            settings[name] = value.strip("{}\"")
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        fail(f"flow settings have no {name}")
    try:
        return kind(settings[name])
    except ValueError:
        fail(f"cannot read {name} = {settings[name]!r}")


def group_rows(settings):
    text = setting(settings, "spare_group_rows", str)
    rows = [row.split() for row in re.findall(r"\{([^{}]*)\}", text)]
    if not rows or any(not row for row in rows) or re.sub(r"\{[^{}]*\}", "", text).strip():
        fail(f"cannot read spare_group_rows: {text!r}")
    return rows


# LEF
# Size of every master and the direction of its signal pins.
def read_lef(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        direction = use = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE" and len(words) >= 4 and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    pins[macro][pin] = direction
                pin = None
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
    return sizes, pins


# DEF
def plain(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


class Design:
    def __init__(self, path, nets=True):
        self.path = path
        self.components = {}    # name -> (master, x, y, orientation, status)
        self.nets = {}          # name -> [(instance or PIN, pin)]
        self.uses = {}          # net -> USE value
        self.pin_net = {}       # (instance, pin) -> net
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            fail(f"{path}: no UNITS line")
        self.units = float(units.group(1))
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not die:
            fail(f"{path}: no DIEAREA line")
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.read_components(*section(text, "COMPONENTS", path))
        if nets:
            self.read_nets(*section(text, "NETS", path))

    def read_components(self, count, text):
        entries = [entry for entry in text.split(";") if entry.strip()]
        for entry in entries:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
            if not match:
                fail(f"{self.path}: unread component: {entry.strip()[:120]}")
            name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b", rest)
            if place:
                status, x, y, orientation = place.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orientation, status)
            elif re.search(r"\+\s+UNPLACED\b", rest) or not rest.strip():
                self.components[name] = (master, None, None, None, "UNPLACED")
            else:
                fail(f"{self.path}: unread placement of {name}: {rest.strip()[:120]}")
        if len(self.components) != count or len(entries) != count:
            fail(f"{self.path}: COMPONENTS says {count}, read {len(entries)} entries and {len(self.components)} names")

    def read_nets(self, count, text):
        entries = [entry for entry in re.split(r";\s*\n", text) if entry.strip()]
        for entry in entries:
            match = re.match(r"\s*-\s+(\S+)(.*)$", entry, re.S)
            if not match:
                fail(f"{self.path}: unread net: {entry.strip()[:120]}")
            name = plain(match.group(1))
            head, _, tail = match.group(2).partition("+")
            members = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
                fail(f"{self.path}: unread connection of net {name}: {head.strip()[:120]}")
            self.nets[name] = members
            use = re.search(r"\bUSE\s+(\w+)", tail)
            self.uses[name] = use.group(1) if use else "SIGNAL"
            for member in members:
                self.pin_net[member] = name
        if len(self.nets) != count or len(entries) != count:
            fail(f"{self.path}: NETS says {count}, read {len(entries)} entries and {len(self.nets)} names")


# CHECKS
class Checker:
    def __init__(self, design, settings, sizes, pins, record):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.pins = pins
        self.record = record
        self.lines = []
        self.failed = 0
        self.passed = 0

        self.groups = defaultdict(dict)     # number -> name -> master
        self.misnamed = []
        for name, (master, *_) in design.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            if not match or match.group(2) != master_type(master):
                self.misnamed.append(name)
                continue
            self.groups[int(match.group(1))][name] = master
        self.spares = {name for group in self.groups.values() for name in group} | set(self.misnamed)
        for master in {design.components[name][0] for name in self.spares}:
            if master not in sizes or master not in pins:
                fail(f"no LEF view of the spare master {master}")
            unknown = [pin for pin, direction in pins[master].items() if direction not in ("INPUT", "OUTPUT")]
            if unknown:
                fail(f"{master} pin {unknown[0]} is neither input nor output")

    def expect(self, condition, label, detail):
        self.lines.append(f"{'PASS' if condition else 'FAIL'}  {label}: {detail}")
        if condition:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, label, detail):
        self.lines.append(f"note  {label}: {detail}")

    def box(self, name):
        master, x, y, orientation, _ = self.design.components[name]
        if master not in self.sizes:
            fail(f"no LEF size of {master} ({name})")
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, name):
        x1, y1, x2, y2 = self.box(name)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def macros(self):
        srams = setting(self.settings, "srams", str).split()
        return {name: self.box(name) for name, value in self.design.components.items() if value[0] in srams}

    # Groups and their contents
    def check_groups(self):
        columns = setting(self.settings, "spare_columns", int)
        rows = setting(self.settings, "spare_rows", int)
        gaps = len(self.back_gaps)
        expected = columns * rows + gaps
        numbers = sorted(self.groups)
        self.expect(numbers == list(range(expected)) and not self.misnamed, "group count",
                    f"{len(numbers)} groups, expected {expected} ({columns} columns x {rows} rows on the band "
                    f"and {gaps} back gaps)"
                    + (f", {len(self.misnamed)} misnamed spares, first {self.misnamed[0]}" if self.misnamed else "")
                    + (f", numbers {numbers[0]}-{numbers[-1]}" if numbers and numbers != list(range(expected)) else ""))

        wanted = Counter(master for row in group_rows(self.settings) for master in row)
        wrong = []
        for number in numbers:
            found = Counter(self.groups[number].values())
            if found == wanted:
                continue
            changes = [f"+{count} {master}" for master, count in sorted((found - wanted).items())]
            changes += [f"-{count} {master}" for master, count in sorted((wanted - found).items())]
            wrong.append(f"spare_g{number:02d} {' '.join(changes)}")
        contents = ", ".join(f"{count} {master_type(master)}" for master, count in sorted(wanted.items()))
        self.expect(bool(numbers) and not wrong, "group contents",
                    f"{len(numbers) - len(wrong)} of {len(numbers)} groups hold {sum(wanted.values())} cells "
                    f"({contents})" + (f", wrong: {'; '.join(wrong[:3])}" if wrong else ""))

    def group_centre(self, number):
        boxes = [self.box(name) for name in self.groups[number]]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    # Macro row, band and back gaps
    def find_macro_row(self):
        macros = self.macros()
        if not macros:
            fail(f"{self.design.path}: no macros")
        line_buffers = {}
        others = []
        for name, box in macros.items():
            match = LINE_BUFFER.search(name)
            if match:
                line_buffers[(int(match.group(1)), match.group(2))] = box
            else:
                others.append(box)
        rows = sorted({row for row, _ in line_buffers})
        if not rows or rows != list(range(len(rows))) or len(line_buffers) != 2 * len(rows):
            fail(f"{self.design.path}: line-buffer pairs incomplete: {sorted(line_buffers)}")
        if not others:
            fail(f"{self.design.path}: no FIFO macros east of the line buffers")
        fifo_west = min(box[0] for box in others)
        self.macro_names = set(macros)

        # The band reaches up to the lower edge of the line buffers. The FIFO
        # banks stand lower, and their halo keeps cells out from under them.
        self.band_top = min(box[1] for box in line_buffers.values())
        self.back_gaps = []     # (west, east, bottom, top)
        for row in rows:
            west = line_buffers[(row, "right")][2]
            east = line_buffers[(row + 1, "left")][0] if row + 1 in rows else fifo_west
            self.back_gaps.append((west, east, self.band_top, line_buffers[(row, "right")][3]))
        # The strip east of the FIFO block holds the output FIFO's logic and
        # has a group of its own, as a back gap does.
        fifo_east = max(box[2] for box in others)
        self.back_gaps.append((fifo_east, self.design.die[2], min(box[1] for box in others),
                               max(box[3] for box in others)))
        self.channels = [(line_buffers[(row, "left")][2], line_buffers[(row, "right")][0]) for row in rows]
        self.row_west = line_buffers[(0, "left")][0]
        self.fifo_west = fifo_west

    def check_reach(self):
        reach = setting(self.settings, "spare_reach")
        centres = {number: self.group_centre(number) for number in self.groups}
        if not centres:
            self.expect(False, "band reach", "no spare groups")
            self.expect(False, "back-gap reach", "no spare groups")
            return

        # Groups of each back gap, by their centres
        gap_groups = []
        for west, east, bottom, top in self.back_gaps:
            gap_groups.append([number for number, (x, y) in centres.items()
                               if west < x < east and y > self.band_top])
        grid = [number for number, (x, y) in centres.items() if y < self.band_top]
        lonely = [index for index, numbers in enumerate(gap_groups) if len(numbers) != 1]
        self.expect(not lonely and len(grid) + len(self.back_gaps) == len(centres), "one group in each back gap",
                    f"{len(self.back_gaps)} gaps, {sum(len(numbers) for numbers in gap_groups)} groups in them"
                    + (f", gaps without exactly one: {lonely}" if lonely else "")
                    + f", {len(grid)} groups on the band")

        band = []
        gap_cells = defaultdict(list)
        elsewhere = []
        unplaced = []
        for name, (master, *_, status) in self.design.components.items():
            if name in self.spares or master.startswith(PHYSICAL) or name in self.macro_names:
                continue
            if status == "UNPLACED":
                unplaced.append(name)
                continue
            cx, cy = self.centre(name)
            if cy < self.band_top:
                band.append((name, cx, cy))
                continue
            for index, (west, east, bottom, top) in enumerate(self.back_gaps):
                if west <= cx <= east:
                    gap_cells[index].append((name, cx, cy))
                    break
            else:
                elsewhere.append((name, cx, cy))

        worst = (0.0, "")
        far = 0
        for name, cx, cy in band:
            distance, number = min((math.hypot(cx - x, cy - y), number) for number, (x, y) in centres.items())
            if distance > reach:
                far += 1
            if distance > worst[0]:
                worst = (distance, f"{name} from spare_g{number:02d}")
        self.expect(bool(band) and not far and not unplaced, "band reach",
                    f"{len(band)} cells below the macro row's lower edge at {self.band_top:.2f} um, worst "
                    f"{worst[0]:.2f} um ({worst[1]}), held to spare_reach {reach:.1f} um, straight line"
                    f" from cell centre to group centre, {far} beyond"
                    + (f", {len(unplaced)} cells unplaced, first {unplaced[0]}" if unplaced else ""))

        worst = None    # (excess, distance, cell, held, bottom, top)
        far = 0
        for index, (west, east, bottom, top) in enumerate(self.back_gaps):
            if len(gap_groups[index]) != 1:
                continue
            number = gap_groups[index][0]
            x, y = centres[number]
            held = (top - bottom) / 2 + GAP_MARGIN_UM
            for name, cx, cy in gap_cells[index]:
                distance = math.hypot(cx - x, cy - y)
                if distance > held:
                    far += 1
                if worst is None or distance - held > worst[0]:
                    worst = (distance - held, distance, f"{name} in gap {index} from spare_g{number:02d}",
                             held, bottom, top)
        count = sum(len(cells) for cells in gap_cells.values())
        if worst is None:
            self.expect(False, "back-gap reach", f"{count} cells in {len(self.back_gaps)} gaps, none measured")
        else:
            _, distance, label, held, bottom, top = worst
            self.expect(not far and not lonely, "back-gap reach",
                        f"{count} cells in {len(self.back_gaps)} gaps, worst {distance:.2f} um ({label}), "
                        f"each cell held to half its gap's height plus {GAP_MARGIN_UM:.1f} um, {held:.2f} um for "
                        f"this gap from {bottom:.2f} to {top:.2f} um, straight line, {far} beyond")

        # No group serves the pin channels, the west end of the macro row or
        # the FIFO block, so their cells are reported and not held.
        regions = defaultdict(list)
        for name, cx, cy in elsewhere:
            if cx < self.row_west:
                region = "west end of the macro row"
            elif cx > self.fifo_west:
                region = "FIFO block"
            elif any(west <= cx <= east for west, east in self.channels):
                region = "line-buffer pin channels"
            else:
                region = "macro row, elsewhere"
            distance = min(math.hypot(cx - x, cy - y) for x, y in centres.values())
            regions[region].append((distance, name))
        for region, cells in sorted(regions.items()):
            distance, name = max(cells)
            self.note(region, f"{len(cells)} cells, held to no group, farthest {distance:.2f} um ({name})")

    # Connections
    def check_connections(self):
        tie_nets = defaultdict(set)     # group -> nets of its TIELOx1 outputs
        for number, cells in self.groups.items():
            for name, master in cells.items():
                if master_type(master) == "TIELOx1":
                    net = self.design.pin_net.get((name, "L"))
                    if net:
                        tie_nets[number].add(net)
        group_of = {name: number for number, cells in self.groups.items() for name in cells}

        inputs = 0
        open_inputs = []
        stray_inputs = []
        open_outputs = 0
        driving = []
        for number, cells in sorted(self.groups.items()):
            for name, master in sorted(cells.items()):
                for pin, direction in sorted(self.pins[master].items()):
                    net = self.design.pin_net.get((name, pin))
                    if direction == "INPUT":
                        inputs += 1
                        if net is None:
                            open_inputs.append(f"{name} {pin}")
                        elif net not in tie_nets[number]:
                            stray_inputs.append(f"{name} {pin} on {net}")
                    elif master_type(master) != "TIELOx1":
                        open_outputs += 1
                        others = [member for member in self.design.nets.get(net, []) if member != (name, pin)]
                        if others:
                            driving.append(f"{name} {pin} drives {net}")

        # A tie net carries the inputs of its own group alone.
        leaks = []
        for number, nets in sorted(tie_nets.items()):
            for net in sorted(nets):
                for inst, pin in self.design.nets[net]:
                    if group_of.get(inst) != number and f"{inst} {pin} on {net}" not in stray_inputs:
                        leaks.append(f"{net} reaches {inst} {pin}")

        bad = len(open_inputs) + len(stray_inputs) + len(leaks)
        detail = f"{inputs - len(open_inputs) - len(stray_inputs)} of {inputs} input pins on a TIELOx1 net of their group"
        if open_inputs:
            detail += f", {len(open_inputs)} open (first {', '.join(open_inputs[:2])})"
        if stray_inputs:
            detail += f", {len(stray_inputs)} on another net ({', '.join(stray_inputs[:4])})"
        if leaks:
            detail += f", {len(leaks)} tie loads outside the group ({', '.join(leaks[:2])})"
        self.expect(inputs > 0 and not bad, "spare inputs tied", detail)
        self.expect(open_outputs > 0 and not driving, "spare outputs open",
                    f"{open_outputs - len(driving)} of {open_outputs} outputs without a load"
                    + (f", {len(driving)} drive a net ({', '.join(driving[:2])})" if driving else ""))

    def check_status(self):
        loose = sorted(name for name in self.spares if self.design.components[name][4] != "FIXED")
        self.expect(bool(self.spares) and not loose, "spares fixed",
                    f"{len(self.spares) - len(loose)} of {len(self.spares)} FIXED"
                    + (f", first not: {loose[0]} {self.design.components[loose[0]][4]}" if loose else ""))

    def check_scan(self):
        members = [member for chain in self.record.values() for member in chain["members"]]
        chained = sorted(member for member in members if member in self.spares or member.startswith("spare_"))
        self.expect(bool(members) and not chained, "spares off the scan chains",
                    f"{len(chained)} of {len(members)} chain elements in {len(self.record)} chains are spares"
                    + (f", first {chained[0]}" if chained else ""))

    # Nets of the clock trees, and every net at the clock pin of a register
    # that is no spare.
    def check_clocks(self):
        clocks = {net for net, use in self.design.uses.items() if use == "CLOCK"}
        clocks |= {net for net in self.design.nets if net.startswith("clknet_")}
        tree = len(clocks)
        for net, members in self.design.nets.items():
            if any(pin == "CLK" and inst not in self.spares and inst != "PIN" for inst, pin in members):
                clocks.add(net)
        on_clock = sorted(f"{name} {pin} on {net}" for (name, pin), net in self.design.pin_net.items()
                          if name in self.spares and net in clocks)
        self.expect(bool(clocks) and not on_clock, "spares off the clock nets",
                    f"{len(on_clock)} spare pins on {len(clocks)} clock nets ({tree} tree nets)"
                    + (f", first {on_clock[0]}" if on_clock else ""))

    # Clock leaves for spare flops
    # A spare flop in a metal-only fix takes its clock from a leaf of the
    # branch its logic runs on, and control logic needs a leaf that no clock
    # gate stops. A leaf is a net at the clock pin of a register that is no
    # spare. The walk back from it may pass buffers, inverters and ICGs only.
    def master(self, name):
        if name not in self.design.components:
            fail(f"{self.design.path}: net member {name} is no component")
        return self.design.components[name][0]

    def direction(self, name, pin):
        master = self.master(name)
        if master not in self.pins:
            fail(f"no LEF view of {master} ({name})")
        return self.pins[master].get(pin)

    def trace_clock(self, leaf):
        net = leaf
        gated = False
        seen = set()
        while True:
            if net in seen:
                return f"a loop through {net}", gated
            seen.add(net)
            members = self.design.nets[net]
            drivers = [(name, pin) for name, pin in members
                       if name != "PIN" and self.direction(name, pin) == "OUTPUT"]
            ports = [pin for name, pin in members if name == "PIN"]
            if len(drivers) > 1:
                return f"{len(drivers)} drivers on {net}", gated
            if not drivers:
                if len(ports) != 1:
                    return f"no driver on {net}", gated
                return f"port {ports[0]}", gated

            name = drivers[0][0]
            master = self.master(name)
            kind = master_type(master)
            if CLOCK_GATE.match(kind):
                gated = True
                source = "CLK"
            elif CLOCK_CELL.match(kind):
                inputs = [pin for pin, direction in self.pins[master].items() if direction == "INPUT"]
                if len(inputs) != 1:
                    return f"{name} ({kind}) with {len(inputs)} inputs", gated
                source = inputs[0]
            else:
                return f"{name} ({kind})", gated
            net = self.design.pin_net.get((name, source))
            if net is None:
                return f"{name} {source} open", gated

    def check_clock_reach(self):
        reach = setting(self.settings, "spare_clock_reach")
        leaves = sorted(net for net, members in self.design.nets.items()
                        if any(name != "PIN" and pin == "CLK" and name not in self.spares
                               and REGISTER.match(master_type(self.master(name)))
                               for name, pin in members))

        ungated = []
        gated = Counter()
        other = Counter()
        untraced = []
        for net in leaves:
            origin, behind_gate = self.trace_clock(net)
            if origin == f"port {CLOCK_PORT}" and not behind_gate:
                ungated.append(net)
            elif origin == f"port {CLOCK_PORT}":
                gated[CLOCK_PORT] += 1
            elif origin.startswith("port "):
                (gated if behind_gate else other)[origin[5:]] += 1
            else:
                untraced.append(f"{net} stops at {origin}")

        points = []     # (x, y, leaf net) of every cell on an ungated leaf
        unplaced = []
        for net in ungated:
            for name, _ in self.design.nets[net]:
                if name == "PIN":
                    continue
                if self.design.components[name][4] == "UNPLACED":
                    unplaced.append(f"{name} on {net}")
                    continue
                x, y = self.centre(name)
                points.append((x, y, net))

        nearest = {}
        for number in sorted(self.groups):
            x, y = self.group_centre(number)
            if points:
                distance, net = min((math.hypot(px - x, py - y), net) for px, py, net in points)
                nearest[number] = (distance, net)
                self.lines.append(f"leaf  spare_g{number:02d}  {distance:6.2f} um  {net}")
            else:
                self.lines.append(f"leaf  spare_g{number:02d}  no ungated {CLOCK_PORT} leaf")

        far = sorted(number for number, (distance, _) in nearest.items() if distance > reach)
        detail = (f"{len(nearest) - len(far)} of {len(self.groups)} groups within {reach:.1f} um "
                  f"(spare_clock_reach) of an ungated {CLOCK_PORT} leaf")
        if nearest:
            number, (distance, net) = max(nearest.items(), key=lambda item: item[1][0])
            detail += f", largest {distance:.2f} um (spare_g{number:02d} to {net})"
        kinds = [f"{len(ungated)} ungated leaves"]
        kinds += [f"{count} behind an ICG on {port}" for port, count in sorted(gated.items())] or ["none behind an ICG"]
        kinds += [f"{count} on {port}" for port, count in sorted(other.items())]
        detail += f", straight line from group centre to the nearest cell of the leaf net; {', '.join(kinds)}"
        if far:
            detail += f", beyond: {', '.join(f'spare_g{number:02d}' for number in far[:6])}"
        if untraced:
            detail += f", {len(untraced)} not traced to a port ({'; '.join(untraced[:2])})"
        if unplaced:
            detail += f", {len(unplaced)} unplaced cells on ungated leaves (first {unplaced[0]})"
        self.expect(bool(self.groups) and len(nearest) == len(self.groups) and not far and not untraced
                    and not unplaced, "spare clock reach", detail)

    # Revision ties
    def revision_names(self):
        return [f"u_rev.g_bit[{bit}].u_{side}" for bit in range(REVISION_BITS) for side in ("high", "low")]

    def check_revision(self):
        names = self.revision_names()
        masters = {"high": "TIEHIx1", "low": "TIELOx1"}
        missing = [name for name in names if name not in self.design.components]
        wrong = [name for name in names if name not in missing and
                 master_type(self.design.components[name][0]) != masters[REVISION.match(name).group(2)]]
        extra = sorted(name for name in self.design.components if REVISION.match(name) and name not in names)
        self.expect(not missing and not wrong and not extra, "revision pairs",
                    f"{REVISION_BITS - len({REVISION.match(name).group(1) for name in missing + wrong})} of "
                    f"{REVISION_BITS} pairs of TIEHIx1 and TIELOx1"
                    + (f", missing {missing[0]}" if missing else "") + (f", wrong cell {wrong[0]}" if wrong else "")
                    + (f", extra {extra[0]}" if extra else ""))
        if missing:
            return

        unplaced = [name for name in names if self.design.components[name][4] == "UNPLACED"]
        if unplaced:
            self.expect(False, "revision ties placed", f"{len(unplaced)} unplaced, first {unplaced[0]}")
            return
        loose = [name for name in names if self.design.components[name][4] != "FIXED"]
        self.expect(not loose, "revision ties fixed", f"{len(names) - len(loose)} of {len(names)} FIXED"
                    + (f", first not: {loose[0]}" if loose else ""))

        rows = {round(self.box(name)[1], 3) for name in names}
        apart = []
        for bit in range(REVISION_BITS):
            high, low = (self.box(f"u_rev.g_bit[{bit}].u_{side}") for side in ("high", "low"))
            touching = abs(high[2] - low[0]) < 0.001 or abs(low[2] - high[0]) < 0.001
            if not touching or abs(high[1] - low[1]) > 0.001:
                apart.append(bit)
        self.expect(len(rows) == 1 and not apart, "revision pairs abutted in one row",
                    f"{len(rows)} row{'s' if len(rows) > 1 else ''} at y {', '.join(f'{y:.3f}' for y in sorted(rows))} um"
                    + (f", bits not abutted: {apart}" if apart else ", every pair abutted"))

        centres = [self.centre(name) for name in names]
        spread = max(math.hypot(ax - bx, ay - by) for ax, ay in centres for bx, by in centres)
        self.expect(spread <= REVISION_SPREAD_UM, "revision ties together",
                    f"largest distance between two tie centres {spread:.2f} um, held to {REVISION_SPREAD_UM:.1f} um")

        value = 0
        problems = []
        for bit in range(REVISION_BITS):
            driven = []
            for side, pin in (("high", "H"), ("low", "L")):
                name = f"u_rev.g_bit[{bit}].u_{side}"
                net = self.design.pin_net.get((name, pin))
                loads = [member for member in self.design.nets.get(net, []) if member != (name, pin)]
                if loads:
                    driven.append((side, net, loads))
            if len(driven) != 1:
                problems.append(f"bit {bit} driven by {len(driven)} ties")
                continue
            side, net, loads = driven[0]
            drivers = [member for member in loads if member[0] in self.design.components and
                       self.pins.get(self.design.components[member[0]][0], {}).get(member[1]) == "OUTPUT"]
            if drivers or any(inst == "PIN" for inst, _ in loads):
                problems.append(f"bit {bit} net {net} has another driver or a port")
            value |= (side == "high") << bit
        self.expect(not problems, "revision bits driven once",
                    f"each of {REVISION_BITS} bit nets by exactly one tie of its pair, revision {value} "
                    f"(bits {REVISION_BITS - 1} to 0: {value:0{REVISION_BITS}b})"
                    + (f", {'; '.join(problems)}" if problems else ""))

    def run(self):
        self.find_macro_row()
        cells = sum(len(group) for group in self.groups.values()) + len(self.misnamed)
        self.lines.append(f"spares  {cells} cells named spare_* in {len(self.groups)} groups")
        self.check_groups()
        self.check_reach()
        self.check_connections()
        self.check_status()
        self.check_scan()
        self.check_clocks()
        self.check_clock_reach()
        self.check_revision()


def main():
    parser = argparse.ArgumentParser(description="Holds the spare groups and revision ties of a DEF to the flow settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--record", required=True, help="scan chain record of the scan stitch")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes, pins = read_lef(lef_paths(settings))
    design = Design(arguments.def_file)
    checker = Checker(design, settings, sizes, pins, read_record(arguments.record))
    checker.run()
    for line in checker.lines:
        print(line)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
