#!/usr/bin/env python3
# ============================================================================
# check_ir_split.py : static drop of partitions and top per rail
# ============================================================================

import argparse
import csv
import json
import os
import sys

RAILS = ("VDD", "VSS")

# Where each source keeps a level's node voltages, and the supply it was run at
SOURCES = {
    "signoff": {"path": "signoff/{level}{suffix}/ir/{rail}.voltage.csv", "supply": 0.70},
    "place":   {"path": "pnr/{level}/{revision}/reports/place.ir_{rail}.csv", "supply": 0.63},
}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------
def worst_drop(path, rail, supply):
    """Worst drop in percent of the supply, from a file with a Voltage column."""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None:
            raise Failure(f"{path} is empty")
        names = [name.strip().lower() for name in header]
        if "voltage" not in names:
            raise Failure(f"{path}: no Voltage column in the header {header}")
        column = names.index("voltage")
        lowest = None
        highest = None
        nodes = 0
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            try:
                volts = float(row[column])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unread row {row}")
            lowest = volts if lowest is None else min(lowest, volts)
            highest = volts if highest is None else max(highest, volts)
            nodes += 1
    if nodes == 0:
        raise Failure(f"{path} holds no nodes")

    # A node beyond the rail's own level means the supply given is not the
    # one the analysis ran at, or the file is in other units.
    tolerance = 0.001 * supply
    if rail == "VDD":
        if highest > supply + tolerance:
            raise Failure(f"{path}: a node at {highest:.6f} V, above the supply of {supply} V")
        drop = supply - lowest
    else:
        if lowest < -tolerance:
            raise Failure(f"{path}: a node at {lowest:.6f} V, below ground")
        drop = highest
    return 100.0 * drop / supply, 1000.0 * drop, nodes


def signoff_figure(build, level, suffix=""):
    path = os.path.join(build, "signoff", level + suffix, "report.json")
    if not os.path.isfile(path):
        return None
    try:
        with open(path) as report:
            return json.load(report).get("figures", {}).get("ir_drop_pct")
    except (OSError, ValueError):
        return None


# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Static drop of each level and rail against the split budget")
    parser.add_argument("--source", choices=sorted(SOURCES), default="signoff",
                        help="signoff: the sign-off run's ir folder; place: the flow's estimate at placement")
    parser.add_argument("--build", default="build", help="folder that holds signoff/ and pnr/")
    parser.add_argument("--revision", default="base")
    parser.add_argument("--supply", type=float, default=None, help="supply in volts of the analysis")
    parser.add_argument("--top", default="cre_top")
    parser.add_argument("--partitions", nargs="+", default=["cre_bank", "cre_replication"])
    parser.add_argument("--level-limit", type=float, default=1.5, help="percent per level and rail")
    parser.add_argument("--total-limit", type=float, default=3.0, help="percent of top and partition per rail")
    args = parser.parse_args()

    source = SOURCES[args.source]
    supply = args.supply if args.supply is not None else source["supply"]
    levels = args.partitions + [args.top]
    # The final drop's sign-off runs keep their own folders
    run_suffix = "" if args.revision == "base" else f"-{args.revision}"
    drops = {}
    failures = []

    print(f"ir_split: {args.source} voltages at a supply of {supply} V")
    print(f"ir_split: {'level':<28} {'rail':<4} {'drop %':>7} {'mV':>7} {'nodes':>8}  result")
    for level in levels:
        for rail in RAILS:
            path = os.path.join(args.build, source["path"].format(level=level, rail=rail,
                                                                   revision=args.revision,
                                                                   suffix=run_suffix))
            try:
                percent, millivolts, nodes = worst_drop(path, rail, supply)
            except (Failure, OSError) as error:
                failures.append(f"{level} {rail}: {error}")
                print(f"ir_split: {level:<28} {rail:<4} {'-':>7} {'-':>7} {'-':>8}  FAIL {error}")
                continue
            drops[level, rail] = percent
            verdict = "pass" if percent <= args.level_limit else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{level} {rail}: {percent:.3f} % over {args.level_limit:g} %")
            print(f"ir_split: {level:<28} {rail:<4} {percent:7.3f} {millivolts:7.2f} {nodes:8d}  {verdict}")
        if args.source == "signoff":
            figure = signoff_figure(args.build, level, run_suffix)
            if figure is not None:
                print(f"ir_split: {level:<28} sign-off figure ir_drop_pct {figure}")

    # A partition's drop adds to the top's at the partition's pins
    for partition in args.partitions:
        for rail in RAILS:
            if (partition, rail) not in drops or (args.top, rail) not in drops:
                continue
            total = drops[partition, rail] + drops[args.top, rail]
            verdict = "pass" if total <= args.total_limit else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{args.top} + {partition} {rail}: {total:.3f} % over {args.total_limit:g} %")
            pair = f"{args.top} + {partition}"
            print(f"ir_split: {pair:<28} {rail:<4} {total:7.3f} {'':>7} {'':>8}  {verdict}")

    if failures:
        if args.source == "signoff" and any("missing" in failure for failure in failures):
            print("ir_split: a full sign-off run writes these files, "
                  "and --source place reads the flow's estimate at placement")
        print(f"ir_split: FAIL, {len(failures)} findings")
        for failure in failures:
            print(f"ir_split:   {failure}")
        return 1
    print("ir_split: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
