#!/usr/bin/env python3
# ============================================================================
# strip_fill.py
# Copy of a DEF without its filler cells
# ============================================================================
"""Write a DEF without the components of the given masters, so that the
floorplan check reads a routed layout as it reads a placed one."""

import argparse
import fnmatch
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--masters", nargs="+", required=True, help="patterns of filler masters")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.layout).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    kept = []
    index = start + 1
    while index < end:
        entry = [lines[index]]
        while not entry[-1].rstrip().endswith(";"):
            index += 1
            entry.append(lines[index])
        index += 1
        master = entry[0].split()[2]
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.masters):
            kept.extend(entry)
    count = sum(1 for line in kept if re.match(r"\s*- ", line))
    output = lines[:start] + [f"COMPONENTS {count} ;"] + kept + lines[end:]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"strip_fill: {count} components kept of {arguments.layout}")


if __name__ == "__main__":
    main()
