# Deliberate fault: the wire from the output buffer of p1_tx_data[13] to its
# pin is scaled until its capacitance is that of 500 um of signal wire
# (0.173 fF/um, the platform's estimate), with its resistance scaled alike,
# as if the buffer stood 500 um from the pin. A bar derived from the same
# layout falls with the margin.
import sys

PORT_LINE = "*P p1_tx_data[13] O"
TARGET_PF = 500 * 0.173e-3


def scaled(line, scale):
    fields = line.split()
    fields[-1] = "%g" % (float(fields[-1]) * scale)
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
            total = float(lines[start].split()[-1])
            if total <= 0.0 or total >= TARGET_PF:
                sys.exit("p1_tx_data[13] has %g pF in %s, not below the planted %g pF" % (total, path, TARGET_PF))
            scale = TARGET_PF / total
            section = ""
            for inner in range(start, len(lines)):
                text = lines[inner]
                if text == "*END":
                    break
                if text in ("*CAP", "*RES", "*CONN"):
                    section = text
                elif inner == start or (section in ("*CAP", "*RES") and text.strip()):
                    lines[inner] = scaled(text, scale)
            planted = True
            break
    if not planted:
        sys.exit("no net of p1_tx_data[13] in " + path)
    with open(path, "w") as spef:
        spef.write("\n".join(lines))
    print("Planted: the wire of p1_tx_data[13] scaled by %.1f to %.4f pF in %s" % (scale, TARGET_PF, path))
