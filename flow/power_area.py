import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

TOLERANCE_MW = 0.1
TOLERANCE_UM2 = 0.01
TOLERANCE_PCT = 0.01
LANE = re.compile(r"^(?:g_lane\d+\.)?u_lane\d+$")
SPARE = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Failure(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Failure(message)


def plain(name):
    return name.replace("\\", "")


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def area_text(um2):
    return f"{um2:,.1f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "0.0%"


def vt_of(master):
    return master.rsplit("_", 1)[-1]


def family(master):
    match = re.match(r"^([A-Z0-9]+?)x(\w+?)_ASAP7_75t_(\w+)$", master)
    if not match:
        return (master, "")
    return ("INV" if match[1] == "CKINVDC" else match[1], match[2])


# INPUTS
def read_instances(path):
    need(os.path.isfile(path), f"missing {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        need(header == "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", f"{path}: unexpected header '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6, f"{path} line {number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path} line {number}: a power is not a number")
            need(all(map(math.isfinite, (internal, switching, leakage, total))), f"{path} line {number}: power not finite")
            need(abs(internal + switching + leakage - total) <= 1e-9 + 1e-6 * abs(total),
                 f"{path} line {number}: parts do not add up to the total")
            need(fields[0] not in rows, f"{path} line {number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_groups(path):
    need(os.path.isfile(path), f"missing {path}")
    text = open(path).read()
    need("SCRIPT FINISHED" in text, f"{path} did not finish")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    need(groups, f"{path} holds no GROUP lines")
    return groups


def read_activity(path):
    need(os.path.isfile(path), f"missing {path}")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.rstrip("\n"))
            need(match, f"{path} line {number}: unparsed")
            try:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                raise Failure(f"{path} line {number}: rate or duty is not a number")
        else:
            raise Failure(f"{path} ends before its loader, so it is cut short")
    return activity


# Synthesis writes each cell with its connections on lines of their own, and
# the layout tool's netlist writer puts the first connection on the cell's
# line, so the netlist is read by statements, not by lines.
NETLIST_TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
CELL_NAME = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
DECLARATION = {"input", "output", "inout", "wire", "assign"}


def read_netlist(path):
    need(os.path.isfile(path), f"missing {path}")
    text = open(path).read()

    # STATEMENTS
    statements = []
    words = []
    for token in NETLIST_TOKEN.finditer(text):
        word = token[0]
        if word.startswith(("/*", "//")):
            continue
        if not words:
            start = token.start()
        if word == ";" or (word == "endmodule" and not words):
            statements.append((start, words or [word]))
            words = []
        else:
            words.append(word)
    if words:
        raise Failure(f"{path} line {text.count(chr(10), 0, start) + 1}: statement without its end")

    # CELLS
    masters = {}
    modules = 0
    for start, words in statements:
        fault = None
        if words[0] == "module":
            modules += 1
            if modules > 1:
                fault = "a second module, so the netlist is not flat"
        elif words[0] == "endmodule" or words[0] in DECLARATION:
            pass
        elif modules != 1:
            fault = "a cell outside the module"
        elif not (len(words) >= 4 and CELL_NAME.match(words[0]) and CELL_NAME.match(words[1]) and words[2] == "("
                  and words[-1] == ")" and balanced(words[2:-1])):
            fault = "unparsed"
        elif words[1].lstrip("\\") in masters:
            fault = f"{words[1]} listed twice"
        else:
            masters[words[1].lstrip("\\")] = words[0]
        if fault:
            raise Failure(f"{path} line {text.count(chr(10), 0, start) + 1}: {fault}")
    need(modules == 1, f"{path} holds no module")
    need(masters, f"{path} holds no instances")
    return masters


# The connections of a cell, from its opening parenthesis to the last
# connection, close no more parentheses than they open.
def balanced(words):
    depth = 0
    for word in words:
        depth += {"(": 1, ")": -1}.get(word, 0)
        if depth < 1:
            return False
    return depth == 1


def read_figures(path):
    need(os.path.isfile(path), f"missing {path}")
    figures = json.load(open(path))["figures"]
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "cell_area_um2", "macro_area_um2",
              "core_area_um2", "utilisation_pct"]
    missing = [key for key in wanted if key not in figures]
    need(not missing, f"{path} lacks {', '.join(missing)}")
    return figures


# CLOCK TRACE
# Each clock pin is followed up through buffers and inverters to the first
# clock gate, port or other cell. The buffers passed on the way make the tree.
def trace_clocks(block):
    tree = set()
    source = {}

    def upward(net):
        if net is None:
            return ("port", None)
        key = net.getName()
        if key in source:
            return source[key]
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            found = ("port", None)
        else:
            inst = driver.getInst()
            name = inst.getMaster().getName()
            if name.startswith("ICG"):
                found = ("gate", inst)
            elif re.match(r"^(BUF|INV|CKINV|HB)", name):
                tree.add(inst.getName())
                inputs = [term for term in inst.getITerms() if term.isInputSignal()]
                found = upward(inputs[0].getNet() if inputs else None)
            else:
                found = ("logic", inst)
        source[key] = found
        return found

    return upward, tree


def clock_pin(inst):
    master = inst.getMaster()
    for name in ("CLK", "clk"):
        term = inst.findITerm(name)
        if term is not None:
            return term
    raise Failure(f"{plain(inst.getName())} ({master.getName()}) has no clock pin")


# Names count from the block's own top, below any wrapper's prefix.
def in_block(name):
    prefix = os.environ.get("DESIGN_PREFIX", "")
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def unit_of(name):
    parts = in_block(name).split("/")
    if len(parts) == 1:
        return "top level"
    if LANE.match(parts[0]):
        if len(parts) == 2:
            return f"{parts[0]} own logic"
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def gate_group(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"/u_icg$", "", in_block(name))).replace("/", ".")


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+_$", "", in_block(name))).replace("/", ".")


# TABLE OUTPUT
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def main(signoff_dir, netlist_path, limits_path, output_path):
    power_dir = os.path.join(signoff_dir, "power")
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    groups = read_groups(os.path.join(power_dir, "clocks.log"))
    activity = read_activity(os.path.join(signoff_dir, "activity", "activity.tcl"))
    figures = read_figures(os.path.join(signoff_dir, "report.json"))
    synthesized = read_netlist(netlist_path)
    need(os.path.isfile(limits_path), f"missing {limits_path}")
    sram_mw = tomllib.load(open(limits_path, "rb")).get("power", {}).get("macro_mw")
    need(sram_mw, f"{limits_path} gives no power.macro_mw")

    database_path = os.path.join(signoff_dir, "layout", "final.odb")
    need(os.path.isfile(database_path), f"missing {database_path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    need(block is not None, f"{database_path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    masters = {master.getName(): master for lib in block.getDataBase().getLibs() for master in lib.getMasters()}

    def master_area(name):
        need(name in masters, f"no LEF view of {name}")
        master = masters[name]
        return master.getWidth() * master.getHeight() / dbu / dbu

    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    need(insts.keys() == instances.keys(),
         f"the power table and the layout name different instances ({len(instances)} against {len(insts)})")

    # CLASSES
    upward, tree = trace_clocks(block)
    behind = defaultdict(list)
    gate_parent = {}
    register_gate = {}
    loose = []
    for name, inst in insts.items():
        master = inst.getMaster()
        if master.isBlock():
            upward(clock_pin(inst).getNet())
        elif master.getName().startswith("ICG"):
            kind, gate = upward(clock_pin(inst).getNet())
            gate_parent[name] = plain(gate.getName()) if kind == "gate" else None
        elif re.match(r"^(DFF|SDF)", master.getName()):
            kind, gate = upward(clock_pin(inst).getNet())
            if kind == "gate":
                register_gate[name] = plain(gate.getName())
                behind[plain(gate.getName())].append(name)
            elif kind == "logic":
                loose.append(name)
    tree = {plain(name) for name in tree}

    classes = {}
    for name, inst in insts.items():
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            kind = "sram"
        elif SPARE.match(master):
            kind = "tap" if master.startswith("TAPCELL") else "spare"
        elif master.startswith("ICG"):
            kind = "gate"
        elif re.match(r"^(DFF|SDF)", master):
            kind = "gated" if name in register_gate else "free"
        elif name in tree:
            kind = "tree"
        elif master.startswith("HB") or re.match(r"^hold\d+$", name):
            kind = "hold"
        elif re.match(r"^(BUF|INV)", master) and name not in synthesized:
            kind = "repair"
        else:
            kind = "logic"
        classes[name] = kind

    labels = [("gated", "registers behind a clock gate"), ("free", "free-running registers"), ("gate", "clock gates"),
              ("tree", "clock-tree buffers"), ("hold", "hold buffers"), ("repair", "repair buffers"),
              ("logic", "combinational logic")]

    # POWER BY CLASS
    power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        entry = power[classes[name]]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    need(power["spare"][4] == 0.0 and power["tap"][4] == 0.0, "fillers or taps draw power in the power table")
    cells_total = [sum(power[kind][index] for kind, _ in labels) for index in range(5)]
    sram = power["sram"]
    sram_counts = Counter(inst.getMaster().getName() for inst in insts.values() if inst.getMaster().isBlock())
    unknown = sorted(set(sram_counts) - set(sram_mw))
    need(not unknown, f"no specification power for {', '.join(unknown)}")
    sram_added = sum(count * sram_mw[master] / 1e3 for master, count in sram_counts.items())
    block_total = cells_total[4] + sram[4] + sram_added

    rows = []
    for kind, label in labels:
        count, internal, switching, leakage, total = power[kind]
        rows.append([label, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total),
                     share(total, cells_total[4])])
    rows.append(["**standard cells**", f"**{cells_total[0]:,}**"] + [f"**{milliwatts(value)}**" for value in cells_total[1:]]
                + ["**100.0%**"])
    rows.append([f"SRAMs, typical Liberty ({sram[0]}, estimate)", f"{sram[0]}", milliwatts(sram[1]), milliwatts(sram[2]),
                 milliwatts(sram[3]), milliwatts(sram[4]), ""])
    rows.append(["SRAMs, the specification's allowance (estimate)", "", "", "", "", milliwatts(sram_added), ""])
    rows.append(["**block**", "", "", "", "", f"**{milliwatts(block_total)}**", ""])
    output = [table("Workload power at TT by class (mW)",
                    ["class", "cells", "internal", "switching", "leakage", "total", "share of cells"], rows)]

    # RECONCILIATION
    signoff_group = {name: "macro" if classes[name] == "sram" else groups.get(name, "combinational") for name in insts}
    group_sum = defaultdict(float)
    for name, row in instances.items():
        group_sum[signoff_group[name]] += row[4]
    group_sum["macro"] += sram_added
    ours = {"clock": power["gate"][4] + power["tree"][4],
            "sequential": power["gated"][4] + power["free"][4],
            "combinational": power["hold"][4] + power["repair"][4] + power["logic"][4],
            "macro": sram[4] + sram_added}
    crossing = Counter()
    for name in insts:
        kind = classes[name]
        mine = {"gate": "clock", "tree": "clock", "gated": "sequential", "free": "sequential", "hold": "combinational",
                "repair": "combinational", "logic": "combinational", "sram": "macro"}.get(kind)
        if mine and mine != signoff_group[name]:
            crossing[(kind, signoff_group[name])] += 1
    checks = [("power_mw", block_total), ("internal_power_mw", cells_total[1] + sram[1]),
              ("switching_power_mw", cells_total[2] + sram[2]), ("leakage_power_mw", cells_total[3] + sram[3])]
    checks += [(f"{group}_power_mw", ours[group]) for group in ("clock", "sequential", "combinational", "macro")]
    checks += [(f"{group}_power_mw (sign-off grouping)", group_sum[group]) for group in ("clock", "sequential", "combinational", "macro")]
    rows = []
    bad = []
    for key, value in checks:
        reported = figures[key.split(" ")[0]] / 1e3
        rows.append([key, f"{reported * 1e3:.3f}", f"{value * 1e3:.3f}", f"{(value - reported) * 1e3:+.3f}"])
        if abs(value - reported) * 1e3 > TOLERANCE_MW:
            bad.append(f"{key}: {value * 1e3:.3f} mW against {reported * 1e3:.3f} mW")
    output.append(table("Reconciliation with the sign-off report (mW)", ["figure", "sign-off", "these tables", "difference"], rows))
    if crossing:
        output.append("Cells that the sign-off grouping puts elsewhere: "
                      + ", ".join(f"{count} {kind} in {group}" for (kind, group), count in sorted(crossing.items())) + ".\n")

    # POWER BY UNIT
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, row in instances.items():
        if classes[name] in ("sram", "spare", "tap"):
            continue
        unit = by_unit[unit_of(name)]
        unit[classes[name]] += row[4]
        unit["leakage"] += row[3]
        unit["total"] += row[4]
    order = sorted(by_unit, key=lambda unit: (0 if unit.startswith("u_lane") else 1 if unit.startswith("g_lane") else
                                              3 if unit == "top level" else 2, unit))
    rows = []
    for unit in order:
        values = by_unit[unit]
        rows.append([unit] + [milliwatts(values[kind]) for kind, _ in labels] + [milliwatts(values["leakage"]),
                                                                                  milliwatts(values["total"])])
    rows.append(["**standard cells**"] + [f"**{milliwatts(power[kind][4])}**" for kind, _ in labels]
                + [f"**{milliwatts(cells_total[3])}**", f"**{milliwatts(cells_total[4])}**"])
    output.append(table("Standard-cell power at TT by unit (mW)",
                        ["unit", "gated registers", "free registers", "clock gates", "tree buffers", "hold buffers",
                         "repair buffers", "logic", "leakage", "total"], rows))
    unit_total = sum(values["total"] for values in by_unit.values())
    need(abs(unit_total - cells_total[4]) * 1e3 < 1e-6, "the units do not add up to the standard cells")

    # CLOCK GATES
    gate_rows = defaultdict(lambda: {"gates": 0, "duty": [], "registers": 0, "register_w": 0.0, "gate_w": 0.0, "parents": set()})
    for name, kind in classes.items():
        if kind != "gate":
            continue
        key = f"{name.replace('/', '.')}.ENA"
        need(key in activity, f"no workload activity on {key}")
        entry = gate_rows[gate_group(name)]
        entry["gates"] += 1
        entry["duty"].append(activity[key][1])
        entry["registers"] += len(behind[name])
        entry["register_w"] += sum(instances[register][4] for register in behind[name])
        entry["gate_w"] += instances[name][4]
        if gate_parent.get(name):
            entry["parents"].add(gate_group(gate_parent[name]))
    rows = []
    for group in sorted(gate_rows, key=lambda group: (not group.startswith("u_lane"), group)):
        entry = gate_rows[group]
        low, high = min(entry["duty"]), max(entry["duty"])
        duty = f"{100 * low:.1f}%" if high - low < 0.0005 else f"{100 * low:.1f} to {100 * high:.1f}%"
        rows.append([group + (f" (behind {', '.join(sorted(entry['parents']))})" if entry["parents"] else ""),
                     str(entry["gates"]), duty, f"{entry['registers']:,}", f"{entry['register_w'] * 1e3:.3f}",
                     f"{entry['gate_w'] * 1e3:.3f}"])
    free = [name for name, kind in classes.items() if kind == "free"]
    rows.append(["no clock gate (free-running)", "", "", f"{len(free):,}",
                 f"{sum(instances[name][4] for name in free) * 1e3:.3f}", ""])
    output.append(table("Clock gates on the workload",
                        ["gate or group", "gates", "enable duty", "registers behind", "register mW", "gate mW"], rows))
    need(sum(len(names) for names in behind.values()) == power["gated"][0], "gated registers and gate fan-outs differ")

    # FREE-RUNNING REGISTERS
    free_groups = defaultdict(lambda: {"count": 0, "watts": 0.0, "changes": [], "enabled": 0})
    for name in free:
        entry = free_groups[register_group(name)]
        entry["count"] += 1
        entry["watts"] += instances[name][4]
        entry["enabled"] += "$_DFFE_" in name or "$_SDFFE_" in name
        prefix = name.replace("/", ".")
        clock = activity.get(f"{prefix}.CLK")
        output_pin = activity.get(f"{prefix}.QN")
        need(clock and output_pin, f"no workload activity on the clock or output of {name}")
        if clock[0] > 0:
            entry["changes"].append(output_pin[0] / (clock[0] / 2))
    ranked = sorted(free_groups.items(), key=lambda item: -item[1]["watts"])
    rows = []
    for group, entry in ranked[:20]:
        changes = sum(entry["changes"]) / len(entry["changes"]) if entry["changes"] else 0.0
        rows.append([group, str(entry["count"]), "yes" if entry["enabled"] == entry["count"] else
                     "no" if entry["enabled"] == 0 else f"{entry['enabled']}", f"{entry['watts'] * 1e3:.3f}",
                     f"{100 * changes:.1f}%"])
    rest = ranked[20:]
    rows.append([f"{len(rest)} other groups", str(sum(entry["count"] for _, entry in rest)), "",
                 f"{sum(entry['watts'] for _, entry in rest) * 1e3:.3f}", ""])
    output.append(table("Free-running registers, largest groups",
                        ["register", "bits", "enable found by synthesis", "mW", "cycles in which Q changes"], rows))
    if loose:
        output.append(f"{len(loose)} registers take their clock from logic other than a gate or buffer.\n")

    # AREA BY CLASS
    area = defaultdict(float)
    count = Counter()
    for name, inst in insts.items():
        area[classes[name]] += master_area(inst.getMaster().getName())
        count[classes[name]] += 1
    scan_share = 0.0
    swapped = 0
    resized = defaultdict(lambda: [0, 0.0, 0, 0.0])
    vt_changed = Counter()
    for name, kind in classes.items():
        if kind in ("sram", "spare", "tap") or name not in synthesized:
            continue
        final = insts[name].getMaster().getName()
        start = synthesized[name]
        before = master_area(start)
        if start.startswith("DFFHQN") and final.startswith("SDFH"):
            twin = start.replace("DFFHQN", "SDFH", 1)
            scan_share += master_area(twin) - before
            swapped += 1
            before = master_area(twin)
            start = twin
        if vt_of(start) != vt_of(final):
            vt_changed[(vt_of(start), vt_of(final))] += 1
        need(family(start)[0] == family(final)[0], f"{name} was {synthesized[name]} and is {final}")
        change = master_area(final) - before
        entry = resized[kind]
        if change > 1e-9:
            entry[0] += 1
            entry[1] += change
        elif change < -1e-9:
            entry[2] += 1
            entry[3] += change
    removed = [name for name in synthesized if name not in insts]

    cell_area = sum(area[kind] for kind, _ in labels)
    rows = []
    for kind, label in labels[:2] + [("", "")] + labels[2:6]:
        if not kind:
            rows.append(["of which the scan swap", "", area_text(scan_share), share(scan_share, cell_area)])
            continue
        rows.append([label, f"{count[kind]:,}", area_text(area[kind]), share(area[kind], cell_area)])
    logic_units = defaultdict(lambda: [0, 0.0])
    for name, kind in classes.items():
        if kind == "logic":
            entry = logic_units[unit_of(name)]
            entry[0] += 1
            entry[1] += master_area(insts[name].getMaster().getName())
    for unit in order:
        if unit in logic_units:
            rows.append([f"combinational logic, {unit}", f"{logic_units[unit][0]:,}", area_text(logic_units[unit][1]),
                         share(logic_units[unit][1], cell_area)])
    rows.append(["**standard cells, taps aside**", f"**{sum(count[kind] for kind, _ in labels):,}**",
                 f"**{area_text(cell_area)}**", "**100.0%**"])
    rows.append(["taps", f"{count['tap']:,}", area_text(area["tap"]), ""])
    rows.append(["SRAMs", f"{count['sram']}", area_text(area["sram"]), ""])
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = 100.0 * (cell_area + area["tap"] + area["sram"]) / core_area
    rows.append(["core", "", area_text(core_area), ""])
    rows.append(["utilization, (cells + taps + SRAMs) / core", "", f"{utilization:.2f}%", ""])
    output.append(table("Standard-cell area by class (um2)", ["class", "cells", "area", "share of cells"], rows))

    rows = [["scan swap, SDFH over DFFHQN of the synthesized size", f"{swapped:,}", f"+{area_text(scan_share)}"]]
    for kind, label in labels:
        up, added, down, taken = resized[kind]
        if up or down:
            rows.append([f"{label} upsized", f"{up:,}", f"+{area_text(added)}"])
            if down:
                rows.append([f"{label} downsized", f"{down:,}", area_text(taken)])
    for (start, final), number in sorted(vt_changed.items()):
        rows.append([f"threshold changed {start} to {final}, same size", f"{number:,}", "0.0"])
    added_cells = [name for name, kind in classes.items() if kind not in ("sram", "spare", "tap") and name not in synthesized]
    rows.append(["cells added by the layout flow", f"{len(added_cells):,}",
                 f"+{area_text(sum(master_area(insts[name].getMaster().getName()) for name in added_cells))}"])
    rows.append(["synthesized cells no longer in the layout", f"{len(removed):,}",
                 f"-{area_text(sum(master_area(synthesized[name]) for name in removed))}"])
    output.append(table("Standard cells against the synthesized netlist", ["change", "cells", "area (um2)"], rows))

    # THRESHOLD MIX AND TREE
    mix = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        if kind in ("sram", "spare", "tap"):
            continue
        master = insts[name].getMaster().getName()
        entry = mix[vt_of(master)]
        entry[0] += 1
        entry[1] += master_area(master)
        entry[2] += instances[name][4]
        entry[3] += instances[name][3]
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM Vt"}
    rows = [[names.get(vt, vt), f"{entry[0]:,}", share(entry[0], cells_total[0]), area_text(entry[1]),
             milliwatts(entry[2]), milliwatts(entry[3])] for vt, entry in sorted(mix.items())]
    output.append(table("Threshold mix of the standard cells, taps aside",
                        ["threshold", "cells", "share", "area (um2)", "power (mW)", "leakage (mW)"], rows))

    tree_masters = defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind in classes.items():
        if kind in ("tree", "gate"):
            master = insts[name].getMaster().getName()
            entry = tree_masters[master]
            entry[0] += 1
            entry[1] += master_area(master)
            entry[2] += instances[name][4]
    rows = [[master, f"{entry[0]:,}", area_text(entry[1]), f"{entry[2] * 1e3:.3f}"]
            for master, entry in sorted(tree_masters.items(), key=lambda item: -item[1][2])]
    output.append(table("Clock-tree cells by master", ["master", "cells", "area (um2)", "mW"], rows))

    # AREA CHECKS
    for key, value in (("cell_area_um2", cell_area), ("macro_area_um2", area["sram"]), ("core_area_um2", core_area)):
        if abs(value - figures[key]) > TOLERANCE_UM2:
            bad.append(f"{key}: {value:.3f} um2 against {figures[key]:.3f} um2")
    if abs(utilization - figures["utilisation_pct"]) > TOLERANCE_PCT:
        bad.append(f"utilisation_pct: {utilization:.3f}% against {figures['utilisation_pct']:.3f}%")

    with open(output_path, "w") as rst:
        rst.write("\n".join(output))
    need(not bad, "totals do not reconcile with the sign-off report: " + "; ".join(bad))
    print(f"standard cells {cells_total[4] * 1e3:.2f} mW, SRAMs {(sram[4] + sram_added) * 1e3:.2f} mW (estimate), "
          f"block {block_total * 1e3:.2f} mW; cells {cell_area:.1f} um2, utilization {utilization:.2f}%")
    print(f"tables written to {output_path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: openroad -python power_area.py SIGNOFF_DIR SYNTH_NETLIST LIMITS_TOML OUTPUT_RST", file=sys.stderr)
        sys.exit(2)
    try:
        main(*sys.argv[1:])
    except Failure as failure:
        print(f"power_area: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
