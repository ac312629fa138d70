# Deliberate fault: the wire from the output buffer of p1_tx_data[13] to its
# pin gets eight times its extracted resistance and capacitance, as if the
# buffer stood about 300 um from the pin. The setup margin falls by about
# 0.3 ns, and a bar derived from the same layout falls with it.
import sys

PORT_LINE = "*P p1_tx_data[13] O"
SCALE = 8.0


def scaled(line):
    fields = line.split()
    fields[-1] = "%g" % (float(fields[-1]) * SCALE)
    return " ".join(fields)


for path in sys.argv[1:]:
    with open(path) as spef:
        lines = spef.read().split("\n")
    start = None
    planted = False
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif line == PORT_LINE and start is not None:
            section = ""
            for inner in range(start, len(lines)):
                text = lines[inner]
                if text == "*END":
                    break
                if text in ("*CAP", "*RES", "*CONN"):
                    section = text
                elif inner == start or (section in ("*CAP", "*RES") and text.strip()):
                    lines[inner] = scaled(text)
            planted = True
            break
    if not planted:
        sys.exit("no net of p1_tx_data[13] in " + path)
    with open(path, "w") as spef:
        spef.write("\n".join(lines))
    print("Planted: the wire of p1_tx_data[13] scaled by %g in %s" % (SCALE, path))
