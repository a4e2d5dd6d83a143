#!/usr/bin/env python3
"""Counts the cells of a mapped netlist: all, flip-flops, buffers and ties, macros, and each Vt."""

import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flow_cells.py NETLIST.v")
    text = open(sys.argv[1]).read()
    cells = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?\\?[\w$.\[\]\\]+\s*\(", text, re.M)
    cells = [name for name in cells if name not in ("module", "input", "output", "wire", "assign", "inout")]
    if not cells:
        sys.exit(f"flow_cells.py: no cell instance in {sys.argv[1]}")
    kinds = collections.Counter(cells)
    standard = {name: count for name, count in kinds.items() if "_ASAP7_75t_" in name}
    macros = {name: count for name, count in kinds.items() if name not in standard}
    vt = collections.Counter()
    for name, count in standard.items():
        vt[name.rsplit("_", 1)[1]] += count
    total = sum(standard.values())
    flops = sum(count for name, count in standard.items() if re.match(r"(DFF|SDF|ASYNC)", name))
    buffers = sum(count for name, count in standard.items() if re.match(r"(BUF|TIE|HB)", name))
    print(f"cells {total}")
    print(f"flip_flops {flops}")
    print(f"buffers_and_ties {buffers}")
    print(f"logic_cells {total - buffers}")
    for tag in ("L", "R", "SL"):
        print(f"vt_{tag} {vt[tag]} {100.0 * vt[tag] / total:.1f}%")
    for name, count in sorted(macros.items()):
        print(f"macro {name} {count}")


if __name__ == "__main__":
    main()
