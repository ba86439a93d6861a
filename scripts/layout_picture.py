#!/usr/bin/env python3
"""Layout picture of ime: SRAMs, and cells coloured by the unit that their register names give."""

import sys

from png_writer import write_png

COLOURS = {
    "u_rotator": (70, 110, 200), "u_cur_align": (90, 170, 220), "u_pe_array": (60, 160, 90),
    "u_sad_acc": (150, 200, 60), "u_merge": (220, 140, 40), "u_tracker": (200, 80, 60),
    "u_result_buf": (170, 60, 140), "u_fill": (120, 90, 200), "u_search": (40, 120, 120),
    "u_regs": (200, 180, 40),
}
UNNAMED = (205, 205, 205)
MACRO = (90, 90, 90)
NOTCH = (245, 235, 225)
WIDTH = 900


def main(boxes_path, png_path):
    lines = open(boxes_path).read().split("\n")
    _, die_w, die_h, notch_x, notch_y = lines[0].split()
    die_w, die_h, notch_x, notch_y = map(float, (die_w, die_h, notch_x, notch_y))
    scale = WIDTH / die_w
    height = int(die_h * scale) + 1
    pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    # Paint a box in um, with y upwards
    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                line[column] = colour

    paint(notch_x, notch_y, die_w, die_h, NOTCH)
    cells = macros = 0
    for line in lines[1:]:
        if not line:
            continue
        name, kind, *box = line.split()
        x0, y0, x1, y1 = map(float, box)
        if kind == "macro":
            paint(x0, y0, x1, y1, MACRO)
            macros += 1
            continue
        unit = name.split(".")[0]
        paint(x0, y0, x1, y1, COLOURS.get(unit, UNNAMED))
        cells += 1

    # Write the PNG
    write_png(png_path, pixels)
    print(f"painted {cells} cells and {macros} macros into {png_path} ({WIDTH}x{height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
