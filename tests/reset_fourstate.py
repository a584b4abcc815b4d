#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = sorted((ROOT / "tb/models").glob("*.v"))
TIME_LIMIT = 600


class Failure(Exception):
    pass


def run(netlist, work, seed):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    sources = [CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", *SRAM_MODELS, netlist,
               ROOT / "tb/iex_reset_tb.sv"]
    for path in sources:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    if not SRAM_MODELS:
        raise Failure("no SRAM models in tb/models")

    # Only the sequential primitives of the kit take UNIT_DELAY, so a flop's output moves one step after any
    # zero-delay clock tree has settled.
    binary = work / "reset.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "iex_reset_tb", "-o", str(binary),
               *map(str, sources)]
    with open(work / "compile.log", "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise Failure(f"iverilog failed, see {work / 'compile.log'}")

    plusargs = [f"+seed={seed}"]
    (work / "reset.cmd").write_text(" ".join(["vvp", "-n", str(binary), *plusargs]) + "\n")
    log = work / "reset.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(["vvp", "-n", str(binary), *plusargs], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation ran past {TIME_LIMIT} s, see {log}")
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("RESET ")]
    if status.returncode != 0 or not verdict:
        raise Failure(f"the simulation ended without a verdict, see {log}")
    for line in lines:
        if not line.startswith(("RESET ", "VCD ")) and "$finish" not in line:
            print(line)
    if not verdict[-1].startswith("RESET PASS"):
        raise Failure(verdict[-1][len("RESET "):])


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a netlist with kit cells")
    parser.add_argument("netlist")
    parser.add_argument("--out", default=str(ROOT / "build/netsim/reset_fourstate"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = Path(arguments.out)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        run(Path(arguments.netlist).resolve(), work, arguments.seed)
    except Failure as problem:
        print(f"FAIL reset four-state: {problem} ({time.time() - start:.0f} s)")
        return 1
    print(f"PASS reset four-state: no unknown output after reset ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
