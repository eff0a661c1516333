import argparse
import re
import sys

import klayout.db as db


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def def_macros(path, masters):
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    with open(path) as channel:
        for line in channel:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = pattern.match(line)
            if found and found.group(2) in masters:
                name, master, x, y, orient = found.groups()
                placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    faults = []
    sizes = lef_sizes(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected {args.top}")
        top = None
    else:
        top = layout.top_cell()

    # CELL NAMES
    # Each SRAM of the LEF is one cell of exactly its name, empty, since the
    # kit gives its SRAMs no layout. No other cell may be empty.
    for name in sorted(sizes):
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no GDS cell named {name}")
        elif not cell.is_empty():
            faults.append(f"GDS cell {name} has shapes")
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name not in sizes:
            faults.append(f"GDS cell {cell.name} is empty and is no SRAM")

    # PLACEMENT
    # Every SRAM of the DEF is an instance of its cell in the top, with the
    # same outline once the LEF size is placed by the instance's transform.
    placed = def_macros(args.def_file, sizes)
    instances = {}
    if top is not None:
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if name in sizes:
                width, height = sizes[name]
                box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
                instances.setdefault(name, []).append(box)
    matched = 0
    for name, master, x, y, orient in placed:
        width, height = sizes[master]
        if orient not in ("N", "S", "FN", "FS"):
            faults.append(f"{name} is turned to {orient}")
            continue
        wanted = db.DBox(x, y, x + width, y + height)
        boxes = instances.get(master, [])
        hit = [box for box in boxes if box.p1.distance(wanted.p1) < 0.001 and box.p2.distance(wanted.p2) < 0.001]
        if not hit:
            faults.append(f"{name} ({master}) at {wanted} has no GDS instance there")
            continue
        boxes.remove(hit[0])
        matched += 1
    for master, boxes in instances.items():
        for box in boxes:
            faults.append(f"GDS instance of {master} at {box} is not in the DEF")

    counts = {}
    for _, master, _, _, _ in placed:
        counts[master] = counts.get(master, 0) + 1
    print(f"gds: top cell {tops[0] if tops else 'none'}, database unit {layout.dbu} um")
    for name in sorted(sizes):
        print(f"gds: cell {name}, empty, {counts.get(name, 0)} instances, LEF size {sizes[name][0]} x {sizes[name][1]} um")
    print(f"gds: {matched} of {len(placed)} SRAMs of the DEF placed alike in the GDS")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults or not placed:
        print(f"CHECK FAIL gds_cells: {len(faults)} faults")
        return 1
    print("CHECK PASS gds_cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
