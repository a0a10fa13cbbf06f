#!/usr/bin/env python3
# Netlist with one scan cell cut out of its chain

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: skip_cell.py NETLIST OUT")
    with open(sys.argv[1]) as stream:
        text = stream.read()

    # Scan cells by name, with the nets on Q and SCD
    cells = []
    for match in re.finditer(r"^\s*sg13g2_sdf\w*\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(2)))
        cells.append((match.group(1), pins, match.start(2), match.end(2)))
    by_q = {pins["Q"]: name for name, pins, _, _ in cells if "Q" in pins}

    # Feed the first cell whose SCD comes straight from another cell's Q with that cell's SCD
    for name, pins, start, end in cells:
        before = by_q.get(pins.get("SCD"))
        if before is None:
            continue
        source = next(p for n, p, _, _ in cells if n == before)["SCD"]
        body = re.sub(r"\.SCD\([^()]*\)", lambda _: ".SCD(%s )" % source, text[start:end], count=1)
        text = text[:start] + body + text[end:]
        print("skip_cell: %s now shifts from %s, past %s" % (name, source, before))
        break
    else:
        sys.exit("skip_cell: no scan cell follows another directly")

    with open(sys.argv[2], "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
