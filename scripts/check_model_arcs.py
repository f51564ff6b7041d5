#!/usr/bin/env python3
"""A Liberty model's arcs must equal the same figures timed on the block."""

import argparse
import re
import sys

TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge",
                "release": "setup_rising", "min_latency": "min_clock_tree_path",
                "max_latency": "max_clock_tree_path"}
LATENCIES = ("min_latency", "max_latency")
TIME_UNITS = {"ps": 0.001, "ns": 1.0, "us": 1000.0}


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name):
        return self.attributes.get(name)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class CheckError(Exception):
    pass


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path):
    """Groups and attributes of a Liberty file as OpenSTA writes it, one statement a line."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    # Comments are blanked with their line breaks kept, so line numbers hold.
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)

    root = Group("file", path, 0)
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        opening = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        compound = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if opening:
            group = Group(opening.group(1), unquote(opening.group(2)), number)
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{number}: unbalanced closing brace")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = unquote(simple.group(2))
        elif compound:
            stack[-1].attributes[compound.group(1)] = compound.group(2)
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        raise CheckError(f"{path}: group {stack[-1].kind}({stack[-1].name}) from line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in unquote(text).replace('"', "").split(",")]
    except ValueError:
        raise CheckError(f"{where}: not a list of numbers: {text}")


def interpolate(axis, values, point):
    """Linear in the load, and beyond the table's ends along its end segments."""
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and point > axis[index]:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def model_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.name] = pin
    return pins


def model_value(pins, time_scale, kind, port, clock_port, edge):
    pin = pins.get(port)
    if pin is None:
        raise CheckError(f"no pin {port} in the model")
    timing_type = TIMING_TYPES[kind]

    # A clock tree path sits on the clock pin itself, with no related pin,
    # and only its positive unate arc follows the edge at the pin.
    if kind in LATENCIES:
        if port != clock_port:
            raise CheckError(f"a latency of {clock_port} asked of {port}")
        arcs = [timing for timing in pin.children("timing")
                if timing.attribute("related_pin") is None
                and timing.attribute("timing_type") == timing_type
                and (timing.attribute("timing_sense") or "positive_unate") == "positive_unate"]
    else:
        arcs = [timing for timing in pin.children("timing")
                if unquote(timing.attribute("related_pin") or "") == clock_port
                and timing.attribute("timing_type") == timing_type]
    if len(arcs) != 1:
        raise CheckError(f"{len(arcs)} {timing_type} arcs from {clock_port} in the model, not one")
    table_kind = f"cell_{edge}" if kind in ("clock_to_output",) + LATENCIES else f"{edge}_constraint"
    tables = arcs[0].children(table_kind)
    if len(tables) != 1:
        raise CheckError(f"no {table_kind} table in the {timing_type} arc")
    table = tables[0]
    where = f"{table_kind} of {port}, line {table.line}"
    if "index_2" in table.attributes:
        raise CheckError(f"{where}: a two-dimensional table")
    values = numbers(table.attribute("values") or "", where)
    axis = numbers(table.attribute("index_1"), where) if "index_1" in table.attributes else [0.0]
    if len(values) != len(axis):
        raise CheckError(f"{where}: {len(values)} values on {len(axis)} indices")

    # The output's table equals the block's delay at the pin's own load,
    # which the model gives as the pin's capacitance.
    load = 0.0
    if kind == "clock_to_output" and len(axis) > 1:
        if pin.attribute("capacitance") is None:
            raise CheckError(f"no capacitance on {port}")
        load = numbers(pin.attribute("capacitance"), f"capacitance of {port}")[0]
    return interpolate(axis, values, load) * time_scale


def read_figures(path):
    figures = []
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in TIMING_TYPES or fields[3] not in ("rise", "fall"):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        try:
            value = float(fields[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        figures.append((fields[0], fields[1], fields[2], fields[3], value))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model of the block")
    parser.add_argument("figures", help="the block's own figures: kind port clock-port edge ns")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference passed, ns")
    parser.add_argument("--label", default="model arcs", help="the check's name on its summary lines")
    parser.add_argument("--arcs", default="", help="arcs that must be there, kind:port:clock-port[:rise]")
    args = parser.parse_args()

    try:
        library = read_liberty(args.model)
        unit = re.fullmatch(r"(\d*\.?\d*)\s*(ps|ns|us)", library.attribute("time_unit") or "")
        if not unit:
            raise CheckError(f"{args.model}: time_unit {library.attribute('time_unit')} is not understood")
        time_scale = float(unit.group(1) or 1) * TIME_UNITS[unit.group(2)]
        cells = library.children("cell")
        if len(cells) != 1:
            raise CheckError(f"{args.model}: {len(cells)} cells, not one")
        pins = model_pins(cells[0])
        figures = read_figures(args.figures)
    except CheckError as error:
        print(f"FAIL {args.label}: {error}")
        return 1

    failures = 0
    timed = {(kind, port, clock_port, edge) for kind, port, clock_port, edge, _ in figures}
    for arc in args.arcs.split():
        kind, port, clock_port, edges = (arc.split(":") + ["", "", ""])[:4]
        for edge in edges.split(",") if edges else ("rise", "fall"):
            if (kind, port, clock_port, edge) not in timed:
                print(f"FAIL {kind} {port} {clock_port} {edge}: not timed on the block")
                failures += 1
    if not figures:
        print(f"FAIL {args.label}: no figures in {args.figures}")
        return 1

    print(f"{args.label} of {args.model} against {args.figures}, tolerance {args.tolerance:.3f} ns")
    print(f"     {'arc':<16} {'port':<14} {'clock':<11} {'edge':<5} {'model':>9} {'block':>9} {'diff':>9}")
    for kind, port, clock_port, edge, block in figures:
        label = f"{kind:<16} {port:<14} {clock_port:<11} {edge:<5}"
        try:
            model = model_value(pins, time_scale, kind, port, clock_port, edge)
        except CheckError as error:
            print(f"FAIL {label} {error}")
            failures += 1
            continue
        difference = model - block
        verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {label} {model:9.5f} {block:9.5f} {difference:+9.5f}")

    if failures:
        print(f"FAIL {args.label}: {failures} of {len(figures)} arcs of {args.model} differ from the block "
              f"by more than {args.tolerance:.3f} ns or are missing")
        return 1
    print(f"PASS {args.label}: {len(figures)} arcs of {args.model} within {args.tolerance:.3f} ns of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
