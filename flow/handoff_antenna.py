#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Count the markers of an antenna deck's report and fail on any.")
    parser.add_argument("report")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"handoff_antenna: cannot read {arguments.report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"handoff_antenna: {arguments.report} has no categories or items")

    rules = {}
    for category in categories.iter("category"):
        name = category.findtext("name", "").strip("'")
        rules[name] = category.findtext("description", "").strip("'")
    if not any(name.startswith("Ant.") for name in rules):
        sys.exit(f"handoff_antenna: {arguments.report} holds no antenna rule, so the deck did not run")

    counts = collections.Counter()
    for item in items.iter("item"):
        counts[item.findtext("category", "").strip("'")] += 1

    for name, count in sorted(counts.items()):
        print(f"handoff_antenna: {count} markers of {name}: {rules.get(name, 'unknown rule')}")
    total = sum(counts.values())
    print(f"handoff_antenna: {total} markers in {len(rules)} rules of {arguments.report}")
    if total:
        sys.exit(1)


if __name__ == "__main__":
    main()
