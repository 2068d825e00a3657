# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx(\d)_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "signed"}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

failures = 0


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {text}", flush=True)
    if not ok:
        failures += 1


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = 0
        self.drivers = {}
        self.flops = {}
        self.passes = {}
        self.blocks = {}
        self.inputs = {}


def declared_names(text):
    names = []
    for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*", text):
        if token in KEYWORDS:
            break
        names.append(token)
    return names


def port_directions(path):
    """Output pins of every module in a model file, by module name."""
    outputs = {}
    text = open(path).read()
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        names = set()
        for declaration in re.finditer(r"\boutput\b\s*(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", match.group(2)):
            names.update(declared_names(declaration.group(1)))
        outputs[match.group(1)] = names
    return outputs


def bus_range(text):
    high, low = (int(value) for value in text.strip("[] ").split(":"))
    return list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))


def expand(module, expression):
    """Bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression.strip("{} \n").split(","):
            bits.extend(expand(module, part))
        return bits
    match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?$", expression)
    if not match:
        return [expression]
    base, index = match.groups()
    if index and ":" in index:
        return [f"{base}[{bit}]" for bit in bus_range(index)]
    if index:
        return [f"{base}[{index.strip('[] ')}]"]
    if base in module.widths:
        return [f"{base}[{bit}]" for bit in module.widths[base]]
    return [base]


def read_netlist(path, cell_outputs, block_ports):
    """Modules of a flat netlist as the layout writes it: ports, drivers, scan flops."""
    modules = {}
    module = None
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            name = re.match(r"module\s+(\S+)\s*\(", statement).group(1)
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:60]}")
        if head == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.DOTALL)
            targets, sources = expand(module, match.group(1)), expand(module, match.group(2))
            for target, source in zip(targets, sources):
                module.drivers[target] = (f"assign {target}", "assign", "Y", 0)
                module.passes[f"assign {target}"] = (source, False)
                module.inputs[f"assign {target}"] = [source]
            continue
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[[^\]]*\])?\s*(.*)$", statement, re.DOTALL)
            kind, index, names = match.groups()
            for name in declared_names(names):
                if index:
                    module.widths[name] = bus_range(index)
                if kind != "wire":
                    module.ports[name] = kind
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise ValueError(f"{path}: unreadable statement in {module.name}: {statement[:60]}")
        master, instance, body = match.groups()
        if PHYSICAL.match(master):
            continue
        module.cells += 1
        pins = {pin: expand(module, nets) for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cell = CELL_NAME.match(master)
        if cell:
            outputs = cell_outputs.get(f"{cell.group(1)}_ASAP7_75t_R")
            if outputs is None:
                raise ValueError(f"{path}: no kit model for {master}")
        elif master in block_ports:
            outputs = block_ports[master]
        else:
            raise ValueError(f"{path}: no model for {master} ({instance})")
        for pin in outputs:
            for position, net in enumerate(pins.get(pin, [])):
                width = len(pins[pin])
                module.drivers[net] = (instance, master, pin, width - 1 - position)
        module.inputs[instance] = [net for pin, nets in pins.items() if pin not in outputs for net in nets]
        if SCAN_FLOP.match(master):
            module.flops[instance] = {pin: (nets[0] if nets else None) for pin, nets in pins.items()}
        elif BUFFER.match(master) or INVERTER.match(master):
            module.passes[instance] = (pins.get("A", [None])[0], bool(INVERTER.match(master)))
        elif not cell:
            module.blocks[instance] = (master, pins)
    return modules


def model_files():
    """The kit's cell model folder and the project's macro models."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    folder = os.path.join(ROOT, "sim/macros")
    return kit, sorted(os.path.join(folder, name) for name in os.listdir(folder))


def load_netlists(netlists, kit, macros):
    """Modules of the netlists, blocks last in the list, read first."""
    for path in netlists:
        if not os.path.isfile(path):
            raise ValueError(f"no netlist {path}")
    cell_outputs = {}
    for name in KIT_MODELS:
        cell_outputs.update(port_directions(os.path.join(kit, name)))
    block_ports = {}
    for path in macros:
        block_ports.update(port_directions(path))
    modules = {}
    for path in reversed(netlists):
        for name, module in read_netlist(path, cell_outputs, block_ports).items():
            modules[name] = module
            block_ports[name] = {port for port, kind in module.ports.items() if kind == "output"}
    return modules


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def trace_back(module, net):
    """Through buffers and inverters to a scan flop, a block pin or a port."""
    inversions = 0
    while True:
        if net is None:
            return ("open", None, inversions)
        base = net.split("[")[0]
        if module.ports.get(base) == "input":
            return ("port", net, inversions)
        driver = module.drivers.get(net)
        if driver is None:
            return ("open", net, inversions)
        instance, master, pin, bit = driver
        if instance in module.flops and pin == "QN":
            return ("flop", instance, inversions)
        if instance in module.passes:
            net, inverting = module.passes[instance]
            inversions += inverting
            continue
        if instance in module.blocks:
            return ("block", (instance, pin, bit), inversions)
        return ("logic", f"{instance} ({master})", inversions)


class Chain:
    def __init__(self, output):
        self.output = output
        self.source = None
        self.length = 0
        self.inversions = 0
        self.members = []
        self.error = None
        self.parts = []
        self.instances = []


def trace_chain(module, index, traced_blocks):
    """Chain ending at scan_out[index], walked back to its scan input."""
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        kind, where, inversions = trace_back(module, net)
        chain.inversions += inversions
        if kind == "port":
            match = re.match(r"scan_in\[(\d+)\]$", where)
            if not match:
                chain.error = f"reaches port {where}"
            else:
                chain.source = int(match.group(1))
            return chain
        if kind == "flop":
            if where in seen:
                chain.error = f"loops back to {where}"
                return chain
            seen.add(where)
            chain.members.append(where)
            chain.length += 1
            chain.inversions += 1
            net = module.flops[where].get("SI")
            continue
        if kind == "block":
            instance, pin, bit = where
            master, pins = module.blocks[instance]
            if pin != "scan_out":
                chain.error = f"reaches pin {pin}[{bit}] of {instance}"
                return chain
            inner = traced_blocks[master][bit] if bit < len(traced_blocks[master]) else None
            if inner is None or inner.error or inner.source is None:
                chain.error = f"passes {instance} chain {bit}, which is broken"
                return chain
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.parts.append(f"{instance} chain {bit}")
            chain.instances.append(instance)
            width = len(pins["scan_in"])
            net = pins["scan_in"][width - 1 - inner.source]
            continue
        if kind == "open":
            chain.error = f"an undriven net {where}" if where else "an open scan input"
            chain.error = f"stops at {chain.error} after {chain.length} flops"
            return chain
        chain.error = f"reaches logic cell {where}"
        return chain


def check_chains(modules, name, expected, block_chains, label=""):
    """Every chain of one module from its scan input to the matching output."""
    module = modules[name]
    traced_blocks = {}
    for master, _ in module.blocks.values():
        if master in modules and master not in traced_blocks:
            traced_blocks[master] = check_chains(modules, master, block_chains, block_chains, f"{master} ")
    width = len(module.widths.get("scan_out", []))
    chains = [trace_chain(module, index, traced_blocks) for index in range(width)]

    verdict(f"{label}netlist", width == expected and len(module.widths.get("scan_in", [])) == expected,
            f"{name}: {module.cells} cells, {len(module.flops)} scan flops of its own, "
            f"{len(module.widths.get('scan_in', []))} scan inputs and {width} scan outputs, {expected} chains expected")

    # Scan enable of every flop
    enables = [flop for flop, pins in module.flops.items() if trace_back(module, pins.get("SE"))[:2] != ("port", "scan_en")]
    verdict(f"{label}scan_en", not enables, f"{len(module.flops) - len(enables)} of {len(module.flops)} flops take scan_en"
            + (f"; not {', '.join(enables[:5])}" if enables else ""))

    # Each flop on exactly one chain
    placed = {}
    for chain in chains:
        for member in chain.members:
            placed[member] = placed.get(member, 0) + 1
    missing = [flop for flop in module.flops if flop not in placed]
    doubled = [flop for flop, count in placed.items() if count > 1]
    verdict(f"{label}coverage", not missing and not doubled,
            f"{len(placed)} of {len(module.flops)} flops on a chain, {len(doubled)} on two"
            + (f"; off every chain: {', '.join(missing[:5])}" if missing else ""))

    for chain in chains:
        polarity = "inverting" if chain.inversions % 2 else "non-inverting"
        through = f" through {', '.join(chain.parts)}" if chain.parts else ""
        if chain.error:
            verdict(f"{label}chain {chain.output}", False, f"scan_out[{chain.output}] {chain.error}")
        elif chain.source != chain.output:
            verdict(f"{label}chain {chain.output}", False, f"scan_out[{chain.output}] is fed from scan_in[{chain.source}], "
                    f"{chain.length} flops{through}")
        else:
            verdict(f"{label}chain {chain.output}", True, f"scan_in[{chain.source}] to scan_out[{chain.output}], "
                    f"{chain.length} flops{through}, {polarity}")
    return chains


def stitch_lengths(netlist):
    """Chain lengths that the stitch wrote into the layout log beside the netlist."""
    log = os.path.join(os.path.dirname(netlist), "logs", "5_global_place.log")
    if not os.path.exists(log):
        return None
    return {int(index): int(count) for index, count in re.findall(r"Scan chain (\d+) on \S+: (\d+) flops", open(log).read())}


# ----------------------------------------------------------------------------
# Simulation copy
# ----------------------------------------------------------------------------
def shift_cone(module):
    """Cells that reach a scan input, scan enable or clock of a flop or block, or a scan output."""
    partitions = {instance: pins for instance, (_, pins) in module.blocks.items() if "scan_in" in pins}
    kept = set(module.flops) | set(partitions)
    nets = [f"scan_out[{bit}]" for bit in module.widths.get("scan_out", [])]
    for flop in module.flops.values():
        nets.extend(flop.get(pin) for pin in ("SI", "SE", "CLK"))
    for pins in partitions.values():
        nets.extend(net for pin in ("clk", "scan_en", "scan_in") for net in pins.get(pin, []))
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None or driver[0] in kept:
            continue
        kept.add(driver[0])
        nets.extend(module.inputs[driver[0]])
    return kept


# Cells of every threshold run on the kit's RVT models, which give the same function.
# Scan flops run on a wrapper that adds a clock-to-output delay, since the zero-delay
# models would let a flop on a deeper clock branch take its neighbour's new value.
# Cells outside the shift cone are left out: with scan_en high a flop takes SI alone,
# so the data logic and the SRAMs cannot reach a chain, and left in they cost most of
# the run time as the unknown start state settles through them.
def simulation_copy(source, target, modules, stubbed=()):
    def master(name, instance):
        if instance in stubbed:
            return f"{name}_stub"
        flop = SCAN_FLOP.match(name)
        if flop:
            return f"scan_flop_x{flop.group(1)}"
        cell = CELL_NAME.match(name)
        return f"{cell.group(1)}_ASAP7_75t_R" if cell else name

    kept = None
    statements = []
    removed = 0
    for statement in open(source).read().split(";"):
        words = statement.split(None, 2)
        if words and words[0] == "endmodule":
            kept = None
            words = words[1:]
        if words and words[0] == "module":
            kept = shift_cone(modules[re.match(r"\s*(?:endmodule\s+)?module\s+(\S+)", statement).group(1)])
        elif len(words) >= 2 and words[0] not in ("input", "output", "inout", "wire", "assign") and kept is not None:
            if words[1] not in kept:
                removed += not PHYSICAL.match(words[0])
                continue
            statement = statement.replace(words[0], master(words[0], words[1]), 1)
        statements.append(statement)
    open(target, "w").write(";".join(statements))
    return removed


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
# Each chain gets its own opening code: an alternating run, its number in Manchester
# code and a walking one, then a low tail. The code tells chains apart, and the quiet
# tail keeps the whole netlist cheap to simulate.
def chain_code(index):
    bits = [1, 0] * 6
    for bit in range(6, -1, -1):
        value = (index >> bit) & 1
        bits += [value, 1 - value]
    for gap in range(1, 6):
        bits += [1] + [0] * gap
    state = (0x5A5 ^ index * 0x9E3) & 0xFFF or 1
    for _ in range(24):
        bits.append(state & 1)
        state = (state >> 1) ^ (0xE08 if state & 1 else 0)
    return bits


def patterns(chains, cycles):
    return [chain_code(index) + [0] * (cycles - len(chain_code(index))) for index in range(chains)]


def find_code(responses, code):
    """Outputs, delays and polarities at which a chain's code comes out."""
    found = []
    for output, samples in enumerate(responses):
        text = "".join(samples)
        for polarity in (0, 1):
            pattern = "".join(str(bit ^ polarity) for bit in code)
            delay = text.find(pattern)
            while delay >= 0:
                found.append((output, delay, polarity))
                delay = text.find(pattern, delay + 1)
    return sorted(found)


# ----------------------------------------------------------------------------
# Simulation runs
# ----------------------------------------------------------------------------
def stub(module, path):
    """A block with its ports alone, for a run whose chains never enter it."""
    lines = [f"module {module.name}_stub ({', '.join(module.ports)});"]
    for port, kind in module.ports.items():
        bits = module.widths.get(port)
        lines.append(f"  {kind} {f'[{bits[0]}:{bits[-1]}] ' if bits else ''}{port};")
    open(path, "w").write("\n".join(lines + ["endmodule", ""]))


class Run:
    def __init__(self, name, folder, sources, cycles):
        self.name = name
        self.folder = folder
        self.sources = sources
        self.cycles = cycles
        self.process = None
        self.stage = "compile"
        self.responses = None
        self.error = None
        self.seconds = 0.0
        os.makedirs(self.folder, exist_ok=True)
        self.image = os.path.join(self.folder, "scan_shift.vvp")
        self.stimulus = os.path.join(self.folder, "stimulus.hex")
        self.response = os.path.join(self.folder, "response.txt")

    def start(self, tools, defines, stimulus):
        compiler, runner = tools
        with open(self.stimulus, "w") as file:
            for cycle in range(self.cycles):
                file.write(f"{sum(stimulus[index][cycle] << index for index in range(len(stimulus))):x}\n")
        for stale in (self.response, os.path.join(self.folder, "seconds")):
            if os.path.exists(stale):
                os.remove(stale)
        defines = defines + [f"-DCYCLES={self.cycles}", f"-DSTIMULUS=\"{self.stimulus}\"", f"-DRESPONSE=\"{self.response}\""]
        compile_command = shlex.join([compiler, "-g2005", "-s", "scan_shift_tb", "-o", self.image] + defines + self.sources)
        command = (f"{compile_command} > {shlex.quote(self.folder)}/compile.log 2>&1 || exit 90; "
                   f"{shlex.join([runner, '-n', self.image])} > {shlex.quote(self.folder)}/simulate.log 2>&1; status=$?; "
                   f"echo $SECONDS > {shlex.quote(self.folder)}/seconds; exit $status")
        self.began = time.time()
        self.process = subprocess.Popen(["bash", "-c", command])

    def finish(self, width):
        status = self.process.wait()
        timing = os.path.join(self.folder, "seconds")
        self.seconds = float(open(timing).read()) if os.path.exists(timing) else time.time() - self.began
        if status == 90:
            self.error = f"compile failed, see {self.folder}/compile.log"
            return
        samples = open(self.response).read().split() if os.path.exists(self.response) else []
        if status or len(samples) != self.cycles:
            self.error = f"run ended with {status} after {len(samples)} of {self.cycles} cycles, see {self.folder}/simulate.log"
            return
        self.responses = [[sample[width - 1 - index].lower() for sample in samples] for index in range(width)]


def compare(index, chain, run, stimulus):
    """The chain's pattern out of its own output after its traced length."""
    seen = run.responses[index]
    code = chain_code(index)
    if chain.error:
        found = find_code(run.responses, code)
        where = "; ".join(f"scan_out[{output}] after {delay} cycles" for output, delay, _ in found[:3]) or "no scan output"
        unknown = sum(1 for sample in seen[-len(code):] if sample not in "01")
        verdict(f"shift {index}", False, f"no traced chain to compare; the code of scan_in[{index}] came out of {where}; "
                f"{unknown} of the last {len(code)} samples of scan_out[{index}] unknown ({run.name} run)")
        return
    polarity = chain.inversions % 2
    expected = stimulus[index]
    window = range(chain.length, run.cycles)
    mismatches = [cycle for cycle in window if seen[cycle] != str(expected[cycle - chain.length] ^ polarity)]
    unknown = [cycle for cycle in mismatches if seen[cycle] not in "01"]
    if not mismatches and chain.source == index:
        verdict(f"shift {index}", True, f"pattern of scan_in[{index}] out of scan_out[{index}] after {chain.length} cycles, "
                f"{'inverted' if polarity else 'true'}, {len(window)} bits compared ({run.name} run)")
        return
    found = find_code(run.responses, code)
    where = "; ".join(f"scan_out[{output}] after {delay} cycles{' inverted' if flip else ''}" for output, delay, flip in found[:3])
    verdict(f"shift {index}", False, f"scan_out[{index}] differs in {len(mismatches)} of {len(window)} cycles "
            f"({len(unknown)} unknown) from scan_in[{index}] after {chain.length}; "
            f"its code came out of {where or 'no scan output'} ({run.name} run)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def closing():
    print(f"scan_shift: {failures} checks failed")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block-chains", type=int, default=8)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tail", type=int, default=32)
    parser.add_argument("--groups", type=int, default=2)
    arguments = parser.parse_args()
    start = time.time()
    kit, macros = model_files()

    # Netlists
    netlists = [arguments.netlist] + [entry.split("=", 1)[1] for entry in arguments.block]
    try:
        modules = load_netlists(netlists, kit, macros)
        if arguments.top not in modules:
            raise ValueError(f"{arguments.netlist} holds no module {arguments.top}")
    except (OSError, ValueError) as error:
        verdict("netlist", False, str(error))
        return closing()
    print(f"scan_shift: netlists read in {time.time() - start:.0f} s", flush=True)

    # Structure
    chains = check_chains(modules, arguments.top, arguments.chains, arguments.block_chains)
    logged = stitch_lengths(arguments.netlist)
    if logged:
        own = [chain for chain in chains if not chain.parts and chain.output in logged]
        wrong = [f"chain {chain.output} {chain.length}, log {logged[chain.output]}" for chain in own
                 if chain.length != logged[chain.output]]
        verdict("stitch_log", not wrong, f"{len(own)} chains of the level's own flops as the stitch logged them"
                + (f"; {'; '.join(wrong)}" if wrong else ""))
    else:
        print("NOTE  stitch_log  no stitch log beside the netlist, lengths not compared with it")

    # Simulation copies
    compiler, runner = shutil.which("iverilog"), shutil.which("vvp")
    if not compiler or not runner:
        verdict("simulator", False, "no iverilog and vvp on PATH")
        return closing()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    bench = [os.path.join(ROOT, "sim/scan/scan_shift_tb.v"), os.path.join(ROOT, "sim/scan/scan_flop.v")]
    # The SRAM models give only port directions here: no SRAM lies in a shift cone, and
    # their fault-injection packages are beyond the simulator's Verilog.
    models = [os.path.join(kit, name) for name in KIT_MODELS]
    code = len(chain_code(0))
    blocks = []
    for path in netlists[1:]:
        copy = os.path.join(work, f"block_{os.path.basename(path)}")
        removed = simulation_copy(path, copy, modules)
        print(f"scan_shift: {os.path.basename(copy)} holds the shift cone of {path}, {removed} cells left out", flush=True)
        blocks.append(copy)
    for name in modules:
        if name != arguments.top:
            blocks.append(os.path.join(work, f"{name}_stub.v"))
            stub(modules[name], blocks[-1])

    # Runs
    # Each block instance shifts in one of a few runs side by side, the other instances
    # being empty stubs there, so that no run clocks flops for cycles that check none of
    # their chains. The level's own chains shift in the first run, or where they are
    # longer than those through the blocks, in a run of their own with every instance a
    # stub. A broken chain is searched for in the first run, over the longest length.
    top = modules[arguments.top]
    partitions = sorted(instance for instance, (master, _) in top.blocks.items() if master in modules)
    groups = [partitions[group * len(partitions) // arguments.groups:(group + 1) * len(partitions) // arguments.groups]
              for group in range(arguments.groups)]
    groups = [group for group in groups if group] or [[]]
    plans = [(f"blocks {'+'.join(group)}" if group else "full", set(partitions) - set(group)) for group in groups]
    through = [chain.length for chain in chains if chain.instances and not chain.error]
    own = [chain.length for chain in chains if not chain.instances and not chain.error]
    if partitions and own and max(own) > max(through + [0]):
        plans.append(("own", set(partitions)))
    members = {index: [] for index in range(len(plans))}
    for chain in chains:
        if chain.error:
            members[0].append(chain)
        elif chain.instances:
            members[next(number for number, group in enumerate(groups) if chain.instances[0] in group)].append(chain)
        elif plans[-1][0] == "own" and chain.length > max(through + [0]):
            members[len(plans) - 1].append(chain)
        else:
            members[0].append(chain)
    longest = max([chain.length for chain in chains] + [0])
    runs = []
    assigned = {}
    for number, (name, stubbed) in enumerate(plans):
        label = name.split()[0] + (str(number) if name.startswith("blocks") else "")
        copy = os.path.join(work, f"{label}_{os.path.basename(arguments.netlist)}")
        removed = simulation_copy(arguments.netlist, copy, modules, stubbed)
        if number == 0:
            print(f"scan_shift: the shift cone of {arguments.netlist} leaves {removed} cells out", flush=True)
        reach = max([longest if chain.error else chain.length for chain in members[number]] + [0])
        runs.append(Run(name, os.path.join(work, label), bench + [copy] + blocks + models, reach + code + arguments.tail))
        for chain in members[number]:
            assigned[chain.output] = runs[-1]
    for index in range(arguments.chains):
        assigned.setdefault(index, runs[-1])

    stimulus = patterns(arguments.chains, max(run.cycles for run in runs))
    defines = [f"-DTOP={arguments.top}", f"-DCHAINS={arguments.chains}"]
    if "ring_clk" in modules[arguments.top].ports:
        defines.append("-DRING_CLOCK")
    for run in runs:
        run.start((compiler, runner), defines, stimulus)
    for run in runs:
        run.finish(arguments.chains)
        if run.error:
            verdict(f"simulator {run.name}", False, run.error)
        else:
            print(f"scan_shift: {run.name} run, {run.cycles} shift cycles, {run.seconds:.0f} s with its compile", flush=True)

    # Responses
    for index in range(arguments.chains):
        run = assigned[index]
        if run.error:
            verdict(f"shift {index}", False, f"not simulated, the {run.name} run failed")
            continue
        if index >= len(chains):
            verdict(f"shift {index}", False, f"scan_out[{index}] missing from the netlist")
            continue
        compare(index, chains[index], run, stimulus)

    print(f"scan_shift: {time.time() - start:.0f} s in all")
    if failures:
        return closing()
    print(f"scan_shift: all checks passed, {arguments.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
