#!/usr/bin/env python3
"""Print the patches (RECT) of every routed net in a DEF's NETS section, one a line:
net layer xmin ymin xmax ymax, in database units. Backslashes are dropped from names.
Used by flow/eco_change.tcl, whose path walk of a wire does not give its patches."""
import re
import sys

point = re.compile(r"NEW\s+(\S+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
first = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(\S+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main(path):
    in_nets = False
    net = None
    count = 0
    with open(path) as lines:
        for line in lines:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
            if "RECT" not in text:
                continue
            found = point.search(text) or first.search(text)
            if not found:
                sys.exit(f"def_patches: a RECT without an explicit point: {text}")
            layer, x, y, dx1, dy1, dx2, dy2 = found.groups()
            x, y = int(x), int(y)
            print(net, layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2))
            count += 1
    if not in_nets:
        sys.exit("def_patches: no NETS section")
    print(f"def_patches: {count} patches", file=sys.stderr)


if __name__ == "__main__":
    main(sys.argv[1])
