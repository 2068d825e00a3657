# ============================================================================
# handoff_check.py  Hand-off views: consistency, budgets and manifest
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

failures = 0


def verdict(key, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  handoff/{key}  {text}")
    if not ok:
        failures += 1


def pairs(values):
    found = {}
    for value in values or []:
        name, _, path = value.partition("=")
        found[name] = path
    return found


def readable(key, path):
    if path and os.path.isfile(path) and os.access(path, os.R_OK):
        return True
    verdict(key, False, f"missing {path}")
    return False


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
# Ports of a module in a netlist, one entry a bit, in declaration order
def netlist_ports(path, module):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
                continue
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


# Size, signal pins and supply pins of a macro
def lef_macro(path, macro):
    pins = {}
    size = None
    inside = False
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = "SIGNAL"
            elif inside and pin and words[:1] == ["USE"]:
                pins[pin] = words[1].rstrip(";")
    signals = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    return size, signals, sorted(set(pins) - signals)


def def_die(path):
    units = None
    with open(path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return ((x1 - x0) / units, (y1 - y0) / units)
            if line.startswith("COMPONENTS"):
                break
    return None


# Pins and directions of one cell, nominal conditions, and the late clock-to-output
# delay of each output (first table entry of cell_rise)
def liberty_cell(path, cell):
    found = {"pins": {}, "voltage": None, "temperature": None, "clock_to_output": {}}
    inside = False
    pin = None
    arc = None
    take_value = False

    def close_arc():
        if arc and arc["pin"] and arc["related"] == "clk" and arc["type"] == "rising_edge" \
                and not arc["early"] and arc["rise"] is not None:
            found["clock_to_output"].setdefault(arc["pin"], arc["rise"])

    with open(path) as library:
        for line in library:
            text = line.strip()
            if not inside:
                match = re.match(r"nom_voltage\s*:\s*([-\d.]+)", text)
                if match:
                    found["voltage"] = float(match.group(1))
                match = re.match(r"nom_temperature\s*:\s*([-\d.]+)", text)
                if match:
                    found["temperature"] = float(match.group(1))
                if re.match(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text):
                    inside = True
                continue
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                close_arc()
                arc = None
                pin = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*(\w+)", text)
            if match and pin and pin not in found["pins"]:
                found["pins"][pin] = match.group(1)
                continue
            if text.startswith("timing()") or text.startswith("timing ()"):
                close_arc()
                arc = {"pin": pin, "related": None, "type": None, "early": False, "rise": None}
                continue
            if arc is None:
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                arc["type"] = match.group(1)
            if text.startswith("sdf_cond"):
                arc["early"] = True
            if text.startswith("cell_rise"):
                take_value = True
            elif take_value and text.startswith("values"):
                match = re.match(r'values\s*\(\s*"([-\d.eE+]+)', text)
                if match and arc["rise"] is None:
                    arc["rise"] = float(match.group(1))
                take_value = False
    close_arc()
    return found


# Digest of a SPEF without its date line, and its design name
def spef_digest(path):
    digest = hashlib.sha256()
    design = None
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*DATE"):
                continue
            if design is None and line.startswith(b"*DESIGN "):
                design = line.split(None, 1)[1].strip().strip(b'"').decode()
            digest.update(line)
    return digest.hexdigest(), design


# Clocks and port delays of an SDC written by the timing tool
def sdc_delays(path):
    clocks = {}
    delays = {}
    with open(path) as constraints:
        for line in constraints:
            match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)(?:.*\[get_ports \{([^}]*)\}\])?", line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), (match.group(3) or "").split())
                continue
            match = re.match(r"set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$", line)
            if not match:
                continue
            kind, value, options, names = match.groups()
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", options)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", options)
            limits = [limit for limit in ("min", "max") if f"-{limit}" in options.split()] or ["min", "max"]
            for name in names.split():
                entry = delays.setdefault(name, {"kind": kind})
                entry["clock"] = clock.group(1) if clock else ""
                entry["reference"] = reference.group(1) if reference else ""
                for limit in limits:
                    entry[limit] = float(value)
    return clocks, delays


# ----------------------------------------------------------------------------
# Views check
# ----------------------------------------------------------------------------
def check_views(arguments):
    ports = netlist_ports(arguments.netlist, arguments.cell) if readable("netlist", arguments.netlist) else {}
    verdict(f"netlist/{arguments.cell}", bool(ports), f"{len(ports)} port bits in {arguments.netlist}")

    # Abstract against the layout and the netlist
    if readable("lef", arguments.lef):
        size, pins, supplies = lef_macro(arguments.lef, arguments.cell)
        die = def_die(arguments.layout) if readable("def", arguments.layout) else None
        ok = size is not None and die is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die))
        verdict("lef/size", ok, f"abstract {size} um, die of the final layout {die} um")
        missing = sorted(set(ports) - pins)
        extra = sorted(pins - set(ports))
        verdict("lef/pins", ports and not missing and not extra,
                f"{len(pins)} signal pins, {len(missing)} netlist ports missing {missing[:3]}, "
                f"{len(extra)} not in the netlist {extra[:3]}; supply pins {' '.join(supplies)}")
        verdict("lef/supplies", supplies == ["VDD", "VSS"], f"supply pins {supplies}")

    # Timing views: pins, conditions of their corner, clock-to-output by corner
    libraries = pairs(arguments.lib)
    kit = pairs(arguments.kit_lib)
    delays = {}
    for corner in arguments.corners:
        key = f"lib/{corner}"
        if not readable(key, libraries.get(corner)) or not readable(f"{key}/kit", kit.get(corner)):
            continue
        view = liberty_cell(libraries[corner], arguments.cell)
        reference = liberty_cell(kit[corner], "")
        wrong = sorted(name for name in ports if view["pins"].get(name) != ports[name])
        extra = sorted(set(view["pins"]) - set(ports))
        verdict(f"{key}/pins", ports and not wrong and not extra,
                f"{len(view['pins'])} pins, {len(wrong)} missing or of another direction {wrong[:3]}, {len(extra)} not in the netlist {extra[:3]}")
        ok = view["voltage"] is not None and view["voltage"] == reference["voltage"] \
            and view["temperature"] == reference["temperature"]
        verdict(f"{key}/conditions", ok,
                f"{view['voltage']} V, {view['temperature']} C; the kit's {corner} cells {reference['voltage']} V, {reference['temperature']} C")
        outputs = [view["clock_to_output"][name] for name in ports
                   if ports[name] == "output" and name in view["clock_to_output"]]
        if outputs:
            delays[corner] = sum(outputs) / len(outputs)
        verdict(f"{key}/arcs", len(outputs) > 0, f"{len(outputs)} outputs with a clock-to-output arc")

    # Each corner's own view: a view written with several corners loaded has the slow
    # clock-to-output at every corner
    order = [corner for corner in arguments.corners if corner in delays]
    if len(order) == len(arguments.corners):
        values = [delays[corner] for corner in order]
        ok = all(a > b for a, b in zip(values, values[1:]))
        verdict("lib/corners", ok, "mean clock-to-output " + ", ".join(f"{c} {v:.1f} ps" for c, v in zip(order, values)))
    else:
        verdict("lib/corners", False, f"clock-to-output read at {order} only")

    # Parasitics: one extraction, the same under every corner's name
    spefs = pairs(arguments.spef)
    for level in arguments.levels:
        digests = {}
        for corner in arguments.corners:
            path = spefs.get(f"{level}:{corner}")
            if readable(f"spef/{level}/{corner}", path):
                digests[corner] = spef_digest(path)
        if len(digests) != len(arguments.corners):
            continue
        designs = {design for _, design in digests.values()}
        verdict(f"spef/{level}/design", designs == {level}, f"design {', '.join(sorted(str(d) for d in designs))}")
        first = arguments.corners[0]
        differ = [corner for corner in arguments.corners if digests[corner][0] != digests[first][0]]
        verdict(f"spef/{level}/corners", not differ,
                f"every corner equal to {first} apart from the date line, as from one set of extraction rules"
                if not differ else f"{', '.join(differ)} {'differs' if len(differ) == 1 else 'differ'} from {first}")


# ----------------------------------------------------------------------------
# Budgets of the partition's ports
# ----------------------------------------------------------------------------
def write_budgets(arguments):
    ports = netlist_ports(arguments.netlist, arguments.cell) if readable("netlist", arguments.netlist) else {}
    if not readable("sdc", arguments.sdc):
        return
    clocks, delays = sdc_delays(arguments.sdc)
    clock_ports = {port for _, names in clocks.values() for port in names}
    key = f"budgets/{arguments.cell}/{arguments.mode}"

    lines = [f"Port budgets of {arguments.cell}, {arguments.mode} mode, from {arguments.sdc}",
             "Delays outside the partition in ps, against the register clock pin nearest the mean clock",
             "arrival (reference); the partition keeps the period less the outside maximum.", ""]
    for name, (period, sources) in sorted(clocks.items()):
        lines.append(f"clock {name}: period {period:g} ps on {' '.join(sources)}")
    references = sorted({entry["reference"] for entry in delays.values() if entry["reference"]})
    for reference in references:
        lines.append(f"reference {reference}")
    lines.append("")
    lines.append(f"{'port':<24} {'direction':<9} {'clock':<9} {'outside max':>11} {'outside min':>11} {'partition':>9}")
    missing = []
    for name, direction in ports.items():
        if name in clock_ports:
            lines.append(f"{name:<24} {direction:<9} {'clock':<9} {'-':>11} {'-':>11} {'-':>9}")
            continue
        entry = delays.get(name, {})
        if "max" not in entry or "min" not in entry or entry["kind"] != direction:
            missing.append(name)
            lines.append(f"{name:<24} {direction:<9} {'none':<9} {'-':>11} {'-':>11} {'-':>9}")
            continue
        period = clocks.get(entry["clock"], (0.0, []))[0]
        lines.append(f"{name:<24} {direction:<9} {entry['clock']:<9} {entry['max']:>11.1f} {entry['min']:>11.1f} "
                     f"{period - entry['max']:>9.1f}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    budgeted = len(ports) - len(clock_ports) - len(missing)
    verdict(f"{key}/ports", ports and not missing,
            f"{budgeted} ports with a maximum and a minimum delay, {len(missing)} without {missing[:3]}, "
            f"{len(clock_ports)} clock ports; table in {arguments.out}")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def write_manifest(arguments):
    files = set()
    for path in arguments.files:
        files.add(os.path.relpath(path, arguments.root))
    for folder in arguments.tree:
        for base, _, names in os.walk(os.path.join(arguments.root, folder)):
            for name in names:
                files.add(os.path.relpath(os.path.join(base, name), arguments.root))
    rows = []
    for name in sorted(files):
        path = os.path.join(arguments.root, name)
        if not readable(f"manifest/{name}", path):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as view:
            for block in iter(lambda: view.read(1 << 24), b""):
                digest.update(block)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{digest.hexdigest()}")
    empty = [row.split("\t")[0] for row in rows if row.split("\t")[1] == "0"]
    with open(arguments.out, "w") as out:
        out.write("file\tbytes\tsha256\n" + "\n".join(rows) + "\n")
    verdict("manifest", rows and not empty, f"{len(rows)} files in {arguments.out}, {len(empty)} empty {empty[:3]}")


parser = argparse.ArgumentParser(description="Hand-off views: consistency, budgets and manifest")
steps = parser.add_subparsers(dest="step", required=True)

views = steps.add_parser("views")
views.add_argument("--cell", default="cbr_part")
views.add_argument("--netlist", required=True)
views.add_argument("--lef", required=True)
views.add_argument("--layout", required=True, help="final DEF of the partition")
views.add_argument("--lib", nargs="+", help="CORNER=FILE")
views.add_argument("--kit-lib", nargs="+", help="CORNER=FILE of the kit's cells")
views.add_argument("--spef", nargs="+", help="LEVEL:CORNER=FILE")
views.add_argument("--corners", nargs="+", required=True)
views.add_argument("--levels", nargs="+", required=True)

budgets = steps.add_parser("budgets")
budgets.add_argument("--cell", default="cbr_part")
budgets.add_argument("--netlist", required=True)
budgets.add_argument("--sdc", required=True)
budgets.add_argument("--mode", required=True)
budgets.add_argument("--out", required=True)

manifest = steps.add_parser("manifest")
manifest.add_argument("--root", required=True)
manifest.add_argument("--out", required=True)
manifest.add_argument("--tree", action="append", default=[], help="folder listed whole")
manifest.add_argument("files", nargs="*")

arguments = parser.parse_args()
{"views": check_views, "budgets": write_budgets, "manifest": write_manifest}[arguments.step](arguments)
if failures:
    print(f"handoff {arguments.step}: {failures} checks failed")
    sys.exit(1)
print(f"handoff {arguments.step}: all checks passed")
