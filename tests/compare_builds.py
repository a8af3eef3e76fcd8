#!/usr/bin/env python3
"""Compare the results of two builds of the block, file by file.

    compare_builds.py REFERENCE_BUILD NEW_BUILD [LIST]

Each line of LIST (default tests/compare_builds.txt) names a file under both build folders.
Databases, DEF, netlists, Liberty models, LEF and SDC must be equal byte for byte. A SPEF
must be equal but for its *DATE line. A GDS must be equal byte for byte or, when the files
differ (GDS records the time of writing), equal as a layout by klayout.db.LayoutDiff, which
needs the klayout module (run it with $PYTHON_EXE).

Every file is reported. A missing file, a difference or a GDS that cannot be read fails the
comparison (exit 1).
"""

import hashlib
import sys
from pathlib import Path


def digest(path, skip_date=False):
    h = hashlib.md5()
    with open(path, "rb") as f:
        for line in f:
            if skip_date and line.startswith(b"*DATE "):
                continue
            h.update(line)
    return h.hexdigest()


def same_layout(ref, new):
    try:
        import klayout.db as kdb
    except ImportError as e:
        return False, f"the klayout module is missing ({e})"
    a = kdb.Layout()
    b = kdb.Layout()
    a.read(str(ref))
    b.read(str(new))
    diff = kdb.LayoutDiff()
    differences = []
    diff.on_cell_in_a_only = lambda c: differences.append(f"cell {c.name} only in the reference")
    diff.on_cell_in_b_only = lambda c: differences.append(f"cell {c.name} only in the new build")
    equal = diff.compare(a, b, kdb.LayoutDiff.Verbose | kdb.LayoutDiff.Silent)
    if equal:
        return True, f"equal as a layout ({len(list(a.each_cell()))} cells)"
    return False, "differs as a layout" + (": " + "; ".join(differences[:5]) if differences else "")


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    ref_root = Path(sys.argv[1])
    new_root = Path(sys.argv[2])
    listing = Path(sys.argv[3] if len(sys.argv) == 4 else "tests/compare_builds.txt")
    names = [l.strip() for l in listing.read_text().splitlines() if l.strip() and not l.startswith("#")]
    if not names:
        print(f"{listing} names no file")
        return 1
    failed = 0
    for name in names:
        ref = ref_root / name
        new = new_root / name
        missing = [str(p) for p in (ref, new) if not p.is_file()]
        if missing:
            print(f"MISSING  {name}: {', '.join(missing)}")
            failed += 1
            continue
        if name.endswith(".gds"):
            if digest(ref) == digest(new):
                print(f"EQUAL    {name}: md5 {digest(new)}")
                continue
            ok, text = same_layout(ref, new)
            print(f"{'EQUAL' if ok else 'DIFFERS':8s} {name}: files differ, {text}")
            failed += not ok
            continue
        skip_date = name.endswith(".spef")
        a = digest(ref, skip_date)
        b = digest(new, skip_date)
        note = " (without *DATE)" if skip_date else ""
        if a == b:
            print(f"EQUAL    {name}: md5{note} {b}")
        else:
            print(f"DIFFERS  {name}: md5{note} {a} in the reference, {b} in the new build")
            failed += 1
    print(f"{len(names) - failed} of {len(names)} files equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
