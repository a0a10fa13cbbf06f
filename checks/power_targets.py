#!/usr/bin/env python3
# Current density, feed points, drop shares and drop maps from the sign-off's grid analysis and the flat drop run

import argparse
import collections
import csv
import json
import math
import os
import re
import struct
import subprocess
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
NETS = ("VDD", "VSS")
TOLERANCE = 0.006
NO_CURRENT = 1e-12
SHAPES = {"SHAPE", "STRIPE", "FOLLOWPIN", "DRCFILL", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING",
          "BLOCKRING", "FILLWIRE", "FILLWIREOPC", "BLOCKAGEWIRE"}
BIN = 20.0
# An abstract macro's own grid: its pins, the straps over it and the vias up to TopMetal1
MACRO_GRID = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1"}


class Problems(list):
    def append(self, text):
        if text not in self:
            super().append(text)


# Technology, cell and macro views

def read_lef(path, tech):
    layer = None
    via = None
    properties = False
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            if properties:
                continue
            if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = words[1]
                tech["layers"].setdefault(layer, {})
            elif words[0] == "END" and layer is not None and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "TYPE":
                tech["layers"][layer]["type"] = words[1]
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE" or not re.match(r"^[0-9.eE+-]+$", words[2]):
                    sys.exit("power_targets: %s: only a plain DCCURRENTDENSITY AVERAGE value is read, not: %s"
                             % (path, line.strip()))
                tech["layers"][layer]["limit_ma"] = float(words[2])
            elif words[0] == "VIA" and layer is None and len(words) >= 2:
                via = {"name": words[1], "layers": [], "cuts": 0, "current": None}
            elif via is not None and words[0] == "LAYER":
                via["current"] = words[1]
                via["layers"].append(words[1])
            elif via is not None and words[0] == "RECT":
                if tech["layers"].get(via["current"], {}).get("type") == "CUT":
                    via["cuts"] += 1
            elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via["name"]:
                tech["vias"][via["name"]] = {"layers": via["layers"], "cuts": via["cuts"], "box": None}
                via = None
            elif words[0] in ("MACRO", "SITE") and len(words) >= 2:
                macro = words[1] if words[0] == "MACRO" else None
            elif words[0] == "SIZE" and len(words) >= 4 and macro is not None:
                tech["macros"][macro] = (float(words[1]), float(words[3]))


# Layout: supply wires, vias and cell outlines from the DEF

def def_statements(path, section):
    inside = False
    buffer = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words and words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            buffer.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(buffer)
                buffer = []


def read_def(path, tech, nets):
    layout = {"units": 1000.0, "rects": {net: collections.defaultdict(list) for net in nets},
              "vias": {net: [] for net in nets}, "cells": [], "masters": [], "pins": {net: [] for net in nets},
              "die": None}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                break
    scale = 1.0 / layout["units"]
    layout["die"] = tuple(value * scale for value in layout["die"])

    # Vias of the DEF: arrays by rows and columns, or drawn cuts
    for text in def_statements(path, "VIAS"):
        words = text.replace("(", " ").replace(")", " ").split()
        name = words[1]
        via = {"layers": [], "cuts": 0, "box": None}
        if "+ LAYERS" in " ".join(words):
            at = words.index("LAYERS")
            via["layers"] = words[at + 1:at + 4]
            cut = [float(value) * scale for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
            space = [float(value) * scale for value in words[words.index("CUTSPACING") + 1:
                                                              words.index("CUTSPACING") + 3]]
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]) \
                if "ROWCOL" in words else (1, 1)
            width = columns * cut[0] + (columns - 1) * space[0]
            height = rows * cut[1] + (rows - 1) * space[1]
            dx = dy = 0.0
            for key in ("ORIGIN", "OFFSET"):
                if key in words:
                    offsets = [float(value) * scale for value in words[words.index(key) + 1:words.index(key) + 3]]
                    dx += offsets[0]
                    dy += offsets[1]
            via["cuts"] = rows * columns
            via["box"] = (dx - width / 2, dy - height / 2, dx + width / 2, dy + height / 2)
            if "ENCLOSURE" in words:
                at = words.index("ENCLOSURE")
                bottom_x, bottom_y, top_x, top_y = (float(value) * scale for value in words[at + 1:at + 5])
                box = via["box"]
                via["metal"] = {via["layers"][0]: (box[0] - bottom_x, box[1] - bottom_y, box[2] + bottom_x,
                                                   box[3] + bottom_y),
                                via["layers"][2]: (box[0] - top_x, box[1] - top_y, box[2] + top_x, box[3] + top_y)}
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                layer = match.group(1)
                if layer not in via["layers"]:
                    via["layers"].append(layer)
                if tech["layers"].get(layer, {}).get("type") == "CUT":
                    via["cuts"] += 1
        tech["vias"][name] = via

    # Cell and macro outlines: their own pins are not judged here
    for text in def_statements(path, "COMPONENTS"):
        words = text.replace("(", " ").replace(")", " ").split()
        if len(words) < 3 or words[2] not in tech["macros"]:
            continue
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                x, y = float(words[at + 1]) * scale, float(words[at + 2]) * scale
                width, height = tech["macros"][words[2]]
                if words[at + 3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                layout["cells"].append((words[1], x, y, x + width, y + height))
                layout["masters"].append(words[2])

    # Supply pins: a box on a layer at each port
    for text in def_statements(path, "PINS"):
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match or match.group(1) not in nets:
            continue
        for port in re.split(r"\+ PORT", text):
            box = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not box or not place:
                continue
            if place.group(3) != "N":
                sys.exit("power_targets: %s: a supply pin of %s is rotated" % (path, match.group(1)))
            x, y = float(place.group(1)), float(place.group(2))
            x1, y1, x2, y2 = (float(value) for value in box.groups()[1:])
            layout["pins"][match.group(1)].append((box.group(1), (x + x1, y + y1, x + x2, y + y2)))

    # Supply wires and vias
    for text in def_statements(path, "SPECIALNETS"):
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match or match.group(1) not in nets:
            continue
        net = match.group(1)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            if "POLYGON" in piece:
                sys.exit("power_targets: %s: polygons in the supply wiring are not read" % path)
            rect = re.search(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", piece)
            if rect:
                x1, y1, x2, y2 = (float(value) * scale for value in rect.groups()[1:])
                layout["rects"][net][rect.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            words = piece.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
            layer = words[0]
            width = float(words[1]) * scale
            points = []
            at = 2
            while at < len(words):
                word = words[at]
                if word == "(":
                    x = points[-1][0] if words[at + 1] == "*" else float(words[at + 1]) * scale
                    y = points[-1][1] if words[at + 2] == "*" else float(words[at + 2]) * scale
                    points.append((x, y))
                    at += 4
                    continue
                if word in tech["vias"]:
                    x, y = points[-1]
                    via = tech["vias"][word]
                    box = via["box"] or (-0.5, -0.5, 0.5, 0.5)
                    layout["vias"][net].append({"name": word, "layers": via["layers"], "cuts": via["cuts"],
                                                "x": x, "y": y,
                                                "box": (x + box[0], y + box[1], x + box[2], y + box[3])})
                    # A stack's middle layers are only the vias' own metal
                    for metal, pad in via.get("metal", {}).items():
                        layout["rects"][net][metal].append((x + pad[0], y + pad[1], x + pad[2], y + pad[3]))
                elif word == "+" or word in SHAPES:
                    pass
                elif word in ("MASK", "STYLE"):
                    at += 1
                else:
                    sys.exit("power_targets: %s: unread word %s in the wiring of %s" % (path, word, net))
                at += 1
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                layout["rects"][net][layer].append((min(x1, x2) - half, min(y1, y2) - half,
                                                    max(x1, x2) + half, max(y1, y2) + half))
    return layout


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Index:
    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = collections.defaultdict(list)
        for number, box in enumerate(boxes):
            for column in range(int(math.floor(box[0] / BIN)), int(math.floor(box[2] / BIN)) + 1):
                for row in range(int(math.floor(box[1] / BIN)), int(math.floor(box[3] / BIN)) + 1):
                    self.bins[(column, row)].append(number)

    def holding(self, x, y):
        for number in self.bins.get((int(math.floor(x / BIN)), int(math.floor(y / BIN))), ()):
            box = self.boxes[number]
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                yield box


# The sign-off's grid analysis of one net

def read_log(path, net=None):
    # A log of several nets gives the block of the one named
    figures = {}
    current = None
    with open(path) as stream:
        for line in stream:
            named = re.match(r"\s*Net\s*:\s*(\S+)", line)
            if named:
                current = named.group(1)
            match = re.match(r"\s*(Total power|Supply voltage|Worstcase IR drop)\s*:\s*([0-9.eE+-]+)", line)
            if match and (net is None or current == net):
                figures[match.group(1)] = float(match.group(2))
    return figures


def read_sources(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("set ::so::sources"):
                found = re.findall(r'\[list "(\S+)" \[list "(-?[\d.]+)" "(-?[\d.]+)" "(-?[\d.]+)" "(-?[\d.]+)"\]\]', line)
                return [(layer, tuple(float(value) for value in box)) for layer, *box in found]
    return []


def signoff_inputs(level, net, folder, layout, problems):
    current_csv = os.path.join(folder, "ir", "%s.current.csv" % net)
    log = os.path.join(folder, "ir", "%s.log" % net)
    script = os.path.join(folder, "ir", "%s.tcl" % net)
    for path in (current_csv, log, script):
        if not os.path.exists(path):
            problems.append("%s %s: no %s" % (level, net, path))
            return None
    figures = read_log(log)
    units = layout["units"]
    sources = [(layer, tuple(value / units for value in box)) for layer, box in read_sources(script)]
    return current_csv, figures, sources, log


def flat_inputs(level, net, folder, layout, problems):
    # The flat run feeds each net at the top's pins, and its log holds both nets
    current_csv = os.path.join(folder, "%s.current.csv" % net)
    log = os.path.join(folder, "flat_drop.log")
    for path in (current_csv, log):
        if not os.path.exists(path):
            problems.append("%s %s: no %s" % (level, net, path))
            return None
    units = layout["units"]
    sources = [(layer, tuple(value / units for value in box)) for layer, box in layout["pins"][net]]
    return current_csv, read_log(log, net), sources, log


def judge_net(level, net, inputs, tech, layout, supply, factor, args, problems):
    current_csv, figures, sources, log = inputs
    if "Total power" not in figures or "Supply voltage" not in figures:
        problems.append("%s %s: no total power or supply in %s" % (level, net, log))
        return None
    if not sources:
        problems.append("%s %s: no feed points for %s" % (level, net, current_csv))
        return None

    wires = {layer: Index(boxes) for layer, boxes in layout["rects"][net].items()}
    vias = collections.defaultdict(list)
    for via in layout["vias"][net]:
        vias[tuple(sorted(layer for layer in via["layers"] if tech["layers"].get(layer, {}).get("type") != "CUT"))] \
            .append(via)
    # The solver joins a via to the nearest node of each layer, which can lie a little outside its cuts
    reach = args.via_reach
    via_index = {pair: Index([grow(via["box"], reach) for via in members]) for pair, members in vias.items()}
    via_of_box = {pair: {grow(via["box"], reach): via for via in members} for pair, members in vias.items()}
    cells = Index([outline[1:] for outline in layout["cells"]])
    srams = Index([grow(outline[1:], args.estimate_reach) for outline, master in zip(layout["cells"], layout["masters"])
                   if master in args.estimate_macro])

    worst_wire = {}
    via_load = {}
    counts = collections.Counter()
    at_source = [0.0] * len(sources)
    with open(current_csv) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7 or "Current" not in header[6]:
            problems.append("%s %s: unexpected columns in %s: %s" % (level, net, current_csv, header))
            return None
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), \
                float(row[5]), abs(float(row[6]))

            # Current at each feed point: segments with one end inside it
            for number, (layer, box) in enumerate(sources):
                inside0 = layer0 == layer and box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
                inside1 = layer1 == layer and box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]
                if inside0 != inside1:
                    at_source[number] += amps

            if layer0 != layer1:
                pair = tuple(sorted((layer0, layer1)))
                found = None
                best = None
                candidates = []
                if pair in via_index:
                    candidates = list(via_index[pair].holding(x0, y0)) + list(via_index[pair].holding(x1, y1))
                for box in candidates:
                    via = via_of_box[pair][box]
                    distance = abs(via["x"] - (x0 + x1) / 2) + abs(via["y"] - (y0 + y1) / 2)
                    if best is None or distance < best:
                        found, best = via, distance
                if found is None:
                    if any(True for _ in cells.holding(x0, y0)) or any(True for _ in cells.holding(x1, y1)):
                        counts["via inside a cell or macro"] += 1
                    elif amps < NO_CURRENT:
                        counts["via unmatched, under 1 pA"] += 1
                    else:
                        counts["via unmatched"] += 1
                        if counts["via unmatched"] <= 5:
                            problems.append("%s %s: no via for %s" % (level, net, ",".join(row)))
                    continue
                load = via_load.setdefault(id(found), [0, 0.0, 0.0, found])
                load[0] += 1
                load[1] += amps
                load[2] = max(load[2], amps)
                counts["via"] += 1
                continue

            if abs(x0 - x1) < 1e-9 and abs(y0 - y1) < 1e-9:
                counts["zero length"] += 1
                continue
            across = abs(x0 - x1) < abs(y0 - y1)
            width = 0.0
            for box in wires[layer0].holding(x0, y0) if layer0 in wires else ():
                if box[0] - TOLERANCE <= x1 <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y1 <= box[3] + TOLERANCE:
                    width = max(width, (box[2] - box[0]) if across else (box[3] - box[1]))
            if width == 0.0:
                if any(True for _ in cells.holding(x0, y0)) or any(True for _ in cells.holding(x1, y1)):
                    counts["wire inside a cell or macro"] += 1
                elif amps < NO_CURRENT:
                    counts["wire unmatched, under 1 pA"] += 1
                else:
                    counts["wire unmatched"] += 1
                    if counts["wire unmatched"] <= 5:
                        problems.append("%s %s: no supply wire under %s" % (level, net, ",".join(row)))
                continue
            counts["wire"] += 1
            limit = tech["layers"].get(layer0, {}).get("limit_ma")
            if limit is None:
                problems.append("%s %s: %s has no DCCURRENTDENSITY" % (level, net, layer0))
                limit = float("nan")
            share = amps * 1e3 * factor / (limit * width)
            if layer0 not in worst_wire or share > worst_wire[layer0][0]:
                worst_wire[layer0] = (share, amps * 1e3 * factor, width, limit, (x0 + x1) / 2, (y0 + y1) / 2,
                                      layer0 in MACRO_GRID
                                      and any(True for _ in srams.holding((x0 + x1) / 2, (y0 + y1) / 2)))

    # Cuts: each via's current spread evenly over its cuts, taking its busiest connection as typical
    worst_cut = {}
    for load in via_load.values():
        count, total, busiest, via = load
        cut_layers = [layer for layer in via["layers"] if tech["layers"].get(layer, {}).get("type") == "CUT"]
        if not cut_layers or via["cuts"] <= 0:
            problems.append("%s %s: via %s has no cuts" % (level, net, via["name"]))
            continue
        layer = cut_layers[0]
        per_cut = busiest * count / via["cuts"] * 1e3 * factor
        limit = tech["layers"][layer].get("limit_ma")
        if limit is None:
            problems.append("%s %s: %s has no DCCURRENTDENSITY" % (level, net, layer))
            continue
        share = per_cut / limit
        if layer not in worst_cut or share > worst_cut[layer][0]:
            worst_cut[layer] = (share, per_cut, total * 1e3 * factor / via["cuts"], via["cuts"], limit,
                                via["x"], via["y"], via["name"],
                                layer in MACRO_GRID and any(True for _ in srams.holding(via["x"], via["y"])))

    # The ground net's log gives 0 V: both nets carry the power over the supply's voltage
    supply_current = figures["Total power"] / supply
    return {"power_w": figures["Total power"], "supply_v": figures["Supply voltage"],
            "drop_v": figures.get("Worstcase IR drop"), "wires": worst_wire, "cuts": worst_cut,
            "sources": [(layer, box, amps) for (layer, box), amps in zip(sources, at_source)],
            "fed_a": sum(at_source),
            "counts": dict(counts), "supply_current": supply_current}


# Drop maps

FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "%": "101001010100101", "-": "000000111000000", "_": "000000000000111", "a": "000011101101011",
    "t": "010111010010011", "o": "000111101101111", "p": "000111101111100", "r": "000111100100100",
    "i": "010000010010010", "n": "000110101101101", "c": "000111100100111", "e": "111101111100111",
    "l": "110010010010111", "f": "011010111010010", "s": "000111110011111", "u": "000101101101111",
    "x": "000101010010101", "d": "001001111101111", "w": "000101101111111", "g": "111101111001111",
    "R": "110101110101101", "P": "110101110100100", "T": "111010010010010", "C": "111100100100111",
    "I": "111010010010111", "N": "101111111111101", "O": "111101101101111", "E": "111100111100111",
}


def text_pixels(image, x, y, text, size, colour):
    for letter in text:
        pattern = FONT.get(letter, FONT[" "])
        for index, bit in enumerate(pattern):
            if bit == "1":
                for dy in range(size):
                    for dx in range(size):
                        px, py = x + (index % 3) * size + dx, y + (index // 3) * size + dy
                        if 0 <= py < len(image) and 0 <= px < len(image[0]):
                            image[py][px] = colour
        x += 4 * size


def colour_of(share):
    share = min(1.0, max(0.0, share))
    stops = [(0.0, (20, 20, 120)), (0.25, (0, 120, 220)), (0.5, (0, 200, 80)), (0.75, (240, 220, 0)),
             (1.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def drop_map(level, maps_in, layout, path, factor, times, size, problems):
    x0, y0, x1, y1 = layout["die"]
    width = size
    height = max(40, int(round(width * (y1 - y0) / (x1 - x0))))
    if height > size:
        height, width = size, max(40, int(round(size * (x1 - x0) / (y1 - y0))))
    maps = {}
    worst = {}
    for net in NETS:
        voltage_csv, supply = maps_in[net]
        if not os.path.exists(voltage_csv) or supply is None:
            problems.append("%s %s: no voltage map or supply" % (level, net))
            return None
        grid = [[None] * width for _ in range(height)]
        count = 0
        with open(voltage_csv) as stream:
            reader = csv.DictReader(stream)
            for row in reader:
                volts = float(row["Voltage"])
                drop = supply - volts if supply > 0 else volts
                column = min(width - 1, max(0, int((float(row["X location"]) - x0) / (x1 - x0) * width)))
                line = min(height - 1, max(0, int((y1 - float(row["Y location"])) / (y1 - y0) * height)))
                if grid[line][column] is None or drop > grid[line][column]:
                    grid[line][column] = drop
                count += 1
        if not count:
            problems.append("%s %s: empty voltage map" % (level, net))
            return None

        # Close the gaps between cell rows, which are finer than the picture's pixels
        for _ in range(2):
            filled = [row[:] for row in grid]
            for line in range(height):
                for column in range(width):
                    if grid[line][column] is None:
                        near = [grid[y][x] for y in range(max(0, line - 1), min(height, line + 2))
                                for x in range(max(0, column - 1), min(width, column + 2)) if grid[y][x] is not None]
                        if near:
                            filled[line][column] = max(near)
            grid = filled
        maps[net] = grid
        worst[net] = max(value for row in grid for value in row if value is not None)
    scale = max(worst.values()) or 1e-6

    # Both nets on one scale, VDD above VSS, with the bar and its range, drawn at the judged power
    label = 22
    bar = 60
    canvas = [[(255, 255, 255)] * (width + bar + 10) for _ in range(2 * (height + label) + 30)]
    for number, net in enumerate(NETS):
        top = number * (height + label) + label
        text_pixels(canvas, 4, top - 18, "%s %s drop to %.2f mV at %.2fx" % (
            level.replace("rrf_", ""), net, worst[net] * factor * 1e3, times), 3, (0, 0, 0))
        for line in range(height):
            for column in range(width):
                value = maps[net][line][column]
                canvas[top + line][column] = (70, 70, 70) if value is None else colour_of(value / scale)
    span = 2 * height + label
    for line in range(span):
        colour = colour_of(1.0 - line / max(1, span - 1))
        for column in range(width + 10, width + 30):
            canvas[label + line][column] = colour
    text_pixels(canvas, width + 4, 2, "%.1f" % (scale * factor * 1e3), 2, (0, 0, 0))
    text_pixels(canvas, width + 4, label + span + 6, "0 mV", 2, (0, 0, 0))
    write_png(path, canvas)
    return worst


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule, ""]


def level_tables(level, source, results, worst, supply, args):
    """RST tables of one level: worst segment of each layer and cut, feed points, drop."""
    title = "%s, %s" % ({"rrf_partition": "Partition", "rrf_core": "Top", "flat": "Flat die"}.get(level, level),
                        source)
    text = [title, "-" * len(title), ""]
    rows = []
    for net in NETS:
        result = results.get(net)
        if result is None:
            continue
        for layer, (share, milliamps, width, limit, x, y, estimate) in sorted(result["wires"].items()):
            rows.append((net, layer, "%.1f, %.1f" % (x, y), "%.3f" % milliamps, "%.3f" % (limit * width),
                         "%.1f%%" % (share * 100), "%.2f um wide%s" % (width, ", estimate" if estimate else "")))
        for layer, (share, per_cut, mean, cuts, limit, x, y, name, estimate) in sorted(result["cuts"].items()):
            rows.append((net, layer, "%.1f, %.1f" % (x, y), "%.4f" % per_cut, "%.3f" % limit,
                         "%.1f%%" % (share * 100), "%d cuts%s" % (cuts, ", estimate" if estimate else "")))
    text.append("Worst segment of each layer at %.2f times the peak workload's power, and the busiest cut of each "
                "via layer:" % args.scale)
    text.append("")
    text += rst_table(("Net", "Layer", "At (um)", "mA", "Limit (mA)", "Of limit", "Note"), rows)
    rows = []
    for net in NETS:
        result = results.get(net)
        if result is None:
            continue
        for number, (layer, box, amps) in enumerate(result["sources"]):
            rows.append((net, number, "%.2f" % ((box[0] + box[2]) / 2), "%.2f" % ((box[1] + box[3]) / 2),
                         "%.2f" % (amps * 1e3 * result["factor"])))
        rows.append((net, "total", "", "", "%.2f" % (result["fed_a"] * 1e3 * result["factor"])))
    text.append("Current of each feed point (mA):")
    text.append("")
    text += rst_table(("Net", "Point", "x (um)", "y (um)", "mA"), rows)
    if worst is not None:
        factor = results[NETS[0]]["factor"] if results.get(NETS[0]) else 1.0
        text.append("Worst drop: " + ", ".join("%s %.2f mV (%.3f%%)" % (net, worst[net] * factor * 1e3,
                                                                       worst[net] * factor / supply * 100)
                                              for net in NETS) + ".")
        text.append("")
    return text



def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", default=[], metavar="NAME=SIGNOFF_FOLDER=SHARE_PCT[=DEF]")
    parser.add_argument("--flat", metavar="NAME=FOLDER", help="a flat drop run's folder, already at the scaled power")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro views, for their outlines")
    parser.add_argument("--via-reach", type=float, default=3.0, help="um from a via's cuts to the nodes it joins")
    parser.add_argument("--scale", type=float, default=1.25, help="times the workload's power")
    parser.add_argument("--em-share", type=float, default=0.70, help="of the LEF's current limit")
    parser.add_argument("--total-pct", type=float, default=2.0, help="drop of all levels at the scaled power")
    parser.add_argument("--estimate-macro", action="append", default=[],
                        help="a macro whose supply model is abstract: figures on it are estimates")
    parser.add_argument("--estimate-reach", type=float, default=2.0, help="um round such a macro")
    parser.add_argument("--tables", help="RST tables of every level")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pictures", required=True)
    parser.add_argument("--picture-size", type=int, default=900, help="pixels along a map's longer side")
    args = parser.parse_args()
    if not args.level and not args.flat:
        parser.error("give --level or --flat")
    problems = Problems()
    lines = []
    tables = []
    drops = {}

    tech = {"layers": {}, "vias": {}, "macros": {}}
    for path in [args.tech_lef] + args.lef:
        if not os.path.exists(path):
            problems.append("missing view %s" % path)
            continue
        read_lef(path, tech)
    limits = {name: layer["limit_ma"] for name, layer in tech["layers"].items() if "limit_ma" in layer}
    lines.append("Power targets at %.2f times the workload's power; current limit %.0f%% of the LEF's" % (
        args.scale, args.em_share * 100))
    lines.append("limits (mA/um, mA a cut): " + ", ".join("%s %g" % item for item in limits.items()))
    lines.append("")
    os.makedirs(args.pictures, exist_ok=True)

    levels = [("signoff",) + tuple(item.split("=")) for item in args.level]
    if args.flat:
        levels.append(("flat",) + tuple(args.flat.split("=")) + ("",))
    for kind, level, folder, share_pct, *current in levels:
        print("power: %s from %s" % (level, folder))
        flat = kind == "flat"
        definition = os.path.join(folder, "flat.def" if flat else os.path.join("layout", "final.def"))
        report = os.path.join(folder, "report.json")
        if not os.path.exists(definition):
            problems.append("%s: no layout in %s (%s)" % (level, folder, os.path.basename(definition)))
            lines += ["%s: not run, no results in %s" % (level, folder), ""]
            continue

        # The sign-off's results must be of the layout that is checked
        if current and current[0]:
            same = subprocess.run([sys.executable, os.path.join(HERE, "same_layout.py"), definition, current[0]])
            if same.returncode != 0:
                problems.append("%s: the sign-off in %s read another layout than %s" % (level, folder, current[0]))

        # Without the run's report the workload's power is unknown, but the rest can still be judged
        figures = {}
        if os.path.exists(report):
            with open(report) as stream:
                figures = json.load(stream).get("figures", {})
        layout = read_def(definition, tech, NETS)
        if flat:
            log = os.path.join(folder, "flat_drop.log")
            logs = {net: read_log(log, net) if os.path.exists(log) else {} for net in NETS}
            voltage = {net: os.path.join(folder, "%s.voltage.csv" % net) for net in NETS}
        else:
            logs = {net: read_log(os.path.join(folder, "ir", "%s.log" % net))
                    if os.path.exists(os.path.join(folder, "ir", "%s.log" % net)) else {} for net in NETS}
            voltage = {net: os.path.join(folder, "ir", "%s.voltage.csv" % net) for net in NETS}
        supply = logs["VDD"].get("Supply voltage", 0.0)
        if supply <= 0.0:
            problems.append("%s: no supply voltage in the VDD log" % level)
            supply = float("nan")
        factor = 1.0 if flat else args.scale
        lines.append("%s (%s)" % (level, folder))
        workload_mw = figures.get("power_mw")
        results = {}
        for net in NETS:
            inputs = (flat_inputs if flat else signoff_inputs)(level, net, folder, layout, problems)
            result = None if inputs is None else judge_net(level, net, inputs, tech, layout, supply, factor, args,
                                                           problems)
            if result is None:
                lines.append("  %s: not judged" % net)
                continue
            result["factor"] = factor
            results[net] = result
            print("power: %s %s: %d wire and %d via segments judged" % (level, net, result["counts"].get("wire", 0),
                                                                        result["counts"].get("via", 0)))

            # Power the currents stand for
            if flat:
                lines.append("  %s: currents at %.2f mW, already %.2f times the workloads' power" % (
                    net, result["power_w"] * 1e3, args.scale))
            elif workload_mw:
                ratio = result["power_w"] * 1e3 / workload_mw
                lines.append("  %s: currents at %.2f mW, the workload's %.2f mW (ratio %.3f), judged at %.2f times" % (
                    net, result["power_w"] * 1e3, workload_mw, ratio, args.scale))
                if abs(ratio - 1.0) > 0.01:
                    problems.append("%s %s: the grid analysis used %.2f mW, not the workload's %.2f mW" % (
                        level, net, result["power_w"] * 1e3, workload_mw))
            else:
                problems.append("%s: no power_mw in %s, so the currents' power is not confirmed" % (level, report))
                lines.append("  %s: currents at %.2f mW, the workload's power unknown, judged at %.2f times" % (
                    net, result["power_w"] * 1e3, args.scale))

            # Current density
            lines.append("  %-10s %8s %8s %8s %9s  %s" % ("layer", "mA", "width", "limit", "of limit", "at (um)"))
            for layer, (share, milliamps, width, limit, x, y, estimate) in sorted(result["wires"].items()):
                verdict = ("" if share <= args.em_share else "  over") + ("  estimate" if estimate else "")
                lines.append("  %-10s %8.3f %8.2f %8.3f %8.1f%%  %.1f %.1f%s" % (
                    layer, milliamps, width, limit * width, share * 100, x, y, verdict))
                if not share <= args.em_share:
                    problems.append("%s %s: %s carries %.3f mA in %.2f um at (%.1f, %.1f), %.0f%% of its limit" % (
                        level, net, layer, milliamps, width, x, y, share * 100))
            lines.append("  %-10s %8s %8s %8s %9s  %s" % ("cut layer", "mA/cut", "mean", "limit", "of limit",
                                                           "via at (um)"))
            for layer, (share, per_cut, mean, cuts, limit, x, y, name, estimate) in sorted(result["cuts"].items()):
                verdict = ("" if share <= args.em_share else "  over") + ("  estimate" if estimate else "")
                lines.append("  %-10s %8.4f %8.4f %8.3f %8.1f%%  %s of %d cuts at %.1f %.1f%s" % (
                    layer, per_cut, mean, limit, share * 100, name, cuts, x, y, verdict))
                if not share <= args.em_share:
                    problems.append("%s %s: %s carries %.4f mA a cut in %s at (%.1f, %.1f), %.0f%% of its limit" % (
                        level, net, layer, per_cut, name, x, y, share * 100))
            counts = result["counts"]
            lines.append("  segments: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))
            if counts.get("wire unmatched") or counts.get("via unmatched"):
                problems.append("%s %s: %d wire and %d via segments lie on no supply shape" % (
                    level, net, counts.get("wire unmatched", 0), counts.get("via unmatched", 0)))

            # Feed points
            lines.append("  feed points at %.2f times (mA):" % args.scale)
            for number, (layer, box, amps) in enumerate(result["sources"]):
                lines.append("    %2d  %-9s x %8.2f  y %8.2f  %8.3f" % (number, layer, (box[0] + box[2]) / 2,
                                                                      (box[1] + box[3]) / 2, amps * 1e3 * factor))
            drawn = result["supply_current"]
            lines.append("    total %.3f mA, the net draws %.3f mA" % (result["fed_a"] * 1e3 * factor,
                                                                       drawn * 1e3 * factor))
            if abs(result["fed_a"] - drawn) > 0.02 * drawn:
                problems.append("%s %s: the feed points carry %.3f mA, not the %.3f mA drawn" % (
                    level, net, result["fed_a"] * 1e3 * factor, drawn * 1e3 * factor))
            if any(amps <= 0.0 for _, _, amps in result["sources"]):
                problems.append("%s %s: a feed point carries no current" % (level, net))

        # Drop map and share
        picture = os.path.join(args.pictures, "%s_drop.png" % level)
        maps_in = {net: (voltage[net], logs[net].get("Supply voltage")) for net in NETS}
        worst = drop_map(level, maps_in, layout, picture, factor, args.scale, args.picture_size, problems)
        if worst is not None:
            percent = {net: drop / supply * 100 for net, drop in worst.items()}
            if flat:
                lines.append("  drop at %.2f times: " % args.scale + ", ".join(
                    "%s %.3f%% (%.2f mV)" % (net, percent[net], worst[net] * 1e3) for net in NETS))
            else:
                drops[level] = max(percent.values())
                # Sign-off holds each level to its share; this line only sets the two side by side
                within = "within" if drops[level] <= float(share_pct) else "over"
                own = figures.get("ir_drop_pct")
                own = "%.3f" % own if isinstance(own, (int, float)) else "unknown"
                lines.append("  drop at the workload's power: " + ", ".join(
                    "%s %.3f%% (%.2f mV)" % (net, percent[net], worst[net] * 1e3) for net in NETS)
                    + "; %s its share of %s%% (sign-off's ir_drop_pct %s)" % (within, share_pct, own))
            lines.append("  map at %.2f times: %s" % (args.scale, picture))
            print("power: %s drop map in %s" % (level, picture))
        lines.append("")
        source = ("flat drop run in %s" if flat else "sign-off run %s") % folder
        tables += level_tables(level, source, results, worst, supply, args)

    # Both levels' drops add
    if args.level and len(drops) == len(args.level):
        total = sum(drops.values()) * args.scale
        lines.append("total drop at %.2f times: %s = %.3f%% (limit %.1f%%)" % (
            args.scale, " + ".join("%s %.3f%%" % (level, value * args.scale) for level, value in drops.items()),
            total, args.total_pct))
        if total > args.total_pct:
            problems.append("the levels' drops add up to %.3f%% at %.2f times, over %.1f%%" % (
                total, args.scale, args.total_pct))
    elif args.level:
        lines.append("total drop: not judged, a level has no drop map")
    lines.append("")
    lines += ["FAIL: %s" % problem for problem in problems]
    lines.append("POWER TARGETS FAIL" if problems else "POWER TARGETS PASS")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.tables:
        title = "Power reports"
        preamble = [title, "=" * len(title), "",
                    "Written by ``make power-reports`` (``checks/power_targets.py``) at %.2f times the peak "
                    "workload's power," % args.scale,
                    "from the runs named in each section. A via layer's figure is that of its busiest cut. A "
                    "figure marked",
                    "estimate lies on an SRAM's own grid, so it rests on the SRAM's Liberty power at the typical "
                    "corner and",
                    "on the abstract supply pins of its LEF.", ""]
        with open(args.tables, "w") as stream:
            stream.write("\n".join(preamble + tables))
        print("power: tables in %s" % args.tables)
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
