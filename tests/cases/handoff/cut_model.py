#!/usr/bin/env python3
"""Cuts a Liberty model of the block down to a few of its pins."""

import argparse
import re
import sys


def parse(lines):
    """Nested groups of a model written one statement a line: (header, children, closing)."""
    root = [None, [], None]
    stack = [root]
    for line in lines:
        text = line.strip()
        if re.fullmatch(r"\w+\s*\([^)]*\)\s*\{", text):
            group = [line, [], None]
            stack[-1][1].append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                sys.exit(f"cut_model: unbalanced closing brace: {line.rstrip()}")
            stack.pop()[2] = line
        else:
            stack[-1][1].append(line)
    if len(stack) != 1:
        sys.exit("cut_model: a group is not closed")
    return root


def kind_and_name(group):
    match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", group[0])
    return match.group(1), match.group(2)


def emit(group, output):
    if group[0] is not None:
        output.append(group[0])
    for child in group[1]:
        if isinstance(child, list):
            emit(child, output)
        else:
            output.append(child)
    if group[2] is not None:
        output.append(group[2])


def cut(library, ports):
    """Pins of the cell outside ports are left out, and so are buses and bus types left empty."""
    kept_buses = set()
    for cell in [child for child in library[1] if isinstance(child, list) and kind_and_name(child)[0] == "cell"]:
        children = []
        for child in cell[1]:
            if isinstance(child, list):
                kind, name = kind_and_name(child)
                if kind == "pin" and name not in ports:
                    continue
                if kind == "bus":
                    child[1] = [member for member in child[1]
                                if not (isinstance(member, list) and kind_and_name(member)[0] == "pin"
                                        and kind_and_name(member)[1] not in ports)]
                    if not any(isinstance(member, list) and kind_and_name(member)[0] == "pin" for member in child[1]):
                        continue
                    kept_buses.add(name)
            children.append(child)
        cell[1] = children
    library[1] = [child for child in library[1]
                  if not (isinstance(child, list) and kind_and_name(child)[0] == "type"
                          and kind_and_name(child)[1] not in kept_buses)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model of the block")
    parser.add_argument("output", help="the cut model")
    parser.add_argument("--ports", required=True, help="pins to keep, by bit")
    parser.add_argument("--comment", required=True, help="the cut model's first line, a Liberty comment")
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.read().split("\n")
    root = parse(lines)
    libraries = [child for child in root[1] if isinstance(child, list)]
    if len(libraries) != 1:
        sys.exit(f"cut_model: {len(libraries)} library groups in {args.model}, not one")
    cut(libraries[0], set(args.ports.split()))

    output = [f"/* {args.comment} */"]
    emit(root, output)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
