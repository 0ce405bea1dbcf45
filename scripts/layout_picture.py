# ============================================================================
# layout_picture.py : unit-coloured layout picture, KLayout batch
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r layout_picture.py
#         -rd boxes=FILE -rd image=PNG [-rd title=TEXT]
# Text needs the Qt font database, which "klayout -zz" does not load, so the
# script runs under "-z" on the offscreen platform.

import re
import sys
from collections import Counter, defaultdict

import pya

boxes_file = boxes
image_file = image
title_text = title if "title" in globals() else ""

WIDTH      = 1200
MARGIN     = 14
TICK       = 6
FONT       = "DejaVu Sans"

# ---------------------------------------------------------------- colours
UNIT_COLOURS = [
    ("u_ring_node",      "#8c564b"),
    ("u_config",         "#bcbd22"),
    ("u_ctrl",           "#7f7f7f"),
    ("u_tile_router",    "#e377c2"),
    ("u_base_unpack",    "#9467bd"),
    ("u_line_store",     "#17becf"),
    ("u_vfilter",        "#006d2c"),
    ("u_hfilter",        "#74c476"),
    ("u_correct",        "#d62728"),
    ("u_resid_store",    "#ff7f0e"),
    ("g_lane[0].u_lane", "#08519c"),
    ("g_lane[1].u_lane", "#3182bd"),
    ("g_lane[2].u_lane", "#6baed6"),
    ("g_lane[3].u_lane", "#9ecae1"),
    ("u_pack",           "#ffbb78"),
    ("top level",        "#c7c7c7"),
]
SPARE_COLOURS = ["#c49c94", "#f7b6d2", "#dbdb8d", "#9edae5", "#c5b0d5"]

CLOCK      = "#000000"
MACRO_FILL = "#f2f2f2"
MACRO_LINE = "#303030"
PIN        = "#c00000"
DIE_LINE   = "#606060"
CORE_LINE  = "#c8c8c8"
PALE       = 0.45


def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    name  = name.replace("\\", "")
    match = re.match(r"(g_\w+\[\d+\]\.u_\w+|u_\w+)\.", name)
    return match.group(1) if match else "top level"


def pale(colour):
    red, green, blue = colour.red, colour.green, colour.blue
    return pya.QColor(int(red + (255 - red) * PALE),
                      int(green + (255 - green) * PALE),
                      int(blue + (255 - blue) * PALE))


# ---------------------------------------------------------------- read boxes
per_micron = 0
outline    = {}
insts      = {}
nets       = []
pins       = []
for line in open(boxes_file):
    fields = line.split()
    kind   = fields[0]
    if kind == "units":
        per_micron = int(fields[1])
    elif kind in ("die", "core"):
        outline[kind] = list(map(int, fields[1:5]))
    elif kind in ("macro", "register", "clock", "cell"):
        insts[int(fields[1])] = (kind, list(map(int, fields[2:6])), fields[6])
    elif kind == "net":
        nets.append([int(field) for field in fields[1:]])
    elif kind == "pin":
        pins.append(list(map(int, fields[1:5])))
    else:
        fail("unknown line: " + line.strip())

if not per_micron or "die" not in outline or not insts:
    fail("no units, die or instances in " + boxes_file)

# ---------------------------------------------------------------- units
# Registers keep their module path after flattening. Every other cell takes
# the unit that most of its nearest registers belong to, one net hop at a
# time, and clock cells stay out of it.
label = {}
for number, (kind, box, name) in insts.items():
    if kind == "register":
        label[number] = unit_of(name)

nets    = [[number for number in members if number in insts] for members in nets]
nets_of = defaultdict(list)
for index, members in enumerate(nets):
    for number in members:
        nets_of[number].append(index)

frontier = set(label)
while frontier:
    votes = defaultdict(Counter)
    for index in {index for number in frontier for index in nets_of[number]}:
        members = nets[index]
        for voter in members:
            if voter not in frontier:
                continue
            for number in members:
                if number not in label and insts[number][0] == "cell":
                    votes[number][label[voter]] += 1
    for number, count in votes.items():
        label[number] = count.most_common(1)[0][0]
    frontier = set(votes)

cells = [number for number, inst in insts.items() if inst[0] == "cell"]
print("layout_picture: %d of %d cells joined to a unit"
      % (sum(number in label for number in cells), len(cells)))

units   = sorted(set(label.values()))
known   = dict(UNIT_COLOURS)
colours = {}
spare   = iter(SPARE_COLOURS)
for unit, colour in UNIT_COLOURS:
    if unit in units:
        colours[unit] = pya.QColor(colour)
for unit in units:
    if unit not in known:
        colour = next(spare, None)
        if colour is None:
            fail("no colour left for unit " + unit)
        colours[unit] = pya.QColor(colour)

# ---------------------------------------------------------------- geometry
die_x0, die_y0, die_x1, die_y1 = outline["die"]
scale  = (WIDTH - 2 * MARGIN) / (die_x1 - die_x0)
die_h  = round((die_y1 - die_y0) * scale)
rows   = (len(colours) + 3 + 3) // 4
height = MARGIN + die_h + MARGIN + 22 + rows * 18 + 8


def rect(box):
    x0, y0, x1, y1 = box
    return pya.QRectF(MARGIN + (x0 - die_x0) * scale,
                      MARGIN + (die_y1 - y1) * scale,
                      (x1 - x0) * scale, (y1 - y0) * scale)


picture = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
picture.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(picture)
painter.setPen(pya.QPen(pya.Qt.NoPen))

# ---------------------------------------------------------------- die
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(CORE_LINE)), 1))
painter.drawRect(rect(outline.get("core", outline["die"])))
painter.setPen(pya.QPen(pya.Qt.NoPen))

# ---------------------------------------------------------------- cells
brushes = {unit: pale(colour) for unit, colour in colours.items()}
for number, (kind, box, name) in insts.items():
    if kind == "cell" and number in label:
        painter.fillRect(rect(box), brushes[label[number]])
for number, (kind, box, name) in insts.items():
    if kind == "register":
        painter.fillRect(rect(box), colours[label[number]])
for number, (kind, box, name) in insts.items():
    if kind == "clock":
        painter.fillRect(rect(box), pya.QColor(CLOCK))

# ---------------------------------------------------------------- macros
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setFont(pya.QFont(FONT, 8))
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
for number, (kind, box, name) in insts.items():
    if kind != "macro":
        continue
    area = rect(box)
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(MACRO_LINE)), 1.5))
    painter.setBrush(pya.QBrush(pya.QColor(MACRO_FILL)))
    painter.drawRect(area)
    text = re.sub(r"\.u_macro$", "", name.replace("\\", ""))
    painter.save()
    painter.translate(area.center().x, area.center().y)
    painter.rotate(-90)
    painter.drawText(pya.QRectF(-area.height / 2, -area.width / 2,
                                area.height, area.width),
                     pya.Qt.AlignCenter.to_i(), text)
    painter.restore()
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))

# ---------------------------------------------------------------- pins
# A tick leaves the die edge nearest the pin.
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(PIN)), 1.2))
for box in pins:
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    x = MARGIN + (centre_x - die_x0) * scale
    y = MARGIN + (die_y1 - centre_y) * scale
    edges = [(centre_x - die_x0, -1, 0), (die_x1 - centre_x, 1, 0),
             (centre_y - die_y0, 0, 1), (die_y1 - centre_y, 0, -1)]
    distance, step_x, step_y = min(edges)
    if step_x:
        x = MARGIN if step_x < 0 else WIDTH - MARGIN
    else:
        y = MARGIN + die_h if step_y > 0 else MARGIN
    painter.drawLine(pya.QPointF(x, y), pya.QPointF(x + step_x * TICK, y + step_y * TICK))

painter.setPen(pya.QPen(pya.QBrush(pya.QColor(DIE_LINE)), 1))
painter.drawRect(pya.QRectF(MARGIN, MARGIN, WIDTH - 2 * MARGIN, die_h))

# ---------------------------------------------------------------- legend
painter.setFont(pya.QFont(FONT, 8))
top    = MARGIN + die_h + MARGIN + 4
column = (WIDTH - 2 * MARGIN) / 4
painter.setPen(pya.QColor("#000000"))
size = "die %.2f x %.2f um" % ((die_x1 - die_x0) / per_micron,
                               (die_y1 - die_y0) / per_micron)
painter.drawText(pya.QPointF(MARGIN, top + 8),
                 ", ".join(filter(None, [title_text, size])) +
                 "    solid: registers of the unit, pale: logic joined to them by nets")

entries = [(unit, colours[unit], True) for unit in colours]
entries.append(("clock buffers and gates", pya.QColor(CLOCK), False))
entries.append(("SRAM macro", pya.QColor(MACRO_FILL), False))
entries.append(("signal pin", pya.QColor(PIN), False))
for index, (text, colour, split) in enumerate(entries):
    x = MARGIN + (index // rows) * column
    y = top + 22 + (index % rows) * 18
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    if text == "signal pin":
        painter.fillRect(pya.QRectF(x + 9, y - 9, 2, 12), colour)
    else:
        painter.fillRect(pya.QRectF(x, y - 9, 20, 12), colour)
    if split:
        painter.fillRect(pya.QRectF(x + 10, y - 9, 10, 12), pale(colour))
    if text == "SRAM macro":
        painter.setPen(pya.QPen(pya.QBrush(pya.QColor(MACRO_LINE)), 1))
        painter.drawRect(pya.QRectF(x, y - 9, 20, 12))
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QPointF(x + 28, y + 1), text)

painter.end()
# ---------------------------------------------------------------- palette
# Cells are drawn without antialiasing, so an indexed image of the drawing
# colours and a grey ramp for the text keeps the file small.
table = [colour.rgb for colour in colours.values()]
table += [pale(colour).rgb for colour in colours.values()]
table += [pya.QColor(name).rgb for name in
          (CLOCK, MACRO_FILL, MACRO_LINE, PIN, DIE_LINE, CORE_LINE)]
table += [pya.QColor(level, level, level).rgb for level in range(0, 256, 8)]
table += [pya.QColor("#ffffff").rgb]
picture = picture.convertToFormat(pya.QImage.Format_Indexed8, table,
                                  pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not picture.save(image_file, "PNG"):
    fail("cannot write " + image_file)
