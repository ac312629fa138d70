import os
import re

import pya

# SETTINGS
WIDTH = 1200
MARGIN = 16
INK = pya.QColor(30, 30, 30)
OLD = pya.QColor(150, 150, 150)
LAYERS = {"Metal1": pya.QColor(44, 160, 44), "Metal2": pya.QColor(31, 119, 180),
          "Metal3": pya.QColor(214, 39, 40), "Metal4": pya.QColor(148, 103, 189), "Metal5": pya.QColor(255, 127, 14)}
GATE_COLOUR = pya.QColor(255, 127, 14)
TARGET_COLOUR = pya.QColor(23, 190, 207)
TARGET = re.compile(r"u_hba_regs\.reply_data_q\\\[24\\\]\$")


# LEF
masters = {}
for path in os.environ["LEF_FILES"].split():
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                masters[name] = (float(words[1]), float(words[3]))


# DEF
def read_def(path, nets_wanted):
    cells = {}
    wiring = {}
    die = None
    dbu = None
    section = None
    entry = []
    place = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

    def close():
        if entry and section == "NETS":
            text = " ".join(entry)
            name = text.split()[1]
            if name in nets_wanted:
                wiring[name] = segments(text.partition("+ ROUTED")[2])
        entry.clear()

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                close()
                section = None
            elif section == "COMPONENTS":
                match = place.search(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-":
                    close()
                entry.append(line.strip())
    if not cells or die is None or dbu is None:
        raise SystemExit(f"FAIL: no components, die or units read from {path}")
    return cells, wiring, die, dbu


def segments(text):
    """Wires as (layer, x0, y0, x1, y1) and vias as (layer, x, y)."""
    found = []
    for part in re.split(r"\bNEW\b", text.rstrip(" ;")):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = words.index(")", index) + 1
            elif words[index] == "RECT":
                break
            else:
                found.append(("via", layer) + points[-1])
                index += 1
        for start, end in zip(points, points[1:]):
            found.append(("wire", layer) + start + end)
    return found


touched = [name for name in open(os.environ["TOUCHED_NETS"]).read().split() if name]
gates = [line.split("\t")[0] for line in open(os.environ["GATES_FILE"]).read().splitlines() if line]
before_cells, before_wiring, _, _ = read_def(os.environ["BEFORE_DEF"], set(touched))
after_cells, after_wiring, die, dbu = read_def(os.environ["AFTER_DEF"], set(touched))
targets = [name for name in after_cells if TARGET.match(name)]
missing = [name for name in touched if name not in after_wiring] + [name for name in gates if name not in after_cells]
if missing or len(targets) != 1:
    raise SystemExit(f"FAIL: missing from the layout: {missing}, {len(targets)} target registers")
print(f"Picture: {len(touched)} touched nets, gates {', '.join(gates)}, register {targets[0]}")


def box_of(name):
    master, x, y, orient = after_cells[name]
    width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


# PANELS
# The whole die, then the area of the touched nets.
points = [(item[2] / dbu, item[3] / dbu) for wiring in (before_wiring, after_wiring) for net in wiring.values() for item in net]
points += [corner for name in gates + targets for corner in (box_of(name)[:2], box_of(name)[2:])]
zoom = (min(p[0] for p in points) - 10, min(p[1] for p in points) - 10,
        max(p[0] for p in points) + 10, max(p[1] for p in points) + 10)
whole = (die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)
panels = []
top = MARGIN + 24
for title, area in (("Release 1.2 metal-only ECO: place of the change on the die", whole),
                    ("Touched nets: release 1.1 wiring in grey, release 1.2 wiring by layer", zoom)):
    scale = (WIDTH - 2 * MARGIN) / (area[2] - area[0])
    height = (area[3] - area[1]) * scale
    panels.append((title, area, scale, top, height))
    top += height + 2 * MARGIN + 24
image = pya.QImage(WIDTH, int(top + 60), pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
face = pya.QFont("DejaVu Sans")
face.setPixelSize(14)
painter.setFont(face)

for title, area, scale, top, height in panels:
    def point(x, y):
        return pya.QPointF(MARGIN + (x / dbu - area[0]) * scale, top + (area[3] - y / dbu) * scale)

    def rect(box, grow=0.0):
        x0 = MARGIN + (box[0] - area[0]) * scale - grow
        y0 = top + (area[3] - box[3]) * scale - grow
        return pya.QRectF(x0, y0, max(1.0, (box[2] - box[0]) * scale) + 2 * grow, max(1.0, (box[3] - box[1]) * scale) + 2 * grow)

    painter.setPen(INK)
    painter.drawText(pya.QPointF(MARGIN, top - 8), title)
    painter.setClipRect(pya.QRectF(MARGIN, top, WIDTH - 2 * MARGIN, height))
    for name, (master, x, y, orient) in after_cells.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in masters:
            continue
        box = box_of(name)
        if box[2] < area[0] or box[0] > area[2] or box[3] < area[1] or box[1] > area[3]:
            continue
        painter.fillRect(rect(box), pya.QColor(225, 225, 225))
    if area is whole:
        painter.setPen(pya.QPen(pya.QBrush(GATE_COLOUR), 3))
        painter.setBrush(pya.QBrush())
        painter.drawRect(rect(zoom))
    else:
        for wiring, pen_of in ((before_wiring, lambda layer: pya.QPen(pya.QBrush(OLD), 5)),
                               (after_wiring, lambda layer: pya.QPen(pya.QBrush(LAYERS.get(layer, INK)), 2))):
            for net in wiring.values():
                for item in net:
                    painter.setPen(pen_of(item[1]))
                    if item[0] == "wire":
                        painter.drawLine(point(item[2], item[3]), point(item[4], item[5]))
                    else:
                        painter.drawRect(pya.QRectF(point(item[2], item[3]) - pya.QPointF(3, 3), pya.QSizeF(6, 6)))
        for name in gates:
            painter.setPen(pya.QPen(pya.QBrush(GATE_COLOUR), 2))
            painter.setBrush(pya.QBrush())
            painter.drawRect(rect(box_of(name), 2.0))
        for name in targets:
            painter.setPen(pya.QPen(pya.QBrush(TARGET_COLOUR), 2))
            painter.drawRect(rect(box_of(name), 2.0))
    painter.setClipping(False)
    painter.setPen(INK)
    painter.setBrush(pya.QBrush())
    painter.drawRect(pya.QRectF(MARGIN, top, WIDTH - 2 * MARGIN, height))

# LEGEND
x = MARGIN
y = image.height() - 30
for label, colour in [("spare gates", GATE_COLOUR), ("reply_data_q[24]", TARGET_COLOUR), ("1.1 wiring", OLD)] + \
        [(layer, colour) for layer, colour in LAYERS.items() if layer in {item[1] for net in after_wiring.values() for item in net}]:
    painter.fillRect(pya.QRectF(x, y - 6, 12, 12), colour)
    painter.setPen(INK)
    painter.drawText(pya.QPointF(x + 18, y + 5), label)
    x += 36 + pya.QFontMetrics(face).horizontalAdvance(label)
painter.drawText(pya.QPointF(MARGIN, image.height() - 8),
                 f"Drawn from {os.environ['AFTER_DEF']} against {os.environ['BEFORE_DEF']}, north up.")
painter.end()
image.save(os.environ["PICTURE_PNG"])
