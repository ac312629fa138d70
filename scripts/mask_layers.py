import os
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# LAYER NAMES
# The PDK's layer table names each GDS layer and datatype (Metal1.drawing is 8/0).
names = {}
try:
    for entry in tree.parse(os.environ["LAYER_TABLE"]).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = (entry.findtext("name") or "").strip()
        if "/" in source and name:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
except (OSError, tree.ParseError, ValueError, KeyError) as error:
    fail(f"no layer table read: {error}")
if not names:
    fail(f"no layers named in {os.environ['LAYER_TABLE']}")


# LAYOUTS
def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])})")
    layers = {(info.layer, info.datatype): index for index, info in
              ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    return layout, tops[0], layers


start = time.time()
before_path, after_path = os.environ["BEFORE_GDS"], os.environ["AFTER_GDS"]
before, before_top, before_layers = read(before_path)
after, after_top, after_layers = read(after_path)
if abs(before.dbu - after.dbu) > 1e-9:
    fail(f"database units differ ({before.dbu} and {after.dbu} um)")
if before_top.name != after_top.name:
    fail(f"top cells differ ({before_top.name} and {after_top.name})")
loaded = time.time() - start


# COMPARISON
# Each layer goes into a hierarchical region of one shape store, so that
# cells placed alike in both layouts cancel without being flattened. Text
# labels do not enter a region, so they are compared on their own.
store = db.DeepShapeStore()
store.threads = int(os.environ.get("MASK_THREADS", "4"))


def region(top, layers, key):
    return db.Region(top.begin_shapes_rec(layers[key]), store)


def labels(top, layers, key):
    found = Counter()
    if key in layers:
        iterator = top.begin_shapes_rec(layers[key])
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
            iterator.next()
    return found


rows = []
changed = []
for key in sorted(set(before_layers) | set(after_layers)):
    if key not in after_layers:
        difference = region(before_top, before_layers, key)
    elif key not in before_layers:
        difference = region(after_top, after_layers, key)
    else:
        difference = region(before_top, before_layers, key) ^ region(after_top, after_layers, key)
    area = difference.area() * before.dbu * before.dbu
    text_before = labels(before_top, before_layers, key)
    text_after = labels(after_top, after_layers, key)
    texts = sum(((text_before - text_after) + (text_after - text_before)).values())
    differs = not difference.is_empty() or texts > 0
    name = names.get(key, "unnamed")
    rows.append((name, f"{key[0]}/{key[1]}", "yes" if differs else "no", f"{area:.3f}", str(texts)))
    if differs:
        changed.append(f"{name} ({key[0]}/{key[1]})")

# TABLE
if not rows:
    fail(f"no layers in {before_path} or {after_path}")
headings = ("Layer", "GDS", "Changed", "XOR area (um2)", "Differing labels")
widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
print(f"Mask layers of {after_path} against {before_path}, top cell {before_top.name}")
for row in [headings] + rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print(f"Mask layers: {len(changed)} of {len(rows)} changed" + (f": {', '.join(changed)}" if changed else "")
      + f" ({loaded:.0f} s to read, {time.time() - start - loaded:.0f} s to compare)")
