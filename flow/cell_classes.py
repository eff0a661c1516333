#!/usr/bin/env python3
"""Cells and their area by class in two layouts' DEFs, as an RST table.

usage: cell_classes.py BEFORE.def AFTER.def LABEL_BEFORE LABEL_AFTER LEF...
"""
import re
import sys
from collections import defaultdict

CLASSES = [
    ("spares", lambda name, master: name.startswith("spare_")),
    ("revision ties", lambda name, master: re.match(r"(revision_tie_|eco_revision_)", name)),
    ("registers", lambda name, master: re.match(r"(SDF|DFF)", master)),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("clock tree buffers", lambda name, master: re.match(r"(clkbuf_|clkload|pclk_port_buffer|clk_branch|sram_clock)", name)),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|split|wire|max_cap|max_length|buffer|place|load_slew|fanout)\d+", name)),
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("taps, fill and decap", lambda name, master: re.match(r"(TAPCELL|FILLER|DECAP)", master)),
    ("SRAMs", lambda name, master: master.startswith("fakeram")),
    ("other logic", lambda name, master: True),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    cells = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
    if not cells:
        sys.exit(f"cell_classes: no components in {path}")
    return cells


def classify(cells, sizes):
    counts = defaultdict(int)
    areas = defaultdict(float)
    slvt = defaultdict(int)
    for name, master in cells:
        if master not in sizes:
            sys.exit(f"cell_classes: no LEF size for {master}")
        for label, test in CLASSES:
            if test(name, master):
                counts[label] += 1
                areas[label] += sizes[master]
                if master.endswith("_SL"):
                    slvt[label] += 1
                break
    return counts, areas, slvt


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    before_path, after_path, before_label, after_label = sys.argv[1:5]
    sizes = read_lef_sizes(sys.argv[5:])
    before = classify(read_components(before_path), sizes)
    after = classify(read_components(after_path), sizes)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["class", f"{before_label} cells", f"{after_label} cells", "change",
              f"{before_label} um2", f"{after_label} um2", f"{after_label} SLVT"]
    print("   * - " + "\n     - ".join(header))
    totals = [0, 0, 0.0, 0.0, 0]
    for label, _ in CLASSES:
        row = [before[0][label], after[0][label], before[1][label], after[1][label], after[2][label]]
        if label != "taps, fill and decap":
            for index, value in enumerate(row):
                totals[index] += value
        print("   * - " + "\n     - ".join([
            label, f"{row[0]:,}", f"{row[1]:,}", f"{row[1] - row[0]:+,}",
            f"{row[2]:,.1f}", f"{row[3]:,.1f}", f"{row[4]:,}"]))
    print("   * - " + "\n     - ".join([
        "placed, without taps, fill and decap", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[1] - totals[0]:+,}",
        f"{totals[2]:,.1f}", f"{totals[3]:,.1f}", f"{totals[4]:,}"]))


if __name__ == "__main__":
    main()
