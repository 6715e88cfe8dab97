#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) domain (\w+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] end (INVx|BUFx)$")
MEMBER = re.compile(r"^  (\S+)$")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    chains = []
    for number, line in enumerate(lines, 1):
        header = CHAIN.match(line)
        member = MEMBER.match(line)
        if header:
            index, domain, length, scan_in, scan_out, end = header.groups()
            chains.append({"index": int(index), "domain": domain, "length": int(length),
                           "in": int(scan_in), "out": int(scan_out), "end": end, "members": []})
        elif member and chains:
            chains[-1]["members"].append(member.group(1))
        else:
            fail(f"{path}:{number}: line not understood: {line!r}")
    if not chains:
        fail(f"{path}: no chains")
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            fail(f"chain {chain['index']} states {chain['length']} flops and lists {len(chain['members'])}")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        fail(f"chain numbers {indices} are not 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--netlist", required=True, help="netlist whose scan_in port sets the chain count")
    parser.add_argument("--out", required=True, help="SystemVerilog include for the testbench")
    args = parser.parse_args()

    chains = read_report(args.report)
    try:
        netlist = open(args.netlist).read()
    except OSError as error:
        fail(str(error))
    port = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", netlist, re.MULTILINE)
    if not port:
        fail(f"{args.netlist}: no scan_in port")
    ports = int(port.group(1)) + 1
    if len(chains) != ports:
        fail(f"{len(chains)} chains in the report, {ports} scan inputs in the netlist")
    for chain in chains:
        if chain["in"] >= ports or chain["out"] >= ports:
            fail(f"chain {chain['index']} names a scan port beyond {ports - 1}")

    # Each SDFH flop inverts the bit through QN, and the end cell may invert
    # once more, so a scan output repeats its input inverted when the count
    # of inversions is odd.
    inverts = [(chain["length"] + (chain["end"] == "INVx")) % 2 for chain in chains]

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(args.out, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_IN [CHAINS] = {array(chain['in'] for chain in chains)};\n")
        handle.write(f"localparam int CHAIN_OUT [CHAINS] = {array(chain['out'] for chain in chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};\n")
        handle.write(f"localparam bit CHAIN_INVERT [CHAINS] = {array(inverts)};\n")
        handle.write("localparam string CHAIN_DOMAIN [CHAINS] = "
                     + array(f'"{chain["domain"]}"' for chain in chains) + ";\n")
    print(f"scan_chains: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"longest {max(chain['length'] for chain in chains)}, into {args.out}")


if __name__ == "__main__":
    main()
