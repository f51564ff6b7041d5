#!/usr/bin/env python3
"""Logic cells and registers of the synthesized netlist, by top-level unit."""

import argparse
import collections
import re
import sys

# Buffers are the kit's cells whose output equals their input in Liberty
# (buf and dlygate), ties are tiehi and tielo, as in sign-off's logic_cells.
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
REGISTER = re.compile(r"sg13g2_s?df\w*$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"[AB]_DOUT$")

TOP = "(top level)"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
GENERATED = re.compile(r"_\d+_$")


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression.strip("{} \n").split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if part and not re.match(r"\d+'", part):
            names.append(part.lstrip("\\").strip())
    return names


def unit_of(name):
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        inputs, outputs = [], []
        for pin in PIN.finditer(body):
            is_output = pin.group(1) in OUTPUT_PINS or (MACRO.match(master) and MACRO_OUTPUT.search(pin.group(1)))
            (outputs if is_output else inputs).extend(net_names(pin.group(2)))
        cells.append((master, name.lstrip("\\"), inputs, outputs))
    return cells


def group_of(name):
    name = re.sub(r"\$_.*|\[\d+\]", "", name)
    return re.sub(r"\.\w+_reg$", "", name) if unit_of(name) else None


def assign(cells, key=unit_of, by_inputs=False):
    drivers, loads = {}, collections.defaultdict(list)
    for index, (_, _, inputs, outputs) in enumerate(cells):
        for net in outputs:
            drivers[net] = index
        for net in inputs:
            loads[net].append(index)

    # Registers, clock gates and macros keep their hierarchical names, and a
    # few generated cells drive a net that does.
    units = {}
    for index, (_, name, _, outputs) in enumerate(cells):
        if not GENERATED.match(name):
            units[index] = key(name) or TOP
        else:
            named = [key(net) for net in outputs if key(net)]
            if named:
                units[index] = named[0]

    def majority(votes):
        votes = [vote for vote in votes if vote]
        if not votes:
            return None
        counts = collections.Counter(votes)
        return max(sorted(counts), key=counts.get)

    # A net between units, or a block output, is driven by the unit that
    # feeds it, so its driver is found from its inputs.
    def is_boundary(net):
        return not GENERATED.match(net) and not unit_of(net)

    backward = {}

    def from_inputs(index):
        if index in units:
            return units[index]
        if index not in backward:
            backward[index] = None
            votes = [from_inputs(drivers[net]) for net in cells[index][2] if net in drivers]
            backward[index] = majority(votes)
        return backward[index]

    forward = {}

    def from_loads(index):
        if index in units:
            return units[index]
        if index in forward:
            return forward[index]
        outputs = cells[index][3]
        if any(is_boundary(net) for net in outputs):
            forward[index] = from_inputs(index)
            return forward[index]
        forward[index] = None
        votes = [from_loads(load) for net in outputs for load in loads.get(net, [])]
        forward[index] = majority(votes) or from_inputs(index)
        return forward[index]

    pick = from_inputs if by_inputs else from_loads
    return [pick(index) or TOP for index in range(len(cells))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--rst", action="store_true", help="print the table as an RST list-table")
    parser.add_argument("--groups", type=int, default=0, metavar="N",
                        help="also list the N largest register groups of each unit")
    parser.add_argument("--inputs", action="store_true",
                        help="give each logic cell the unit of its inputs instead of its loads")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"no cell instances found in {args.netlist}")
    units = assign(cells, by_inputs=args.inputs)

    logic = collections.Counter()
    registers = collections.Counter()
    kinds = collections.Counter()
    counted = []
    for index, (master, _, _, _) in enumerate(cells):
        if MACRO.match(master):
            kinds["macros"] += 1
        elif BUFFER.match(master):
            kinds["buffers"] += 1
        elif TIE.match(master):
            kinds["ties"] += 1
        else:
            counted.append(index)
            logic[units[index]] += 1
            if REGISTER.match(master):
                registers[units[index]] += 1
    total = sum(logic.values())
    flops = sum(registers.values())
    rows = sorted(logic, key=lambda unit: (unit == TOP, -logic[unit]))

    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Unit\n     - Logic cells\n     - Registers\n     - Share")
        for unit in rows:
            print(f"   * - ``{unit}``" if unit != TOP else f"   * - {unit}")
            print(f"     - {logic[unit]:,}\n     - {registers[unit]:,}\n     - {100 * logic[unit] / total:.1f}%")
        print(f"   * - total\n     - {total:,}\n     - {flops:,}\n     - 100%\n")
    else:
        print(f"{'unit':<14} {'logic':>7} {'registers':>9} {'share':>7}")
        for unit in rows:
            print(f"{unit:<14} {logic[unit]:>7} {registers[unit]:>9} {100 * logic[unit] / total:>6.1f}%")
        print(f"{'total':<14} {total:>7} {flops:>9}")

        standard = total + kinds["buffers"] + kinds["ties"]
        print(f"{standard} standard cells and {kinds['macros']} macros; without {kinds['buffers']} buffers "
              f"and {kinds['ties']} ties, {total} logic cells")

    # Register groups use the same attribution with the register's name in
    # place of its unit, so a group's cells are those that feed it.
    if args.groups:
        groups = assign(cells, group_of)
        group_logic = collections.Counter(groups[index] for index in counted)
        group_registers = collections.Counter(groups[index] for index in counted
                                              if REGISTER.match(cells[index][0]))
        for unit in rows[:-1] if TOP in rows else rows:
            print(f"\n{unit}")
            ranked = [group for group in group_registers if unit_of(group) == unit]
            ranked.sort(key=lambda group: -group_logic[group])
            for group in ranked[:args.groups]:
                print(f"  {group:<36} {group_logic[group]:>6} logic cells {group_registers[group]:>5} registers")


if __name__ == "__main__":
    main()
