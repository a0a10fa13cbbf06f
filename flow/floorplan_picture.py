# Floorplan picture of the top from its final DEF

import collections
import os
import re
import struct
import sys
import zlib

import pya


# KLayout drops the message and status of sys.exit: print, then leave with 1
def fail(message):
    print(f"floorplan: {message}", file=sys.stderr, flush=True)
    os._exit(1)


# Regions of the strip by the instance's first name, and their colours
REGIONS = [
    ("fitter", ("u_fitter",), 0xF28E2B),
    ("AHB-Lite slave", ("u_regs",), 0x59A14F),
    ("TAP, test mode and BIST control", ("u_tap", "u_test", "u_bist"), 0xB07AA1),
    ("event buffer and dispatch", ("u_evbuf",), 0x4E79A7),
    ("pitch stages", ("u_chan", "u_config_", "g_stats", "g_column_stage"), 0x76B7B2),
]
OTHER_COLOUR = 0xBAB0AC
PARTITION_COLOUR = 0xE8E8E8
MACRO_COLOUR = 0x5B5B5B
BLOCK_MACRO_COLOUR = 0xB0B0B0
SUPPLY_COLOURS = {"VDD": 0xE15759, "VSS": 0x2F4B7C}
# Nets with more loads than this are clocks, resets and enables: they do not tell a cell's region.
# Clock tree cells join no region.
REGION_NET_LIMIT = 12
CLOCK_TREE = ("clkbuf_", "clkload")


def sizes_of(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, encoding="latin-1") as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    placed = {}
    units = 1000.0
    with open(path, encoding="latin-1") as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return placed


def nets_and_pins(path):
    nets = []
    supplies = collections.defaultdict(list)
    units = 1000.0
    with open(path, encoding="latin-1") as stream:
        section = None
        current = None
        supply = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("PINS", "NETS")):
                section = line.split()[0]
            elif line.startswith(("END PINS", "END NETS")):
                section = None
            elif section == "PINS":
                words = line.split()
                if words[:1] == ["-"]:
                    supply = words[1] if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND") else None
                    layer = None
                elif supply and "LAYER" in words:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line.split("LAYER", 1)[1])]
                    layer = numbers
                elif supply and ("FIXED" in words or "PLACED" in words) and layer:
                    x, y = [int(word) for word in re.findall(r"-?\d+", line)][:2]
                    supplies[supply].append(((x + layer[0]) / units, (y + layer[1]) / units,
                                             (x + layer[2]) / units, (y + layer[3]) / units))
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    current = []
                    nets.append(current)
                if current is not None:
                    head = line.split("+", 1)[0]
                    current += [name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                                if name != "PIN"]
                    if "+" in line or line.rstrip().endswith(";"):
                        current = None
    return nets, supplies


def region_of(name):
    for index, (_, prefixes, _) in enumerate(REGIONS):
        if name.startswith(prefixes):
            return index
    return None


# Each cell takes the region of the nearest named register through nets of few loads
def assign_regions(placed, nets):
    region = {name: region_of(name) for name in placed}
    region = {name: index for name, index in region.items() if index is not None}
    neighbours = collections.defaultdict(list)
    for net in nets:
        if 1 < len(net) <= REGION_NET_LIMIT:
            for name in net:
                neighbours[name].append(net)
    queue = collections.deque(region)
    while queue:
        name = queue.popleft()
        for net in neighbours[name]:
            for other in net:
                if other not in region and other in placed and not other.startswith(CLOCK_TREE):
                    region[other] = region[name]
                    queue.append(other)
    return region


def box_of(x, y, size, orient):
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return pya.DBox(x, y, x + width, y + height)


def label(cell, layer, text, x, y, size, centred=True, ground=None):
    shape = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    shape.size = size
    shape.valign = pya.VAlign.VAlignCenter
    if centred:
        shape.halign = pya.HAlign.HAlignCenter
    cell.shapes(layer).insert(shape)
    # A character of the drawing font is at most about 0.8 of the text size wide
    if ground is not None:
        half = 0.42 * size * len(text) + 0.3 * size
        cell.shapes(ground).insert(pya.DBox(x - half, y - 0.75 * size, x + half, y + 0.75 * size))


placed = components(def_file)
block_placed = components(block_def)
nets, supplies = nets_and_pins(def_file)
sizes = sizes_of(lefs.split())
if not placed or not nets:
    fail(f"no components or nets in {def_file}")
regions = assign_regions(placed, nets)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


# Die, partitions with their SRAMs, slot SRAMs, cells by region
with open(def_file, encoding="latin-1") as stream:
    for line in stream:
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0] / 1000, numbers[1] / 1000, numbers[2] / 1000, numbers[3] / 1000)
            break
top.shapes(layer("die")).insert(die)
counts = collections.Counter()
partitions = []
slots = []
for name, (master, x, y, orient) in sorted(placed.items()):
    if master not in sizes:
        fail(f"no size for {master}")
    box = box_of(x, y, sizes[master], orient)
    if master == "rrf_partition":
        partitions.append((name, box))
        top.shapes(layer("partition")).insert(box)
        for block_name, (block_master, bx, by, block_orient) in block_placed.items():
            if block_master.startswith("RM_IHPSG13"):
                top.shapes(layer("block macro")).insert(box_of(x + bx, y + by, sizes[block_master], block_orient))
    elif master.startswith("RM_IHPSG13"):
        slots.append((name, box))
        top.shapes(layer("macro")).insert(box)
    elif master.startswith("sg13g2_fill"):
        continue
    else:
        index = regions.get(name)
        top.shapes(layer(index if index is not None else "other")).insert(box)
        counts[index] += 1
for supply, boxes in supplies.items():
    for box in boxes:
        top.shapes(layer(supply)).insert(pya.DBox(*box))

# Labels, and a legend below the die
text = layer("text")
text_size = 34.0
for name, box in partitions:
    label(top, text, f"{name} (rrf_partition)", box.center().x, box.top - 80, text_size * 1.3)
for name, box in slots:
    slot = re.search(r"g_slot\[(\d+)\]", name)
    label(top, text, f"slot {slot.group(1) if slot else name}", box.center().x, box.center().y, text_size)
for index, (title, _, _) in enumerate(REGIONS[:3]):
    points = [box_of(x, y, sizes[master], orient).center() for name, (master, x, y, orient) in placed.items()
              if regions.get(name) == index and region_of(name) == index]
    if points:
        xs = sorted(point.x for point in points)
        label(top, text, title.split(",")[0], xs[len(xs) // 2], die.top - (210 if index == 1 else 120), text_size * 1.2,
              ground=layer("ground"))

# One label over each pair of taps, outside the die
taps = sorted((box[0], supply) for supply, boxes in supplies.items() for box in boxes)
for (left, first), (right, second) in zip(taps[::2], taps[1::2]):
    label(top, text, f"{first} {second}", (left + right + 20) / 2, die.top + 45, text_size * 0.8)

legend = [(title, index) for index, (title, _, _) in enumerate(REGIONS)]
legend.append(("partition and its SRAMs", "partition"))
legend += [("clock tree", "other"), ("SRAM macros", "macro"),
           ("VDD tap", "VDD"), ("VSS tap", "VSS")]
step = die.width() / 5
for position, (title, key) in enumerate(legend):
    column, row = position % 5, position // 5
    x = die.left + column * step
    y = die.bottom - 80 - row * 80
    top.shapes(layer(key)).insert(pya.DBox(x, y - 25, x + 50, y + 25))
    label(top, text, title, x + 70, y, text_size * 0.9, centred=False)

# Draw it: solid fills, the die and partitions framed
view = pya.LayoutView()
view.show_layout(layout, False)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("text-color", "#000000")):
    view.set_config(key, value)
view.clear_layers()
colours = {index: colour for index, (_, _, colour) in enumerate(REGIONS)}
colours.update({"other": OTHER_COLOUR, "partition": PARTITION_COLOUR, "macro": MACRO_COLOUR,
                "block macro": BLOCK_MACRO_COLOUR, **SUPPLY_COLOURS})
# Each layer of the list is drawn over those before it
for key in ["die", "partition", "block macro", "other", *range(len(REGIONS)), "macro", "VDD", "VSS", "ground", "text"]:
    if key not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    if key == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 2
    elif key == "text":
        # A frame width of 0 leaves out the dot at each text's origin
        properties.frame_color = 0x000000
        properties.width = 0
    elif key == "ground":
        properties.fill_color = 0xFFFFFF
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
        properties.width = 1
    else:
        properties.fill_color = colours[key]
        properties.frame_color = 0x606060 if key == "partition" else colours[key]
        properties.dither_pattern = 0
        properties.width = 1 if key == "partition" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = pya.DBox(die.left - 40, die.bottom - 250, die.right + 40, die.top + 90)
width = int(width)
height = int(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 0, 0, frame, False)

# Say in the file where it comes from: a PNG text chunk after the header
with open(out, "rb") as stream:
    image = stream.read()
note = f"Comment\0Generated by flow/floorplan_picture.py from {os.path.basename(def_file)} of {top_name}; do not edit".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header = 8 + 25
with open(out, "wb") as stream:
    stream.write(image[:header] + chunk + image[header:])
print(f"floorplan: {sum(counts.values())} cells, "
      + ", ".join(f"{REGIONS[index][0] if index is not None else 'other'} {count}" for index, count in sorted(
          counts.items(), key=lambda item: -1 if item[0] is None else item[0]))
      + f"; wrote {out} ({width} by {height})")
