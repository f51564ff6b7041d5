#!/usr/bin/env python3
"""No shape on TopMetal2 anywhere under the GDS's top cell."""

import argparse
import os
import sys


def fail(message):
    print(f"FAIL topmetal2: {message}")
    sys.exit(1)


def topmetal2_layers(layer_map):
    """GDS layer numbers that the kit's layer map gives TopMetal2."""
    numbers = set()
    try:
        with open(layer_map) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) < 4 or fields[0].startswith("#"):
                    continue
                name = fields[1] if fields[0] == "NAME" else fields[0]
                if name.split("/")[0] == "TopMetal2":
                    numbers.add(int(fields[-2]))
    except (OSError, ValueError) as error:
        fail(f"cannot read the layer map {layer_map}: {error}")
    if len(numbers) != 1:
        fail(f"the layer map {layer_map} gives TopMetal2 the layers {sorted(numbers)}, not one")
    return numbers.pop()


def main():
    results = os.environ.get("FLOW_RESULTS", "build/flow/results/ihp-sg13g2/biarritz_seq/base")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default=os.path.join(results, "6_final.gds"))
    parser.add_argument("--layer-map", default=os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map"))
    args = parser.parse_args()

    number = topmetal2_layers(args.layer_map)
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is missing (run with $PYTHON_EXE)")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = list(layout.top_cells())
    if not tops:
        fail(f"{args.gds} has no top cell")

    # every datatype of the layer, texts included
    indices = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    found = 0
    first = None
    for top in tops:
        for index in indices:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                found += 1
                if first is None:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    first = (layout.get_info(index), shapes.cell().name, box.left * layout.dbu,
                             box.bottom * layout.dbu)
                shapes.next()

    top_names = ", ".join(top.name for top in tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    layers = len(list(layout.layer_indexes()))
    if found:
        info, cell, x, y = first
        fail(f"{found} shapes on layer {number} under {top_names}, first on {info} in cell {cell} "
             f"at ({x:.2f}, {y:.2f}) um")
    print(f"PASS topmetal2: no shape on layer {number} under {top_names} "
          f"({layout.cells()} cells, {layers} layers, {len(indices)} of them on {number})")


if __name__ == "__main__":
    main()
