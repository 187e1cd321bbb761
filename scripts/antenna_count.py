#!/usr/bin/env python3
"""Counts the violations in a KLayout antenna report and fails on any, or on a report it cannot read.

usage: antenna_count.py REPORT.lyrdb
       antenna_count.py --points POINTS REPORT.lyrdb
With --points, the centre of each marker's polygon is written to POINTS as one "x y" line in um, for the closure ECO's
diodes, and only a report that cannot be read fails.
"""
import collections
import sys
import xml.etree.ElementTree as ET


def centre(polygon):
    """Centre of the bounding box of a marker polygon given as 'x,y;x,y;...'."""
    xs, ys = [], []
    for corner in polygon.split(";"):
        x, y = corner.split(",")
        xs.append(float(x))
        ys.append(float(y))
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main(path, points=None):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        print(f"antenna: FAIL cannot read {path}: {err}")
        return 1
    if root.tag != "report-database":
        print(f"antenna: FAIL {path} is not a KLayout report database")
        return 1
    top = root.find("categories")
    categories = [] if top is None else [c.findtext("name") for c in top.findall("category")]
    if not categories:
        print(f"antenna: FAIL {path} has no rule categories, so the deck did not run")
        return 1
    items = root.find("items")
    if items is None:
        print(f"antenna: FAIL {path} has no items section")
        return 1
    counts = collections.Counter()
    places = []
    for item in items.findall("item"):
        name = item.findtext("category")
        if name is None:
            print(f"antenna: FAIL an item in {path} has no category")
            return 1
        name = name.strip("'")
        counts[name] += 1
        # the place and the largest cumulative ratio that the deck attached to the marker
        place, ratio = "", None
        values = item.find("values")
        for value in [] if values is None else values.findall("value"):
            text = value.text or ""
            if text.startswith("polygon: ("):
                polygon = text[len("polygon: ("):].rstrip(")")
                place = polygon.split(";")[0]
                try:
                    places.append(centre(polygon))
                except ValueError:
                    print(f"antenna: FAIL unread marker polygon '{polygon}' in {path}")
                    return 1
            elif text.startswith("[#sum_") and "float:" in text:
                figure = float(text.split("float:")[1])
                ratio = figure if ratio is None else max(ratio, figure)
        shown = "no ratio given" if ratio is None else f"ratio {ratio:.2f}"
        print(f"antenna: {name:<16} at {place or 'an unknown place'}, {shown}")
    for name, count in sorted(counts.items()):
        print(f"antenna: {name:<16} {count}")
    total = sum(counts.values())
    print(f"antenna: {len(categories)} rules, {total} violations")
    if points is not None:
        if len(places) != total:
            print(f"antenna: FAIL {total - len(places)} markers without a polygon in {path}")
            return 1
        with open(points, "w") as out:
            for x, y in sorted(set(places)):
                out.write(f"{x:.3f} {y:.3f}\n")
        print(f"antenna: {len(set(places))} marker places written to {points}")
        return 0
    if total:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 2:
        sys.exit(main(sys.argv[1]))
    if len(sys.argv) == 4 and sys.argv[1] == "--points":
        sys.exit(main(sys.argv[3], sys.argv[2]))
    print(__doc__.strip())
    sys.exit(2)
