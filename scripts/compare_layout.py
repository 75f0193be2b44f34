#!/usr/bin/env python3
"""Compares the macros and pins of two routed DEFs and exits 1 on any difference."""

import argparse
import sys


def block_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and name:
                    masters.add(name)
                elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return masters


def statements(lines):
    """Yields each statement of a section, from its '-' to its ';', as tokens."""
    tokens = []
    for line in lines:
        if line.startswith("END "):
            break
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            if tokens[0] == "-":
                yield tokens[:-1]
            tokens = []


def read_def(path, masters):
    scale = None
    macros = {}
    pins = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for tokens in statements(layout):
                    if tokens[2] not in masters:
                        continue
                    status = next((i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED", "COVER")), None)
                    if status is None:
                        macros[tokens[1]] = (tokens[2], None, "unplaced")
                        continue
                    x, y, orient = int(tokens[status + 2]), int(tokens[status + 3]), tokens[status + 5]
                    macros[tokens[1]] = (tokens[2], (x * scale, y * scale), orient)
            elif line.startswith("PINS "):
                for tokens in statements(layout):
                    pins[tokens[1]] = pin_geometry(tokens, scale)
            elif line.startswith(("NETS ", "SPECIALNETS ")) and macros and pins:
                break
    if scale is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")
    return macros, pins


def pin_geometry(tokens, scale):
    """Each port of a pin as its sorted shapes and its placement, in microns."""
    ports = []
    shapes = []
    place = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "PORT" and (shapes or place):
            ports.append((tuple(sorted(shapes)), place))
            shapes, place = [], None
        if word in ("LAYER", "POLYGON"):
            layer = tokens[index + 1]
            index += 2
            points = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "(":
                    points.append((int(tokens[index + 1]) * scale, int(tokens[index + 2]) * scale))
                    index += 4
                else:
                    index += 1
            shapes.append((word.lower(), layer, tuple(points)))
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            place = (int(tokens[index + 2]) * scale, int(tokens[index + 3]) * scale, tokens[index + 5])
            index += 6
            continue
        index += 1
    if shapes or place:
        ports.append((tuple(sorted(shapes)), place))
    return sorted(ports, key=repr)


def describe_macro(macro):
    master, origin, orient = macro
    where = "unplaced" if origin is None else "at (%.3f, %.3f) %s" % (origin + (orient,))
    return f"{master} {where}"


def describe_port(port):
    shapes, place = port
    layers = sorted({shape[1] for shape in shapes})
    where = "unplaced" if place is None else "at (%.3f, %.3f) %s" % place
    return "%d shapes on %s %s" % (len(shapes), ",".join(layers) or "no layer", where)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base revision's DEF")
    parser.add_argument("drop", help="the DEF that must keep the base's macros and pins")
    parser.add_argument("--lef", action="append", required=True, help="LEF that defines the macros (CLASS BLOCK)")
    args = parser.parse_args()

    masters = block_masters(args.lef)
    if not masters:
        sys.exit("no CLASS BLOCK macro in " + " ".join(args.lef))
    base_macros, base_pins = read_def(args.base, masters)
    drop_macros, drop_pins = read_def(args.drop, masters)
    differences = []

    # Macros
    for name in sorted(set(base_macros) | set(drop_macros)):
        if name not in drop_macros:
            differences.append(f"macro {name}: missing from {args.drop}")
        elif name not in base_macros:
            differences.append(f"macro {name}: not in the base")
        elif base_macros[name] != drop_macros[name]:
            differences.append(f"macro {name}: {describe_macro(drop_macros[name])}, base {describe_macro(base_macros[name])}")

    # Pins
    for name in sorted(set(base_pins) | set(drop_pins)):
        if name not in drop_pins:
            differences.append(f"pin {name}: missing from {args.drop}")
        elif name not in base_pins:
            differences.append(f"pin {name}: not in the base")
        elif base_pins[name] != drop_pins[name]:
            drop_text = "; ".join(describe_port(port) for port in drop_pins[name])
            base_text = "; ".join(describe_port(port) for port in base_pins[name])
            if drop_text == base_text:
                drop_text += " (shapes differ)"
            differences.append(f"pin {name}: {drop_text}, base {base_text}")

    for line in differences:
        print("DIFF " + line)
    print(f"{len(drop_macros)} macros and {len(drop_pins)} pins against {len(base_macros)} and {len(base_pins)} of the base")
    if not base_macros or not base_pins:
        print("COMPARE FAIL: the base has no macros or no pins to compare")
        return 1
    if differences:
        print(f"COMPARE FAIL: {len(differences)} differences")
        return 1
    print("COMPARE PASS: macros and pins equal the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
