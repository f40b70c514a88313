"""Stream the top's final DEF to GDS, with the kit's cells and the partition's own GDS merged in."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_listing(path):
    listing = {"tech": [], "lef": [], "gds": [], "empty": []}
    for line in Path(path).read_text().splitlines():
        kind, value = line.split(None, 1)
        listing[kind].append(value.strip())
    return listing


def graft(layout, block_gds, name):
    """Fill the abstract cell NAME with the block's layout.

    The block's cells that the kit's GDS holds too are shared with the top,
    so that every cell keeps its library name. Its vias are copied under a
    prefix where the top has a via of the same name, which can have other
    shapes, and its other cells under their own names."""
    source = db.Layout()
    source.read(str(block_gds))
    source_top = source.cell(name)
    if source_top is None:
        sys.exit(f"{block_gds} has no cell {name}")
    layers = db.LayerMapping()
    layers.create_full(layout, source)

    mapping = {source_top.cell_index(): layout.cell(name).cell_index()}
    for index in source_top.called_cells():
        cell_name = source.cell(index).name
        shared = layout.cell(cell_name)
        if shared is None:
            mapping[index] = layout.add_cell(cell_name)
        elif not shared.is_empty() and not cell_name.startswith("VIA"):
            mapping[index] = shared.cell_index()
        else:
            mapping[index] = layout.add_cell(f"{name}_{cell_name}")

    for index, target_index in mapping.items():
        target = layout.cell(target_index)
        if index != source_top.cell_index() and not target.is_empty():
            continue
        cell = source.cell(index)
        for source_layer, target_layer in layers.table().items():
            target.shapes(target_layer).insert(cell.shapes(source_layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            target.insert(array)


def lef_size(path, name):
    """SIZE of macro NAME in a LEF file, in um."""
    text = Path(path).read_text()
    found = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if found is None:
        sys.exit(f"{path} gives no SIZE for {name}")
    return float(found[1]), float(found[2])


def place_turned(layout, top, name, size):
    """Move each turned or mirrored copy of block NAME so that its outline starts
    at its DEF location. The DEF reader turns a FOREIGN cell about its origin
    while that cell is still empty, which leaves a mirrored copy beside its place."""
    width, height = (round(value / layout.dbu) for value in size)
    outline = db.Box(0, 0, width, height)
    for instance in top.each_inst():
        if instance.cell.name != name or instance.trans.rot == 0 and not instance.trans.is_mirror():
            continue
        turn = db.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)
        corner = outline.transformed(turn).p1
        instance.trans = db.Trans(instance.trans.rot, instance.trans.is_mirror(),
                                  instance.trans.disp - db.Vector(corner.x, corner.y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--files", required=True, help="the finish stage's listing of technology, LEFs and GDS")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "LEF", "GDS"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    listing = read_listing(arguments.files)
    technology = db.Technology()
    technology.load(listing["tech"][0])
    options = technology.load_layout_options
    # the blocks' LEFs stay out: the reader looks them up from the DEF's folder,
    # so a relative path was never found, and an absolute one would place the
    # mirrored copies right before place_turned moves them again
    options.lefdef_config.lef_files = listing["lef"]
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    for name, lef, _ in arguments.block:
        place_turned(layout, top, name, lef_size(lef, name))

    # abstracts out, the DEF's vias kept
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in listing["gds"]:
        layout.read(path)
    for name, _, path in arguments.block:
        graft(layout, path, name)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    allowed = [re.compile(pattern.replace("*", ".*")) for pattern in listing["empty"]]
    missing = sorted(cell.name for cell in result.each_cell()
                     if cell.is_empty() and not any(pattern.fullmatch(cell.name) for pattern in allowed))
    if missing:
        sys.exit("no layout for " + " ".join(missing))
    result.write(arguments.out)
    print(f"{arguments.out}: top cell {top.name}, {result.cells()} cells")


if __name__ == "__main__":
    main()
