#!/usr/bin/env python3
"""Take the clock tree path groups out of a block's timing model."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    opener = re.compile(r"\n[ \t]*timing\s*\(\s*\)\s*\{")
    pins = re.compile(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
    kept = []
    paths = []
    position = 0
    for match in opener.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        group = text[match.start():end + 1]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kept.append(text[position:match.start()])
        if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            pin = list(pins.finditer(text, 0, match.start()))[-1].group(1)
            first = [float(values.split(",")[0]) for values in re.findall(r"values\s*\(\s*\"([^\"]*)\"", group)]
            paths.append((pin, kind.group(1).split("_")[0], min(first) if kind.group(1).startswith("min") else max(first)))
        else:
            kept.append(group)
        position = end + 1
    kept.append(text[position:])
    result = "".join(kept)

    # The figures stay in a comment for the top's clock tree.
    lines = [f"  {pin}: {which} clock tree path {value:.1f} ps" for pin, which, value in paths]
    note = ("/* Clock tree paths at zero clock slew, left out as timing groups because\n"
            "   the check and clock-to-output arcs already hold them:\n" + "\n".join(lines) + " */\n")
    header = re.search(r"library\s*\([^)]*\)\s*\{\n", result)
    if not header:
        print(f"model_clock_paths: {source} has no library group")
        return 1
    result = result[:header.end()] + note + result[header.end():]
    with open(target, "w") as handle:
        handle.write(result)
    print(f"model_clock_paths: {len(paths)} clock tree path groups taken out of {source}: "
          + ", ".join(f"{pin} {which} {value:.1f} ps" for pin, which, value in paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
