import os
import re
import struct
import sys
import zlib
from collections import deque

import numpy
import pya

# SETTINGS
# The die spans 880 pixels, as in the routed picture, which is drawn at a
# width of 900 pixels with its margin.
DIE_PIXELS = 880
MARGIN = 16
LEGEND_WIDTH = 300
INK = (30, 30, 30)

UNITS = [
    ("u_link_rx", r"u_port[01]\.u_link\.u_link_rx\.", (214, 39, 40)),
    ("u_link_ctrl", r"u_port[01]\.u_link\.u_link_ctrl\.", (255, 127, 14)),
    ("u_rx_buffer", r"u_port[01]\.u_link\.u_rx_buffer\.", (188, 189, 34)),
    ("u_tx_buffer", r"u_port[01]\.u_link\.u_tx_buffer\.", (140, 86, 75)),
    ("u_transport", r"u_port[01]\.u_transport\.", (44, 160, 44)),
    ("u_tag_ctx", r"u_port[01]\.u_tag_ctx\.", (23, 190, 207)),
    ("u_prd_walker", r"u_port[01]\.u_prd_walker\.", (31, 119, 180)),
    ("u_port_regs", r"u_port[01]\.u_port_regs\.", (227, 119, 194)),
    ("u_cmd_engine", r"u_cmd_engine\.", (148, 103, 189)),
    ("u_axi_master", r"u_axi_master\.", (57, 59, 121)),
    ("u_realigner", r"u_realigner\.", (107, 174, 214)),
    ("u_hba_regs", r"u_hba_regs\.", (99, 121, 57)),
]
CLOCK_TREE_COLOUR = (90, 90, 90)
SCAN_TREE_COLOUR = (150, 150, 150)
OTHER_COLOUR = (200, 200, 200)

CLOCKS = [
    ("core_clk", (31, 119, 180)),
    ("phy_txclk", (255, 127, 14)),
    ("p0_rxclk", (44, 160, 44)),
    ("p1_rxclk", (214, 39, 40)),
]
LOGIC_COLOUR = (228, 228, 228)

# Clock, reset and scan pins carry no unit's logic, so the unit of a cell is
# never passed through them.
DISTRIBUTION_PINS = {"CLK", "RESET_B", "SCE", "SCD", "A_CLK", "B_CLK"}

PIN_GROUPS = [
    ("south", "port 0 PHY", r"p0_"),
    ("south", "phy_txclk", r"phy_txclk$"),
    ("south", "port 1 PHY", r"p1_"),
    ("north", "register port, irq", r"(reg_|irq$)"),
    ("north", "AXI, core_clk", r"(axi_|core_clk$)"),
    ("north", "resets, test", r"(.*_rst_n$|scan_|test_mode$)"),
]


# LEF
masters = {}
for path in os.environ["LEF_FILES"].split():
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"class": "", "size": (0.0, 0.0), "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            master["pins"][pin] = "INPUT"
        elif words[0] == "DIRECTION" and pin is not None:
            master["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif pin is None:
                master = None

# DEF
def_path = os.environ["PLACEMENT_DEF"]
components = {}
ports = {}
nets = {}
section = None
port = None
net = None
collecting = False
component_line = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for line in open(def_path):
    stripped = line.strip()
    if section is None:
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif stripped.startswith("COMPONENTS "):
            section = "components"
        elif stripped.startswith("PINS "):
            section = "pins"
        elif stripped.startswith("NETS "):
            section = "nets"
        continue
    if stripped.startswith("END "):
        section = None
    elif section == "components":
        match = component_line.match(stripped)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    elif section == "pins":
        if stripped.startswith("- "):
            port = stripped.split()[1]
            direction = re.search(r"DIRECTION (\w+)", stripped)
            ports[port] = {"direction": direction.group(1) if direction else "INPUT", "location": None}
        placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
        if placed and port is not None:
            ports[port]["location"] = (int(placed.group(1)), int(placed.group(2)))
    elif section == "nets":
        if stripped.startswith("- "):
            net = stripped.split()[1]
            nets[net] = []
            collecting = True
            stripped = stripped[2 + len(net):]
        if collecting:
            head = re.split(r"[+;]", stripped, maxsplit=1)[0]
            nets[net].extend(connection.findall(head))
            if "+" in stripped or ";" in stripped:
                collecting = False

die_width = (die[2] - die[0]) / dbu
die_height = (die[3] - die[1]) / dbu
print(f"{os.path.basename(def_path)}: die {die_width:.2f} x {die_height:.2f} um, "
      f"{len(components)} components, {len(nets)} nets")

# CONNECTIVITY
# Each net has one driver, a cell output or an input port, and its loads.
drivers = {}
loads = {}
pin_nets = {}
port_nets = {}
for net, pins in nets.items():
    loads[net] = []
    for instance, pin in pins:
        if instance == "PIN":
            port_nets[pin] = net
            if ports.get(pin, {}).get("direction") == "INPUT":
                drivers[net] = ("PIN", pin)
            continue
        pin_nets.setdefault(instance, {})[pin] = net
        direction = masters[components[instance][0]]["pins"].get(pin, "INPUT")
        if direction == "OUTPUT":
            drivers[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))


def outputs(instance):
    pins = masters[components[instance][0]]["pins"]
    return [pin for pin in pin_nets.get(instance, {}) if pins.get(pin) == "OUTPUT"]


def inputs(instance):
    pins = masters[components[instance][0]]["pins"]
    return [pin for pin in pin_nets.get(instance, {}) if pins.get(pin) != "OUTPUT"]


# CLOCK DOMAINS
# Each clock pin is followed through buffers, inverters and clock gates to
# the clock pins of flops and macros. A flop takes the clock that reaches
# its CLK pin.
def trace_tree(port):
    sinks = {}
    tree = set()
    stopped = 0
    pending = deque([port_nets[port]] if port in port_nets else [])
    seen = set()
    while pending:
        net = pending.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            master = masters[components[instance][0]]
            if "GCLK" in master["pins"] and pin == "CLK":
                tree.add(instance)
                pending.extend(pin_nets[instance][output] for output in outputs(instance))
            elif pin in ("CLK", "A_CLK", "B_CLK"):
                sinks[instance] = pin
            elif len(inputs(instance)) == 1 and len(outputs(instance)) == 1:
                tree.add(instance)
                pending.append(pin_nets[instance][outputs(instance)[0]])
            else:
                stopped += 1
    return sinks, tree, stopped


domain = {}
clock_tree = {}
for clock, colour in CLOCKS:
    sinks, tree, stopped = trace_tree(clock)
    for instance, pin in sinks.items():
        if pin == "CLK":
            domain[instance] = clock if domain.get(instance, clock) == clock else "several"
    for instance in tree:
        clock_tree[instance] = clock
    flops = sum(1 for instance, pin in sinks.items() if pin == "CLK")
    print(f"{clock}: {flops} flops, {len(tree)} tree cells, {stopped} loads off the tree")
clocked = [name for name, (master, *_) in components.items() if "CLK" in masters[master]["pins"]
           and "GCLK" not in masters[master]["pins"] and masters[master]["class"] != "BLOCK"]
untraced = [name for name in clocked if name not in domain]
several = [name for name, clock in domain.items() if clock == "several"]
print(f"{len(clocked)} flops: {len(untraced)} with no clock traced, {len(several)} with several clocks")

scan_tree = trace_tree("scan_en")[1]

# UNITS
# Flops and wrapper cells carry their hierarchy in their names. Synthesis
# flattens the logic between them, so a cell without such a name takes the
# unit of the registers that it feeds, found by a walk back from their
# inputs, and failing that the unit of the cell that drives it.
patterns = [(re.compile(pattern), name) for name, pattern, colour in UNITS]


def named_unit(name):
    for pattern, unit in patterns:
        if pattern.match(name):
            return unit
    return None


physical = {name for name, (master, *_) in components.items()
            if masters[master]["class"].startswith(("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP"))}
macros = sorted(name for name, (master, *_) in components.items() if masters[master]["class"] == "BLOCK")
unit = {}
for name in components:
    if name in physical or name in macros:
        continue
    found = named_unit(name)
    if found:
        unit[name] = found
named = len(unit)
fixed = set(clock_tree) | scan_tree
pending = deque(unit)
while pending:
    instance = pending.popleft()
    for pin in inputs(instance):
        if pin in DISTRIBUTION_PINS:
            continue
        driver = drivers.get(pin_nets[instance][pin])
        if driver is None or driver[0] == "PIN":
            continue
        source = driver[0]
        if source not in unit and source not in fixed and source not in macros:
            unit[source] = unit[instance]
            pending.append(source)
walked_back = len(unit) - named
pending = deque(unit)
while pending:
    instance = pending.popleft()
    for pin in outputs(instance):
        for load, load_pin in loads[pin_nets[instance][pin]]:
            if load_pin in DISTRIBUTION_PINS or load in unit or load in fixed or load in macros or load in physical:
                continue
            unit[load] = unit[instance]
            pending.append(load)
walked_forward = len(unit) - named - walked_back
logic = [name for name in components if name not in physical and name not in macros]
print(f"{len(logic)} cells: {named} named in a unit, {walked_back} by the registers they feed, "
      f"{walked_forward} by their driver, {len(set(clock_tree) - set(unit))} in clock trees, "
      f"{len(scan_tree - set(unit))} in the scan_en tree, "
      f"{len([name for name in logic if name not in unit and name not in fixed])} other")

# RASTER
scale = DIE_PIXELS / die_width
die_rows = int(round(die_height * scale))
pixel_area = (1.0 / scale) ** 2


def to_pixel(x, y):
    return (x - die[0]) / dbu * scale, (die[3] - y) / dbu * scale


def footprint(name):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width * dbu, y + height * dbu


def coverage(groups_of, groups):
    """Cell area of each group in each pixel of the die, in um2."""
    index = {group: number for number, group in enumerate(groups)}
    columns, rows, areas, layers = [], [], [], []
    for name, group in groups_of.items():
        x0, y0, x1, y1 = footprint(name)
        column, row = to_pixel((x0 + x1) / 2, (y0 + y1) / 2)
        columns.append(min(DIE_PIXELS - 1, max(0, int(column))))
        rows.append(min(die_rows - 1, max(0, int(row))))
        areas.append((x1 - x0) * (y1 - y0) / dbu / dbu)
        layers.append(index[group])
    grid = numpy.zeros((len(groups), die_rows, DIE_PIXELS))
    numpy.add.at(grid, (numpy.array(layers), numpy.array(rows), numpy.array(columns)), numpy.array(areas))
    return grid


def paint(grid, colours, background=None):
    """The group with most area colours a pixel, faded where the cells are sparse.

    Cells of the background group colour only a pixel that holds no other cell.
    """
    total = grid.sum(axis=0)
    if background is not None:
        foreground = numpy.delete(grid, background, axis=0)
        strongest = numpy.delete(numpy.arange(len(grid)), background)[foreground.argmax(axis=0)]
        shown = numpy.where(foreground.sum(axis=0) > 0, strongest, background)
    else:
        shown = grid.argmax(axis=0)
    alpha = numpy.clip(total / (0.35 * pixel_area), 0.0, 1.0)[..., None]
    if background is not None:
        alpha = numpy.where((shown != background)[..., None], 1.0, alpha)
    pixels = numpy.array(colours, dtype=float)[shown] * alpha + 255.0 * (1.0 - alpha)
    rgb = numpy.clip(numpy.round(pixels), 0, 255).astype(numpy.uint8)
    rows = b"".join(b"\x00" + row.tobytes() for row in rgb)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", DIE_PIXELS, die_rows, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b"")
    return pya.QImage.fromData(png)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


# DRAWING
def colour(rgb):
    return pya.QColor(*[int(value) for value in rgb])


def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face


def text_width(text, face):
    return pya.QFontMetrics(face).horizontalAdvance(text)


def draw_text(x, y, text, face, anchor="left", backing=False):
    """Text whose middle lies at y, starting, centred or ending at x."""
    metrics = pya.QFontMetrics(face)
    width = metrics.horizontalAdvance(text)
    left = x - {"left": 0, "centre": width / 2, "right": width}[anchor]
    if backing:
        painter.fillRect(pya.QRectF(left - 3, y - metrics.height() / 2, width + 6, metrics.height()), pya.QColor(255, 255, 255, 220))
    painter.setFont(face)
    painter.setPen(colour(INK))
    painter.drawText(pya.QPointF(left, y + (metrics.ascent() - metrics.descent()) / 2), text)


def frame(box, width, rgb=INK):
    pen = pya.QPen(colour(rgb))
    pen.setWidthF(width)
    pen.setJoinStyle(pya.Qt.MiterJoin)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush())
    painter.drawRect(box)


# MACRO LABELS
# A name is broken at its dots into the fewest lines that fit the macro. A
# macro too thin for that is labelled beside it, on the side away from the
# die's middle line.
def label_lines(name, width, height, face):
    parts = name.split(".")
    line_height = pya.QFontMetrics(face).height()
    for count in range(1, len(parts) + 1):
        if count * line_height > height:
            break
        best = None
        for cuts in splits(len(parts), count):
            lines = [".".join(parts[start:end]) + "." for start, end in zip((0,) + cuts, cuts + (len(parts),))]
            lines[-1] = lines[-1][:-1]
            widest = max(text_width(line, face) for line in lines)
            if best is None or widest < best[0]:
                best = (widest, lines)
        if best[0] <= width:
            return best[1]
    return None


def splits(length, count):
    if count == 1:
        yield ()
        return
    for first in range(1, length - count + 2):
        for rest in splits(length - first, count - 1):
            yield (first,) + tuple(first + cut for cut in rest)


def draw_macros(left, top):
    face = font(11)
    line_height = pya.QFontMetrics(face).height()
    for name in macros:
        x0, y0, x1, y1 = footprint(name)
        column0, row1 = to_pixel(x0, y0)
        column1, row0 = to_pixel(x1, y1)
        box = pya.QRectF(left + column0, top + row0, column1 - column0, row1 - row0)
        painter.fillRect(box, pya.QColor(238, 238, 238))
        frame(box, 2)
        lines = label_lines(name, box.width - 8, box.height - 2, face)
        centre = box.center()
        if lines:
            first = centre.y - (len(lines) - 1) * line_height / 2
            for number, line in enumerate(lines):
                draw_text(centre.x, first + number * line_height, line, face, "centre")
        else:
            above = centre.y < top + die_rows / 2
            y = box.top - line_height / 2 - 2 if above else box.bottom + line_height / 2 + 2
            draw_text(centre.x, y, name, face, "centre", backing=True)


# PINS
def draw_pins(left, top):
    face = font(11)
    for side, label, pattern in PIN_GROUPS:
        columns = []
        for name, port in ports.items():
            if port["location"] is None or not re.match(pattern, name):
                continue
            column, row = to_pixel(*port["location"])
            if (row < die_rows / 2) != (side == "north"):
                continue
            columns.append(left + column)
            y = top - 5 if side == "north" else top + die_rows
            painter.fillRect(pya.QRectF(left + column - 0.5, y, 1, 5), colour(INK))
        if columns:
            y = top - 14 if side == "north" else top + die_rows + 14
            draw_text((min(columns) + max(columns)) / 2, y, label, face, "centre")


# PANELS
PANEL_TOP = 48


def draw_panel(top, title, picture):
    left = MARGIN
    draw_text(left, top + 12, title, font(14, bold=True))
    die_top = top + PANEL_TOP
    painter.drawImage(left, die_top, picture)
    frame(pya.QRectF(left - 0.5, die_top - 0.5, DIE_PIXELS + 1, die_rows + 1), 1)
    draw_macros(left, die_top)
    draw_pins(left, die_top)


def draw_legend(left, top, heading, entries):
    draw_text(left, top, heading, font(12, bold=True))
    face = font(11)
    for number, (label, rgb) in enumerate(entries):
        y = top + 22 + number * 17
        painter.fillRect(pya.QRectF(left, y - 6, 14, 12), colour(rgb))
        draw_text(left + 22, y, label, face)


unit_names = [name for name, pattern, rgb in UNITS]
unit_groups = unit_names + ["clock tree", "scan_en tree", "other"]
unit_colours = [rgb for name, pattern, rgb in UNITS] + [CLOCK_TREE_COLOUR, SCAN_TREE_COLOUR, OTHER_COLOUR]
by_unit = {}
for name in logic:
    if name in unit:
        by_unit[name] = unit[name]
    elif name in clock_tree:
        by_unit[name] = "clock tree"
    elif name in scan_tree:
        by_unit[name] = "scan_en tree"
    else:
        by_unit[name] = "other"
unit_counts = {group: list(by_unit.values()).count(group) for group in unit_groups}

clock_names = [clock for clock, rgb in CLOCKS]
clock_groups = clock_names + [clock + " tree" for clock in clock_names] + ["logic"]
tree_colours = [tuple(value * 0.55 for value in rgb) for clock, rgb in CLOCKS]
clock_colours = [rgb for clock, rgb in CLOCKS] + tree_colours + [LOGIC_COLOUR]
by_clock = {}
for name in logic:
    if domain.get(name) in clock_names:
        by_clock[name] = domain[name]
    elif name in clock_tree:
        by_clock[name] = clock_tree[name] + " tree"
    else:
        by_clock[name] = "logic"
clock_counts = {group: list(by_clock.values()).count(group) for group in clock_groups}

panel_height = PANEL_TOP + die_rows + 30
width = MARGIN + DIE_PIXELS + 30 + LEGEND_WIDTH
height = 2 * panel_height + 50
image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

legend_left = MARGIN + DIE_PIXELS + 30
draw_panel(0, "Placed cells by unit", paint(coverage(by_unit, unit_groups), unit_colours))
entries = [(f"{name} ({unit_counts[name]:,})", rgb) for name, pattern, rgb in UNITS]
entries += [(f"clock tree ({unit_counts['clock tree']:,})", CLOCK_TREE_COLOUR),
            (f"scan_en tree ({unit_counts['scan_en tree']:,})", SCAN_TREE_COLOUR),
            (f"reset trees and other ({unit_counts['other']:,})", OTHER_COLOUR)]
draw_legend(legend_left, PANEL_TOP - 8, "Unit, both ports (cells)", entries)

draw_panel(panel_height, "Flops by clock domain", paint(coverage(by_clock, clock_groups), clock_colours, len(clock_groups) - 1))
entries = [(f"{clock} flops ({clock_counts[clock]:,})", rgb) for clock, rgb in CLOCKS]
entries += [(f"{clock} tree ({clock_counts[clock + ' tree']:,})", rgb) for clock, rgb in zip(clock_names, tree_colours)]
entries += [(f"other cells ({clock_counts['logic']:,})", LOGIC_COLOUR)]
draw_legend(legend_left, panel_height + PANEL_TOP - 8, "Clock at the flop (cells)", entries)

notes = [
    f"Drawn from {def_path} with north up, at the scale of the routed picture.",
    "Logic that synthesis left without a hierarchical name takes the unit of the registers it feeds, else of its driver.",
    "Each flop's domain is traced in the same netlist from the clock inputs through the tree to its clock pin.",
]
for number, note in enumerate(notes):
    draw_text(MARGIN, 2 * panel_height + 4 + number * 15, note, font(11))
painter.end()

if not image.save(os.environ["PLACEMENT_PNG"], "PNG"):
    sys.exit(f"could not write {os.environ['PLACEMENT_PNG']}")
print(f"wrote {os.environ['PLACEMENT_PNG']}, {width} x {height} pixels")
if untraced or several:
    sys.exit(f"{len(untraced)} flops have no clock and {len(several)} have several")
