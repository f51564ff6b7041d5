#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import glob
import os
import re
import sys

NUM_CHAINS = 8
CHAIN_CLOCKS = {chain: "clk" for chain in range(7)}
CHAIN_CLOCKS[7] = "s_axi_aclk"

# Cells a chain may pass through between two flops
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
INVERTING = re.compile(r"sg13g2_inv_\d+$")
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate\w*)_\d+$")


def fail(message):
    print(f"FAIL scan trace: {message}")
    sys.exit(1)


def read_directions(model_dirs):
    outputs = {}
    for directory in model_dirs:
        for path in sorted(glob.glob(os.path.join(directory, "*.v"))):
            module = None
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"\s*module\s+(\w+)", line)
                    if match:
                        module = match.group(1)
                        outputs.setdefault(module, set())
                        continue
                    match = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                    if match and module:
                        for name in match.group(1).split(","):
                            outputs[module].add(name.strip())
    return outputs


def read_expression(text, position):
    """Return the nets of one port expression and the position after its closing parenthesis."""
    nets = []
    depth = 0
    token = ""
    while position < len(text):
        char = text[position]
        if char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            token += text[position:end]
            position = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth > 0:
            nets.append(token.strip())
            token = ""
        elif char == ")" and depth == 0:
            nets.append(token.strip())
            return [net for net in nets if net], position + 1
        else:
            token += char
        position += 1
    fail("unterminated port expression")


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)

    instances = {}
    aliases = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\.", re.M)
    position = 0
    while True:
        match = statement.search(body, position)
        if not match:
            break
        master, name = match.group(1), match.group(2)
        position = match.end() - 1
        pins = {}
        while True:
            pin = re.compile(r"\s*\.(\w+)\s*\(").match(body, position)
            if not pin:
                break
            nets, position = read_expression(body, pin.end())
            pins[pin.group(1)] = nets
            separator = re.compile(r"\s*,").match(body, position)
            if separator:
                position = separator.end()
        instances[name] = (master, pins)

    for match in re.finditer(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body, re.M):
        aliases.append((match.group(1), match.group(2)))
    return instances, aliases


class Nets:
    def __init__(self, instances, aliases, outputs):
        self.parent = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in instances.items():
            if master not in outputs:
                fail(f"no model gives the pin directions of {master} ({name})")
            for pin, nets in pins.items():
                for net in nets:
                    root = self.find(net)
                    if pin in outputs[master]:
                        self.driver[root] = (name, pin)
                    else:
                        self.loads.setdefault(root, []).append((name, pin))

    def find(self, net):
        net = net.strip()
        while net in self.parent:
            net = self.parent[net]
        return net


def next_links(nets, instances, net, chain):
    """Scan inputs and the scan_out port reachable from net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == nets.find(f"scan_out[{chain}]"):
            found.append(("port", None, inversions))
        for name, pin in nets.loads.get(current, []):
            master, pins = instances[name]
            if pin == "SCD":
                found.append(("flop", name, inversions))
            elif TRANSPARENT.match(master) and pin == "A":
                output = "Y" if INVERTING.match(master) else "X"
                for next_net in pins.get(output, []):
                    pending.append((nets.find(next_net), inversions + bool(INVERTING.match(master))))
    return found


def clock_root(nets, instances, net):
    for _ in range(200):
        driver = nets.driver.get(net)
        if driver is None:
            return net
        name, _pin = driver
        master, pins = instances[name]
        if not CLOCK_CELLS.match(master):
            return f"{name} ({master})"
        source = pins.get("CLK") or pins.get("A")
        if not source:
            return f"{name} ({master})"
        net = nets.find(source[0])
    return "a clock loop"


def trace(nets, instances, chain):
    start = nets.find(f"scan_in[{chain}]")
    members = []
    inversions = 0
    net = start
    visited = set()
    while True:
        links = next_links(nets, instances, net, chain)
        where = members[-1] if members else f"scan_in[{chain}]"
        if not links:
            fail(f"chain {chain} breaks after {where}: no scan input or scan_out[{chain}] is reached")
        if len(links) > 1:
            names = ", ".join(link[1] or f"scan_out[{chain}]" for link in links[:4])
            fail(f"chain {chain} forks after {where} into {names}")
        kind, name, parity = links[0]
        inversions += parity
        if kind == "port":
            return members, inversions % 2
        if name in visited:
            fail(f"chain {chain} loops back to {name}")
        visited.add(name)
        members.append(name)
        outputs = instances[name][1].get("Q")
        if not outputs:
            fail(f"chain {chain}: {name} has no Q connection")
        net = nets.find(outputs[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="biarritz_seq")
    parser.add_argument("--models", action="append", required=True, help="folder of cell models")
    parser.add_argument("--out", help="file for the lengths, one chain a line")
    args = parser.parse_args()

    outputs = read_directions(args.models)
    if "sg13g2_sdfrbpq_1" not in outputs:
        fail("the cell models were not found in " + " ".join(args.models))
    instances, aliases = read_netlist(args.netlist, args.top)
    nets = Nets(instances, aliases, outputs)

    scan_flops = {name for name, (_master, pins) in instances.items() if "SCD" in pins}
    if not scan_flops:
        fail(f"{args.netlist} has no scan flops")

    lines = []
    placed = set()
    for chain in range(NUM_CHAINS):
        members, inverted = trace(nets, instances, chain)
        if not members:
            fail(f"chain {chain} holds no flop")
        for name in members:
            root = clock_root(nets, instances, nets.find(instances[name][1]["CLK"][0]))
            if root != CHAIN_CLOCKS[chain]:
                fail(f"chain {chain}: {name} is clocked from {root}, not {CHAIN_CLOCKS[chain]}")
        placed.update(members)
        lines.append(f"{chain} {len(members)} {inverted}")
        print(f"chain {chain}: {len(members)} flops from {members[0]} to {members[-1]}"
              + (", inverted" if inverted else ""))

    missing = sorted(scan_flops - placed)
    if missing:
        fail(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"scan trace: {len(scan_flops)} scan flops on {NUM_CHAINS} chains")


if __name__ == "__main__":
    main()
