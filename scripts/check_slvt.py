#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of a level's standard cells
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

VT_RE = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def def_masters(path):
    with open(path) as design:
        text = design.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unread component: {' '.join(words)[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise Failure(f"{path}: {declared} components declared, {len(masters)} read")
    return masters


# ----------------------------------------------------------------------------
# Verilog netlist instances
# ----------------------------------------------------------------------------
def skip_to(tokens, position, end):
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == end and depth == 0:
            return position + 1
        position += 1
    raise Failure(f"netlist ends inside a statement, looking for '{end}'")


def netlist_masters(path, top):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN_RE.findall(text)

    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise Failure(f"{path}: '{tokens[position]}' outside a module")
        name = tokens[position + 1]
        position = skip_to(tokens, position, ";")
        masters = []
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in DECLARATIONS:
                position = skip_to(tokens, position, ";")
                continue
            if not re.match(r"[A-Za-z_\\]", token):
                raise Failure(f"{path}: unread statement at '{' '.join(tokens[position:position + 6])}'")
            masters.append(token)
            position = skip_to(tokens, position + 1, ";")
        modules[name] = masters
        position += 1

    if not modules:
        raise Failure(f"{path}: no module")
    if top is None:
        if len(modules) > 1:
            raise Failure(f"{path}: modules {sorted(modules)}, give the level's with --top")
        top = next(iter(modules))
    if top not in modules:
        raise Failure(f"{path}: no module {top}")
    nested = sorted(set(modules[top]) & set(modules))
    if nested:
        raise Failure(f"{path}: {top} holds modules of the same file ({nested[:4]}); flatten it first")
    return modules[top]


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a DEF or netlist")
    parser.add_argument("design", help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--level", default=None, help="name in the report, and the netlist's module")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--exclude", nargs="*", default=["FILLER*", "DECAP*", "TAPCELL*"])
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        elif args.design.endswith(".v"):
            masters = netlist_masters(args.design, args.level)
        else:
            raise Failure(f"{args.design}: neither .def nor .v")
    except (Failure, OSError) as error:
        print(f"slvt: FAIL {error}")
        return 1

    flavours = Counter()
    excluded = 0
    others = Counter()
    for master in masters:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.exclude):
            excluded += 1
            continue
        match = VT_RE.search(master)
        if match:
            flavours[match.group(1)] += 1
        else:
            others[master] += 1

    level = args.level or args.design
    cells = sum(flavours.values())
    if cells == 0:
        print(f"slvt: FAIL {level}: no standard cells in {args.design}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    passed = share <= args.limit
    print(f"slvt: {level}: {cells} cells, RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}; "
          f"{excluded} fill, decap and tap cells and {sum(others.values())} macros left out")
    if others:
        print(f"slvt: {level}: macros {', '.join(f'{name} x{count}' for name, count in sorted(others.items()))}")
    print(f"slvt: {'pass' if passed else 'FAIL'} {level}: SLVT {share:.2f} % of cells, at most {args.limit:g} %")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
