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
    "fence": 0xffffff, "die": 0x202020, "pin": 0xffff00, "clock_gate": 0x000000,
}

# Key, in the order of the band from west to east
KEY = [
    ("u_ingress", "hit ingress"), ("u_loader", "loader"), ("u_axi_slave", "AXI4-Lite slave"),
    ("u_bridge", "AXI bridge"), ("u_registers", "control registers"), ("u_tables", "SRAM wrappers"),
    ("u_register_file", "hit register file"), ("u_rejection", "rejection unit"), ("u_lane_0", "residual lane 0"),
    ("u_lane_1", "residual lane 1"), ("u_accumulator", "accumulator"), ("u_solver", "solver"),
    ("u_sequencer", "sequencer"), ("u_egress", "result egress"), ("top", "top level, clock tree"),
    ("macro", "SRAM"), ("pin", "signal pins"), ("clock_gate", "clock gate (enlarged)"),
]


def main(boxes, png, width=1800, height=900):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {}
    for line in open(boxes):
        kind, *values = line.split()
        x0, y0, x1, y1 = map(int, values)
        if kind == "pin":
            x0, x1, y0, y1 = x0 - 3000, x1 + 3000, y0 - 600, y1 + 600
        elif kind == "clock_gate":
            x0, x1, y0, y1 = x0 - 4000, x1 + 4000, y0 - 4000, y1 + 4000
        if kind not in layers:
            layers[kind] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
        top.shapes(layers[kind][1]).insert(db.Box(x0, y0, x1, y1))

    # Key beside the die
    die = top.bbox()
    step = die.height() // (len(KEY) + 2)
    swatch = step * 6 // 10
    left = die.right + die.width() // 40
    text_layer = layout.layer(100, 0)
    for row, (kind, label) in enumerate(KEY):
        if kind not in layers:
            layers[kind] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
        y = die.top - (row + 1) * step
        top.shapes(layers[kind][1]).insert(db.Box(left, y, left + swatch, y + swatch))
        top.shapes(text_layer).insert(db.Text(label, db.Trans(left + swatch * 3 // 2, y + swatch // 2), swatch, 0))
    # An empty frame that holds the labels inside the picture
    top.shapes(layout.layer(101, 0)).insert(db.Box(left, die.bottom, left + die.width() // 5, die.bottom + 1))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, True)
    for kind, (number, _) in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        colour = COLOURS.get(kind, 0x999999)
        node.fill_color = colour
        node.frame_color = 0xffffff if kind == "clock_gate" else colour
        node.dither_pattern = 1 if kind in ("fence", "die") else 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0"
    node.frame_color = 0xffffff
    view.insert_layer(view.end_layers(), node)
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", str(swatch * layout.dbu))
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
