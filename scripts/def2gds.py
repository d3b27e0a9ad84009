"""A routed DEF to GDS, with the kit's cell layouts placed as instances."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology of the platform, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF relative to the DEF's folder, and LEFs lying beside the
    # DEF would be read too; both are set here so that no via or cell goes missing unnoticed.
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Every cell comes from the kit's GDS, never from its LEF abstract.
    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells without a layout
    known = {cell.name for library in libraries for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    masters = {name for name in used if "_ASAP7_75t_" in name}
    missing = sorted(masters - known)
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    if missing or empty:
        for name in missing:
            print(f"def2gds: {name} is in no cell GDS", file=sys.stderr)
        for name in empty:
            print(f"def2gds: {name} has no shapes", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.gds_file, save)
    instances = sum(1 for instance in top.each_inst() if instance.cell.name in masters)
    print(f"def2gds: {top.name}, {instances} instances of {len(masters)} cells, written to {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
