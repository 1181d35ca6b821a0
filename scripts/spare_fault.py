#!/usr/bin/env python3
"""Spare report fault: spares moved away from the CTRL.lane_en registers."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--reach", type=float, default=40.0, help="move every spare this close to a register, in um")
    args = parser.parse_args()

    # Find the registers' places in the DEF's components
    text = Path(args.source).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    components = text[start:end]
    place = r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    registers = [(int(x), int(y)) for x, y in
                 re.findall(r"-\s+u_ahb\.ctrl_lane_en\\?\[\d\\?\]\S*\s+\S+\s+" + place, components)]
    if len(registers) != 8:
        sys.exit(f"spare_fault: found {len(registers)} of the 8 registers u_ahb.ctrl_lane_en in {args.source}")

    # Move the spares near them to the die's lower left corner
    reach = args.reach * units
    moved = 0

    def move(match):
        nonlocal moved
        x, y = int(match[2]), int(match[3])
        if min(abs(x - rx) + abs(y - ry) for rx, ry in registers) > reach:
            return match[0]
        moved += 1
        return f"{match[1]}( 0 0 )"

    components = re.sub(r"(-\s+spare_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)", move, components)
    if not moved:
        sys.exit(f"spare_fault: no spare within {args.reach:g} um of the registers in {args.source}")
    Path(args.target).write_text(text[:start] + components + text[end:])
    print(f"spare_fault: wrote {args.target} with {moved} spares within {args.reach:g} um of the registers moved to (0, 0)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
