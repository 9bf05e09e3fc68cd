#!/usr/bin/env python3
"""Summary of a strict antenna run on a GDS.

Reads the report database that the strict copy of the kit's antenna deck
writes (flow/antenna.mk) and its log, and writes one line for each net over
a limit: the rule, the ratio, the limit and the place of its first gate.
Items of one net carry the same ratios, so gates with equal ratios under one
rule count as one net. A metal ratio (Ant.b) up to --allow may stand, as the
product's antenna rule allows; anything else found fails, and so does a
report or log that is missing, cut short or not understood. Rules
other than the ratios (diode size and wells) fail on any shape.

    antenna_report.py REPORT.lyrdb LOG --limits DECK.json --allow 220 --out SUMMARY.txt
"""
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]


def fail(message):
    print(f"antenna report: {message}", file=sys.stderr)
    sys.exit(2)


def ratio_of(category):
    """The ratio that a category judges and the limit's key, or None."""
    for layers, sums, rules in ((METALS, METAL_SUMS, ("b", "e")), (VIAS, VIA_SUMS, ("d", "f"))):
        for layer, total in zip(layers, sums):
            for rule in rules:
                if category == f"Ant.{rule}_{layer}":
                    return total, f"Ant_{rule}", layer
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--allow", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        fail(f"no log: {error}")
    # The deck's last rule; a run that stopped before it wrote no full report.
    if "Executing rule Ant.i" not in log:
        fail("the deck did not reach its last rule")
    if re.search(r"^ERROR|\bERROR:|Error reading", log, re.M):
        fail("the deck's log reports an error")
    try:
        limits = json.load(open(args.limits))["drc_rules"]
        root = ET.parse(args.report).getroot()
    except (OSError, ValueError, KeyError, ET.ParseError) as error:
        fail(f"cannot read the limits or the report: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        fail("the report has no items or no categories")

    # A net's gates carry equal ratios of each layer under every rule that it
    # breaks, so items with equal layer ratios are one net; it is named by the first rule that
    # it breaks, in the deck's order, and its highest ratio.
    order = [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS]
    nets = {}
    other = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = {}
        place = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?", text)]
                place = (min(numbers[0::2]), min(numbers[1::2]))
        judged = ratio_of(category)
        if judged is None:
            other.setdefault(category, []).append(place)
            continue
        total, rule, layer = judged
        if total not in values:
            fail(f"an item of {category} has no value {total}")
        layers = tuple(sorted((k, v) for k, v in values.items() if re.fullmatch(r"(m|v|tm|tv)\d_ratio", k)))
        net = nets.setdefault(layers, {"rules": {}, "places": set()})
        net["rules"][category] = (values[total], limits[rule])
        net["places"].add(place)

    lines = []
    failed = 0
    for net in sorted(nets.values(), key=lambda n: -max(r for r, _ in n["rules"].values())):
        rules = sorted(net["rules"], key=lambda c: order.index(c) if c in order else len(order))
        first = rules[0]
        ratio, limit = net["rules"][first]
        worst = max(r for r, _ in net["rules"].values())
        place = min(p for p in net["places"] if p) if any(net["places"]) else None
        where = f"({place[0]:.2f}, {place[1]:.2f})" if place else "no place given"
        stands = all(c.startswith("Ant.b_") and r <= args.allow for c, (r, _) in net["rules"].items())
        verdict = f"stands (up to {args.allow:g})" if stands else "fails"
        failed += not stands
        lines.append(f"net with {len(net['places'])} gates, first at {where}: {first} {ratio:.1f} against {limit:g}, "
                     f"highest {worst:.1f}, {len(rules)} rules: {verdict}")
    for category, places in sorted(other.items()):
        failed += 1
        lines.append(f"{category}: {len(places)} shapes: fails")
    head = [f"strict antenna deck on the GDS: {len(items)} items, {len(nets)} nets over a ratio, "
            f"{len(other)} other rules broken; {failed} failing, {len(nets) + len(other) - failed} standing"]
    with open(args.out, "w") as out:
        out.write("\n".join(head + lines) + "\n")
    print("\n".join(head + lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
