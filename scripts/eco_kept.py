#!/usr/bin/env python3
# ============================================================================
# eco_kept.py  Share of placed instances kept through the ECO
# ============================================================================
"""An instance of the start layout is kept when the ECO layout holds an instance of
the same name with the same master at the same location and orientation. The share is
taken over every placed instance of the start (fill and taps included) and, for
information, over the logic cells alone. The check fails below the limit, and on a
layout that it cannot read."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """Placed instances of a DEF: name to (master, x, y, orientation)."""
    placed = {}
    declared = None
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if match:
                name, master, _, x, y, orientation = match.groups()
                placed[name] = (master, int(x), int(y), orientation)
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not placed:
        raise ValueError(f"{path}: no placed instance among {declared} components")
    return placed


def is_fill(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--min-percent", type=float, default=97.0)
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        eco = read_components(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL  eco_kept: {error}")
        return 1

    kept = [name for name, place in start.items() if eco.get(name) == place]
    moved = [name for name, place in start.items() if name in eco and eco[name][0] == place[0] and eco[name] != place]
    resized = [name for name, place in start.items() if name in eco and eco[name][0] != place[0]]
    removed = [name for name in start if name not in eco]
    added = [name for name in eco if name not in start]
    logic = [name for name, place in start.items() if not is_fill(place[0])]
    logic_kept = [name for name in logic if eco.get(name) == start[name]]

    share = 100.0 * len(kept) / len(start)
    logic_share = 100.0 * len(logic_kept) / len(logic)
    print(f"eco_kept: start {len(start)} placed instances ({len(logic)} logic cells), ECO {len(eco)}")
    print(f"eco_kept: {len(moved)} moved, {len(resized)} resized, {len(removed)} removed, {len(added)} added")
    print(f"eco_kept: logic cells kept {len(logic_kept)} of {len(logic)}, {logic_share:.2f}%")
    verdict = "PASS" if share >= args.min_percent else "FAIL"
    print(f"{verdict}  eco_kept: {len(kept)} of {len(start)} placed instances keep master and location, "
          f"{share:.2f}% (at least {args.min_percent:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
