#!/usr/bin/env python3
import argparse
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
CELLS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd"
LIBERTY = CELLS / "lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_MODELS = sorted((ROOT / "tb/models").glob("*.v"))
CHAINS = 8
EXTRA_BITS = 64
TIME_LIMIT = 1200


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# liberty

def read_liberty(path):
    cells = {}
    cell = None
    group = []
    pin = None
    for line in open(path):
        text = line.strip()
        if text.endswith("{"):
            kind = re.match(r"\w+", text).group(0)
            quoted = re.search(r'"([^"]*)"', text)
            name = quoted.group(1) if quoted else ""
            group.append(kind)
            if kind == "cell" and len(group) == 2:
                cell = cells.setdefault(name, {"pins": {}, "ff": None, "latch": None, "gate": False})
            elif cell and len(group) == 3 and kind == "pin":
                pin = cell["pins"].setdefault(name, {})
            elif cell and len(group) == 3 and kind in ("ff", "latch"):
                cell[kind] = {}
                pin = cell[kind]
            else:
                pin = pin if len(group) > 3 else None
            continue
        if text.startswith("}"):
            group.pop()
            if len(group) < 3:
                pin = None
            if len(group) < 2:
                cell = None
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if not attribute or cell is None:
            continue
        key, value = attribute.groups()
        if len(group) == 2 and key == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif len(group) == 3 and pin is not None:
            pin[key] = value
    return cells


def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
        outputs = {p: a.get("function", "").replace(" ", "") for p, a in pins.items() if a.get("direction") == "output"}
        if cell["gate"]:
            clock = [p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true"]
            out = [p for p, a in pins.items() if a.get("clock_gate_out_pin") == "true"]
            kinds[name] = ("gate", clock[0], out[0])
        elif cell["ff"] is not None:
            clocked = cell["ff"].get("clocked_on", "").replace(" ", "")
            negative = clocked.startswith("!")
            clock_pin = clocked.lstrip("!()")
            data = {p: f for p, f in outputs.items() if f in ("IQ", "IQ_N")}
            scan = "SCD" in pins and "SCE" in pins
            kinds[name] = ("flop", clock_pin, negative, data, scan)
        elif cell["latch"] is not None:
            enable = cell["latch"].get("enable", "").replace(" ", "")
            data_in = cell["latch"].get("data_in", "").replace(" ", "")
            data = {p: f for p, f in outputs.items() if f in ("IQ", "IQ_N")}
            kinds[name] = ("latch", enable.lstrip("!()"), enable.startswith("!"), data, data_in)
        elif len(inputs) == 1 and len(outputs) == 1:
            (out, function), = outputs.items()
            if function in (inputs[0], f"({inputs[0]})"):
                kinds[name] = ("buffer", inputs[0], out)
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                kinds[name] = ("inverter", inputs[0], out)
        elif set(inputs) == {"A0", "A1", "S"} and len(outputs) == 1:
            (out, function), = outputs.items()
            kinds[name] = ("mux", out, function.startswith("(!A0"))
    return kinds


# netlist

def flatten(netlist, work):
    script = work / "flatten.ys"
    result = work / "netlist.json"
    models = " ".join(str(m) for m in SRAM_MODELS)
    script.write_text(
        f"read_verilog -lib {CELLS / 'verilog/sky130_fd_sc_hd__blackbox.v'}\n"
        f"read_verilog -lib {models}\n"
        f"read_verilog {netlist}\n"
        "hierarchy -check -top iex_top\n"
        "setattr -mod -unset keep_hierarchy *\n"
        "flatten\n"
        "hierarchy -top iex_top\n"
        f"write_json {result}\n")
    log = work / "flatten.log"
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        fail(f"yosys could not read the netlist, see {log}")
    return json.load(open(result))["modules"]["iex_top"]


class Design:
    def __init__(self, top, kinds):
        self.cells = top["cells"]
        self.kinds = kinds
        self.driver = {}
        self.port_bits = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                self.port_bits[(name, index)] = bit
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)

    def kind(self, name):
        return self.kinds.get(self.cells[name]["type"])

    def pin(self, name, pin):
        return self.cells[name]["connections"][pin][0]

    def value(self, bit, depth=0):
        if bit in ("0", "1"):
            return int(bit)
        source = self.driver.get(bit)
        if source is None or depth > 64:
            return None
        if source[0] == "port":
            return {"test_mode": 1, "scan_en": 1, "rx_rst_n": 1, "core_rst_n": 1, "reg_rst_n": 1}.get(source[1])
        kind = self.kind(source[1])
        if kind and kind[0] in ("buffer", "inverter"):
            inner = self.value(self.pin(source[1], kind[1]), depth + 1)
            return None if inner is None else inner ^ (kind[0] == "inverter")
        if self.cells[source[1]]["type"].startswith("sky130_fd_sc_hd__conb"):
            return 1 if source[2] == "HI" else 0
        return None

    def clock_edge(self, bit, what):
        """Trace a clock pin back to scan_clk in shift mode and return the number of inversions."""
        inversions = 0
        for _ in range(1000):
            source = self.driver.get(bit)
            if source is None:
                fail(f"the clock of {what} has no driver")
            if source[0] == "port":
                if source[1] != "scan_clk":
                    fail(f"the clock of {what} comes from port {source[1]}, not scan_clk, in shift mode")
                return inversions
            name = source[1]
            kind = self.kind(name)
            if kind is None:
                fail(f"the clock of {what} passes cell {name} ({self.cells[name]['type']}), which cannot be traced")
            if kind[0] in ("buffer", "inverter"):
                inversions += kind[0] == "inverter"
                bit = self.pin(name, kind[1])
            elif kind[0] == "gate":
                bit = self.pin(name, kind[1])
            elif kind[0] == "mux":
                select = self.value(self.pin(name, "S"))
                if select is None:
                    fail(f"the select of clock mux {name} is not constant in shift mode")
                inversions += kind[2]
                bit = self.pin(name, "A1" if select else "A0")
            else:
                fail(f"the clock of {what} passes {kind[0]} {name}")
        fail(f"the clock of {what} does not end")


# chains

def trace_chain(design, index):
    """Walk from scan_out[index] to scan_in[index]; return the elements from head to tail and the inversion."""
    bit = design.port_bits.get(("scan_out", index))
    if bit is None:
        fail(f"the netlist has no scan_out[{index}]")
    elements = []
    inversion = 0
    seen = set()
    while True:
        if bit in ("0", "1", "x", "z"):
            fail(f"chain {index} cannot be traced: it reaches a constant {bit} after {len(elements)} elements")
        source = design.driver.get(bit)
        if source is None:
            fail(f"chain {index} cannot be traced: an undriven net after {len(elements)} elements")
        if source[0] == "cell" and design.cells[source[1]]["type"].startswith("sky130_fd_sc_hd__conb"):
            fail(f"chain {index} cannot be traced: it reaches tie cell {source[1]} after {len(elements)} elements")
        if source[0] == "port":
            if (source[1], source[2]) != ("scan_in", index):
                fail(f"chain {index} cannot be traced: it starts at {source[1]}[{source[2]}]")
            break
        name, pin = source[1], source[2]
        kind = design.kind(name)
        if kind is None:
            fail(f"chain {index} cannot be traced: it passes {name} ({design.cells[name]['type']})")
        if kind[0] in ("buffer", "inverter"):
            inversion ^= kind[0] == "inverter"
            bit = design.pin(name, kind[1])
            continue
        if name in seen:
            fail(f"chain {index} cannot be traced: it loops through {name}")
        seen.add(name)
        if kind[0] == "flop":
            if not kind[4]:
                fail(f"chain {index} cannot be traced: flop {name} has no scan input")
            inversion ^= kind[3][pin] == "IQ_N"
            clock = design.clock_edge(design.pin(name, kind[1]), name)
            elements.append((name, "flop", kind[2] ^ (clock & 1)))
            bit = design.pin(name, "SCD")
        elif kind[0] == "latch":
            inversion ^= kind[3][pin] == "IQ_N"
            clock = design.clock_edge(design.pin(name, kind[1]), name)
            elements.append((name, "latch", kind[2] ^ (clock & 1)))
            bit = design.pin(name, kind[4])
        else:
            fail(f"chain {index} cannot be traced: it passes {kind[0]} {name}")
    elements.reverse()
    return elements, inversion


def shift_length(elements):
    """Clocks from scan_in to scan_out, in quarter periods: scan_in changes a quarter period after the rising
    edge and scan_out is sampled a quarter period before the next one."""
    moment = 1
    for _, kind, low in elements:
        if kind == "flop":
            edge = 2 if low else 0
            moment = ((moment - edge) // 4 + 1) * 4 + edge
        else:
            # a latch passes data while its enable is on, and opens at the edge that turns it on
            opens = 2 if low else 0
            if (moment - opens) % 4 not in (0, 1):
                moment = ((moment - opens) // 4 + 1) * 4 + opens
    length = 0
    while 4 * length + 3 <= moment:
        length += 1
    return length


def cross_check(path, chains):
    """Every traced element must be named once in the chain list, each chain in traced order, and an edge given
    beside a name (rise or fall) must be the traced one."""
    where = {}
    for index, (elements, _) in enumerate(chains):
        for position, (name, _, low) in enumerate(elements):
            where[name.replace("\\", "")] = (index, position, "fall" if low else "rise")
    positions = [[] for _ in chains]
    problems = []
    for line in open(path):
        words = line.replace("\\", "").replace(",", " ").split()
        for number, word in enumerate(words):
            if word not in where:
                continue
            index, position, edge = where[word]
            positions[index].append(position)
            given = words[number - 1] if number > 0 else ""
            if given in ("rise", "fall") and given != edge:
                problems.append(f"{word} is listed on the {given} edge but is clocked on the {edge} edge in shift mode")
    for index, found in enumerate(positions):
        length = len(chains[index][0])
        if len(found) != length:
            problems.append(f"chain {index} is listed with {len(found)} of its {length} elements")
        elif found not in (list(range(length)), list(range(length))[::-1]):
            problems.append(f"chain {index} is listed in another order than traced")
    return problems[:5]


def trace(design, chain_list):
    chains = [trace_chain(design, index) for index in range(chain_count(design))]
    on_chain = {name for elements, _ in chains for name, _, _ in elements}
    if len(on_chain) != sum(len(elements) for elements, _ in chains):
        fail("an element sits on two chains")
    scan_flops = [n for n in design.cells if (design.kind(n) or ("",))[0] == "flop" and design.kind(n)[4]]
    plain_flops = [n for n in design.cells if (design.kind(n) or ("",))[0] == "flop" and not design.kind(n)[4]]
    orphans = [n for n in scan_flops if n not in on_chain]
    if orphans:
        fail(f"{len(orphans)} scan flops are on no chain, for example {', '.join(orphans[:3])}")
    notes = [f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan"]
    if chain_list:
        problems = cross_check(chain_list, chains)
        if problems:
            fail("cross-check with the chain list: " + "; ".join(problems))
        notes.append(f"chain list {chain_list} agrees")
    return chains, notes


def chain_count(design):
    width = sum(1 for name, _ in design.port_bits if name == "scan_out")
    inputs = sum(1 for name, _ in design.port_bits if name == "scan_in")
    if width != CHAINS or inputs != CHAINS:
        fail(f"{width} scan outputs and {inputs} scan inputs, not {CHAINS} chains")
    return CHAINS


# simulation

def simulate(netlist, chains, work, seed):
    binary = work / "scan.vvp"
    sources = [CELLS / "verilog/primitives.v", CELLS / "verilog/sky130_fd_sc_hd.v", *SRAM_MODELS,
               Path(netlist), ROOT / "tb/iex_scan_tb.sv"]
    # Only the sequential primitives of the kit take UNIT_DELAY, so a flop's output moves one step after any
    # zero-delay clock tree has settled.
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "iex_scan_tb", "-o", str(binary),
               *map(str, sources)]
    with open(work / "compile.log", "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        fail(f"iverilog failed, see {work / 'compile.log'}")
    plusargs = [f"+seed={seed}", f"+extra={EXTRA_BITS}"]
    for index, (elements, inversion) in enumerate(chains):
        plusargs += [f"+length{index}={shift_length(elements)}", f"+invert{index}={inversion}"]
    (work / "scan.cmd").write_text(" ".join(["vvp", "-n", str(binary), *plusargs]) + "\n")
    log = work / "scan.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(["vvp", "-n", str(binary), *plusargs], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {TIME_LIMIT} s, see {log}")
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if status.returncode != 0 or not verdict:
        fail(f"the simulation ended without a verdict, see {log}")
    return verdict[-1], lines


def main():
    parser = argparse.ArgumentParser(description="shift simulation through every scan chain of a netlist with kit cells")
    parser.add_argument("netlist")
    parser.add_argument("--out", default=str(ROOT / "build/netsim/scan_shift"))
    parser.add_argument("--chains", help="chain list of the stitching step, for a cross-check")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = Path(arguments.out)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                fail(f"{tool} is not on PATH")
        for path in [Path(arguments.netlist), LIBERTY, *SRAM_MODELS]:
            if not path.is_file():
                fail(f"{path} is missing")
        kinds = classify(read_liberty(LIBERTY))
        design = Design(flatten(Path(arguments.netlist).resolve(), work), kinds)
        chains, notes = trace(design, arguments.chains)
        with open(work / "chains.txt", "w") as out:
            out.write(f"# traced from {arguments.netlist} by tests/scan_shift.py\n")
            for index, (elements, inversion) in enumerate(chains):
                falling = sum(1 for _, _, low in elements if low)
                out.write(f"chain {index} elements {len(elements)} falling {falling} length "
                          f"{shift_length(elements)} inverted {inversion}\n")
                for name, kind, low in elements:
                    out.write(f"  {kind} {'falling' if low else 'rising'} {name}\n")
        for index, (elements, inversion) in enumerate(chains):
            print(f"chain {index}: {len(elements)} elements, shift length {shift_length(elements)}, "
                  f"inverted {inversion}")
        for note in notes:
            print(note)
        verdict, lines = simulate(arguments.netlist, chains, work, arguments.seed)
        for line in lines:
            if line.startswith("chain "):
                print(line)
        if not verdict.startswith("SCAN PASS"):
            fail(verdict[len("SCAN "):])
    except Failure as problem:
        print(f"FAIL scan shift: {problem} ({time.time() - start:.0f} s)")
        return 1
    print(f"PASS scan shift: {CHAINS} chains, {sum(len(e) for e, _ in chains)} elements, "
          f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
