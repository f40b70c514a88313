#!/usr/bin/env python3
"""Check a hand-off folder against the views that a level must deliver, and list them with their sizes and hashes."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as db

CHUNK = 1 << 20


def expected_views(cell, corners, modes):
    views = [(f"{cell}.gds", "layout", "-"), (f"{cell}.lef", "abstract", "-"), (f"{cell}.v", "netlist", "-")]
    views += [(f"{cell}_{corner}.lib", "timing model", corner) for corner in corners]
    views += [(f"{cell}_{corner}.spef", "parasitics", corner) for corner in corners]
    views += [(f"{cell}_{mode}.sdc", "constraints", mode) for mode in modes]
    return views


# what each kind of file must hold to be the cell's own
TEXT_MARKS = {
    ".lef": r"^MACRO\s+{cell}\s*$",
    ".v": r"^\s*module\s+{cell}\b",
    ".lib": r"^\s*cell\s*\(\s*\"?{cell}\"?\s*\)",
    ".spef": r"^\*DESIGN\s+\"{cell}\"",
    ".sdc": r"^\s*create_clock\b",
}


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as source:
        while chunk := source.read(CHUNK):
            total.update(chunk)
    return total.hexdigest()


def lef_size(path, cell):
    found = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.S | re.M)
    return (float(found[1]), float(found[2])) if found else None


def gds_problem(path, cell, size):
    """Why the GDS is not the layout of CELL with the abstract's outline, or None."""
    layout = db.Layout()
    layout.read(str(path))
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        return f"top cells {' '.join(tops)}"
    # a block copy that lands off its place, such as a mirrored partition
    # moved twice, shows as an extent wider than the abstract's
    box = layout.cell(cell).dbbox()
    if size and box.to_itype(0.001) != db.DBox(0, 0, *size).to_itype(0.001):
        return f"extent {box} against the abstract's 0,0 to {size[0]},{size[1]}"
    return None


def check(folder, cell, views):
    failures = []
    rows = []
    for name, kind, scope in views:
        path = folder / name
        if not path.is_file():
            failures.append((f"missing {name}", ""))
            continue
        size = path.stat().st_size
        if size == 0:
            failures.append((f"empty {name}", ""))
            continue
        if path.suffix == ".gds":
            abstract = folder / f"{cell}.lef"
            problem = gds_problem(path, cell, lef_size(abstract, cell) if abstract.is_file() else None)
            if problem:
                failures.append((f"wrong {name}", problem))
        else:
            pattern = TEXT_MARKS[path.suffix].format(cell=re.escape(cell))
            text = path.read_text(errors="replace")
            if not re.search(pattern, text, re.M):
                failures.append((f"wrong {name}", f"no line matches {pattern}"))
        rows.append((name, kind, scope, size, digest(path)))
    wanted = {name for name, _, _ in views}
    for path in sorted(folder.iterdir()):
        if path.name not in wanted and path.name != "contents.txt":
            failures.append((f"extra {path.name}", ""))
    return failures, rows


def write_list(path, rows):
    header = ("file", "view", "corner or mode", "bytes", "sha256")
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(4)]
    with open(path, "w") as target:
        for row in [header, *rows]:
            cells = [str(value).ljust(width) for value, width in zip(row[:4], widths)]
            target.write("  ".join(cells) + "  " + row[4] + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--cell", required=True, help="name of the level's module and abstract")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", type=Path, help="list to write, by default contents.txt in the folder")
    parser.add_argument("--expect-failures", help="file of the items that must fail, one a line")
    args = parser.parse_args()

    failures, rows = check(args.folder, args.cell, expected_views(args.cell, args.corners, args.modes))
    failed = sorted(item for item, _ in failures)
    out = args.out or args.folder / "contents.txt"
    out.unlink(missing_ok=True)

    if args.expect_failures:
        with open(args.expect_failures) as source:
            wanted = sorted(line.strip() for line in source if line.strip())
        if failed != wanted:
            print(f"FAIL handoff: {wanted} should fail, {failed} did")
            return 1
        print(f"PASS handoff catches: {', '.join(wanted)} failed and the rest passed")
        return 0

    for item, detail in failures:
        print(f"FAIL handoff: {item}" + (f" ({detail})" if detail else ""))
    if failures:
        print(f"FAIL handoff: {args.folder} is not a whole hand-off of {args.cell}, so no list is written")
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    write_list(out, rows)
    print(f"PASS handoff: {len(rows)} views of {args.cell} in {args.folder}, listed in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
