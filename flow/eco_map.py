#!/usr/bin/env python3
"""Marks the ECO's cells and the spare islands on the die, against the base layout, and the spares
that a metal patch takes into use (--used PATCH)."""
import re
import sys

from congestion_map import macro_sizes, read_def

SCALE = 4  # pixels per um


def placed_cells(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    body = text.split('\nCOMPONENTS', 1)[1].split('END COMPONENTS')[0]
    cells = {}
    for name, master, x, y in re.findall(r'- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)', body):
        if not master.startswith(('FILLER', 'DECAP', 'TAPCELL')):
            cells[name] = (int(x) / units, int(y) / units)
    return cells


def main(base_def, final_def, image_path, lef_paths, used_patch=None):
    die, macros, _ = read_def(final_def)
    sizes = macro_sizes(lef_paths)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = image[height - 1 - row]
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                line[column] = colour

    for master, x, y in macros:
        macro_width, macro_height = sizes[master]
        fill(x, y, x + macro_width, y + macro_height, (170, 170, 170))

    base = placed_cells(base_def)
    final = placed_cells(final_def)
    new = {name: place for name, place in final.items() if name not in base}
    spares = {name: place for name, place in new.items() if name.startswith('spare_')}
    for name, (x, y) in new.items():
        if name not in spares:
            fill(x, y, x + 0.6, y + 0.6, (220, 30, 30))
    for x, y in spares.values():
        fill(x - 0.2, y - 0.2, x + 0.8, y + 0.8, (30, 60, 220))

    # Spares in use are drawn larger, in green, over their islands.
    used = []
    if used_patch:
        for line in open(used_patch):
            words = line.split()
            if words[:1] == ['use']:
                used.append(words[1])
        missing = [name for name in used if name not in spares]
        if not used or missing:
            sys.exit('ECO map: spares in use that the layout lacks: %s' % (' '.join(missing) or 'none listed'))
        for name in used:
            x, y = spares[name]
            fill(x - 1.5, y - 1.5, x + 2.1, y + 2.1, (20, 160, 40))

    with open(image_path, 'wb') as out:
        out.write(b'P6 %d %d 255\n' % (width, height))
        for row in image:
            out.write(bytes(value for pixel in row for value in pixel))
    print('ECO map: %d new cells, %d of them spares' % (len(new), len(spares)))
    for name in used:
        print('spare in use: %s at (%.2f, %.2f)' % (name, *spares[name]))


if __name__ == '__main__':
    arguments = sys.argv[1:]
    used_patch = None
    if '--used' in arguments:
        index = arguments.index('--used')
        used_patch = arguments[index + 1]
        del arguments[index:index + 2]
    main(arguments[0], arguments[1], arguments[2], arguments[3:], used_patch)
