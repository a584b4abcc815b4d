#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

GENERATOR = "tests/run_tables.py"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
EDGES = ["rising", "falling"]
WEST_LANES = [f"rx_data[{bit}]" for bit in range(12)] + ["rx_sweep"]
EAST_LANES = [f"tx_data[{bit}]" for bit in range(16)] + ["tx_frame"]

# The AFE trims one capture phase for all west lanes. The specification's spread limit is not in the locked
# limits, which hold the west pins' input window instead.
WEST_SPREAD_NS = 0.8

NUMBER = r"[-+]?\d+\.\d+"


class Problems:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)


def same_path(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def ns(value):
    return f"{value:+.3f}"


def list_table(title, headings, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headings] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


# lane skew

def east_limit(path, problems):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        problems.add(f"limits {path} not read: {error}")
        return None
    for port in limits.get("timing", {}).get("port", []):
        if "tx_frame" in port.get("name", []) and "output_ns" in port:
            low, high = port["output_ns"]
            if low != -high or low <= 0 or not port.get("both_edges") or port.get("against") != "pin":
                problems.add(f"limits {path}: east output window {port['output_ns']} is not a window of "
                             f"both edges at the pin")
                return None
            return low
    problems.add(f"limits {path} give no output window for tx_frame")
    return None


def read_table(path, corner, database, problems):
    heading = ["Lane", "Rising, late", "Rising, early", "Falling, late", "Falling, early"]
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        problems.add(f"table of {corner} not read: {error}")
        return {}
    patterns = [
        (r"\.\. written by flow/lane_skew\.tcl from (\S+), (.+)", "source"),
        (r"", "blank"),
        (rf"\.\. list-table:: East lanes against tx_clk at the pins, (\S+) \(ns\)", "title"),
        (r"   :header-rows: 1", "option"),
        (r"   \* - (\S+)", "row"),
        (r"     - (none|" + NUMBER + r"|yes|no)", "cell"),
        (r"     - (.+)", "heading"),
    ]
    rows = []
    source = None
    for number, line in enumerate(lines, 1):
        for pattern, kind in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            problems.add(f"{path} line {number} not understood: {line}")
            continue
        if kind == "source":
            source = match.groups()
            if not same_path(source[0], database):
                problems.add(f"{path} comes from {source[0]}, not {database}")
        elif kind == "title" and match.group(1) != corner:
            problems.add(f"{path} holds corner {match.group(1)}, not {corner}")
        elif kind == "row":
            rows.append([match.group(1)])
        elif kind in ("cell", "heading"):
            if not rows:
                problems.add(f"{path} line {number} has a cell outside a row: {line}")
                continue
            rows[-1].append(match.group(1))
    if source is None:
        problems.add(f"{path} does not name its database")
    if not rows or rows[0][:5] != heading or len(rows[0]) != 6 or not rows[0][5].startswith("Within"):
        problems.add(f"{path} has no heading row {heading + ['Within']}")
        return {}
    table = {}
    for row in rows[1:]:
        lane = row[0]
        if len(row) != 6:
            problems.add(f"{path}: row of {lane} has {len(row) - 1} cells, not 5")
            continue
        if lane not in EAST_LANES or lane in table:
            problems.add(f"{path}: unexpected or repeated lane {lane}")
            continue
        values = {}
        for edge, cells in zip(EDGES, (row[1:3], row[3:5])):
            if "none" in cells:
                problems.add(f"east {corner} {edge} {lane}: no value in the table")
                continue
            try:
                values[edge] = (float(cells[0]), float(cells[1]))
            except ValueError:
                problems.add(f"{path}: {lane} {edge} values {cells} are not numbers")
        table[lane] = {"values": values, "within": row[5]}
    return table


def read_lane_log(path, problems):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        problems.add(f"lane skew log not read: {error}")
        return {}
    corners = {}
    section = None
    patterns = {
        "west_heading": r"  lane\s+flop\s+late\s+early\s+late-ref\s+early-ref",
        "west_row": rf"  (\S+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})",
        "west_reference": rf"  reference\s+({NUMBER})\s+({NUMBER})",
        "east_clock": rf"  tx_clk (rise|fall) ({NUMBER}) ns late, ({NUMBER}) ns early after rx_clk at its pin, "
                      r"from (\S+) through (.+)",
        "east_other": r"  the timer also reaches a tx_clk (rise|fall) from rx_clk's other edge, which this report "
                      r"leaves out",
        "east_heading": r"  lane\s+flop\s+rise-late\s+rise-early\s+fall-late\s+fall-early\s+worst-late\s+worst-early",
        "east_row": rf"  (\S+)\s+(\S+)" + rf"\s+({NUMBER})" * 6,
    }
    for number, line in enumerate(lines, 1):
        if line.startswith("FAIL ") or line.startswith("[ERROR"):
            problems.add(f"lane skew log line {number}: {line}")
        match = re.fullmatch(r"corner (\S+), (\S+), (.+)", line)
        if match:
            corner = corners.setdefault(match.group(1), {"west": {}, "east": {}, "clock": {}, "other": [],
                                                         "verdicts": []})
            corner["database"], corner["basis"] = match.group(2), match.group(3)
            section = None
            continue
        match = re.fullmatch(r"reference = centre of the lanes' range, limit: spread across the lanes at most (\S+) ns",
                             line)
        if match and float(match.group(1)) != WEST_SPREAD_NS:
            problems.add(f"lane skew log states a west limit of {match.group(1)} ns, not {WEST_SPREAD_NS} ns")
        match = re.fullmatch(r"reference = the tx_clk edge, limit: every lane's rise and fall within \+/-(\S+) ns",
                             line)
        if match:
            corners.setdefault("limits", {})["east"] = float(match.group(1))
        match = re.fullmatch(r"(west|east) (\S+), (rising|falling) edge", line)
        if match:
            side, name, edge = match.groups()
            if name not in corners:
                problems.add(f"lane skew log line {number}: {side} table of {name} before its corner line")
                section = None
                continue
            section = (side, name, edge)
            if edge in corners[name][side]:
                problems.add(f"lane skew log: {side} {name} {edge} appears twice")
            corners[name][side][edge] = {}
            continue
        match = re.fullmatch(r"lane skew: (.+)", line)
        if match:
            section = None
            if "failures" in match.group(1):
                problems.add(f"lane skew log line {number}: {line}")
            continue
        if section is None:
            continue
        if line == "":
            section = None
            continue
        if re.match(r"(PASS|FAIL) ", line):
            corners[section[1]]["verdicts"].append(line)
            continue
        side, name, edge = section
        kinds = ["west_heading", "west_reference", "west_row"] if side == "west" else \
            ["east_clock", "east_other", "east_heading", "east_row"]
        for kind in kinds:
            match = re.fullmatch(patterns[kind], line)
            if match:
                break
        else:
            problems.add(f"lane skew log line {number} not understood in the {side} {name} {edge} table: {line}")
            continue
        rows = corners[name][side][edge]
        if kind == "west_row":
            lane, flop, late, early = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            if lane not in WEST_LANES or lane in rows:
                problems.add(f"lane skew log line {number}: unexpected or repeated west lane {lane}")
                continue
            rows[lane] = {"flop": flop, "late": late, "early": early}
        elif kind == "east_row":
            lane = match.group(1)
            if lane not in EAST_LANES or lane in rows:
                problems.add(f"lane skew log line {number}: unexpected or repeated east lane {lane}")
                continue
            values = [float(value) for value in match.groups()[2:]]
            rows[lane] = {"flop": match.group(2), "late": values[4], "early": values[5]}
        elif kind == "east_clock":
            corners[name]["clock"][edge] = {"late": float(match.group(2)), "early": float(match.group(3))}
        elif kind == "east_other":
            corners[name]["other"].append(edge)
    return corners


def spread(values):
    return max(values) - min(values)


def lane_skew(arguments):
    problems = Problems()
    limit = east_limit(arguments.limits, problems)
    log = read_lane_log(arguments.log, problems)
    stated = log.pop("limits", {}).get("east")
    if limit is not None and stated is not None and stated != limit:
        problems.add(f"lane skew log states an east limit of {stated} ns, the locked limits {limit} ns")
    if limit is None:
        limit = stated if stated is not None else 0.0
    misses = []
    summary = []
    sections = []
    bases = set()

    for corner in CORNERS:
        data = log.get(corner)
        if data is None:
            problems.add(f"lane skew log has no corner {corner}")
            data = {"west": {}, "east": {}, "clock": {}, "other": [], "verdicts": [], "database": None,
                    "basis": None}
        elif not same_path(data["database"], arguments.database):
            problems.add(f"lane skew log measured {data['database']} at {corner}, not {arguments.database}")
        if data["basis"]:
            bases.add(data["basis"])
        table_path = Path(arguments.tables) / f"{corner}.txt"
        table = read_table(table_path, corner, arguments.database, problems)

        # west
        west_rows = []
        columns = {}
        for edge in EDGES:
            rows = data["west"].get(edge)
            if rows is None:
                problems.add(f"west {corner} {edge}: no table in the log")
                rows = {}
            for lane in WEST_LANES:
                if lane not in rows:
                    problems.add(f"west {corner} {edge} {lane}: missing")
            for side in ("late", "early"):
                columns[(edge, side)] = [rows[lane][side] for lane in WEST_LANES if lane in rows]
        for lane in WEST_LANES:
            cells = [lane]
            for edge in EDGES:
                rows = data["west"].get(edge, {})
                cells += [ns(rows[lane][side]) if lane in rows else "none" for side in ("late", "early")]
            west_rows.append(cells)
        spreads = {}
        for key, values in columns.items():
            spreads[key] = spread(values) if values else None
        for side in ("late", "early"):
            values = columns[("rising", side)] + columns[("falling", side)]
            spreads[("both", side)] = spread(values) if values else None
        spread_cells = ["Spread"]
        within_cells = [f"Within {WEST_SPREAD_NS} ns"]
        for edge in EDGES:
            for side in ("late", "early"):
                value = spreads[(edge, side)]
                spread_cells.append(f"{value:.3f}" if value is not None else "none")
                ok = value is not None and value <= WEST_SPREAD_NS
                within_cells.append("yes" if ok else "no")
                if value is not None and not ok:
                    misses.append(f"west {corner} {edge} {side} spread {value:.3f} ns > {WEST_SPREAD_NS} ns")
        for side in ("late", "early"):
            value = spreads[("both", side)]
            if value is not None and value > WEST_SPREAD_NS:
                misses.append(f"west {corner} both edges {side} spread {value:.3f} ns > {WEST_SPREAD_NS} ns")
        west_rows += [spread_cells, within_cells]

        # east
        east_rows = []
        worst_late = None
        worst_early = None
        for lane in EAST_LANES:
            entry = table.get(lane)
            if entry is None:
                problems.add(f"east {corner} {lane}: missing from the table")
                east_rows.append([lane] + ["none"] * 4 + ["no"])
                continue
            cells = [lane]
            within = True
            for edge in EDGES:
                values = entry["values"].get(edge)
                if values is None:
                    cells += ["none", "none"]
                    within = False
                    continue
                late, early = values
                cells += [ns(late), ns(early)]
                logged = data["east"].get(edge, {}).get(lane)
                if logged is None:
                    problems.add(f"east {corner} {edge} {lane}: missing from the log")
                elif abs(logged["late"] - late) > 0.0015 or abs(logged["early"] - early) > 0.0015:
                    problems.add(f"east {corner} {edge} {lane}: log gives {logged['late']:+.3f}/"
                                 f"{logged['early']:+.3f} ns, table {late:+.3f}/{early:+.3f} ns")
                if late > limit or early < -limit:
                    within = False
                    misses.append(f"east {corner} {edge} {lane} late {late:+.3f} ns, early {early:+.3f} ns, "
                                  f"outside +/-{limit} ns")
                worst_late = late if worst_late is None else max(worst_late, late)
                worst_early = early if worst_early is None else min(worst_early, early)
            if (entry["within"] == "yes") != within and entry["values"].keys() == set(EDGES):
                problems.add(f"east {corner} {lane}: the table says within {entry['within']}, the values say "
                             f"{'yes' if within else 'no'}")
            cells.append("yes" if within else "no")
            east_rows.append(cells)
        for edge in EDGES:
            if edge not in data["east"]:
                problems.add(f"east {corner} {edge}: no table in the log")
            if edge not in data["clock"]:
                problems.add(f"east {corner} {edge}: no tx_clk edge in the log")

        west_ok = all(value is not None and value <= WEST_SPREAD_NS for value in spreads.values())
        east_ok = all(row[-1] == "yes" for row in east_rows)
        summary.append([corner] + [f"{spreads[(edge, side)]:.3f}" if spreads[(edge, side)] is not None else "none"
                                   for edge in ("rising", "falling", "both") for side in ("late", "early")]
                       + [ns(worst_late) if worst_late is not None else "none",
                          ns(worst_early) if worst_early is not None else "none",
                          "yes" if west_ok and east_ok else "no"])
        sections.append((corner, data, west_rows, east_rows))

    text = [f".. written by {GENERATOR} lane-skew from {arguments.database} at commit {arguments.commit}", "",
            "Lane skew", "=========", ""]
    basis = ", ".join(sorted(bases)) if bases else "unknown parasitics"
    text += wrap(f"The tables give the capture delay of every west lane and the switching time of every east lane "
                 f"against tx_clk, on both rx_clk edges, at the slow, typical and fast corners. `make lane-skew` "
                 f"measured them with flow/lane_skew.tcl on {arguments.database} ({basis}), one corner per "
                 f"session. The specification allows the capture delays of the west lanes to differ by at most "
                 f"{WEST_SPREAD_NS} ns at any corner, and every east lane to switch within {limit} ns of the tx_clk "
                 f"edge at the pins at every corner.")
    text.append("")
    if misses:
        text += wrap(f"{len(misses)} values miss the limits. They are marked no in the tables:")
        text.append("")
        text += [f"- {miss}" for miss in misses]
    elif not problems.items:
        text += wrap("Every lane is within the limits at every corner and on both edges.")
    else:
        text += wrap("No value in the tables misses the limits.")
    text.append("")
    if problems.items:
        text += wrap("The tables are incomplete or in doubt, because the generator found these faults in its "
                     "inputs:")
        text.append("")
        text += [f"- {problem}" for problem in problems.items]
        text.append("")
    text += list_table("Spread of the west capture delays and east extremes (ns)",
                       ["Corner", "West rising, late", "West rising, early", "West falling, late",
                        "West falling, early", "West both edges, late", "West both edges, early", "East latest",
                        "East earliest", "Within limits"], summary)
    text += ["Method", "------", ""]
    text += wrap("A west lane's capture delay is its data delay from the pin to the capture flop's D minus the "
                 "rx_clk delay from the rx_clk pin to the flop's CLK, both from the edge at the pins and with the "
                 "constraints' driving cell. Late is the late data delay minus the early clock delay, and early is "
                 "the early data delay minus the late clock delay. The spread is taken over the 13 lanes for late "
                 "and early values separately, on each edge and over both edges together, since the AFE trims one "
                 "phase for both edges.")
    text.append("")
    text += wrap("An east lane's offset is its switching time at the pin minus the tx_clk edge at its pin, both "
                 "launched by the same rx_clk edge. Late is the late lane minus the early tx_clk, and early is the "
                 "early lane minus the late tx_clk, with the common clock path credited. Each value is the worse "
                 "of the lane's rise and fall at the pin.")
    text.append("")
    others = [f"{corner} {edge}" for corner, data, _, _ in sections for edge in data["other"]]
    if others:
        text += wrap("The timer also reaches a tx_clk edge from rx_clk's opposite edge, which the measurement leaves "
                     "out (" + ", ".join(others) + ").")
        text.append("")
    for corner, data, west_rows, east_rows in sections:
        title = f"Corner {corner}"
        text += [title, "-" * len(title), ""]
        clock = data["clock"]
        if set(clock) == set(EDGES):
            text += wrap(f"tx_clk rises {clock['rising']['early']:.3f} to {clock['rising']['late']:.3f} ns and "
                         f"falls {clock['falling']['early']:.3f} to {clock['falling']['late']:.3f} ns after rx_clk "
                         f"at its pin.")
            text.append("")
        text += list_table(f"West capture delays, {corner} (ns)",
                           ["Lane", "Rising, late", "Rising, early", "Falling, late", "Falling, early"], west_rows)
        text += list_table(f"East lanes against tx_clk, {corner} (ns)",
                           ["Lane", "Rising, late", "Rising, early", "Falling, late", "Falling, early",
                            f"Within \u00b1{limit} ns"], east_rows)
    return text, misses, problems.items


# gate-level latency

def latency_text(latencies, latency):
    groups = {}
    for slot, value in sorted(latencies.items(), key=lambda item: int(item[0])):
        groups.setdefault(value, []).append(int(slot))
    if len(groups) == 1:
        value, slots = next(iter(groups.items()))
        return f"{value:,} (all {len(slots)})" if isinstance(value, int) else f"{value} (all {len(slots)})"
    parts = []
    for value, slots in sorted(groups.items(), key=lambda item: (item[0] != latency, str(item[0]))):
        label = f"{value:,}" if isinstance(value, int) else str(value)
        if value == latency:
            parts.append(f"{label} ({len(slots)} words)")
        else:
            parts.append(f"{label} (slots {', '.join(str(slot) for slot in slots)})")
    return ", ".join(parts)


def gate_latency(arguments):
    problems = Problems()
    try:
        summary = json.loads(Path(arguments.summary).read_text())
    except (OSError, json.JSONDecodeError) as error:
        problems.add(f"summary {arguments.summary} not read: {error}")
        summary = {}
    latency = summary.get("latency", 1408)
    slots = summary.get("slots", 0)
    facts = summary.get("facts", {})
    runs = summary.get("runs", [])
    misses = []
    # the runner's failures of single runs come again below from the runs themselves
    for failure in summary.get("failures", []):
        if not re.match(r"\w+ phase \d+: ", failure):
            problems.add(f"runner: {failure}")
    corners = summary.get("corners", [])
    if corners != ["slow", "fast"]:
        problems.add(f"the run covers corners {corners}, not slow and fast")
    phases = summary.get("phases", [])
    if phases != list(range(8)):
        problems.add(f"the run covers phases {phases}, not 0 to 7")
    if summary.get("plain_phases"):
        problems.add("the phases were not moved to pointer crossings")
    if summary and not same_path(summary.get("netlist", ""), arguments.netlist):
        problems.add(f"the run simulated {summary.get('netlist')}, not {arguments.netlist}")

    tables = []
    hits = []
    for corner in ["slow", "fast"]:
        rows = []
        corner_runs = {run["phase"]: run for run in runs if run["corner"] == corner}
        read_hits = 0
        for phase in range(8):
            run = corner_runs.get(phase)
            if run is None:
                problems.add(f"{corner} phase {phase}: no run")
                rows.append([str(phase)] + ["none"] * 6 + ["no run"])
                continue
            latencies = run.get("latencies", {})
            missing = [slot for slot in range(slots) if str(slot) not in latencies]
            if missing:
                problems.add(f"{corner} phase {phase}: {len(missing)} words without a latency, first slot "
                             f"{missing[0]}")
            wrong = {slot: value for slot, value in latencies.items() if value != latency}
            for slot, value in sorted(wrong.items(), key=lambda item: int(item[0])):
                misses.append(f"{corner} phase {phase} slot {slot}: latency {value}")
            for problem in run.get("problems", []):
                problems.add(f"{corner} phase {phase}: {problem}")
            crossing = run.get("crossing", {})
            read_hits += crossing.get("window_read", 0)
            counts = run.get("counts") or {}
            passed = not wrong and not missing and not run.get("problems")
            rows.append([str(phase), f"{run['offset']:.3f}" if run.get("offset") is not None else "none",
                         str(len(latencies)), latency_text(latencies, latency) if latencies else "none",
                         str(counts.get("unique", "none")), str(crossing.get("window", "none")),
                         str(crossing.get("window_read", "none")), "pass" if passed else "FAIL"])
            target = run.get("target") or {}
            for hit in crossing.get("hits", []):
                window = facts.get(corner, {}).get("windows", {}).get(f"{hit['bit']} {hit['direction']}", {})
                hits.append([corner, str(phase), str(hit["write"]) + (" (placed)" if hit["write"] ==
                                                                       target.get("write") else ""),
                             f"{hit['bit']}, {hit['direction']}", f"{hit['margin']:.4f}",
                             f"{-window.get('hold', 0.0):.4f} to {window.get('setup', 0.0):.4f}", str(hit["edge"]),
                             "yes" if hit["pop"] else "no", "yes" if hit["load"] else "no"])
        if corner_runs and not read_hits:
            problems.add(f"{corner}: no phase put a measured write-pointer change into the synchronizer's window "
                         f"in a core cycle with a read")
        tables.append((corner, rows))

    text = [f".. written by {GENERATOR} gate-latency from {arguments.netlist} ({arguments.database}) at commit "
            f"{arguments.commit}", "", "Gate-level latency", "==================", ""]
    text += wrap(f"`make gate-latency` simulated the final netlist in Icarus Verilog with the testbench "
                 f"tb/iex_latency_tb.sv, through tests/gate_latency.py, with delays that sign-off's parasitics give "
                 f"at the slow corner (late values) and the fast corner (early values). Each run drives the quiet "
                 f"case at the west pins and compares the east word of each of the first {slots} slots with the "
                 f"reference model. A word's latency is the distance, in rx_clk periods, to the model word that it "
                 f"equals. The specification requires exactly {latency:,} rx_clk periods whatever the core_clk "
                 f"phase.")
    text.append("")
    if misses or problems.items:
        text += wrap(f"The run misses the specification or is incomplete ({len(misses)} word latencies, "
                     f"{len(problems.items)} other faults):")
        text.append("")
        text += [f"- {item}" for item in misses + problems.items]
    else:
        text += wrap(f"Every word left exactly {latency:,} rx_clk periods after its sample, at all eight phases "
                     f"and both corners.")
    text.append("")
    text += ["Phases", "------", ""]
    text += wrap("rx_clk (32.552 ns) and core_clk (12.5 ns) drift against each other, so the phase offset only sets "
                 "where the run starts, and each write of the sample FIFO meets the core clock at its own point. "
                 "Since 48 rx_clk periods come within 4 ps of 125 core periods, the measured writes meet the core "
                 "clock at only about 48 points, about 0.26 ns apart, which is wider than the synchronizer's window. "
                 "Phase k starts core_clk within the k-th eighth of the core period after the first rx_clk edge. A "
                 "short calibration run at offset 0 gives the delays of the write pointer and of the core clock at "
                 "the first flop of the pointer's synchronizer, and the offset of phase k is the earliest one in its "
                 "eighth that puts one of the measured writes into the middle of that flop's setup and hold window "
                 "(marked placed in the table below). The testbench lists every pointer change with its margin before the "
                 "core_clk edge whose flop took it, and whether the read pointer moved at that edge or the word was "
                 "taken at it. A change inside the window with either is the case of a pointer that crosses in the "
                 "same core cycle as a read.")
    text.append("")
    for corner, rows in tables:
        text += list_table(f"Latency at the {corner} corner",
                           ["Phase", "core_clk offset (ns)", "Words", "Latency, rx_clk periods (words)",
                            "Single match", "Pointer changes in the window", "In a read cycle", "Result"], rows)
    if hits:
        text += list_table("Measured pointer changes inside the synchronizer's window",
                           ["Corner", "Phase", "Write", "Bit, direction", "Margin before the edge (ns)",
                            "Window before the edge (ns)", "core_clk edge", "Read pointer moves at the edge",
                            "Word taken at the edge"], hits)
    text += ["Not checked", "-----------", ""]
    slow = facts.get("slow", {})
    dropped = slow.get("dropped", {})
    macros = sum(count for cell, count in dropped.items() if cell.startswith("sky130_sram"))
    text += wrap(f"Icarus Verilog runs no timing check. It leaves out the {count(slow.get('model_checks'))} "
                 f"checks in the kit's cell models and the {count(slow.get('sdf_checks'))} TIMINGCHECK entries "
                 f"of the SDF, so a setup, hold or pulse width violation neither is reported nor makes a flop "
                 f"unknown. A flop whose D changes inside its window takes the new value at the clock edge, so the "
                 f"simulation shows one outcome of a marginal capture and never a metastable one. The kit's "
                 f"synchronizer flop has a negative hold time, so a change between the end of its window and the "
                 f"clock edge is taken at that edge in simulation and at the next edge in silicon.")
    text.append("")
    text += wrap(f"The SRAM models of the testbench have no specify block, so the SDF delays of the {macros} macros "
                 f"are left out and the macros answer without delay. Their timing rests on sign-off's static "
                 f"analysis with the typical-only views.")
    text.append("")
    text += wrap("Words that equal several model words within 64 rx_clk periods take the nearest match, so their "
                 "latency holds by construction. Only the words counted under single match show their latency "
                 "directly. The typical corner, clock jitter, the register port (idle) and other input cases are "
                 "not simulated.")
    text.append("")
    return text, misses, problems.items


def count(value):
    return f"{value:,}" if isinstance(value, int) else "unknown number of"


def wrap(paragraph, width=118):
    lines = []
    line = ""
    for word in paragraph.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="run records from the lane skew and gate-level latency checks")
    commands = parser.add_subparsers(dest="command", required=True)
    lane = commands.add_parser("lane-skew")
    lane.add_argument("--log", required=True, help="output of make lane-skew")
    lane.add_argument("--tables", required=True, help="folder of the per-corner tables")
    lane.add_argument("--limits", required=True, help="locked limits")
    gate = commands.add_parser("gate-latency")
    gate.add_argument("--summary", required=True, help="summary.json of tests/gate_latency.py")
    gate.add_argument("--netlist", required=True, help="netlist that was simulated")
    for command in (lane, gate):
        command.add_argument("--database", required=True)
        command.add_argument("--commit", required=True)
        command.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text, misses, problems = lane_skew(arguments) if arguments.command == "lane-skew" else gate_latency(arguments)
    while text and text[-1] == "":
        text.pop()
    arguments.out.write_text("\n".join(text) + "\n", encoding="utf-8")
    for miss in misses:
        print(f"MISS {miss}")
    for problem in problems:
        print(f"FAULT {problem}")
    if misses or problems:
        print(f"RUN TABLES FAIL: {arguments.command}, {len(misses)} misses and {len(problems)} faults, "
              f"written to {arguments.out}")
        return 1
    print(f"RUN TABLES PASS: {arguments.command}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
