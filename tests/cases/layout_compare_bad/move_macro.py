#!/usr/bin/env python3
# Copies a DEF with the macro u_chip_mem_0.u_macro moved 10 um east
import sys

source, target = sys.argv[1:3]
moved = 0
scale = None
with open(source) as layout, open(target, "w") as copy:
    for line in layout:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = int(words[3])
        if len(words) > 7 and words[:2] == ["-", "u_chip_mem_0.u_macro"] and words[4] in ("PLACED", "FIXED"):
            words[6] = str(int(words[6]) + 10 * scale)
            line = "    " + " ".join(words) + "\n"
            moved += 1
        copy.write(line)
if moved != 1:
    sys.exit(f"found u_chip_mem_0.u_macro {moved} times in {source}")
print(f"moved u_chip_mem_0.u_macro 10 um east in {target}")
