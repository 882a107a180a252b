# ============================================================================
# handoff_scan.py : scan chain tables of a level for the tester
# ============================================================================

import argparse
import re
import sys

CHAIN_LINE = re.compile(
    r"^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\S+)\s+(\d+)\s+(\S+) \.\. (\S+)$")
PORT_INDEX = re.compile(r"^scan_(in|out)\[(\d+)\]$")


class ScanError(Exception):
    pass


def read_chains(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise ScanError(f"{path}:{number}: unreadable chain line: {line}")
            index, scan_in, scan_out, root, length, first, last = match.groups()
            chains.append({"index": int(index), "scan_in": scan_in, "scan_out": scan_out,
                           "clock": clock_name(root, path, number), "length": int(length),
                           "first": first.replace("\\", ""), "last": last.replace("\\", "")})
    if not chains:
        raise ScanError(f"{path}: no chains")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        raise ScanError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


# The stitcher names a chain's clock by its source and a trailing 0 or 1 for
# an even or odd count of inversions on the way.
def clock_name(root, path, number):
    match = re.match(r"^(\w+)([01])$", root)
    if not match:
        raise ScanError(f"{path}:{number}: chain clock {root} is no port")
    return match.group(1) + (", inverted" if match.group(2) == "1" else "")


def output_word(length):
    return "inverted" if length % 2 else "as shifted in"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def summary(chains):
    flops = sum(chain["length"] for chain in chains)
    return (f"{len(chains)} chains, {flops:,} flip-flops, "
            f"{min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} a chain.")


def level_lines(level, chains):
    rows = [(c["index"], c["scan_in"], c["scan_out"], c["clock"], c["length"],
             output_word(c["length"]), c["first"], c["last"]) for c in chains]
    return [summary(chains), ""] + table(
        ("Chain", "Scan in", "Scan out", "Clock", "Flip-flops", "Scan out gives",
         "First flip-flop", "Last flip-flop"), rows)


def read_ports(path):
    ports = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not PORT_INDEX.match(fields[0]):
                raise ScanError(f"{path}:{number}: unreadable port line: {line.rstrip()}")
            ports[fields[0]] = fields[1:]
    return ports


def top_lines(level, chains, ports, partitions):
    own = {chain["scan_in"]: chain for chain in chains}
    width = len([name for name in ports if name.startswith("scan_in[")])
    if width != len([name for name in ports if name.startswith("scan_out[")]):
        raise ScanError("scan_in and scan_out differ in width")
    used = set()
    rows = []
    for index in range(width):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in ports or scan_out not in ports:
            raise ScanError(f"port pair {index} is missing from the traced ports")
        in_instance, in_master, in_end = ports[scan_in]
        out_instance, out_master, out_end = ports[scan_out]
        if in_master == level and out_master == level:
            chain = own.get(scan_in)
            if not chain or chain["scan_out"] != scan_out:
                raise ScanError(f"{scan_in} and {scan_out} are no chain of {level}")
            if chain["first"] != in_end.replace("\\", ""):
                raise ScanError(f"{scan_in} reaches {in_end}, not the chain's first flip-flop {chain['first']}")
            key = (level, chain["index"])
            rows.append((index, level, chain["index"], chain["clock"], chain["length"],
                         output_word(chain["length"])))
        else:
            in_pin, out_pin = PORT_INDEX.match(in_end), PORT_INDEX.match(out_end)
            if (in_instance != out_instance or not in_pin or not out_pin
                    or in_pin.group(2) != out_pin.group(2)):
                raise ScanError(f"{scan_in} reaches {in_instance}/{in_end}, "
                                f"but {scan_out} comes from {out_instance}/{out_end}")
            if in_master not in partitions:
                raise ScanError(f"no chain report of {in_master} for {in_instance}")
            inner = {chain["scan_in"]: chain for chain in partitions[in_master]}
            chain = inner.get(in_end)
            if not chain or chain["scan_out"] != out_end:
                raise ScanError(f"{in_instance}/{in_end} begins no chain of {in_master}")
            key = (in_instance, chain["index"])
            rows.append((index, in_instance, chain["index"], chain["clock"], chain["length"],
                         output_word(chain["length"])))
        if key in used:
            raise ScanError(f"chain {key[1]} of {key[0]} is reached twice")
        used.add(key)

    if len([key for key in used if key[0] == level]) != len(chains):
        raise ScanError(f"not every chain of {level} reaches a port pair")
    for instance, master in {(value[0], value[1]) for value in ports.values() if value[1] != level}:
        reached = len([key for key in used if key[0] == instance])
        if reached != len(partitions[master]):
            raise ScanError(f"{reached} of the {len(partitions[master])} chains of {instance} reach a port pair")

    flops = sum(row[4] for row in rows)
    lines = [f"{width} port pairs, {flops:,} flip-flops on the die, "
             f"{min(row[4] for row in rows)} to {max(row[4] for row in rows)} a chain. "
             f"Port pair k is scan_in[k] and scan_out[k].", ""]
    lines += table(("Pair", "Level", "Chain", "Clock", "Flip-flops", "Scan out gives"), rows)
    lines += ["", f"Chains of {level} itself", "-" * len(f"Chains of {level} itself"), ""]
    lines += level_lines(level, chains)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True, help="chain report of the level's layout")
    parser.add_argument("--ports", help="scan ports of the top traced to their chains")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=REPORT")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        chains = read_chains(options.report)
        if options.ports:
            partitions = {}
            for item in options.partition:
                name, _, path = item.partition("=")
                partitions[name] = read_chains(path)
            body = top_lines(options.level, chains, read_ports(options.ports), partitions)
        else:
            body = level_lines(options.level, chains)
    except (ScanError, OSError) as error:
        print(f"views: {error}", file=sys.stderr)
        return 1

    title = f"Scan chains of {options.level}, {options.revision} revision"
    lines = [f".. {options.level}_scan.rst: written by make views REV={options.revision} "
             f"(flow/handoff_scan.py) from the chain report of the layout", "",
             "=" * len(title), title, "=" * len(title), ""] + body
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
