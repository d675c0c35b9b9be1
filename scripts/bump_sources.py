#!/usr/bin/env python3
# usage: scripts/bump_sources.py WIDTH HEIGHT, the die in um, prints the [power] sources of the top
import sys

# Each rail has a 16 um bump every 50 um in both directions. A bump sits on an M9 strap of its rail and feeds it at
# three points 7 um apart, across the 14 um of strap under the pad. Only bumps that lie wholly on the die count.
PITCH = 50.0
PAD = 16.0
RAILS = {"VDD": (34.2, 27.47), "VSS": (6.0, 2.47)}


def points(x0, y0, width, height):
    found = []
    x = x0
    while x + PAD / 2 <= width:
        y = y0
        while y + 7.0 + PAD / 2 <= height:
            found += [(x, y), (x, y + 7.0), (x, y + 14.0)]
            y += PITCH
        x += PITCH
    return found


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    for rail, (x0, y0) in RAILS.items():
        print(f"sources.{rail} = [")
        row = points(x0, y0, width, height)
        for i in range(0, len(row), 3):
            print("    " + ", ".join(f'["M9", {x:.1f}, {y:.2f}]' for x, y in row[i:i + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
