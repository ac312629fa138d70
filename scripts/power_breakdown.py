#!/usr/bin/env python3
"""Sums the sign-off power table per unit: REPORT_DIR, the folder of one
sign-off run (report.json and power/instances.tsv)."""
import csv
import json
import re
import sys
from pathlib import Path

run = Path(sys.argv[1])
report = json.loads((run / "report.json").read_text())
figures = report.get("figures", {})
names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
         "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
missing = [name for name in names if name not in figures]
if missing:
    sys.exit(f"FAIL: {run}/report.json has no {', '.join(missing)}")

# UNITS
# Named cells go to the unit of their instance path; cells that the flow
# added go to their kind, by the names that the tree builder, repair and
# finishing steps give them.
KINDS = [
    (r"^(clkbuf_|clkload|phy_txclk_trunk|p[01]_txclk_trunk|p[01]_(tx|rx)clk_(port|link)_root|.*_early_buffer$|.*_delay_buffer_)", "clock tree"),
    (r"^(rebuffer|split|load_slew|fanout|max_length|wire)", "repair buffers"),
    (r"^hold", "hold buffers"),
    (r"^(input|output)\d", "port buffers"),
    (r"^(scan_en|scan_out)", "scan enable tree"),
    (r"^(spare_|ofs_spare_)", "spare cells"),
    (r"^(ANTENNA|FILLER|TAP|PHY_|tie|TIE|macro_diode_|mansard_ahci_\d)", "ties, taps and diodes"),
    (r"^_\d+_$", "logic without a unit name"),
    (r"^(remap|ofs_cone_|max_cap)", "repair buffers"),
]


def unit_of(name, cell):
    name = name.lstrip("\\")
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    parts = name.split(".")
    if parts[0].startswith("u_port") and len(parts) > 2:
        port = parts[0][len("u_"):]
        if parts[1] == "u_link" and len(parts) > 3 and parts[2] in ("u_link_rx", "u_link_ctrl", "u_rx_buffer", "u_tx_buffer"):
            return f"{port} {parts[2][2:]}"
        return f"{port} {parts[1][2:]}"
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0][2:]
    for pattern, kind in KINDS:
        if re.match(pattern, name):
            return kind
    return "other added cells"


totals = {}
with open(run / "power" / "instances.tsv") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        try:
            watts = float(row["total_w"])
        except (KeyError, ValueError):
            sys.exit(f"FAIL: unparsed row in instances.tsv: {row}")
        unit = unit_of(row["instance"], row["cell"])
        count, power = totals.get(unit, (0, 0.0))
        totals[unit] = (count + 1, power + watts * 1000.0)

# REPORT
print(f"run: {run}")
for name in names:
    print(f"{name:24s} {figures[name]:12.3f}")
print()
width = max(len(unit) for unit in totals)
rule = f"{'=' * width}  ========  ========  ======"
print(rule)
print(f"{'unit':{width}s}  {'cells':>8s}  {'mW':>8s}  {'share':>6s}")
print(rule)
whole = sum(power for count, power in totals.values())
for unit, (count, power) in sorted(totals.items(), key=lambda item: -item[1][1]):
    print(f"{unit:{width}s}  {count:8d}  {power:8.3f}  {100.0 * power / whole:5.1f}%")
print(rule)
print(f"{'sum':{width}s}  {sum(count for count, power in totals.values()):8d}  {whole:8.3f}")
print(rule)
if abs(whole - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    sys.exit(f"FAIL: the table sums to {whole:.3f} mW, power_mw is {figures['power_mw']:.3f}")
