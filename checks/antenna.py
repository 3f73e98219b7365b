#!/usr/bin/env python3
"""Verdict of the strict antenna check (checks/antenna.sh) from its KLayout report.

    checks/antenna.py REPORT.lyrdb TOPCELL SECONDS

Each flagged gate is one fault. A summed metal ratio of 220 or less stands (the limit is 200; sign-off's notes
on this deck, 'signoff help closing', let up to 220 stand) and is listed; anything else fails, as does a
report that can't be read or lacks one of the deck's rules.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
METAL_LIMIT = 200.0
METAL_STANDS = 220.0
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in METALS]
         + [f"Ant.e_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])

# rotation codes of KLayout's simple transformations: (xx, xy, yx, yy)
ROTATIONS = {"r0": (1, 0, 0, 1), "r90": (0, -1, 1, 0), "r180": (-1, 0, 0, -1), "r270": (0, 1, -1, 0),
             "m0": (1, 0, 0, -1), "m45": (0, 1, 1, 0), "m90": (-1, 0, 0, 1), "m135": (0, -1, -1, 0)}


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def transform(trans, point):
    match = re.fullmatch(r"(r0|r90|r180|r270|m0|m45|m90|m135)(?: \*([\d.]+))? (-?[\d.e+-]+),(-?[\d.e+-]+)",
                         trans.strip())
    if not match:
        fail(f"unread transformation '{trans}'")
    xx, xy, yx, yy = ROTATIONS[match.group(1)]
    scale = float(match.group(2) or 1)
    x, y = point
    return (scale * (xx * x + xy * y) + float(match.group(3)), scale * (yx * x + yy * y) + float(match.group(4)))


def main():
    if len(sys.argv) != 4:
        fail("usage: antenna.py REPORT.lyrdb TOPCELL SECONDS")
    path, topcell, seconds = sys.argv[1:]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {path} not read: {error}")

    categories = {element.findtext("name").strip("'") for element in root.find("categories")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report lacks the deck's rules {' '.join(missing)}")
    if (root.findtext("top-cell") or "").strip() != topcell:
        fail(f"the report's top cell is '{root.findtext('top-cell')}', not {topcell}")

    # each cell's first reference, so that a fault inside a cell is placed in the top's coordinates
    parents = {}
    for cell in root.find("cells"):
        reference = cell.find("references/ref")
        if reference is not None:
            parents[cell.findtext("name")] = (reference.findtext("parent"), reference.findtext("trans"))

    def place(cell, point):
        seen = 0
        while cell != topcell:
            if cell not in parents or seen > 50:
                fail(f"cell {cell} has no path to {topcell} in the report")
            cell, trans = parents[cell]
            point = transform(trans, point)
            seen += 1
        return point

    gates = {}
    others = []
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = {}
        polygon = None
        for value in item.find("values"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text
            else:
                fail(f"unread value '{text[:80]}' in an item of {rule}")
        if polygon is None:
            fail(f"an item of {rule} has no shape")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", polygon)]
        xs, ys = numbers[0::2], numbers[1::2]
        centre = place(cell, ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
        key = (cell, polygon)
        if rule.startswith("Ant.b_") or rule.startswith("Ant.d_"):
            gate = gates.setdefault(key, {"cell": cell, "centre": centre, "values": {}, "rules": []})
            gate["values"].update(values)
            gate["rules"].append(rule)
        else:
            others.append((rule, cell, centre))

    standing = []
    failing = []
    for gate in gates.values():
        values = gate["values"]
        where = f"gate in {gate['cell']} at ({gate['centre'][0]:.2f}, {gate['centre'][1]:.2f}) um"
        metal_rules = [rule for rule in gate["rules"] if rule.startswith("Ant.b_")]
        if metal_rules:
            first = min(METALS.index(rule[len("Ant.b_"):]) for rule in metal_rules)
            ratio = values.get(METAL_SUMS[first])
            if ratio is None:
                fail(f"{where}: no summed ratio {METAL_SUMS[first]} in the report")
            peak = max(values.get(name, 0.0) for name in METAL_SUMS)
            line = f"{where}: {ratio:.0f} summed to {METALS[first]} (peak {peak:.0f}), against {METAL_LIMIT:.0f}"
            (standing if peak <= METAL_STANDS else failing).append(line)
        via_rules = [rule for rule in gate["rules"] if rule.startswith("Ant.d_")]
        if via_rules:
            first = min(VIAS.index(rule[len("Ant.d_"):]) for rule in via_rules)
            ratio = values.get(VIA_SUMS[first])
            failing.append(f"{where}: via ratio {ratio} summed to {VIAS[first]}, against 20")
    for rule, cell, centre in others:
        failing.append(f"{rule}: in {cell} at ({centre[0]:.2f}, {centre[1]:.2f}) um")

    for line in sorted(failing):
        print(f"antenna: fault {line}")
    for line in sorted(standing):
        print(f"antenna: stands {line}")
    summary = f"{len(failing)} faults, {len(standing)} metal ratios from 200 to 220, {seconds} s"
    if failing:
        print(f"antenna: FAIL {summary}")
        sys.exit(1)
    print(f"antenna: PASS {summary}")


if __name__ == "__main__":
    main()
