#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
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
SYNC_FLOP = re.compile(r"u_fifo/u_wr_gray_sync/meta\[(\d)\]")
# The read count's lowest bit toggles at every pop. Synthesis may merge the Gray pointer's top bit with the count's.
READ_FLOP = re.compile(r"u_fifo/rd_bin\[(0)\]")
POINTER_BITS = 4

# Each phase k is moved within the k-th eighth of the core period, so that one measured write of the FIFO's write
# pointer reaches the synchronizer's first stage in the middle of its setup and hold window. The offsets come
# from a short run at offset 0, because the clocks drift against each other and only the delays of the netlist
# tell where the pointer changes fall.
CALIBRATION_WRITES = 32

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
    parser.add_argument("--plain-phases", action="store_true",
                        help="run phase k at k/8 of the core period, without moving it to a pointer crossing")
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

    # The netlist leaves out the antenna diodes, which are loads alone.
    missing = set(pin_delays) - applied
    diodes = {key for key in missing if key[1] == "DIODE"}
    if diodes:
        print(f"netlist: {len(diodes)} wire delays to antenna diode pins left out, since the netlist has no diodes")
    missing -= diodes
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

def compile_bench(netlist, cells, folder, name, probe_part, crossing):
    target = folder / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-s", "iex_latency_tb", "-o", str(target)]
    if probe_part is not None:
        instance = f"dut.part_{probe_part}.\\{PROBE_INSTANCE}"
        command += [f"-DPROBE_INPUT={instance} .A0", f"-DPROBE_OUTPUT={instance} .X"]
    command += [f"-D{macro}={value}" for macro, value in crossing.items()]
    command += [str(BENCH), str(netlist)] + [str(model) for model in SRAM_MODELS]
    command += [str(KIT_MODELS / "primitives.v"), str(cells)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = folder / f"{name}_compile.log"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        raise Failure(f"compile failed, see {log}")
    return sum("Timing checks are not supported" in line for line in result.stderr.splitlines())


def simulate(job):
    corner, name, plusargs, folder, arguments = job
    log = folder / f"{corner}_{name}.log"
    command = ["vvp", "-n", str(folder / f"{corner}.vvp"), f"+vectors={arguments.vectors}", f"+slots={arguments.slots}"]
    command += plusargs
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
    return log, code, timed_out, time.time() - started


# pointer crossing

def crossing_flops(instances):
    found = {"sync": {}, "read": {}}
    for cell, name in instances:
        if not re.match(r"sky130_fd_sc_hd__s?df", cell):
            continue
        for kind, pattern in (("sync", SYNC_FLOP), ("read", READ_FLOP)):
            match = pattern.match(name)
            if match:
                found[kind].setdefault(int(match.group(1)), []).append(name)
    flops = {}
    for kind, what, width in (("sync", "write pointer synchronizer", POINTER_BITS), ("read", "read count", 1)):
        bits = found[kind]
        if sorted(bits) != list(range(width)) or any(len(names) != 1 for names in bits.values()):
            raise Failure(f"netlist: the {width} flops of the {what} are not found one each ({bits})")
        flops[kind] = [bits[bit][0] for bit in range(width)]
    return flops


def crossing_macros(flops, path):
    def pins(names, pin):
        return "{" + ", ".join(f"{path(name)} .{pin}" for name in reversed(names)) + "}"

    return {"CROSSING_D": pins(flops["sync"], "D"), "CROSSING_Q": pins(flops["sync"], "Q"),
            "CROSSING_CLK": pins(flops["sync"], "CLK"), "READ_COUNT": f"{path(flops['read'][0])} .Q",
            "READ_CLK": f"{path(flops['read'][0])} .CLK"}


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# setup and hold of D against CLK at each synchronizer flop, by the direction of D
def sync_windows(text, flops):
    windows = {}
    for bit, name in enumerate(flops["sync"]):
        cell = re.search(r"\(INSTANCE part_\d+/" + re.escape(sdf_name(name)) + r"\)(.*?)\n \)", text, re.S)
        if not cell:
            raise Failure(f"SDF has no entry for {name}")
        for direction in ("rise", "fall"):
            edge = "posedge" if direction == "rise" else "negedge"
            values = {}
            for check in ("SETUP", "HOLD"):
                match = re.search(rf"\({check} \({edge} D\) \(posedge CLK\) \(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)\)",
                                  cell.group(1))
                if not match:
                    raise Failure(f"SDF has no {check} of {edge} D at {name}")
                values[check] = float(match.group(2))
            if values["HOLD"] > 0.0:
                raise Failure(f"{name}: hold {values['HOLD']} ns lies after the edge, which the margins do not cover")
            if values["SETUP"] + values["HOLD"] <= 0.0:
                raise Failure(f"{name}: setup and hold leave no window for {direction} D")
            windows[f"{bit} {direction}"] = {"setup": values["SETUP"], "hold": values["HOLD"]}
    return windows


CROSSING = re.compile(r"GATE crossing write (\d+) rx edge (\d+) at (\S+) bit (\d) (rise|fall) change (\S+) after (\S+) "
                      r"capture (?:none|edge (\d+) at (\S+) insertion (\S+) margin (\S+) pop (\d) load (\d))$")
CLOCKS = re.compile(r"GATE clocks rx_clk rises at (\S+) ns every (\S+) ns, core_clk at (\S+) ns every (\S+) ns")


def read_crossings(text):
    crossings = []
    for line in text.splitlines():
        if not line.startswith("GATE crossing write"):
            continue
        match = CROSSING.match(line)
        if not match:
            raise Failure(f"crossing line not understood: {line}")
        fields = match.groups()
        crossing = {"write": int(fields[0]), "rx_edge": int(fields[1]), "rx_time": float(fields[2]),
                    "bit": int(fields[3]), "direction": fields[4], "change": float(fields[5]),
                    "after": float(fields[6]), "edge": None}
        if fields[7] is not None:
            crossing.update(edge=int(fields[7]), edge_time=float(fields[8]), insertion=float(fields[9]),
                            margin=float(fields[10]), pop=fields[11] == "1", load=fields[12] == "1")
        crossings.append(crossing)
    return crossings


# bit and direction of the pointer change at write n, from the Gray code of the FIFO's 4-bit count
def gray_change(write):
    before = write % 16
    after = (write + 1) % 16
    change = (before ^ (before >> 1)) ^ (after ^ (after >> 1))
    bit = change.bit_length() - 1
    return bit, "rise" if (after ^ (after >> 1)) & change else "fall"


def calibrate(text, windows, slots, phases):
    clocks = CLOCKS.search(text)
    if not clocks or "GATE CALIBRATION DONE" not in text:
        raise Failure("calibration run did not finish")
    rx_first, rx_period, core_first, core_period = (float(value) for value in clocks.groups())
    crossings = read_crossings(text)
    if len(crossings) < CALIBRATION_WRITES:
        raise Failure(f"calibration run saw {len(crossings)} pointer changes, not {CALIBRATION_WRITES}")
    delays = {}
    insertions = {}
    leads = set()
    for crossing in crossings:
        expected = gray_change(crossing["write"])
        if (crossing["bit"], crossing["direction"]) != expected:
            raise Failure(f"calibration: write {crossing['write']} changed bit {crossing['bit']} "
                          f"({crossing['direction']}), the FIFO count gives bit {expected[0]} ({expected[1]})")
        leads.add(crossing["rx_edge"] - crossing["write"])
        if abs(crossing["rx_time"] - (rx_first + (crossing["rx_edge"] - 1) * rx_period)) > 0.0005:
            raise Failure(f"calibration: rx edge {crossing['rx_edge']} at {crossing['rx_time']} ns")
        delays.setdefault(f"{crossing['bit']} {crossing['direction']}", []).append(crossing["change"] - crossing["rx_time"])
        if crossing["edge"] is not None:
            insertions.setdefault(crossing["bit"], []).append(crossing["insertion"])
    if len(leads) != 1:
        raise Failure(f"calibration: writes are not one per rx_clk period (rx edge minus write {sorted(leads)})")
    for what, values in list(delays.items()) + list(insertions.items()):
        if max(values) - min(values) > 0.0005:
            raise Failure(f"calibration: delay of {what} varies from {min(values)} to {max(values)} ns")
    if len(delays) != 2 * POINTER_BITS or len(insertions) != POINTER_BITS:
        raise Failure("calibration: not every bit and direction of the pointer was seen")
    lead = leads.pop()
    delays = {key: values[0] for key, values in delays.items()}
    insertions = {bit: values[0] for bit, values in insertions.items()}

    def timing(write):
        bit, direction = gray_change(write)
        change = rx_first + (write + lead - 1) * rx_period + delays[f"{bit} {direction}"]
        return bit, direction, change, windows[f"{bit} {direction}"]

    # The offset that puts write n's change in the middle of its window, for every measured write. Phase k takes
    # the earliest of them within its eighth.
    plan = {}
    eighth = core_period / 8.0
    for phase in phases:
        best = None
        for write in range(slots):
            bit, direction, change, window = timing(write)
            centre = (window["setup"] - window["hold"]) / 2.0
            offset = (centre + change - rx_first - insertions[bit]) % core_period
            offset = round(offset * 1000.0) / 1000.0
            if not phase * eighth <= offset < (phase + 1) * eighth:
                continue
            margin = (rx_first + offset + insertions[bit] - change) % core_period
            if not -window["hold"] < margin < window["setup"]:
                continue
            if best is None or offset < best["offset"]:
                best = {"offset": offset, "write": write, "bit": bit, "direction": direction, "margin": margin}
        if best is None:
            raise Failure(f"no measured write can be moved into its window within eighth {phase} of the core "
                          f"period; run more slots or --plain-phases")
        plan[phase] = best
    return {"lead": lead, "delays": delays, "insertions": {str(bit): value for bit, value in insertions.items()},
            "plan": plan}


def crossing_summary(text, windows, slots, target):
    crossings = read_crossings(text)
    summary = {"writes": len(crossings), "problems": [], "hits": [], "measured": 0, "window": 0, "window_read": 0}
    if not crossings:
        summary["problems"].append("no pointer change seen at the synchronizer")
        return summary
    leads = {crossing["rx_edge"] - crossing["write"] for crossing in crossings}
    if len(leads) != 1:
        summary["problems"].append(f"writes are not one per rx_clk period (rx edge minus write {sorted(leads)})")
    edges = re.search(r"GATE crossing edges (\d+) (\d+) (\d+) (\d+) read (\d+)", text)
    if not edges:
        summary["problems"].append("no edge count of the crossing flops")
    elif max(int(count) for count in edges.groups()) - min(int(count) for count in edges.groups()) > 1:
        summary["problems"].append(f"crossing flops counted different core_clk edges: {' '.join(edges.groups())}")
    margins = []
    for crossing in crossings:
        if crossing["write"] >= slots:
            continue
        summary["measured"] += 1
        if crossing["edge"] is None:
            summary["problems"].append(f"write {crossing['write']} never passed the synchronizer")
            continue
        margins.append(crossing["margin"])
        if windows is None:
            continue
        window = windows[f"{crossing['bit']} {crossing['direction']}"]
        inside = -window["hold"] < crossing["margin"] < window["setup"]
        if target is not None and crossing["write"] == target["write"] and not inside:
            summary["problems"].append(f"write {crossing['write']} was placed in its window and arrived "
                                       f"{crossing['margin']:.4f} ns before the edge")
        if not inside:
            continue
        summary["window"] += 1
        if crossing["pop"] or crossing["load"]:
            summary["window_read"] += 1
        summary["hits"].append({key: crossing[key] for key in ("write", "bit", "direction", "margin", "edge", "pop",
                                                               "load")})
    summary["margin_min"] = min(margins) if margins else None
    return summary


def judge(corner, phase, log, code, timed_out, seconds, probe, windows, slots, target):
    text = log.read_text(errors="replace")
    row = {"corner": corner, "phase": phase, "seconds": seconds, "log": str(log), "problems": []}
    problems = row["problems"]

    def figure(pattern):
        match = re.search(pattern, text)
        return match.groups() if match else None

    words = figure(r"GATE words (\d+) valid (\d+) unique (\d+) unmatched (\d+) unknown (\d+)")
    latency = figure(r"GATE latency min (-?\d+) max (-?\d+)")
    tx_delay = figure(r"GATE tx_clk after rx_clk min (\S+) max (\S+) ns")
    measured = figure(r"GATE probe wire (\S+) (\S+) cell (\S+) (\S+) ns")
    offset = figure(r"GATE phase \d+, core_clk (\S+) ns after rx_clk")
    row["offset"] = float(offset[0]) if offset else None
    row["counts"] = dict(zip(("words", "valid", "unique", "unmatched", "unknown"), map(int, words))) if words else None
    row["words"] = "/".join(words[:3]) if words else "-"
    row["unknown"] = words[4] if words else "-"
    row["latency"] = f"{latency[0]}..{latency[1]}" if latency else "-"
    row["tx_delay"] = f"{float(tx_delay[0]):.3f}..{float(tx_delay[1]):.3f}" if tx_delay else "-"
    row["probe"] = f"{float(measured[0]):.4f}/{float(measured[2]):.4f}" if measured else "-"
    errors = [line for line in text.splitlines() if line.startswith("SDF ERROR") or "VPI error" in line]
    warnings = [line for line in text.splitlines() if line.startswith("SDF WARNING")]
    expected = [line for line in warnings if "TIMINGCHECK not supported" in line]
    row["sdf"] = f"{len(errors)}/{len(warnings) - len(expected)}"

    latencies = {}
    for slot, value in re.findall(r"^GATE word slot (\d+) latency (\S+) matches \d+$", text, re.M):
        if int(slot) in latencies:
            problems.append(f"slot {slot} reported twice")
        latencies[int(slot)] = int(value) if value.lstrip("-").isdigit() else value
    missing = [slot for slot in range(slots) if slot not in latencies]
    if missing:
        problems.append(f"{len(missing)} slots without a word latency, first {missing[0]}")
    row["latencies"] = {str(slot): value for slot, value in sorted(latencies.items())}

    try:
        row["crossing"] = crossing_summary(text, windows, slots, target)
    except Failure as failure:
        row["crossing"] = {"problems": [str(failure)], "hits": [], "measured": 0, "window": 0, "window_read": 0,
                           "writes": 0}
    problems += row["crossing"]["problems"]
    row["target"] = target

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

    # Without SDF the netlist is simulated as it is, and must be flat for the crossing probe.
    started = time.time()
    if corners == ["zero"]:
        text = arguments.netlist.read_text()
        instances = [(cell, plain_name(name)) for cell, name in
                     re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)]
        flops = crossing_flops(instances)
        compile_bench(arguments.netlist.resolve(), cells, folder, "zero", None,
                      crossing_macros(flops, lambda name: f"dut.\\{name}"))
        print(f"zero delay: compiled in {time.time() - started:.0f} s")
        return {"zero": {"probe": None, "windows": None}}

    netlist = Netlist(arguments.netlist.read_text())
    names = {name for _, name, _ in netlist.instances}
    if len({plain_name(name).replace(".", DOT_NAME) for name in names}) != len(names):
        raise Failure("renaming the dots of escaped names merges instances")
    flops = crossing_flops([(cell, plain_name(name)) for cell, name, _ in netlist.instances])
    print(f"netlist: {len(netlist.instances)} instances, {sum(1 for item in netlist.instances if item[2])} "
          f"with pins, read in {time.time() - started:.0f} s")

    facts = {}
    for corner in corners:
        started = time.time()
        sdf_text, pin_delays, port_delays, dropped = read_sdf(sources[corner], corner, timed_cells)
        text, placement, count = write_parts(netlist, outputs, pin_delays, port_delays)
        (folder / f"{corner}_netlist.v").write_text(text)
        sdf_text = place_sdf(sdf_text, placement)
        (folder / f"{corner}.sdf").write_text(sdf_text)
        probe = probe_delays(sdf_text, pin_delays, netlist)
        windows = sync_windows(sdf_text, flops)
        macros = crossing_macros(flops, lambda name: f"dut.part_{placement[name]}.\\{name.replace('.', DOT_NAME)}")
        unsupported = compile_bench(folder / f"{corner}_netlist.v", cells, folder, corner, placement[PROBE_INSTANCE],
                                    macros)
        checks = sdf_text.count("(TIMINGCHECK")
        print(f"{corner}: {sdf_text.count('(INSTANCE ')} cells with SDF delays, {count} wire delays in the netlist, "
              f"{PROBE_INSTANCE} core_clk wire {probe[0] if probe[0] is not None else 'not direct'} and "
              f"A0 to X rise {probe[1]} ns, "
              f"compiled in {time.time() - started:.0f} s")
        print(f"{corner}: SDF cell delays left out for models without specify: "
              f"{', '.join(f'{count} {cell}' for cell, count in sorted(dropped.items()))}")
        print(f"{corner}: timing checks not run, since Icarus leaves out the {unsupported} checks of the kit's models "
              f"and the {checks} TIMINGCHECK entries of the SDF")
        print(f"{corner}: window of the write pointer's first synchronizer stage, before the edge: "
              + ", ".join(f"bit {key} {-value['hold']:.4f} to {value['setup']:.4f} ns" for key, value in windows.items()))
        facts[corner] = {"probe": probe, "windows": windows, "sdf": str(sources[corner]), "dropped": dropped,
                         "model_checks": unsupported, "sdf_checks": checks}
    return facts


def main():
    arguments = parse_arguments()
    arguments.out.mkdir(parents=True, exist_ok=True)
    arguments.vectors = arguments.vectors.resolve()
    folder = arguments.out.resolve()
    phases = [int(phase) for phase in arguments.phases.split(",")]
    corners = ["zero"] if arguments.zero_delay else arguments.corners.split(",")
    if not set(corners) <= set(CORNER_PICK) | {"zero"} or not set(phases) <= set(range(PHASES)):
        print(f"GATE LATENCY FAIL: unknown corner in {arguments.corners} or phase in {arguments.phases}")
        return 1
    summary_file = folder / "summary.json"
    summary_file.unlink(missing_ok=True)

    try:
        facts = prepare(arguments, folder, corners)
        plans = {}
        for corner in corners:
            if corner == "zero" or arguments.plain_phases:
                continue
            log, code, timed_out, seconds = simulate((corner, "calibration", ["+offset_ps=0",
                                                      f"+calibrate={CALIBRATION_WRITES}"], folder, arguments))
            if timed_out or code != 0:
                raise Failure(f"calibration run failed, see {log}")
            plans[corner] = calibrate(log.read_text(errors="replace"), facts[corner]["windows"], arguments.slots,
                                      phases)
            facts[corner]["calibration"] = plans[corner]
            print(f"{corner}: calibrated in {seconds:.0f} s, write n at rx edge n + {plans[corner]['lead']}; "
                  f"phase offsets "
                  + ", ".join(f"{phase}: {plan['offset']:.3f} ns (write {plan['write']})"
                              for phase, plan in plans[corner]["plan"].items()))
    except Failure as failure:
        print(f"GATE LATENCY FAIL: {failure}")
        return 1

    jobs = []
    for corner in corners:
        for phase in phases:
            plusargs = [f"+phase={phase}"]
            if corner in plans:
                plusargs.append(f"+offset_ps={round(plans[corner]['plan'][phase]['offset'] * 1000.0)}")
            jobs.append((corner, f"phase{phase}", plusargs, folder, arguments))
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for job, result in zip(jobs, pool.map(simulate, jobs)):
            corner = job[0]
            phase = int(job[1][len("phase"):])
            target = plans[corner]["plan"][phase] if corner in plans else None
            row = judge(corner, phase, *result, facts[corner]["probe"], facts[corner]["windows"], arguments.slots,
                        target)
            rows.append(row)
            print(f"{row['corner']} phase {row['phase']}: {'pass' if not row['problems'] else 'FAIL'} "
                  f"in {row['seconds']:.0f} s", flush=True)

    print()
    print(f"{'corner':6} {'phase':>5} {'offset':>7} {'latency':>10} {'words/valid/unique':>18} {'X':>3} "
          f"{'tx_clk ns':>13} {'probe ns':>13} {'sdf e/w':>8} {'window':>6} {'read':>4} {'seconds':>7}  result")
    for row in rows:
        crossing = row["crossing"]
        offset = f"{row['offset']:.3f}" if row["offset"] is not None else "-"
        window = crossing["window"] if facts[row["corner"]]["windows"] is not None else "-"
        read = crossing["window_read"] if facts[row["corner"]]["windows"] is not None else "-"
        print(f"{row['corner']:6} {row['phase']:>5} {offset:>7} {row['latency']:>10} {row['words']:>18} "
              f"{row['unknown']:>3} {row['tx_delay']:>13} {row['probe']:>13} {row['sdf']:>8} {window:>6} {read:>4} "
              f"{row['seconds']:>7.0f}  {'pass' if not row['problems'] else 'FAIL'}")
    print()
    for row in rows:
        for hit in row["crossing"]["hits"]:
            print(f"{row['corner']} phase {row['phase']}: write {hit['write']} bit {hit['bit']} {hit['direction']} "
                  f"{hit['margin']:.4f} ns before core_clk edge {hit['edge']}, inside the window; read pointer moves "
                  f"at this edge: {'yes' if hit['pop'] else 'no'}, word taken at this edge: "
                  f"{'yes' if hit['load'] else 'no'}")
    failures = []
    for corner in corners:
        if facts[corner]["windows"] is None:
            continue
        if not any(row["crossing"]["window_read"] for row in rows if row["corner"] == corner):
            failures.append(f"{corner}: no phase put a measured write-pointer change into the synchronizer's window "
                            f"in a core cycle with a read")
    failed = [row for row in rows if row["problems"]]
    for row in failed:
        for problem in row["problems"]:
            failures.append(f"{row['corner']} phase {row['phase']}: {problem}")
    for failure in failures:
        print(failure)
    print()

    summary = {"netlist": str(arguments.netlist), "vectors": str(arguments.vectors), "slots": arguments.slots,
               "latency": LATENCY, "corners": corners, "phases": phases, "plain_phases": arguments.plain_phases,
               "facts": facts, "runs": rows, "failures": failures}
    summary_file.write_text(json.dumps(summary, indent=1) + "\n")
    if failures or not rows:
        print(f"GATE LATENCY FAIL: {len(failed)} of {len(rows)} simulations, {len(failures)} failures")
        return 1
    print(f"GATE LATENCY PASS: {len(rows)} simulations, every word left {LATENCY} rx_clk periods after its sample")
    return 0


if __name__ == "__main__":
    sys.exit(main())
