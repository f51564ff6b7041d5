#!/usr/bin/env python3
"""Clock latency of the block's Liberty models, as the integration notes' table."""

import argparse
import re
import sys

from check_model_arcs import TIME_UNITS, CheckError, model_pins, model_value, numbers, read_liberty

CLOCKS = ("clk", "s_axi_aclk")


def read_model(path):
    library = read_liberty(path)
    unit = re.fullmatch(r"(\d*\.?\d*)\s*(ps|ns|us)", library.attribute("time_unit") or "")
    if not unit:
        raise CheckError(f"{path}: time_unit {library.attribute('time_unit')} is not understood")
    time_scale = float(unit.group(1) or 1) * TIME_UNITS[unit.group(2)]
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    corner = library.name.rsplit("_", 1)[-1]
    pins = model_pins(cells[0])

    latency = {}
    for clock in CLOCKS:
        for kind in ("min_latency", "max_latency"):
            for edge in ("rise", "fall"):
                latency[clock, kind, edge] = model_value(pins, time_scale, kind, clock, clock, edge)
    capacitance = {}
    for clock in CLOCKS:
        value = pins[clock].attribute("capacitance")
        if value is None:
            raise CheckError(f"{path}: no capacitance on {clock}")
        capacitance[clock] = numbers(value, f"capacitance of {clock}")[0]
    return corner, latency, capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty models of the block, in the table's order")
    args = parser.parse_args()

    try:
        models = [read_model(path) for path in args.models]
    except CheckError as error:
        print(f"model_latency: {error}", file=sys.stderr)
        return 1

    # table, rising edges
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Corner", "``clk`` min", "``clk`` max", "``s_axi_aclk`` min", "``s_axi_aclk`` max",
                    "``clk`` pin capacitance"):
        print(f"   {'*' if heading == 'Corner' else ' '} - {heading}")
    for corner, latency, capacitance in models:
        print(f"   * - {corner}")
        for clock in CLOCKS:
            for kind in ("min_latency", "max_latency"):
                print(f"     - {latency[clock, kind, 'rise']:.3f} ns")
        print(f"     - {capacitance['clk']:.4f} pF")

    # falling edges against rising ones, and the s_axi_aclk pin
    print()
    for clock in CLOCKS:
        offsets = [latency[clock, kind, "fall"] - latency[clock, kind, "rise"]
                   for _, latency, _ in models for kind in ("min_latency", "max_latency")]
        print(f"{clock} falling edges: {min(offsets):+.3f} to {max(offsets):+.3f} ns from the rising ones")
    loads = [capacitance["s_axi_aclk"] * 1000 for _, _, capacitance in models]
    print(f"s_axi_aclk pin capacitance: {min(loads):.1f} to {max(loads):.1f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
