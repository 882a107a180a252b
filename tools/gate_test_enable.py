#!/usr/bin/env python3
# ============================================================================
# gate_test_enable.py : ties inferred clock gates' test enable to scan_en
# ============================================================================
"""Connect the SE pin of every clock gate that gatesyn inferred to scan_en.

gatesyn ties the test enable of the gates it infers low, while the gates
that the RTL instantiates take scan_en. A tie cell left without loads is
removed with its net.

    gate_test_enable.py GATES.v NETLIST.v
"""

import re
import sys

INFERRED = re.compile(r"^(\s*ICG\w+\s+\\?clockgate\$_\d+\s*\()")
SE_PIN = re.compile(r"\.SE\(([^()]*)\)")


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")

    if not any(re.match(r"\s*input\s+(\[[^]]*\]\s*)?scan_en\s*;", line) for line in lines):
        sys.exit(f"{source}: no scan_en input")

    # SE pins of inferred gates
    freed = set()
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        if INFERRED.match(line):
            inside = True
        if inside:
            match = SE_PIN.search(line)
            if match:
                net = match.group(1).strip()
                if net != "scan_en":
                    freed.add(net)
                    lines[index] = SE_PIN.sub(".SE(scan_en)", line)
                    changed += 1
            if line.strip() == ");":
                inside = False

    # tie cells left without loads
    text = "\n".join(lines)
    for net in sorted(freed):
        if net.startswith("1'b") or net.startswith("1'h"):
            continue
        uses = len(re.findall(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", text))
        driver = re.search(
            r"\n\s*TIELO\w+\s+\S+\s*\(\s*\n?\s*\.L\(" + re.escape(net) + r"\)\s*\n?\s*\);",
            text)
        if driver and uses == 2:
            text = text.replace(driver.group(0), "", 1)
            text = re.sub(r"\n\s*wire\s+" + re.escape(net) + r"\s*;", "", text, count=1)

    open(target, "w").write(text)
    print(f"{changed} inferred clock gates tied to scan_en")


if __name__ == "__main__":
    main()
