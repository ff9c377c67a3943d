#!/usr/bin/env python3
"""Draws the boxes that layout_picture.tcl dumps into a PNG, one colour a unit."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x808080, "u_register_file": 0xff3030, "u_lane_0": 0x30c030, "u_lane_1": 0x20a0a0,
    "u_solver": 0xe0e020, "u_accumulator": 0xff9900, "u_rejection": 0xd040d0, "u_ingress": 0x4060ff,
    "u_loader": 0x8080ff, "u_tables": 0xa0a0a0, "u_egress": 0xffffff, "u_sequencer": 0x60ffff,
    "u_axi_slave": 0xff80c0, "u_bridge": 0xc08060, "u_registers": 0x806040, "top": 0x404040,
    "fence": 0xffffff, "die": 0x202020, "pin": 0xffff00,
}


def main(boxes, png, width=1400, height=900):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {}
    for line in open(boxes):
        kind, *values = line.split()
        x0, y0, x1, y1 = map(int, values)
        if kind == "pin":
            x0, x1, y0, y1 = x0 - 3000, x1 + 3000, y0 - 600, y1 + 600
        if kind not in layers:
            layers[kind] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
        top.shapes(layers[kind][1]).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, True)
    for kind, (number, _) in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        colour = COLOURS.get(kind, 0x999999)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if kind in ("fence", "die") else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
