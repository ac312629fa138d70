#!/usr/bin/env python3
"""Takes the wiring of the touched nets from the routed scratch DEF into the
edited DEF, whose other nets keep their text: EDITED ROUTED TOUCHED OUT."""
import re
import sys


def sections(lines):
    """Start and end line of each section, by name."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS") and len(words) >= 2:
            start = (words[0], number)
        elif start and words[0] == "END" and len(words) > 1 and words[1] == start[0]:
            found[start[0]] = (start[1], number)
            start = None
    return found


def entries(lines, span):
    """Each entry of a section as its name and lines."""
    result = {}
    order = []
    current = None
    for line in lines[span[0] + 1:span[1]]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            if current in result:
                raise SystemExit(f"FAIL: {current} appears twice")
            result[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"FAIL: unparsed line: {line.strip()}")
        result[current].append(line)
    return result, order


def pins(text):
    head = "".join(text).partition("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    edited_path, routed_path, touched_path, out_path = sys.argv[1:5]
    edited = open(edited_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    touched = [name for name in open(touched_path).read().split() if name]
    edited_sections = sections(edited)
    routed_sections = sections(routed)
    edited_nets, order = entries(edited, edited_sections["NETS"])
    routed_nets, _ = entries(routed, routed_sections["NETS"])

    def_name = {re.sub(r"\\", "", name): name for name in edited_nets}
    spliced = 0
    for name in touched:
        key = name if name in edited_nets else def_name.get(name)
        if key is None or key not in routed_nets:
            raise SystemExit(f"FAIL: touched net {name} is missing from a DEF")
        if pins(edited_nets[key]) != pins(routed_nets[key]):
            raise SystemExit(f"FAIL: touched net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in "".join(routed_nets[key]):
            raise SystemExit(f"FAIL: touched net {name} has no wiring in the routed DEF")
        edited_nets[key] = routed_nets[key]
        spliced += 1

    # Vias that the router made for the new wiring
    vias = []
    if "VIAS" in routed_sections:
        routed_vias, via_order = entries(routed, routed_sections["VIAS"])
        known = entries(edited, edited_sections["VIAS"])[0] if "VIAS" in edited_sections else {}
        wiring = "".join(line for name in touched for line in edited_nets[def_name.get(name, name)])
        for via in via_order:
            if via in known:
                if known[via] != routed_vias[via]:
                    raise SystemExit(f"FAIL: via {via} differs between the DEFs")
            elif re.search(rf"\s{re.escape(via)}(\s|$)", wiring):
                vias.extend(routed_vias[via])

    out = []
    nets_start, nets_end = edited_sections["NETS"]
    out.extend(edited[:nets_start + 1])
    for name in order:
        out.extend(edited_nets[name])
    out.extend(edited[nets_end:])
    if vias:
        if "VIAS" not in edited_sections:
            raise SystemExit("FAIL: the edited DEF has no VIAS section for the new vias")
        start, end = edited_sections["VIAS"]
        if end > nets_start:
            raise SystemExit("FAIL: the VIAS section follows NETS")
        count = int(out[start].split()[1]) + sum(1 for line in vias if line.lstrip().startswith("- "))
        out[start] = f"VIAS {count} ;\n"
        out[end:end] = vias
    with open(out_path, "w") as stream:
        stream.writelines(out)
    print(f"Splice: {spliced} nets take the routed wiring, {sum(1 for line in vias if line.lstrip().startswith('- '))} new vias")


if __name__ == "__main__":
    main()
