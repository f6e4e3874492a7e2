# Floorplan picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--used", help="spare map of a change, whose used spares are marked apart")
args = parser.parse_args()

# Port groups by edge, nearest the edge first, and where each name goes
GROUPS = [
    ("west", "FFT", r"fft_", 0xd9730d, "out"),
    ("west", "decoder", r"dec_", 0x7b3fb0, "out"),
    ("east", "equalizer", r"eq_", 0x0f8a8a, "out"),
    ("south", "tone-map", r"tm_", 0xc2187a, "right"),
    ("south", "APB3", r"apb_", 0x6b7d12, "left"),
    ("south", "clocks, resets, scan", r"(clk|pclk|rst_n|presetn|scan_\w+)(\[\d+\])?$", 0x2b6cb0, "below"),
]

# Colors
SUPPLY = {"VDD": 0xd62020, "VSS": 0x1a48c4}
PAPER = 0xffffff
CELL_FILL = 0xb0b0b0
MACRO_FILL = 0xf4e9c8
MACRO_EDGE = 0x7a5c1e
SPARE = 0x1e9e3a
USED = 0xe8590c
INK = 0x202020

# Sizes in pixels
TEXT = 28
TICK = 10
GAP = 6
TAP = 16
SPARE_MARK = 14


def fail(message):
    print(f"layout_image: {message}", file=sys.stderr)
    sys.exit(1)


# Take the class and size of every LEF macro
masters = {}
for lef in args.lef:
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
print(f"layout_image: {len(masters)} LEF macros")

# Read placement, pins and supply shapes, without the signal routing
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.produce_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.net_property_name = 1
config.pin_property_name = 1
config.instance_property_name = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config
design = db.Layout()
design.read(args.def_file, options)
top = design.top_cell()
dbu = design.dbu
layer_names = {design.get_info(index).name: index for index in design.layer_indexes()}

if "OUTLINE" not in layer_names or top.shapes(layer_names["OUTLINE"]).is_empty():
    fail("no die area in the DEF")
die = next(top.shapes(layer_names["OUTLINE"]).each()).bbox()
print(f"layout_image: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um from {args.def_file}")

# Read the spares that a change took from the pool
used_names = {}
if args.used:
    with open(args.used) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                fields = line.rstrip("\n").split("\t")
                used_names[fields[2]] = fields[0]

# Sort the components into macros and standard cells, leaving out fill
cells = db.Region()
used_boxes = []
blocks = []
islands = {}
for inst in top.each_inst():
    if inst.property(1) is None:
        continue
    master = masters.get(inst.cell.name)
    if master is None or master["size"] is None:
        fail(f"no LEF size for {inst.cell.name}")
    width, height = (round(value / dbu) for value in master["size"])
    box = db.Box(0, 0, width, height).transformed(inst.trans)
    if master["class"].startswith("BLOCK"):
        path = re.split(r"[./]", inst.property(1))
        blocks.append((path[-2] if len(path) > 1 and path[-1] == "u_macro" else path[-1], box))
    elif master["class"] != "CORE SPACER":
        cells.insert(box)
        island = re.match(r"spare_(\d+)_", inst.property(1))
        if island:
            islands[island.group(1)] = islands.get(island.group(1), db.Box()) + box
        name = inst.property(1).replace("\\", "")
        if name in used_names:
            used_boxes.append(box)
print(f"layout_image: {len(blocks)} macros, {cells.count()} standard cells, {len(islands)} spare islands")
if len(used_boxes) != len(used_names):
    fail(f"{len(used_names)} used spares listed, {len(used_boxes)} found in the layout")
if used_names:
    print(f"layout_image: {len(used_boxes)} used spares marked")
if len(blocks) != 12:
    fail(f"expected 12 macros, found {len(blocks)}")

# Find the TopMetal1 spines, which run from die edge to die edge, and the tap pins at their ends
spines = {net: db.Region() for net in SUPPLY}
taps = {net: [] for net in SUPPLY}
if "TopMetal1" in layer_names:
    for shape in top.shapes(layer_names["TopMetal1"]).each():
        box = shape.bbox()
        if shape.property(1) in SUPPLY and box.bottom <= die.bottom and box.top >= die.top:
            spines[shape.property(1)].insert(shape.polygon)
if "TopMetal1.PIN" in layer_names:
    for shape in top.shapes(layer_names["TopMetal1.PIN"]).each():
        if shape.property(1) in SUPPLY:
            taps[shape.property(1)].append(shape.bbox())
for net in SUPPLY:
    spines[net].merge()
    print(f"layout_image: {net} {spines[net].count()} spines, {len(taps[net])} taps")
    if spines[net].is_empty() or not taps[net]:
        fail(f"no spines or taps for {net}")

# Sort the signal pins into their groups
ports = {group[1]: [] for group in GROUPS}
for name, index in layer_names.items():
    if not name.endswith(".PIN") or name == "TopMetal1.PIN":
        continue
    for shape in top.shapes(index).each():
        group = next((g for g in GROUPS if re.match(g[2], shape.property(1))), None)
        if group is None:
            fail(f"pin {shape.property(1)} is in no group")
        ports[group[1]].append(shape.bbox())
for edge, label, _, _, _ in GROUPS:
    print(f"layout_image: {edge:5} {label:22} {len(ports[label])} pins")
    if not ports[label]:
        fail(f"no pins for {label}")

# Set up the view
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
view = lay.LayoutView()
view.set_config("background-color", f"#{PAPER:06x}")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-color", "auto")
view.set_config("text-font", "3")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
blank = view.add_stipple("blank", [0], 1)
text_info = lay.TextInfo(view)
layers = []


# Later layers are drawn over earlier ones
def new_layer(fill, edge, width=1, hollow=False):
    index = picture.layer(len(layers) + 1, 0)
    layers.append(index)
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = fill
    node.frame_color = edge
    node.dither_pattern = blank if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return index


def text_box(layer, text, size, rotate):
    shape = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(0, 0)))
    shape.size = size
    return text_info.bbox(shape, 0, layer)


# Measure the text height, ascent and descent, in pixels
cell_layer = new_layer(CELL_FILL, CELL_FILL)
text_px = text_box(cell_layer, "Ag", 1.0, False).height() * TEXT

# Scale the die into the width left by the west and east lanes
lane = round(TICK + 3 + text_px + GAP)
row = round(text_px)
lanes = {edge: sum(1 for g in GROUPS if g[0] == edge) for edge in ("west", "east")}
south_rows = sum(2 if g[4] == "below" else 1 for g in GROUPS if g[0] == "south")
west_px = GAP + lanes["west"] * lane
east_px = GAP + lanes["east"] * lane
north_px = TAP + row + GAP
south_px = TAP + GAP + south_rows * row
scale = die.width() / (args.width - west_px - east_px)
height = round(die.height() / scale) + north_px + south_px
window = db.DBox((die.left - west_px * scale) * dbu, (die.bottom - south_px * scale) * dbu,
                 (die.right + east_px * scale) * dbu, (die.top + north_px * scale) * dbu)


def units(pixels):
    return round(pixels * scale)


erasers = {}


# Put the point (fx, fy) of a label's box, in fractions of the box, at (x, y). The view draws text one pixel thin
# with a dot at its origin, so each label goes down nine times a pixel apart and the dots are painted over.
def put_text(layer, text, x, y, fx, fy, rotate=False, ground=PAPER):
    size = TEXT * scale * dbu
    bounds = text_box(layer, text, size, rotate)
    origin = db.DVector(x * dbu - bounds.left - fx * bounds.width(), y * dbu - bounds.bottom - fy * bounds.height())
    step = scale * dbu
    for dx in (-step, 0, step):
        for dy in (-step, 0, step):
            shape = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, origin + db.DVector(dx, dy)))
            shape.size = size
            canvas.shapes(layer).insert(shape)
    center = db.Point(round(origin.x / dbu), round(origin.y / dbu))
    reach = units(1.5)
    erasers.setdefault(ground, db.Region()).insert(
        db.Box(center.x - reach, center.y - reach, center.x + reach, center.y + reach))


# Draw the cells, macros and die edge
canvas.shapes(cell_layer).insert(cells.merged())
macro_layer = new_layer(MACRO_FILL, MACRO_EDGE, 2)
canvas.shapes(new_layer(PAPER, INK, 1, hollow=True)).insert(die)

# Draw the spines with a triangle at each tap, pointing into the die
for net, color in SUPPLY.items():
    layer = new_layer(color, color)
    canvas.shapes(layer).insert(spines[net])
    for box in taps[net]:
        edge_y = die.top if box.center().y > die.center().y else die.bottom
        base_y = edge_y + units(TAP) if edge_y == die.top else edge_y - units(TAP)
        points = [db.Point(box.left, base_y), db.Point(box.right, base_y), db.Point(box.center().x, edge_y)]
        canvas.shapes(layer).insert(db.Polygon(points))

# Mark each spare island with a square of at least SPARE_MARK pixels around its cells
spare_layer = new_layer(SPARE, INK, 1)
for box in islands.values():
    reach = max(units(SPARE_MARK) // 2, box.width() // 2, box.height() // 2)
    center = box.center()
    canvas.shapes(spare_layer).insert(db.Box(center.x - reach, center.y - reach, center.x + reach, center.y + reach))

# Mark each used spare with a filled dot, so that a change's islands stand out from the unused ones
used_layer = new_layer(USED, USED)
for box in used_boxes:
    reach = units(SPARE_MARK) // 4
    center = box.center()
    canvas.shapes(used_layer).insert(db.Box(center.x - reach, center.y - reach, center.x + reach, center.y + reach))

# Name the macros in the widest part that no spine covers
name_layer = new_layer(INK, INK)
covered = spines["VDD"] + spines["VSS"]
for label, box in blocks:
    canvas.shapes(macro_layer).insert(box)
    free = max((db.Region(box) - covered).each(), key=lambda polygon: polygon.area(), default=db.Polygon(box))
    center = free.bbox().center()
    put_text(name_layer, label, center.x, center.y, 0.5, 0.5, rotate=box.height() > box.width(), ground=MACRO_FILL)

# Name the spines at the north taps, VDD west of its triangle and VSS east of its own
for net, color in SUPPLY.items():
    layer = new_layer(color, color)
    for box in taps[net]:
        if box.center().y > die.center().y:
            x = box.left - units(4) if net == "VDD" else box.right + units(4)
            put_text(layer, net, x, die.top + units(3), 1.0 if net == "VDD" else 0.0, 0.0)

# Draw each pin group as a lane of ticks outside its edge, named beside the lane
used = {"west": 0, "east": 0, "south": 0}
for edge, label, _, color, side in GROUPS:
    layer = new_layer(color, color)
    boxes = ports[label]
    if edge in ("west", "east"):
        offset = units(GAP + used[edge] * lane)
        x0 = die.left - offset - units(TICK) if edge == "west" else die.right + offset
        for box in boxes:
            y = box.center().y
            canvas.shapes(layer).insert(db.Box(x0, y - units(1), x0 + units(TICK), y + units(1)))
        middle = (min(b.bottom for b in boxes) + max(b.top for b in boxes)) // 2
        if edge == "west":
            put_text(layer, label, x0 - units(3), middle, 1.0, 0.5, rotate=True)
        else:
            put_text(layer, label, x0 + units(TICK + 3), middle, 0.0, 0.5, rotate=True)
        used[edge] += 1
    else:
        middle = die.bottom - units(TAP + GAP + (used[edge] + 0.5) * row)
        for box in boxes:
            x = box.center().x
            canvas.shapes(layer).insert(db.Box(x - units(1), middle - units(TEXT / 2), x + units(1),
                                               middle + units(TEXT / 2)))
        if side == "left":
            put_text(layer, label, min(b.left for b in boxes) - units(GAP), middle, 1.0, 0.5)
        elif side == "right":
            put_text(layer, label, max(b.right for b in boxes) + units(GAP), middle, 0.0, 0.5)
        else:
            put_text(layer, label, min(b.left for b in boxes), middle - units(row), 0.0, 0.5)
            used[edge] += 1
        used[edge] += 1

# Paint over the text origins
for ground, region in erasers.items():
    canvas.shapes(new_layer(ground, ground)).insert(region)

view.max_hier()
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, window, False)
print(f"layout_image: wrote {args.out}, {args.width} x {height} px")
