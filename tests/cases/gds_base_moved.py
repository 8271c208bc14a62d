#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

# Activ.drawing in the kit's sg13g2.lyp
ACTIV = (1, 0)


def placed_once(top, cell):
    parents = list(cell.each_parent_inst())
    return (len(parents) == 1 and parents[0].parent_cell_index() == top.cell_index()
            and parents[0].child_inst().cell_inst.size() == 1)


def main():
    parser = argparse.ArgumentParser(description="Copies a GDS with one Activ shape of a standard cell "
                                     "that is placed exactly once moved sideways.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--shift", type=int, default=1, help="database units to the right")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    activ = layout.find_layer(*ACTIV)
    if activ is None:
        sys.exit(f"gds_base_moved: {args.input} has no Activ shape")

    # a cell placed once moves one shape on the chip, not one in every placement
    candidates = sorted((cell for cell in layout.each_cell()
                         if cell.name.startswith("sg13g2_") and not cell.shapes(activ).is_empty()
                         and placed_once(top, cell)), key=lambda cell: cell.name)
    if not candidates:
        sys.exit(f"gds_base_moved: no standard cell with Activ is placed exactly once in {args.input}")
    cell = candidates[0]
    shape = min(cell.shapes(activ).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    before = str(shape)
    shape.transform(db.Trans(args.shift, 0))

    layout.write(args.output)
    print(f"gds_base_moved: {cell.name} Activ {before} moved by {args.shift} dbu "
          f"({args.shift * layout.dbu * 1000:g} nm), written to {args.output}")


if __name__ == "__main__":
    main()
