"""Routing and via layers whose wiring differs between two routed DEFs.

Usage: def_layers.py BEFORE.def AFTER.def [--tech-lef FILE]

Each net's wiring is split into wire segments (by routing layer) and vias
(by cut layer), and the two layouts are compared net by net. Special nets
are compared the same way. Exits 1 if a DEF cannot be read.
"""
import argparse
import collections
import os
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def via_layers_from_lef(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                layers[name] = []
            elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
                name = None
            elif name is not None and words[0] == "LAYER":
                layers[name].append(words[1])
    return layers


def read_def(path):
    """Returns (nets, special, vias): net -> Counter of elements, and the DEF's own vias."""
    nets = {}
    special = {}
    vias = {}
    section = None
    current = None
    statement = []
    via_name = None

    def finish(target):
        if current is None:
            return
        target[current] = parse_wiring(" ".join(statement))

    with open(path) as def_file:
        for raw in def_file:
            line = raw.strip()
            if not line:
                continue
            if section is None:
                if line.startswith("VIAS "):
                    section = "VIAS"
                elif line.startswith("NETS "):
                    section = "NETS"
                elif line.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if line.startswith("END " + section):
                if section == "NETS":
                    finish(nets)
                elif section == "SPECIALNETS":
                    finish(special)
                section = None
                current = None
                statement = []
                continue
            if section == "VIAS":
                if line.startswith("- "):
                    via_name = line.split()[1]
                    vias[via_name] = []
                for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line):
                    vias[via_name].append(layer)
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if match:
                    vias[via_name].extend(match.groups())
                continue
            if line.startswith("- "):
                target = nets if section == "NETS" else special
                finish(target)
                current = line.split()[1]
                statement = [line]
            else:
                statement.append(line)
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return nets, special, vias


def parse_wiring(text):
    """Splits a net's statement into wiring elements."""
    elements = collections.Counter()
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", text)
    for part in parts[1:]:
        part = re.split(r"\s\+ (?!RECT|MASK|SHAPE)", part)[0].rstrip(" ;")
        words = part.split()
        if not words:
            continue
        layer = words[0]
        if "RECT" in words:
            elements[("wire", layer, part)] += 1
            continue
        points = []
        last = None
        for x, y, extension in POINT.findall(part):
            x = last[0] if x == "*" else x
            y = last[1] if y == "*" else y
            last = (x, y)
            points.append((x, y, extension))
        tail = POINT.sub(" ", " ".join(words[1:])).split()
        via = [word for word in tail if word not in ("SHAPE", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE",
                                                      "BLOCKWIRE", "FILLWIRE", "DRCFILL", "TAPER", "MASK")
               and not re.fullmatch(r"-?\d+", word) and not word.startswith("TAPERRULE")]
        if len(points) >= 2:
            elements[("wire", layer, str(points))] += 1
        if via:
            elements[("via", via[-1], str(points[-1] if points else ""))] += 1
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    try:
        before, before_special, before_vias = read_def(args.before)
        after, after_special, after_vias = read_def(args.after)
    except (OSError, ValueError) as error:
        print(f"def_layers: {error}", file=sys.stderr)
        return 1
    via_layers = via_layers_from_lef(args.tech_lef)
    via_layers.update(before_vias)
    via_layers.update(after_vias)

    def cut_layer(name):
        layers = via_layers.get(name)
        if not layers:
            raise KeyError(name)
        cuts = [layer for layer in layers if layer.startswith("V")]
        return cuts[0] if cuts else "/".join(layers)

    removed = collections.Counter()
    added = collections.Counter()
    nets_by_layer = collections.defaultdict(set)
    changed_nets = set()
    unknown = set()
    for kind, first, second in (("net", before, after), ("special net", before_special, after_special)):
        for net in sorted(set(first) | set(second)):
            old = first.get(net, collections.Counter())
            new = second.get(net, collections.Counter())
            if old == new:
                continue
            changed_nets.add((kind, net))
            for counter, delta in ((removed, old - new), (added, new - old)):
                for (element, name, _), count in delta.items():
                    try:
                        layer = name if element == "wire" else cut_layer(name)
                    except KeyError:
                        unknown.add(name)
                        continue
                    counter[layer] += count
                    nets_by_layer[layer].add(net)
    if unknown:
        print(f"def_layers: vias of no known layer: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 1

    print(f"nets whose wiring changed: {sum(1 for kind, _ in changed_nets if kind == 'net')}, "
          f"special nets: {sum(1 for kind, _ in changed_nets if kind == 'special net')}")
    print(f"{'layer':8} {'nets':>6} {'removed':>8} {'added':>8}")
    layers = sorted(nets_by_layer, key=lambda name: (name[0] != "M" and name[0] != "V", int(re.sub(r"\D", "", name) or 0), name))
    for layer in layers:
        print(f"{layer:8} {len(nets_by_layer[layer]):6d} {removed[layer]:8d} {added[layer]:8d}")
    print("layers changed: " + (" ".join(layers) if layers else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
