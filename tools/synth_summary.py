#!/usr/bin/env python3
# ============================================================================
# synth_summary.py : cell, flop and threshold counts of a netlist
# ============================================================================
"""Count the cells of a synthesized netlist and write them as 'key value' lines.

    synth_summary.py OUT LEVEL REVISION

OUT holds netlist.v, cells.txt (areas by cell), registers_by_clock.txt and
synth.log of one synthesis run. The summary goes to OUT/summary.txt.
"""

import collections
import re
import sys

MACROS = ("fakeram_", "fakeregfile_")
BLOCKS = ("cre_bank", "cre_replication")


def cell_areas(path):
    areas = {}
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and int(match.group(1)) > 0:
            areas[match.group(3)] = float(match.group(2)) / int(match.group(1))
    return areas


def instances(path):
    counts = collections.Counter()
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($", line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            counts[match.group(1)] += 1
    return counts


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else None


def main():
    out, level, revision = sys.argv[1:4]
    counts = instances(f"{out}/netlist.v")
    areas = cell_areas(f"{out}/cells.txt")
    log = open(f"{out}/synth.log").read()

    total = sum(counts.values())
    flops = sum(n for cell, n in counts.items() if cell.startswith(("DFF", "SDF")))
    gates = sum(n for cell, n in counts.items() if cell.startswith("ICG"))
    latches = sum(n for cell, n in counts.items() if cell.startswith(("DHL", "DLL")))
    macros = sum(n for cell, n in counts.items() if cell.startswith(MACROS))
    blocks = sum(n for cell, n in counts.items() if cell in BLOCKS)
    standard = {cell: n for cell, n in counts.items() if threshold(cell)}
    by_threshold = collections.Counter()
    for cell, n in standard.items():
        by_threshold[threshold(cell)] += n
    standard_total = sum(standard.values())
    area = sum(areas.get(cell, 0.0) * n for cell, n in counts.items())
    macro_area = sum(areas.get(cell, 0.0) * n for cell, n in counts.items() if cell.startswith(MACROS))

    missing = sorted(cell for cell in counts if cell not in areas and cell not in BLOCKS)
    if missing:
        sys.exit(f"no area for {' '.join(missing)}")

    slack = re.search(r"FLOW-040\].*clock of [\d.]+ ps is (met with|missed by) ([\d.]+) ps", log)
    if not slack:
        sys.exit(f"{out}/synth.log: no FLOW-040 line")
    estimate = float(slack.group(2)) * (1 if slack.group(1) == "met with" else -1)
    latest = re.search(r"FLOW-046\] the latest path runs from (\S+) to (\S+?)[;,]", log)

    lines = [
        ("level", level),
        ("revision", revision),
        ("cells", total),
        ("standard_cells", standard_total),
        ("flops", flops),
        ("clock_gates", gates),
        ("latches", latches),
        ("macros", macros),
        ("hardened_blocks", blocks),
        ("area_um2", f"{area:.1f}"),
        ("macro_area_um2", f"{macro_area:.1f}"),
        ("rvt_cells", by_threshold["R"]),
        ("lvt_cells", by_threshold["L"]),
        ("slvt_cells", by_threshold["SL"]),
        ("slvt_share_pct", f"{100.0 * by_threshold['SL'] / max(standard_total, 1):.1f}"),
        ("estimated_slack_ps", f"{estimate:.0f}"),
    ]
    if latest:
        lines.append(("latest_path", f"{latest.group(1)} -> {latest.group(2)}"))
    for line in open(f"{out}/registers_by_clock.txt"):
        if line.strip() and not line.startswith("#"):
            name, number = line.split()
            lines.append((f"registers_{name}", number))

    with open(f"{out}/summary.txt", "w") as summary:
        for key, value in lines:
            summary.write(f"{key:20} {value}\n")


if __name__ == "__main__":
    main()
