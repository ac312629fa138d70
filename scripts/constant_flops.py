#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

# Registers whose state is constant after reset, one a line: "tied" when a
# tie-low cell drives D, "held" when the logic in front of D gives 0
# whenever those registers are 0, and "tied high" when D is tied high.
parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized netlist")
parser.add_argument("liberty", help="Liberty file of the standard cells")
parser.add_argument("--reasons", help="list of PATTERN<tab>REASON lines that every constant register must match")
options = parser.parse_args()
netlist_path, liberty_path = options.netlist, options.liberty


# REASONS
# Only * and ? are wild in a pattern, so that bit indices are written as
# they appear in the netlist.
def read_reasons(path):
    entries = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            sys.exit(f"FAIL: {path}:{number} is not PATTERN<tab>REASON: {line[:100]}")
        regex = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in fields[0].strip())
        entries.append((fields[0].strip(), re.compile(regex + r"\Z")))
    return entries


try:
    reasons = read_reasons(options.reasons) if options.reasons else None
except OSError as error:
    sys.exit(f"FAIL: cannot read {options.reasons}: {error.strerror}")

# LIBERTY FUNCTIONS
functions = {}
liberty = open(liberty_path).read()
for cell in re.finditer(r'cell \("?(\w+)"?\)(.*?)(?=\n\s*cell \(|\Z)', liberty, re.S):
    for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{(.*?)(?=\n\s*pin \(|\Z)', cell.group(2), re.S):
        direction = re.search(r'direction : "?(\w+)"?', pin.group(2))
        function = re.search(r'function : "([^"]+)"', pin.group(2))
        if direction and direction.group(1) == "output" and function:
            text = function.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ").strip()
            functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(text, cell.group(1), "eval")

# NETLIST
driver = {}
flops = {}
unknown_cells = set()
text = open(netlist_path).read()
for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    name = name.lstrip("\\")
    if master.startswith("sg13g2_tielo"):
        driver[pins["L_LO"]] = ("constant", 0)
    elif master.startswith("sg13g2_tiehi"):
        driver[pins["L_HI"]] = ("constant", 1)
    elif "D" in pins and "CLK" in pins:
        flops[name] = pins
        driver[pins["Q"]] = ("register", name)
    elif master in functions:
        inputs = {pin: net for pin, net in pins.items() if pin not in functions[master]}
        for output, code in functions[master].items():
            if output in pins:
                driver[pins[output]] = ("gate", (code, inputs))
    else:
        unknown_cells.add(master)
if not flops:
    sys.exit(f"FAIL: no registers read from {netlist_path}")


# Values are 0, 1 or None (unknown). Registers in the assumed set read 0.
def value(net, assumed, known):
    if net not in known:
        kind, data = driver.get(net, ("input", None))
        if re.fullmatch(r"1'[bh][01]", net):
            known[net] = int(net[-1])
        elif kind == "constant":
            known[net] = data
        elif kind == "register":
            known[net] = 0 if data in assumed else None
        elif kind == "gate":
            code, inputs = data
            values = {pin: value(source, assumed, known) for pin, source in inputs.items()}
            open_pins = [pin for pin, level in values.items() if level is None]
            results = set()
            try:
                for levels in itertools.product((0, 1), repeat=len(open_pins)):
                    values.update(zip(open_pins, levels))
                    results.add(int(bool(eval(code, {}, values))))
            except NameError:
                results = {0, 1}
            known[net] = results.pop() if len(results) == 1 else None
        else:
            known[net] = None
    return known[net]


# FIXED POINT
# Start from every register that reset clears and drop each whose D may
# differ from 0 while the rest stay 0. What is left stays 0 after reset.
sys.setrecursionlimit(200000)
assumed = {name for name, pins in flops.items()
           if "RESET_B" in pins and driver.get(pins["RESET_B"]) != ("constant", 1)}
while True:
    known = {}
    kept = {name for name in assumed if value(flops[name]["D"], assumed, known) == 0}
    if kept == assumed:
        break
    assumed = kept

tied = sorted(name for name in assumed if driver.get(flops[name]["D"]) == ("constant", 0))
held = sorted(assumed - set(tied))
tied_high = sorted(name for name, pins in flops.items()
                   if driver.get(pins["D"]) == ("constant", 1) or re.fullmatch(r"1'[bh]1", pins["D"]))
constant = [("tied", name) for name in tied] + [("held", name) for name in held] + [("tied high", name) for name in tied_high]
for kind, name in constant:
    print(f"{kind} {name}")
print(f"{len(tied)} tied low, {len(held)} held at 0 and {len(tied_high)} tied high, of {len(flops)} registers; "
      f"cells without a Liberty function: {', '.join(sorted(unknown_cells)) or 'none'}")

# CHECK AGAINST THE REASONS
if reasons is not None:
    unlisted = []
    used = set()
    for kind, name in constant:
        pattern = next((pattern for pattern, regex in reasons if regex.match(name)), None)
        if pattern is None:
            unlisted.append(f"FAIL: {kind} {name} has no reason in {options.reasons}")
        used.add(pattern)
    stale = [f"FAIL: {pattern} in {options.reasons} matches no constant register"
             for pattern, _ in reasons if pattern not in used]
    for line in unlisted + stale:
        print(line)
    if unlisted or stale:
        print(f"FAIL: constant registers, {len(unlisted)} of {len(constant)} without a reason, "
              f"{len(stale)} of {len(reasons)} entries matching none")
        sys.exit(1)
    print(f"PASS: constant registers, all {len(constant)} have a reason in {options.reasons} ({len(reasons)} entries)")
