"""Compares the reports of signoff/decks/short_edges.drc on the two layouts
of tests/cases/short_edges_layout.py with the markers that each must give.

    python3 scripts/short_edges_case.py BAD.lyrdb AT.lyrdb

The bad layout has one gap under the minimum in each group (two for M2.S.4:
two wires, and a wire against a kit cell), and the layout at the minimum
has none. The gap inside the kit's cell is never reported. Exits 1 on any
difference, and on a report that lacks a rule or cannot be read.
"""
import sys
import xml.etree.ElementTree as ET

RULES = [f"M{n}.S.{rule}" for n in (1, 2, 3) for rule in (2, 3, 4, 5)]
EXPECTED_BAD = {"M1.S.4": 1, "M2.S.2": 1, "M2.S.3": 1, "M2.S.4": 2, "M2.S.5": 1, "M3.S.2": 1}


def markers(path):
    """Markers by rule in a KLayout report; every rule of the deck must be listed."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise SystemExit(f"short-edges-case: cannot read {path}: {error}")
    rules = {c.findtext("name") for c in root.iter("category")}
    missing = sorted(set(RULES) - rules)
    if missing:
        raise SystemExit(f"short-edges-case: {path} lists no category {', '.join(missing)}")
    counts = dict.fromkeys(RULES, 0)
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            raise SystemExit(f"short-edges-case: {path} has a marker of unknown category {rule!r}")
        counts[rule] += 1
    return counts


def main(bad, at):
    failed = False
    for path, expected in ((bad, EXPECTED_BAD), (at, {})):
        counts = markers(path)
        for rule in RULES:
            if counts[rule] != expected.get(rule, 0):
                print(f"short-edges-case: {path}: {rule} has {counts[rule]} markers, expected {expected.get(rule, 0)}")
                failed = True
    if failed:
        sys.exit(1)
    print(f"short-edges-case: the deck found the {sum(EXPECTED_BAD.values())} gaps under the minimum and none at it")


if __name__ == "__main__":
    main(*sys.argv[1:])
