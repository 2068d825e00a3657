#!/usr/bin/env python3
"""Static drop of the top with each partition's current spread over its supply pins.

The sign-off command's drop analysis loads a hardened block as one point at its
centre, so that the whole current of a partition (about 140 mA) enters the top's
grid through the few vias beside that point. This check stands in for it at the top
(signoff/pending, cbr_top:ir). It solves the same grid with the place-and-route
tool's solver, which spreads a block's current over every via that joins the block's
supply pins, and adds the partition's own drop from the partition's sign-off run:

  * instance powers: the sign-off run's power/instances.tsv of the top, at the
    workload's activity, plus the [power] macro_mw of the limits for each SRAM;
  * each partition: the power of the partition's own sign-off run (report.json);
  * feed points: the bumps that the power grid stage wrote (supply_sources.toml);
  * layer resistances: the kit's technology LEF; M8 and M9, which it leaves at 0,
    take M7's value.

Each supply net passes if the top's drop plus the partition's own drop is within the
limit (ir_drop_pct of the limits). A net that the solver does not report fails, and
so does a missing input. A miss listed under its key in signoff/pending is OPEN.

Usage: ir_spread.py --db DB --instances TSV --part-report JSON --sources TOML
                    --limits TOML --out DIR --tool CMD [--pending FILE] [--scale X]
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

NETS = (("VDD", "POWER"), ("VSS", "GROUND"))


def pending_keys(path):
    keys = set()
    if path and os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def verdict(key, ok, text, pending):
    if not ok and key in pending:
        print(f"OPEN  {key}  {text} (listed in signoff/pending)")
        return True
    if ok and key in pending:
        print(f"FAIL  {key}  {text}, listed in signoff/pending but met, remove the row")
        return False
    print(f"{'PASS' if ok else 'FAIL'}  {key}  {text}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    for name in ("db", "instances", "part-report", "sources", "limits", "out", "tool"):
        parser.add_argument("--" + name, required=True)
    parser.add_argument("--pending", default="")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="multiplies every power (for the planted case)")
    args = parser.parse_args()
    pending = pending_keys(args.pending)

    missing = [path for path in (args.db, args.instances, args.part_report, args.sources, args.limits)
               if not os.path.exists(path)]
    if missing:
        print(f"FAIL  ir_spread/files  missing {', '.join(missing)}")
        return 1

    limits = tomllib.load(open(args.limits, "rb"))
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        print(f"FAIL  ir_spread/limit  no ir_drop_pct in {args.limits}")
        return 1
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    sources = tomllib.load(open(args.sources, "rb")).get("power", {}).get("sources", {})
    part = json.load(open(args.part_report))
    part_mw = part.get("figures", {}).get("power_mw")
    part_drop = part.get("figures", {}).get("ir_drop_pct")
    if part_mw is None or part_drop is None:
        print(f"FAIL  ir_spread/partition  no power_mw or ir_drop_pct in {args.part_report}")
        return 1

    # Instance powers in watts; the partitions and the SRAMs by cell name
    os.makedirs(args.out, exist_ok=True)
    powers = {}
    cells = {}
    with open(args.instances) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            print(f"FAIL  ir_spread/instances  unexpected header in {args.instances}: {header}")
            return 1
        column = header.index("total_w")
        for number, line in enumerate(tsv, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                print(f"FAIL  ir_spread/instances  line {number} of {args.instances} is not read: {line.strip()}")
                return 1
            name, cell = fields[0], fields[1]
            powers[name] = float(fields[column])
            cells[name] = cell
    parts = [name for name, cell in cells.items() if cell == "cbr_part"]
    if not parts:
        print(f"FAIL  ir_spread/instances  no cbr_part instance in {args.instances}")
        return 1
    for name in parts:
        powers[name] = part_mw / 1000.0
    for name, cell in cells.items():
        if cell in macro_mw:
            powers[name] += macro_mw[cell] / 1000.0
    total = sum(powers.values()) * args.scale
    with open(os.path.join(args.out, "powers.txt"), "w") as out:
        for name, watts in powers.items():
            if watts > 0:
                out.write(f"{name}\t{watts * args.scale:.6e}\n")

    # Feed points: one line each, x, y, size in um and volts
    # The typical corner's supply, at which the power is taken
    supply = 0.7
    for net, kind in NETS:
        points = sources.get(net)
        if not points:
            print(f"FAIL  ir_spread/{net}  no feed points for {net} in {args.sources}")
            return 1
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as out:
            for layer, x, y in points:
                out.write(f"{x}, {y}, 1, {supply if kind == 'POWER' else 0.0}\n")

    ok = True
    print(f"NOTE  ir_spread  total power {total * 1000:.1f} mW, {len(parts)} partitions at "
          f"{part_mw * args.scale:.1f} mW each, partition's own drop {part_drop:.3f}%")
    for net, kind in NETS:
        log = os.path.join(args.out, f"{net}.log")
        env = dict(os.environ, IR_DB=args.db, IR_NET=net, IR_SUPPLY=str(supply),
                   IR_POWERS=os.path.join(args.out, "powers.txt"),
                   IR_VSRC=os.path.join(args.out, f"{net}.vsrc"),
                   IR_VOLTAGES=os.path.join(args.out, f"{net}.voltage.csv"))
        command = args.tool.split() + ["-log", log, "scripts/ir_spread.tcl"]
        result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        text = open(log).read() if os.path.exists(log) else ""
        found = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", text)
        done = "IR_SPREAD FINISHED" in text
        if result.returncode != 0 or not found or not done:
            print(f"FAIL  ir_spread/{net}  the solver gave no drop (exit {result.returncode}, see {log})")
            ok = False
            continue
        drop_mv = float(found.group(1)) * 1000
        top_pct = 100.0 * drop_mv / (supply * 1000)
        total_pct = top_pct + part_drop
        place = re.search(r"IR_SPREAD WORST (\S+) ([0-9.]+) ([0-9.]+)", text)
        where = f" at {place.group(1)} ({place.group(2)}, {place.group(3)})" if place else ""
        ok &= verdict(f"ir_spread/{net}", total_pct <= limit,
                      f"{total_pct:.3f}% (at most {limit}): top {top_pct:.3f}% ({drop_mv:.1f} mV{where}) "
                      f"and the partition's own {part_drop:.3f}%", pending)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
