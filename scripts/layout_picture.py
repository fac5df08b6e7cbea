#!/usr/bin/env python3
"""Draws the boxes written by scripts/layout_boxes.tcl into a small PNG."""
import argparse

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "cell": (1, 0x8fa8cc, 0x8fa8cc, 0),
    "tap": (2, 0x5a7fb5, 0x5a7fb5, 0),
    "macro": (3, 0xe0c070, 0x806020, 0),
    "blockage": (4, 0xd95f5f, 0xd95f5f, 5),
    "pin": (5, 0x202020, 0x202020, 0),
    "core": (6, 0xffffff, 0x404040, 1),
    "die": (7, 0xffffff, 0x000000, 1),
    "marker": (8, 0xd00000, 0xd00000, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    layout = db.Layout()
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(number, 0) for kind, (number, *_) in STYLE.items()}
    die = None
    with open(args.boxes) as handle:
        for line in handle:
            kind, *numbers = line.split()
            box = db.Box(*map(int, numbers))
            if kind in ("die", "core"):
                if kind == "die":
                    die = box
                frame = 400
                for edge in (db.Box(box.left, box.bottom, box.right, box.bottom + frame),
                             db.Box(box.left, box.top - frame, box.right, box.top),
                             db.Box(box.left, box.bottom, box.left + frame, box.top),
                             db.Box(box.right - frame, box.bottom, box.right, box.top)):
                    top.shapes(layers[kind]).insert(edge)
            else:
                top.shapes(layers[kind]).insert(box)
    if die is None:
        raise SystemExit("no die area in " + args.boxes)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    for kind, (number, fill, frame, dither) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(die.left / 1000.0 - 2, die.bottom / 1000.0 - 2, die.right / 1000.0 + 2, die.top / 1000.0 + 2))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
