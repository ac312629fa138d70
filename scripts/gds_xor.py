#!/usr/bin/env python3
"""Compares two layouts layer by layer, XOR of the flattened top cell: A_GDS B_GDS OUT_DIR."""
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 4


class Failure(Exception):
    pass


def layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"layer names not read from {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise Failure(f"{path} names no layer")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path} not read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, exactly one is needed")
    return layout, tops[0]


# Boxes, paths and polygons go into a region that keeps the hierarchy. Texts
# carry no area, so they are compared by string and flat position instead.
def layer_shapes(layout, top, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), collections.Counter()
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return region, texts


def compare(path_a, path_b):
    names = layer_names()
    layout_a, top_a = read_layout(path_a)
    layout_b, top_b = read_layout(path_b)
    if top_a.name != top_b.name:
        raise Failure(f"top cell {top_a.name} in {path_a} but {top_b.name} in {path_b}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-9 * layout_a.dbu:
        raise Failure(f"database unit {layout_a.dbu} um in {path_a} but {layout_b.dbu} um in {path_b}")

    # CELL LISTS
    failures = []
    cells_a = {cell.name for cell in layout_a.each_cell()}
    cells_b = {cell.name for cell in layout_b.each_cell()}
    for name in sorted(cells_a - cells_b):
        failures.append(f"FAIL: cell {name} only in {path_a}")
    for name in sorted(cells_b - cells_a):
        failures.append(f"FAIL: cell {name} only in {path_b}")

    # LAYERS
    keys = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    store = db.DeepShapeStore()
    store.threads = THREADS
    area_scale = layout_a.dbu ** 2
    lines = [f"{'layer':>5} {'type':>4}  {'name':24} {'shapes A':>10} {'shapes B':>10} {'xor polygons':>12} "
             f"{'xor um2':>14} {'texts differ':>12}"]
    layer_failures = []
    for key in keys:
        region_a, texts_a = layer_shapes(layout_a, top_a, key, store)
        region_b, texts_b = layer_shapes(layout_b, top_b, key, store)
        difference = region_a ^ region_b
        polygons = 0
        area = 0.0
        if not difference.is_empty():
            difference.flatten()
            difference.merge()
            polygons = difference.count()
            area = difference.area() * area_scale
        texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        name = names.get(key, "")
        shapes_a = region_a.count() + sum(texts_a.values())
        shapes_b = region_b.count() + sum(texts_b.values())
        lines.append(f"{key[0]:5} {key[1]:4}  {name:24} {shapes_a:10} {shapes_b:10} {polygons:12} {area:14.6f} {texts:12}")
        if polygons or texts:
            label = f"{name} ({key[0]}/{key[1]})" if name else f"{key[0]}/{key[1]}"
            layer_failures.append(f"FAIL: layer {label} differs: {polygons} polygons, {area:.6f} um2"
                                  + (f", {texts} texts" if texts else ""))
        del region_a, region_b, difference

    summary = [f"GDS XOR: {len(keys)} layers compared, {len(layer_failures)} differ"]
    if layer_failures or failures:
        return lines, summary + layer_failures + failures
    return lines, summary + ["GDS XOR passed"]


def main():
    if len(sys.argv) != 4:
        print("FAIL: usage: gds_xor.py A_GDS B_GDS OUT_DIR")
        return 1
    path_a, path_b, out_dir = sys.argv[1:]
    try:
        lines, summary = compare(path_a, path_b)
    except Failure as error:
        lines, summary = [], [f"FAIL: {error}"]
    except RuntimeError as error:
        lines, summary = [], [f"FAIL: comparison stopped: {str(error).splitlines()[0]}"]
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "xor.txt"), "w") as report:
        report.write("\n".join(lines + summary) + "\n")
    print("\n".join(summary))
    return 0 if summary[-1] == "GDS XOR passed" else 1


if __name__ == "__main__":
    sys.exit(main())
