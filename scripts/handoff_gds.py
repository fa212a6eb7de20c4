#!/usr/bin/env python3
"""The hand-off GDS as a chip merge reads it: top cell, outline, cells, and pins against the abstract."""

import argparse
import os
import re
import sys

import klayout.db as db

# The SRAM macro has no layout in the kit, only LEF, Liberty and a model,
# so it is the one cell that may stay empty.
EMPTY_ALLOWED = {"fakeram_256x64"}


def layer_map(technology_file):
    """Layer names of the kit's map, such as M4.PIN, with their GDS layer and datatype."""
    text = open(technology_file).read()
    names = {}
    for entry in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[entry[0]] = (int(entry[1]), int(entry[2]))
    if not names:
        raise SystemExit(f"FAIL  read         no layer map in {technology_file}")
    return names


def pin_region(layout, cell, number, unit):
    """Merged shapes of one layer of a cell, in integer steps of unit um."""
    region = db.Region()
    index = layout.find_layer(*number)
    if index is not None:
        region.insert(cell.shapes(index))
    return region.transformed(db.ICplxTrans(layout.dbu / unit)).merged()


def labels(layout, cell, number):
    """Text, x and y in um of the labels on one layer of a cell."""
    index = layout.find_layer(*number)
    if index is None:
        return set()
    return {(shape.text_string, round(shape.text_pos.x * layout.dbu, 4), round(shape.text_pos.y * layout.dbu, 4))
            for shape in cell.shapes(index).each(db.Shapes.STexts)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract, which must match the GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for its component count")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology_file = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    names = layer_map(technology_file)
    failures = []

    def result(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:12} {detail}")
        if not passed:
            failures.append(name)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    result("read", tops == [arguments.top],
           f"{arguments.gds}: {layout.cells()} cells, top cells {', '.join(tops) or 'none'}, database unit {layout.dbu} um")
    if tops != [arguments.top]:
        return finish(failures)
    top = layout.top_cell()

    # The abstract read by the kit's LEF reader, as a chip merge reads it
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = []
    abstract = db.Layout()
    abstract.read(os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"), options)
    abstract.read(arguments.lef, options)
    block = abstract.cell(arguments.top)
    if block is None:
        result("abstract", False, f"{arguments.lef} holds no cell {arguments.top}")
        return finish(failures)

    outline = top.dbbox()
    size = block.dbbox()
    result("outline", outline == size, f"GDS {outline}, abstract {size} (um)")

    # Cells: the DEF's components by master, and layout in every cell but the macro
    masters = {}
    with open(arguments.def_file) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match:
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in masters:
            placed[name] = placed.get(name, 0) + instance.size()
    mismatched = sorted(name for name in masters if placed.get(name, 0) != masters[name])
    components = sum(masters.values())
    placements = sum(placed.values())
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.bbox().empty())
    unexpected = [name for name in empty if name not in EMPTY_ALLOWED]
    result("cells", components > 0 and not mismatched and not unexpected,
           f"{placements} placements of {len(placed)} masters under {arguments.top} against {components} DEF components of "
           f"{len(masters)}" + (f", {len(mismatched)} masters differ ({', '.join(mismatched[:5])})" if mismatched else "") + "; "
           f"empty cells: {', '.join(empty) or 'none'}" + (f" ({len(unexpected)} without a reason)" if unexpected else ""))

    # Pins: shapes on each PIN layer and labels on each LABEL layer, the same in both
    unit = min(layout.dbu, abstract.dbu)
    pin_faults = []
    shape_count = 0
    label_count = 0
    used_metals = []
    metals = sorted(name[:-4] for name in names if name.endswith(".PIN"))
    for metal in metals:
        number = names[metal + ".PIN"]
        gds_shapes = pin_region(layout, top, number, unit)
        lef_shapes = pin_region(abstract, block, number, unit)
        shape_count += gds_shapes.count()
        if not gds_shapes.is_empty():
            used_metals.append(metal)
        difference = gds_shapes ^ lef_shapes
        if not difference.is_empty():
            box = difference.bbox()
            pin_faults.append(f"{metal} pin shapes differ over {difference.area() * unit * unit:.4f} um2 "
                              f"near ({box.left * unit:.3f}, {box.bottom * unit:.3f})")
        if metal + ".LABEL" in names:
            number = names[metal + ".LABEL"]
            gds_labels = labels(layout, top, number)
            lef_labels = labels(abstract, block, number)
            label_count += len(gds_labels)
            for text, x, y in sorted(gds_labels ^ lef_labels)[:5]:
                side = "GDS" if (text, x, y) in gds_labels else "abstract"
                pin_faults.append(f"{metal} label {text} at ({x}, {y}) only in the {side}")
    result("pins", not pin_faults,
           f"{shape_count} pin shapes and {label_count} labels on {', '.join(used_metals)}, as in the abstract"
           if not pin_faults else "; ".join(pin_faults[:10]))
    return finish(failures)


def finish(failures):
    if failures:
        print(f"GDS check: FAIL ({', '.join(failures)})")
        return 1
    print("GDS check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
