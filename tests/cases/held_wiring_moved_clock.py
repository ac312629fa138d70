# Deliberate fault: the first straight segment of one clock net, moved across
# by one routing track of its layer, in a copy of a routed DEF.
import re
import sys

source_path, net_name, copy_path = sys.argv[1:4]
segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) \( (-?\d+) (-?\d+)( -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)( -?\d+)? \)(\s*;?\s*)$")
steps = {}
moved = None
inside = False
with open(source_path) as source, open(copy_path, "w") as copy:
    for line in source:
        words = line.split()
        if words[:1] == ["TRACKS"]:
            steps[(words[1], words[-2])] = int(words[words.index("STEP") + 1])
        elif words[:1] == ["-"]:
            inside = len(words) > 1 and words[1] == net_name
        elif inside and moved is None:
            match = segment.match(line)
            if match:
                lead, layer, x, y, extension, x_end, y_end, end_extension, tail = match.groups()
                if y_end == "*" and x_end != "*" and ("Y", layer) in steps:
                    y = str(int(y) + steps[("Y", layer)])
                elif x_end == "*" and y_end != "*" and ("X", layer) in steps:
                    x = str(int(x) + steps[("X", layer)])
                else:
                    match = None
            if match:
                moved = f"{layer} ( {match.group(3)} {match.group(4)} ) to ( {x} {y} )"
                line = f"{lead}{layer} ( {x} {y}{extension or ''} ) ( {x_end} {y_end}{end_extension or ''} ){tail}"
        copy.write(line)
if moved is None:
    sys.exit(f"held_wiring_moved_clock: no straight segment of {net_name} in {source_path}")
print(f"Planted: {net_name} segment moved by one track, {moved}")
