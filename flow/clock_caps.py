#!/usr/bin/env python3
"""Clock net capacitance of the ECO against the base, from two SPEF files."""
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def read_spef(path, wanted):
    names = {}
    total = {}
    coupling = {}
    scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                section = None
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    total[net] = float(fields[2]) * scale
                    coupling[net] = 0.0
            elif net is not None and key == "*CAP":
                section = "cap"
            elif net is not None and key in ("*CONN", "*RES", "*END"):
                section = None
                if key == "*END":
                    net = None
            elif net is not None and section == "cap":
                if len(fields) == 4:
                    coupling[net] += float(fields[3]) * scale
                elif len(fields) != 3:
                    sys.exit(f"{path}: unread capacitance line: {line.strip()}")
    if scale is None:
        sys.exit(f"{path}: no *C_UNIT")
    return total, coupling


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clock_caps.py BASE.spef ECO.spef CLOCK_NETS")
    base_path, eco_path, list_path = sys.argv[1:]
    with open(list_path) as listing:
        wanted = {line.strip().replace("\\", "") for line in listing if line.strip()}
    if not wanted:
        sys.exit(f"{list_path}: no clock nets")
    base_total, base_coupling = read_spef(base_path, wanted)
    eco_total, eco_coupling = read_spef(eco_path, wanted)
    missing = sorted(wanted - set(base_total)) + sorted(wanted - set(eco_total))
    if missing:
        sys.exit(f"{len(missing)} clock nets missing from a SPEF, first {missing[0]}")

    rows = []
    for net in sorted(wanted):
        rows.append((eco_total[net] - base_total[net], eco_coupling[net] - base_coupling[net], net))
    total_change = sum(row[0] for row in rows)
    coupling_change = sum(row[1] for row in rows)
    print(f"clock nets: {len(rows)}")
    print(f"sum of total capacitance change: {total_change:+.3f} fF")
    print(f"sum of coupling capacitance change: {coupling_change:+.3f} fF")
    print("largest changes (total, coupling, net):")
    for row in sorted(rows, key=lambda row: -abs(row[0]))[:10]:
        print(f"  {row[0]:+8.3f} fF {row[1]:+8.3f} fF  {row[2]}")


if __name__ == "__main__":
    main()
