#!/usr/bin/env python3
"""Bad inputs for the self-tests of the own checks, written from the real netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
from check_scan_trace import Nets, read_directions, read_netlist  # noqa: E402

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def statement_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"make_bad_inputs: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\.(" + pin + r")\((\\\S+\s*|[^)]*)\)", lambda _match: f".{pin}({net} )",
                               text[start:end])
    if count != 1:
        sys.exit(f"make_bad_inputs: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def chain_links(instances, nets):
    """Scan flops fed straight from another scan flop, with their D driven by logic."""
    links = []
    for name, (_master, pins) in sorted(instances.items()):
        if "SCD" not in pins or not pins.get("D") or not pins.get("SCD"):
            continue
        feeder = nets.driver.get(nets.find(pins["SCD"][0]))
        logic = nets.driver.get(nets.find(pins["D"][0]))
        if feeder and feeder[1] == "Q" and logic and not instances[logic[0]][0].startswith("sg13g2_tie"):
            links.append(name)
    return links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--models", action="append", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.netlist) as handle:
        text = handle.read()
    instances, aliases = read_netlist(args.netlist, "biarritz_seq")
    nets = Nets(instances, aliases, read_directions(args.models))
    links = chain_links(instances, nets)
    if len(links) < 2:
        sys.exit("make_bad_inputs: no chain links found")

    # swapped SI: one flop takes its scan input on D and its function on SCD
    name = links[len(links) // 2]
    pins = instances[name][1]
    swapped = set_pin(text, name, "D", pins["SCD"][0])
    swapped = set_pin(swapped, name, "SCD", pins["D"][0])
    with open(os.path.join(args.out, "scan_swapped.v"), "w") as handle:
        handle.write(swapped)

    # broken chain: one flop keeps its scan enable low
    name = links[len(links) // 3]
    with open(os.path.join(args.out, "scan_stuck.v"), "w") as handle:
        handle.write(set_pin(text, name, "SCE", "1'b0"))
    print(f"make_bad_inputs: swapped D and SCD of {links[len(links) // 2]}, SCE low on {name}")

    # X source: the driver of irq reads a net that nothing drives
    driver = nets.driver.get(nets.find("irq"))
    if driver is None or "A" not in instances[driver[0]][1]:
        sys.exit("make_bad_inputs: irq has no buffer driving it")
    floating = set_pin(text, driver[0], "A", "xcheck_floating")
    floating = floating.replace(" wire ", " wire xcheck_floating;\n wire ", 1)
    with open(os.path.join(args.out, "xsource.v"), "w") as handle:
        handle.write(floating)
    print(f"make_bad_inputs: input of {driver[0]}, the driver of irq, left floating")

    # withdrawn macro: one 512x64 bank becomes the 1024x64
    withdrawn, count = re.subn(r"^(\s*)RM_IHPSG13_1P_512x64_c2_bm_bist(\s)", r"\1" + WITHDRAWN + r"\2",
                               text, count=1, flags=re.M)
    if count != 1:
        sys.exit("make_bad_inputs: no 512x64 instance to rename")
    with open(os.path.join(args.out, "withdrawn.v"), "w") as handle:
        handle.write(withdrawn)

    write_gds(args.out)


def write_gds(out):
    import klayout.db as kdb

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    layout = kdb.Layout()
    layout.read(os.path.join(kit, "libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"))
    sram = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
    top = layout.create_cell("biarritz_seq")
    top.insert(kdb.CellInstArray(sram.cell_index(), kdb.Trans()))

    # TopMetal2 (134/0) in a cell below the top
    strap = layout.create_cell("topmetal2_strap")
    strap.shapes(layout.layer(134, 0)).insert(kdb.Box(0, 0, 20000, 4000))
    top.insert(kdb.CellInstArray(strap.cell_index(), kdb.Trans(kdb.Point(0, 400000))))
    layout.write(os.path.join(out, "topmetal2.gds"))

    # a 1024x64 reference, drawn as an empty cell of that name
    withdrawn = layout.create_cell(WITHDRAWN)
    top.insert(kdb.CellInstArray(withdrawn.cell_index(), kdb.Trans(kdb.Point(0, 600000))))
    strap.delete()
    layout.write(os.path.join(out, "withdrawn.gds"))
    print(f"make_bad_inputs: topmetal2.gds and withdrawn.gds in {out}")


if __name__ == "__main__":
    main()
