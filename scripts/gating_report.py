#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$sdff", "$sdffe", "$sdffce")
OTHER_STATE = re.compile(r"\$(ff|dlatch|adlatch|dlatchsr|sr|_(ALDFFE?|DFFE?|DFFSRE?|SDFFC?E?|DLATCH|DLATCHSR|SR|FF)_\w*)$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")

# Modules whose registers count toward the unit that instantiates them
WRAPPERS = {"sync_2ff", "reset_sync", "crossing_reset", "clock_gate", "clock_inv",
            "sram_2p_256x32", "sram_1p_64x64"}


class Failure(Exception):
    pass


# NAME LISTS
# A pattern is a glob on register names in which only * and ? are wild, so
# that bit and word indices are written as they appear.
def pattern_regex(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def read_reasons(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            raise Failure(f"{path}:{number} is not PATTERN<tab>REASON: {line[:100]}")
        entries.append((fields[0].strip(), pattern_regex(fields[0].strip()), fields[1].strip()))
    return entries


def bit_ranges(indices):
    indices = sorted(set(indices), reverse=True)
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous - 1:
            previous = index
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if index is not None:
            start = previous = index
    return ",".join(parts)


def compact(names):
    vectors = defaultdict(list)
    scalars = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            vectors[match.group(1)].append(int(match.group(2)))
        else:
            scalars.append(name)
    return sorted(scalars + [f"{base}[{bit_ranges(bits)}]" for base, bits in vectors.items()])


# RTL HIERARCHY
# Instances by module, read from the sources so that the flat names of the
# elaborated design can be split into units.
def read_instances(files):
    instances = defaultdict(dict)
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.", re.M)
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            for child, name in instance.findall(body):
                instances[module][name] = child
    return instances


def unit_of(register, top, instances):
    module = top
    parts = []
    for scope in register.split(".")[:-1]:
        child = instances.get(module, {}).get(scope)
        if child is None:
            continue
        module = child
        if child not in WRAPPERS:
            parts.append(scope[2:] if scope.startswith("u_") else scope)
    return "/".join(parts) or "top"


# ELABORATION
def elaborate(design, root, work, libraries, timeout):
    os.makedirs(work, exist_ok=True)
    top = design["top"]
    files = [os.path.join(root, path) for path in design["files"]]
    includes = " ".join(f"-I {os.path.join(root, path)}" for path in design.get("inc", []))
    flops_json = os.path.join(work, "flops.json")
    netlist_json = os.path.join(work, "design.json")
    for stale in (flops_json, netlist_json):
        if os.path.exists(stale):
            os.remove(stale)
    flop_selection = " ".join(f"t:{kind}" for kind in FLOP_TYPES)
    # Arrays stay memory cells and are read word by word below, because
    # memory_map refuses an array whose words load on clocks of their own and
    # splits the others into enables of one bit. opt_mem is left out, as it
    # drops constant lanes and with them the bit index of the rest.
    script = [f"read_liberty -lib {path}" for path in libraries] + [
        f"read_slang --top {top} {includes} {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "chformal -remove",
        "opt_clean",
        "opt_mem_priority",
        "opt_mem_feedback",
        "memory_bmux2rom",
        "opt_clean",
        "memory_share -nowiden",
        "opt_clean",
        "memory_collect",
        "memory_map -rom-only",
        "opt_clean",
        f"select -set flops {flop_selection}",
        "select @flops %co:+[Q] w:* %i @flops %u",
        f"write_json -selected {flops_json}",
        "select -clear",
        "opt_dff -nosdff",
        "opt_clean",
        f"write_json {netlist_json}",
    ]
    script_path = os.path.join(work, "gating.ys")
    with open(script_path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    log_path = os.path.join(work, "yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"elaboration ran past {timeout} s, see {log_path}")
    except OSError as error:
        raise Failure(f"yosys did not start: {error.strerror}")
    if result.returncode != 0:
        message = [line for line in result.stderr.splitlines() if line.strip()][-3:]
        raise Failure(f"elaboration failed, see {log_path}: {' '.join(message)[:300]}")
    try:
        flops = json.load(open(flops_json))["modules"][top]
        netlist = json.load(open(netlist_json))["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"elaboration output not read: {error}")
    return netlist, register_labels(flops)


# REGISTER NAMES
# The elaborator names each register's driver after the declared signal, and
# the enable extraction later splits these cells up. Names are therefore
# taken before that step and carried over by wire and bit position, written
# as synthesis writes them (an array element as name[element][bit]).
def register_labels(flops):
    wires = flops["netnames"]
    labels = {}
    for cell_name, cell in flops["cells"].items():
        if not cell_name.startswith("$driver$"):
            continue
        declared = cell_name[len("$driver$"):]
        match = re.fullmatch(r"(.*?)((?:\[\d+\])*)(\[\d+:\d+\])?", declared)
        wire, element = match.group(1), match.group(2)
        if wire not in wires:
            wire, element = declared, ""
        if wire not in wires:
            continue
        data = wires[wire]
        width = len(data["bits"])
        positions = {bit: position for position, bit in enumerate(data["bits"])}
        for place, bit in enumerate(cell["connections"]["Q"]):
            if bit not in positions:
                continue
            position = positions[bit]
            if element:
                label = f"{wire}{element}" + (f"[{place}]" if len(cell["connections"]["Q"]) > 1 else "")
            elif width == 1 and "offset" not in data:
                label = wire
            else:
                index = data.get("offset", 0) + (width - 1 - position if data.get("upto") else position)
                label = f"{wire}[{index}]"
            labels[(wire, position)] = label
    return labels


# REGISTER BITS OF THE RTL
def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def flag(value, index):
    if isinstance(value, str):
        return index < len(value) and value[-1 - index] == "1"
    return bool((int(value) >> index) & 1)


def rtl_registers(netlist, labels, top, instances, clocks):
    names = defaultdict(list)
    public = defaultdict(list)
    for wire, data in netlist["netnames"].items():
        if data.get("hide_name"):
            continue
        width = len(data["bits"])
        for position, bit in enumerate(data["bits"]):
            if not isinstance(bit, int):
                continue
            if (wire, position) in labels:
                names[bit].append(labels[(wire, position)])
            index = data.get("offset", 0) + (width - 1 - position if data.get("upto") else position)
            public[bit].append(wire if width == 1 and "offset" not in data else f"{wire}[{index}]")

    ports = {}
    for port, data in netlist["ports"].items():
        if data["direction"] == "input":
            for bit in data["bits"]:
                ports[bit] = port
    drivers = {}
    for name, cell in netlist["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, cell, pin)

    # The elaborator gives a write port one enable net per data bit, each a
    # multiplexer of constants on the same condition, so these are followed
    # back to the condition before words are grouped.
    def enable_source(bit):
        polarity = 1
        for _ in range(16):
            if not isinstance(bit, int) or bit not in drivers:
                break
            _, cell, pin = drivers[bit]
            connections = cell["connections"]
            position = connections[pin].index(bit)
            if cell["type"] in ("$buf", "$pos", "$not"):
                bit = connections["A"][position]
                polarity ^= cell["type"] == "$not"
            elif cell["type"] == "$mux" and {connections["A"][position], connections["B"][position]} == {"0", "1"}:
                polarity ^= connections["A"][position] == "1"
                bit = connections["S"][0]
            else:
                break
        return bit, polarity

    def trace(bit):
        gated = False
        for _ in range(64):
            if bit in ports:
                return ports[bit], gated
            if bit not in drivers:
                return None, gated
            _, cell, pin = drivers[bit]
            kind = cell["type"]
            if GATE_CELL.match(kind) and pin == "GCLK":
                gated = True
                bit = cell["connections"]["CLK"][0]
            elif (BUFFER_CELL.match(kind) or INVERTER_CELL.match(kind)) and "A" in cell["connections"]:
                bit = cell["connections"]["A"][0]
            elif kind in ("$not", "$buf", "$pos"):
                bit = cell["connections"]["A"][0]
            else:
                return None, gated
        return None, gated

    registers = []
    untraced = []
    problems = []
    aliases = 0
    clock_cache = {}
    for name, cell in netlist["cells"].items():
        if OTHER_STATE.match(cell["type"]):
            problems.append(f"register cell {name} of type {cell['type']} is not read")
        if cell["type"] not in FLOP_TYPES:
            continue
        clock_bit = cell["connections"]["CLK"][0]
        if clock_bit not in clock_cache:
            clock_cache[clock_bit] = trace(clock_bit)
        domain, gated = clock_cache[clock_bit]
        enable = None
        if "EN" in cell["connections"]:
            polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
            enable = (cell["connections"]["EN"][0], polarity)
        for bit in cell["connections"]["Q"]:
            labels = sorted(names.get(bit, []))
            if not labels:
                labels = sorted(public.get(bit, []), key=lambda label: (-label.count("."), label)) or [f"{name}.Q"]
                aliases += 1
            register = labels[0]
            if domain is None or domain not in clocks:
                untraced.append((register, domain))
            registers.append({
                "name": register,
                "domain": domain,
                "gated": gated,
                "enable": enable,
                "unit": unit_of(register, top, instances),
                "array": False,
            })

    # ARRAYS
    # Each word of a memory cell is a register of the memory's width. A bit
    # takes its clock and enable from the write ports that reach it: a port
    # with a constant address writes one word, and a variable address writes
    # every word, qualified by the decode of that word.
    clashes = defaultdict(list)
    unwritten = []
    arrays = 0
    for name, cell in netlist["cells"].items():
        kind = cell["type"]
        if kind.startswith("$mem") and kind != "$mem_v2":
            problems.append(f"memory cell {name} of type {kind} is not read")
            continue
        if kind != "$mem_v2":
            continue
        arrays += 1
        parameters = cell["parameters"]
        connections = cell["connections"]
        memory = parameters["MEMID"].lstrip("\\")
        width = number(parameters["WIDTH"])
        address_width = number(parameters["ABITS"])
        first = number(parameters["OFFSET"])
        size = number(parameters["SIZE"])
        writes = []
        for port in range(number(parameters["WR_PORTS"])):
            address = connections["WR_ADDR"][port * address_width:(port + 1) * address_width]
            clocked = flag(parameters["WR_CLK_ENABLE"], port)
            wide = flag(parameters["WR_WIDE_CONTINUATION"], port)
            if not clocked or wide or any(bit in ("x", "z") for bit in address):
                problems.append(f"write port {port} of {memory} is not read "
                                f"({'a wide port' if wide else 'no clock' if not clocked else 'undefined address'})")
                writes = None
                break
            clock = (connections["WR_CLK"][port], flag(parameters["WR_CLK_POLARITY"], port))
            writes.append({
                "address": address,
                "variable": any(isinstance(bit, int) for bit in address),
                "clock": clock,
                "enable": connections["WR_EN"][port * width:(port + 1) * width],
            })
        if writes is None:
            continue

        for word in range(first, first + size):
            reaching = [port for port in writes
                        if all(isinstance(bit, int) or int(bit) == (word >> place) & 1
                               for place, bit in enumerate(port["address"]))]
            bits = []
            for position in range(width):
                writers = [port for port in reaching if port["enable"][position] != "0"]
                register = f"{memory}[{word}][{position}]" if width > 1 else f"{memory}[{word}]"
                if not writers:
                    unwritten.append(register)
                    continue
                if any(port["enable"][position] in ("x", "z") for port in writers):
                    problems.append(f"write enable of {register} is undefined")
                    continue
                bit_clocks = {port["clock"] for port in writers}
                if len(bit_clocks) > 1:
                    clashes[(memory, word)].append(register)
                    continue
                bits.append((register, position, writers))
            for register, position, writers in bits:
                clock_bit = writers[0]["clock"][0]
                if not isinstance(clock_bit, int):
                    problems.append(f"{register} is written on a constant clock")
                    continue
                if clock_bit not in clock_cache:
                    clock_cache[clock_bit] = trace(clock_bit)
                domain, gated = clock_cache[clock_bit]
                loads = set()
                for port in writers:
                    enable = port["enable"][position]
                    source = None if enable == "1" else enable_source(enable)
                    if port["variable"]:
                        loads.add((("word", source, tuple(map(str, port["address"])), word), 1))
                    else:
                        loads.add(source)
                if None in loads:
                    enable = None
                elif len(loads) == 1:
                    enable = loads.pop()
                else:
                    enable = (tuple(sorted(loads, key=str)), 1)
                if domain is None or domain not in clocks:
                    untraced.append((register, domain))
                registers.append({
                    "name": register,
                    "domain": domain,
                    "gated": gated,
                    "enable": enable,
                    "unit": unit_of(register, top, instances),
                    "array": True,
                })
    for (memory, word), names in clashes.items():
        problems.append(f"{len(names)} bits of word {word} of {memory} are written on more than one clock: "
                        f"{' '.join(compact(names))}")
    return registers, untraced, aliases, public, problems, unwritten, arrays


def enable_name(enable, public):
    bit, polarity = enable
    if isinstance(bit, tuple) and bit and bit[0] == "word":
        _, source, _, word = bit
        return (f"{enable_name(source, public)} and the address of word {word}" if source
                else f"the address of word {word}")
    if isinstance(bit, tuple):
        return "several write ports"
    labels = sorted(public.get(bit, []), key=lambda label: (label.count("."), len(label), label))
    if not labels:
        return "derived" if polarity else "derived, active low"
    return labels[0] if polarity else f"!{labels[0]}"


# NETLIST SHARE
def netlist_share(path, clocks):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, a flat netlist has one")

    def plain(net):
        net = net.strip()
        return net[1:].strip() if net.startswith("\\") else net

    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", text, re.M):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration)
        for port in (width.group(3) if width else declaration).split(","):
            port = plain(port)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                inputs.update(f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(port)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
        if "{" in left or "{" in right:
            raise Failure(f"{path}: assignment of a concatenation is not read: assign {left} = {right}")
        aliases[plain(left)] = plain(right)

    drivers = {}
    flops = {}
    cells = re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", text, re.S | re.M)
    for master, name, body in cells:
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body)}
        if GATE_CELL.match(master):
            drivers[pins.get("GCLK")] = ("gate", pins.get("CLK"))
        elif BUFFER_CELL.match(master):
            drivers[pins.get("X")] = ("buffer", pins.get("A"))
        elif INVERTER_CELL.match(master):
            drivers[pins.get("Y")] = ("buffer", pins.get("A"))
        elif "CLK" in pins:
            flops[plain(name)] = pins["CLK"]
    if not flops:
        raise Failure(f"{path}: no flops read")

    share = {clock: [0, 0] for clock in clocks}
    untraced = []
    for name, net in flops.items():
        gated = False
        for _ in range(256):
            if net in inputs:
                break
            if net in aliases:
                net = aliases[net]
            elif net in drivers:
                kind, net = drivers[net]
                gated |= kind == "gate"
            else:
                break
        if net not in inputs or net not in share:
            untraced.append((name, net))
            continue
        share[net][0] += 1
        share[net][1] += gated
    return len(flops), share, untraced


def percent(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that the source paths of the design start from")
    parser.add_argument("--exceptions", default="flow/gating_exceptions.txt")
    parser.add_argument("--min-bits", type=int, default=4)
    parser.add_argument("--work", default="build/checks/gating/rtl")
    parser.add_argument("--liberty", action="append", help="Liberty file read for its cell interfaces")
    parser.add_argument("--netlist", help="flat netlist of kit cells, whose flops are counted per clock")
    parser.add_argument("--timeout", type=int, default=100)
    options = parser.parse_args()

    failures = []
    try:
        design = json.load(open(options.design))
        clocks = [clock["port"] for clock in design["clocks"]]
        top = design["top"]
        pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        libraries = options.liberty or (
            [os.path.join(pdk, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
            + [os.path.join(pdk, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib") for macro in design.get("macros", [])])
        exceptions = read_reasons(options.exceptions)
        instances = read_instances([os.path.join(options.root, path) for path in design["files"]])
        netlist, labels = elaborate(design, options.root, options.work, libraries, options.timeout)
        registers, untraced, aliases, public, problems, unwritten, arrays = rtl_registers(
            netlist, labels, top, instances, clocks)
        if not registers:
            raise Failure("no registers in the elaborated design")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    # ENABLE GROUPS
    # Registers under an exception are left out of a group's size: what
    # remains is what a gate would serve.
    covered = {}
    for register in registers:
        covered[register["name"]] = next((pattern for pattern, regex, _ in exceptions if regex.match(register["name"])), None)
    groups = defaultdict(list)
    for register in registers:
        if register["enable"] is not None and not register["gated"] and register["domain"] is not None:
            groups[(register["domain"], register["enable"])].append(register)
    group_units = {}
    open_groups = []
    excepted = 0
    for key, members in groups.items():
        group_units[key] = Counter(member["unit"] for member in members).most_common(1)[0][0]
        if len(members) < options.min_bits:
            continue
        open_members = [member["name"] for member in members if covered[member["name"]] is None]
        if len(open_members) < options.min_bits:
            excepted += 1
        else:
            open_groups.append((key, members, open_members))

    # PER UNIT AND DOMAIN
    small = f"<{options.min_bits}"
    classes = [small, f"{options.min_bits}-15", "16-63", "64+"]

    def size_class(size):
        if size < options.min_bits:
            return small
        return classes[1] if size < 16 else "16-63" if size < 64 else "64+"

    rows = defaultdict(lambda: {"registers": 0, "enable": 0, "gated": 0, "groups": Counter(), "open": 0})
    for register in registers:
        row = rows[(register["unit"], register["domain"] or "none")]
        row["registers"] += 1
        row["enable"] += register["enable"] is not None
        row["gated"] += register["gated"]
    for key, members in groups.items():
        rows[(group_units[key], key[0])]["groups"][size_class(len(members))] += 1
    for key, _, _ in open_groups:
        rows[(group_units[key], key[0])]["open"] += 1
    total = {"registers": 0, "enable": 0, "gated": 0, "groups": Counter(), "open": 0}
    for row in rows.values():
        for field in total:
            total[field] += row[field]

    def table_line(unit, domain, row):
        return (f"{unit:24} {domain:10} {row['registers']:9} {row['enable']:7} {row['gated']:7}   "
                + " ".join(f"{row['groups'][label]:7}" for label in classes) + f" {row['open']:8}")

    domain_order = {clock: position for position, clock in enumerate(clocks)}
    print(f"Clock gating of {top}, RTL: {len(registers)} register bits")
    print()
    print(f"{'unit':24} {'domain':10} {'registers':>9} {'enable':>7} {'gated':>7}   {'ungated enable groups by size':31} {'to gate':>8}")
    print(f"{'':24} {'':10} {'':>9} {'':>7} {'':>7}   " + " ".join(f"{label:>7}" for label in classes))
    for (unit, domain), row in sorted(rows.items(), key=lambda item: (item[0][0], domain_order.get(item[0][1], 99))):
        print(table_line(unit, domain, row))
    print(table_line("all", "", total))
    print()

    print("Registers behind a gate by clock domain")
    totals = {clock: [0, 0] for clock in clocks}
    for register in registers:
        if register["domain"] in totals:
            totals[register["domain"]][0] += 1
            totals[register["domain"]][1] += register["gated"]
    for clock in clocks:
        count, gated = totals[clock]
        print(f"  {clock:10} {gated:6} of {count:6} {percent(gated, count)}")
    print(f"  {'all':10} {total['gated']:6} of {total['registers']:6} {percent(total['gated'], total['registers'])}")
    print()
    large = excepted + len(open_groups)
    print(f"Ungated enable groups of {options.min_bits} bits or more: {large}, "
          f"{excepted} of them under {options.exceptions}, {len(open_groups)} to be gated")

    # FINDINGS
    for problem in problems:
        failures.append(f"FAIL: {problem}")
    ends = defaultdict(list)
    for register, root in untraced:
        ends[root].append(register)
    for root, names in ends.items():
        failures.append(f"FAIL: clock of {len(names)} register bits not traced to a clock port, "
                        f"such as {names[0]}" + (f" (ends at input {root})" if root else ""))
    for key, members, open_members in sorted(open_groups, key=lambda item: (group_units[item[0]], domain_order.get(item[0][0], 99), -len(item[2]))):
        units = sorted({member["unit"] for member in members})
        shared = len(members) - len(open_members)
        failures.append(f"FAIL: ungated enable group of {len(open_members)} bits in {'+'.join(units)} ({key[0]}), "
                        f"enable {enable_name(key[1], public)}" + (f", beside {shared} bits under an exception" if shared else "")
                        + f": {' '.join(compact(open_members))}")
    used_patterns = set(covered.values())
    for pattern, _, _ in exceptions:
        if pattern not in used_patterns:
            failures.append(f"FAIL: exception {pattern} in {options.exceptions} matches no register")
    if aliases:
        print(f"Note: {aliases} register bits are named by a net on their output, not by their declaration")
    array_bits = sum(1 for register in registers if register["array"])
    print(f"Note: {arrays} arrays are read as memories, with {array_bits} register bits in their words")
    if unwritten:
        print(f"Note: {len(unwritten)} bits of these arrays are never written and are not registers: "
              f"{' '.join(compact(unwritten))}")

    # NETLIST
    if options.netlist:
        print()
        try:
            flops, share, missed = netlist_share(options.netlist, clocks)
        except Failure as error:
            failures.append(f"FAIL: {error}")
        else:
            print(f"Flops behind a gate in {options.netlist} ({flops} flops)")
            for clock in clocks:
                count, gated = share[clock]
                print(f"  {clock:10} {gated:6} of {count:6} {percent(gated, count)}")
            all_flops = sum(count for count, _ in share.values())
            all_gated = sum(gated for _, gated in share.values())
            print(f"  {'all':10} {all_gated:6} of {all_flops:6} {percent(all_gated, all_flops)}")
            for name, net in missed:
                failures.append(f"FAIL: clock of flop {name} not traced to a clock port (ends at {net})")

    print()
    for line in failures:
        print(line)
    if failures:
        print(f"FAIL: clock gating check, {len(failures)} findings")
        return 1
    print(f"PASS: clock gating check, every enable group of {options.min_bits} bits or more is gated or under an exception")
    return 0


if __name__ == "__main__":
    sys.exit(main())
