#!/usr/bin/env python3
"""Compares two DEF files of one design: cells added, removed, resized and
moved, and nets whose wiring changed, apart from the nets that the ECO
names as rerouted. Writes a summary and the changed names to OUT_DIR."""
import re
import sys
from collections import Counter


def read_def(path):
    cells = {}
    nets = {}
    section = None
    entry = []

    def close_entry():
        if not entry:
            return
        text = " ".join(entry)
        entry.clear()
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
            if not match:
                raise SystemExit(f"FAIL: unparsed component in {path}: {text[:120]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            cells[name] = (master, place.groups() if place else None)
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)(.*)", text)
            if not match:
                raise SystemExit(f"FAIL: unparsed net in {path}: {text[:120]}")
            name, rest = match.groups()
            pins_part, _, wiring = rest.partition("+ ROUTED")
            pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_part)))
            segments = Counter(" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring.rstrip(" ;")) if part.strip())
            nets[name] = (pins, segments)

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                close_entry()
                section = None
                continue
            if section:
                if words[0] == "-":
                    close_entry()
                entry.append(line.strip())
    if not cells or not nets:
        raise SystemExit(f"FAIL: no components or nets read from {path}")
    return cells, nets


def main():
    before_path, after_path, rerouted_path, out_dir = sys.argv[1:5]
    fill = re.compile(sys.argv[5]) if len(sys.argv) > 5 else re.compile(r"^(sg13g2_fill_|sg13g2_decap_)")
    rerouted = set()
    for path in rerouted_path.split(","):
        with open(path) as stream:
            rerouted |= {line.strip() for line in stream if line.strip()}
    before_cells, before_nets = read_def(before_path)
    after_cells, after_nets = read_def(after_path)

    def logic(cells):
        return {name: value for name, value in cells.items() if not fill.match(value[0])}

    logic_before = logic(before_cells)
    logic_after = logic(after_cells)
    added = sorted(set(logic_after) - set(logic_before))
    removed = sorted(set(logic_before) - set(logic_after))
    common = set(logic_before) & set(logic_after)
    resized = sorted(name for name in common if logic_before[name][0] != logic_after[name][0])
    moved = sorted(name for name in common if logic_before[name][1] != logic_after[name][1])
    fill_before = {name for name, value in before_cells.items() if fill.match(value[0])}
    fill_after = {name for name, value in after_cells.items() if fill.match(value[0])}
    fill_moved = sorted(name for name in fill_before & fill_after if before_cells[name] != after_cells[name])

    new_nets = sorted(set(after_nets) - set(before_nets))
    gone_nets = sorted(set(before_nets) - set(after_nets))
    rewired = []
    held_changed = []
    reconnected = []
    for name in sorted(set(before_nets) & set(after_nets)):
        pins_before, wires_before = before_nets[name]
        pins_after, wires_after = after_nets[name]
        if pins_before != pins_after:
            reconnected.append(name)
        if wires_before != wires_after:
            (rewired if name in rerouted else held_changed).append(name)

    lines = [
        f"Cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved",
        f"Fill: {len(fill_before - fill_after)} removed, {len(fill_after - fill_before)} added, {len(fill_moved)} moved",
        f"Nets: {len(new_nets)} new, {len(gone_nets)} removed, {len(reconnected)} with other pins",
        f"Wiring: {len(rewired)} rerouted nets changed, {len(held_changed)} other nets changed",
    ]
    with open(f"{out_dir}/layout_changes.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
        for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("new net", new_nets), ("removed net", gone_nets), ("reconnected net", reconnected),
                             ("rerouted net", rewired), ("other net changed", held_changed)):
            for name in names:
                out.write(f"{title}\t{name}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
