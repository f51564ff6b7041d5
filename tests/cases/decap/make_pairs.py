#!/usr/bin/env python3
"""Test layout of each kit decap cell abutted to each master of the design.

Every pair sits in a row of its own, far from the others: the decap on the
left or on the right of the neighbour, the row in N or FS orientation, and the
decap drawn as placed by filler_placement (N/FS) or mirrored (FN/S). The
neighbour keeps the row's orientation, as every cell of the design does (the
r34 DEF has only N and FS). Each decap alone and each neighbour alone is
placed too, as a control for markers that a cell makes by itself.

A planted neighbour, PLANTED_VIA1, is the self-test: an empty 0.96 um cell
with the Metal1 of one Via1 enclosure (0.29 x 0.21 um) touching its edge at
mid-height, where the router's shapes would stand if they reached a gap. The
decap's fingers come within 0.13 um of it, so M1.b must mark it.

Writes pairs.gds (top cell DECAP_PAIRS) and pairs.tsv: one row a case with
its box in um and the x of the abutment edge.

    $PYTHON_EXE make_pairs.py --gds $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
        --masters masters.txt --out OUTDIR
"""

import argparse
import os

import klayout.db as db

DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]
ROW_H = 3.78
PITCH_X = 30.0
PITCH_Y = 12.0
COLUMNS = 32


def width(layout, name):
    """The cell's width from its placement boundary (189/4), in um."""
    cell = layout.cell(name)
    region = db.Region(cell.begin_shapes_rec(layout.layer(189, 4)))
    return round(region.bbox().width() * layout.dbu, 3)


def trans(orient, x, y, w):
    """Placement of a cell of width w at (x, y) of its row, as DEF places it."""
    if orient == "N":
        return db.DCplxTrans(1, 0, False, x, y)
    if orient == "FS":  # mirrored about x: origin at the row's top
        return db.DCplxTrans(1, 0, True, x, y + ROW_H)
    if orient == "FN":  # mirrored about y
        return db.DCplxTrans(1, 180, True, x + w, y)
    if orient == "S":
        return db.DCplxTrans(1, 180, False, x + w, y + ROW_H)
    raise ValueError(orient)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--masters", required=True, help="one master a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    masters = [line.split()[0] for line in open(args.masters) if line.strip() and not line.startswith("#")]
    # each decap beside the other and beside itself, and beside a plain fill cell
    neighbours = sorted(set(masters) | set(DECAPS) | {"sg13g2_fill_1"})
    missing = [name for name in neighbours if not layout.has_cell(name)]
    if missing:
        raise SystemExit(f"make_pairs: not in {args.gds}: {' '.join(missing)}")

    planted = layout.create_cell("PLANTED_VIA1")
    planted.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 0.96, ROW_H))
    for x0, x1 in ((0, 0.29), (0.67, 0.96)):
        for y0, y1 in ((1.47, 1.68), (2.4, 2.61), (0.5, 0.71), (3.0, 3.21)):
            planted.shapes(layout.layer(8, 0)).insert(db.DBox(x0, y0, x1, y1))
    neighbours.append("PLANTED_VIA1")

    top = layout.create_cell("DECAP_PAIRS")
    cases = []
    for row in ("N", "FS"):
        for decap in DECAPS:
            for flipped in (False, True):
                dorient = {("N", False): "N", ("N", True): "FN", ("FS", False): "FS", ("FS", True): "S"}[(row, flipped)]
                for neighbour in neighbours:
                    for side in ("left", "right"):
                        cases.append((f"{decap}:{dorient}|{neighbour}:{row}:{side}", row, [(decap, dorient), (neighbour, row)], side))
        for name in neighbours:
            cases.append((f"alone|{name}:{row}", row, [(name, row)], "alone"))
        for decap in DECAPS:
            cases.append((f"alone|{decap}:{'FN' if row == 'N' else 'S'}", row, [(decap, "FN" if row == "N" else "S")], "alone"))

    with open(os.path.join(args.out, "pairs.tsv"), "w") as table:
        table.write("case\tdecap\tdecap_orient\tneighbour\trow\tside\tx0\ty0\tx1\ty1\tedge_x\n")
        for index, (name, row, cells, side) in enumerate(cases):
            x0 = (index % COLUMNS) * PITCH_X
            y0 = (index // COLUMNS) * PITCH_Y
            order = cells if side in ("left", "alone") else [cells[1], cells[0]]
            x, edge = x0, None
            for cell_name, orient in order:
                w = width(layout, cell_name)
                top.insert(db.DCellInstArray(layout.cell(cell_name).cell_index(), trans(orient, x, y0, w)))
                x += w
                if edge is None:
                    edge = x
            if side == "alone":
                decap, dorient, neighbour = "", "", cells[0][0]
            else:
                decap, dorient, neighbour = cells[0][0], cells[0][1], cells[1][0]
            table.write(f"{name}\t{decap}\t{dorient}\t{neighbour}\t{row}\t{side}\t{x0:.3f}\t{y0:.3f}\t{x:.3f}\t{y0 + ROW_H:.3f}\t{edge:.3f}\n")
    layout.write(os.path.join(args.out, "pairs.gds"))
    print(f"make_pairs: {len(cases)} cases, {len(neighbours)} neighbours")


if __name__ == "__main__":
    main()
