# Static IR drop map of the top from sign-off's voltage files (one CSV per
# rail: Instance, X location, Y location, Voltage), drawn as a PNG with no
# library beyond Python's own: each rail a panel at least 1,000 pixels wide,
# VDD above VSS, with the partitions' and the spine's outlines from the top's
# DEF and the partition's LEF, the worst pin marked, and a colour scale in mV.
import argparse
import csv
import math
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--vdd", required=True)
parser.add_argument("--vss", required=True)
parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
parser.add_argument("--lef", required=True, help="the partition's abstract")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale-mv", type=float, default=0.0, help="full red at this drop; 0: the worst, rounded up")
parser.add_argument("--bin-um", type=float, default=2.0)
parser.add_argument("--px-per-um", type=int, default=3)
parser.add_argument("--title", default="", help="run name printed in each panel's heading")
parser.add_argument("--out", required=True)
parser.add_argument("--block-prefix", default="u_slice")
args = parser.parse_args()


# VOLTAGES
def read_drops(path, ground):
    points = []
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"drop map: {path} line {number} not read: {row}")
            drop = volts if ground else args.supply - volts
            points.append((x, y, drop * 1000.0, row["Instance"].startswith(args.block_prefix)))
    if not points:
        raise SystemExit(f"drop map: no rows in {path}")
    return points


rails = [("VDD", read_drops(args.vdd, False)), ("VSS", read_drops(args.vss, True))]


# OUTLINES
# The die from DEF DIEAREA, each partition from its placed origin and the
# abstract's SIZE (its four orientations keep width and height), and the spine
# as the strip between the west and east partitions, the die's full height.
def read_outlines():
    with open(args.lef) as handle:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
    if not size:
        raise SystemExit(f"drop map: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    units = die = None
    blocks = {}
    in_components = False
    with open(args.def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+icm_slice\b.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    blocks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if units is None or die is None or len(blocks) != 4:
        raise SystemExit(f"drop map: {args.def_path}: units {units}, die {die}, partitions {sorted(blocks)}")
    die = tuple(value / units for value in die)
    boxes = {name: (x / units, y / units, x / units + width, y / units + height) for name, (x, y) in blocks.items()}
    west = max(box[2] for box in boxes.values() if box[0] < die[2] / 2)
    east = min(box[0] for box in boxes.values() if box[0] > die[2] / 2)
    return die, boxes, (west, die[1], east, die[3])


die, boxes, spine = read_outlines()
worst_mv = max(point[2] for _, rail in rails for point in rail)
scale_mv = args.scale_mv or max(1.0, math.ceil(worst_mv))


# FONT
# A 5 x 7 pixel font for the labels, drawn at twice the size.
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "+": "00000 00100 00100 11111 00100 00100 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000", "%": "11000 11001 00010 00100 01000 10011 00011",
    "_": "00000 00000 00000 00000 00000 00000 11111", " ": "00000 00000 00000 00000 00000 00000 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000", "x": "00000 00000 10001 01010 00100 01010 10001",
    "m": "00000 00000 11010 10101 10101 10001 10001", "u": "00000 00000 10001 10001 10001 10011 01101",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
}
FONT_SCALE = 2
CHAR_W = 6 * FONT_SCALE
LINE_H = 9 * FONT_SCALE


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.dot(x, y, rgb)

    def frame(self, x0, y0, x1, y1, rgb, thick=2):
        self.fill(x0, y0, x1, y0 + thick, rgb)
        self.fill(x0, y1 - thick, x1, y1, rgb)
        self.fill(x0, y0, x0 + thick, y1, rgb)
        self.fill(x1 - thick, y0, x1, y1, rgb)

    def text(self, x, y, words, rgb=(0, 0, 0)):
        # Capitals, but for the units mV and um and the x between sizes.
        words = " ".join(word if word.strip("(),.%") in ("mV", "um", "x") else word.upper()
                         for word in words.split(" "))
        for index, char in enumerate(words):
            glyph = GLYPHS.get(char, GLYPHS.get(char.upper()))
            if glyph is None:
                raise SystemExit(f"drop map: no glyph for {char!r}")
            for row, bits in enumerate(glyph.split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + index * CHAR_W + column * FONT_SCALE, y + row * FONT_SCALE,
                                  x + index * CHAR_W + (column + 1) * FONT_SCALE, y + (row + 1) * FONT_SCALE, rgb)

    def png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


# COLOURS
# Blue at no drop through green and yellow to red at scale_mv and above.
STOPS = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(drop):
    level = max(0.0, min(1.0, drop / scale_mv))
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if level <= high:
            t = (level - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


# LAYOUT
# Each bin shows the worst drop of the pins in it. A partition is one node at
# its centre in the top's analysis, drawn as a square of nine bins.
scale = args.px_per_um
margin = 60
panel_w = int(math.ceil((die[2] - die[0]) * scale))
panel_h = int(math.ceil((die[3] - die[1]) * scale))
if panel_w < 1000:
    raise SystemExit(f"drop map: a panel of {panel_w} pixels is under 1,000; raise --px-per-um")
heading = 2 * LINE_H + 10
legend_h = 110
width = panel_w + 2 * margin
height = len(rails) * (heading + panel_h + 20) + legend_h + 20
canvas = Canvas(width, height)
bin_px = int(round(args.bin_um * scale))


def to_px(x_um, y_um, top):
    return margin + int((x_um - die[0]) * scale), top + panel_h - int((y_um - die[1]) * scale)


top = 10
for name, rail in rails:
    worst = max(rail, key=lambda point: point[2])
    title = f"{name}: static drop at the top, {len(rail)} pins, worst {worst[2]:.2f} mV ({worst[2] / args.supply / 10:.3f}%)"
    canvas.text(margin, top, title + (f", run {args.title}" if args.title else ""))
    canvas.text(margin, top + LINE_H, f"worst at ({worst[0]:.1f}, {worst[1]:.1f}) um, marked X, die "
                f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    panel_top = top + heading
    grid = {}
    for x, y, drop, block in rail:
        reach = 4 if block else 0
        column, row = int((x - die[0]) / args.bin_um), int((y - die[1]) / args.bin_um)
        for r in range(row - reach, row + reach + 1):
            for c in range(column - reach, column + reach + 1):
                if grid.get((c, r), -1.0) < drop:
                    grid[(c, r)] = drop
    canvas.fill(margin, panel_top, margin + panel_w, panel_top + panel_h, (235, 235, 235))
    for (c, r), drop in grid.items():
        x0 = margin + c * bin_px
        y1 = panel_top + panel_h - r * bin_px
        canvas.fill(max(x0, margin), max(y1 - bin_px, panel_top), min(x0 + bin_px, margin + panel_w),
                    min(y1, panel_top + panel_h), colour(drop))
    # Outlines: partitions in black, the spine in dark grey, the die around both.
    for box_name, box in sorted(boxes.items()):
        x0, y1 = to_px(box[0], box[1], panel_top)
        x1, y0 = to_px(box[2], box[3], panel_top)
        canvas.frame(x0, y0, x1, y1, (0, 0, 0))
        canvas.text(x0 + 8, y0 + 8, box_name)
    x0, y1 = to_px(spine[0], spine[1], panel_top)
    x1, y0 = to_px(spine[2], spine[3], panel_top)
    canvas.frame(x0 + 3, y0, x1 - 3, y1, (90, 90, 90))
    canvas.text(x0 + 10, y0 + 8, "spine")
    canvas.frame(margin - 2, panel_top - 2, margin + panel_w + 2, panel_top + panel_h + 2, (0, 0, 0))
    # The worst pin: a black X of 31 pixels with a white rim.
    wx, wy = to_px(worst[0], worst[1], panel_top)
    for rgb, spread in (((255, 255, 255), 2), ((0, 0, 0), 1)):
        for step in range(-15, 16):
            for d in range(-spread, spread + 1):
                canvas.dot(wx + step + d, wy + step, rgb)
                canvas.dot(wx + step + d, wy - step, rgb)
    top = panel_top + panel_h + 20

# COLOUR SCALE
# A bar from 0 to scale_mv with a tick and label at each whole step.
bar_x0, bar_x1 = margin, margin + panel_w
bar_y = top + LINE_H + 6
canvas.text(margin, top, f"drop in mV (red at {scale_mv:g} mV and above, supply {args.supply:g} V), "
            f"grey: no pin in the {args.bin_um:g} um bin")
for x in range(bar_x0, bar_x1):
    rgb = colour((x - bar_x0) / (bar_x1 - bar_x0 - 1) * scale_mv)
    canvas.fill(x, bar_y, x + 1, bar_y + 30, rgb)
canvas.frame(bar_x0 - 1, bar_y - 1, bar_x1 + 1, bar_y + 31, (0, 0, 0), thick=1)
step = 1.0 if scale_mv <= 12 else 2.0 if scale_mv <= 24 else 5.0
value = 0.0
while value <= scale_mv + 1e-9:
    x = bar_x0 + int(value / scale_mv * (bar_x1 - bar_x0 - 1))
    canvas.fill(x, bar_y + 30, x + 2, bar_y + 40, (0, 0, 0))
    label = f"{value:g}"
    canvas.text(min(x - len(label) * CHAR_W // 2, bar_x1 - len(label) * CHAR_W), bar_y + 44, label)
    value += step
canvas.png(args.out)

for name, rail in rails:
    worst = max(rail, key=lambda point: point[2])
    print(f"drop map: {name} worst {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um, {len(rail)} pins")
print(f"drop map: {args.out}, {width} x {height} pixels, panels {panel_w} pixels wide, full colour at {scale_mv:g} mV")
