#!/usr/bin/env python3
"""List the kit's masters whose input pins stand on neighbouring M1 tracks.

Prints each master (without its Vt suffix) with the longest run of input pins
at the M1 pitch, for runs of at least --min pins. The DONT_USE list of
mk/flow.mk bars the masters that this prints for the LVT and SLVT LEFs.
"""
import argparse
import re
import sys

PITCH = 0.054
MACRO = re.compile(r"^MACRO (\S+)(.*?)^END \1\b", re.M | re.S)
INPUT = re.compile(r"PIN (\S+)\s+DIRECTION INPUT\b(.*?)END \1\b", re.S)
RECT = re.compile(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)")
SKIP = re.compile(r"^(SDF|ICG|DFF|DHL|DLL|ASYNC|TAP|FILL|DECAP|TIE)|xp")


def longest_run(text):
    columns = set()
    for pin in INPUT.finditer(text):
        for rect in RECT.findall(pin.group(2)):
            x0, _, x1, _ = map(float, rect)
            if abs(x1 - x0 - 0.018) < 1e-6:
                columns.add(round(x0, 3))
    columns = sorted(columns)
    best = run = 1 if columns else 0
    for left, right in zip(columns, columns[1:]):
        run = run + 1 if abs(right - left - PITCH) < 1e-6 else 1
        best = max(best, run)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--min", type=int, default=5)
    args = parser.parse_args()
    found = {}
    for path in args.lef:
        with open(path) as handle:
            text = handle.read()
        masters = MACRO.findall(text)
        if not masters:
            sys.exit(f"pin_runs: no MACRO in {path}")
        for name, body in masters:
            if SKIP.search(name):
                continue
            run = longest_run(body)
            if run >= args.min:
                found[re.sub(r"_ASAP7_75t_\w+$", "", name)] = run
    for name in sorted(found):
        print(f"{name} {found[name]}")


if __name__ == "__main__":
    main()
