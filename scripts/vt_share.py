#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, held to the leakage budget of the core."""
import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic"}


def count(text):
    flavours = {}
    unknown = []
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS or PHYSICAL.match(cell):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
        if match:
            flavour = FLAVOURS[match[1]]
        elif cell.startswith("fakeram"):
            continue
        else:
            unknown.append(cell)
            continue
        flavours[flavour] = flavours.get(flavour, 0) + 1
    return flavours, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        flavours, unknown = count(handle.read())
    total = sum(flavours.values())
    if unknown:
        print(f"FAIL: cells of no known flavour: {sorted(set(unknown))[:10]}")
        return 1
    if not total:
        print("FAIL: no standard cell found")
        return 1
    share = 100.0 * flavours.get("SLVT", 0) / total
    for flavour, number in sorted(flavours.items()):
        print(f"{flavour:5s} {number:7d} {100.0 * number / total:6.2f}%")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict}: SLVT share {share:.2f}% of {total} cells, limit {args.max_pct:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
