#!/usr/bin/env python3
"""List the DRC windows of sign-off runs that cover the macro abutments and channel mouths."""

import argparse
import glob
import itertools
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy


WINDOW_UM = 10.0
SMALL_UM = 0.5
FIT_MARGIN_UM = 5.4
FIT_SHARE = 0.95


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef_sizes(path):
    sizes = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die = None
    macros = []
    unit = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / unit for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = component.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / unit
                    y = int(match.group(4)) / unit
                    name = match.group(1).replace("\\", "")
                    macros.append({"name": name, "box": (x, y, x + width, y + height)})
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, macros


def short_name(name):
    return re.sub(r"\.u_macro$", "", re.sub(r"^u_context\.", "", name))


def find_places(die, macros, seam_margin, mouth_depth):
    places = []
    die_middle = (die[1] + die[3]) / 2.0
    rows = {}
    for macro in macros:
        rows.setdefault((macro["box"][1], macro["box"][3]), []).append(macro)
    for (low, high), row in sorted(rows.items()):
        side = "north" if low > die_middle else "south"
        row.sort(key=lambda macro: macro["box"][0])
        channels = 0
        for west, east in zip(row, row[1:]):
            gap = east["box"][0] - west["box"][2]
            pair = f"{short_name(west['name'])} / {short_name(east['name'])}"
            if abs(gap) < 1e-6:
                seam = west["box"][2]
                places.append({
                    "name": f"abutment {side} x={seam:.3f}",
                    "between": pair,
                    "box": (seam - seam_margin, low, seam + seam_margin, high),
                })
            elif gap > 0:
                channels += 1
                edge = low if side == "north" else high
                places.append({
                    "name": f"mouth {side} channel {channels}",
                    "between": pair,
                    "box": (west["box"][2], edge - mouth_depth, east["box"][0], edge + mouth_depth),
                })
    return places


def window_centres(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    xs = die[0] + (numpy.arange(columns) + 0.5) * width / columns
    ys = die[1] + (numpy.arange(rows) + 0.5) * height / rows
    return xs, ys


def small_shape_centres(path, sample=5000):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"{path}: {len(top)} top cells")
    limit = int(round(SMALL_UM / layout.dbu))
    regions = []
    for index in layout.layer_indexes():
        region = db.Region(top[0].begin_shapes_rec(index))
        region.merged_semantics = False
        regions.append(region.with_bbox_width(0, limit, False).with_bbox_height(0, limit, False))
    count = sum(region.count() for region in regions)
    stride = max(1, count // sample)
    points = []
    for region in regions:
        for polygon in itertools.islice(region.each(), 0, None, stride):
            centre = polygon.bbox().center()
            points.append((centre.x * layout.dbu, centre.y * layout.dbu))
    return numpy.array(points).reshape(-1, 2)


def fit_window(points, xs, ys):
    # A window holds every shape that touches it, so long wires and whole via
    # arrays reach past its edge. Only small shapes place it, and nearly all
    # of them must fall inside the fitted box.
    if len(points) == 0:
        raise ValueError("no small shapes")
    column = int(numpy.argmax([numpy.sum(numpy.abs(points[:, 0] - x) <= FIT_MARGIN_UM) for x in xs]))
    row = int(numpy.argmax([numpy.sum(numpy.abs(points[:, 1] - y) <= FIT_MARGIN_UM) for y in ys]))
    inside = (numpy.abs(points[:, 0] - xs[column]) <= FIT_MARGIN_UM) & (numpy.abs(points[:, 1] - ys[row]) <= FIT_MARGIN_UM)
    share = float(numpy.mean(inside))
    if share < FIT_SHARE:
        raise ValueError(f"only {share:.1%} of {len(points)} small shapes lie in the best grid window")
    return column, row, share


def read_draw(label, folder, die):
    drc = os.path.join(folder, "drc")
    files = sorted(glob.glob(os.path.join(drc, "window*.gds")), key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
    if not files:
        raise ValueError(f"{label}: no window GDS files in {drc}")
    xs, ys = window_centres(die)
    total = len(xs) * len(ys)

    report_path = os.path.join(folder, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    drc_check = report["checks"]["drc"]
    stated = None
    for note in drc_check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            stated = (int(match.group(1)), int(match.group(2)))
    if stated is None:
        raise ValueError(f"{label}: {report_path} states no window count")
    if stated != (len(files), total):
        raise ValueError(f"{label}: report states {stated[0]} of {stated[1]} windows, found {len(files)} files on a grid of {total}")

    windows = []
    for path in files:
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        try:
            column, row, share = fit_window(small_shape_centres(path), xs, ys)
        except ValueError as error:
            raise ValueError(f"{label}: window{number}.gds: {error}") from None
        # The file reaches about 0.35 um past the 10 um square, which is
        # left out of the coverage.
        half = WINDOW_UM / 2.0
        box = (xs[column] - half, ys[row] - half, xs[column] + half, ys[row] + half)
        windows.append({"number": number, "cell": (column, row), "box": box, "share": share, "path": path})
    cells = [window["cell"] for window in windows]
    if len(set(cells)) != len(cells):
        raise ValueError(f"{label}: two windows fit the same grid place")

    figures = report.get("figures", {})
    return {
        "label": label,
        "windows": windows,
        "violations": figures.get("drc_violations"),
        "stock_markers": figures.get("drc_stock_markers"),
        "seconds": drc_check.get("seconds"),
        "status": drc_check.get("status"),
        "gds_sha256": report.get("inputs", {}).get("build/flow/final.gds"),
    }


def to_region(box):
    scale = 1000.0
    return db.Region(db.Box(*(int(round(value * scale)) for value in box)))


def area(region):
    return region.area() / 1e6


def compare_layout(layout, window_path, box, absent):
    # Every shape of the layout inside the box must be in the window too. The
    # window may hold more, because the macros' LEF pins are drawn into it.
    window = db.Layout()
    window.read(window_path)
    window_top = window.top_cells()[0]
    top = layout.top_cell()
    short = []
    layout_box = db.DBox(*box).to_itype(layout.dbu)
    window_box = db.DBox(*box).to_itype(window.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        wanted = db.Region(top.begin_shapes_rec_touching(index, layout_box)) & db.Region(layout_box)
        if wanted.is_empty():
            continue
        window_index = window.find_layer(info.layer, info.datatype)
        if window_index is None:
            absent.add(f"{info.layer}/{info.datatype}")
            continue
        held = db.Region(window_top.begin_shapes_rec_touching(window_index, window_box)) & db.Region(window_box)
        if window.dbu != layout.dbu:
            held = held.transformed(db.ICplxTrans(window.dbu / layout.dbu))
        if not (wanted - held).is_empty():
            short.append(f"{info.layer}/{info.datatype}")
    return short


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the macro masters")
    parser.add_argument("--seam-margin", type=float, default=1.0, help="um each side of an abutment")
    parser.add_argument("--mouth-depth", type=float, default=2.0, help="um each side of a channel mouth")
    parser.add_argument("--gds", help="layout to compare with each covering window")
    parser.add_argument("--json", help="write the result here too")
    parser.add_argument("draws", nargs="+", metavar="LABEL=FOLDER", help="sign-off output folders holding report.json and drc/")
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_lef_sizes(args.lef))
    if not macros:
        fail("no macros of the LEF's masters in the DEF")
    places = find_places(die, macros, args.seam_margin, args.mouth_depth)

    draws = []
    for item in args.draws:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"{item} is not LABEL=FOLDER")
        try:
            draws.append(read_draw(label, folder, die))
        except (OSError, KeyError, ValueError) as error:
            fail(f"{error}")

    xs, ys = window_centres(die)
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, grid {len(xs)} x {len(ys)} = {len(xs) * len(ys)} windows of {WINDOW_UM:g} um")
    print()
    print(f"{'draw':<12} {'windows':>7} {'new':>5} {'union':>6} {'violations':>10} {'stock':>7} {'seconds':>8} {'fit':>6}  gds sha256")
    seen = set()
    for draw in draws:
        cells = {window["cell"] for window in draw["windows"]}
        new = len(cells - seen)
        seen |= cells
        print(f"{draw['label']:<12} {len(cells):>7} {new:>5} {len(seen):>6} {str(draw['violations']):>10} "
              f"{str(draw['stock_markers']):>7} {str(draw['seconds']):>8} {min(window['share'] for window in draw['windows']):>6.1%}  "
              f"{(draw['gds_sha256'] or '-')[:16]}")
    print()

    layout = None
    if args.gds:
        layout = db.Layout()
        layout.read(args.gds)
    absent = set()
    unequal = []

    uncovered = []
    results = []
    for place in places:
        region = to_region(place["box"])
        covered = db.Region()
        hits = []
        for draw in draws:
            for window in draw["windows"]:
                part = region & to_region(window["box"])
                if not part.is_empty():
                    covered += part
                    name = f"{draw['label']}:window{window['number']}({window['cell'][0]},{window['cell'][1]})"
                    hits.append(name)
                    if layout is not None:
                        clip = part.bbox()
                        short = compare_layout(layout, window["path"], (clip.left / 1000.0, clip.bottom / 1000.0,
                                                                        clip.right / 1000.0, clip.top / 1000.0), absent)
                        if short:
                            unequal.append(f"{name} at {place['name']}: {' '.join(short)}")
        share = area(covered.merged()) / area(region)
        missing = region - covered
        gaps = [tuple(round(edge / 1000.0, 3) for edge in (box.left, box.bottom, box.right, box.top))
                for box in (polygon.bbox() for polygon in missing.merged().each())]
        box_text = ", ".join(f"{value:.3f}" for value in place["box"])
        print(f"{place['name']}  ({place['between']})")
        print(f"  box [{box_text}] um, covered {share:.1%}")
        print(f"  windows: {' '.join(hits) if hits else 'none'}")
        needed = []
        if gaps:
            print(f"  not covered: {' '.join(str(list(gap)) for gap in gaps)}")
            uncovered.append(place["name"])
            for column, x in enumerate(xs):
                for row, y in enumerate(ys):
                    half = WINDOW_UM / 2.0
                    if not (missing & to_region((x - half, y - half, x + half, y + half))).is_empty():
                        needed.append((column, row))
            print(f"  windows reaching the gap: {' '.join(f'({column},{row})' for column, row in needed)}")
        results.append({"place": place, "covered": share, "windows": hits, "gaps": gaps, "needed": needed})

    print()
    print(f"union of the draws: {len(seen)} of {len(xs) * len(ys)} windows")
    if layout is not None:
        print(f"layout compared inside every covered part: {len(unequal)} windows short of shapes")
        if absent:
            print(f"  layers of the layout that the windows leave out: {' '.join(sorted(absent))}")
        for line in unequal:
            print(f"  short: {line}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({
                "die": die,
                "places": results,
                "draws": [{key: draw[key] for key in draw if key != "windows"} | {
                    "cells": sorted(window["cell"] for window in draw["windows"])} for draw in draws],
                "union": sorted(seen),
            }, handle, indent=1)
    if unequal:
        return 2
    if uncovered:
        print(f"{len(uncovered)} of {len(places)} places not covered in full: {', '.join(uncovered)}")
        return 1
    print(f"all {len(places)} places covered in full")
    return 0


if __name__ == "__main__":
    sys.exit(main())
