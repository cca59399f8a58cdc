#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : merged top GDS and manifest of the views
# ============================================================================
"""Write the top GDS with the SRAM layouts merged in, or the manifest of a
hand-off folder."""

import argparse
import hashlib
import os
import subprocess
import sys


# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------

def macro_layouts(db, technology_file, tech_lef, lefs, dbu):
    """Cells drawn from the SRAM abstracts, pins and obstructions as metal."""
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    config.dbu = dbu
    config.produce_cell_outlines = True
    config.produce_lef_pins = True
    config.produce_lef_labels = True

    # The kit's reader settings leave obstructions out.  Here they stand for
    # the array itself, so they are drawn on each metal's own layer.
    config.produce_obstructions = True
    config.obstructions_suffix = ""
    config.obstructions_datatype = 0
    pin_suffix = config.lef_pins_suffix
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = dbu
    for lef in lefs:
        layout.read(lef, options)

    # Pins in metal too
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.name.endswith(pin_suffix):
            metal = db.LayerInfo(info.layer, 0, info.name[:-len(pin_suffix)])
            target = layout.layer(metal)
            for cell in layout.each_cell():
                cell.shapes(target).insert(cell.shapes(index))
    return layout, technology


def merge(arguments):
    import klayout.db as db

    macros, _ = macro_layouts(db, arguments.technology, arguments.tech_lef, arguments.macro_lef, arguments.dbu)

    top = db.Layout()
    top.read(arguments.top_gds)
    top_cells = top.top_cells()
    if len(top_cells) != 1:
        raise ValueError(f"{arguments.top_gds} has {len(top_cells)} top cells")
    if abs(top.dbu - macros.dbu) > 1e-12:
        raise ValueError(f"{arguments.top_gds} has a unit of {top.dbu} um, the kit {macros.dbu} um")

    drawn = {cell.name: cell for cell in macros.each_cell() if not cell.is_empty()}

    # Only empty cells are filled, so a cell that already has a layout is
    # never drawn twice.
    filled = []
    for cell in top.each_cell():
        if not cell.is_empty() or cell.child_instances():
            continue
        if cell.name not in drawn:
            if cell.name in arguments.require:
                raise ValueError(f"no layout for the empty cell {cell.name}")
            continue
        cell.copy_tree(drawn[cell.name])
        filled.append(cell.name)

    missing = sorted(set(arguments.require) - set(filled))
    if missing:
        raise ValueError(f"cells not found empty in {arguments.top_gds}: {' '.join(missing)}")

    # Date stamps are left out, so that one final GDS gives one hand-off file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    top.write(arguments.out, options)
    for name in sorted(filled):
        bbox = top.cell(name).dbbox()
        print(f"merged {name} ({bbox.width():.3f} x {bbox.height():.3f} um)")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(repository, *words):
    result = subprocess.run(["git", "-C", repository, *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def manifest(arguments):
    commit = git(arguments.repository, "rev-parse", "HEAD").strip()
    changed = [line for line in git(arguments.repository, "status", "--porcelain").splitlines() if line.strip()]

    target = os.path.abspath(arguments.out)
    files = []
    for folder, _, names in os.walk(arguments.folder):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) != target:
                files.append(os.path.relpath(path, arguments.folder))
    if not files:
        raise ValueError(f"no files in {arguments.folder}")

    lines = [f"commit {commit}"]
    if changed:
        lines.append(f"working tree differs from the commit in {len(changed)} paths:")
        lines.extend(f"  {line}" for line in changed)
    else:
        lines.append("working tree equal to the commit")
    lines.append("")

    width = max(len(path) for path in files)
    lines.append(f"{'file':<{width}}  {'bytes':>12}  sha256")
    for path in sorted(files):
        full = os.path.join(arguments.folder, path)
        lines.append(f"{path:<{width}}  {os.path.getsize(full):>12}  {sha256(full)}")

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest of {len(files)} files at commit {commit[:12]}"
          + (f", working tree differs in {len(changed)} paths" if changed else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="top GDS with the SRAM layouts merged in")
    gds.add_argument("top_gds")
    gds.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    gds.add_argument("--tech-lef", required=True)
    gds.add_argument("--dbu", type=float, default=0.00025, help="database unit of the GDS in um")
    gds.add_argument("--macro-lef", nargs="+", required=True)
    gds.add_argument("--require", nargs="*", default=[], help="cells that must be found empty and filled")
    gds.add_argument("-o", "--out", required=True)

    listing = commands.add_parser("manifest", help="size and SHA-256 of every file")
    listing.add_argument("folder")
    listing.add_argument("--repository", default=".")
    listing.add_argument("-o", "--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "gds":
            merge(arguments)
        else:
            manifest(arguments)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  views/{arguments.command}  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
