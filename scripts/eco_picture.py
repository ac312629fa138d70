import os
import re

import pya

# SETTINGS
WIDTH = 1200
MARGIN = 16
INK = pya.QColor(30, 30, 30)
KINDS = [
    ("next-state logic", re.compile(r"ofs_cone_"), pya.QColor(214, 39, 40)),
    ("spare groups", re.compile(r"ofs_spare_"), pya.QColor(31, 119, 180)),
    ("repair buffers", re.compile(r""), pya.QColor(255, 127, 14)),
]
TARGETS = re.compile(r"u_port[01]\.u_port_regs\.i[se]_q\\\[24\\\]\$_DFFE?_PP0P?_$")
TARGET_COLOUR = pya.QColor(44, 160, 44)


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
            elif name and words[:1] == ["CLASS"]:
                masters.setdefault(name + ":class", words[1])


# DEF
def read_components(path):
    found = {}
    die = None
    dbu = None
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.search(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    found[name] = (master, int(x), int(y), orient)
    if not found or die is None or dbu is None:
        raise SystemExit(f"FAIL: no components, die or units read from {path}")
    return found, die, dbu


before, _, _ = read_components(os.environ["BEFORE_DEF"])
after, die, dbu = read_components(os.environ["AFTER_DEF"])
added = {name: value for name, value in after.items()
         if name not in before and not value[0].startswith(("sg13g2_fill", "sg13g2_decap"))}
kind_of = {}
for name in added:
    for kind, pattern, _ in KINDS:
        if pattern.match(name):
            kind_of[name] = kind
            break
counts = {kind: sum(1 for value in kind_of.values() if value == kind) for kind, _, _ in KINDS}
targets = [name for name in after if TARGETS.match(name)]
print("Picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f", {len(targets)} registers")


def box_of(name):
    master, x, y, orient = after[name]
    width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


# PANELS
# The whole die, then the area of the next-state logic and its registers.
cone = [box_of(name) for name in added if kind_of[name] == "next-state logic"] + [box_of(name) for name in targets]
zoom = (min(box[0] for box in cone) - 30, min(box[1] for box in cone) - 30,
        max(box[2] for box in cone) + 30, max(box[3] for box in cone) + 30)
whole = (die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)
panels = []
top = MARGIN + 24
for title, area in (("Release 1.1 ECO: new cells over the die", whole),
                    ("Next-state logic and its registers", zoom)):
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
    def rect(box, grow=0.0):
        x0 = MARGIN + (box[0] - area[0]) * scale - grow
        y0 = top + (area[3] - box[3]) * scale - grow
        return pya.QRectF(x0, y0, max(1.0, (box[2] - box[0]) * scale) + 2 * grow, max(1.0, (box[3] - box[1]) * scale) + 2 * grow)

    painter.setPen(INK)
    painter.drawText(pya.QPointF(MARGIN, top - 8), title)
    painter.setClipRect(pya.QRectF(MARGIN, top, WIDTH - 2 * MARGIN, height))
    for name, (master, x, y, orient) in after.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or name in added:
            continue
        box = box_of(name)
        if box[2] < area[0] or box[0] > area[2] or box[3] < area[1] or box[1] > area[3]:
            continue
        if masters.get(master + ":class") == "BLOCK":
            painter.setPen(INK)
            painter.setBrush(pya.QBrush(pya.QColor(235, 235, 235)))
            painter.drawRect(rect(box))
        else:
            painter.fillRect(rect(box), pya.QColor(205, 205, 205))
    marker = 3.0 if area is whole else 2.0
    for name in targets:
        painter.fillRect(rect(box_of(name), marker), TARGET_COLOUR)
    for kind, _, colour in KINDS:
        for name, value in kind_of.items():
            if value == kind:
                painter.fillRect(rect(box_of(name), marker), colour)
    painter.setClipping(False)
    painter.setPen(INK)
    painter.setBrush(pya.QBrush())
    painter.drawRect(pya.QRectF(MARGIN, top, WIDTH - 2 * MARGIN, height))

# LEGEND
x = MARGIN
y = image.height() - 30
for label, colour in [(f"{kind} ({counts[kind]})", colour) for kind, _, colour in KINDS] + \
        [(f"is_q[24] and ie_q[24] of both ports ({len(targets)})", TARGET_COLOUR)]:
    painter.fillRect(pya.QRectF(x, y - 6, 12, 12), colour)
    painter.setPen(INK)
    painter.drawText(pya.QPointF(x + 18, y + 5), label)
    x += 36 + pya.QFontMetrics(face).horizontalAdvance(label)
painter.drawText(pya.QPointF(MARGIN, image.height() - 8),
                 f"Drawn from {os.environ['AFTER_DEF']} against {os.environ['BEFORE_DEF']}, north up.")
painter.end()
image.save(os.environ["PICTURE_PNG"])
