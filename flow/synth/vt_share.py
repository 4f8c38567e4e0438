#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(#\(|\\\S+\s*\(|[A-Za-z_][A-Za-z0-9_$]*\s*\()")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def count(path):
    flavors = collections.Counter()
    others = collections.Counter()
    flops = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            flavor = FLAVOR.search(cell)
            if flavor is None:
                others[cell] += 1
                continue
            flavors[FLAVOR_NAMES[flavor.group(1)]] += 1
            if cell.startswith(("DFF", "SDF")):
                flops += 1
    return flavors, others, flops


def main():
    parser = argparse.ArgumentParser(description="Cells of a mapped netlist by threshold voltage")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-percent", type=float, default=35.0)
    args = parser.parse_args()

    flavors, others, flops = count(args.netlist)
    total = sum(flavors.values())
    if total == 0:
        print(f"{args.netlist}: no standard cell found", file=sys.stderr)
        return 1

    print(f"standard cells  {total}")
    print(f"flops           {flops}")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavors[name]:
            print(f"{name:<15} {flavors[name]:>6}  {100.0 * flavors[name] / total:5.1f}%")
    for cell, number in sorted(others.items()):
        print(f"macro {cell:<9} {number:>6}")

    share = 100.0 * flavors["SLVT"] / total
    if share > args.max_slvt_percent:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.max_slvt_percent:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
