#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import random
import re
import subprocess
import sys
import time

SLICE_CHAINS = 8
TOP_CHAINS = 12
MARKER_START = 8
MARKER_BITS = 32
MARGIN = 256
CLOCK_TO_Q_NS = 0.1
FLAVOURS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


class CheckError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.declarations = []
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected '{value}', found '{tokens[position]}'")
        position += 1

    def net_reference(module):
        nonlocal position
        token = tokens[position]
        position += 1
        if "'" in token:
            return [token]
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                high, low = int(index), int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            position += 3
            return [f"{token}[{index}]"]
        return module.bits(token)

    def expression(module):
        nonlocal position
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += net_reference(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        return net_reference(module)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            start = position
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if width:
                            module.widths[name] = width
                        if keyword != "wire":
                            module.directions[name] = keyword
                    position += 1
                position += 1
                module.declarations.append(" ".join(tokens[start:position]))
            elif keyword == "assign":
                position += 1
                left = net_reference(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(keyword, tokens[position + 1])
                position += 2
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    instance.pins[pin] = expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances.append(instance)
        position += 1
        modules[module.name] = module
    return modules


# CELL LIBRARY
def platform_cell_directory():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    directory = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")):
        raise CheckError(f"no ASAP7 cell models in {directory}")
    return directory


def write_cell_library(path, fast_flops):
    primitives = {}
    bodies = {}
    for name in sorted(glob.glob(os.path.join(platform_cell_directory(), "asap7sc7p5t_*.v"))):
        with open(name) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            bodies[match.group(1)] = match.group(0)

    # The timing part of each model (check gates and specify block) is cut,
    # which makes the run several times faster, and the delayed copies of
    # the inputs that its timing checks drove become plain wires.
    for cell, body in bodies.items():
        body, count = re.subn(r"\n\s*// Timing\n.*?endspecify\n", "\n", body, flags=re.S)
        if count != 1:
            raise CheckError(f"cell model {cell}: timing section not found")
        pins = re.match(r"module\s+\w+\s*\(([^)]*)\)", body).group(1).replace(" ", "").split(",")
        delayed = [pin for pin in pins if re.search(rf"\bdelayed_{pin}\b", body)]
        body = body.replace("endmodule", "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed) + "endmodule")
        bodies[cell] = body

    # Zero-delay flops on a gated clock would see their neighbour's new
    # output, so every storage cell gets a small clock-to-output delay.
    for cell, body in bodies.items():
        if re.match(r"(SDF|DFF|DLL|DHL)", cell):
            body, count = re.subn(r"\bbuf\s*\((Q|QN)\s*,", rf"buf #({CLOCK_TO_Q_NS}) (\1,", body)
            if count != 1:
                raise CheckError(f"cell model {cell}: output buffer not found")
            bodies[cell] = body

    # The kit's scan flop is a table primitive behind five gates. This model
    # of the same function runs several times faster, and the top needs it.
    if fast_flops:
        for cell in bodies:
            if re.match(r"SDF[HL]x", cell):
                edge = "posedge" if cell.startswith("SDFH") else "negedge"
                bodies[cell] = (f"module {cell}_ASAP7_75t_R (QN, D, SE, SI, CLK);\n"
                                "\toutput reg QN;\n"
                                "\tinput D, SE, SI, CLK;\n"
                                f"\talways @({edge} CLK) QN <= #({CLOCK_TO_Q_NS}) ~(SE ? SI : D);\n"
                                "endmodule")

    directions = {}
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for flavour in FLAVOURS:
        for cell, body in bodies.items():
            name = f"{cell}_ASAP7_75t_{flavour}"
            lines.append("`celldefine\n" + body.replace(f"{cell}_ASAP7_75t_R", name, 1) + "\n`endcelldefine")
            directions[name] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)", body, re.M))
        for cell in PHYSICAL_CELLS:
            name = f"{cell}_ASAP7_75t_{flavour}"
            lines.append(f"module {name};\nendmodule")
            directions[name] = set()
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return directions


def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            directions[match.group(1)] = set(re.findall(r"output\s+(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)))
    return directions


# CONNECTIVITY
class Graph:
    def __init__(self, module, outputs_of):
        self.module = module
        self.outputs_of = outputs_of
        self.sinks = {}
        self.driver = {}
        self.aliases = {}
        for instance in module.instances:
            outputs = outputs_of(instance.master)
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    bit = len(bits) - 1 - index
                    if pin in outputs:
                        self.driver[net] = (instance, pin, bit)
                    else:
                        self.sinks.setdefault(net, []).append((instance, pin, bit))
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.driver[left] = ("assign", right)

    def scan_out_bit(self, net):
        return net.startswith("scan_out[") and self.module.directions.get("scan_out") == "output"

    def pin_net(self, instance, pin, bit=0):
        bits = instance.pins.get(pin, [])
        if not bits:
            return None
        return bits[len(bits) - 1 - bit]


def is_flop(master):
    return re.match(r"SDF[HL]x", master) is not None


def is_latch(master):
    return re.match(r"D[HL]Lx", master) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(CK)?INV", master) is not None


def chain_sinks(graph, net, slice_master):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if graph.scan_out_bit(current):
            found.append(("port", current, None, parity))
        for alias in graph.aliases.get(current, []):
            pending.append((alias, parity))
        for instance, pin, bit in graph.sinks.get(current, []):
            master = instance.master
            if is_flop(master) and pin == "SI":
                found.append(("flop", instance, bit, parity))
            elif is_latch(master) and pin == "D":
                found.append(("latch", instance, bit, parity))
            elif master == slice_master and pin == "scan_in":
                found.append(("slice", instance, bit, parity))
            elif is_buffer(master) or is_inverter(master):
                output = graph.pin_net(instance, "Y")
                if output is not None:
                    pending.append((output, parity + is_inverter(master)))
    return found


def trace_chains(graph, chains, slice_master=None, slice_chains=None):
    results = []
    for k in range(chains):
        net = f"scan_in[{k}]"
        flops = 0
        inversions = 0
        latches = 0
        names = []
        error = None
        visited = set()
        while True:
            sinks = chain_sinks(graph, net, slice_master)
            if not sinks:
                error = f"broken after {flops} flops (net {net} reaches no scan input)"
                break
            if len(sinks) > 1:
                error = f"forks after {flops} flops at net {net}"
                break
            kind, item, bit, parity = sinks[0]
            inversions += parity
            if kind == "port":
                if item != f"scan_out[{k}]":
                    error = f"ends on {item}"
                break
            if item.name in visited and kind != "slice":
                error = f"loops at {item.name}"
                break
            visited.add(item.name)
            if kind == "flop":
                flops += 1
                inversions += 1
                names.append(item.name)
                net = graph.pin_net(item, "QN")
            elif kind == "latch":
                latches += 1
                net = graph.pin_net(item, "Q")
            else:
                inner = slice_chains[bit]
                if inner["error"]:
                    error = f"slice chain {bit}: {inner['error']}"
                    break
                flops += inner["flops"]
                inversions += inner["inversions"]
                names.append(f"{item.name}:{bit}")
                net = graph.pin_net(item, "scan_out", bit)
            if net is None:
                error = f"output of {item.name} unconnected"
                break
        results.append({"chain": k, "flops": flops, "inversions": inversions, "latches": latches,
                        "error": error, "members": names})
    return results


# SHIFT-MODE CONE
# Only what reaches scan_out through scan inputs, scan enables and clocks is
# simulated. Flop D pins and clock gate ENA pins are driven X, so a flop
# that does not select SI, or a clock gate that SE does not hold open,
# turns the rest of its chain X.
def dont_care(master, pin):
    return (is_flop(master) and pin == "D") or (master.startswith("ICG") and pin == "ENA")


def shift_cone(graph, chains, used_slice_inputs=None):
    kept = set()
    used_inputs = set()
    pending = [f"scan_out[{k}]" for k in chains]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        base = net.split("[")[0]
        if graph.module.directions.get(base) == "input":
            used_inputs.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "assign":
            pending.append(driver[1])
            continue
        instance = driver[0]
        kept.add(instance.name)
        outputs = graph.outputs_of(instance.master)
        for pin, bits in instance.pins.items():
            if pin in outputs:
                continue
            if dont_care(instance.master, pin):
                continue
            if used_slice_inputs is not None and instance.master == "tcu_slice":
                bits = [net for index, net in enumerate(bits)
                        if f"{pin}[{len(bits) - 1 - index}]" in used_slice_inputs or (len(bits) == 1 and pin in used_slice_inputs)]
            pending += bits
    return kept, used_inputs


def write_module(module, path, kept=None):
    def name(net):
        return net + " " if net.startswith("\\") else net

    def join(bits):
        if not bits:
            return ""
        if len(bits) == 1:
            return name(bits[0])
        return "{" + ", ".join(name(bit) for bit in bits) + "}"

    lines = [f"module {module.name} (" + ", ".join(module.ports) + ");"]
    for declaration in module.declarations:
        lines.append(" " + declaration)
    for instance in module.instances:
        if kept is not None and instance.name not in kept:
            continue
        pins = []
        for pin, bits in instance.pins.items():
            if kept is not None and dont_care(instance.master, pin):
                bits = ["1'bx"]
            pins.append(f".{pin}({join(bits)})")
        lines.append(f" {instance.master} {name(instance.name)} (" + ", ".join(pins) + ");")
    for left, right in module.assigns:
        lines.append(f" assign {name(left)} = {name(right)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# STIMULUS AND ANALYSIS
def streams(chains, cycles, group):
    result = []
    for k in range(chains):
        if k not in group:
            result.append([0] * cycles)
            continue
        generator = random.Random(1000 + k)
        marker = [generator.randint(0, 1) for _ in range(MARKER_BITS)]
        stream = [1 if t % 4 >= 2 else 0 for t in range(cycles)]
        stream[MARKER_START:MARKER_START + MARKER_BITS] = marker
        result.append(stream)
    return result


def measure(stimulus, response):
    cycles = len(stimulus)
    first_known = next((t for t, value in enumerate(response) if value in "01"), None)
    matches = []
    for length in range(1, cycles - MARKER_START - MARKER_BITS):
        for inverted in (0, 1):
            if all(response[t] == str(stimulus[t - length] ^ inverted) for t in range(length, cycles)):
                matches.append((length, inverted))
    return matches, first_known


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (see {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if process.returncode != 0:
        raise CheckError(f"{command[0]} exit {process.returncode} (see {log})")


def check(arguments):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    models = [os.path.join(root, "tests", "models", name) for name in ("fakeram_256x128.v", "fakeram7_256x32.v")]
    for path in [arguments.slice_netlist] + ([arguments.top_netlist] if arguments.level == "top" else []) + models:
        if not path or not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    cells = os.path.join(out, "asap7_cells.v")
    fast_flops = arguments.flops == "fast" or (arguments.flops == "auto" and arguments.level == "top")
    directions = write_cell_library(cells, fast_flops)
    directions.update(model_directions(models))

    slice_modules = read_netlist(arguments.slice_netlist)
    if "tcu_slice" not in slice_modules:
        raise CheckError(f"{arguments.slice_netlist} has no module tcu_slice")
    slice_module = slice_modules["tcu_slice"]
    directions["tcu_slice"] = {port for port, direction in slice_module.directions.items() if direction == "output"}

    def outputs_of(master):
        if master not in directions:
            raise CheckError(f"no simulation model for cell {master}")
        return directions[master]

    # STRUCTURE
    slice_graph = Graph(slice_module, outputs_of)
    slice_chains = trace_chains(slice_graph, SLICE_CHAINS)
    slice_flops = sum(is_flop(instance.master) for instance in slice_module.instances)
    if arguments.level == "slice":
        graph, chains, traced, total_flops = slice_graph, SLICE_CHAINS, slice_chains, slice_flops
    else:
        top_modules = read_netlist(arguments.top_netlist)
        if "tcu" not in top_modules:
            raise CheckError(f"{arguments.top_netlist} has no module tcu")
        graph = Graph(top_modules["tcu"], outputs_of)
        chains = TOP_CHAINS
        traced = trace_chains(graph, chains, "tcu_slice", slice_chains)
        slices = sum(instance.master == "tcu_slice" for instance in graph.module.instances)
        total_flops = sum(is_flop(instance.master) for instance in graph.module.instances) + slices * slice_flops
    stitched = sum(chain["flops"] for chain in traced if not chain["error"])

    # GROUPS
    # The chains are shared out over the jobs by flop count, and each job
    # simulates the shift-mode cone of its own chains only.
    groups = [[] for _ in range(min(arguments.jobs, chains))]
    for chain in sorted(traced, key=lambda chain: -chain["flops"]):
        min(groups, key=lambda group: sum(traced[k]["flops"] for k in group)).append(chain["chain"])
    groups = [sorted(group) for group in groups if group]
    if arguments.full:
        groups = [list(range(chains))]

    bench = "scan_shift_slice_tb" if arguments.level == "slice" else "scan_shift_top_tb"
    jobs = []
    for index, group in enumerate(groups):
        folder = os.path.join(out, f"job{index}")
        os.makedirs(folder, exist_ok=True)
        slice_sim = os.path.join(folder, "tcu_slice_sim.v")
        top_sim = os.path.join(folder, "tcu_sim.v")
        if arguments.full:
            write_module(slice_module, slice_sim)
            if arguments.level == "top":
                write_module(graph.module, top_sim)
        elif arguments.level == "slice":
            kept, _ = shift_cone(slice_graph, group)
            write_module(slice_module, slice_sim, kept)
        else:
            slice_bits = {k for k in group if k < SLICE_CHAINS}
            slice_bits |= {int(name.split(":")[1]) for k in group for name in traced[k]["members"] if ":" in name}
            kept, used = shift_cone(slice_graph, sorted(slice_bits))
            write_module(slice_module, slice_sim, kept)
            top_kept, _ = shift_cone(graph, group, used)
            write_module(graph.module, top_sim, top_kept)

        cycles = max([traced[k]["flops"] for k in group] + [total_flops // chains]) + MARGIN
        stimulus = streams(chains, cycles, group)
        stimulus_file = os.path.join(folder, "stimulus.txt")
        with open(stimulus_file, "w") as handle:
            for t in range(cycles):
                handle.write("".join(str(stimulus[k][t]) for k in reversed(range(chains))) + "\n")
        sources = [os.path.join(root, "tests", "sim", bench + ".sv"), cells] + models + [slice_sim]
        if arguments.level == "top":
            sources.append(top_sim)
        jobs.append({"group": group, "folder": folder, "cycles": cycles, "stimulus": stimulus,
                     "stimulus_file": stimulus_file, "sources": sources})

    # SIMULATION
    def simulate(job):
        folder = job["folder"]
        response_file = os.path.join(folder, "response.txt")
        if os.path.exists(response_file):
            os.remove(response_file)
        start = time.time()
        binary = os.path.join(folder, "sim.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", bench, f"-P{bench}.CYCLES={job['cycles']}"] + job["sources"],
            os.path.join(folder, "compile.log"), arguments.timeout)
        compiled = time.time()
        run(["vvp", "-n", binary, f"+stimulus={job['stimulus_file']}", f"+response={response_file}"],
            os.path.join(folder, "sim.log"), arguments.timeout)
        job["compile"] = compiled - start
        job["simulation"] = time.time() - compiled
        with open(response_file) as handle:
            lines = [line.strip().lower() for line in handle if line.strip()]
        if len(lines) != job["cycles"] or any(len(line) != chains for line in lines):
            raise CheckError(f"{response_file} has {len(lines)} lines for {job['cycles']} cycles")
        job["lines"] = lines

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        for result in [pool.submit(simulate, job) for job in jobs]:
            result.result()

    # RESULTS
    failures = 0
    rows = []
    job_of = {k: job for job in jobs for k in job["group"]}
    for k in range(chains):
        job = job_of[k]
        response = [line[chains - 1 - k] for line in job["lines"]]
        matches, first_known = measure(job["stimulus"][k], response)
        chain = traced[k]
        problems = []
        if chain["error"]:
            problems.append("netlist: " + chain["error"])
        if len(matches) != 1:
            if matches:
                problems.append(f"ambiguous length {matches}")
            elif first_known is None:
                problems.append("scan_out never known")
            else:
                problems.append(f"no consistent length (scan_out known from cycle {first_known})")
            length, inverted = None, None
        else:
            length, inverted = matches[0]
            if not chain["error"] and length != chain["flops"]:
                problems.append(f"length {length} but {chain['flops']} flops on the chain")
            if not chain["error"] and inverted != chain["inversions"] % 2:
                problems.append(f"inversion {inverted} but {chain['inversions']} inverting stages")
            if first_known != length:
                problems.append(f"scan_out known from cycle {first_known}")
        failures += bool(problems)
        rows.append((k, chain["flops"], chain["latches"], length, inverted, "FAIL " + "; ".join(problems) if problems else "PASS"))

    if stitched != total_flops and not any(chain["error"] for chain in traced):
        failures += 1
        rows.append(("all", stitched, "", total_flops, "", f"FAIL {total_flops - stitched} scan flops on no chain"))

    report = [f"scan shift {arguments.level}: {os.path.relpath(arguments.slice_netlist, root)}"
              + (f" + {os.path.relpath(arguments.top_netlist, root)}" if arguments.level == "top" else ""),
              f"{'chain':>5} {'flops':>6} {'latches':>7} {'shifts':>6} {'inverted':>8}  result"]
    for k, flops, latches, length, inverted, result in rows:
        report.append(f"{k:>5} {flops:>6} {latches:>7} {str(length):>6} {str(inverted):>8}  {result}")
    for index, job in enumerate(jobs):
        report.append(f"job {index}: chains {','.join(map(str, job['group']))}, {job['cycles']} cycles at 10 ns, "
                      f"compile {job['compile']:.0f} s, simulation {job['simulation']:.0f} s")
    report.append(f"{stitched} of {total_flops} scan flops on chains"
                  + (", full netlist" if arguments.full else ", shift-mode cone")
                  + (", behavioural scan flops" if fast_flops else ", kit scan flops"))
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift-mode cone")
    parser.add_argument("--flops", choices=("auto", "kit", "fast"), default="auto",
                        help="scan flop model: the kit's, or a behavioural one (auto: fast on the top only)")
    parser.add_argument("--jobs", type=int, default=3, help="simulations run at once")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except CheckError as error:
        print(f"SCAN SHIFT {arguments.level.upper()} FAIL: {error}")
        return 1
    print(f"SCAN SHIFT {arguments.level.upper()} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
