#!/usr/bin/env python3
"""Reset assertions that reach holding flops or outputs which the reset does not clear, in the elaborated RTL."""
import argparse
import fnmatch
import json
import os
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_LIBS = [PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lib/{m}_TT_1p8V_25C.lib"
             for m in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
RESET_PINS = ("rx_rst_n", "core_rst_n", "reg_rst_n")
TIME_LIMIT = 900

# yosys flop cells: data, enable, synchronous reset, asynchronous reset or set, clock
FLOP_PORTS = {
    "$dff": ("D", None, None, None),
    "$dffe": ("D", "EN", None, None),
    "$adff": ("D", None, None, "ARST"),
    "$adffe": ("D", "EN", None, "ARST"),
    "$sdff": ("D", None, "SRST", None),
    "$sdffe": ("D", "EN", "SRST", None),
    "$sdffce": ("D", "EN", "SRST", None),
    "$dffsr": ("D", None, None, ("SET", "CLR")),
    "$dffsre": ("D", "EN", None, ("SET", "CLR")),
    "$aldff": ("D", None, None, ("AD", "ALOAD")),
    "$aldffe": ("D", "EN", None, ("AD", "ALOAD")),
}
# kit flops instantiated in the RTL: data pin, asynchronous clear pin
KIT_FLOPS = {
    "sky130_fd_sc_hd__dfrtn_1": ("D", "RESET_B"),
}


class Failure(Exception):
    pass


def elaborate(files, top, params, work):
    if shutil.which("yosys") is None:
        raise Failure("yosys is not on PATH")
    for lib in [CELL_LIB, *SRAM_LIBS]:
        if not lib.is_file():
            raise Failure(f"{lib} is missing")
    for path in files:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    netlist = work / "netlist.json"
    setparams = " ".join(f"-G {name}={value}" for name, value in params)
    script = "\n".join([
        *[f"read_liberty -lib {lib}" for lib in [CELL_LIB, *SRAM_LIBS]],
        f"read_slang --top {top} {setparams} " + " ".join(str(p) for p in files),
        f"hierarchy -top {top}",
        "proc",
        "memory",
        "flatten",
        "opt_expr",
        "opt_clean",
        "opt_dff -nodffe -nosdff",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ])
    (work / "elaborate.ys").write_text(script + "\n")
    with open(work / "yosys.log", "w") as log:
        try:
            status = subprocess.run(["yosys", "-s", str(work / "elaborate.ys")], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT,
                                    env=dict(os.environ, TMPDIR="/tmp", TERM="xterm"))
        except subprocess.TimeoutExpired:
            raise Failure(f"yosys did not finish within {TIME_LIMIT} s")
    if status.returncode != 0:
        tail = (work / "yosys.log").read_text().splitlines()[-15:]
        raise Failure("yosys failed:\n" + "\n".join(tail))
    data = json.loads(netlist.read_text())
    if top not in data["modules"]:
        raise Failure(f"top module {top} is not in the netlist")
    return data["modules"][top]


def bits(value):
    return [b for b in value if isinstance(b, int)]


def analyse(module):
    ports = module["ports"]
    for pin in RESET_PINS:
        if pin not in ports:
            raise Failure(f"reset pin {pin} is not a port of the top module")
    pin_bit = {pin: ports[pin]["bits"][0] for pin in RESET_PINS}
    bit_pin = {b: p for p, b in pin_bit.items()}

    netname = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for index, b in enumerate(net["bits"]):
            if isinstance(b, int) and (b not in netname or (netname[b][1] and not hidden)):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                netname[b] = (label, hidden)

    driver = {}          # bit -> ("comb", cell) or ("flop", flop id)
    comb_inputs = {}     # cell -> input bits
    flops = {}           # flop id -> dict
    for cname, cell in module["cells"].items():
        ctype = cell["type"]
        conns = cell["connections"]
        dirs = cell.get("port_directions", {})
        if ctype in FLOP_PORTS:
            dport, enport, srport, arport = FLOP_PORTS[ctype]
            dbits = bits(conns[dport])
            for index, q in enumerate(conns["Q"]):
                if not isinstance(q, int):
                    continue
                fid = (cname, index)
                data = [conns[dport][index]] if index < len(conns[dport]) else dbits
                entry = {
                    "cell": cname, "type": ctype, "q": q,
                    "data": bits(data),
                    "enable": bits(conns[enport]) if enport else [],
                    "sync": bits(conns[srport]) if srport else [],
                    "async": [],
                }
                if isinstance(arport, tuple):
                    for port in arport:
                        if port in ("AD",):
                            entry["data"] += bits([conns[port][index]])
                        elif port in ("SET", "CLR"):
                            entry["async"] += bits([conns[port][index]])
                        else:
                            entry["async"] += bits(conns[port])
                elif arport:
                    entry["async"] = bits(conns[arport])
                flops[fid] = entry
                driver[q] = ("flop", fid)
        elif ctype in KIT_FLOPS:
            dport, rport = KIT_FLOPS[ctype]
            fid = (cname, 0)
            q = bits(conns["Q"])[0]
            flops[fid] = {"cell": cname, "type": ctype, "q": q, "data": bits(conns[dport]), "enable": [],
                          "sync": [], "async": bits(conns[rport])}
            driver[q] = ("flop", fid)
        elif ctype.startswith("sky130_sram_"):
            # a macro registers its address at the clock edge: its read data are a source without a clear
            for port, direction in dirs.items():
                if direction == "output":
                    for index, b in enumerate(bits(conns[port])):
                        fid = (cname, f"{port}[{index}]")
                        flops[fid] = {"cell": cname, "type": ctype, "q": b, "data": [], "enable": [], "sync": [],
                                      "async": [], "macro": True}
                        driver[b] = ("flop", fid)
        else:
            if ctype.startswith("$") and any(word in ctype for word in ("mem", "dff", "latch", "$sr", "$_")):
                raise Failure(f"cell {cname} of type {ctype} is not handled")
            if not dirs:
                raise Failure(f"cell {cname} of type {ctype} has no port directions")
            inputs = []
            for port, direction in dirs.items():
                if direction == "input":
                    inputs += bits(conns[port])
            comb_inputs[cname] = inputs
            for port, direction in dirs.items():
                if direction == "output":
                    for b in bits(conns[port]):
                        driver[b] = ("comb", cname)

    def cone(start):
        """flops and reset pins that drive the given bits through logic"""
        seen = set()
        found_flops = set()
        found_pins = set()
        stack = list(start)
        while stack:
            b = stack.pop()
            if b in seen:
                continue
            seen.add(b)
            if b in bit_pin:
                found_pins.add(bit_pin[b])
            d = driver.get(b)
            if d is None:
                continue
            if d[0] == "flop":
                found_flops.add(d[1])
            else:
                stack.extend(comb_inputs[d[1]])
        return found_flops, found_pins

    cleared = {}

    # pins that clear each flop at once, through logic and the clears of the reset synchronizers
    def clearing(fid, trail=()):
        if fid in cleared:
            return cleared[fid]
        if fid in trail:
            return set()
        entry = flops[fid]
        if not entry["async"]:
            cleared[fid] = set()
            return cleared[fid]
        found_flops, found_pins = cone(entry["async"])
        result = set(found_pins)
        for other in found_flops:
            result |= clearing(other, trail + (fid,))
        cleared[fid] = result
        return result

    for fid in flops:
        clearing(fid)

    def label(fid):
        return netname.get(flops[fid]["q"], (f"{fid[0]}[{fid[1]}]", True))[0]

    judged = []
    counted = 0
    for fid, entry in flops.items():
        name = label(fid)
        # a synchronizer's first flop is where an asynchronous level is meant to arrive
        if name.endswith(".meta") or ".meta[" in name:
            continue
        sources, _ = cone(entry["data"] + entry["enable"] + entry["sync"])
        reaching = defaultdict(set)
        for other in sources:
            for pin in cleared[other] - cleared[fid]:
                reaching[pin].add(label(other))
        if not reaching:
            continue
        if entry["enable"] or entry["type"] in ("$dffe", "$adffe", "$sdffe", "$sdffce", "$dffsre", "$aldffe"):
            for pin, names in sorted(reaching.items()):
                judged.append((name, pin, sorted(names)))
        else:
            counted += 1

    # An output feeds flops outside the block, which none of these resets clears, so every reset that reaches it
    # at once, through a flop that it clears or straight from its pin, is judged.
    for port, info in ports.items():
        if info["direction"] != "output":
            continue
        for index, b in enumerate(info["bits"]):
            if not isinstance(b, int):
                continue
            name = port if len(info["bits"]) == 1 else f"{port}[{index + info.get('offset', 0)}]"
            sources, pins = cone([b])
            reaching = defaultdict(set)
            for other in sources:
                for pin in cleared[other]:
                    reaching[pin].add(label(other))
            for pin in pins:
                reaching[pin].add(pin)
            for pin, names in sorted(reaching.items()):
                judged.append((name, pin, sorted(names)))
    return judged, counted


def load_accepted(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) != 3:
            raise Failure(f"{path}:{number}: expected 'flop-pattern reset-pin reason', got {text!r}")
        pattern, pin, reason = fields
        if pin not in RESET_PINS:
            raise Failure(f"{path}:{number}: {pin} is not a reset pin")
        entries.append((pattern, pin, reason, number))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl-dir", type=Path, default=ROOT, help="folder that holds design.json and rtl/")
    parser.add_argument("--param", action="append", default=[], help="top parameter NAME=VALUE")
    parser.add_argument("--accepted", type=Path, default=ROOT / "tests/reset_crossings.txt")
    parser.add_argument("--report", type=Path, help="write the list of crossings here")
    args = parser.parse_args()
    try:
        design = json.loads((args.rtl_dir / "design.json").read_text())
        files = [args.rtl_dir / f for f in design["files"]]
        params = [p.split("=", 1) for p in args.param]
        with tempfile.TemporaryDirectory(dir="/tmp") as temp:
            module = elaborate(files, design["top"], params, Path(temp))
            judged, counted = analyse(module)
        if not args.accepted.is_file():
            raise Failure(f"{args.accepted} is missing")
        accepted = load_accepted(args.accepted)
    except Failure as error:
        print(f"reset-crossings: FAIL: {error}")
        return 1
    used = set()
    failures = []
    lines = []
    for name, pin, sources in judged:
        match = [e for e in accepted if e[1] == pin and fnmatch.fnmatchcase(name, e[0])]
        if match:
            used.add(match[0][3])
            lines.append(f"accepted  {pin:10s} {name}  <- {', '.join(sources[:4])}{' ...' if len(sources) > 4 else ''}")
        else:
            failures.append(f"{pin} reaches {name} through {', '.join(sources[:6])}")
            lines.append(f"CROSSING  {pin:10s} {name}  <- {', '.join(sources[:4])}{' ...' if len(sources) > 4 else ''}")
    for pattern, pin, reason, number in accepted:
        if number not in used:
            failures.append(f"accepted entry at line {number} ({pattern} {pin}) matches no crossing")
    summary = (f"reset-crossings: {len(judged)} crossings into holding flops and outputs, {len(judged) - len([l for l in lines if l.startswith('CROSSING')])} "
               f"accepted; {counted} into flops that reload at every edge (not judged)")
    if args.report:
        args.report.write_text("\n".join(lines + [summary]) + "\n")
    for line in lines:
        print(line)
    print(summary)
    if failures:
        for failure in failures:
            print(f"reset-crossings: FAIL: {failure}")
        return 1
    print("reset-crossings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
