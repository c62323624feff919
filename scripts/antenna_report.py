#!/usr/bin/env python3
"""Antenna report"""

import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


# Cumulative ratio that each layer's rule reads
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def main():
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_report: FAIL, cannot read {path}: {error}")
        return 1

    categories = [element.findtext("name", "").strip("'") for element in root.iter("category")]
    rules = [name for name in categories if name.startswith("Ant.")]
    if "Ant.b_Metal1" not in rules or "Ant.b_TopMetal2" not in rules:
        print(f"antenna_report: FAIL, {path} lacks the deck's cumulative metal rules ({len(rules)} antenna rules)")
        return 1

    # List each gate once, at the lowest layer that breaks its rule
    counts = Counter()
    gates = {}
    for item in root.find("items") or []:
        rule = item.findtext("category", "").strip("'")
        counts[rule] += 1
        texts = [value.text or "" for value in item.iter("value")]
        shape = next((text for text in texts if text.startswith("polygon") or text.startswith("box")), "")
        values = {}
        for text in texts:
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        layer = rule.split("_", 1)[-1]
        ratio = values.get(CUMULATIVE.get(layer, ""), max(values.values(), default=0.0))
        if shape not in gates:
            gates[shape] = (rule, ratio)
    for shape, (rule, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        print(f"antenna_report: gate {shape}: {rule} at a ratio of {ratio:.1f}")

    for rule in rules:
        if counts[rule]:
            print(f"antenna_report: {rule}: {counts[rule]} violations")
    unknown = [rule for rule in counts if rule not in rules]
    if unknown:
        print(f"antenna_report: FAIL, items under categories that are not antenna rules: {unknown}")
        return 1
    total = sum(counts.values())
    if total:
        print(f"antenna_report: FAIL, {total} antenna violations over {len(rules)} rules")
        return 1
    print(f"antenna_report: PASS, no violation of {len(rules)} antenna rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
