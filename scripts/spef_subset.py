#!/usr/bin/env python3
"""Copy of a SPEF file that keeps only the named nets' parasitics."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with a net name in the first column of each line")
    parser.add_argument("output")
    options = parser.parse_args()

    wanted = set()
    with open(options.nets) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if fields:
                wanted.add(fields[0])
    if not wanted:
        sys.exit(f"spef subset: no nets in {options.nets}")

    names = {}
    kept = 0
    found = set()
    with open(options.spef) as source, open(options.output, "w") as output:
        keep = True
        for line in source:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = names.get(token, token)
                plain = name.replace("\\", "")
                keep = plain in wanted
                if keep:
                    kept += 1
                    found.add(plain)
            elif line.startswith("*NAME_MAP"):
                keep = True
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match and not line.startswith("*D_NET"):
                names[match.group(1)] = match.group(2)
            if keep:
                output.write(line)
            if line.startswith("*END"):
                keep = False
    missing = sorted(wanted - found)
    if missing:
        sys.exit(f"spef subset: no parasitics for {len(missing)} nets, first {missing[0]}")
    print(f"spef subset: {kept} nets kept of {len(wanted)} named")


if __name__ == "__main__":
    main()
