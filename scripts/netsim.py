#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\(", re.MULTILINE)
CHAIN_HEADER = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+latches\s+(\d+)\s+longest_hop_um\s+\S+\s+x\s+\S+$")
SCAN_CELLS = ("SDFHx1_", "DFFASRHQNx1_")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CLOCK_PORTS = ("clk", "tck")
SPARE = "spare_"

# Physical cells have no function and no model with pins.
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

# Flop and latch outputs get this delay, in ns. Clock buffers and the clock
# gate stay at zero delay, so every register of a clock has seen its edge
# before any register output moves, however deep its branch of the tree.
CLOCK_TO_OUTPUT_NS = "0.01"


def fail(message):
    sys.exit(f"netsim: {message}")


def read_file(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text(errors="replace")


def plain_name(name):
    """Instance name without Verilog's escape or the database's backslashes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_instances(netlist_text):
    instances = {}
    for match in INSTANCE.finditer(netlist_text):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[plain_name(name)] = (cell, match.start())
    return instances


def instance_text(netlist_text, start):
    end = netlist_text.find(");", start)
    if end < 0:
        fail(f"unterminated instance at offset {start}")
    return end + 2


class Netlist:
    """Pins of every kit cell, and the driver of every net."""

    OUTPUTS = ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN")

    def __init__(self, text):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for name, (cell, start) in read_instances(text).items():
            body = text[start:instance_text(text, start)]
            pins = {pin: plain_name(net.strip()) for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin in self.OUTPUTS:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    # Clock polarity of a net against the clock port it comes from: 0 when
    # its rising edge is the port's rising edge, 1 when it is the falling one.
    def clock_polarity(self, net):
        inverted = 0
        for _ in range(200):
            if net in CLOCK_PORTS:
                return inverted
            if net not in self.driver:
                fail(f"clock net {net} has no driver")
            name, _ = self.driver[net]
            cell = self.cells[name]
            if cell.startswith(("INV",)):
                inverted ^= 1
                net = self.pins[name]["A"]
            elif cell.startswith(("BUF", "HB")):
                net = self.pins[name]["A"]
            elif cell.startswith("ICG"):
                net = self.pins[name]["CLK"]
            else:
                fail(f"clock net {net} is driven by {cell} {name}")
        fail(f"clock net {net} does not reach a clock port")

    # The lockup latch in front of a scan input, through any repair buffers.
    def latch_before(self, net):
        for _ in range(200):
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            cell = self.cells[name]
            if cell.startswith("DLL"):
                return name
            if not cell.startswith(("BUF", "HB")):
                return None
            net = self.pins[name]["A"]
        return None


# MODELS
def kit_units(kit_dir):
    """Modules and primitives of the kit's RVT model files, by name."""
    modules = {}
    primitives = {}
    files = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        fail(f"no RVT models in {kit_dir}")
    for path in files:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.MULTILINE | re.DOTALL):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.MULTILINE | re.DOTALL):
            primitives[match.group(1)] = match.group(0)
    return modules, primitives


def delayed_outputs(body):
    """Adds the clock-to-output delay to a register's output buffers."""
    if not re.search(r"\baltos_(dff|latch)", body) or re.search(r"\bGCLK\b", body):
        return body
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body)
    outputs = set(re.findall(r"^\s*output\s+(\w+)\s*;", body, re.MULTILINE))
    if not header or not outputs:
        fail("cannot read a register model's ports")
    return re.sub(r"^(\s*)buf\s*\(\s*(\w+)\s*,",
                  lambda m: f"{m.group(1)}buf #({CLOCK_TO_OUTPUT_NS}) ({m.group(2)},"
                  if m.group(2) in outputs else m.group(0),
                  body, flags=re.MULTILINE)


def write_models(args):
    netlist_text = read_file(args.netlist)
    cells = {cell for cell, _ in read_instances(netlist_text).values() if CELL_SUFFIX.search(cell)}
    modules, primitives = kit_units(args.kit_dir)

    lines = [f"// Generated by scripts/netsim.py from {args.kit_dir} for {args.netlist}",
             "`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    missing = []
    for cell in sorted(cells):
        base = CELL_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in modules:
            if base.split("_ASAP7")[0] in PHYSICAL_CELLS:
                lines.append(f"module {cell};\nendmodule")
                continue
            missing.append(cell)
            continue
        body = re.sub(rf"^module\s+{base}\b", f"module {cell}", modules[base], count=1, flags=re.MULTILINE)
        lines.append("`celldefine\n" + delayed_outputs(body) + "\n`endcelldefine")
    if missing:
        fail(f"no model for {' '.join(missing)}")
    Path(args.out).write_text("\n\n".join(lines) + "\n")
    print(f"models of {len(cells)} cells in {args.out}")


# CHAIN RECORD
def read_record(path):
    chains = {}
    current = None
    for number, line in enumerate(read_file(path).splitlines(), 1):
        if not line.strip():
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            index, length, latches = (int(value) for value in header.groups())
            if index in chains:
                fail(f"{path}:{number}: chain {index} twice")
            current = {"length": length, "latches": latches, "members": []}
            chains[index] = current
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            current["members"].append(plain_name(line.strip()))
        else:
            fail(f"{path}:{number}: unread line: {line}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["members"]):
            fail(f"chain {index}: header says {chain['length']} elements, {len(chain['members'])} listed")
    return chains


# Shift cycles from a bit driven just after a falling edge to the falling
# edge at which scan_out shows it. Times count half periods, with the clock
# ports rising at even times. A lockup latch is open while its clock net is
# low, and an element captures at the rising edge of its own clock net, so a
# falling-edge element behind a latch costs a cycle more than its count.
def shift_cycles(netlist, members):
    drive = 1
    time = drive
    for name in members:
        pins = netlist.pins[name]
        if netlist.cells[name].startswith("SDFHx1_"):
            scan_input = pins["SI"]
        else:
            scan_input = netlist.pins[f"{name}_scan_mux"]["A1"]
        latch = netlist.latch_before(scan_input)
        if latch:
            latch_polarity = netlist.clock_polarity(netlist.pins[latch]["CLK"])
            if time % 2 != (1 if latch_polarity == 0 else 0):
                time += 1
        capture = netlist.clock_polarity(pins["CLK"])
        time += 1 if (time + 1) % 2 == capture else 2
    sample = time + 1 if time % 2 == 0 else time + 2
    return (sample - drive) // 2


def write_chains(args):
    chains = read_record(args.record)
    if sorted(chains) != list(range(args.chains)):
        fail(f"{args.record} has chains {sorted(chains)}, expected 0 to {args.chains - 1}")

    # Every listed element must be a scan element of this netlist, and every
    # scan element of the netlist must be listed exactly once. Spare flops
    # stand in no chain, with their inputs tied low.
    netlist = Netlist(read_file(args.netlist))
    spares = {name for name in netlist.cells if name.startswith(SPARE)}
    spare_flops = {name for name in spares if netlist.cells[name].startswith(SCAN_CELLS)}
    print(f"spares: {len(spares)} cells named {SPARE}*, {len(spare_flops)} of them scan flops, in no chain")
    # An asynchronous flop is a scan element only behind its scan multiplexer,
    # which the falling-edge tdo flop does not get.
    scan_elements = {name for name, cell in netlist.cells.items() if cell.startswith(SCAN_CELLS)
                     and (cell.startswith("SDFHx1_") or f"{name}_scan_mux" in netlist.cells)} - spares
    listed = [member for chain in chains.values() for member in chain["members"]]
    chained = [member for member in listed if member in spares]
    if chained:
        fail(f"{len(chained)} chain elements are spares, first {chained[0]}")
    unknown = [member for member in listed if member not in scan_elements]
    if unknown:
        fail(f"{len(unknown)} chain elements are no scan flop of the netlist, first {unknown[0]}")
    if len(set(listed)) != len(listed):
        fail("an element stands in two chains or twice in one")
    unlisted = scan_elements - set(listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are in no chain, first {sorted(unlisted)[0]}")

    lines = [f"// Generated by scripts/netsim.py from {args.record} and {args.netlist}"]
    for index in sorted(chains):
        length = chains[index]["length"]
        cycles = shift_cycles(netlist, chains[index]["members"])
        lines += [f"+chain_length_{index}={length}", f"+chain_cycles_{index}={cycles}"]
        if cycles != length:
            print(f"chain {index}: {length} elements shift in {cycles} cycles")
    Path(args.out).write_text("\n".join(lines) + "\n")
    longest = max(chain["length"] for chain in chains.values())
    print(f"{len(chains)} chains, {len(listed)} elements, longest {longest}, in {args.out}")


# PLANTED FAULTS
def plant_scan(args):
    """Connects one element's scan input to that of the element before it,
    so the chain loses one element and its polarity."""
    text = read_file(args.netlist)
    chains = read_record(args.record)
    members = chains[args.chain]["members"]
    instances = read_instances(text)
    position = args.position
    while position < len(members):
        before, after = instances.get(members[position - 1]), instances.get(members[position])
        if before and after and before[0].startswith("SDFHx1_") and after[0].startswith("SDFHx1_"):
            break
        position += 1
    else:
        fail(f"chain {args.chain} has no two scan flops in a row from position {args.position}")

    def scan_input(name):
        start = instances[name][1]
        body = text[start:instance_text(text, start)]
        match = re.search(r"\.SI\(([^()]*)\)", body)
        if not match:
            fail(f"{name} has no SI connection")
        return start + match.start(1), start + match.end(1), match.group(1).strip()

    _, _, bypass_net = scan_input(members[position - 1])
    start, end, old_net = scan_input(members[position])
    Path(args.out).write_text(text[:start] + bypass_net + text[end:])
    print(f"chain {args.chain}: SI of element {position} ({members[position]}) moved from {old_net} to "
          f"{bypass_net}, bypassing element {position - 1}")


def plant_output(args):
    """Disconnects the driver of an output port, which then floats."""
    text = read_file(args.netlist)
    pattern = re.compile(rf"\.(\w+)\(\s*{re.escape(args.port)}\s*\)")
    drivers = [match for match in pattern.finditer(text) if match.group(1) in ("Y", "Q", "QN", "H", "L")]
    if len(drivers) != 1:
        fail(f"found {len(drivers)} cell outputs on {args.port}, expected one")
    match = drivers[0]
    cut = f"{args.port}_cut"
    Path(args.out).write_text(text[:match.start()] + f".{match.group(1)}({cut})" + text[match.end():])
    print(f"{args.port}: driver pin {match.group(1)} moved to the new net {cut}, the port floats")


def plant_reset(args):
    """Ties the reset pin of one flop high, so the flop keeps its power-up value."""
    text = read_file(args.netlist)
    instances = read_instances(text)
    pin = re.compile(rf"\.{args.pin}\(([^()]*)\)")
    names = [name for name in instances if name.startswith(args.flop + "$")
             and pin.search(text, instances[name][1], instance_text(text, instances[name][1]))]
    if len(names) != 1:
        fail(f"found {len(names)} instances named {args.flop}$* with a {args.pin} pin, expected one")
    cell, start = instances[names[0]]
    match = pin.search(text, start, instance_text(text, start))
    begin, end = match.start(1), match.end(1)
    Path(args.out).write_text(text[:begin] + "1'b1" + text[end:])
    print(f"{names[0]} ({cell}): {args.pin} moved from {match.group(1).strip()} to 1'b1, the flop has no reset")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--netlist", required=True)
    models.add_argument("--kit-dir", required=True)
    models.add_argument("--out", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--record", required=True)
    chains.add_argument("--chains", type=int, default=16)
    chains.add_argument("--out", required=True)

    scan = commands.add_parser("plant-scan")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--record", required=True)
    scan.add_argument("--chain", type=int, default=7)
    scan.add_argument("--position", type=int, default=100)
    scan.add_argument("--out", required=True)

    output = commands.add_parser("plant-output")
    output.add_argument("--netlist", required=True)
    output.add_argument("--port", default="res_valid")
    output.add_argument("--out", required=True)

    reset = commands.add_parser("plant-reset")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--flop", default="u_tap.tdo")
    reset.add_argument("--pin", default="RESETN")
    reset.add_argument("--out", required=True)

    args = parser.parse_args()
    {"models": write_models, "chains": write_chains, "plant-scan": plant_scan,
     "plant-output": plant_output, "plant-reset": plant_reset}[args.command](args)


if __name__ == "__main__":
    main()
