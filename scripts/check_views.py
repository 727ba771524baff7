#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
LIB_GROUP = re.compile(r'^\s*(cell|bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
LIB_ATTRIBUTE = re.compile(r'^\s*(direction|clock|related_pin)\s*:\s*"?([^";]+)"?\s*;')
SDC_PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")

REPORT_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S.*)$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")

# Figures of a port, in ps. Setup and hold are the requirements at an input,
# counted from the capturing clock edge at the clock port; clock to output
# counts from the launching edge. An input whose only check is a path delay
# bound has the latest arrival that the bound allows.
FIGURES = {
    "input": ("setup", "hold"),
    "output": ("clock_to_out_max", "clock_to_out_min"),
    "bound": ("latest", "hold"),
}


def fail(message):
    sys.exit(f"check_views: FAIL, {message}")


def read_file(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text(errors="replace")


# BLOCK PORTS
def netlist_ports(path, top):
    """Ports of the top module, bit by bit: {name: direction}."""
    text = read_file(path)
    start = re.search(rf"^module\s+{top}\b", text, re.MULTILINE)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} has no end in {path}")
    declarations = text[start.end():end]
    ports = {}
    for direction, high, low, name in PORT.findall(declarations):
        if direction == "inout":
            fail(f"inout port {name} in {path}, which the wrapper does not drive")
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"no ports of {top} in {path}")
    return ports


def liberty_pins(path, cell_name):
    """Pins of the view's cell: {name: {"direction", "clock", "related"}}."""
    pins = {}
    stack = []
    for number, line in enumerate(read_file(path).splitlines(), 1):
        opens, closes = line.count("{"), line.count("}")
        group = LIB_GROUP.match(line)
        if group:
            stack.append(group.groups())
            opens -= 1
            kind, name = group.groups()
            if kind == "pin" and ("cell", cell_name) in stack:
                pins[name] = {"direction": None, "clock": False, "related": set()}
        stack.extend([("other", "")] * opens)

        pin = next((name for kind, name in reversed(stack) if kind == "pin"), None)
        attribute = LIB_ATTRIBUTE.match(line)
        if attribute and pin in pins:
            key, value = attribute.groups()
            if key == "direction":
                pins[pin]["direction"] = value
            elif key == "clock":
                pins[pin]["clock"] = value == "true"
            else:
                pins[pin]["related"].add(value)

        if closes > len(stack):
            fail(f"{path}:{number}: unbalanced braces")
        del stack[len(stack) - closes:]
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if not pins:
        fail(f"no cell {cell_name} with pins in {path}")
    return pins


# BOUNDARY
def boundary(path):
    """Port clocks, uncertainties, drivers, loads and global derates of a resolved SDC."""
    found = {"clocks": {}, "uncertainty": [], "drivers": {}, "loads": {}, "derates": []}
    for line in read_file(path).splitlines():
        words = line.split()
        if not words:
            continue
        ports = [name for group in SDC_PORTS.findall(line) for name in group.split()]
        if words[0] == "create_clock" and ports:
            name = words[words.index("-name") + 1]
            found["clocks"][name] = {"period": float(words[words.index("-period") + 1]), "ports": ports}
        elif words[0] == "set_clock_uncertainty":
            found["uncertainty"].append(line)
        elif words[0] == "set_driving_cell":
            driver = {"cell": words[words.index("-lib_cell") + 1], "pin": words[words.index("-pin") + 1].strip("{}")}
            for edge in ("rise", "fall"):
                option = f"-input_transition_{edge}"
                driver[edge] = float(words[words.index(option) + 1]) if option in words else 0.0
            for port in ports:
                found["drivers"][port] = driver
        elif words[0] == "set_load" and ports:
            for port in ports:
                found["loads"][port] = float(words[-3])
        elif words[0] == "set_timing_derate" and "[" not in line:
            found["derates"].append(line)
    if not found["clocks"]:
        fail(f"no clock on a port in {path}")
    return found


# WRAPPER
# Every block port gets a register of the wrapper. An input register drives
# the pin through the port's driving cell, so that the pin sees the driver's
# slew, and an output's net carries the port's load.
def safe(name):
    return re.sub(r"\W+", "_", name).strip("_")


def write_wrapper(args):
    ports = netlist_ports(args.netlist, args.top)
    pins = liberty_pins(args.lib, args.top)
    if set(ports) != set(pins):
        differing = sorted(set(ports) ^ set(pins))
        fail(f"the view and the netlist disagree on {len(differing)} ports, first {differing[0]}")
    for name, direction in ports.items():
        if pins[name]["direction"] != direction:
            fail(f"{name} is an {direction} of the netlist and an {pins[name]['direction']} of the view")
    limits = boundary(args.sdc)

    clock_ports = {port for clock in limits["clocks"].values() for port in clock["ports"]}
    view_clocks = {name for name, pin in pins.items() if pin["clock"]}
    if clock_ports != view_clocks:
        fail(f"clock ports {sorted(clock_ports)} in {args.sdc}, {sorted(view_clocks)} in the view")
    register_clock = {port: f"{port}_wrap" for port in clock_ports}

    buses = {}
    for name in ports:
        base, _, bit = name.partition("[")
        buses.setdefault(base, []).append(int(bit.rstrip("]")) if bit else None)

    top_ports = sorted(clock_ports) + sorted(register_clock.values())
    declarations = [f"  input {port};" for port in top_ports]
    for base, bits in buses.items():
        if base in clock_ports:
            continue
        direction = ports[base if bits == [None] else f"{base}[{bits[0]}]"]
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
        declarations.append(f"  {direction} {width}{base};")
        top_ports.append(base)

    wires = []
    cells = []
    connections = {port: port for port in clock_ports}
    loads = []
    transitions = []
    for name, direction in sorted(ports.items()):
        if name in clock_ports:
            continue
        net = f"{safe(name)}_pin"
        wires.append(net)
        connections[name] = net
        related = sorted(pins[name]["related"] & clock_ports)
        clock = register_clock[related[0] if related else args.default_clock]
        register = f"{safe(name)}_reg"
        if direction == "input":
            if name not in limits["drivers"]:
                fail(f"no driving cell for {name} in {args.sdc}")
            driver = limits["drivers"][name]
            wires.append(f"{safe(name)}_q")
            cells.append(f"  {args.register} {register} (.CLK({clock}), .D({name}), .QN({safe(name)}_q));")
            cells.append(f"  {driver['cell']} {safe(name)}_drv (.A({safe(name)}_q), .{driver['pin']}({net}));")
            transitions.append((f"{safe(name)}_drv/A", driver))
        else:
            if name not in limits["loads"]:
                fail(f"no load for {name} in {args.sdc}")
            loads.append((net, limits["loads"][name]))
            cells.append(f"  {args.register} {register} (.CLK({clock}), .D({net}), .QN({name}));")

    block_pins = []
    for base, bits in buses.items():
        if bits == [None]:
            block_pins.append(f"    .{base}({connections[base]})")
        else:
            nets = ", ".join(connections[f"{base}[{bit}]"] for bit in sorted(bits, reverse=True))
            block_pins.append(f"    .{base}({{{nets}}})")

    lines = [f"module {args.top}_views ({', '.join(top_ports)});"] + declarations
    lines += [f"  wire {wire};" for wire in wires] + cells
    lines += [f"  {args.top} u_block (", ",\n".join(block_pins), "  );", "endmodule"]
    Path(args.out_netlist).write_text("\n".join(lines) + "\n")

    # The wrapper's registers share the block's clocks from ports of their
    # own, so the clock ports' drivers see the view's clock pins alone.
    constraints = []
    for name, clock in sorted(limits["clocks"].items()):
        sources = " ".join(clock["ports"] + [register_clock[port] for port in clock["ports"]])
        constraints.append(f"create_clock -name {name} -period {clock['period']:.4f} [get_ports {{{sources}}}]")
    constraints += [line for line in limits["uncertainty"] if line.split()[-1] in limits["clocks"]]
    constraints.append("set_propagated_clock [all_clocks]")

    # Global derates apply to the view's arcs as to any cell of a top. The
    # view's checks already hold the block's own derated paths.
    constraints += limits["derates"]

    for port in sorted(clock_ports):
        if port not in limits["drivers"]:
            fail(f"no driving cell for clock port {port} in {args.sdc}")
        driver = limits["drivers"][port]
        constraints.append(f"set_driving_cell -lib_cell {driver['cell']} -pin {driver['pin']} "
                           f"-input_transition_rise {driver['rise']} -input_transition_fall {driver['fall']} "
                           f"[get_ports {{{port}}}]")
    for pin, driver in transitions:
        constraints.append(f"set_assigned_transition -rise {driver['rise']} [get_pins {{{pin}}}]")
        constraints.append(f"set_assigned_transition -fall {driver['fall']} [get_pins {{{pin}}}]")
    for net, load in loads:
        constraints.append(f"set_load -subtract_pin_load {load:.4f} [get_nets {{{net}}}]")
    Path(args.out_sdc).write_text("\n".join(constraints) + "\n")
    print(f"check_views: wrapper of {len(ports)} ports in {args.out_netlist}, constraints in {args.out_sdc}")


# TIMING REPORTS
# A session's report holds, for every port and each of max and min, the
# paths of report_checks behind a line 'port NAME DIRECTION CHECK'.
def read_paths(path, prefix):
    text = read_file(path)
    header = re.match(r"side (\w+) corner (\w+) ports (\d+)\n", text)
    if not header:
        fail(f"{path} has no header line")
    side, corner, count = header.groups()
    ports = {}
    for chunk in re.split(r"^(?=port )", text[header.end():], flags=re.MULTILINE):
        if not chunk.strip():
            continue
        head, _, body = chunk.partition("\n")
        words = head.split()
        if len(words) != 4 or words[2] not in ("input", "output") or words[3] not in ("max", "min"):
            fail(f"{path}: unread line: {head}")
        name, direction, check = words[1:]
        entry = ports.setdefault(name, {"direction": direction, "max": [], "min": []})
        for report in re.split(r"^(?=Startpoint: )", body, flags=re.MULTILINE):
            if report.startswith("Startpoint: "):
                entry[check].append(read_path(report, prefix + name, f"{path}, port {name} {check}"))
            elif set(report.splitlines()) - {"", "No paths found."}:
                fail(f"{path}, port {name} {check}: unread text {report.strip()[:60]!r}")
    if len(ports) != int(count):
        fail(f"{path} announces {count} ports and holds {len(ports)}")
    return {"side": side, "corner": corner, "ports": ports}


def read_path(report, pin, where):
    """Launch and capture edges, the pin's arrival, data arrival and required time of one path."""
    found = {"launch": None, "pin": None, "arrival": None, "edge": None, "bound": None, "required": None}
    pin_line = re.compile(rf"^[v^] {re.escape(pin)} \(")
    for line in report.splitlines():
        total = TOTAL_LINE.match(line)
        if total:
            key = "arrival" if total.group(2) == "data arrival time" else "required"
            if found[key] is None:
                found[key] = float(total.group(1))
            continue
        entry = REPORT_LINE.match(line)
        if not entry:
            continue
        time, description = float(entry.group(2)), entry.group(3).strip()
        if CLOCK_EDGE.match(description):
            if found["arrival"] is None and found["launch"] is None:
                found["launch"] = time
            elif found["arrival"] is not None and found["edge"] is None:
                found["edge"] = time
        elif description in ("max_delay", "min_delay") and found["arrival"] is not None:
            found["bound"] = time
        elif pin_line.match(description) and found["pin"] is None:
            found["pin"] = time
    for key in ("pin", "arrival", "required"):
        if found[key] is None:
            fail(f"{where}: no {key} time in a path")
    if (found["edge"] is None) == (found["bound"] is None):
        fail(f"{where}: a path needs either a capture edge or a path delay bound")
    return found


def port_figures(entry, where):
    """The port's kind and figures."""
    if entry["direction"] == "output":
        figures = {}
        for check, name, pick in (("max", "clock_to_out_max", max), ("min", "clock_to_out_min", min)):
            if None in [path["launch"] for path in entry[check]]:
                fail(f"{where}: an output path without a launching clock edge")
            values = [path["pin"] - path["launch"] for path in entry[check]]
            if values:
                figures[name] = pick(values)
        return "output", figures

    late_bounds = [path for path in entry["max"] if path["bound"] is not None]
    if late_bounds and len(late_bounds) != len(entry["max"]):
        fail(f"{where}: late paths with and without a path delay bound")
    if [path for path in entry["min"] if path["bound"] is not None]:
        fail(f"{where}: an early path with a path delay bound")
    kind = "bound" if late_bounds else "input"
    figures = {}
    if entry["max"] and kind == "bound":
        figures["latest"] = latest(entry)
    elif entry["max"]:
        figures["setup"] = max(path["arrival"] - path["pin"] - (path["required"] - path["edge"])
                               for path in entry["max"])
    if entry["min"]:
        figures["hold"] = max(path["required"] - path["edge"] - (path["arrival"] - path["pin"])
                              for path in entry["min"])
    return kind, figures


def latest(entry):
    """Latest arrival at the pin that the late checks allow, from the launching edge."""
    return min(path["required"] - (path["arrival"] - path["pin"]) for path in entry["max"])


# COMPARISON
def compare(args):
    block = read_paths(args.block, "")
    view = read_paths(args.view, args.view_prefix)
    if block["side"] != "block" or view["side"] != "view":
        fail(f"{args.block} and {args.view} must be the block's and the view's report")
    if block["corner"] != view["corner"]:
        fail(f"the block is timed at {block['corner']} and the view at {view['corner']}")
    corner = block["corner"]
    if set(block["ports"]) != set(view["ports"]):
        differing = sorted(set(block["ports"]) ^ set(view["ports"]))
        fail(f"the block and the view time different ports, first {differing[0]}")

    rows = []
    failures = []
    passed = 0
    largest = (0.0, "")
    for name in sorted(block["ports"]):
        kind, block_figures = port_figures(block["ports"][name], f"{args.block}, port {name}")
        view_kind, view_figures = port_figures(view["ports"][name], f"{args.view}, port {name}")
        if view_kind == "bound" or (view_kind == "output") != (kind == "output"):
            fail(f"port {name} is timed as {kind} in the block and as {view_kind} in the view")
        if kind == "bound" and view["ports"][name]["max"]:
            view_figures["latest"] = latest(view["ports"][name])
        if not block_figures and not view_figures:
            rows.append(f"{name:20s} {'untimed':18s}")
            continue
        for figure in FIGURES[kind]:
            ours, theirs = block_figures.get(figure), view_figures.get(figure)
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                missing = "view" if theirs is None else "block"
                failures.append(f"{name} {figure}: timed in the {'block' if missing == 'view' else 'view'} only")
                rows.append(f"{name:20s} {figure:18s} {'-' if ours is None else f'{ours:.1f}':>9} "
                            f"{'-' if theirs is None else f'{theirs:.1f}':>9} {'':>8}  FAIL, not in the {missing}")
                continue
            difference = theirs - ours
            # A bound may be stricter in the view, which can only express
            # it as a setup arc against clk: only a later latest arrival fails.
            over = difference > args.tolerance if kind == "bound" else abs(difference) > args.tolerance
            result = "FAIL" if over else "pass"
            if kind == "bound":
                result += ", bound"
            else:
                largest = max(largest, (abs(difference), f"{name} {figure}"))
            rows.append(f"{name:20s} {figure:18s} {ours:9.1f} {theirs:9.1f} {difference:8.1f}  {result}")
            if over:
                failures.append(f"{name} {figure}: view {theirs:.1f} ps, block {ours:.1f} ps, "
                                f"difference {difference:+.1f} ps")
            else:
                passed += 1

    lines = [f"corner {corner}, tolerance {args.tolerance:.1f} ps, block {args.block}, view {args.view}",
             f"{'port':20s} {'figure':18s} {'block':>9} {'view':>9} {'diff':>8}  result"] + rows
    Path(args.out).write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL  {corner} {failure}")
    print(f"check_views: {corner}: largest difference {largest[0]:.1f} ps ({largest[1]}), "
          f"tolerance {args.tolerance:.1f} ps, table in {args.out}")
    print(f"{passed} passed, {len(failures)} failed")
    if not passed and not failures:
        fail("nothing was compared")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--sdc", required=True)
    wrapper.add_argument("--top", default="suhl_sde")
    wrapper.add_argument("--register", default="DFFHQNx1_ASAP7_75t_R")
    wrapper.add_argument("--default-clock", default="clk")
    wrapper.add_argument("--out-netlist", required=True)
    wrapper.add_argument("--out-sdc", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--block", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--view-prefix", default="u_block/")
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
