#!/usr/bin/env python3
# ============================================================================
# final_gds.py : final GDS from the routed DEF and cell layouts
# ============================================================================
"""Stream a level's final DEF to GDS, taking each cell's layout from exactly
one of the given layout files."""

import argparse
import collections
import os
import re
import sys


class StreamError(Exception):
    pass


# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

def read_routed(db, arguments):
    for path in [arguments.def_file, arguments.technology, *arguments.lef, *arguments.cells]:
        if not os.path.isfile(path):
            raise StreamError(f"no file at {path}")

    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False

    # Regions and placement blockages steer placement alone and are no mask
    # shapes, so they are left out.
    config.produce_regions = False
    config.produce_placement_blockages = False

    # Every component's cell is left as a placeholder to be filled from the
    # layout files, never drawn from its abstract.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise StreamError(f"{arguments.def_file} gives the top cells {' '.join(tops) or 'none'}, not {arguments.top}")
    return technology, layout


def wires_as_boxes(db, layout, cell):
    """Each wire, which the DEF reader gives as a path, becomes the box or
    polygon that it covers, as the router's own writer gave it, with its net
    name kept."""
    changed = 0
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for shape in list(shapes.each(db.Shapes.SPaths)):
            outline = shape.path.polygon()
            if outline.is_box():
                shapes.replace(shape, outline.bbox())
            else:
                shapes.replace(shape, outline)
            changed += 1
    return changed


# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

def content(layout, cell):
    """Shapes by layer and child instances by cell name, with their counts."""
    items = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            # The DEF reader gives a rectangle as a polygon and the GDS reader
            # as a box, so both are compared as polygons.
            outline = shape.polygon if shape.is_box() or shape.is_polygon() or shape.is_path() else None
            items[(info.layer, info.datatype, str(outline if outline is not None else shape))] += 1
    for instance in cell.each_inst():
        array = instance.cell_inst
        items[(layout.cell(instance.cell_index).name, str(array.trans), str(array.a), str(array.b), array.na, array.nb)] += 1
    return items


def take_cells(db, technology, layout, path, origin):
    """Fill the placeholders from one file, whose other cells must equal those
    already taken."""
    source = db.Layout()
    source.read(path, technology.load_layout_options)
    if abs(source.dbu - layout.dbu) > 1e-12:
        raise StreamError(f"{path} has a unit of {source.dbu} um, the DEF {layout.dbu} um")

    for cell in source.each_cell():
        if not layout.has_cell(cell.name):
            continue
        held = layout.cell(cell.name)
        if held.is_ghost_cell():
            continue
        if content(source, cell) != content(layout, held):
            raise StreamError(f"cell {cell.name} of {path} differs from the one taken from {origin[cell.name]}")

    # A cell that is already held is skipped, so each layout enters once.
    # Placeholders are filled whatever the mode.
    placeholders = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
    options = technology.load_layout_options
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    filled = [name for name in placeholders if not layout.cell(name).is_ghost_cell()]
    for cell in layout.each_cell():
        origin.setdefault(cell.name, path)
    return filled


def prune_others(layout, top):
    # The cells are deleted a level at a time in one call, because pruning
    # them one by one rebuilds the hierarchy each time.
    while True:
        others = [cell.cell_index() for cell in layout.top_cells() if cell.name != top]
        if not others:
            return
        layout.delete_cells(others)


# ----------------------------------------------------------------------------
# Checks on the result
# ----------------------------------------------------------------------------

def check_cells(layout, arguments):
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing, empty = [], []
    for cell in layout.each_cell():
        if cell.name == arguments.top:
            continue
        if not cell.is_ghost_cell() and not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            # An empty cell is written as a defined structure, so that a
            # reader finds the cell and no undefined reference.
            cell.ghost_cell = False
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        raise StreamError(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if renamed:
        raise StreamError(f"cells renamed in the merge: {' '.join(sorted(renamed)[:20])}")
    return empty


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def stream(arguments):
    import klayout.db as db

    technology, layout = read_routed(db, arguments)
    wires = wires_as_boxes(db, layout, layout.cell(arguments.top))
    origin = {cell.name: arguments.def_file for cell in layout.each_cell() if not cell.is_ghost_cell()}

    taken = {}
    for path in arguments.cells:
        taken[path] = take_cells(db, technology, layout, path, origin)

    # Cells that nothing under the top uses
    prune_others(layout, arguments.top)
    empty = check_cells(layout, arguments)

    # The date stamps are left out, so that the same inputs give the same
    # file.  The library takes the level's name, not that of the last file read.
    options = technology.save_layout_options
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = arguments.top
    layout.add_meta_info(db.LayoutMetaInfo("libname", arguments.top))
    partial = arguments.out + ".partial"
    layout.write(partial, options)
    os.replace(partial, arguments.out)

    top = layout.cell(arguments.top)
    print(f"{arguments.top}: {top.child_instances()} instances, {sum(1 for _ in layout.each_cell())} cells, "
          f"{wires} wires as boxes")
    print("cells taken from each file:")
    for path, names in taken.items():
        print(f"{len(names):>5}  {path}")
    if empty:
        print(f"cells left empty: {' '.join(sorted(empty))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the abstracts of every master")
    parser.add_argument("--cells", nargs="+", required=True, help="layout files of the cells, the kit's first")
    parser.add_argument("--allow-empty", default="", help="pattern of the cells that may have no layout")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()
    try:
        stream(arguments)
    except (OSError, RuntimeError, StreamError) as error:
        print(f"FAIL  gds  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
