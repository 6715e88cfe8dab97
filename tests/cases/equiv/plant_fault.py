import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a netlist with its first AND2 cell under a prefix turned into an OR2.")
parser.add_argument("netlist")
parser.add_argument("faulty")
parser.add_argument("--under", default="u_port0/u_prim/",
                    help="hierarchy prefix of the gate to change")
args = parser.parse_args()

# A cell line reads " AND2x2_ASAP7_75t_R \u_port0/u_prim/_123_  (...".
cell = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_\w+)(\s+\\?)(\S+)")

changed = None
with open(args.netlist) as source, open(args.faulty, "w") as target:
    for line in source:
        match = cell.match(line)
        if changed is None and match and match.group(4).startswith(args.under):
            line = f"{match.group(1)}OR2{match.group(2)}{line[match.end(2):]}"
            changed = match.group(4)
        target.write(line)

if changed is None:
    sys.exit(f"plant_fault: no AND2 cell under {args.under}")
print(f"plant_fault: {changed} is now an OR2")
