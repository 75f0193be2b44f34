#!/usr/bin/env python3
"""Feed points of the block's grid for the sign-off drop analysis.

The block is fed where the chip's horizontal TopMetal2 straps cross its own
vertical TopMetal1 straps. The chip grid assumed here is the one of the
integration notes: TopMetal2 straps of each net 10 um wide at a pitch of
100 um, VDD from 50 um above the die's south edge and VSS 50 um above each
VDD strap. Each crossing of straps of the same net is one feed point.

Usage: power_sources.py DEF OUT.toml
"""
import re
import sys

CHIP_PITCH_UM = 100.0
CHIP_FIRST_VDD_UM = 50.0


def straps(def_path):
    found = {"VDD": [], "VSS": []}
    units = None
    die = None
    net = None
    in_special = False
    with open(def_path) as text:
        for line in text:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                in_special = False
                continue
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
            if match and net in found:
                width, x1, y1, x2, y2 = match.groups()
                if x2 in ("*", x1):
                    found[net].append((int(x1), int(y1), int(y2)))
    if units is None or die is None:
        sys.exit("no UNITS or DIEAREA in " + def_path)
    return found, units, die


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    found, units, die = straps(sys.argv[1])
    lines = [
        "# Written by scripts/power_sources.py from the routed DEF; do not edit.",
        "# Feed points where the chip's TopMetal2 straps (10 um, 100 um pitch per",
        "# net, assumed in the integration notes) cross the block's TopMetal1 straps.",
        "",
        "[power]",
    ]
    for index, net in enumerate(("VDD", "VSS")):
        if not found[net]:
            sys.exit("no vertical TopMetal1 straps of %s in %s" % (net, sys.argv[1]))
        first = CHIP_FIRST_VDD_UM + index * CHIP_PITCH_UM / 2
        points = []
        for x, low, high in sorted(found[net]):
            y = first
            while y * units < die[3]:
                if low <= y * units <= high:
                    points.append('["TopMetal1", %.3f, %.3f]' % (x / units, y))
                y += CHIP_PITCH_UM
        lines.append("sources.%s = [%s]" % (net, ", ".join(points)))
        print("%s: %d straps, %d feed points" % (net, len(found[net]), len(points)))
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
