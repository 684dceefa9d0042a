#!/usr/bin/env python3

import argparse
import csv
import math
import re
import struct
import sys
import zlib

# Blue for no drop to red for the worst, through cyan, green and yellow.
COLOUR_STOPS = [(0, 0, 170), (0, 150, 255), (0, 190, 90), (250, 220, 0), (215, 0, 0)]
EMPTY = (60, 60, 60)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
TARGET_WIDTH = 1000
NODES_PER_PIXEL = 4

# 5 x 7 glyphs, one row a string, for the scale's labels.
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "01010", "01010", "00100"],
    " ": ["00000"] * 7,
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOUR_STOPS) - 1)
    low = min(int(fraction), len(COLOUR_STOPS) - 2)
    step = fraction - low
    return tuple(round(a + (b - a) * step) for a, b in zip(COLOUR_STOPS[low], COLOUR_STOPS[low + 1]))


def read_log(path):
    text = open(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("percent", "Percentage drop")):
        match = re.search(label + r"\s*:\s*([-+0-9.eE]+)", text)
        if not match:
            sys.exit(f"ir_map: no '{label}' line in {path}")
        figures[key] = float(match.group(1))
    return figures


def read_die(path):
    """Width and height of the die in um, from the head of a DEF."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                left, bottom, right, top = (int(value) / units for value in match.groups())
                return left, bottom, right, top
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    sys.exit(f"ir_map: no DIEAREA in the head of {path}")


def read_nodes(path, supply):
    """(x, y, drop in volts, instance, layer) of every node. A node of a
    ground net rises above its supply, one of a power net falls below."""
    nodes = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path} is not a voltage table")
        for instance, _, layer, x, y, voltage in rows:
            nodes.append((float(x), float(y), abs(float(voltage) - supply), instance, layer))
    if not nodes:
        sys.exit(f"ir_map: {path} has no nodes")
    return nodes


def draw_text(image, left, top, text, size):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            image[top + row * size + dy][left + (index * 6 + column) * size + dx] = INK


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the sign-off's IR run")
    parser.add_argument("--log", required=True, help="NET.log of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    figures = read_log(args.log)
    nodes = read_nodes(args.voltage, figures["supply"])
    left, bottom, right, top = read_die(args.def_file)
    width_um, height_um = right - left, top - bottom

    # GRID
    # A pixel covers a few nodes on average, and is then enlarged to about
    # TARGET_WIDTH. Each pixel shows the worst drop among its nodes.
    pitch = math.sqrt(width_um * height_um * NODES_PER_PIXEL / len(nodes))
    columns = int(width_um / pitch) + 1
    rows = int(height_um / pitch) + 1
    zoom = max(1, TARGET_WIDTH // columns)
    grid = [[-1.0] * columns for _ in range(rows)]
    worst = max(nodes, key=lambda node: node[2])
    for x, y, drop, _, _ in nodes:
        row = min(max(rows - 1 - int((y - bottom) / pitch), 0), rows - 1)
        column = min(max(int((x - left) / pitch), 0), columns - 1)
        if drop > grid[row][column]:
            grid[row][column] = drop
    scale = worst[2] if worst[2] > 0 else 1.0

    # A pixel between rows of pins takes the worst of its neighbours, so the
    # rows don't show as stripes. Only wider gaps, such as macros, stay empty.
    filled = [line[:] for line in grid]
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] >= 0:
                continue
            around = [grid[r][c] for r in range(max(row - 1, 0), min(row + 2, rows))
                      for c in range(max(column - 1, 0), min(column + 2, columns))]
            filled[row][column] = max(around)
    grid = filled

    # PICTURE
    margin = 20
    bar_height = 24
    label_size = 2
    map_width, map_height = columns * zoom, rows * zoom
    image_width = map_width + 2 * margin
    image_height = map_height + 3 * margin + bar_height + 7 * label_size + margin
    image = [[BACKGROUND] * image_width for _ in range(image_height)]
    for row in range(rows):
        line = [EMPTY if drop < 0 else colour(drop / scale) for drop in grid[row]]
        pixels = [pixel for pixel in line for _ in range(zoom)]
        for repeat in range(zoom):
            image[margin + row * zoom + repeat][margin:margin + map_width] = pixels

    # The worst node is ringed in black.
    centre_x = margin + int((worst[0] - left) / pitch) * zoom + zoom // 2
    centre_y = margin + (rows - 1 - int((worst[1] - bottom) / pitch)) * zoom + zoom // 2
    for step in range(360):
        for radius in (8, 9):
            x = centre_x + round(radius * math.cos(math.radians(step)))
            y = centre_y + round(radius * math.sin(math.radians(step)))
            if 0 <= x < image_width and 0 <= y < image_height:
                image[y][x] = INK

    # SCALE
    bar_top = margin * 2 + map_height
    for column in range(map_width):
        pixel = colour(column / max(map_width - 1, 1))
        for row in range(bar_height):
            image[bar_top + row][margin + column] = pixel
    label_top = bar_top + bar_height + margin // 2
    top_label = f"{scale * 1000:.2f} mV" if worst[2] > 0 else "0 mV"
    middle_label = f"{scale * 500:.2f} mV" if worst[2] > 0 else ""
    draw_text(image, margin, label_top, "0 mV", label_size)
    draw_text(image, margin + map_width // 2 - len(middle_label) * 3 * label_size, label_top, middle_label, label_size)
    draw_text(image, margin + map_width - len(top_label) * 6 * label_size, label_top, top_label, label_size)
    write_png(args.png, image)

    # WORST DROP
    mean = sum(node[2] for node in nodes) / len(nodes)
    with open(args.text, "w") as handle:
        handle.write(f"{args.title}\n")
        handle.write(f"worst drop   {worst[2] * 1000:.2f} mV at x {worst[0]:.3f} um, y {worst[1]:.3f} um "
                     f"({worst[3]}, {worst[4]})\n")
        handle.write(f"sign-off     {figures['worst'] * 1000:.2f} mV, {figures['percent']:.2f}% of the supply\n")
        handle.write(f"mean drop    {mean * 1000:.2f} mV over {len(nodes)} nodes\n")
        handle.write(f"map          {pitch:.3f} um a pixel, enlarged {zoom} times; colours from 0 mV (blue) "
                     f"to {scale * 1000:.2f} mV (red); grey has no node within a pixel; the worst node is ringed\n")
    print(f"{args.title}: worst drop {worst[2] * 1000:.2f} mV")


if __name__ == "__main__":
    main()
