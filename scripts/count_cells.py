#!/usr/bin/env python3
"""Cell counts of a synthesized netlist: logic cells (buffers and ties aside), all cells, flops, Vt mix."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:SL|L|R|SRAM))\s+\S+\s*\(", re.M)


def count(path):
    text = open(path).read()
    masters = collections.Counter(INSTANCE.findall(text))
    total = sum(masters.values())
    buffers = sum(n for m, n in masters.items() if m.startswith(("BUF", "TIE", "HB")))
    flops = sum(n for m, n in masters.items() if m.startswith(("DFF", "SDF")))
    gates = sum(n for m, n in masters.items() if m.startswith("ICG"))
    slvt = sum(n for m, n in masters.items() if m.endswith("_SL"))
    return {
        "logic_cells": total - buffers,
        "all_cells": total,
        "buffers_and_ties": buffers,
        "flops": flops,
        "clock_gates": gates,
        "slvt_pct": round(100.0 * slvt / total, 1) if total else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    for key, value in count(args.netlist).items():
        print(f"{key:18s} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
