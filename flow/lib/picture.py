# ============================================================================
# picture.py
# Layout picture of macros, density, grid and clock tree
# ============================================================================

import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

if not os.path.isfile(os.environ["PICTURE_ODB"]):
    sys.exit("picture: no database %s" % os.environ["PICTURE_ODB"])
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()
width = int(os.environ.get("PICTURE_WIDTH", "720"))

# Colours
# Only the VDD straps are drawn, each as a line of one or two pixels, so
# that the density map stays readable. The VSS straps lie beside them.
DENSITY_COLORS = [0xf2f5f9, 0xd6e2ef, 0xb3cbe3, 0x86add3, 0x5a8cc0, 0x3469a6, 0x1b4b86, 0x0c2f5e]
DENSITY_STEPS = [0.05, 0.20, 0.35, 0.50, 0.65, 0.80, 0.95]
STRAP_COLORS = {"M5": 0x9fd89f, "M6": 0xe3d35a, "M7": 0x17becf, "M8": 0x8c564b, "M9": 0x9467bd}
STRAP_WIDTHS = {"M5": 0.3, "M6": 0.3, "M7": 0.4, "M8": 0.6, "M9": 0.6}

layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell(block.getName())
styles = []


def new_layer(name, fill, frame, line=1):
    index = layout.layer(kdb.LayerInfo(len(styles) + 1, 0, name))
    styles.append((index, name, fill, frame, line))
    return top.shapes(index)


def box(shape):
    return kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def center(inst):
    bounds = inst.getBBox()
    return kdb.Point((bounds.xMin() + bounds.xMax()) // 2, (bounds.yMin() + bounds.yMax()) // 2)


# Core and rows
rows = kdb.Region()
for row in block.getRows():
    rows.insert(box(row.getBBox()))
new_layer("die", 0xffffff, 0x404040).insert(box(die))
new_layer("rows", DENSITY_COLORS[0], DENSITY_COLORS[0]).insert(rows.merged())

# Cell density
# Placed area of the standard cells in square bins of 20 rows, fillers, taps
# and decaps left out
step = int(round(5.4 * micron))
columns = (die.dx() + step - 1) // step
lines = (die.dy() + step - 1) // step
area = [[0.0] * columns for _ in range(lines)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")) or not inst.isPlaced():
        continue
    bounds = inst.getBBox()
    x0, y0, x1, y1 = bounds.xMin() - die.xMin(), bounds.yMin() - die.yMin(), bounds.xMax() - die.xMin(), bounds.yMax() - die.yMin()
    for line in range(max(0, y0 // step), min(lines, (y1 - 1) // step + 1)):
        low = max(y0, line * step)
        high = min(y1, (line + 1) * step)
        for column in range(max(0, x0 // step), min(columns, (x1 - 1) // step + 1)):
            area[line][column] += (high - low) * (min(x1, (column + 1) * step) - max(x0, column * step))

levels = [kdb.Region() for _ in DENSITY_STEPS]
for line in range(lines):
    for column in range(columns):
        density = area[line][column] / float(step * step)
        level = sum(1 for limit in DENSITY_STEPS if density >= limit) - 1
        if level >= 0:
            x = die.xMin() + column * step
            y = die.yMin() + line * step
            levels[level].insert(kdb.Box(x, y, x + step, y + step))
for level, region in enumerate(levels):
    new_layer("density %d" % level, DENSITY_COLORS[level + 1], DENSITY_COLORS[level + 1]).insert((region & rows).merged())

# Power grid
straps = {name: new_layer(name, color, color, line=1) for name, color in STRAP_COLORS.items()}
for net in block.getNets():
    if net.getSigType() != "POWER":
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() not in straps:
                continue
            layer = shape.getTechLayer().getName()
            half = int(STRAP_WIDTHS[layer] * micron) // 2
            strap = box(shape)
            if strap.width() < strap.height():
                strap = kdb.Box(strap.center().x - half, strap.bottom, strap.center().x + half, strap.top)
            else:
                strap = kdb.Box(strap.left, strap.center().y - half, strap.right, strap.center().y + half)
            straps[layer].insert(strap)

# Macros
macro_shapes = new_layer("macros", 0xb8b8b8, 0x303030, line=2)
for inst in macros:
    macro_shapes.insert(box(inst.getBBox()))

# Clock tree
# Nets are followed from each clock port through every cell that is not a
# register, a clock gate's GCLK included. The trunk is drawn as lines from
# each driver to the tree cells that it drives. The leaf buffers, which
# drive the registers, are marked without their lines to the registers,
# which would cover the cells. A net with more loads than a tree buffer
# drives belongs to an unbuilt tree and is left out.
CLOCK_PORTS = os.environ.get("PICTURE_CLOCKS", "clk lite_clk").split()
queue = []
for name in CLOCK_PORTS:
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit("picture: no clock port %s" % name)
    queue.append((bterm.getNet(), kdb.Point(*bterm.getFirstPinLocation()[1:]), False))

seen = set()
clock_nets = []
while queue:
    net, source, driven = queue.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    ends = []
    reaches_register = False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        point = center(inst)
        outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
        if iterm.getMTerm().getName() == "CLK":
            outputs = [term for term in outputs if term.getMTerm().getName() == "GCLK"]
        if inst.getMaster().isBlock() or not outputs:
            reaches_register = True
            continue
        ends.append(point)
        for term in outputs:
            queue.append((term.getNet(), point, True))
    clock_nets.append((source, driven, ends, reaches_register))

trunk = new_layer("clock trunk", 0xc00000, 0xc00000)
leaves = new_layer("clock leaves", 0xff7f0e, 0xff7f0e)
marker = int(0.45 * micron)
unbuilt = 0
for source, driven, ends, reaches_register in clock_nets:
    if len(ends) > 200:
        unbuilt += 1
        continue
    for point in ends:
        trunk.insert(kdb.Edge(source, point))
    if driven and reaches_register:
        leaves.insert(kdb.Box(source.x - marker, source.y - marker, source.x + marker, source.y + marker))

# Legend
# Swatches and labels to the right of the die
legend = [("macros", 0xb8b8b8), ("cells 5-20%", DENSITY_COLORS[1]), ("cells 50-65%", DENSITY_COLORS[4]),
          ("cells >95%", DENSITY_COLORS[7])]
legend += [("%s VDD" % name, color) for name, color in STRAP_COLORS.items()]
legend += [("clock trunk", 0xc00000), ("leaf buffers", 0xff7f0e)]
text_layer = layout.layer(kdb.LayerInfo(100, 0, "text"))
spacing = die.dy() // 22
swatch_size = spacing * 6 // 10
text_size = spacing * 45 // 100
left = die.xMax() + spacing // 2
for position, (label, color) in enumerate(legend):
    y = die.yMax() - (position + 1) * spacing
    swatch = new_layer("legend %d" % position, color, 0x303030)
    swatch.insert(kdb.Box(left, y, left + swatch_size, y + swatch_size))
    text = kdb.Text(" " + label, kdb.Trans(left + swatch_size, y + swatch_size // 2), text_size, 0)
    text.halign = kdb.HAlign.HAlignLeft
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
right = left + 6 * spacing

# Image
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.set_config("text-color", "#202020")
view.show_layout(layout, False)
view.clear_layers()
for index, name, fill, frame, line in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(index).layer
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
text = lay.LayerPropertiesNode()
text.source = "100/0@1"
text.frame_color = 0x202020
view.insert_layer(view.end_layers(), text)
view.max_hier()

margin = spacing // 4
frame = kdb.Box(die.xMin() - margin, die.yMin() - margin, right, die.yMax() + margin).to_dtype(layout.dbu)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(os.environ["PICTURE_FILE"], width, height, 0, 1, 0, frame, False)
print("picture: %s, %d by %d px, %d macros, %d clock nets, %d of them left out unbuilt" % (
    os.environ["PICTURE_FILE"], width, height, len(macros), len(clock_nets), unbuilt))
