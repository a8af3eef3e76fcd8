#!/usr/bin/env python3
"""Change count of the metal-only revision: the I/O ECO's changed cells against the base, and the
cells that the metal-only change puts to use, against the requirement's share of placed cells."""
import argparse
import re
import sys

# fill and taps carry no logic and are not counted
UNCOUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_def(path, connections):
    """Cells as name: (master, placement), and, if asked, each cell's pins as {pin: net}."""
    cells = {}
    pins = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("COMPONENTS", "NETS") and section is None:
                section = fields[0]
                if section == "NETS" and not connections:
                    break
                continue
            if section and fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(fields)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                placement = " ".join(statement[3:-1])
                cells[name] = (master, placement)
            else:
                net = statement[1]
                position = 2
                while position < len(statement) and statement[position] == "(":
                    instance, pin = statement[position + 1], statement[position + 2]
                    if instance != "PIN":
                        pins.setdefault(instance, {})[pin] = net
                    position += 4
            statement = []
    if not cells:
        sys.exit(f"meco_changes: {path} has no COMPONENTS")
    return cells, pins


def counted(cells):
    return {name: value for name, value in cells.items() if not UNCOUNTED.match(value[0])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("meco")
    parser.add_argument("--limit", type=float, default=4.0, help="percent of the base's placed cells")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    base, _ = read_def(arguments.base, False)
    eco, eco_pins = read_def(arguments.eco, True)
    meco, meco_pins = read_def(arguments.meco, True)
    base = counted(base)
    eco = counted(eco)
    meco = counted(meco)
    lines = []

    def report(line):
        print(line)
        lines.append(line)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    moved = sorted(name for name in set(base) & set(eco) if base[name][0] == eco[name][0] and base[name][1] != eco[name][1])
    eco_changed = len(added) + len(resized) + len(moved)
    report(f"placed cells of the base ({arguments.base}): {len(base)}, fill and taps left out")
    report(f"I/O ECO against the base: {len(added)} added, {len(resized)} resized, {len(moved)} moved, "
           f"{len(removed)} removed")

    meco_added = sorted(set(meco) - set(eco))
    meco_removed = sorted(set(eco) - set(meco))
    meco_altered = sorted(name for name in set(eco) & set(meco) if eco[name] != meco[name])
    rewired = sorted(name for name in set(eco) & set(meco) if eco_pins.get(name, {}) != meco_pins.get(name, {}))
    spares = [name for name in rewired if name.startswith("spare_")]
    report(f"metal-only change against the I/O ECO: {len(meco_added)} added, {len(meco_removed)} removed, "
           f"{len(meco_altered)} moved or resized, {len(rewired)} rewired, of which {len(spares)} spare cells put to use")
    for name in spares:
        report(f"  {name} {meco[name][0]}")

    total = eco_changed + len(spares)
    share = 100.0 * total / len(base)
    report(f"change count: {eco_changed} + {len(spares)} = {total} cells, {share:.2f}% of placed cells "
           f"against {arguments.limit:.0f}%")
    failed = share > arguments.limit or meco_added or meco_removed or meco_altered
    report("FAIL" if failed else "PASS")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
