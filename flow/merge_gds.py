import argparse
import re
import sys

import klayout.db as db


def lef_macros(files):
    names = set()
    for name in files:
        with open(name) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the kit's cell layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks' GDS, which replace their abstracts")
    parser.add_argument("--empty", default="^$", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEF files are
    # named here in full, or the signal vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")

    # CELLS FROM THE KIT
    masters = lef_macros(args.lef)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for name in args.gds:
        layout.read(name)

    # HARDENED BLOCKS
    # A block's GDS holds its own copies of the kit's cells, equal to those read
    # above, so its cells replace what is there instead of adding to it.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name in args.blocks:
        layout.read(name, block_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # CHECKS
    allowed = re.compile(args.empty)
    empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != args.top})
    missing = [name for name in empty if not allowed.fullmatch(name)]
    for name in empty:
        print(f"merge_gds: {name} has no layout" + ("" if name in missing else ", as allowed"))
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout: {' '.join(missing[:10])}")
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        sys.exit(f"merge_gds: top cells {tops}, expected {args.top} alone")

    # Without timestamps a rebuild from the same DEF gives the same bytes.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"merge_gds: wrote {args.out} with {merged.cells()} cells, unit {merged.dbu} um")


if __name__ == "__main__":
    main()
