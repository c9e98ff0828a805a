#!/usr/bin/env python3
"""Feed points of the top's supply nets for sign-off's drop analysis.

The top is fed from a bump grid of 50 um per rail on M9. Each bump sits on
one of its rail's M9 straps and is entered as several points across its
16 um pad, never as the whole strap. VDD bumps lie at 25 um plus a multiple
of 50 um along the strap and VSS bumps at multiples of 50 um, so that the two
rails form a checkerboard. The output is the [power] table of the top's
sign-off configuration.

usage: bump_sources.py FINAL.def
"""
import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
POINTS = (-6.0, -2.0, 2.0, 6.0)
FIRST = {"VDD": 25.0, "VSS": 50.0}


def straps(def_path):
    units = None
    found = {"VDD": [], "VSS": []}
    net = None
    with open(def_path) as design:
        for line in design:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("SPECIALNETS"):
                net = ""
                continue
            if net is None:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if match and net in found:
                x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 == x1:
                    found[net].append((int(x0) / units, int(y0) / units, int(y1) / units))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    found = straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        if not found[net]:
            sys.exit(f"bump_sources: no M9 straps of {net} in {sys.argv[1]}")
    print("# written by scripts/bump_sources.py from the top's final DEF")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = []
        for x, y0, y1 in sorted(found[net]):
            centre = FIRST[net]
            while centre + PAD / 2 <= y1:
                if centre - PAD / 2 >= y0:
                    points.extend((round(x, 3), round(centre + step, 3)) for step in POINTS)
                centre += BUMP_PITCH
        print(f"# {len(points) // len(POINTS)} bumps of {net}, {len(POINTS)} points each")
        print(f"sources.{net} = [")
        for index in range(0, len(points), len(POINTS)):
            bump = ", ".join(f'["M9", {x}, {y}]' for x, y in points[index:index + len(POINTS)])
            print(f"  {bump},")
        print("]")


if __name__ == "__main__":
    main()
