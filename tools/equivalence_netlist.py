#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"equivalence_netlist: {message}")


def split_header(text):
    start = text.find("module ")
    end = text.find(");", start)
    if start < 0 or end < 0:
        fail("no module header found")
    return text[:start], text[start:end + 2], text[end + 2:]


def remove_ports(header, ports):
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:-2].split(",")]
    for port in ports:
        if port not in names:
            fail(f"port {port} is not in the module header")
        names.remove(port)
    return header[:opening + 1] + ",\n    ".join(names) + ");"


def statements(body):
    pending = []
    for line in body.splitlines(keepends=True):
        pending.append(line)
        stripped = line.strip()
        alone = len(pending) == 1 and (stripped in ("", "endmodule") or stripped.startswith("//"))
        if alone or stripped.endswith(";"):
            yield "".join(pending)
            pending = []
    yield "".join(pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    before, header, body = split_header(text)
    header = remove_ports(header, arguments.remove_port)

    # PORTS TO WIRES
    for port in arguments.remove_port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if count != 1:
            fail(f"no output declaration for {port}")

    # PHYSICAL-ONLY CELLS
    # A dropped cell must have no signal pin in use, or the copy would lose logic.
    kept = []
    dropped = 0
    for statement in statements(body):
        words = statement.split(None, 2)
        cell = words[0] if words else ""
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in arguments.drop_cells):
            connected = [pin for pin, net in PIN.findall(statement) if net]
            if connected:
                fail(f"{cell} {words[1]} has connected pins {connected}")
            dropped += 1
            continue
        kept.append(statement)

    with open(arguments.output, "w") as result:
        result.write(before + header + "".join(kept))
    print(f"{arguments.output}: removed ports {arguments.remove_port}, dropped {dropped} physical-only cells")


if __name__ == "__main__":
    main()
