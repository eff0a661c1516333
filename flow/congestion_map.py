#!/usr/bin/env python3
"""Draws the global router's overflow over the die, the macros and the pins."""
import re
import sys

SCALE = 4  # pixels per um

# LAYOUT
def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    macros = []
    for name, master, x, y in re.findall(r'- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)', text):
        macros.append((master, int(x) / units, int(y) / units))
    pin_text = text.split('\nPINS', 1)[1].split('END PINS')[0]
    pins = [int(x) / units for x, y in re.findall(r'\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)', pin_text) if int(y) < units]
    return die, macros, pins

def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r'^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)', text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes

# OVERFLOW
def read_overflow(path):
    edges = []
    pattern = re.compile(r'congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
    for tracks, x0, y0, x1, y1 in pattern.findall(open(path).read()):
        edges.append((int(tracks), float(x0), float(y0), float(x1), float(y1)))
    return edges

def main(def_path, report_path, image_path, lef_paths):
    die, macros, pins = read_def(def_path)
    sizes = macro_sizes(lef_paths)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = [[(24, 24, 24)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = image[height - 1 - y]
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[x] = colour

    for master, x, y in macros:
        macro_width, macro_height = sizes[master]
        fill(x, y, x + macro_width, y + macro_height, (70, 90, 70))
    for x in pins:
        fill(x - 0.1, 0, x + 0.1, 2, (230, 60, 150))

    # One to six tracks over the adjusted capacity go from yellow to red.
    edges = read_overflow(report_path)
    for tracks, x0, y0, x1, y1 in edges:
        level = min(tracks, 6) / 6.0
        fill(x0, y0, x1, y1, (255, int(230 * (1 - level)), 0))

    with open(image_path, 'wb') as out:
        out.write(b'P6 %d %d 255\n' % (width, height))
        for row in image:
            out.write(bytes(value for pixel in row for value in pixel))
    print('congestion map: %d overflowing gcell edges, %d tracks' % (len(edges), sum(e[0] for e in edges)))

if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
