import re
import sys
from collections import defaultdict

FILL = re.compile(r"^(FILLER|DECAP)")
KINDS = ["function", "revision ties", "spares", "hold buffers", "repair buffers"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def components(path):
    cells = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    fail(f"{path}: no COMPONENTS section")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = float(fields[1]) * float(fields[3])
    return sizes


def instance_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:1] != ["instance"] or header[-1:] != ["total_w"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields")
            power[fields[0].replace("\\", "")] = float(fields[-1])
    return power


def kind_of(name, master, patch_cells):
    if name in patch_cells:
        return "revision ties" if name.startswith("eco_revision_") else "function"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold buffers"
    return "repair buffers"


# The cells that the ECO added to the base, by kind, with their area and
# their share of the standard cells' workload power in the sign-off's
# instance table.
def main():
    if len(sys.argv) < 6:
        fail("usage: eco_cells.py BASE_DEF FINAL_DEF PATCH INSTANCES_TSV LEF...")
    base_def, final_def, patch, instances = sys.argv[1:5]
    base = components(base_def)
    final = components(final_def)
    patch_cells = {line.split()[1] for line in open(patch) if line.startswith("cell ")}
    sizes = cell_sizes(sys.argv[5:])
    power = instance_power(instances)

    removed = [name for name, master in base.items() if not FILL.match(master) and name not in final]
    resized = [name for name, master in base.items() if not FILL.match(master) and final.get(name, master) != master]
    missing = patch_cells - set(final)
    if missing:
        fail(f"{len(missing)} patch cells not in the final layout, such as {sorted(missing)[0]}")

    count = defaultdict(int)
    area = defaultdict(float)
    watts = defaultdict(float)
    for name, master in final.items():
        if name in base or FILL.match(master):
            continue
        if master not in sizes:
            fail(f"no size for {master}")
        if name not in power:
            fail(f"no power for {name}")
        kind = kind_of(name, master, patch_cells)
        count[kind] += 1
        area[kind] += sizes[master]
        watts[kind] += power[name]

    standard_cells = [name for name, master in final.items() if not FILL.match(master) and not master.startswith("fakeram")]
    total_power = sum(power.get(name, 0.0) for name in standard_cells)
    print(f"{'kind':16} {'cells':>6} {'area_um2':>9} {'power_mw':>9} {'share':>6}")
    for kind in KINDS:
        print(f"{kind:16} {count[kind]:6d} {area[kind]:9.1f} {watts[kind] * 1e3:9.3f} "
              f"{100.0 * watts[kind] / total_power:5.2f}%")
    print(f"{'added':16} {sum(count.values()):6d} {sum(area.values()):9.1f} {sum(watts.values()) * 1e3:9.3f} "
          f"{100.0 * sum(watts.values()) / total_power:5.2f}%")
    print(f"base cells removed {len(removed)}, resized {len(resized)}")


main()
