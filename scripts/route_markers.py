#!/usr/bin/env python3
"""Reads the detailed router's marker report: counts by type, layer and 5 um bin, and boxes for the layout picture."""
import argparse
import collections
import re
import sys

MARKER = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
KIND = re.compile(r"^\s*violation type:\s*(.+?)\s*$")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as handle:
        for line in handle:
            match = KIND.match(line)
            if match:
                kind = match.group(1)
                continue
            match = MARKER.search(line)
            if match:
                if kind is None:
                    sys.exit(f"route_markers: box without a violation type in {path}: {line.strip()}")
                x1, y1, x2, y2 = map(float, match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), x1, y1, x2, y2))
                kind = None
            elif line.strip() and not line.lstrip().startswith(("srcs:", "violation type:")):
                sys.exit(f"route_markers: unread line in {path}: {line.strip()}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="5_route_drc.rpt of detailed_route")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--boxes", help="append marker boxes (1 um squares, database units of 1 nm) to this file")
    parser.add_argument("--edge", type=float, help="x in um from which markers count as the east strip")
    parser.add_argument("--centres", help="write each marker's layer and centre in um to this file")
    parser.add_argument("--region", action="append", default=[], metavar="NAME:X1,Y1,X2,Y2",
                        help="count markers whose centre lies in this box (um); the first box that holds one counts it")
    args = parser.parse_args()

    markers = read_markers(args.report)
    if not markers:
        sys.exit(f"route_markers: no markers read from {args.report}")
    print(f"MARKERS {len(markers)}")
    by_kind = collections.Counter((kind, layer) for kind, layer, *_ in markers)
    for (kind, layer), count in by_kind.most_common(12):
        print(f"KIND {kind:<24} {layer:<4} {count}")

    bins = collections.Counter()
    for _, _, x1, y1, x2, y2 in markers:
        bins[(int((x1 + x2) / 2 / args.bin), int((y1 + y2) / 2 / args.bin))] += 1
    for (bx, by), count in bins.most_common(12):
        print(f"BIN x {bx * args.bin:.0f}-{(bx + 1) * args.bin:.0f} y {by * args.bin:.0f}-{(by + 1) * args.bin:.0f} {count}")
    print(f"BINS with markers {len(bins)}, half of the markers in the {top_share(bins, 0.5)} fullest")

    by_layer = collections.Counter(layer for _, layer, *_ in markers)
    for layer, count in sorted(by_layer.items()):
        print(f"LAYER {layer:<4} {count}")

    if args.region:
        regions = [parse_region(text) for text in args.region]
        counts = collections.Counter()
        layers = collections.defaultdict(collections.Counter)
        for _, layer, x1, y1, x2, y2 in markers:
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            name = next((name for name, box in regions if box[0] <= x < box[2] and box[1] <= y < box[3]), "elsewhere")
            counts[name] += 1
            layers[name][layer] += 1
        for name in [name for name, _ in regions] + ["elsewhere"]:
            top = ", ".join(f"{layer} {count}" for layer, count in layers[name].most_common(3))
            print(f"REGION {name:<12} {counts[name]:>6} ({100.0 * counts[name] / len(markers):.1f}%) {top}")
    if args.edge is not None:
        east = sum(1 for _, _, x1, _, x2, _ in markers if (x1 + x2) / 2 >= args.edge)
        print(f"EAST x >= {args.edge:g} um: {east} ({100.0 * east / len(markers):.1f}%)")

    if args.centres:
        with open(args.centres, "w") as handle:
            for _, layer, x1, y1, x2, y2 in markers:
                handle.write(f"{layer} {(x1 + x2) / 2:.4f} {(y1 + y2) / 2:.4f}\n")

    if args.boxes:
        with open(args.boxes, "a") as handle:
            for _, _, x1, y1, x2, y2 in markers:
                cx, cy = int((x1 + x2) * 500), int((y1 + y2) * 500)
                handle.write(f"marker {cx - 500} {cy - 500} {cx + 500} {cy + 500}\n")


def parse_region(text):
    name, _, box = text.partition(":")
    try:
        x1, y1, x2, y2 = (float(value) for value in box.split(","))
    except ValueError:
        sys.exit(f"route_markers: a region is NAME:X1,Y1,X2,Y2, not {text}")
    if not name or x2 <= x1 or y2 <= y1:
        sys.exit(f"route_markers: empty region {text}")
    return name, (x1, y1, x2, y2)


def top_share(bins, share):
    total = sum(bins.values())
    running = 0
    for rank, (_, count) in enumerate(bins.most_common(), 1):
        running += count
        if running >= share * total:
            return rank
    return len(bins)


if __name__ == "__main__":
    main()
