import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="+", default=[], help="layouts of hardened blocks placed in the DEF")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF READ
    # The LEF paths go in whole, because the technology file counts them from
    # the DEF's folder. Every cell is read as an empty stand-in for its layout.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    placed = {layout.cell(index).name for index in top.called_cells()}
    missing = {name for name in placed if layout.cell(name).is_empty()}

    # CELL LAYOUTS
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name in sorted(missing):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.copy_tree(source)
            target.ghost_cell = False
            missing.discard(name)

    # HARDENED BLOCKS
    # A block's layout is read into the design rather than copied, so that its
    # cells join those of the same name instead of coming in twice. Cells that
    # are already drawn keep their layout, and the block's stand-in is filled.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.blocks:
        layout.read(path, block_options)
    missing = {name for name in missing if layout.cell(name).is_empty()}

    # CELLS WITHOUT A LAYOUT
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    refused = sorted(name for name in missing if not (allowed and allowed.fullmatch(name)))
    for name in sorted(missing):
        if name not in refused:
            print(f"gds: {name} has no layout and stays empty")
    if refused:
        print(f"gds: no layout for {len(refused)} cell(s): {', '.join(refused[:20])}", file=sys.stderr)
        return 1

    # A fixed date keeps the file equal from one build of a commit to the next.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds: {args.out}, top {top.name}, {len(placed)} cells, {len(missing)} left empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
