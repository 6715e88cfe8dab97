#!/usr/bin/env python3
"""Read-back checks of the hand-off views."""

import argparse
import fnmatch
import re
import sys


class CheckError(Exception):
    """A view or an input that the check could not read."""


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


def expand_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# RTL PORTS
def rtl_ports(path, top):
    """Bit name to direction, from the ANSI port list of the top module."""
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"{path}: no module {top}")
    body = header.group(1)
    parameters = {}
    for name, value in re.findall(r"\b(?:parameter|localparam)\s+(?:int\s+)?(\w+)\s*=\s*(\d+)", body):
        parameters[name] = int(value)
    ports = {}
    pattern = re.compile(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)")
    for direction, width, name in pattern.findall(body):
        bounds = None
        if width:
            high, low = width[1:-1].split(":")
            bounds = (evaluate(high, parameters), evaluate(low, parameters))
        for bit in expand_bits(name, bounds):
            ports[bit] = direction
    if not ports:
        raise CheckError(f"{path}: no ports in module {top}")
    return ports


def evaluate(expression, parameters):
    expression = expression.strip()
    for name, value in parameters.items():
        expression = re.sub(r"\b" + name + r"\b", str(value), expression)
    if not re.fullmatch(r"[\d\s+\-*]+", expression):
        raise CheckError(f"cannot evaluate the port range '{expression}'")
    return int(eval(expression))


# LEF
def read_lef(path, macro):
    text = read_text(path)
    block = re.search(r"^MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^END\s+" + re.escape(macro) + r"\s*$", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path}: no MACRO {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise CheckError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructed = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructed.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructed


def def_die(path):
    with open(path) as handle:
        units = None
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path}: no DIEAREA")


def side_of(rect, size, tolerance=0.001):
    x0, y0, x1, y1 = rect
    width, height = size
    sides = []
    if abs(x0) <= tolerance:
        sides.append("west")
    if abs(x1 - width) <= tolerance:
        sides.append("east")
    if abs(y1 - height) <= tolerance:
        sides.append("north")
    if abs(y0) <= tolerance:
        sides.append("south")
    return sides


def expected_side(port, sides):
    for side, patterns in sides.items():
        if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(port.split("[")[0], pattern) for pattern in patterns):
            return side
    return None


def check_lef(args):
    failures = []
    size, pins, obstructed = read_lef(args.lef, args.macro)
    die = def_die(args.def_file)
    if max(abs(size[0] - die[0]), abs(size[1] - die[1])) > 0.0005:
        failures.append(f"size {size[0]} x {size[1]} um, the die is {die[0]} x {die[1]} um")
    print(f"lef: size {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    sides = {}
    for entry in args.side:
        side, patterns = entry.split("=", 1)
        sides[side] = patterns.split(",")
    ports = rtl_ports(args.rtl, args.macro)
    counts = {}
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            failures.append(f"port {port} has no pin")
            continue
        want = expected_side(port, sides)
        if want is None:
            failures.append(f"port {port} has no specified edge")
            continue
        if pin["direction"] != direction:
            failures.append(f"pin {port} is {pin['direction']}, the RTL port is {direction}")
        if not pin["shapes"]:
            failures.append(f"pin {port} has no shape")
            continue
        found = set()
        for layer, rect in pin["shapes"]:
            found.update(side_of(rect, size))
            if layer not in args.signal_layers:
                failures.append(f"pin {port} has a shape on {layer}")
        if found != {want}:
            where = f"on the {' and '.join(sorted(found))} edge" if found else "on no edge"
            failures.append(f"pin {port} is {where}, specified {want}")
        else:
            counts[want] = counts.get(want, 0) + 1
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL" and name not in ports:
            failures.append(f"pin {name} is no RTL port")
    print("lef: " + ", ".join(f"{counts.get(side, 0)} ports on the {side} edge" for side in sides)
          + f", of {len(ports)} RTL ports")

    for supply in args.supply:
        name, use = supply.split("=")
        pin = pins.get(name)
        if pin is None:
            failures.append(f"supply pin {name} is missing")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {name} has USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != sorted(args.supply_layers):
            failures.append(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, not {', '.join(args.supply_layers)}")
        print(f"lef: supply {name} ({use}) on {', '.join(layers)}, {len(pin['shapes'])} shapes")

    for layer in args.obstructed_layers:
        covered = any(rect[0] <= 0.0005 and rect[1] <= 0.0005 and rect[2] >= size[0] - 0.0005 and rect[3] >= size[1] - 0.0005
                      for rect in obstructed.get(layer, []))
        if not covered:
            failures.append(f"{layer} is not obstructed over the whole block")
    for layer in args.supply_layers:
        if layer in obstructed:
            failures.append(f"{layer} is obstructed, though it carries only the supply pins")
    print(f"lef: obstructions on {', '.join(layer for layer in obstructed)}")
    return failures


# LIBERTY
def liberty_pins(path, cell):
    """Pin name to direction; a bus gives its direction to its bits."""
    text = read_text(path)
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not start:
        raise CheckError(f"{path}: no cell {cell}")
    token = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|\{|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    stack = [("cell", cell)]
    pins = {}
    buses = {}
    for match in token.finditer(text, start.end()):
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            if match.group(1) == "pin":
                pins.setdefault(match.group(2), None)
        elif match.group(0) == "{":
            stack.append(("other", None))
        elif match.group(0) == "}":
            stack.pop()
            if not stack:
                break
        elif match.group(3) == "direction":
            kind, name = stack[-1]
            if kind == "pin":
                pins[name] = match.group(4).strip()
            elif kind == "bus":
                buses[name] = match.group(4).strip()
    if stack:
        raise CheckError(f"{path}: cell {cell} is not closed")
    for name in pins:
        if pins[name] is None:
            pins[name] = buses.get(name.split("[")[0])
    return pins


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise CheckError(f"{path}: unparsed line '{line}'")
        port, direction, clock, late, early = fields
        figures[port] = (direction, clock, late, early)
    if not figures:
        raise CheckError(f"{path}: no figures")
    return figures


def check_liberty(args):
    failures = []
    _, lef_pins, _ = read_lef(args.lef, args.cell)
    pins = liberty_pins(args.liberty, args.cell)
    lef_signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    for name, direction in sorted(lef_signals.items()):
        if name not in pins:
            failures.append(f"port {name} is missing")
        elif pins[name] != direction:
            failures.append(f"port {name} is {pins[name]}, the LEF says {direction}")
    for name in sorted(set(pins) - set(lef_signals)):
        failures.append(f"pin {name} is not in the LEF")
    print(f"liberty {args.corner}: {len(pins)} ports, {len(lef_signals)} LEF signal pins")

    block = read_figures(args.block_figures)
    model = read_figures(args.model_figures)
    compared = 0
    worst = (0.0, "")
    for port, (direction, clock, late, early) in sorted(block.items()):
        if port not in model:
            failures.append(f"{port}: no figures from the model")
            continue
        names = ("setup", "hold") if direction == "input" else ("latest clock to output", "earliest clock to output")
        for name, mine, theirs in zip(names, (late, early), model[port][2:]):
            if mine == "-" and theirs == "-":
                continue
            if mine == "-" or theirs == "-":
                failures.append(f"{port}: {name} is {mine} ps in the block and {theirs} ps in the model")
                continue
            gap = float(theirs) - float(mine)
            limit = max(args.tolerance_ps, args.tolerance_pct / 100.0 * abs(float(mine)))
            compared += 1
            if abs(gap) > abs(worst[0]):
                worst = (gap, f"{name} at {port} ({clock})")
            if abs(gap) > limit:
                failures.append(f"{port}: {name} {theirs} ps in the model, {mine} ps in the block ({clock})")
    left = sorted(name for name in pins if name not in block)
    groups = sorted({re.sub(r"\d+", "N", name.split("[")[0]) for name in left})
    print(f"liberty {args.corner}: {len(left)} ports without a budget in the SDC are not compared ({', '.join(groups)})")
    print(f"liberty {args.corner}: {compared} figures of {len(block)} ports compared, "
          f"largest gap {worst[0]:+.2f} ps ({worst[1]}), tolerance {args.tolerance_ps} ps or {args.tolerance_pct}%")
    return failures


# NETLIST
def def_objects(path):
    """Instance name to master, and the names of signal and supply nets."""
    instances = {}
    nets = set()
    supplies = set()
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section and words[0] == "-" and len(words) >= 2:
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    instances[name] = words[2]
                elif section == "NETS":
                    nets.add(name)
                else:
                    supplies.add(name)
    if not instances or not nets:
        raise CheckError(f"{path}: no COMPONENTS or NETS")
    return instances, nets, supplies


def verilog_objects(path, module):
    """Instance name to cell, and every net and port name, bit by bit."""
    text = read_text(path)
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CheckError(f"{path}: no module {module}")
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    instances = {}
    nets = set()
    statements = body.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            bounds = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
            for name in re.findall(identifier, declaration.group(5) + " "):
                nets.update(expand_bits(name.strip().lstrip("\\"), bounds))
            continue
        instance = re.match(r"(" + identifier + r")\s*(" + identifier + r")\s*\(", statement + " ")
        if not instance:
            raise CheckError(f"{path}: unparsed statement '{statement[:80]}'")
        instances[instance.group(2).strip().lstrip("\\")] = instance.group(1).strip()
    return instances, nets


def check_netlist(args):
    failures = []
    instances, nets, supplies = def_objects(args.def_file)
    physical = {name for name, master in instances.items()
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.physical_cells)}
    for path, keeps_physical in ((args.netlist, False), (args.physical_netlist, True)):
        cells, names = verilog_objects(path, args.module)
        wanted = set(instances) if keeps_physical else set(instances) - physical
        missing = sorted(wanted - set(cells))
        extra = sorted(set(cells) - wanted)
        for name in missing[:20]:
            failures.append(f"{path}: instance {name} ({instances[name]}) of the DEF is missing")
        if len(missing) > 20:
            failures.append(f"{path}: {len(missing) - 20} more instances of the DEF are missing")
        for name in extra[:20]:
            failures.append(f"{path}: instance {name} is not in the DEF, or is a physical-only cell")
        for name in sorted(set(wanted) & set(cells)):
            if cells[name] != instances[name]:
                failures.append(f"{path}: instance {name} is a {cells[name]}, a {instances[name]} in the DEF")
        wanted_nets = nets | supplies if keeps_physical else nets
        missing_nets = sorted(wanted_nets - names)
        for name in missing_nets[:20]:
            failures.append(f"{path}: net {name} of the DEF is missing")
        if len(missing_nets) > 20:
            failures.append(f"{path}: {len(missing_nets) - 20} more nets of the DEF are missing")
        print(f"netlist: {path}: {len(wanted & set(cells))} of {len(wanted)} instances, "
              f"{len(wanted_nets & names)} of {len(wanted_nets)} nets of the DEF")
    print(f"netlist: the DEF has {len(instances)} instances ({len(physical)} physical-only), "
          f"{len(nets)} nets and {len(supplies)} supply nets")
    return failures


# WRAPPER FOR THE MODEL
def write_wrapper(args):
    text = read_text(args.netlist)
    header = re.search(r"\bmodule\s+" + re.escape(args.cell) + r"\s*\((.*?)\)\s*;(.*?)(?=^\s*\S+\s+\\?\S+\s*\(|^endmodule)", text, re.S | re.M)
    if not header:
        raise CheckError(f"{args.netlist}: no module {args.cell}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);", header.group(2), re.M)
    with open(args.out, "w") as out:
        out.write(f"module {args.top} ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width} {name.strip()};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        out.write(f"  {args.cell} u_block ({connections});\nendmodule\n")
    print(f"wrapper: {len(names)} ports of {args.cell} into {args.out}")
    return []


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--rtl", required=True)
    lef.add_argument("--macro", required=True)
    lef.add_argument("--side", action="append", required=True)
    lef.add_argument("--signal-layers", nargs="+", required=True)
    lef.add_argument("--supply", action="append", required=True)
    lef.add_argument("--supply-layers", nargs="+", required=True)
    lef.add_argument("--obstructed-layers", nargs="+", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--lef", required=True)
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--block-figures", required=True)
    liberty.add_argument("--model-figures", required=True)
    liberty.add_argument("--tolerance-ps", type=float, required=True)
    liberty.add_argument("--tolerance-pct", type=float, required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--physical-netlist", required=True)
    netlist.add_argument("--module", required=True)
    netlist.add_argument("--physical-cells", nargs="+", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)

    args = parser.parse_args()
    check = {"lef": check_lef, "liberty": check_liberty, "netlist": check_netlist, "wrapper": write_wrapper}[args.command]
    try:
        failures = check(args)
    except (CheckError, ValueError) as error:
        print(f"{args.command}: FAIL, could not run: {error}")
        return 1
    for failure in failures:
        print(f"{args.command}: FAIL {failure}")
    if failures:
        print(f"{args.command}: {len(failures)} failures")
        return 1
    print(f"{args.command}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
