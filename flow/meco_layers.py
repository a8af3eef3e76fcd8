#!/usr/bin/env python3
"""Wire shapes of two DEF files compared layer by layer, with the cells, pins and supply nets."""
import argparse
import collections
import re
import sys

LENGTH_UNITS = 1000.0


def read_lef_vias(path, vias):
    name = None
    layers = []
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "VIA" and len(fields) >= 2:
                name = fields[1]
                layers = []
            elif name and fields[0] == "LAYER":
                layers.append(fields[1].rstrip(";"))
            elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                vias[name] = layers
                name = None


def statements(lines):
    """Statements of a DEF section, each as its list of tokens up to the closing semicolon."""
    tokens = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "END":
            if tokens:
                sys.exit("meco_layers: a statement runs into the end of its section")
            return
        for field in fields:
            if field == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(field)


class Design:
    def __init__(self, path, vias):
        self.path = path
        self.vias = dict(vias)
        self.components = {}
        self.pins = {}
        self.shapes = collections.Counter()
        self.net_shapes = collections.defaultdict(collections.Counter)
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "VIAS":
                    for tokens in statements(lines):
                        self.read_via(tokens)
                elif fields[0] == "COMPONENTS":
                    for tokens in statements(lines):
                        self.components[tokens[1]] = " ".join(tokens[2:])
                elif fields[0] == "PINS":
                    for tokens in statements(lines):
                        self.pins[tokens[1]] = " ".join(tokens[2:])
                elif fields[0] in ("NETS", "SPECIALNETS"):
                    special = fields[0] == "SPECIALNETS"
                    for tokens in statements(lines):
                        self.read_net(tokens, special)

    def read_via(self, tokens):
        name = tokens[1]
        layers = []
        position = 2
        while position < len(tokens):
            if tokens[position] == "+" and tokens[position + 1] == "LAYERS":
                layers.extend(tokens[position + 2:position + 5])
                position += 5
            elif tokens[position] == "+" and tokens[position + 1] in ("RECT", "POLYGON"):
                layers.append(tokens[position + 2])
                position += 3
            else:
                position += 1
        self.vias[name] = layers

    def via_layers(self, name):
        if name not in self.vias:
            sys.exit(f"meco_layers: {self.path}: via {name} has no definition")
        layers = self.vias[name]
        cuts = [layer for layer in layers if re.fullmatch(r"V\d+", layer)]
        metals = sorted({layer for layer in layers if layer not in cuts})
        if len(set(cuts)) != 1:
            sys.exit(f"meco_layers: via {name} has cut layers {cuts}")
        return cuts[0], metals

    def add(self, net, key):
        self.shapes[key] += 1
        self.net_shapes[net][key] += 1

    def read_net(self, tokens, special):
        net = tokens[1]
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[position - 1] == "+" or token == "NEW":
                position = self.read_path(net, tokens, position + 1, special)
            else:
                position += 1

    def read_path(self, net, tokens, position, special):
        layer = tokens[position]
        position += 1
        width = ""
        if special:
            width = tokens[position]
            position += 1
        x = y = None
        while position < len(tokens):
            token = tokens[position]
            if token in ("NEW", "+") and not (token == "+" and tokens[position + 1] in ("SHAPE", "MASK", "STYLE")):
                break
            if token == "+":
                position += 3
                continue
            if token in ("TAPER", "VIRTUAL"):
                position += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
                continue
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                new_x = x if values[0] == "*" else int(values[0])
                new_y = y if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                if x is not None and (new_x, new_y) != (x, y):
                    points = sorted([(x, y), (new_x, new_y)])
                    self.add(net, (layer, "wire", width, *points[0], *points[1], extension))
                x, y = new_x, new_y
                position = end + 1
                continue
            if token == "RECT":
                values = [int(value) for value in tokens[position + 2:position + 6]]
                self.add(net, (layer, "rect", x + values[0], y + values[1], x + values[2], y + values[3]))
                position += 7
                continue
            if token == "DO":
                # via array of a supply net
                array = (tokens[position + 1], tokens[position + 3], tokens[position + 5], tokens[position + 6])
                self.shapes[self.last] -= 1
                self.net_shapes[net][self.last] -= 1
                self.add(net, self.last + array)
                position += 7
                continue
            cut, metals = self.via_layers(token)
            self.last = (cut, "via", token, x, y)
            self.add(net, self.last)
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            position += 1
        return position


def length(key):
    if key[1] != "wire":
        return 0
    x1, y1, x2, y2 = key[3:7]
    return abs(x2 - x1) + abs(y2 - y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layers", required=True, help="layers that may change, comma separated")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    vias = {}
    for path in arguments.lef:
        read_lef_vias(path, vias)
    start = Design(arguments.start, vias)
    final = Design(arguments.final, vias)
    allowed = set(arguments.layers.split(","))
    lines = []

    def report(line):
        print(line)
        lines.append(line)

    removed = start.shapes - final.shapes
    added = final.shapes - start.shapes
    layers = sorted({key[0] for key in list(start.shapes) + list(final.shapes)},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0) + (0.5 if name[0] == "V" else 0))
    report(f"start {arguments.start}, final {arguments.final}")
    report(f"{'layer':6} {'shapes':>9} {'removed':>8} {'added':>8} {'wire removed um':>16} {'wire added um':>14}")
    changed_layers = []
    for layer in layers:
        gone = sum(count for key, count in removed.items() if key[0] == layer)
        new = sum(count for key, count in added.items() if key[0] == layer)
        gone_length = sum(length(key) * count for key, count in removed.items() if key[0] == layer)
        new_length = sum(length(key) * count for key, count in added.items() if key[0] == layer)
        total = sum(count for key, count in final.shapes.items() if key[0] == layer)
        report(f"{layer:6} {total:9d} {gone:8d} {new:8d} {gone_length / LENGTH_UNITS:16.3f} {new_length / LENGTH_UNITS:14.3f}")
        if gone or new:
            changed_layers.append(layer)
    report("masks changed: " + (" ".join(changed_layers) or "none"))
    outside = [layer for layer in changed_layers if layer not in allowed]

    nets = sorted(net for net in set(start.net_shapes) | set(final.net_shapes)
                  if start.net_shapes.get(net, collections.Counter()) != final.net_shapes.get(net, collections.Counter()))
    report(f"nets with changed wiring: {len(nets)}")
    for net in nets:
        report(f"  {net}")

    cells_removed = sorted(set(start.components) - set(final.components))
    cells_added = sorted(set(final.components) - set(start.components))
    cells_changed = sorted(name for name in set(start.components) & set(final.components)
                           if start.components[name] != final.components[name])
    report(f"cells: {len(start.components)} in the start, {len(cells_added)} added, {len(cells_removed)} removed, "
           f"{len(cells_changed)} moved or resized")
    for name in (cells_added + cells_removed + cells_changed)[:20]:
        report(f"  {name}: {start.components.get(name, 'absent')} -> {final.components.get(name, 'absent')}")
    pins_changed = sorted(name for name in set(start.pins) | set(final.pins) if start.pins.get(name) != final.pins.get(name))
    report(f"pins changed: {len(pins_changed)}")

    failed = len(outside) + len(cells_added) + len(cells_removed) + len(cells_changed) + len(pins_changed)
    if outside:
        report("layers changed outside " + ",".join(sorted(allowed)) + ": " + " ".join(outside))
    report("PASS" if failed == 0 else "FAIL")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
