#!/usr/bin/env python3
import re
import sys
from collections import Counter

CLASSES = ("clock", "scan_en", "reset", "phy")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
              "FIXEDBUMP", "FREQUENCY", "XTALK"}


class Unparsed(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_list(path):
    held = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[1] not in CLASSES or not fields[0]:
                raise Unparsed(f"{path}:{number}: {line.strip()[:120]}")
            held[plain(fields[0])] = fields[1]
    if not held:
        raise Unparsed(f"no nets listed in {path}")
    return held


def plural(segments):
    count = sum(segments.values())
    return f"{count} segment" + ("" if count == 1 else "s")


def parse_net(tokens, where):
    pins = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        if ")" not in tokens[position:]:
            raise Unparsed(f"{where}: unclosed pin {' '.join(tokens[position:position + 4])}")
        end = tokens.index(")", position)
        pin = tokens[position + 1:end]
        if len(pin) != 2 and pin[2:] != ["+", "SYNTHESIZED"]:
            raise Unparsed(f"{where}: pin ( {' '.join(pin[:6])} )")
        pins.append(" ".join(pin))
        position = end + 1
    attributes = []
    segments = Counter()
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise Unparsed(f"{where}: {' '.join(tokens[position:position + 8])}")
        keyword = tokens[position + 1]
        end = position + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        body = tokens[position + 2:end]
        if keyword in WIRING:
            segment = []
            for token in body + ["NEW"]:
                if token == "NEW":
                    if not segment:
                        raise Unparsed(f"{where}: empty {keyword} segment")
                    segments[keyword + " " + " ".join(segment)] += 1
                    segment = []
                else:
                    segment.append(token)
        elif keyword in ATTRIBUTES:
            attributes.append(" ".join([keyword] + body))
        else:
            raise Unparsed(f"{where}: + {keyword}")
        position = end
    return Counter(pins), sorted(attributes), segments


# Vias and nondefault rules that the DEF defines, by name
def read_definitions(stream, path, section, first):
    definitions = {}
    entry = []
    for number, line in enumerate(stream, first + 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not entry and words[:2] == ["END", section]:
            return definitions, number
        if not entry and words[0] != "-":
            raise Unparsed(f"{path}:{number}: {line.strip()[:120]}")
        entry.extend(words)
        if entry[-1] == ";" and len(entry) > 2:
            definitions[entry[1]] = " ".join(entry[2:-1])
            entry = []
    raise Unparsed(f"{path} ends inside its {section} section")


def read_def(path, held):
    nets = {}
    definitions = {}
    declared = None
    entries = 0
    entry = None
    start = 0
    inside = False
    with open(path) as stream:
        number = 0
        for line in stream:
            number += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                if words[0] in ("VIAS", "NONDEFAULTRULES") and words[-1] == ";":
                    found, number = read_definitions(stream, path, words[0], number)
                    definitions.update(found)
                elif words[0] == "NETS":
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unparsed(f"{path}:{number}: {line.strip()[:120]}")
                    declared = int(words[1])
                    inside = True
                continue
            if entry is None:
                if words[:2] == ["END", "NETS"]:
                    inside = False
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise Unparsed(f"{path}:{number}: {line.strip()[:120]}")
                entry = []
                start = number
            entry.extend(words)
            if entry[-1] == ";":
                entries += 1
                name = plain(entry[1])
                if name in held:
                    if name in nets:
                        raise Unparsed(f"{path}:{start}: net {name} given twice")
                    nets[name] = parse_net(entry[:-1], f"{path}:{start}")
                entry = None
    if declared is None:
        raise Unparsed(f"no NETS section in {path}")
    if inside or entry is not None:
        raise Unparsed(f"{path} ends inside its NETS section")
    if entries != declared:
        raise Unparsed(f"{path} holds {entries} nets where its NETS section declares {declared}")
    return nets, definitions


def main():
    if len(sys.argv) != 4:
        print("usage: held_wiring.py NET_LIST BEFORE_DEF AFTER_DEF")
        return 1
    list_path, before_path, after_path = sys.argv[1:]
    try:
        held = read_list(list_path)
        before, before_definitions = read_def(before_path, held)
        after, after_definitions = read_def(after_path, held)
    except Unparsed as error:
        print(f"FAIL: unparsed {error}")
        print("Held wiring check failed")
        return 1
    except OSError as error:
        print(f"FAIL: {error}")
        print("Held wiring check failed")
        return 1

    listed = Counter(held.values())
    changed = Counter()
    for name in sorted(held):
        kind = held[name]
        reasons = []
        examples = []
        if name not in before or name not in after:
            reasons.append("missing from " + " and ".join(
                label for label, nets in (("before", before), ("after", after)) if name not in nets))
        else:
            pins_before, attributes_before, wires_before = before[name]
            pins_after, attributes_after, wires_after = after[name]
            if pins_before != pins_after:
                reasons.append("pins differ")
            if attributes_before != attributes_after:
                reasons.append("attributes differ")
            used = {word for text in list(wires_before) + list(wires_after) + attributes_before + attributes_after
                    for word in text.split()}
            redefined = sorted(word for word in used & (set(before_definitions) | set(after_definitions))
                               if before_definitions.get(word) != after_definitions.get(word))
            if redefined:
                reasons.append("definition of " + ", ".join(redefined) + " differs")
            if wires_before != wires_after:
                only_before = wires_before - wires_after
                only_after = wires_after - wires_before
                reasons.append(f"wiring differs ({plural(only_before)} only before, "
                               f"{plural(only_after)} only after)")
                examples += [f"  before: {segment}" for segment in sorted(only_before)[:2]]
                examples += [f"  after:  {segment}" for segment in sorted(only_after)[:2]]
        if reasons:
            changed[kind] += 1
            print(f"FAIL: {kind} net {name} " + ", ".join(reasons))
            for example in examples:
                print(example)

    def counts(counter):
        return ", ".join(f"{kind} {counter[kind]}" for kind in CLASSES)

    print(f"Held wiring: {len(held)} nets listed ({counts(listed)}), "
          f"{sum(changed.values())} differ ({counts(changed)})")
    if changed:
        print("Held wiring check failed")
        return 1
    print("Held wiring check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
