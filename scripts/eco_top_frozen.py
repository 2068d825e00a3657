#!/usr/bin/env python3
# ============================================================================
# eco_top_frozen.py  Outline, pins and ports of the top's ECO layout against its start
# ============================================================================
"""Stands in for the sign-off command's frozen check on the top's ECO, which stops
with 'frozen.start is the final layout itself' when the ECO leaves the top's own
layout unchanged (signoff/pending, cbr_top_eco:frozen). It compares the two DEFs'
design name, die area and core rows (outline), and their PINS sections: each pin's
name, net, direction and use (ports) and its shapes, layers and placement (pins and
their order along the edges). It also says whether the two files are identical. It
fails on any difference and on a DEF that it cannot read."""

import argparse
import hashlib
import re
import sys


def read_def(path):
    """Design name, die area, rows and pins of a DEF, with the file's digest."""
    digest = hashlib.md5()
    design = die = None
    rows = []
    pins = {}
    pin = None
    inside = False
    with open(path, "rb") as raw:
        for data in raw:
            digest.update(data)
            line = data.decode("ascii", "replace").strip()
            if not inside:
                if line.startswith("DESIGN "):
                    design = line
                elif line.startswith("DIEAREA "):
                    die = line
                elif line.startswith("ROW "):
                    rows.append(line)
                elif re.match(r"^PINS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                inside = False
                continue
            match = re.match(r"^-\s+(\S+)\s+(.*)$", line)
            if match:
                pin = match.group(1)
                pins[pin] = [match.group(2)]
            elif pin is not None:
                pins[pin].append(line)
    if design is None or die is None:
        raise ValueError(f"{path}: no DESIGN or DIEAREA statement")
    if not pins:
        raise ValueError(f"{path}: no PINS section")
    return design, die, rows, pins, digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the top before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the top after the ECO")
    args = parser.parse_args()

    try:
        start = read_def(args.start)
        eco = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL  eco_top_frozen: {error}")
        return 1

    failed = 0
    for name, index in (("design", 0), ("die area", 1), ("rows", 2)):
        same = start[index] == eco[index]
        failed += not same
        print(f"{'PASS' if same else 'FAIL'}  eco_top_frozen/outline/{name}  "
              f"{'kept' if same else 'differs from the start'}")

    start_pins, eco_pins = start[3], eco[3]
    missing = sorted(set(start_pins) - set(eco_pins))
    added = sorted(set(eco_pins) - set(start_pins))
    ports = [name for name in start_pins if name in eco_pins and start_pins[name][0] != eco_pins[name][0]]
    shapes = [name for name in start_pins if name in eco_pins and start_pins[name][1:] != eco_pins[name][1:]]
    ok = not missing and not added and not ports
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  eco_top_frozen/ports  {len(start_pins)} pins in the start, "
          f"{len(missing)} missing, {len(added)} added, {len(ports)} with another net, direction or use"
          + (f" (such as {(missing + added + ports)[0]})" if not ok else ""))
    ok = not shapes
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  eco_top_frozen/pins  {len(shapes)} pins with other shapes or places"
          + (f" (such as {shapes[0]})" if shapes else ""))
    print(f"NOTE  eco_top_frozen  the two DEFs are {'identical' if start[4] == eco[4] else 'not identical'} "
          f"(MD5 {start[4][:8]} and {eco[4][:8]})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
