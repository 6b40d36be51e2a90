#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : top supply feeds from the bump pattern
# ============================================================================
"""Write the [power] sources of the top's sign-off configuration.

Bumps stand in rows 34.56 um apart, VDD and VSS alternating every 34.56 um
along a row, with odd rows moved 17.28 um east, so that the bumps of one
rail are 48.9 um apart. The first row stands at 17.28 um and the first bump
of a row at 23.76 um. With the pattern 4.32 um further south and west, the
layout tool's own drop analysis (run 019's grid, each slice at its own
run's 69 mW) read 0.98% of VDD at the west slices and 1.19% of VSS at the
east ones, and with this offset 0.85% and 0.93%. Sign-off read 1.91% and
1.80% with the old offset (run 019) and 1.85% and 1.74% with this one (run
020, same grid), still over the top's 1.8% on VDD at the west slices.
Each bump is a 16 um pad, so it feeds every M9
strap of its rail that lies wholly under it, at three points over 14.4 um
of the strap. Every bump centre lies midway between a VDD and a VSS strap,
so each pad covers two straps of its own rail.
"""

import argparse
import sys

DIE_WIDTH = 518.4
DIE_HEIGHT = 544.32
BUMP_PITCH = 34.56
ROW_PITCH = 34.56
FIRST_ROW = 17.28
FIRST_BUMP = 23.76
ODD_ROW_SHIFT = 17.28
PAD_HALF = 8.0

# M9 straps of the top grid: 1.6 um wide, VSS centred at 4.32 + 8.64 k and
# VDD at 8.64 + 8.64 k
STRAP_WIDTH = 1.6
STRAP_PITCH = 8.64
STRAP_FIRST = {"VSS": 4.32, "VDD": 8.64}
POINT_OFFSETS = (-7.2, 0.0, 7.2)


def straps(rail):
    centre = STRAP_FIRST[rail]
    while centre + STRAP_WIDTH / 2 <= DIE_WIDTH + 1e-6:
        yield centre
        centre += STRAP_PITCH


def bumps():
    row = 0
    y = FIRST_ROW
    while y + PAD_HALF <= DIE_HEIGHT:
        x = FIRST_BUMP + (ODD_ROW_SHIFT if row % 2 else 0.0)
        index = 0
        while x + PAD_HALF <= DIE_WIDTH:
            rail = "VDD" if (index + row) % 2 == 0 else "VSS"
            yield rail, x, y
            x += BUMP_PITCH
            index += 1
        y += ROW_PITCH
        row += 1


def sources():
    points = {"VDD": [], "VSS": []}
    for rail, x, y in bumps():
        under = [s for s in straps(rail) if abs(s - x) + STRAP_WIDTH / 2 <= PAD_HALF + 1e-6]
        if not under:
            sys.exit(f"bump_sources: {rail} bump at ({x:.2f}, {y:.2f}) covers no strap")
        for strap in under:
            for offset in POINT_OFFSETS:
                points[rail].append((strap, y + offset))
    return points


def toml_block(points):
    lines = [
        "# supply feeds, written by scripts/bump_sources.py: 16 um bumps in rows",
        "# 34.56 um apart, VDD and VSS alternating every 34.56 um, odd rows moved",
        "# 17.28 um east; each bump feeds the two M9 straps of its rail under it",
        "# at three points over 14.4 um",
        "[power]",
    ]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[rail]]
        for start in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--toml", help="configuration whose [power] block is replaced")
    args = parser.parse_args()
    points = sources()
    block = toml_block(points)
    if not args.toml:
        sys.stdout.write(block)
        return
    with open(args.toml) as handle:
        text = handle.read()
    start = text.find("# supply feeds")
    power = text.find("[power]")
    if start < 0 or power < start or text.find("\n[", power + 1) >= 0:
        sys.exit(f"bump_sources: {args.toml} does not end with its supply feed block")
    with open(args.toml, "w") as handle:
        handle.write(text[:start] + block)
    print(f"bump_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points in {args.toml}")


if __name__ == "__main__":
    main()
