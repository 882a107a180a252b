#!/usr/bin/env python3
# ============================================================================
# remove_output.py : takes an output port off a netlist's top module
# ============================================================================
"""Turn an output port of the top module into an internal wire.

    remove_output.py NETLIST.v TOP PORT OUT.v
"""

import re
import sys


def main():
    source, top, port, target = sys.argv[1:5]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(([^;]*)\);", text)
    if not header:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: {top} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]

    declaration = re.compile(r"(\n\s*)output(\s+(\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    if not declaration.search(text):
        sys.exit(f"{source}: no output declaration of {port}")
    text = declaration.sub(r"\1wire\2" + port + ";", text, count=1)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
