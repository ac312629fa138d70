#!/usr/bin/env python3
# Writes the design description of the patched sources: every RTL, bench and
# model file is taken from the patched copy, and the bench gains its runs.
import json
import sys

source, copy, output = sys.argv[1:4]
extra_runs = sys.argv[4:]
design = json.load(open(source))
moved = lambda path: f"{copy}/{path}"
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["plusargs"] += [f"+test={run}" for run in extra_runs]
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
