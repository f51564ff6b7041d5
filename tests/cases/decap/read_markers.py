#!/usr/bin/env python3
"""Markers of the kit's DRC decks on pairs.gds, each given to the case whose box holds it.

A marker counts against a pair when it lies within 1 um of the abutment edge
and its rule does not mark the neighbour alone or the decap alone in the same
row orientation. Prints one line a pair with such markers and a summary per
rule.

    read_markers.py pairs.tsv front.lyrdb back.lyrdb extra.lyrdb
"""

import collections
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree


def markers(path):
    root = ElementTree.parse(path).getroot()
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, p)) for p in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shapes)]
        if points:
            xs, ys = zip(*points)
            yield rule, (min(xs), min(ys), max(xs), max(ys))


def main():
    cases = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    found = collections.defaultdict(list)
    for path in sys.argv[2:]:
        for rule, box in markers(path):
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            for case in cases:
                if float(case["x0"]) - 0.5 <= cx <= float(case["x1"]) + 0.5 and float(case["y0"]) - 0.5 <= cy <= float(case["y1"]) + 0.5:
                    found[case["case"]].append((rule, box))
                    break
            else:
                found["(outside every case)"].append((rule, box))
    alone = collections.defaultdict(set)
    for case in cases:
        if case["side"] == "alone":
            alone[(case["neighbour"], case["row"])] |= {rule for rule, _ in found[case["case"]]}
            key = case["case"].split("|")[1]
            alone[key] = {rule for rule, _ in found[case["case"]]}
    per_rule = collections.Counter()
    flagged = 0
    for case in cases:
        if case["side"] == "alone":
            if found[case["case"]]:
                print(f"CONTROL {case['case']}: {sorted({r for r, _ in found[case['case']]})}")
            continue
        own = alone[(case["neighbour"], case["row"])] | alone[(case["decap"], case["row"])]
        edge = float(case["edge_x"])
        hits = [(rule, box) for rule, box in found[case["case"]]
                if rule not in own and box[0] - 1.0 <= edge <= box[2] + 1.0]
        if hits:
            rules = sorted({rule for rule, _ in hits})
            per_rule.update(rules)
            flagged += 1
            boxes = "; ".join(f"{rule} ({box[0] - float(case['x0']):.3f},{box[1] - float(case['y0']):.3f})-"
                              f"({box[2] - float(case['x0']):.3f},{box[3] - float(case['y0']):.3f})" for rule, box in hits)
            print(f"PAIR {case['case']}: {' '.join(rules)}: {boxes}")
    for rule, count in sorted(per_rule.items()):
        print(f"RULE {rule}: {count} pairs")
    if found["(outside every case)"]:
        print(f"OUTSIDE {len(found['(outside every case)'])} markers")
    pairs = [case for case in cases if case["side"] != "alone"]
    print(f"SUMMARY {len(pairs)} pairs of {len({c['neighbour'] for c in pairs})} neighbours, {flagged} with a marker at the abutment, "
          f"{sum(len(found[c['case']]) for c in pairs)} markers in pair boxes, "
          f"{sum(len(found[c['case']]) for c in cases if c['side'] == 'alone')} in the controls")


if __name__ == "__main__":
    main()
