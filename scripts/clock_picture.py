#!/usr/bin/env python3
"""Clock tree picture of ime"""

import sys

from png_writer import write_png

LEVEL_COLOURS = [
    (200, 30, 30), (235, 120, 20), (200, 165, 0), (120, 170, 20), (20, 140, 60), (0, 160, 160),
    (30, 110, 215), (100, 60, 200), (190, 50, 170), (140, 90, 50), (90, 90, 90), (0, 0, 0),
]
BACKGROUND = (255, 255, 255)
NOTCH = (245, 235, 225)
OUTLINE = (120, 120, 120)
SRAM = (175, 175, 175)
SRAM_PIN = (40, 40, 40)
REGISTER = (165, 165, 165)

# Digits 0 to 9 and a plus sign, three columns by five rows
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "+": "000010111010000",
}


def level_colour(level):
    return LEVEL_COLOURS[min(level, len(LEVEL_COLOURS)) - 1]


def main(tree_path, png_path, width=900):
    die = port = None
    srams, cells, sinks = [], [], []
    for line in open(tree_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = tuple(map(float, fields[1:5]))
        elif fields[0] == "port":
            port = tuple(map(float, fields[2:4]))
        elif fields[0] == "sram":
            srams.append(tuple(map(float, fields[2:6])))
        elif fields[0] == "cell":
            x, y, driver_x, driver_y = map(float, fields[3:5] + fields[6:8])
            cells.append((int(fields[5]), x, y, driver_x, driver_y))
        elif fields[0] == "sink":
            sinks.append((fields[2], float(fields[3]), float(fields[4])))
    if die is None or not cells or not sinks:
        sys.exit(f"clock_picture: {tree_path} holds no die, clock cell or sink")
    die_w, die_h, notch_x, notch_y = die
    deepest = max(cell[0] for cell in cells)
    print(f"read {len(cells)} clock cells and {len(sinks)} sinks from {tree_path}")

    scale = width / die_w
    height = int(die_h * scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # Convert um to pixel column and row, kept on the picture
    def to_pixel(x, y):
        return min(int(x * scale), width - 1), max(height - 1 - int(y * scale), 0)

    # Paint a square of pixels around a point
    def dot(column, row, size, colour):
        for r in range(row - size // 2, row - size // 2 + size):
            if 0 <= r < height:
                pixel_row = pixels[r]
                for c in range(column - size // 2, column - size // 2 + size):
                    if 0 <= c < width:
                        pixel_row[c] = colour

    # Paint a box in um
    def box(x0, y0, x1, y1, colour):
        column0, row1 = to_pixel(x0, y0)
        column1, row0 = to_pixel(x1, y1)
        for row in range(max(0, row0), min(height, row1 + 1)):
            for column in range(max(0, column0), min(width, column1 + 1)):
                pixels[row][column] = colour

    # Draw a straight line in pixels
    def draw_line(column0, row0, column1, row1, size, colour):
        steps = max(abs(column1 - column0), abs(row1 - row0), 1)
        for step in range(steps + 1):
            dot(column0 + round((column1 - column0) * step / steps), row0 + round((row1 - row0) * step / steps), size, colour)

    # Draw the outline, notch and SRAMs
    box(notch_x, notch_y, die_w, die_h, NOTCH)
    corners = [(0, 0), (die_w, 0), (die_w, notch_y), (notch_x, notch_y), (notch_x, die_h), (0, die_h), (0, 0)]
    for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
        draw_line(*to_pixel(x0, y0), *to_pixel(x1, y1), 1, OUTLINE)
    for sram in srams:
        box(*sram, SRAM)

    # Draw the register sinks
    for kind, x, y in sinks:
        if kind == "register":
            dot(*to_pixel(x, y), 1, REGISTER)

    # Draw driver lines and cells, leaf drivers first
    # A leaf driver is a cell that drives no other clock cell. The branches
    # above the leaves are drawn over them and wider, so that the trunk, the
    # taps and the SRAM column branches stay visible.
    drivers = {(driver_x, driver_y) for _, _, _, driver_x, driver_y in cells}
    cells.sort(key=lambda cell: ((cell[1], cell[2]) in drivers, -cell[0]))
    for level, x, y, driver_x, driver_y in cells:
        size = 2 if (x, y) in drivers else 1
        draw_line(*to_pixel(driver_x, driver_y), *to_pixel(x, y), size, level_colour(level))
    for level, x, y, _, _ in cells:
        dot(*to_pixel(x, y), 5 if (x, y) in drivers else 3, level_colour(level))
    for kind, x, y in sinks:
        if kind == "sram":
            dot(*to_pixel(x, y), 3, SRAM_PIN)
    if port:
        dot(*to_pixel(*port), 7, LEVEL_COLOURS[0])

    # Draw the legend in the notch
    # Each entry is a swatch and its level in digits scaled by two. The last
    # colour stands for every deeper level.
    entries = [(level, str(level)) for level in range(1, min(deepest, len(LEVEL_COLOURS)) + 1)]
    if deepest > len(LEVEL_COLOURS):
        entries[-1] = (len(LEVEL_COLOURS), f"{len(LEVEL_COLOURS)}+")
    left, top = to_pixel(notch_x, die_h)
    rows = max(1, (to_pixel(0, notch_y)[1] - top - 16) // 16)
    for index, (level, text) in enumerate(entries):
        column = left + 12 + (index // rows) * 60
        row = top + 10 + (index % rows) * 16
        dot(column + 5, row + 5, 11, level_colour(level))
        for position, character in enumerate(text):
            for bit, on in enumerate(GLYPHS[character]):
                if on == "1":
                    dot(column + 17 + position * 8 + (bit % 3) * 2, row + 1 + (bit // 3) * 2, 2, (0, 0, 0))

    write_png(png_path, pixels)
    print(f"painted {len(cells)} clock cells on levels 1 to {deepest} and {len(sinks)} sinks "
          f"into {png_path} ({width}x{height})")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: clock_picture.py clock_tree.txt picture.png [width]")
    main(sys.argv[1], sys.argv[2], *map(int, sys.argv[3:]))
