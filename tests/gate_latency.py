#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = sorted((ROOT / "tb/models").glob("*.v"))
BENCH = ROOT / "tb/iex_latency_tb.sv"
VECTORS = ROOT / "tests/cases/quiet"
LATENCY = 1408
PHASES = 8
PROBE_INSTANCE = "u_core_clk_mux/u_mux"
PROBE_TOLERANCE_NS = 0.0015

# Icarus finds an SDF instance by a linear search of its parent scope, which takes about 25 ms in a flat netlist
# of 95,000 instances, so the netlist is cut into parts of this many cells.
PART_SIZE = 256

# The SDF keeps both ends of each delay, and Icarus takes the middle one. The slow corner runs on the late
# delays and the fast corner on the early ones.
CORNER_PICK = {"slow": 3, "fast": 1}
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
HEADER_PAIR = re.compile(r"\((VOLTAGE|TEMPERATURE) ([-0-9.]*)::([-0-9.]*)\)")

# Icarus splits an SDF path at every dot, escaped or not, so the dots that generate blocks leave in escaped
# instance names are renamed in the netlist and the SDF alike.
DOT_NAME = "__"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="gate-level latency at eight core_clk phase offsets")
    parser.add_argument("netlist", type=Path, help="netlist with kit cells and SRAM macros")
    parser.add_argument("--sdf-slow", type=Path, help="SDF of the slow corner")
    parser.add_argument("--sdf-fast", type=Path, help="SDF of the fast corner")
    parser.add_argument("--zero-delay", action="store_true", help="run the phases without SDF, for logic only")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--phases", default=",".join(str(k) for k in range(PHASES)))
    parser.add_argument("--corners", default="slow,fast", help="corners of the SDF runs")
    parser.add_argument("--slots", type=int, default=144, help="words measured after the pipeline fill")
    parser.add_argument("--vectors", type=Path, default=VECTORS, help="case prefix, NAME.in.hex and NAME.out.hex")
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds per simulation")
    arguments = parser.parse_args()
    if not arguments.zero_delay and (arguments.sdf_slow is None or arguments.sdf_fast is None):
        parser.error("--sdf-slow and --sdf-fast are required unless --zero-delay is given")
    return arguments


def require_file(path, what):
    if path is None or not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} missing: {path}")


# netlist

def model_outputs(paths):
    outputs = {}
    timed = set()
    module = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*module\s+(\S+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            if module and line.startswith("specify"):
                timed.add(module)
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)", line)
            if match and module:
                outputs[module].add(match.group(1))
    return outputs, timed


class Netlist:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.parse()
        del self.tokens

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise Failure(f"netlist: '{expected}' expected, '{token}' found at token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position]

    def bits(self, name, high, low):
        if re.match(r"\d+'", name):
            return [("const", name)]
        if high is None:
            if name not in self.ranges:
                return [(name, None)]
            high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression()
                if self.take() == "}":
                    return result
        if self.peek() == ")":
            return []
        name = self.take()
        high = low = None
        if self.peek() == "[":
            self.take("[")
            high = low = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
        return self.bits(name, high, low)

    def parse(self):
        self.take("module")
        self.top = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                if self.position < len(self.tokens):
                    raise Failure("netlist has more than one module, and SDF runs need a flat netlist")
                return
            if token in ("input", "output", "inout", "wire"):
                declared = None
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    declared = (high, int(self.take()))
                    self.take("]")
                while True:
                    name = self.take()
                    if declared:
                        self.ranges[name] = declared
                    if token != "wire":
                        self.directions[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                self.assigns.append((left, right))
                continue
            name = self.take()
            self.take("(")
            pins = []
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins.append((pin, self.expression()))
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.instances.append((token, name, pins))

    def port_bits(self):
        result = []
        for name in self.directions:
            result += self.bits(name, None, None)
        return result


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if name.startswith("\\"):
        return name.replace(".", DOT_NAME) + " "
    return name


def port_text(net):
    name, index = net
    if index is None:
        return verilog_name(name)
    return f"{verilog_name(name)}[{index}]"


# The cells keep their names and connections. Cells without pins (taps, fill, decap) are left out. A wire delay
# of the SDF becomes a delayed copy of the net at the pin that it reaches.
def write_parts(netlist, outputs, pin_delays, port_delays):
    instances = [instance for instance in netlist.instances if instance[2]]
    parts = [instances[start:start + PART_SIZE] for start in range(0, len(instances), PART_SIZE)]
    port_bits = netlist.port_bits()
    top_nets = set(port_bits)
    for left, right in netlist.assigns:
        top_nets.update(net for net in left + right if net[0] != "const")
    symbols = {}
    users = {}
    drivers = {}
    placement = {}

    def symbol(net):
        if net[0] == "const":
            return net[1]
        if net not in symbols:
            symbols[net] = f"n{len(symbols)}"
        return symbols[net]

    for number, part in enumerate(parts):
        for cell, name, pins in part:
            if cell not in outputs:
                raise Failure(f"no simulation model for cell {cell}")
            placement[plain_name(name)] = number
            for pin, nets in pins:
                for net in nets:
                    if net[0] == "const":
                        continue
                    users.setdefault(net, set()).add(number)
                    if pin in outputs[cell]:
                        drivers[net] = number

    applied = set()
    lines = ["`timescale 1ns / 1ps", ""]
    part_ports = []
    delay_count = 0
    for number, part in enumerate(parts):
        ports = {}
        local = {}
        body = []
        for cell, name, pins in part:
            connections = []
            for pin, nets in pins:
                texts = []
                for position, net in enumerate(nets):
                    if net[0] == "const":
                        texts.append(net[1])
                        continue
                    if net in top_nets or users[net] != {number}:
                        ports[net] = None
                    else:
                        local[net] = None
                    index = None if len(nets) == 1 else len(nets) - 1 - position
                    key = (plain_name(name), pin, index)
                    if key in pin_delays:
                        rise, fall = pin_delays[key]
                        delayed = f"d{delay_count}"
                        delay_count += 1
                        body.append(f"  wire {delayed};")
                        body.append(f"  assign #({rise}, {fall}) {delayed} = {symbol(net)};")
                        applied.add(key)
                        texts.append(delayed)
                    else:
                        texts.append(symbol(net))
                if len(texts) == 1:
                    connections.append(f".{pin}({texts[0]})")
                else:
                    connections.append(f".{pin}({{{', '.join(texts)}}})")
            body.append(f"  {cell} {verilog_name(name)} ({', '.join(connections)});")
        part_ports.append(list(ports))
        lines.append(f"module {netlist.top}_part_{number} ({', '.join(symbol(net) for net in ports)});")
        for net in ports:
            lines.append(f"  {'output' if drivers.get(net) == number else 'input'} {symbol(net)};")
        for net in local:
            lines.append(f"  wire {symbol(net)};")
        lines += body
        lines += ["endmodule", ""]

    missing = set(pin_delays) - applied
    if missing:
        raise Failure(f"{len(missing)} wire delays reach pins that the netlist lacks, first {sorted(missing)[0]}")

    lines.append(f"module {netlist.top} ({', '.join(verilog_name(name) for name in netlist.directions)});")
    for name, direction in netlist.directions.items():
        declared = f" [{netlist.ranges[name][0]}:{netlist.ranges[name][1]}]" if name in netlist.ranges else ""
        lines.append(f"  {direction}{declared} {verilog_name(name)};")
    port_set = set(port_bits)
    inner = list(dict.fromkeys(net for ports in part_ports for net in ports if net not in port_set))
    inner += [net for net in top_nets if net not in port_set and net not in set(inner)]
    for net in inner:
        lines.append(f"  wire {symbol(net)};")

    def top_text(net, driver=False):
        if net[0] == "const":
            return net[1]
        if net in port_set:
            if driver and net in port_delays:
                return f"{symbol(net)}_pin"
            return port_text(net)
        return symbol(net)

    for net, (rise, fall) in port_delays.items():
        if net not in port_set:
            raise Failure(f"wire delay to port {port_text(net)}, which the netlist lacks")
        lines.append(f"  wire {symbol(net)}_pin;")
        lines.append(f"  assign #({rise}, {fall}) {port_text(net)} = {symbol(net)}_pin;")
    for left, right in netlist.assigns:
        lines.append(f"  assign {{{', '.join(top_text(net) for net in left)}}} = "
                     f"{{{', '.join(top_text(net) for net in right)}}};")
    for number, ports in enumerate(part_ports):
        connections = ", ".join(f".{symbol(net)}({top_text(net, drivers.get(net) == number)})" for net in ports)
        lines.append(f"  {netlist.top}_part_{number} part_{number} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", placement, delay_count + len(port_delays)


# SDF

def split_pin(path):
    cuts = [match.start() for match in re.finditer(r"(?<!\\)/", path)]
    if not cuts:
        return None, path
    return path[:cuts[-1]], path[cuts[-1] + 1:]


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def pin_key(pin):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", unescape(pin))
    if match:
        return match.group(1), int(match.group(2))
    return unescape(pin), None


# Wire delays leave the SDF for the netlist, because Icarus does not annotate them across the parts. Cells
# whose models have no specify block (the SRAMs, and the top level once its wires are gone) leave it too.
def read_sdf(path, corner, timed_cells):
    pick = CORNER_PICK[corner]
    value = 2 if pick == 1 else 3
    pin_delays = {}
    port_delays = {}
    kept = []
    block = []
    celltype = None
    dropped = {}
    depth = 0
    for line in open(path):
        line = TRIPLE.sub(lambda match: f"({match.group(1)}:{match.group(pick)}:{match.group(3)})", line)
        line = HEADER_PAIR.sub(lambda match: f"({match.group(1)} {match.group(2)}:{match.group(value)}:{match.group(3)})", line)
        stripped = line.strip()
        if stripped.startswith("(INTERCONNECT "):
            fields = stripped.split()
            delays = [float(triple.split(":")[1]) for triple in re.findall(r"\(([-0-9.:]+)\)", stripped)]
            rise, fall = (delays[0], delays[0]) if len(delays) == 1 else (delays[0], delays[1])
            if rise == 0.0 and fall == 0.0:
                continue
            instance, pin = split_pin(fields[2])
            if instance is None:
                port_delays[pin_key(pin)] = (rise, fall)
            else:
                name, index = pin_key(pin)
                pin_delays[(unescape(instance), name, index)] = (rise, fall)
            continue
        opened = depth
        depth += len(re.findall(r"(?<!\\)\(", line)) - len(re.findall(r"(?<!\\)\)", line))
        if opened == 1 and stripped.startswith("(CELL"):
            block = [line]
            celltype = None
        elif opened >= 2:
            block.append(line)
            match = re.match(r'\(CELLTYPE "([^"]+)"\)', stripped)
            if match:
                celltype = match.group(1)
        else:
            kept.append(line)
            continue
        if depth == 1:
            if celltype in timed_cells:
                kept += block
            else:
                dropped[celltype] = dropped.get(celltype, 0) + 1
    return "".join(kept), pin_delays, port_delays, dropped


def place_sdf(text, placement):
    def place(match):
        instance = match.group(2)
        number = placement.get(unescape(instance))
        if number is None:
            raise Failure(f"SDF names an instance that the netlist lacks: {instance}")
        return f"{match.group(1)}part_{number}/{instance.replace(chr(92) + '.', DOT_NAME)})"

    return re.sub(r"(\(INSTANCE )((?:\\.|[^\s()\\])+)\)", place, text)


def probe_delays(text, pin_delays, netlist):
    probe = re.escape(PROBE_INSTANCE.replace("/", "\\/"))
    cell = re.search(r"\(INSTANCE part_\d+/" + probe + r"\)\s*\(DELAY\s*\(ABSOLUTE\s*(.*?)\)\s*\)\s*\)", text, re.S)
    if not cell:
        raise Failure(f"SDF has no delays for {PROBE_INSTANCE}")
    path_delay = re.search(r"\(IOPATH A0 X \(([-0-9.:]*)\)", cell.group(1))
    if not path_delay:
        raise Failure(f"SDF has no A0 to X delay for {PROBE_INSTANCE}")
    # The wire is checked only where the core_clk pin drives A0 directly.
    wire = pin_delays.get((PROBE_INSTANCE, "A0", None))
    direct = any(net == ("core_clk", None) for _, name, pins in netlist.instances if plain_name(name) == PROBE_INSTANCE
                 for pin, nets in pins if pin == "A0" for net in nets)
    return wire[0] if wire and direct else None, float(path_delay.group(1).split(":")[1])


# simulation

def compile_bench(netlist, cells, folder, name, probe_part):
    target = folder / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-s", "iex_latency_tb", "-o", str(target)]
    if probe_part is not None:
        instance = f"dut.part_{probe_part}.\\{PROBE_INSTANCE}"
        command += [f"-DPROBE_INPUT={instance} .A0", f"-DPROBE_OUTPUT={instance} .X"]
    command += [str(BENCH), str(netlist)] + [str(model) for model in SRAM_MODELS]
    command += [str(KIT_MODELS / "primitives.v"), str(cells)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = folder / f"{name}_compile.log"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        raise Failure(f"compile failed, see {log}")
    return sum("Timing checks are not supported" in line for line in result.stderr.splitlines())


def simulate(job):
    corner, phase, folder, arguments = job
    log = folder / f"{corner}_phase{phase}.log"
    command = ["vvp", "-n", str(folder / f"{corner}.vvp"), f"+vectors={arguments.vectors}", f"+phase={phase}",
               f"+slots={arguments.slots}"]
    if corner != "zero":
        command.append(f"+sdf={folder / f'{corner}.sdf'}")
    started = time.time()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder)
        try:
            code = process.wait(timeout=arguments.time_limit)
            timed_out = False
        except subprocess.TimeoutExpired:
            # vvp ignores SIGTERM while it runs
            process.kill()
            process.wait()
            code = None
            timed_out = True
    return corner, phase, log, code, timed_out, time.time() - started


def judge(corner, phase, log, code, timed_out, seconds, probe):
    text = log.read_text(errors="replace")
    row = {"corner": corner, "phase": phase, "seconds": seconds, "problems": []}
    problems = row["problems"]

    def figure(pattern):
        match = re.search(pattern, text)
        return match.groups() if match else None

    words = figure(r"GATE words (\d+) valid (\d+) unique (\d+) unmatched (\d+) unknown (\d+)")
    latency = figure(r"GATE latency min (-?\d+) max (-?\d+)")
    tx_delay = figure(r"GATE tx_clk after rx_clk min (\S+) max (\S+) ns")
    measured = figure(r"GATE probe wire (\S+) (\S+) cell (\S+) (\S+) ns")
    row["words"] = "/".join(words[:3]) if words else "-"
    row["unknown"] = words[4] if words else "-"
    row["latency"] = f"{latency[0]}..{latency[1]}" if latency else "-"
    row["tx_delay"] = f"{float(tx_delay[0]):.3f}..{float(tx_delay[1]):.3f}" if tx_delay else "-"
    row["probe"] = f"{float(measured[0]):.4f}/{float(measured[2]):.4f}" if measured else "-"
    errors = [line for line in text.splitlines() if line.startswith("SDF ERROR") or "VPI error" in line]
    warnings = [line for line in text.splitlines() if line.startswith("SDF WARNING")]
    expected = [line for line in warnings if "TIMINGCHECK not supported" in line]
    row["sdf"] = f"{len(errors)}/{len(warnings) - len(expected)}"

    if timed_out:
        problems.append(f"time-out after {seconds:.0f} s")
    elif code != 0:
        problems.append(f"simulator exit code {code}")
    if "GATE PASS" not in text:
        problems.append("no GATE PASS")
    if words and int(words[4]) != 0:
        problems.append(f"{words[4]} words with unknown lanes")
    if latency and (int(latency[0]) != LATENCY or int(latency[1]) != LATENCY):
        problems.append(f"latency {latency[0]} to {latency[1]} rx periods")
    if errors:
        problems.append(f"{len(errors)} SDF errors, first: {errors[0]}")
    if len(warnings) > len(expected):
        problems.append(f"{len(warnings) - len(expected)} SDF warnings, first: {(set(warnings) - set(expected)).pop()}")
    if probe is not None:
        if not measured:
            problems.append(f"no edge measured at {PROBE_INSTANCE}")
        else:
            for low, high, sdf, what in ((measured[0], measured[1], probe[0], "core_clk wire"),
                                         (measured[2], measured[3], probe[1], "A0 to X")):
                if sdf is None:
                    continue
                if abs(float(low) - sdf) > PROBE_TOLERANCE_NS or abs(float(high) - sdf) > PROBE_TOLERANCE_NS:
                    problems.append(f"{PROBE_INSTANCE} {what} {low} to {high} ns, SDF gives {sdf} ns")
    for line in text.splitlines():
        if line.startswith("GATE FAIL"):
            problems.append(line)
            break
    return row


def prepare(arguments, folder, corners):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    require_file(arguments.netlist, "netlist")
    require_file(BENCH, "bench")
    require_file(Path(f"{arguments.vectors}.in.hex"), "input vectors")
    require_file(Path(f"{arguments.vectors}.out.hex"), "output vectors")
    require_file(KIT_MODELS / "sky130_fd_sc_hd.v", "kit cell models")
    if not SRAM_MODELS:
        raise Failure("no SRAM models in tb/models")
    sources = {"slow": arguments.sdf_slow, "fast": arguments.sdf_fast}
    for corner in corners:
        if corner != "zero":
            require_file(sources[corner], f"{corner} SDF")

    # The kit's timing model of lpflow_bleeder_1 names a pin that the module lacks, and Icarus stops on it.
    cells = folder / "sky130_fd_sc_hd.v"
    with open(KIT_MODELS / "sky130_fd_sc_hd.v") as reading, open(cells, "w") as writing:
        for line in reading:
            if "(SHORT => VPWR)" not in line:
                writing.write(line)
    outputs, timed_cells = model_outputs([cells] + SRAM_MODELS)

    # Without SDF the netlist is simulated as it is, hierarchical or flat.
    started = time.time()
    if corners == ["zero"]:
        compile_bench(arguments.netlist.resolve(), cells, folder, "zero", None)
        print(f"zero delay: compiled in {time.time() - started:.0f} s")
        return {}

    netlist = Netlist(arguments.netlist.read_text())
    names = {name for _, name, _ in netlist.instances}
    if len({plain_name(name).replace(".", DOT_NAME) for name in names}) != len(names):
        raise Failure("renaming the dots of escaped names merges instances")
    print(f"netlist: {len(netlist.instances)} instances, {sum(1 for item in netlist.instances if item[2])} "
          f"with pins, read in {time.time() - started:.0f} s")

    probes = {}
    for corner in corners:
        started = time.time()
        sdf_text, pin_delays, port_delays, dropped = read_sdf(sources[corner], corner, timed_cells)
        text, placement, count = write_parts(netlist, outputs, pin_delays, port_delays)
        (folder / f"{corner}_netlist.v").write_text(text)
        sdf_text = place_sdf(sdf_text, placement)
        (folder / f"{corner}.sdf").write_text(sdf_text)
        probes[corner] = probe_delays(sdf_text, pin_delays, netlist)
        unsupported = compile_bench(folder / f"{corner}_netlist.v", cells, folder, corner, placement[PROBE_INSTANCE])
        print(f"{corner}: {sdf_text.count('(INSTANCE ')} cells with SDF delays, {count} wire delays in the netlist, "
              f"{PROBE_INSTANCE} core_clk wire {probes[corner][0] if probes[corner][0] is not None else 'not direct'} and "
              f"A0 to X rise {probes[corner][1]} ns, "
              f"compiled in {time.time() - started:.0f} s")
        print(f"{corner}: SDF cell delays left out for models without specify: "
              f"{', '.join(f'{count} {cell}' for cell, count in sorted(dropped.items()))}")
        print(f"{corner}: timing checks not run, since Icarus leaves out the {unsupported} checks of the kit's models "
              f"and the {sdf_text.count('(TIMINGCHECK')} TIMINGCHECK entries of the SDF")
    return probes


def main():
    arguments = parse_arguments()
    arguments.out.mkdir(parents=True, exist_ok=True)
    arguments.vectors = arguments.vectors.resolve()
    folder = arguments.out.resolve()
    phases = [int(phase) for phase in arguments.phases.split(",")]
    corners = ["zero"] if arguments.zero_delay else arguments.corners.split(",")
    if not set(corners) <= set(CORNER_PICK):
        print(f"GATE LATENCY FAIL: unknown corner in {arguments.corners}")
        return 1

    try:
        probes = prepare(arguments, folder, corners)
    except Failure as failure:
        print(f"GATE LATENCY FAIL: {failure}")
        return 1

    jobs = [(corner, phase, folder, arguments) for corner in corners for phase in phases]
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for result in pool.map(simulate, jobs):
            row = judge(*result, probes.get(result[0]))
            rows.append(row)
            print(f"{row['corner']} phase {row['phase']}: {'pass' if not row['problems'] else 'FAIL'} "
                  f"in {row['seconds']:.0f} s", flush=True)

    print()
    print(f"{'corner':6} {'phase':>5} {'latency':>10} {'words/valid/unique':>18} {'X':>3} {'tx_clk ns':>13} "
          f"{'probe ns':>13} {'sdf e/w':>8} {'seconds':>7}  result")
    for row in rows:
        print(f"{row['corner']:6} {row['phase']:>5} {row['latency']:>10} {row['words']:>18} {row['unknown']:>3} "
              f"{row['tx_delay']:>13} {row['probe']:>13} {row['sdf']:>8} {row['seconds']:>7.0f}  "
              f"{'pass' if not row['problems'] else 'FAIL'}")
    failed = [row for row in rows if row["problems"]]
    for row in failed:
        for problem in row["problems"]:
            print(f"{row['corner']} phase {row['phase']}: {problem}")
    print()
    if failed or not rows:
        print(f"GATE LATENCY FAIL: {len(failed)} of {len(rows)} simulations")
        return 1
    print(f"GATE LATENCY PASS: {len(rows)} simulations, every word left {LATENCY} rx_clk periods after its sample")
    return 0


if __name__ == "__main__":
    sys.exit(main())
