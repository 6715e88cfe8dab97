#!/usr/bin/env python3
import re
import sys


def instance_block(netlist, name):
    escaped = "\\" + name.replace("\\", "") + " "
    start = netlist.find(" " + escaped)
    if start < 0:
        sys.exit(f"skip_flop: instance {name} not found in the netlist")
    end = netlist.find(");", start)
    return start, end + 2


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: skip_flop.py NETLIST REPORT CHAIN OUTPUT")
    netlist_path, report_path, chain, output_path = sys.argv[1:]
    netlist = open(netlist_path).read()

    members = []
    current = None
    for line in open(report_path):
        header = re.match(r"^chain (\d+) ", line)
        if header:
            current = header.group(1)
        elif current == chain and line.startswith("  "):
            members.append(line.strip())
    if len(members) < 4:
        sys.exit(f"skip_flop: chain {chain} has {len(members)} flops in {report_path}")

    # The flop after the middle one takes the middle one's scan input, so
    # the chain is one flop short and its output inverted.
    middle = len(members) // 2
    skipped, following = members[middle], members[middle + 1]
    start, end = instance_block(netlist, skipped)
    scan_input = re.search(r"\.SI\(([^)]*)\)", netlist[start:end])
    start, end = instance_block(netlist, following)
    block = netlist[start:end]
    if not scan_input or ".SI(" not in block:
        sys.exit("skip_flop: scan input pins not found")
    block = re.sub(r"\.SI\(([^)]*)\)", lambda match: f".SI({scan_input.group(1)})", block)
    netlist = netlist[:start] + block + netlist[end:]

    with open(output_path, "w") as handle:
        handle.write(netlist)
    print(f"skip_flop: chain {chain} skips flop {middle} of {len(members)}, {skipped}")


if __name__ == "__main__":
    main()
