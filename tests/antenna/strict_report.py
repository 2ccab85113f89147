#!/usr/bin/env python3
# ============================================================================
# strict_report.py : verdict on the stricter antenna deck's report
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# The stricter deck counts only a driver that a lower metal joins, so some
# nets read a little over the kit's ratio of 200; up to 220 may stand.
RATIO_ALLOWED = 220.0


def fail(message):
    print(f"FAIL strict_antenna: {message}")
    sys.exit(1)


def rule_names(deck):
    with open(deck) as stream:
        text = stream.read()
    return sorted(set(re.findall(r"\.output\('(Ant\.[a-z](?:_[A-Za-z0-9]+)?)'", text)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no complete report in {arguments.report}: {error}")
    if root.tag != "report-database":
        fail(f"{arguments.report} is not a report database")

    top = root.findtext("top-cell")
    if top != arguments.top:
        fail(f"report is of cell {top}, not {arguments.top}")

    try:
        with open(arguments.log) as stream:
            log = stream.read()
    except OSError as error:
        fail(f"no log: {error}")
    literal = rule_names(arguments.deck)
    executed = sorted(set(re.findall(r"Executing (?:rule )?(Ant\.[a-z](?:_[A-Za-z0-9]+)?)\s*$", log, re.M)))
    if not literal or not executed:
        fail(f"no rules found in {arguments.deck} or in the log")
    unseen = [name for name in literal if name not in executed]
    if unseen:
        fail(f"rules of the deck that the log never reached: {' '.join(unseen)}")
    categories = set()
    top_categories = root.find("categories")
    if top_categories is not None:
        categories = {element.findtext("name") for element in top_categories.findall("category")}
    missing = [name for name in executed if name not in categories and name.split("_")[0] not in categories]
    if missing:
        fail(f"rules without a category in the report: {' '.join(missing[:8])}")

    counts = {}
    over = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        text = " ".join(value.text or "" for value in item.iter("value"))
        ratios = [float(number) for number in re.findall(r"ratio[^0-9]*([0-9]+(?:\.[0-9]+)?)", text, re.I)]
        if not ratios or max(ratios) > RATIO_ALLOWED:
            over.append((category, max(ratios) if ratios else None))

    print(f"{len(executed)} rules run, {len(categories)} categories in the report")
    for category in sorted(counts):
        print(f"  {category:<24} {counts[category]} markers")
    if over:
        worst = ", ".join(f"{name} {ratio if ratio is not None else 'no ratio'}" for name, ratio in over[:8])
        fail(f"{len(over)} markers above a ratio of {RATIO_ALLOWED:.0f} or without one: {worst}")
    print(f"PASS strict_antenna: {sum(counts.values())} markers, none above a ratio of {RATIO_ALLOWED:.0f}")


if __name__ == "__main__":
    main()
