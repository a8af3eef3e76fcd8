# Merged mask comparison of two GDS files, layer by layer (KLayout batch script).
#
# A metal-only change must leave the masks of its frozen layers as they were. A V1 via drawn on a
# cell's M1 pin carries an M1 enclosure; where that enclosure lies inside the pin, the merged M1
# mask is unchanged although the via's own shapes are new. This script compares the merged
# geometry of each named layer of the whole flattened layout, and fails on any difference.
#
# klayout -b -r flow/meco_masks.py -rd start=A.gds -rd final=B.gds -rd layers=M1,V0 -rd report=FILE
import sys

import klayout.db as kdb

LAYERS = {"V0": (18, 0), "M1": (19, 0), "M2": (20, 0), "V1": (21, 0), "V2": (25, 0), "M3": (30, 0),
          "V3": (35, 0), "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0),
          "V6": (65, 0), "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}


def fail(message):
    print(f"meco_masks: {message}")
    sys.exit(1)


def merged(layout, store, layer):
    index = layout.find_layer(*LAYERS[layer])
    if index is None:
        return kdb.Region()
    return kdb.Region(layout.top_cell().begin_shapes_rec(index), store).merged()


def main():
    for name in ("start", "final", "layers", "report"):
        if name not in globals():
            fail(f"-rd {name}=... is missing")
    names = [layer for layer in layers.split(",") if layer]
    unknown = [layer for layer in names if layer not in LAYERS]
    if not names or unknown:
        fail(f"unknown or no layers: {unknown or names}")
    start_layout = kdb.Layout()
    start_layout.read(start)
    final_layout = kdb.Layout()
    final_layout.read(final)
    if start_layout.top_cell() is None or final_layout.top_cell() is None:
        fail("a layout has no single top cell")
    store = kdb.DeepShapeStore()
    dbu = final_layout.dbu
    lines = [f"merged masks of {final} against {start}"]
    changed = []
    for layer in names:
        before = merged(start_layout, store, layer)
        after = merged(final_layout, store, layer)
        if before.is_empty() and after.is_empty():
            fail(f"layer {layer} is empty in both layouts")
        added = (after - before).merged()
        removed = (before - after).merged()
        area = (added.area() + removed.area()) * dbu * dbu
        lines.append(f"{layer}: {added.count()} areas added, {removed.count()} removed, {area:.6f} um2")
        for polygon in list(added.each())[:5]:
            box = polygon.bbox()
            lines.append(f"  added at {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
        for polygon in list(removed.each())[:5]:
            box = polygon.bbox()
            lines.append(f"  removed at {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
        if not added.is_empty() or not removed.is_empty():
            changed.append(layer)
    lines.append(f"FAIL: masks changed: {', '.join(changed)}" if changed else f"PASS: {', '.join(names)} unchanged")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if changed else 0)


main()
