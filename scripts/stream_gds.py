#!/usr/bin/env python3
"""Stream a DEF of the block to GDS with the kit's cell and SRAM layouts merged in."""

import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layer numbers of the kit's layer map
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CUTS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
PIN_PURPOSE = 2
LABEL_PURPOSE = 25
BOUNDARY = (189, 4)

# Words that can follow a point in a DEF route where no via is named
ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE"}

# Signal routing uses every cut from Metal1 to Metal5
SIGNAL_CUTS = ["Via1", "Via2", "Via3", "Via4"]


def arguments():
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path, help="technology LEF first, as the flow read them")
    parser.add_argument("--gds", action="append", default=[], type=Path, help="layout of the cells and macros")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--tech", type=Path, default=kit / "sg13g2.lyt")
    parser.add_argument("--map", type=Path, default=kit / "sg13g2.map")
    parser.add_argument("--placed", action="store_true", help="the DEF is not routed yet: signal vias are not required")
    return parser.parse_args()


def lef_contents(lefs):
    """Macro sizes in um, the block macros, and the names of fixed vias."""
    sizes, blocks, vias = {}, set(), set()
    for lef in lefs:
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            keys = [word.upper() for word in words[:2]]
            if keys[:1] == ["MACRO"]:
                macro = words[1]
            elif keys[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif keys == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
            elif keys[:1] == ["VIA"] and len(words) >= 2:
                vias.add(words[1])
    return sizes, blocks, vias


def def_contents(path):
    """Design name, pins, component masters, the vias used by signal and supply nets, and the DEF's own vias."""
    design, pins, masters, defined = None, set(), Counter(), set()
    vias = {"NETS": Counter(), "SPECIALNETS": Counter()}
    section = None
    use = re.compile(r"\)\s*(?:MASK\s+\d+\s+)?([^\s()+;*]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
            elif section == "VIAS" and words[0] == "-":
                defined.add(words[1])
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1])
            elif section in vias and ")" in line:
                for name, columns, rows in use.findall(line):
                    if name not in ROUTE_WORDS:
                        vias[section][name] += int(columns or 1) * int(rows or 1)
    return design, pins, masters, vias, defined


def read_def(args):
    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    # Absolute LEF and map paths: the technology's own paths count from the DEF's
    # folder, and a DEF read from elsewhere would silently lose its signal vias.
    config.lef_files = [str(lef.resolve()) for lef in args.lef]
    config.map_file = str(args.map.resolve())
    config.read_lef_with_def = False
    prefix = config.via_cellname_prefix
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    return layout, prefix


def empty(cell):
    return cell.is_ghost_cell() or cell.bbox().empty()


def drawn_box(cell):
    """Bounding box of everything below the cell but its boundary layer."""
    layout = cell.layout()
    box = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != BOUNDARY[0]:
            box += cell.bbox_per_layer(index)
    return box


def main():
    args = arguments()
    started = time.time()
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    for path in [args.def_file, args.tech, args.map, *args.lef, *args.gds]:
        if not path.is_file():
            sys.exit(f"FAIL missing input {path}")

    # DEF and LEF contents
    sizes, blocks, lef_vias = lef_contents(args.lef)
    design, pins, masters, def_vias, def_defined = def_contents(args.def_file)
    if design is None:
        sys.exit(f"FAIL no DESIGN statement in {args.def_file}")
    print(f"DEF {args.def_file}: {sum(masters.values())} components of {len(masters)} cells, {len(pins)} pins, "
          f"{sum(def_vias['NETS'].values())} signal vias, {sum(def_vias['SPECIALNETS'].values())} supply vias")

    # DEF with the LEF views
    layout, via_prefix = read_def(args)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"FAIL the DEF gave no cell {design}")
    children = {instance.cell.name for instance in top.each_inst()}
    placed = set(masters) & children
    for name in sorted(set(masters) - children):
        fail(f"cell {name} of the DEF's components was not placed by the reader")
    print(f"read the DEF in {time.time() - started:.0f} s")

    # Cell layouts in place of the LEF views
    for name in placed:
        layout.cell(name).clear()
    found, kit_empty = {}, set()
    for gds in args.gds:
        library = db.Layout()
        library.read(str(gds))
        names = {cell.name for cell in library.each_cell()}
        kit_empty |= {cell.name for cell in library.each_cell() if empty(cell)}
        for name in names & placed:
            if name in found:
                fail(f"cell {name} is in both {found[name]} and {gds}")
            found[name] = gds
        for name in names & {cell.name for cell in layout.each_cell() if cell.name.startswith(via_prefix)}:
            fail(f"cell {name} of {gds} has the name of a via")
        layout.read(str(gds))
    print(f"merged {len(args.gds)} GDS files in {time.time() - started:.0f} s")

    # The top cell and what it uses, without the libraries' unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    top = result.cell(design)
    del layout

    # Every placed cell has its own layout, of the LEF's size
    boundary = result.find_layer(*BOUNDARY)
    for name in sorted(placed):
        cell = result.cell(name)
        if name not in found:
            fail(f"cell {name} ({masters[name]} placed) has no layout in the GDS files")
            continue
        if drawn_box(cell).empty():
            fail(f"cell {name} has no geometry in {found[name]}")
        if name in sizes and boundary is not None:
            width, height = sizes[name]
            if cell.dbbox_per_layer(boundary) != db.DBox(0, 0, width, height):
                fail(f"cell {name}: boundary {cell.dbbox_per_layer(boundary)} in {found[name]} is not the LEF's {width} x {height}")
    macros = ", ".join(f"{name} from {found[name]}" for name in sorted(placed & blocks & set(found))) or "none"
    print(f"cells with layout: {len(found)} of {len(placed)}, macros among them: {macros}")

    # No empty cell but the kit's own placeholders
    unused = []
    for cell in result.each_cell():
        if empty(cell):
            if cell.name in kit_empty and cell.name not in placed:
                unused.append(cell.name)
            else:
                fail(f"cell {cell.name} is empty")
    if unused:
        print(f"note: {len(unused)} cells are empty in the kit's own GDS as well and are kept: {', '.join(sorted(unused))}")
    if top.bbox_per_layer(boundary if boundary is not None else 0).empty():
        fail("the die boundary is missing")

    # Pin shapes and labels of the block's ports
    labelled = set()
    for layer, number in METALS.items():
        pin_layer = result.find_layer(number, PIN_PURPOSE)
        label_layer = result.find_layer(number, LABEL_PURPOSE)
        if label_layer is None:
            continue
        pin_shapes = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()
        for text in db.Texts(top.shapes(label_layer)).each():
            spot = db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
            if pin_shapes.interacting(spot).is_empty():
                fail(f"label {text.string} on {layer} lies on no pin shape")
            labelled.add(text.string)
    for name in sorted(pins - labelled):
        fail(f"pin {name} has no label")
    print(f"pins labelled: {len(pins & labelled)} of {len(pins)}")

    # Vias of the DEF, each with its cut shapes
    streamed = Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(via_prefix):
            streamed[name[len(via_prefix):]] += instance.cell_inst.size()
    needed = def_vias["NETS"] + def_vias["SPECIALNETS"]
    for name in sorted(set(needed) - lef_vias - def_defined):
        fail(f"via {name} of the DEF is defined in no LEF and not in the DEF")
    for name, count in sorted(needed.items()):
        if streamed[name] < count:
            fail(f"via {name}: {streamed[name]} in the GDS against {count} in the DEF")
    signal = Counter()
    for name, count in def_vias["NETS"].items():
        cell = result.cell(via_prefix + name)
        cuts = [layer for layer, number in CUTS.items()
                if cell is not None and result.find_layer(number, 0) is not None
                and not cell.bbox_per_layer(result.find_layer(number, 0)).empty()]
        if not cuts:
            fail(f"via {name} has no cut shape")
        for layer in cuts:
            signal[layer] += count
    print("signal vias: " + ", ".join(f"{layer} {signal[layer]}" for layer in SIGNAL_CUTS))
    if not args.placed:
        for layer in SIGNAL_CUTS:
            if signal[layer] == 0:
                fail(f"no signal via on {layer}")

    # Result
    # An older GDS is removed on failure, so that make cannot take it as current.
    args.out.unlink(missing_ok=True)
    if failures:
        print(f"GDS not written: {len(failures)} failures")
        sys.exit(1)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    result.write(str(args.out), options)
    print(f"wrote {args.out} ({args.out.stat().st_size / 1e6:.0f} MB, {result.cells()} cells) in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
