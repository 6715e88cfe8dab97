#!/usr/bin/env python3
import argparse
import re
import sys

SUFFIX = "_ASAP7_75t_R"
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);")


def blocks(text, path):
    """Yield ('module' or 'primitive', name, lines) for each block of a file."""
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(module|primitive)\s+(\w+)", line)
        if not match:
            index += 1
            continue
        kind, name = match.groups()
        end = "endmodule" if kind == "module" else "endprimitive"
        start = index
        while index < len(lines) and not lines[index].startswith(end):
            index += 1
        if index == len(lines):
            sys.exit(f"sim_cells: {path}: {kind} {name} has no {end}")
        yield kind, name, lines[start:index + 1]
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--flop-delay", default="0.01", help="ns, in the kit's 1ns/10ps timescale")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.files:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"sim_cells: {error}")
        for kind, name, lines in blocks(text, path):
            if kind == "primitive":
                primitives.setdefault(name, lines)
            elif name.endswith(SUFFIX):
                modules.setdefault(name, lines)
    if not modules:
        sys.exit("sim_cells: no cell modules found in " + " ".join(args.files))

    # The kit has models of its RVT cells only. The LVT and SLVT cells have
    # the same function, so each module is written once per flavour, and the
    # shared UDPs once. Flops get a small clock-to-output delay, so that a
    # zero-delay clock tree of any depth cannot race the shifted data.
    flops = 0
    output = ["`timescale 1ns/10ps"]
    for lines in primitives.values():
        output.extend(lines)
    for name, lines in sorted(modules.items()):
        body = "\n".join(lines)
        if "altos_dff" in body:
            flops += 1
            delayed = []
            for line in lines:
                match = FLOP_OUTPUT.match(line)
                if match:
                    line = f"{match.group(1)}buf #({args.flop_delay}) ({match.group(2)}, {match.group(3)});"
                delayed.append(line)
            if delayed == lines:
                sys.exit(f"sim_cells: flop {name} has no output buffer to delay")
            body = "\n".join(delayed)
        for flavour in args.flavours:
            output.append("`celldefine")
            output.append(body.replace(SUFFIX, f"_ASAP7_75t_{flavour}"))
            output.append("`endcelldefine")

    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"sim_cells: {len(modules)} cells ({flops} flops) in {len(args.flavours)} flavours, "
          f"{len(primitives)} primitives, into {args.out}")


if __name__ == "__main__":
    main()
