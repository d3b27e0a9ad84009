"""A block's GDS with the layouts of its hardened blocks put in place of their empty cells."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_gds", help="the block, streamed with its hardened blocks as empty cells")
    parser.add_argument("out_gds")
    parser.add_argument("--blocks", nargs="+", required=True, help="GDS files of the hardened blocks")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top_gds)
    top = layout.top_cell()
    empty = {layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()}

    # A block's own top cell takes the place of the empty cell of its name. Standard cells
    # that both files hold come from the same kit layouts, so either copy serves.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    merged = []
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        if len(block.top_cells()) != 1:
            print(f"merge_gds: {path} has {len(block.top_cells())} top cells", file=sys.stderr)
            return 1
        if block.dbu != layout.dbu:
            print(f"merge_gds: {path} has a grid of {block.dbu} um, the block {layout.dbu}", file=sys.stderr)
            return 1
        name = block.top_cell().name
        if name not in empty:
            print(f"merge_gds: {path} holds {name}, which {top.name} does not place as an empty cell", file=sys.stderr)
            return 1
        layout.read(path, options)
        merged.append(name)

    left = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if left:
        print(f"merge_gds: cells without a layout: {', '.join(left)}", file=sys.stderr)
        return 1
    if len(layout.top_cells()) != 1:
        print(f"merge_gds: {len(layout.top_cells())} top cells after the merge", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out_gds, save)
    print(f"merge_gds: {top.name} with {', '.join(merged)}, written to {args.out_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
