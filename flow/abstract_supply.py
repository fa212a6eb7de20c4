#!/usr/bin/env python3
"""Opens the supply pins of an abstract in the obstructions of their layer, from block edge to block edge."""

import argparse
import os
import re
import sys


def parse_macro(lines):
    """Database units, block size, supply pin shapes by layer, and the line number of each obstruction rectangle."""
    units = 1000
    size = None
    supply = {}
    obstructions = []
    pin = None
    use = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin, use, layer = words[1], None, None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstructions, layer = True, None
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * units) for value in words[-5:-1])
            if pin and use in ("POWER", "GROUND"):
                supply.setdefault(layer, []).append(box)
            elif in_obstructions:
                obstructions.append((number, layer, box))
    return units, size, supply, obstructions


def channel(shape, clearance, size):
    """The pin with the clearance on either side, run out to the block's edges along its length.

    The layers below stay obstructed, so a chip strap on the pin's layer comes in across
    the block's edge.
    """
    left, bottom, right, top = shape
    if top - bottom >= right - left:
        return (left - clearance, 0, right + clearance, size[1])
    return (0, bottom - clearance, size[0], top + clearance)


def subtract(box, holes):
    """Rectangles that cover box less the holes, in vertical slabs merged where they match."""
    left, bottom, right, top = box
    holes = [(max(hole[0], left), max(hole[1], bottom), min(hole[2], right), min(hole[3], top)) for hole in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({left, right} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    pieces = []
    open_pieces = {}
    for start, end in zip(edges, edges[1:]):
        blocked = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= start and hole[2] >= end)
        spans = []
        low = bottom
        for hole_bottom, hole_top in blocked:
            if hole_bottom > low:
                spans.append((low, hole_bottom))
            low = max(low, hole_top)
        if low < top:
            spans.append((low, top))
        carried = {}
        for span in spans:
            if span in open_pieces:
                carried[span] = open_pieces.pop(span)
            else:
                carried[span] = start
        for (span_bottom, span_top), span_start in open_pieces.items():
            pieces.append((span_start, span_bottom, start, span_top))
        open_pieces = carried
    for (span_bottom, span_top), span_start in open_pieces.items():
        pieces.append((span_start, span_bottom, right, span_top))
    return sorted(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clearance", type=float, required=True, help="um between a supply pin and the obstruction")
    parser.add_argument("lef", help="the abstract, rewritten in place")
    arguments = parser.parse_args()

    lines = open(arguments.lef).readlines()
    units, size, supply, obstructions = parse_macro(lines)
    if not supply or not size:
        sys.exit(f"no block size or no supply pin shapes in {arguments.lef}")
    clearance = round(arguments.clearance * units)

    def text(value):
        return f"{value / units:.{len(str(units)) - 1}f}".rstrip("0").rstrip(".")

    replaced = {}
    for number, layer, box in obstructions:
        if layer not in supply:
            continue
        holes = [channel(shape, clearance, size) for shape in supply[layer]]
        indent = re.match(r"\s*", lines[number]).group(0)
        pieces = subtract(box, holes)
        replaced[number] = "".join(f"{indent}RECT  {' '.join(text(value) for value in piece)} ;\n" for piece in pieces)
        print(f"{layer}: obstruction {' '.join(text(value) for value in box)} opened over {len(supply[layer])} supply "
              f"pin shapes and {text(clearance)} um on either side, {len(pieces)} rectangles")
    if not replaced:
        sys.exit(f"no obstruction on {', '.join(sorted(supply))} in {arguments.lef}")

    with open(arguments.lef + ".tmp", "w") as target:
        for number, line in enumerate(lines):
            target.write(replaced.get(number, line))
    os.replace(arguments.lef + ".tmp", arguments.lef)


if __name__ == "__main__":
    main()
