#!/usr/bin/env python3
# =============================================================================
# spare_list.py : spare cells of a layout as a CSV list
# =============================================================================

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_list.py LAYOUT.def")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]

    rows = []
    pattern = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)(.*?);", re.M | re.S)
    for match in pattern.finditer(section):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            sys.exit(f"spare_list.py: {name} is not placed")
        tie = re.match(r"spare_tie_(.+)$", name)
        cell = re.match(r"spare_(.+)_[a-z0-9]+x[0-9]+_[0-9]+$", name)
        if not tie and not cell:
            sys.exit(f"spare_list.py: {name} does not follow the spare naming")
        cluster = (tie or cell).group(1)
        kind = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
        rows.append((name, kind, master, int(place.group(1)) / units, int(place.group(2)) / units,
                     place.group(3), cluster))

    if not rows:
        sys.exit("spare_list.py: no spare cells in the layout")
    print("instance,kind,master,x_um,y_um,orient,cluster")
    for row in sorted(rows, key=lambda r: (r[6], r[0])):
        print("%s,%s,%s,%.3f,%.3f,%s,%s" % row)


if __name__ == "__main__":
    main()
