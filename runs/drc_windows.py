#!/usr/bin/env python3
"""Which squares of the die the sign-off DRC runs drew, and whether a spot lies in one.

Generator of runs/drc-seeds.rst tables. Sign-off's DRC on an ASAP7 block cuts the die into
a grid of about 10 um squares (columns = ceil(width / 10), rows = ceil(height / 10), spread
evenly over the outline), draws a share of them, and writes each drawn square with every
shape near it to drc/windowN.gds. This script reads those files back, finds the square of
each one from its vias (at least 95% of them lie within the square's 0.6 um margin), and prints
the squares that each run drew, the union of all runs, and for each --spot the runs whose
squares hold it. It reads the verdict of the drc check from each run's report.json and
judges nothing itself.

    drc_windows.py --die W H [--spot NAME:X,Y ...] [--drawn FOLDER ...] [RUN_FOLDER ...]

RUN_FOLDER is the --out folder of a `signoff run ... --only drc --seed N`; --drawn names a
folder of runs/drc_draw.sh, which stops the run once its windows are cut, so that its
squares are counted as drawn and never as judged.

A window file whose vias do not fit one square (more than one square wide, or none at
all), a run folder without window files or without a drc verdict, stops the script with
exit status 1.
"""
import argparse
import json
import math
import pathlib
import sys

import klayout.db as db

VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)}  # V1 to V6 of the kit's layer map
SQUARE_UM = 10.0
MARGIN_UM = 0.6


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def square_of(path, xs, ys):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in VIA_LAYERS:
            for shape in top.begin_shapes_rec(index).each():
                box = shape.shape().dbbox().transformed(shape.dtrans())
                centres.append((box.center().x, box.center().y))
    if not centres:
        fail(f"{path}: no vias, so no square")
    cx = sorted(c[0] for c in centres)[len(centres) // 2]
    cy = sorted(c[1] for c in centres)[len(centres) // 2]
    i = max(k for k in range(len(xs) - 1) if xs[k] <= cx)
    j = max(k for k in range(len(ys) - 1) if ys[k] <= cy)
    slack = MARGIN_UM + 0.1
    inside = sum(1 for x, y in centres
                 if xs[i] - slack <= x <= xs[i + 1] + slack and ys[j] - slack <= y <= ys[j + 1] + slack)
    if inside < 0.95 * len(centres):
        fail(f"{path}: {len(centres) - inside} of {len(centres)} vias lie outside square ({i},{j})")
    return i, j


def macro_boxes(def_file, lef_file):
    """Boxes (um) of the placed components whose cell is a CLASS BLOCK macro of lef_file."""
    sizes, blocks, name = {}, set(), None
    for line in open(lef_file):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:2] == ["CLASS", "BLOCK"] and name:
            blocks.add(name)
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
    sizes = {cell: size for cell, size in sizes.items() if cell in blocks}
    if not sizes:
        fail(f"{lef_file}: no CLASS BLOCK macro with a SIZE")
    units, boxes = None, []
    for line in open(def_file):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif len(words) > 8 and words[0] == "-" and words[2] in sizes and ("PLACED" in words or "FIXED" in words):
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y, orient = float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]
            w, h = sizes[words[2]]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes.append((x, y, x + w, y + h))
    if units is None or not boxes:
        fail(f"{def_file}: no UNITS or no placed macro of {lef_file}")
    return boxes


def share(square, boxes, xs, ys):
    i, j = square
    x0, y0, x1, y1 = xs[i], ys[j], xs[i + 1], ys[j + 1]
    covered = sum(max(0.0, min(x1, b[2]) - max(x0, b[0])) * max(0.0, min(y1, b[3]) - max(y0, b[1])) for b in boxes)
    return covered / ((x1 - x0) * (y1 - y0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--spot", action="append", default=[], help="NAME:X,Y in um")
    parser.add_argument("--drawn", action="append", default=[],
                        help="a run stopped once its windows were cut (runs/drc_draw.sh): squares only, no verdict")
    parser.add_argument("--def", dest="def_file", help="the database's DEF, to tell the SRAM share of the squares not judged")
    parser.add_argument("--lef", help="LEF of the block macros (CLASS BLOCK) placed in --def")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    drawn_only = {pathlib.Path(run) for run in args.drawn}
    if not args.runs and not drawn_only:
        fail("no run folders")

    width, height = args.die
    columns, rows = math.ceil(width / SQUARE_UM), math.ceil(height / SQUARE_UM)
    xs = [width * k / columns for k in range(columns + 1)]
    ys = [height * k / rows for k in range(rows + 1)]
    spots = []
    for spot in args.spot:
        name, _, place = spot.partition(":")
        x, y = (float(v) for v in place.split(","))
        i = max(k for k in range(columns) if xs[k] <= x)
        j = max(k for k in range(rows) if ys[k] <= y)
        spots.append((name, x, y, (i, j)))

    union = set()
    print(f"die {width} x {height} um: {columns} x {rows} = {columns * rows} squares of "
          f"{width / columns:.3f} x {height / rows:.3f} um")
    print(f"{'run':<28} {'drc':<8} {'drawn':>5} {'new':>5} {'union':>5}  spots held")
    judged = set()
    for folder in [pathlib.Path(run) for run in args.runs] + [pathlib.Path(run) for run in args.drawn]:
        files = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(p.stem[6:]))
        if not files:
            fail(f"{folder}: no drc/window*.gds")
        if folder in drawn_only:
            drc = {"status": "not run"}
        else:
            report = folder / "report.json"
            if not report.is_file():
                fail(f"{folder}: no report.json")
            drc = json.loads(report.read_text()).get("checks", {}).get("drc")
            if not isinstance(drc, dict) or "status" not in drc:
                fail(f"{folder}: report.json has no drc verdict")
        squares = {square_of(path, xs, ys) for path in files}
        if len(squares) != len(files):
            fail(f"{folder}: {len(files)} window files but {len(squares)} squares")
        new = squares - union
        union |= squares
        if drc["status"] == "pass":
            judged |= squares
        held = [name for name, _, _, square in spots if square in squares]
        print(f"{folder.name:<28} {drc['status']:<8} {len(squares):>5} {len(new):>5} "
              f"{len(union):>5}  {', '.join(held) if held else '-'}")
    print(f"drawn by any run: {len(union)} of {columns * rows} squares ({100.0 * len(union) / (columns * rows):.1f}%)")
    print(f"in a run whose drc passed: {len(judged)} of {columns * rows} squares "
          f"({100.0 * len(judged) / (columns * rows):.1f}%)")
    if args.def_file:
        if not args.lef:
            fail("--def needs --lef")
        macros = macro_boxes(args.def_file, args.lef)
        left = sorted(set((i, j) for i in range(columns) for j in range(rows)) - judged)
        halves = [sq for sq in left if share(sq, macros, xs, ys) >= 0.5]
        edges = [sq for sq in left if sq not in halves and (sq[0] in (0, columns - 1) or sq[1] in (0, rows - 1))]
        others = [sq for sq in left if sq not in halves and sq not in edges]
        print(f"not judged: {len(left)} squares; {len(halves)} at least half under block macros "
              f"({len(macros)} placed), {len(edges)} others on the die's edge, {len(others)} others inside")
        print("  inside, not judged: " + (" ".join(f"({i},{j})" for i, j in others) or "-"))
    for name, x, y, square in spots:
        state = "in a run whose drc passed" if square in judged else ("drawn, not judged" if square in union else "not drawn")
        print(f"spot {name} at ({x}, {y}) um: square {square}, {state}")


if __name__ == "__main__":
    main()
