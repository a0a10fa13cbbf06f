# Antenna report of the strict deck

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Count the items of a strict antenna run")
    parser.add_argument("report", help="the deck's report database")
    parser.add_argument("--log", required=True, help="the deck's log, which must end on its last rule")
    parser.add_argument("--last-rule", default="Ant.i")
    arguments = parser.parse_args()

    # Judge only a run that reached its last rule and wrote a readable report
    for path in (arguments.report, arguments.log):
        if not os.path.exists(path):
            print(f"antenna: {path} is missing")
            return 1
    with open(arguments.log) as stream:
        if f"Executing rule {arguments.last_rule}" not in stream.read():
            print(f"antenna: {arguments.log} does not reach rule {arguments.last_rule}")
            return 1
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except ElementTree.ParseError as error:
        print(f"antenna: {arguments.report} cannot be read: {error}")
        return 1
    rules = [category.findtext("name") for category in root.iter("category")]
    if not rules:
        print(f"antenna: {arguments.report} lists no rule")
        return 1

    # Count the items of each rule
    counts = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    print(f"antenna: {len(rules)} categories, {sum(counts.values())} items in {arguments.report}")
    for rule, count in sorted(counts.items()):
        print(f"antenna: {rule}: {count}")
    if counts:
        print("ANTENNA FAIL")
        return 1
    print("ANTENNA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
