import re
import struct
import sys
import zlib

import numpy

# SETTINGS
# The die spans 900 pixels. Gcells over their adjusted capacity are drawn
# from yellow (just over) to dark red (twice the capacity or more), macros in
# grey and the core outline in black.
WIDTH = 900
MACRO_GREY = (175, 175, 175)
INK = (30, 30, 30)


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = re.findall(r"- \S+ (RM_\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text)
    return units, die, [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in macros]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    found = []
    with open(path) as report:
        comment = None
        for line in report:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                comment = (int(match.group(1)), int(match.group(2)))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and comment:
                found.append([float(value) for value in match.groups()] + [comment[1] / max(comment[0], 1)])
                comment = None
    if not found:
        sys.exit("no congested gcell in " + path)
    return found


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main():
    def_path, report_path, png_path = sys.argv[1:4]
    units, die, macros = read_def(def_path)
    sizes = macro_sizes(sys.argv[4:])
    scale = WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.full((height, WIDTH, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1):
        left = int(x0 * scale)
        right = max(left + 1, int(round(x1 * scale)))
        top = height - max(int(round(y1 * scale)), 1)
        bottom = height - int(y0 * scale)
        return slice(max(top, 0), max(bottom, top + 1)), slice(max(left, 0), min(right, WIDTH))

    # MACROS
    for name, x, y, orient in macros:
        width, tall = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        image[box(x, y, x + width, y + tall)] = MACRO_GREY

    # CONGESTION
    # The worst gcell of each pixel wins.
    ratio = numpy.zeros((height, WIDTH))
    gcells = read_congestion(report_path)
    for x0, y0, x1, y1, level in gcells:
        rows, columns = box(x0, y0, x1, y1)
        ratio[rows, columns] = numpy.maximum(ratio[rows, columns], level)
    over = ratio > 1.0
    shade = numpy.clip(ratio - 1.0, 0.0, 1.0)
    colour = numpy.stack([255 - 115 * shade, 220 * (1.0 - shade), 40 * (1.0 - shade)], axis=-1)
    image[over] = colour[over].astype(numpy.uint8)

    # OUTLINE
    image[0, :] = image[-1, :] = INK
    image[:, 0] = image[:, -1] = INK

    rows = b"".join(b"\x00" + row.tobytes() for row in image)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    with open(png_path, "wb") as picture:
        picture.write(png)
    print("Congestion picture: %d gcells over their adjusted capacity, the worst at %.2f times it" % (len(gcells), ratio.max()))


main()
