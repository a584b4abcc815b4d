#!/usr/bin/env python3
"""Runs bench cases on the RTL with a planted fault, where they must fail, and on the RTL as it is, where they must pass.

The bench (tb/iex_tb.sv) is built twice with Verilator, from a copy of rtl/ as it is and from a copy with the patch
applied, with the kit's cell models for the cells that the RTL instantiates and the SRAM models of tb/models. Each
build runs `+test=cases` on the named cases. The check passes only if the unchanged RTL prints BENCH PASS and the
faulty RTL prints BENCH FAIL with a line that matches --expect; a tool, file or build that is missing or fails, or a
run that times out, fails the check.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
BUILD_JOBS = 4
BUILD_SECONDS = 1800
RUN_SECONDS = 300


class Failure(Exception):
    pass


def require(path, what):
    if not path.is_file():
        raise Failure(f"{what} not found: {path}")


def prepare(folder, patch):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(REPOSITORY / "rtl", folder / "rtl")
    if patch is not None:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(patch)], capture_output=True,
                                text=True)
        if result.returncode != 0:
            raise Failure(f"patch {patch} does not apply: {result.stdout}{result.stderr}")


def build_command(folder, design):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "-j", str(BUILD_JOBS), "--top-module", bench["top"],
               "-o", "bench", "--Mdir", str(folder / "obj"), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               f"-I{REPOSITORY / 'tb'}", f"-I{folder / 'rtl'}"]
    command += [str(KIT_MODELS / "primitives.v"), str(KIT_MODELS / "sky130_fd_sc_hd.v")]
    command += [str(path) for path in sorted((REPOSITORY / "tb/models").glob("*.v"))]
    command += [str(folder / name) for name in design["files"]]
    command += [str(REPOSITORY / name) for name in bench["files"]]
    return command


def core_period(design):
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            return clock["period_ns"]
    raise Failure("design.json names no core_clk")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", type=Path, required=True, help="the planted fault, a patch against rtl/ (-p1)")
    parser.add_argument("--case", required=True, help="bench cases for +case=, comma separated")
    parser.add_argument("--expect", required=True, help="a regular expression that a BENCH FAIL line must match")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    for tool in ("verilator", "patch"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    require(KIT_MODELS / "primitives.v", "kit primitives")
    require(KIT_MODELS / "sky130_fd_sc_hd.v", "kit cell models")
    require(arguments.patch, "patch")
    design = json.loads((REPOSITORY / "design.json").read_text())
    period = core_period(design)

    variants = {"as_is": None, "fault": arguments.patch.resolve()}
    builds = {}
    for name, patch in variants.items():
        folder = arguments.out.resolve() / name
        prepare(folder, patch)
        command = build_command(folder, design)
        log = open(folder / "build.log", "w")
        log.write(" ".join(command) + "\n")
        log.flush()
        builds[name] = (folder, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPOSITORY), log)
    for name, (folder, process, log) in builds.items():
        try:
            code = process.wait(timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failure(f"{name}: the build timed out after {BUILD_SECONDS} s, see {folder / 'build.log'}")
        log.close()
        if code != 0 or not (folder / "obj/bench").is_file():
            raise Failure(f"{name}: the build failed, see {folder / 'build.log'}")

    verdicts = {}
    for name, (folder, _, _) in builds.items():
        command = [str(folder / "obj/bench"), "+verilator+seed+1", "+test=cases", f"+case={arguments.case}",
                   f"+period_ns={period}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, cwd=REPOSITORY, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: the run timed out after {RUN_SECONDS} s")
        output = result.stdout + result.stderr
        (folder / "run.log").write_text(" ".join(command) + "\n" + output)
        lines = output.splitlines()
        passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        verdicts[name] = (passed, failures, result.returncode)
        print(f"{name}: {'BENCH PASS' if passed else 'BENCH FAIL'}, exit {result.returncode}, "
              f"{len(failures)} failure lines" + (f"; first: {failures[0]}" if failures else ""))

    passed, failures, code = verdicts["as_is"]
    if not passed or code != 0:
        raise Failure(f"the RTL as it is fails +case={arguments.case}")
    passed, failures, code = verdicts["fault"]
    if passed:
        raise Failure(f"the planted fault passes +case={arguments.case}")
    if not any(re.search(arguments.expect, line) for line in failures):
        raise Failure(f"no failure line of the planted fault matches {arguments.expect!r}")
    print(f"PASS: +case={arguments.case} passes on the RTL as it is and fails on {arguments.patch}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
