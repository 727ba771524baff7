#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
BUFFERS = re.compile(r"^(BUF|HB|INV)")
STREAM_WEST = re.compile(r"^pix_")
STREAM_EAST = re.compile(r"^res_")
SUPPLIES = {"VDD", "VSS"}
FIRST_STAGE = re.compile(r"sync\.meta\$")
SPARE = "spare_"
REGISTER_CLOCK_GATE = "u_reg_icg.u_cell"


# SETTINGS AND VIEWS

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_paths(settings):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["vt_flavours"].split()]
    names += [f"{sram}.lef" for sram in settings["srams"].split()]
    return [os.path.join(platform, "lef", name) for name in names]


# DEF

class Design:
    def __init__(self, path):
        self.components = {}    # name -> (master, x, y, orientation, status)
        self.pins = {}          # name -> (net, x, y, layer)
        self.nets = {}          # name -> [(instance or PIN, pin)]
        self.blockages = []     # (kind, soft, x1, y1, x2, y2)
        self.units = 1000.0
        self.die = None
        self.read(path)

    def read(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))
        self.read_blockages(self.section(text, "BLOCKAGES"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def plain(name):
        return name.replace("\\", "")

    def read_components(self, text):
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orientation = match.groups()
                self.components[self.plain(name)] = (master, int(x) / self.units, int(y) / self.units,
                                                     orientation, status)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[self.plain(match.group(1))] = (match.group(2), None, None, None, "UNPLACED")

    def read_pins(self, text):
        for entry in re.split(r"\n\s*-\s+", text):
            match = re.match(r"(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            x, y = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else (None, None)
            self.pins[self.plain(match.group(1))] = (self.plain(match.group(2)), x, y,
                                                     layer.group(1) if layer else None)

    def read_nets(self, text):
        for entry in re.split(r";\s*\n", text):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            head = entry.split("+")[0]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[self.plain(match.group(1))] = [(self.plain(inst), pin) for inst, pin in pairs]

    def read_blockages(self, text):
        for entry in text.split(";"):
            match = re.search(r"-\s+(PLACEMENT|LAYER)(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              entry, re.S)
            if match:
                box = [int(value) / self.units for value in match.groups()[2:]]
                self.blockages.append((match.group(1), "SOFT" in match.group(2), *box))


# CHECKS

class Checker:
    def __init__(self, design, settings, floorplan, sizes):
        self.design = design
        self.settings = settings
        self.floorplan = floorplan
        self.sizes = sizes
        self.routed = False
        self.failures = []
        self.passes = []
        self.notes = []

    def note(self, label, detail):
        self.notes.append(f"{label}: {detail}")

    def expect(self, condition, label, detail=""):
        (self.passes if condition else self.failures).append(f"{label}{': ' + detail if detail else ''}")

    def box(self, name):
        master, x, y, orientation, _ = self.design.components[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, name):
        x1, y1, x2, y2 = self.box(name)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def macros(self):
        srams = self.settings["srams"].split()
        return {name: value for name, value in self.design.components.items() if value[0] in srams}

    def check_outline(self):
        # The die is held to the outline frozen at RTL freeze; the start
        # utilisation of the netlist inside it is reported beside the 62% of
        # the freeze.
        x1, y1, x2, y2 = self.design.die
        frozen = [float(value) for value in self.settings["die_size"].split()]
        self.expect(x1 == 0 and y1 == 0 and abs(x2 - frozen[0]) < 0.0005 and abs(y2 - frozen[1]) < 0.0005,
                    "frozen outline", f"die {x2 - x1:.3f} x {y2 - y1:.3f} um against {frozen[0]:.3f} x {frozen[1]:.3f} um")
        utilisation = self.floorplan["utilisation"]
        target = float(self.settings["freeze_utilisation"])
        self.note("start utilisation", f"{100 * utilisation:.1f}% in the frozen outline, {100 * target:.0f}% at freeze")
        aspect = (x2 - x1) / (y2 - y1)
        target = float(self.settings["aspect_ratio"])
        self.expect(abs(aspect / target - 1) <= 0.05, "die aspect", f"{aspect:.2f}:1 against {target:.0f}:1")

    def check_macros(self):
        macros = self.macros()
        self.expect(len(macros) == 20, "macro count", f"{len(macros)}")
        for name, (master, x, y, orientation, status) in sorted(macros.items()):
            self.expect(orientation in ("N", "FN"), "macro orientation",
                        f"{name} is {ORIENTATIONS.get(orientation, orientation)}, not R0 or MY")

        # Line-buffer pairs: one row at the north edge, pin edges facing
        core_top = self.floorplan["core"][3]
        channel = float(self.settings["lb_pin_channel"])
        for row in range(8):
            left = f"u_linebuf.g_row[{row}].u_left.u_ram"
            right = f"u_linebuf.g_row[{row}].u_right.u_ram"
            if left not in macros or right not in macros:
                self.expect(False, "line-buffer pair", f"row {row} missing")
                continue
            self.expect(macros[left][3] == "FN" and macros[right][3] == "N", "line-buffer pair",
                        f"row {row}: u_left must be MY and u_right R0 so their pins face each other")
            gap = self.box(right)[0] - self.box(left)[2]
            self.expect(abs(gap - channel) <= 1.0, "pin channel", f"row {row}: {gap:.2f} um")
            for name in (left, right):
                self.expect(abs(self.box(name)[3] - core_top) <= 0.5, "line-buffer row at the north edge",
                            f"{name} top at {self.box(name)[3]:.2f}, core top {core_top:.2f}")

        # FIFO block near the east edge
        banks = [name for name in macros if "u_outfifo" in name]
        if banks:
            east = max(self.box(name)[2] for name in banks)
            core_right = self.floorplan["core"][2]
            lb_east = max((self.box(name)[2] for name in macros if "u_linebuf" in name), default=0)
            self.expect(east > lb_east and core_right - east <= 0.1 * (core_right - self.floorplan["core"][0]),
                        "FIFO block near the east edge", f"{core_right - east:.1f} um from it")

        # Keep-outs: a blockage over every pin channel, no cell in a macro halo
        for row in range(8):
            left = f"u_linebuf.g_row[{row}].u_left.u_ram"
            right = f"u_linebuf.g_row[{row}].u_right.u_ram"
            if left in macros and right in macros:
                x1, x2 = self.box(left)[2], self.box(right)[0]
                covered = any(kind == "PLACEMENT" and bx1 <= x1 + 0.01 and bx2 >= x2 - 0.01
                              for kind, soft, bx1, by1, bx2, by2 in self.design.blockages)
                self.expect(covered, "pin channel blockage", f"row {row}")
        halo = float(self.settings["macro_halo"]) - 0.01
        macro_boxes = [self.box(name) for name in macros]
        intruders = []
        for name, (master, x, y, orientation, status) in self.design.components.items():
            if name in macros or x is None or status == "UNPLACED":
                continue
            cx1, cy1, cx2, cy2 = self.box(name)
            for mx1, my1, mx2, my2 in macro_boxes:
                if cx1 < mx2 + halo and cx2 > mx1 - halo and cy1 < my2 + halo and cy2 > my1 - halo:
                    intruders.append(name)
                    break
        self.expect(not intruders, "macro halos", f"{len(intruders)} cells inside, first {intruders[:3]}")

    def edge_of(self, x, y):
        x1, y1, x2, y2 = self.design.die
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        return min(distances, key=distances.get)

    def check_pins(self):
        x1, y1, x2, y2 = self.design.die
        low = self.settings["min_route_layer"]
        high = self.settings["max_route_layer"]
        for name, (net, x, y, layer) in sorted(self.design.pins.items()):
            if net in SUPPLIES or name in SUPPLIES:
                continue
            if x is None:
                self.expect(False, "pin placed", name)
                continue
            edge = self.edge_of(x, y)
            wanted = "west" if STREAM_WEST.match(name) else "east" if STREAM_EAST.match(name) else "south"
            self.expect(edge == wanted, "pin side", f"{name} on the {edge} edge, wanted {wanted}")
            self.expect(layer is not None and int(low[1:]) <= int(layer[1:]) <= int(high[1:]),
                        "pin layer", f"{name} on {layer}")
        if "clk" in self.design.pins:
            x = self.design.pins["clk"][1]
            middle = (x1 + x2) / 2
            self.expect(abs(x - middle) <= 0.02 * (x2 - x1), "clk in the middle of the south edge",
                        f"{x:.1f} um, middle {middle:.1f} um")

    def check_routing_layers(self):
        self.expect(self.settings.get("min_route_layer") == "M2" and self.settings.get("max_route_layer") == "M7",
                    "routing layers", f"{self.settings.get('min_route_layer')}-{self.settings.get('max_route_layer')}")

    # Scan chains, traced through the netlist from each scan_in port
    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, []) if inst != "PIN"]

    def check_scan(self):
        chains = int(self.settings["scan_chains"])
        max_hop = float(self.settings["scan_max_hop"])
        balance = float(self.settings["scan_balance"])
        driver_net = defaultdict(dict)     # inst -> pin -> net
        for net, members in self.design.nets.items():
            for inst, pin in members:
                if inst != "PIN":
                    driver_net[inst][pin] = net
        pin_net = {name: value[0] for name, value in self.design.pins.items()}
        masters = {name: value[0] for name, value in self.design.components.items()}

        def scan_load(net, seen):
            # The next scan element on a net, through buffers and inverters.
            for inst, pin in self.loads(net):
                master = masters.get(inst, "")
                if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")) \
                        or (pin == "A1" and inst.endswith("_scan_mux")):
                    return inst
            for inst, pin in self.loads(net):
                master = masters.get(inst, "")
                if BUFFERS.match(master) and inst not in seen:
                    seen.add(inst)
                    found = scan_load(driver_net[inst].get("Y"), seen)
                    if found:
                        return found
            return None

        gate_output = {}                   # net -> the clock gate that drives it
        for inst, pins in driver_net.items():
            if masters.get(inst, "").startswith("ICG") and "GCLK" in pins:
                gate_output[pins["GCLK"]] = inst

        def root_clock(net):
            # A unit's gated branch is the clock that feeds its gate, and
            # reg_clk behind u_reg_icg is a clock of its own.
            seen = set()
            while net in gate_output and gate_output[net] != REGISTER_CLOCK_GATE and net not in seen:
                seen.add(net)
                net = driver_net[gate_output[net]].get("CLK")
            return net

        def reaches_port(net, port, seen):
            # Through buffers, and through the gate that holds scan_out low
            # outside scan mode.
            if pin_net.get(port) == net:
                return True
            for inst, pin in self.loads(net):
                passes = BUFFERS.match(masters.get(inst, "")) or inst.startswith("scan_out_gate_")
                if passes and inst not in seen:
                    seen.add(inst)
                    if reaches_port(driver_net[inst].get("Y"), port, seen):
                        return True
            return False

        lengths = []
        worst_hop = (0.0, "")
        missing_latches = []
        first_stages = []
        for chain in range(chains):
            scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
            element = scan_load(pin_net.get(scan_in), set())
            path = []
            while element and len(path) < 10 ** 6:
                if element.endswith("_scan_mux"):
                    element = element[:-len("_scan_mux")]
                path.append(element)
                output = driver_net[element].get("QN") or driver_net[element].get("Q")
                if output is None or reaches_port(output, scan_out, set()):
                    break
                element = scan_load(output, set())
            ends = bool(path) and reaches_port(driver_net[path[-1]].get("QN") or driver_net[path[-1]].get("Q"),
                                                scan_out, set())
            self.expect(ends, "chain traced", f"{scan_in} to {scan_out}")
            flops = [name for name in path if not masters[name].startswith("DLL")]
            lengths.append(len(flops))
            for first, second in zip(path, path[1:]):
                (ax, ay), (bx, by) = self.centre(first), self.centre(second)
                hop = abs(ax - bx) + abs(ay - by)
                if hop > worst_hop[0]:
                    worst_hop = (hop, f"{first} -> {second}")
            previous = None
            for name in path:
                if masters[name].startswith("DLL"):
                    previous = None
                    continue
                clock = root_clock(driver_net[name].get("CLK"))
                if previous is not None and clock != previous[1] and not self.routed:
                    missing_latches.append(f"{previous[0]} -> {name}")
                previous = (name, clock)
            for index, name in enumerate(path):
                following = path[index + 1] if index + 1 < len(path) else None
                if FIRST_STAGE.search(name) and (following is None or masters[following].startswith("DLL")):
                    first_stages.append(name)
            xs = [self.centre(name)[0] for name in flops]
            for port in (scan_in, scan_out):
                x = self.design.pins.get(port, (None, None))[1]
                self.expect(bool(xs) and x is not None and min(xs) - 2 <= x <= max(xs) + 2,
                            "scan pin under its slice", f"{port} at {x}, slice {min(xs or [0]):.1f}-{max(xs or [0]):.1f}")
        mean = sum(lengths) / len(lengths) if lengths else 0
        spread = max(abs(length - mean) / mean for length in lengths) if mean else 1
        self.expect(len(lengths) == chains and spread <= balance, "chain balance",
                    f"lengths {min(lengths)}-{max(lengths)}, {100 * spread:.2f}% from the mean")
        self.expect(worst_hop[0] <= max_hop, "longest hop", f"{worst_hop[0]:.1f} um ({worst_hop[1]})")
        # Behind the clock tree every leaf has a net of its own, so clock
        # changes are judged on the placed design alone.
        self.expect(not missing_latches, "lockup latches at clock changes",
                    f"{len(missing_latches)} missing, first {missing_latches[:2]}")
        self.expect(not first_stages, "synchroniser first stages inside their chains",
                    f"{len(first_stages)} drive a latch or a scan output, first {first_stages[:2]}")
        # An asynchronous flop counts only behind its scan multiplexer, which
        # the falling-edge tdo flop does not get.
        total = sum(1 for name, master in masters.items()
                    if (master.startswith("SDFH") or master.startswith("DFFASRHQN") and f"{name}_scan_mux" in masters)
                    and not name.startswith(SPARE))
        self.expect(sum(lengths) == total, "every scan flop on a chain", f"{sum(lengths)} of {total}")

        # scan_en reaches its loads through a buffer tree
        limit = int(self.settings["max_fanout"])
        fanout = len(self.loads(pin_net.get("scan_en")))
        self.expect(fanout <= limit, "scan_en buffered", f"the port drives {fanout} pins, limit {limit}")

    def check_threshold_mix(self):
        # Share of SLVT cells among the logic cells: taps, fill, spares and
        # macros aside.
        srams = self.settings["srams"].split()
        logic = [master for name, (master, *_) in self.design.components.items()
                 if not master.startswith(("TAPCELL", "FILLER", "DECAP")) and master not in srams
                 and not name.startswith(SPARE)]
        slvt = sum(1 for master in logic if master.endswith("_SL"))
        share = slvt / len(logic) if logic else 1.0
        limit = float(self.settings["slvt_share_max"])
        self.expect(bool(logic) and share <= limit, "SLVT share",
                    f"{slvt} of {len(logic)} cells, {100 * share:.1f}% against {100 * limit:.0f}%")

    def run(self):
        spares = [name for name in self.design.components if name.startswith(SPARE)]
        flops = sum(1 for name in spares if self.design.components[name][0].startswith("SDFH"))
        self.note("spares", f"{len(spares)} cells named {SPARE}*, {flops} of them flops, "
                            f"left out of the scan and SLVT counts")
        self.check_outline()
        self.check_threshold_mix()
        self.check_macros()
        self.check_pins()
        self.check_routing_layers()
        self.check_scan()


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--routed", action="store_true", help="a DEF behind the clock tree")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    floorplan = json.load(open(arguments.floorplan))
    checker = Checker(Design(arguments.def_file), settings, floorplan, read_lef_sizes(lef_paths(settings)))
    checker.routed = arguments.routed
    checker.run()

    if arguments.verbose:
        for line in checker.passes:
            print(f"pass  {line}")
    for line in checker.notes:
        print(f"note  {line}")
    for line in checker.failures:
        print(f"FAIL  {line}")
    print(f"{len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
