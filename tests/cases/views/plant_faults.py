#!/usr/bin/env python3
"""Copies of the built views with known faults, for make views-check-bad."""

import re
import sys


def replace_once(text, pattern, change, what, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        sys.exit(f"plant_faults: {what} not found")
    return text[:match.start()] + change(match) + text[match.end():]


def lef_pins(text):
    # fab0_valid moved to the east edge
    size = re.search(r"SIZE\s+([\d.]+)\s+BY", text)
    width = float(size.group(1))

    def to_east(match):
        return re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                      lambda rect: f"RECT  {width - float(rect.group(3)):.3f} {rect.group(2)} {width:.3f} {rect.group(4)}",
                      match.group(0))
    text = replace_once(text, r"PIN fab0_valid\n.*?END fab0_valid\n", to_east, "pin fab0_valid")
    # reg_ack turned into an input
    text = replace_once(text, r"(PIN reg_ack\n\s*DIRECTION )OUTPUT", lambda match: match.group(1) + "INPUT", "pin reg_ack")
    # scan_in[3] left out
    text = replace_once(text, r"\s*PIN scan_in\[3\]\n.*?END scan_in\[3\]\n", lambda match: "\n", "pin scan_in[3]")
    # M3 no longer obstructed
    text = replace_once(text, r"\n\s*LAYER M3 ;\n\s*RECT[^\n]*\n", lambda match: "\n", "obstruction on M3")
    return text


def lef_size(text):
    return replace_once(text, r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                        lambda match: f"SIZE {float(match.group(1)) + 0.216:.3f} BY {match.group(2)}", "SIZE")


def shift_group(text, pin, timing_type, delta):
    """Adds delta ps to every value of one timing group of a pin."""
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"plant_faults: pin {pin} not found")
    end = text.find('\n    }\n', start) + 1
    body = text[start:end]
    group = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : " + timing_type + r";.*?\n      \}\n", body, re.S)
    if not group:
        sys.exit(f"plant_faults: no {timing_type} group at {pin}")
    changed = re.sub(r"values\(([^)]*)\)",
                     lambda values: "values(" + re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:.2f}", values.group(1)) + ")",
                     group.group(0))
    return text[:start + group.start()] + changed + text[start + group.end():]


def liberty(text):
    text = shift_group(text, "fab1_data[5]", "setup_rising", 20.0)
    text = shift_group(text, "rx0_frame[1]", "hold_rising", -30.0)
    text = replace_once(text, r'(pin\("pcs2_ready"\) \{\s*direction : )input', lambda match: match.group(1) + "output", "pin pcs2_ready")
    return text


def netlist(text):
    removed = {}

    def drop_instance(match):
        removed["instance"] = match.group(2)
        return ""
    text = replace_once(text, r"\n\s*(SDF\w+)\s+(\\\S+|\S+)\s*\([^;]*\);", drop_instance, "a scan flop", re.S)

    def drop_wire(match):
        removed["net"] = match.group(1)
        return "\n"
    text = replace_once(text, r"\n\s*wire\s+(\\\S+|\w+)\s*;\n", drop_wire, "a wire", re.S)
    print(f"plant_faults: instance {removed['instance'].lstrip(chr(92))} and wire {removed['net'].lstrip(chr(92))} left out")
    return text


def spef(text):
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*PORTS")], re.M))
    for match in re.finditer(r"^\*D_NET (\*\d+) \S+\n(.*?)^\*END\n", text, re.M | re.S):
        connections = re.search(r"\*CONN\n(.*?)\n\*(?:CAP|RES|END)", match.group(2), re.S)
        if connections and len(connections.group(1).split("\n")) >= 3 and "/" in names.get(match.group(1), ""):
            print(f"plant_faults: parasitics of net {names[match.group(1)]} left out")
            return text[:match.start()] + text[match.end():]
    sys.exit("plant_faults: no net with a driver and two loads")


def sdc(text):
    # a crossing's receiving pin that the netlist lacks, and the sign-off SDC procedures read again
    text = replace_once(text, r"(-to \[get_pins \{\n\s*)(\S+)(/D\n)",
                        lambda match: match.group(1) + match.group(2) + "_gone" + match.group(3), "a crossing's D pin")
    return replace_once(text, r"\n\n", lambda match: "\nsource /opt/signoff/sdc.tcl\n\n", "a blank line")


def main():
    kind, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    changed = {"lef_pins": lef_pins, "lef_size": lef_size, "liberty": liberty, "netlist": netlist, "spef": spef, "sdc": sdc}[kind](text)
    with open(target, "w") as handle:
        handle.write(changed)


if __name__ == "__main__":
    main()
