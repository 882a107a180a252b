#!/usr/bin/env python3
# ============================================================================
# check_outline_fit.py : synthesized revisions against a frozen outline
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_slvt import Failure, netlist_masters  # noqa: E402


# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if not size:
                raise Failure(f"{path}: MACRO {match.group(1)} has no SIZE")
            block = re.search(r"^\s*CLASS\s+BLOCK\b", match.group(2), re.M) is not None
            sizes[match.group(1)] = (float(size.group(1)) * float(size.group(2)), block)
    if not sizes:
        raise Failure("no MACRO read from the LEF files")
    return sizes


# ----------------------------------------------------------------------------
# Core of the frozen floorplan
# ----------------------------------------------------------------------------
def core_area(path):
    with open(path) as design:
        text = design.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Failure(f"{path}: no ROW statements")
    sites = {}
    for site in re.findall(r"^\s*SITE\s+(\S+)", text, re.M):
        sites[site] = None
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    heights = set()
    for _site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, count_y, step_x = int(x), int(y), int(count_x), int(count_y), int(step_x)
        if count_y != 1:
            raise Failure(f"{path}: row at {x} {y} spans {count_y} rows")
        x_low = min(x_low, x)
        y_low = min(y_low, y)
        x_high = max(x_high, x + count_x * step_x)
        heights.add(y)
    ordered = sorted(heights)
    if len(ordered) < 2:
        raise Failure(f"{path}: fewer than two rows")
    pitch = min(b - a for a, b in zip(ordered, ordered[1:]))
    y_high = ordered[-1] + pitch
    return (x_high - x_low) * (y_high - y_low) / dbu / dbu


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def utilization(netlist, level, sizes, core, tap_share):
    masters = netlist_masters(netlist, level)
    cells = macros = 0.0
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise Failure(f"{netlist}: no LEF size for {unknown[:4]}")
    for master in masters:
        area, block = sizes[master]
        if block:
            macros += area
        else:
            cells += area
    return cells, macros, 100.0 * ((cells + macros) / core + tap_share)


def main():
    parser = argparse.ArgumentParser(description="utilization of synthesized netlists in a frozen outline")
    parser.add_argument("--level", required=True, help="the netlists' module")
    parser.add_argument("--floorplan", required=True, help="DEF of the frozen floorplan (its rows give the core)")
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("REVISION", "NETLIST"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tap-share", type=float, required=True, help="tap width over tap distance")
    parser.add_argument("--limit", nargs=2, action="append", metavar=("REVISION", "PERCENT"), required=True)
    args = parser.parse_args()

    limits = {revision: float(percent) for revision, percent in args.limit}
    try:
        sizes = lef_sizes(args.lef)
        core = core_area(args.floorplan)
        figures = {}
        for revision, netlist in args.netlist:
            figures[revision] = utilization(netlist, args.level, sizes, core, args.tap_share)
    except (Failure, OSError) as error:
        print(f"outline: FAIL {args.level}: {error}")
        return 1

    missing = sorted(set(limits) - set(figures))
    if missing:
        print(f"outline: FAIL {args.level}: no netlist for the limit of {missing}")
        return 1

    status = 0
    print(f"outline: {args.level} core {core:.1f} um2")
    for revision, (cells, macros, percent) in figures.items():
        limit = limits.get(revision)
        if limit is None:
            verdict = "no limit"
        elif percent <= limit:
            verdict = f"PASS at most {limit:.1f} %"
        else:
            verdict = f"FAIL over {limit:.1f} %"
            status = 1
        print(f"outline: {args.level} {revision}: cells {cells:.1f} um2, macros {macros:.1f} um2, "
              f"utilization {percent:.2f} % {verdict}")
    if len(figures) > 1:
        ordered = list(figures.values())
        print(f"outline: {args.level} step {ordered[-1][2] - ordered[0][2]:+.2f} points")
    return status


if __name__ == "__main__":
    sys.exit(main())
