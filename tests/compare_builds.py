#!/usr/bin/env python3
"""Compare the results of two builds of the block, file by file.

    compare_builds.py REFERENCE_BUILD NEW_BUILD [LIST]
    compare_builds.py --write-digests BUILD [LIST]        prints a digest list of BUILD
    compare_builds.py --digests DIGEST_LIST NEW_BUILD [LIST]

Each line of LIST (default tests/compare_builds.txt) names a file under both build folders.
A digest list holds one line a file, "md5 name", so that a rebuild can be compared with a
build that is no longer at hand; in it a SPEF is digested without its *DATE line and a GDS
with the dates of its BGNLIB and BGNSTR records set to zero.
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


def gds_digest(path):
    """MD5 of a GDS stream with the modification and access dates of BGNLIB and BGNSTR zeroed."""
    h = hashlib.md5()
    data = Path(path).read_bytes()
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: GDS record of length {length} at byte {at}")
        kind = data[at + 2:at + 4]
        record = data[at:at + length]
        if kind in (b"\x01\x02", b"\x05\x02"):
            record = record[:4] + bytes(length - 4)
        h.update(record)
        at += length
        if kind == b"\x04\x00":
            break
    else:
        raise ValueError(f"{path}: GDS stream without ENDLIB")
    return h.hexdigest()


def file_digest(root, name):
    path = Path(root) / name
    if name.endswith(".gds"):
        return gds_digest(path)
    return digest(path, name.endswith(".spef"))


def read_names(listing):
    return [l.strip() for l in Path(listing).read_text().splitlines() if l.strip() and not l.startswith("#")]


def write_digests(root, listing):
    names = read_names(listing)
    missing = [n for n in names if not (Path(root) / n).is_file()]
    if missing or not names:
        print(f"no digest list: missing {', '.join(missing) or 'every file'}", file=sys.stderr)
        return 1
    print(f"# written by tests/compare_builds.py --write-digests from {listing}")
    for name in names:
        print(f"{file_digest(root, name)}  {name}")
    return 0


def compare_digests(digest_list, root, listing):
    reference = {}
    for line in Path(digest_list).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2 or len(parts[0]) != 32:
            print(f"unreadable line in {digest_list}: {line}")
            return 1
        reference[parts[1]] = parts[0]
    names = read_names(listing)
    if not names:
        print(f"{listing} names no file")
        return 1
    failed = 0
    for name in names:
        if name not in reference or not (Path(root) / name).is_file():
            print(f"MISSING  {name}: {'not in the digest list' if name not in reference else 'not built'}")
            failed += 1
            continue
        try:
            new = file_digest(root, name)
        except ValueError as e:
            print(f"DIFFERS  {name}: {e}")
            failed += 1
            continue
        if new == reference[name]:
            print(f"EQUAL    {name}: md5 {new}")
        else:
            print(f"DIFFERS  {name}: md5 {reference[name]} in the digest list, {new} in the new build")
            failed += 1
    print(f"{len(names) - failed} of {len(names)} files equal")
    return 1 if failed else 0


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
    if len(sys.argv) in (3, 4) and sys.argv[1] == "--write-digests":
        return write_digests(sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else "tests/compare_builds.txt")
    if len(sys.argv) in (4, 5) and sys.argv[1] == "--digests":
        return compare_digests(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) == 5 else "tests/compare_builds.txt")
    if len(sys.argv) not in (3, 4) or sys.argv[1].startswith("--"):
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
