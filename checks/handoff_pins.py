# Pins and outline of the hand-off LEF against the GDS

import argparse
import collections
import os
import sys

import klayout.db as db

PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def technology():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    tech = db.Technology()
    tech.load(os.path.join(platform, "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology names its map file relative to the layout's folder: give it in full
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = []
    config.read_lef_with_def = False
    config.produce_lef_labels = True
    config.pin_property_name = 1
    return options


# {name: {(layer, (left, bottom, right, top))}} of the pin shapes in a cell, named by property or label
def lef_pins(path, level):
    layout = db.Layout()
    layout.read(path, technology())
    cell = layout.cell(level)
    if cell is None:
        raise RuntimeError(f"{path} has no macro {level}")
    pins = collections.defaultdict(set)
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if info.layer == 189 and info.datatype == 4:
                outline = shape.bbox()
            elif info.datatype == PIN_DATATYPE and shape.property(1) is not None:
                box = shape.bbox()
                pins[str(shape.property(1))].add((info.layer, (box.left, box.bottom, box.right, box.top)))
    return layout.dbu, outline or cell.bbox(), pins


def gds_pins(path, level):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(level)
    if cell is None:
        raise RuntimeError(f"{path} has no cell {level}")
    shapes = collections.defaultdict(list)
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if info.datatype == PIN_DATATYPE and not shape.is_text():
                shapes[info.layer].append(shape.bbox())
            elif info.datatype == LABEL_DATATYPE and shape.is_text():
                labels[info.layer].append((shape.text_string, shape.text.position()))
    pins = collections.defaultdict(set)
    unlabelled = []
    for layer, boxes in shapes.items():
        for box in boxes:
            names = {name for name, position in labels[layer] if box.contains(position)}
            shape = (layer, (box.left, box.bottom, box.right, box.top))
            if len(names) == 1:
                pins[names.pop()].add(shape)
            else:
                unlabelled.append(shape)
    return layout.dbu, cell.bbox(), pins, unlabelled


def compare(level, lef, gds):
    lef_dbu, lef_outline, lef_found = lef_pins(lef, level)
    gds_dbu, gds_outline, gds_found, unlabelled = gds_pins(gds, level)
    misses = []
    if abs(lef_dbu - gds_dbu) > 1e-9:
        misses.append(f"database units {lef_dbu} in the LEF, {gds_dbu} in the GDS")
    if lef_outline != gds_outline:
        misses.append(f"outline {lef_outline} in the LEF, {gds_outline} in the GDS")

    # A port of several shapes has one label in the GDS: name its other shapes by the LEF's
    # shape on the same place, if that pin has a label somewhere
    owners = {shape: name for name, shapes in lef_found.items() for shape in shapes}
    named = 0
    for shape in unlabelled:
        name = owners.get(shape)
        if name is None or name not in gds_found:
            misses.append(f"pin shape {shape} of the GDS carries no label and is no pin of the LEF")
            continue
        gds_found[name].add(shape)
        named += 1
    for name in sorted(set(lef_found) | set(gds_found)):
        mine, theirs = lef_found.get(name, set()), gds_found.get(name, set())
        if not theirs:
            misses.append(f"pin {name} is in the LEF only")
        elif not mine:
            misses.append(f"pin {name} is in the GDS only")
        elif {layer for layer, _ in mine} != {layer for layer, _ in theirs}:
            misses.append(f"pin {name} is on layers {sorted({layer for layer, _ in mine})} in the LEF, "
                          f"{sorted({layer for layer, _ in theirs})} in the GDS")
        elif mine != theirs:
            misses.append(f"pin {name} has {len(mine)} shapes in the LEF and {len(theirs)} in the GDS, "
                          f"{len(mine ^ theirs)} of them different")
    layers = collections.Counter(layer for shapes in lef_found.values() for layer, _ in shapes)
    print(f"pins: {level} LEF {len(lef_found)} pins, {sum(layers.values())} shapes on layers "
          f"{dict(sorted(layers.items()))}, outline {lef_outline}; GDS {len(gds_found)} pins, "
          f"{sum(len(shapes) for shapes in gds_found.values())} shapes ({named} without a label of their own), "
          f"outline {gds_outline}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and outline of hand-off LEF and GDS files")
    parser.add_argument("--level", action="append", required=True, help="NAME=LEF=GDS")
    arguments = parser.parse_args()
    failed = 0
    for entry in arguments.level:
        level, lef, gds = entry.split("=")
        for path in (lef, gds):
            if not os.path.exists(path):
                print(f"MISS {level}: {path} is missing")
                failed += 1
        if failed:
            continue
        misses = compare(level, lef, gds)
        for miss in misses[:20]:
            print(f"MISS {level}: {miss}")
        if len(misses) > 20:
            print(f"MISS {level}: and {len(misses) - 20} more")
        failed += len(misses)
    print("PINS PASS: the LEF and the GDS agree" if not failed else f"PINS FAIL: {failed} misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
