#!/usr/bin/env python3
"""Compare a block's abstract LEF with its routed database and its GDS."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as kdb

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
TOP_CUT = 133
DRAWN, PIN, LABEL = 0, 2, 25

# Sides from the specification's floorplan: results leave east, all else is west.
EXPECTED_SIDE = [(re.compile(r"res_"), "east"), (re.compile(r".*"), "west")]
DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
USES = {"SIGNAL": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND", "CLOCK": "SIGNAL"}


def read_lef(path, units):
    text = open(path).read()
    macro = re.search(r"MACRO (\S+)(.*?)\nEND \1", text, re.S)
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    foreign = re.search(r"FOREIGN \S+ (\S+) (\S+) ;", body)
    to_units = lambda value: round(float(value) * units)
    lef = {
        "size": (to_units(size.group(1)), to_units(size.group(2))),
        "origin": (to_units(foreign.group(1)), to_units(foreign.group(2))) if foreign else None,
        "pins": {},
        "obstructions": defaultdict(list),
    }
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s+RECT[^;]*;)*)", pin.group(2)):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                shapes.append((layer, tuple(to_units(value) for value in rect)))
        direction = re.search(r"DIRECTION (\S+) ;", pin.group(2))
        use = re.search(r"USE (\S+) ;", pin.group(2))
        lef["pins"][pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
    if obstructions:
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s+RECT[^;]*;)*)", obstructions.group(1)):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                lef["obstructions"][layer].append(tuple(to_units(value) for value in rect))
    return lef


def read_layout(path):
    layout = {"pins": {}, "shapes": defaultdict(list), "straps": defaultdict(list), "sram": defaultdict(list),
              "spacing": {}}
    for line in open(path):
        fields = line.split()
        if fields[0] == "units":
            layout["units"] = int(fields[1])
        elif fields[0] == "die":
            layout["die"] = tuple(int(value) for value in fields[1:5])
        elif fields[0] == "spacing":
            layout["spacing"][fields[1]] = int(fields[2])
        elif fields[0] == "pin":
            layout["pins"][fields[1]] = {"direction": fields[2], "use": fields[3]}
        elif fields[0] == "shape":
            layout["shapes"][fields[1]].append((fields[2], tuple(int(value) for value in fields[3:7])))
        elif fields[0] == "strap":
            layout["straps"][fields[1]].append(tuple(int(value) for value in fields[3:7]))
        elif fields[0] == "sram":
            layout["sram"][fields[1]].append(tuple(int(value) for value in fields[2:6]))
    return layout


def region(boxes):
    result = kdb.Region()
    for box in boxes:
        result.insert(kdb.Box(*box))
    result.merge()
    return result


def side_of(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if x0 == die[0]:
        sides.append("west")
    if x1 == die[2]:
        sides.append("east")
    if y0 == die[1]:
        sides.append("south")
    if y1 == die[3]:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "+".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("layout", help="dump of scripts/accept_lef.tcl")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    layout = read_layout(arguments.layout)
    units = layout["units"]
    lef = read_lef(arguments.lef, units)
    die = layout["die"]
    misses = []
    fail = lambda rule, text: misses.append(f"FAIL {rule} {text}")
    micron = lambda value: f"{value / units:.3f}"

    gds = kdb.Layout()
    gds.read(arguments.gds)
    gds.dbu = 1.0 / units
    top = gds.top_cell()

    def gds_layer(number, datatype):
        index = gds.find_layer(number, datatype)
        return index

    # Size
    die_size = (die[2] - die[0], die[3] - die[1])
    gds_box = top.bbox()
    gds_size = (gds_box.width(), gds_box.height())
    if lef["size"] != die_size:
        fail("size", f"LEF {micron(lef['size'][0])} x {micron(lef['size'][1])} um, database "
             f"{micron(die_size[0])} x {micron(die_size[1])} um")
    if not (gds_box.left >= die[0] and gds_box.bottom >= die[1] and gds_box.right <= die[2] and gds_box.top <= die[3]):
        fail("size", f"GDS extends to {gds_box} beyond the die")
    if lef["origin"] not in (None, (0, 0)) or die[:2] != (0, 0):
        fail("size", f"origin of the LEF {lef['origin']} or the die {die[:2]} is not 0 0")

    # Pin names, directions and uses
    lef_names = set(lef["pins"])
    database_names = set(layout["pins"])
    for name in sorted(lef_names - database_names):
        fail("pins", f"{name} in the LEF, not in the database")
    for name in sorted(database_names - lef_names):
        fail("pins", f"{name} in the database, not in the LEF")
    for name in sorted(lef_names & database_names):
        mine = lef["pins"][name]
        theirs = layout["pins"][name]
        if mine["direction"] != DIRECTIONS.get(theirs["direction"]):
            fail("direction", f"{name}: LEF {mine['direction']}, database {theirs['direction']}")
        if mine["use"] != USES.get(theirs["use"]):
            fail("direction", f"{name}: LEF use {mine['use']}, database {theirs['use']}")

    # Pin shapes against the database and the GDS
    labels = defaultdict(list)
    pin_boxes = defaultdict(list)
    for layer, number in GDS_LAYERS.items():
        index = gds_layer(number, LABEL)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels[(layer, shape.text.string)].append(shape.text.trans.disp)
        index = gds_layer(number, PIN)
        if index is not None:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                pin_boxes[layer].append((box.left, box.bottom, box.right, box.top))
    pin_box_sets = {layer: set(boxes) for layer, boxes in pin_boxes.items()}
    for name in sorted(lef_names & database_names):
        mine = lef["pins"][name]["shapes"]
        theirs = sorted(layout["shapes"][name])
        if mine != theirs:
            fail("shapes", f"{name}: LEF {len(mine)} shapes differ from the database's {len(theirs)}")
        for layer, box in mine:
            if box not in pin_box_sets.get(layer, set()):
                fail("shapes", f"{name}: no GDS pin shape at {layer} {[micron(v) for v in box]}")
        inside = [point for layer, box in mine for point in labels.get((layer, name), [])
                  if box[0] <= point.x <= box[2] and box[1] <= point.y <= box[3]]
        if not inside:
            fail("shapes", f"{name}: no GDS label on any of its shapes")

    # Sides and layers of the signal pins
    table = defaultdict(int)
    for name in sorted(lef_names & database_names):
        pin = lef["pins"][name]
        if pin["use"] != "SIGNAL":
            continue
        for layer, box in pin["shapes"]:
            side = side_of(box, die)
            database_sides = {side_of(other, die) for _, other in layout["shapes"][name]}
            expected = next(edge for pattern, edge in EXPECTED_SIDE if pattern.match(name))
            table[(side, layer)] += 1
            if side != expected or database_sides != {side}:
                fail("sides", f"{name} on {side} ({layer}), database {sorted(database_sides)}, expected {expected}")
            if layer not in SIGNAL_LAYERS:
                fail("layers", f"{name} on {layer}")

    # Supply pins are the TopMetal1 straps
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if pin is None:
            fail("supply", f"no {net} pin")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        boxes = sorted(box for _, box in pin["shapes"])
        straps = sorted(layout["straps"][net])
        if layers != {SUPPLY_LAYER}:
            fail("supply", f"{net} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
        if boxes != straps:
            fail("supply", f"{net}: {len(boxes)} LEF rectangles, {len(straps)} TopMetal1 straps in the database")
        if any(box[3] - box[1] <= box[2] - box[0] for box in boxes):
            fail("supply", f"{net} has a shape that is not an upright strap")

    # Obstructions
    # Every occupied layer up to TopMetal1 is obstructed over its drawn extent
    # in the GDS and over the SRAMs' own obstructions, except within the
    # layer's minimum spacing of a pin on that layer, and no pin is covered.
    coverage = {}
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        obstruction = region(lef["obstructions"].get(layer, []))
        pins = region(box for name in lef_names for shape_layer, box in lef["pins"][name]["shapes"]
                      if shape_layer == layer)
        spacing = layout["spacing"][layer]
        openings = pins.sized(spacing)
        index = gds_layer(GDS_LAYERS[layer], DRAWN)
        extent = kdb.Region(top.bbox_per_layer(index)) if index is not None else kdb.Region()
        needed = (extent - openings) + (region(layout["sram"].get(layer, [])) - openings)
        missing = needed - obstruction
        if not missing.is_empty():
            box = missing.bbox()
            fail("obstruction", f"{layer}: {missing.area() / units ** 2:.1f} um2 drawn or SRAM area not obstructed, "
                 f"within {[micron(v) for v in (box.left, box.bottom, box.right, box.top)]}")
        covered = obstruction & pins
        if not covered.is_empty():
            fail("obstruction", f"{layer}: {covered.count()} pin shapes under an obstruction")
        coverage[layer] = 100.0 * obstruction.area() / ((die[2] - die[0]) * (die[3] - die[1]))

    # TopMetal2 belongs to the chip
    for layer, rects in lef["obstructions"].items():
        if layer not in SIGNAL_LAYERS + [SUPPLY_LAYER]:
            fail("topmetal2", f"LEF obstructs {layer}")
    for name, pin in lef["pins"].items():
        for layer, _ in pin["shapes"]:
            if layer not in SIGNAL_LAYERS + [SUPPLY_LAYER]:
                fail("topmetal2", f"{name} has a shape on {layer}")
    for info_index in gds.layer_indexes():
        info = gds.get_info(info_index)
        if info.layer in (GDS_LAYERS["TopMetal2"], TOP_CUT) and not top.bbox_per_layer(info_index).empty():
            fail("topmetal2", f"GDS has shapes on {info.layer}/{info.datatype}")

    # Summary
    print(f"Block {micron(die_size[0])} x {micron(die_size[1])} um, {len(lef_names)} pins "
          f"({len(lef_names) - 2} signal, VDD {len(layout['straps']['VDD'])} and VSS "
          f"{len(layout['straps']['VSS'])} TopMetal1 straps)")
    for (side, layer), count in sorted(table.items()):
        print(f"  {side:<6} {layer:<8} {count} pins")
        print(f"FIGURE lef_pins_{side}_{layer} {count}")
    for layer, percent in coverage.items():
        print(f"  obstruction on {layer:<9} {percent:.2f}% of the die")
    for miss in misses:
        print(miss)
    print(f"accept_lef {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
