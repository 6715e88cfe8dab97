import argparse
import os
import re
import struct
import zlib

import numpy as np
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    raise SystemExit(f"layout_picture: {message}")


# READ THE LAYOUT
# The supply grid goes to a datatype of its own and is left out of the
# picture, because its straps would hide everything below them.
SIGNAL_DATATYPE = 0
PIN_DATATYPE = 2
SUPPLY_DATATYPE = 5

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (99/0)"
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.routing_datatype = SIGNAL_DATATYPE
config.pins_datatype = PIN_DATATYPE
config.special_routing_datatype = SUPPLY_DATATYPE
config.instance_property_name = "instance"
config.pin_property_name = "pin"
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()


def layer_shapes(name, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.split(".")[0] == name and info.datatype == datatype:
            return top.shapes(index)
    fail(f"no layer {name}/{datatype} in {args.def_file}")


def corners(box):
    return (box.left, box.bottom, box.right, box.top)


die = db.Box()
for shape in layer_shapes("OUTLINE", 0).each():
    die += shape.bbox()
if die.empty():
    fail(f"no die area in {args.def_file}")

# CELLS BY PORT SLICE
PORTS = ["u_port0", "u_port1", "u_port2", "u_port3"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_CELLS = re.compile(r"^fakeregfile")

cells = {name: [] for name in PORTS + ["other", "physical", "macro"]}
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name.startswith("VIA"):
        continue
    if MACRO_CELLS.match(cell_name):
        group = "macro"
    elif PHYSICAL_CELLS.match(cell_name):
        group = "physical"
    else:
        group = (instance.property("instance") or "").split("/")[0]
        if group not in PORTS:
            group = "other"
    cells[group].append(corners(instance.bbox()))

for name in PORTS + ["macro"]:
    if not cells[name]:
        fail(f"no cells of {name} in {args.def_file}")

# SIGNAL WIRES
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

wires = {}
for name in ROUTING_LAYERS:
    wires[name] = [corners(shape.bbox()) for shape in layer_shapes(name, SIGNAL_DATATYPE).each()]
if not wires["M2"]:
    fail(f"no signal wires in {args.def_file}")

# PINS BY PORT
# A pin is drawn as a tick at least one pixel wide from the die edge out
# into the margin, so that the pin bands show at this scale. Pins of port N
# begin fabN_, pcsN_ or rxN_.
PIN_LAYERS = ["M4", "M5"]
PORT_PIN = re.compile(r"^(fab|pcs|rx)([0-3])_")
MARGIN = 8
TICK_INSIDE = 2

scale = (args.width - 2 * MARGIN) / die.width()
reach = (MARGIN - 1) / scale
inside = TICK_INSIDE / scale
half_pixel = 0.5 / scale

pins = {name: [] for name in PORTS + ["other"]}
for layer in PIN_LAYERS:
    for shape in layer_shapes(layer, PIN_DATATYPE).each():
        box = shape.bbox()
        centre = box.center()
        left = min(box.left, centre.x - half_pixel)
        right = max(box.right, centre.x + half_pixel)
        bottom = min(box.bottom, centre.y - half_pixel)
        upper = max(box.top, centre.y + half_pixel)
        distances = [left - die.left, die.right - right, bottom - die.bottom, die.top - upper]
        edge = distances.index(min(distances))
        if edge == 0:
            tick = (die.left - reach, bottom, die.left + inside, upper)
        elif edge == 1:
            tick = (die.right - inside, bottom, die.right + reach, upper)
        elif edge == 2:
            tick = (left, die.bottom - reach, right, die.bottom + inside)
        else:
            tick = (left, die.top - inside, right, die.top + reach)
        match = PORT_PIN.match(shape.property("pin") or "")
        pins[f"u_port{match.group(2)}" if match else "other"].append(tick)

for name in PORTS:
    if not pins[name]:
        fail(f"no pins of {name} in {args.def_file}")

# RASTER
# Each layer is drawn at four times the resolution and averaged down, so that
# a wire narrower than a pixel shows as a faint line instead of a full one.
SUPERSAMPLE = 4
width = args.width
height = int(round(die.height() * scale)) + 2 * MARGIN


def coverage(boxes):
    if not boxes:
        return np.zeros((height, width))
    array = np.array(boxes, dtype=np.float64)
    sub = scale * SUPERSAMPLE
    offset = MARGIN * SUPERSAMPLE
    columns = width * SUPERSAMPLE
    rows = height * SUPERSAMPLE
    x1 = np.clip(np.floor((array[:, 0] - die.left) * sub + offset), 0, columns - 1).astype(np.int64)
    x2 = np.clip(np.ceil((array[:, 2] - die.left) * sub + offset), x1 + 1, columns).astype(np.int64)
    y1 = np.clip(np.floor((die.top - array[:, 3]) * sub + offset), 0, rows - 1).astype(np.int64)
    y2 = np.clip(np.ceil((die.top - array[:, 1]) * sub + offset), y1 + 1, rows).astype(np.int64)
    steps = np.zeros((rows + 1, columns + 1), dtype=np.int32)
    np.add.at(steps, (y1, x1), 1)
    np.add.at(steps, (y1, x2), -1)
    np.add.at(steps, (y2, x1), -1)
    np.add.at(steps, (y2, x2), 1)
    covered = steps.cumsum(axis=0).cumsum(axis=1)[:rows, :columns] > 0
    return covered.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE).mean(axis=(1, 3))


def frames(boxes):
    edge = 1.0 / scale
    result = []
    for left, bottom, right, upper in boxes:
        result += [(left, bottom, right, bottom + edge), (left, upper - edge, right, upper),
                   (left, bottom, left + edge, upper), (right - edge, bottom, right, upper)]
    return result


# COLOURS
# Layers in drawing order, each with its colour and opacity. The lower
# metals are faint, so that the cell shading shows through them.
PORT_COLOURS = {
    "u_port0": (66, 135, 245),
    "u_port1": (245, 150, 50),
    "u_port2": (80, 190, 110),
    "u_port3": (200, 90, 200),
    "other": (150, 150, 150),
}
die_box = [corners(die)]
layers = [
    (die_box, (30, 33, 40), 1.0),
    (cells["physical"], (44, 48, 56), 1.0),
]
layers += [(cells[name], PORT_COLOURS[name], 0.9) for name in ["other"] + PORTS]
layers += [
    (cells["macro"], (70, 74, 84), 1.0),
    (wires["M2"], (255, 255, 255), 0.10),
    (wires["M3"], (255, 255, 255), 0.10),
    (wires["M4"], (255, 240, 170), 0.25),
    (wires["M5"], (170, 230, 255), 0.35),
    (wires["M6"], (255, 200, 200), 0.45),
    (wires["M7"], (255, 255, 255), 0.60),
    (frames(cells["macro"]), (220, 220, 220), 1.0),
    (frames(die_box), (160, 160, 160), 1.0),
]
layers += [(pins[name], PORT_COLOURS[name] if name in PORTS else (255, 220, 0), 1.0) for name in ["other"] + PORTS]

image = np.empty((height, width, 3))
image[:] = (16, 18, 22)
for boxes, colour, opacity in layers:
    alpha = (opacity * coverage(boxes))[:, :, None]
    image = image * (1 - alpha) + np.array(colour) * alpha

# PALETTE
# A palette of 128 colours found by k-means keeps the file to about 200 kB,
# where full colour would take three times that. The fixed seed makes the
# file the same on every run.
COLOURS = 128
pixels = image.reshape(-1, 3).astype(np.float32)
generator = np.random.default_rng(1)
sample = pixels[generator.choice(len(pixels), 40000, replace=False)]
palette = sample[generator.choice(len(sample), COLOURS, replace=False)]


def nearest(points):
    result = np.empty(len(points), dtype=np.uint8)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        result[start:start + 20000] = ((chunk[:, None, :] - palette[None]) ** 2).sum(axis=2).argmin(axis=1)
    return result


for iteration in range(12):
    labels = nearest(sample)
    for index in range(COLOURS):
        members = sample[labels == index]
        if len(members):
            palette[index] = members.mean(axis=0)

indices = nearest(pixels).reshape(height, width)

# PNG
NOTE = f"Generated by make doc-picture (scripts/layout_picture.py) from {os.path.basename(args.def_file)}"


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows = b"".join(b"\x00" + row.tobytes() for row in indices)
with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    png.write(png_chunk(b"PLTE", np.clip(np.rint(palette), 0, 255).astype(np.uint8).tobytes()))
    png.write(png_chunk(b"tEXt", b"Comment\x00" + NOTE.encode("latin-1")))
    png.write(png_chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(png_chunk(b"IEND", b""))

print(f"layout_picture: {args.out}, {width} x {height} px")
print("layout_picture: cells " + ", ".join(f"{name} {len(cells[name])}" for name in PORTS + ["other", "macro"]))
print(f"layout_picture: {sum(len(boxes) for boxes in wires.values())} wire segments, " +
      ", ".join(f"{name} {len(pins[name])}" for name in PORTS + ["other"]) + " pins")
