#!/usr/bin/env python3
"""No instance of the withdrawn 1024x64 SRAM in the netlists or the GDS."""

import argparse
import os
import re
import sys

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"FAIL withdrawn macro: {message}")
    sys.exit(1)


def check_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    instance = re.compile(r"^\s*(" + SRAM_PREFIX + r"\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
    masters = [match.group(1) for match in instance.finditer(text)]
    if not masters:
        fail(f"no SRAM instance found in {path}, so its instances were not read")
    withdrawn = [master for master in masters if WITHDRAWN.lower() in master.lower()]
    mentions = len(re.findall(WITHDRAWN, text, re.I))
    print(f"{path}: {len(masters)} SRAM instances, {len(withdrawn)} of {WITHDRAWN}, "
          f"{mentions} mentions of the name")
    problems = []
    if withdrawn or mentions:
        problems.append(f"{os.path.basename(path)} has {len(withdrawn)} instances and {mentions} mentions")
    return problems


def check_gds(path):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is missing (run with $PYTHON_EXE)")
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        fail(f"{path} holds no cell")

    names = [cell.name for cell in layout.each_cell()]
    srams = [name for name in names if name.startswith(SRAM_PREFIX)]
    cells = [name for name in names if WITHDRAWN.lower() in name.lower()]
    references = 0
    for cell in layout.each_cell():
        for inst in cell.each_inst():
            if WITHDRAWN.lower() in inst.cell.name.lower():
                references += 1
    print(f"{path}: {len(names)} cells, {len(srams)} {SRAM_PREFIX}* cells, {len(cells)} cells and "
          f"{references} references named {WITHDRAWN}")
    if not srams:
        fail(f"no SRAM cell found in {path}, so its cells were not read")
    if cells or references:
        return [f"{os.path.basename(path)} has {len(cells)} cells ({', '.join(cells[:3])}) "
                f"and {references} references"]
    return []


def main():
    results = os.environ.get("FLOW_RESULTS", "build/flow/results/ihp-sg13g2/biarritz_seq/base")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append",
                        help="netlist to search, repeatable (default: 1_2_yosys.v and 6_final.v)")
    parser.add_argument("--gds", default=os.path.join(results, "6_final.gds"))
    args = parser.parse_args()
    netlists = args.netlist or [os.path.join(results, "1_2_yosys.v"), os.path.join(results, "6_final.v")]

    problems = []
    for netlist in netlists:
        problems += check_netlist(netlist)
    problems += check_gds(args.gds)

    if problems:
        fail("; ".join(problems))
    print(f"PASS withdrawn macro: no {WITHDRAWN} in {len(netlists)} netlists or {os.path.basename(args.gds)}")


if __name__ == "__main__":
    main()
