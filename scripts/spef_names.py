#!/usr/bin/env python3
"""Write a SPEF file with its name map expanded, so that every net, instance
and pin appears under its own name, and with no space at the end of a line."""

import re
import sys

source, target = sys.argv[1:3]
reference = re.compile(r"\*(\d+)")
names = {}
section = "header"
with open(source) as lines, open(target, "w") as output:
    for number, line in enumerate(lines, 1):
        if section == "header":
            if line.startswith("*NAME_MAP"):
                section = "map"
            else:
                output.write(line)
            continue
        if section == "map":
            entry = re.match(r"\*(\d+) (\S+)\s*$", line)
            if entry:
                names[entry.group(1)] = entry.group(2)
                continue
            if not line.strip():
                continue
            section = "body"
        try:
            output.write(reference.sub(lambda match: names[match.group(1)], line.rstrip()) + "\n")
        except KeyError as missing:
            sys.exit(f"FAIL spef names: {source} line {number}: *{missing.args[0]} is not in the name map")
if section == "header":
    sys.exit(f"FAIL spef names: {source} has no name map")
print(f"spef names: {len(names)} names expanded from {source} into {target}")
