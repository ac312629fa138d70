#!/usr/bin/env python3
"""Writes one copy of the sources for each listed mutant, with its text
replaced: SOURCE_DIR MUTANTS_FILE OUT_DIR."""
import shutil
import sys
from pathlib import Path

source, listing, out = (Path(arg) for arg in sys.argv[1:4])
names = []
for line in listing.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 4:
        raise SystemExit(f"FAIL: unparsed mutant line: {line}")
    name, path, old, new = (field.replace("\\n", "\n") for field in fields)
    copy = out / name
    shutil.rmtree(copy, ignore_errors=True)
    for part in ("rtl", "tb", "model"):
        shutil.copytree(source / part, copy / part)
    text = (copy / path).read_text()
    if text.count(old) != 1:
        raise SystemExit(f"FAIL: mutant {name} finds its text {text.count(old)} times in {path}")
    (copy / path).write_text(text.replace(old, new))
    names.append(name)
(out / "names.txt").write_text("\n".join(names) + "\n")
print(f"Mutants: {len(names)} copies written")
