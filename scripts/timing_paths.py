# Timing paths of the routed layout

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

SESSIONS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))
SPEF_FILES = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}
LIBERTY_FILES = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
CLOCKS = ("core_clk", "fabric_clk")
WORST_PATHS = 5
STALL_COPIES = 14
STALL_SUFFIX = ".stall$_DFF_PP1_"
NEAR_WORST_NS = 0.3
RESIDUAL_NS = 0.002
REACHED = ("tree", "logic")
GATE_FIELDS = ["distance_um", "registers", "srams", "gates", "diodes", "other"]
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
KIT_CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"


class ParseError(Exception):
    pass


# Path reports of the timer
NUMBER = r"-?\d+\.\d+"
POINT = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER}) ([ ^v]) (\S.*)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
CHECK_LINES = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
}


class TimingPath:
    def __init__(self, source):
        self.source = source
        self.startpoint = self.start_note = self.endpoint = self.end_note = ""
        self.group = self.type = None
        self.launch_edge = self.launch_latency = 0.0
        self.capture_edge = self.capture_latency = None
        self.input_delay = self.port_drive = self.output_delay = 0.0
        self.uncertainty = self.crpr = self.check_time = 0.0
        self.check = None
        self.bound = None
        self.cells = self.wires = 0.0
        self.cell_arcs = []
        self.wire_arcs = []
        self.points = []
        self.arrival = self.required = self.slack = None
        self.end_cell = ""
        self.at_port = False

    @property
    def end_pin(self):
        return self.points[-1][2] if self.points else self.endpoint

    @property
    def setup(self):
        return self.type == "max"

    @property
    def period(self):
        edge = self.bound if self.bound is not None else (self.capture_edge or 0.0)
        return edge - self.launch_edge

    @property
    def skew(self):
        return (self.capture_latency or 0.0) - self.launch_latency

    @property
    def external(self):
        return self.input_delay + self.port_drive - self.output_delay

    # Terms with the sign they carry in the slack
    def terms(self):
        if self.setup:
            return {"period": self.period, "skew": self.skew, "crpr": self.crpr, "uncertainty": -self.uncertainty,
                    "check": -self.check_time, "external": self.external, "cells": self.cells, "wires": self.wires}
        return {"period": self.period, "skew": self.skew, "crpr": -self.crpr, "uncertainty": self.uncertainty,
                "check": self.check_time, "external": self.external, "cells": self.cells, "wires": self.wires}

    def predicted_slack(self):
        t = self.terms()
        if self.setup:
            return (t["period"] + t["skew"] + t["crpr"] - t["uncertainty"] - t["check"] - t["external"]
                    - t["cells"] - t["wires"])
        return (t["cells"] + t["wires"] + t["external"] - t["period"] - t["skew"] + t["crpr"] - t["uncertainty"]
                - t["check"])

    def residual(self):
        return self.slack - self.predicted_slack()

    def kind(self):
        if self.bound is not None:
            return "max delay" if self.setup else "min delay"
        if "output port" in self.end_note:
            return "output"
        if "clock gating" in self.end_note:
            return "gate enable"
        if self.end_cell.startswith("RM_IHPSG13"):
            return "SRAM " + self.check
        return self.check

    def depth(self, buffer_cells):
        logic = buffers = 0
        for index, (instance, cell, _) in enumerate(self.cell_arcs):
            if index == 0 and instance == self.startpoint:
                continue
            if cell in buffer_cells:
                buffers += 1
            else:
                logic += 1
        return logic, buffers


def parse_paths(lines, source):
    body = [line for line in lines if line.strip()]
    if body == ["No paths found."]:
        return []
    paths = []
    path = None
    side = None
    data = []
    for number, line in enumerate(lines, 1):
        where = f"{source}, line {number}"
        text = line.strip()
        if line.startswith("Startpoint: "):
            path = TimingPath(source)
            paths.append(path)
            path.startpoint, _, path.start_note = line[12:].partition(" ")
            side = "head"
            last = "start"
            continue
        if path is None:
            raise ParseError(f"{where}: text before the first path: {line!r}")
        if side == "head":
            if line.startswith("Endpoint: "):
                path.endpoint, _, path.end_note = line[10:].partition(" ")
                last = "end"
            elif text.startswith("(") and text.endswith(")") and last in ("start", "end"):
                if last == "start":
                    path.start_note = text
                else:
                    path.end_note = text
                last = None
            elif line.startswith("Path Group: "):
                path.group = line[12:]
            elif line.startswith("Path Type: ") and line[11:] in ("max", "min"):
                path.type = line[11:]
            elif text == "" or text.split() == ["Delay", "Time", "Description"]:
                pass
            elif re.fullmatch(r"-+", text):
                side = "arrival"
                data = []
            else:
                raise ParseError(f"{where}: unparsed header line: {line!r}")
            continue
        if side == "summary":
            if re.fullmatch(r"-+", text) or text == "":
                continue
            match = POINT.match(line)
            if not match or match.group(1) is not None:
                raise ParseError(f"{where}: unparsed summary line: {line!r}")
            value, description = float(match.group(2)), match.group(4)
            if description == "data required time" and abs(value - path.required) < 1e-9:
                continue
            if description == "data arrival time" and abs(value + path.arrival) < 1e-9:
                continue
            if description.startswith("slack ("):
                path.slack = value
                side = "done"
                continue
            raise ParseError(f"{where}: unparsed summary line: {line!r}")
        if side == "done":
            if text:
                raise ParseError(f"{where}: text after the slack: {line!r}")
            continue
        if text == "":
            continue
        match = POINT.match(line)
        if not match:
            raise ParseError(f"{where}: unparsed path line: {line!r}")
        increment = float(match.group(1)) if match.group(1) is not None else None
        value = float(match.group(2))
        description = match.group(4)
        if side == "arrival":
            if description == "data arrival time" and increment is None:
                path.arrival = value
                finish_data(path, data, where)
                side = "required"
            elif re.fullmatch(r"clock \S+ \((rise|fall) edge\)", description) and increment is not None:
                path.launch_edge = increment
            elif description in ("clock network delay (propagated)", "clock network delay (ideal)",
                                 "clock source latency") and increment is not None:
                path.launch_latency += increment
            elif description == "input external delay" and increment is not None:
                path.input_delay += increment
            elif PIN.match(description) and increment is not None:
                data.append((increment, value, PIN.match(description).groups()))
            else:
                raise ParseError(f"{where}: unparsed arrival line: {line!r}")
        elif side == "required":
            if description == "data required time" and increment is None:
                path.required = value
                side = "summary"
            elif re.fullmatch(r"clock \S+ \((rise|fall) edge\)", description) and increment is not None:
                path.capture_edge = increment
            elif description in ("clock network delay (propagated)", "clock network delay (ideal)",
                                 "clock source latency") and increment is not None:
                path.capture_latency = (path.capture_latency or 0.0) + increment
            elif description == "clock uncertainty" and increment is not None:
                path.uncertainty += increment
            elif description == "clock reconvergence pessimism" and increment is not None:
                path.crpr += increment
            elif description in CHECK_LINES and increment is not None:
                path.check = CHECK_LINES[description]
                path.check_time += increment
            elif description in ("max_delay", "min_delay") and increment is not None:
                path.bound = increment
            elif description == "output external delay" and increment is not None:
                path.output_delay += increment
                path.at_port = True
            elif PIN.match(description) and increment is None:
                path.end_cell = PIN.match(description).group(2)
            else:
                raise ParseError(f"{where}: unparsed required line: {line!r}")
    for path in paths:
        if path.slack is None or path.type is None or path.required is None:
            raise ParseError(f"{source}: a path to {path.endpoint or '?'} ends early")
        if path.check is None and path.bound is None and not path.at_port:
            raise ParseError(f"{source}: the path to {path.endpoint} has no check")
        if path.check is None:
            path.check = "setup" if path.setup else "hold"
    if not paths:
        raise ParseError(f"{source}: no path in the report")
    return paths


# Split the data path into cell arcs and wires
# A step between two pins of one instance is a cell arc, and a step onto
# another instance or a port is a wire. The endpoint is always reached by a
# wire, also where a register feeds itself.
def finish_data(path, data, where):
    if not data:
        raise ParseError(f"{where}: the path has no points")
    previous = None
    for index, (increment, arrival, (name, kind)) in enumerate(data):
        path.points.append((increment, arrival, name, kind))
        port = kind in ("in", "out")
        instance = None if port else name.rpartition("/")[0]
        if index == 0:
            if kind == "in":
                path.port_drive += increment
            elif abs(increment) > 1e-6:
                raise ParseError(f"{where}: the path starts with a step of {increment} ns at {name}")
        elif index == len(data) - 1 or port or instance != previous:
            path.wires += increment
            path.wire_arcs.append((name, kind, increment))
        else:
            path.cells += increment
            path.cell_arcs.append((instance, kind, increment))
        previous = instance
    if data[-1][2][1] == "in":
        raise ParseError(f"{where}: the path ends at an input port")


def check_sums(path):
    arrival = (path.launch_edge + path.launch_latency + path.input_delay + path.port_drive + path.cells
               + path.wires)
    problems = []
    if abs(arrival - path.arrival) > RESIDUAL_NS:
        problems.append(f"arrival adds up to {arrival:.6f} ns, the timer has {path.arrival:.6f} ns")
    if abs(path.residual()) > RESIDUAL_NS:
        problems.append(f"terms add up to {path.predicted_slack():.6f} ns, the slack is {path.slack:.6f} ns")
    return problems


# Records of one session
class Session:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.inputs = []
        self.unannotated = []
        self.unconnected = []
        self.buffer_cells = set()
        self.worst = {}
        self.reports = {}
        self.stall_count = None
        self.stall = {}
        self.complete = False


def stall_entry(session, name):
    return session.stall.setdefault(name, {"gates": {}, "enables": [], "endpoints": []})


def read_records(path, mode, corner):
    session = Session(mode, corner)
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{path}, line {index + 1}"
        words = line.split()
        index += 1
        if not words:
            raise ParseError(f"{where}: empty line")
        kind = words[0]
        if kind == "report" and len(words) >= 3 and words[1] == "begin":
            tag = tuple(words[2:])
            body = []
            while index < len(lines) and lines[index].startswith("|"):
                body.append(lines[index][2:])
                index += 1
            if index >= len(lines) or lines[index] != "report end":
                raise ParseError(f"{path}: report {' '.join(tag)} is not closed")
            index += 1
            if tag in session.reports:
                raise ParseError(f"{where}: report {' '.join(tag)} given twice")
            session.reports[tag] = body
        elif kind == "session" and words[1:] == [mode, corner]:
            pass
        elif kind == "input" and len(words) == 3:
            session.inputs.append((words[1], words[2]))
        elif kind == "unannotated" and len(words) == 3:
            session.unannotated.append((words[1], words[2]))
        elif kind == "unconnected" and len(words) == 3:
            session.unconnected.append((words[1], words[2]))
        elif kind == "buffer_cell" and len(words) == 2:
            session.buffer_cells.add(words[1])
        elif re.fullmatch(rf"worst slack (max|min) {NUMBER}", line):
            session.worst[words[2]] = float(words[3])
        elif kind == "stall_copies" and len(words) == 2 and words[1].isdigit():
            session.stall_count = int(words[1])
        elif kind == "stall" and len(words) >= 4:
            read_stall(session, words, where)
        elif line == "complete":
            session.complete = True
        else:
            raise ParseError(f"{where}: unparsed line: {line!r}")
    return session


def read_stall(session, words, where):
    name, key, values = words[1], words[2], words[3:]
    entry = stall_entry(session, name)
    integer_keys = ("direct", "diodes", "buffers", "tree_sinks")
    if key in integer_keys and len(values) == 1 and values[0].isdigit():
        entry[key] = int(values[0])
    elif key in ("net_um", "tree_um") and len(values) == 1 and re.fullmatch(r"\d+\.\d", values[0]):
        entry[key] = float(values[0])
    elif key == "gate" and len(values) == 14 and values[1] in REACHED and values[2::2] == GATE_FIELDS \
            and re.fullmatch(r"\d+\.\d", values[3]) and all(value.isdigit() for value in values[5::2]):
        entry["gates"][values[0]] = {"reached": values[1], "distance_um": float(values[3])}
        entry["gates"][values[0]].update(zip(values[4::2], map(int, values[5::2])))
    elif key == "enable" and len(values) == 2 and values[1] in REACHED:
        entry["enables"].append((values[0], values[1]))
    elif key == "endpoint" and len(values) == 2:
        entry["endpoints"].append((values[0], values[1]))
    else:
        raise ParseError(f"{where}: unparsed stall line: {' '.join(words)!r}")


# Run one corner and mode in a session of its own
def run_session(mode, corner, layout, definition, spef, cell_liberty, sdc, out):
    records = out / f"{mode}_{corner}.txt"
    log_path = out / f"{mode}_{corner}.log"
    records.unlink(missing_ok=True)
    environment = dict(os.environ, TIMING_MODE=mode, TIMING_CORNER=corner, TIMING_DEF=str(definition.resolve()),
                       TIMING_SPEF=str(spef.resolve()), TIMING_CELL_LIBERTY=str(cell_liberty.resolve()),
                       TIMING_SDC=str(sdc), TIMING_OUT=str(records.resolve()))
    command = shlex.split(layout) + ["scripts/timing_paths.tcl"]
    print(f"timing paths: {mode} {corner}: {' '.join(command)}")
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    seconds = time.time() - start
    print(f"timing paths: {mode} {corner}: exit {status} after {seconds:.1f} s, log {log_path}")
    problems = []
    if status != 0:
        problems.append(f"{mode} {corner}: the session ended with exit {status}")
    errors = [line for line in log_path.read_text(errors="replace").splitlines()
              if line.startswith("[ERROR") or line.startswith("Error")]
    problems += [f"{mode} {corner}: {line}" for line in errors[:5]]
    if not records.exists():
        problems.append(f"{mode} {corner}: no records written")
        return None, seconds, problems
    session = read_records(records, mode, corner)
    if not session.complete:
        problems.append(f"{mode} {corner}: the records end early")
    return session, seconds, problems


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Text helpers
def literal(name):
    return f"``{name.replace(chr(92), '')}``"


def kit_path(path):
    """A path under the kit as $PDK_ROOT/..., so that a record names no machine's folders."""
    root = os.environ.get("PDK_ROOT", "")
    try:
        return "$PDK_ROOT/" + str(Path(path).resolve().relative_to(Path(root).resolve()))
    except ValueError:
        return str(path)


def ns(value, scale=1.0):
    text = f"{value * scale:.3f}"
    return text[1:] if re.fullmatch(r"-0\.0+", text) else text


def region(copy):
    return copy[:-len(STALL_SUFFIX)] if copy.endswith(STALL_SUFFIX) else copy


def grid_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    def line(row):
        return "| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |"
    lines = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        lines += [line(row), rule]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


# Group endpoint names by their pattern, so a bus counts once
def endpoint_summary(endpoints):
    groups = {}
    for pin, _ in endpoints:
        groups.setdefault(re.sub(r"\[\d+\]", "[*]", pin), []).append(pin)
    return {members[0] if len(members) == 1 else pattern: len(members) for pattern, members in groups.items()}


def reached(enables):
    ways = [enable["reached"] for enable in enables]
    if not ways:
        return "0"
    logic = ways.count("logic")
    return f"{len(ways)}" + ("" if not logic else " via logic" if logic == len(ways) else f" ({logic} via logic)")


def limits(path, count=3):
    arcs = sorted(path.cell_arcs, key=lambda arc: -arc[2])[:count]
    wires = sorted(path.wire_arcs, key=lambda arc: -arc[2])[:1]
    parts = [f"{instance} ({cell}) {delay:.3f} ns" for instance, cell, delay in arcs]
    parts += [f"wire to {name} {delay:.3f} ns" for name, _, delay in wires]
    return parts


def worst_path(session, tag, problems):
    if tag not in session.reports:
        problems.append(f"{session.mode} {session.corner}: report {' '.join(tag)} is missing")
        return None
    source = f"{session.mode} {session.corner} {' '.join(tag)}"
    paths = parse_paths(session.reports[tag], source)
    if not paths:
        problems.append(f"{source}: no path found")
        return None
    for path in paths:
        problems += [f"{path.source}: {problem}" for problem in check_sums(path)]
    return min(paths, key=lambda path: path.slack)


# Stall table
def stall_tables(slow, fast, problems, log):
    lines = heading("Stall copies", "=")
    block_setup = slow.worst.get("max")
    block_hold = fast.worst.get("min")
    if block_setup is None or block_hold is None:
        problems.append("the worst slack of the block is missing")
        return lines
    for session in (slow, fast):
        if session.stall_count != STALL_COPIES or len(session.stall) != STALL_COPIES:
            problems.append(f"func {session.corner}: {len(session.stall)} stall copies found, "
                            f"{STALL_COPIES} expected")
    copies = sorted(slow.stall)
    if sorted(fast.stall) != copies:
        problems.append("the stall copies differ between the corners")
        return lines

    slack_rows = []
    shape_rows = []
    notes = []
    stall_paths = []
    for copy in copies:
        entry = slow.stall[copy]
        other = fast.stall[copy]
        for key in ("direct", "buffers", "tree_sinks", "net_um", "tree_um", "gates", "enables"):
            if key not in entry:
                problems.append(f"stall {copy}: {key} is missing")
            elif entry[key] != other.get(key):
                problems.append(f"stall {copy}: {key} differs between the corners")
        slacks = []
        for part, present in (("into", True), ("gates", bool(entry["gates"])), ("enables", bool(entry["enables"]))):
            for session in (slow, fast):
                if not present:
                    slacks.append("none")
                    continue
                path = worst_path(session, ("stall", copy, part), problems)
                if path is None:
                    slacks.append("missing")
                    continue
                slacks.append(ns(path.slack))
                if session is slow:
                    stall_paths.append((path.slack, copy, part, path))
        slack_rows.append([literal(region(copy))] + slacks)
        log(f"timing paths: stall {region(copy)}: {' '.join(slacks)}")

        gates = entry["gates"]
        registers = sum(sinks["registers"] for sinks in gates.values())
        srams = sum(sinks["srams"] for sinks in gates.values())
        behind = f"{registers}" + (f" and {srams} SRAM" if srams else "")
        tree = f"{entry.get('tree_um', 0.0):.1f}" if entry.get("buffers") else "unbuffered"
        reach = max((sinks["distance_um"] for sinks in gates.values()), default=0.0)
        shape_rows.append([literal(region(copy)), str(entry.get("direct", "?")), str(entry.get("buffers", "?")),
                           str(entry.get("tree_sinks", "?")), reached(gates.values()),
                           reached({"reached": how} for _, how in entry["enables"]), str(len(entry["endpoints"])),
                           f"{entry.get('net_um', 0.0):.1f}", tree, f"{reach:.0f}", behind])
        for sinks in gates.values():
            if sinks["other"]:
                notes.append(f"The clock gate of {literal(region(copy))} drives {sinks['other']} pins that are no "
                             "register clock.")
        summary = endpoint_summary(entry["endpoints"])
        scan = {pattern: count for pattern, count in summary.items() if pattern.endswith("/SCD")}
        logic = {pattern: count for pattern, count in summary.items() if pattern not in scan}
        if logic:
            listed = ", ".join(f"{count} x {literal(pattern)}" for pattern, count in sorted(logic.items()))
            notes.append(f"The copy of {literal(region(copy))} also reaches {listed}.")
        if not gates:
            notes.append(f"The copy of {literal(region(copy))} reaches no clock gate enable.")

    lines += [f"Each copy is the register ``<region>{STALL_SUFFIX}``. Setup slacks are at the slow corner and hold "
              "slacks at the fast corner, in ns, in functional mode. The paths to the enables start at the copy and "
              "end at the GATE pins of its clock gates or at the A_MEN pins of its SRAMs.", ""]
    lines += grid_table(["Region", "Into D, setup", "Into D, hold", "To gates, setup", "To gates, hold",
                        "To A_MEN, setup", "To A_MEN, hold"], slack_rows)
    lines += ["Direct is the number of loads on the Q net of the copy, buffers the buffers and inverters of its "
              "tree and tree sinks the loads at the ends of that tree. Gates and A_MEN count the enables in its "
              "fanout, marked where they are reached through logic rather than on the tree, and other endpoints "
              "are the remaining timing endpoints there (scan inputs included). The Q net and the tree are routed "
              "wire in um, scan branch included, and the gate distance runs from the copy to its farthest clock "
              "gate, center to center along x and y. The registers are the register clock pins behind its clock "
              "gates.", ""]
    lines += grid_table(["Region", "Direct", "Buffers", "Tree sinks", "Gates", "A_MEN", "Other endpoints", "Q net",
                        "Tree", "Gate distance", "Registers"], shape_rows)

    lines += heading("Against the worst path", "-")
    lines += [f"The worst setup slack of the block at the slow corner is {ns(block_setup)} ns and the worst hold "
              f"slack at the fast corner is {ns(block_hold)} ns.", ""]
    stall_paths.sort(key=lambda item: item[0])
    near = [item for item in stall_paths if item[0] - block_setup <= NEAR_WORST_NS]
    if near:
        for slack, copy, part, path in near:
            text = (f"Within {NEAR_WORST_NS} ns of the worst path: {literal(region(copy))} {part}, slack "
                    f"{ns(slack)} ns, from {literal(path.startpoint)} to {literal(path.end_pin)}. Cells take "
                    f"{ns(path.cells)} ns and wires {ns(path.wires)} ns, the skew is {ns(path.skew)} ns, and the "
                    f"largest steps are {'; '.join(limits(path))}.")
            lines += [text, ""]
            log(f"timing paths: stall path near the worst: {region(copy)} {part} {slack:.3f} ns")
    elif stall_paths:
        slack, copy, part, path = stall_paths[0]
        lines += [f"No stall path is within {NEAR_WORST_NS} ns of it. The closest is {literal(region(copy))} "
                  f"{part}, slack {ns(slack)} ns, from {literal(path.startpoint)} to {literal(path.end_pin)}. "
                  f"Cells take {ns(path.cells)} ns and wires {ns(path.wires)} ns, the skew is {ns(path.skew)} ns, "
                  f"and the largest steps are {'; '.join(limits(path))}.", ""]
        log(f"timing paths: no stall path within {NEAR_WORST_NS} ns of the worst, closest "
            f"{region(copy)} {part} {slack:.3f} ns")
    if notes:
        lines += heading("Fanout beyond the enables", "-")
        lines += [f"* {note}" for note in notes] + [""]
    return lines


# Worst paths of each clock
def path_tables(sessions, problems, log):
    lines = heading("Worst paths", "=")
    lines += ["Each table lists the five worst endpoints captured by the clock, with one path each. Depth counts the "
              "cells of the data path after the launching register as logic plus buffers and inverters. The terms "
              "are in ns. Period is the capture edge less the launch edge, or the bound of a set_max_delay path, and "
              "skew the capture clock latency less the launch clock latency (at the reference register for a port). "
              "External holds the port delays and the modeled port driver. For setup the slack is period + skew + "
              "CRPR - uncertainty - setup - external - cells - wires, and for hold it is cells + wires + external - "
              "period - skew + CRPR - uncertainty - hold. The residual is the reported slack less that sum, in ps.",
              ""]
    for mode in ("func", "shift"):
        lines += heading(f"{'Functional' if mode == 'func' else 'Shift'} mode", "-")
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            session = sessions.get((mode, corner))
            if session is None:
                problems.append(f"{mode} {corner}: no session")
                continue
            for clock in CLOCKS:
                tag = ("worst", clock)
                lines += heading(f"{clock}, {check} at the {corner} corner, {mode} mode", "~")
                if tag not in session.reports:
                    problems.append(f"{mode} {corner}: report {' '.join(tag)} is missing")
                    continue
                paths = parse_paths(session.reports[tag], f"{mode} {corner} {' '.join(tag)}")
                paths = sorted(paths, key=lambda path: path.slack)[:WORST_PATHS]
                if not paths:
                    problems.append(f"{mode} {corner} {clock}: no {check} path found")
                rows = []
                for rank, path in enumerate(paths, 1):
                    for problem in check_sums(path):
                        problems.append(f"{path.source} rank {rank}: {problem}")
                    if path.setup != (check == "setup"):
                        problems.append(f"{path.source} rank {rank}: a {path.type} path in the {check} table")
                    logic, buffers = path.depth(session.buffer_cells)
                    terms = path.terms()
                    rows.append([str(rank), literal(path.startpoint), literal(path.end_pin), path.kind(),
                                 ns(path.slack), f"{logic} + {buffers}", ns(terms["period"]), ns(terms["skew"]),
                                 ns(terms["crpr"]), ns(terms["uncertainty"]), ns(terms["check"]),
                                 ns(terms["external"]), ns(terms["cells"]), ns(terms["wires"]),
                                 ns(path.residual(), 1000)])
                    log(f"timing paths: {mode} {corner} {clock} {check} {rank}: {path.slack:.3f} ns "
                        f"{path.startpoint} -> {path.end_pin}, residual {path.residual() * 1000:.3f} ps")
                lines += grid_table(["#", "Startpoint", "Endpoint", "Check", "Slack", "Depth", "Period", "Skew",
                                    "CRPR", "Uncertainty", check.capitalize(), "External", "Cells", "Wires",
                                    "Residual"], rows)
    return lines


# Leakage at the slow corner
GROUP = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER}e[-+]\d+)\s+({NUMBER}e[-+]\d+)"
                   rf"\s+({NUMBER}e[-+]\d+)\s+({NUMBER}e[-+]\d+)\s+{NUMBER}%$")
INSTANCE = re.compile(rf"^\s*({NUMBER}e[-+]\d+)\s+({NUMBER}e[-+]\d+)\s+({NUMBER}e[-+]\d+)\s+({NUMBER}e[-+]\d+)"
                      r"\s+(\S+)$")


def power_header(line):
    text = line.strip()
    return (text == "" or re.fullmatch(r"-+", text) or re.fullmatch(r"(\d+\.\d+%\s*)+", text)
            or text.split() in (["Group", "Internal", "Switching", "Leakage", "Total"],
                                ["Internal", "Switching", "Leakage", "Total"],
                                ["Power", "Power", "Power", "Power", "(Watts)"]))


def leakage_table(session, problems, log):
    lines = heading("Leakage", "=")
    groups = {}
    srams = {}
    for tag, pattern, store in ((("power",), GROUP, groups), (("srams",), INSTANCE, srams)):
        if tag not in session.reports:
            problems.append(f"func slow: power report {tag[0]} is missing")
            return lines
        for number, line in enumerate(session.reports[tag], 1):
            match = pattern.match(line)
            if match and tag == ("power",):
                store[match.group(1)] = float(match.group(4))
            elif match:
                store[match.group(5).replace("\\", "")] = float(match.group(3))
            elif not power_header(line):
                raise ParseError(f"func slow {tag[0]}, line {number}: unparsed power line: {line!r}")
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") if name not in groups]
    if missing or not srams:
        problems.append(f"func slow: power groups missing: {', '.join(missing) or 'SRAM instances'}")
        return lines
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    sram_total = sum(srams.values())
    if abs(sram_total - groups["Macro"]) > 1e-9:
        problems.append(f"SRAM leakage adds up to {sram_total:.6e} W, the macro group has {groups['Macro']:.6e} W")
    if abs(cells + groups["Macro"] + groups["Pad"] - groups["Total"]) > 1e-9:
        problems.append("the leakage groups do not add up to the total")
    rows = [["Standard cells", f"{cells * 1e6:.2f}"],
            ["SRAMs", f"{sram_total * 1e6:.2f}"],
            ["Block", f"{groups['Total'] * 1e6:.2f}"]]
    lines += [f"Leakage in uW at the slow corner, from the Liberty views. The standard cells hold the sequential, "
              f"combinational and clock groups of the power report, and the SRAMs are its {len(srams)} macros "
              f"({sram_total / len(srams) * 1e6:.3f} uW each).", ""]
    lines += grid_table(["Part", "Leakage"], rows)
    log(f"timing paths: leakage {groups['Total'] * 1e6:.2f} uW, standard cells {cells * 1e6:.2f} uW, "
        f"SRAMs {sram_total * 1e6:.2f} uW")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Stall paths, worst paths and leakage of the routed layout")
    parser.add_argument("--def", dest="definition", type=Path, default=Path("build/flow/route.def"))
    parser.add_argument("--parasitics", type=Path,
                        default=Path(os.environ.get("TIMING_PARASITICS", "build/signoff/hdm/parasitics")),
                        help="folder of the corner SPEF files (default: $TIMING_PARASITICS or the sign-off run's)")
    parser.add_argument("--cell-liberty", type=Path, default=None,
                        help="folder of the standard-cell Liberty files (default: the kit's)")
    parser.add_argument("--constraints", default="constraints/hdm",
                        help="path of the constraints up to _func.sdc and _shift.sdc (default: release 1.0's)")
    parser.add_argument("--out", type=Path, default=Path("build/own/timing_paths"))
    parser.add_argument("--target", default="timing-paths", help="make target named in the tables' header")
    parser.add_argument("--layout", default=os.environ.get("LAYOUT", ""),
                        help="layout tool command line (default: $LAYOUT)")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.out, ignore_errors=True)
    arguments.out.mkdir(parents=True)
    log_file = open(arguments.out / "timing_paths.log", "w")

    def log(text):
        print(text)
        log_file.write(text + "\n")
        log_file.flush()

    problems = []
    cell_liberty = arguments.cell_liberty
    if cell_liberty is None:
        cell_liberty = Path(os.environ.get("PDK_ROOT", "")) / KIT_CELL_LIBERTY
    spefs = {corner: arguments.parasitics / name for corner, name in SPEF_FILES.items()}
    inputs = [arguments.definition] + list(spefs.values()) + [cell_liberty / name for name in LIBERTY_FILES.values()]
    for path in inputs:
        if not path.is_file():
            problems.append(f"{path} is missing")
    if not arguments.layout:
        problems.append("no layout tool command given (--layout or LAYOUT)")

    # Take copies, since the layout and the parasitics may be rewritten during the run
    sessions = {}
    copies = arguments.out / "inputs"
    if not problems:
        copies.mkdir()
        definition = copies / "route.def"
        shutil.copyfile(arguments.definition, definition)
        log(f"timing paths: {arguments.definition} md5 {md5(definition)}")
        local_spefs = {}
        for corner, spef in spefs.items():
            local_spefs[corner] = copies / spef.name
            shutil.copyfile(spef, local_spefs[corner])
            log(f"timing paths: {spef} md5 {md5(local_spefs[corner])}")
        log(f"timing paths: standard-cell Liberty from {cell_liberty}")
        total = 0.0
        for mode, corner in SESSIONS:
            sdc = Path(f"{arguments.constraints}_{mode}.sdc")
            try:
                session, seconds, found = run_session(mode, corner, arguments.layout, definition,
                                                      local_spefs[corner], cell_liberty, sdc, arguments.out)
            except ParseError as error:
                problems.append(str(error))
                continue
            total += seconds
            problems += found
            if session is None:
                continue
            sessions[(mode, corner)] = session
            expected = [("def", definition.resolve()), ("spef", local_spefs[corner].resolve()),
                        ("liberty", (cell_liberty / LIBERTY_FILES[corner]).resolve()),
                        ("sdc", sdc)]
            for kind, path in expected:
                if (kind, str(path)) not in session.inputs:
                    problems.append(f"{mode} {corner}: the session did not read {path}")
            for pin, cell in session.unannotated:
                if cell not in TIE_CELLS:
                    problems.append(f"{mode} {corner}: driver {pin} ({cell}) has no extracted wire")
            if session.unconnected:
                print(f"timing paths: {mode} {corner}: {len(session.unconnected)} outputs drive no net, "
                      f"such as {session.unconnected[0][0]}, and have no wire to extract")
            for side in ("max", "min"):
                if side in session.worst:
                    log(f"timing paths: {mode} {corner} worst {'setup' if side == 'max' else 'hold'} slack "
                        f"{session.worst[side]:.3f} ns")
                else:
                    problems.append(f"{mode} {corner}: worst {side} slack is missing")
        log(f"timing paths: {len(sessions)} sessions in {total:.1f} s")
        shutil.rmtree(copies)

    # Write the tables
    if len(sessions) == len(SESSIONS):
        intro = [f"Generated by ``scripts/timing_paths.py`` (``make {arguments.target}``). "
                 f"Timing of {literal(str(arguments.definition))} with the parasitics of "
                 f"{literal(str(arguments.parasitics))} and the standard-cell Liberty of {literal(kit_path(cell_liberty))}.",
                 ""]
        try:
            documents = {
                "stall.rst": stall_tables(sessions[("func", "slow")], sessions[("func", "fast")], problems, log),
                "paths.rst": path_tables(sessions, problems, log),
                "leakage.rst": leakage_table(sessions[("func", "slow")], problems, log),
            }
        except ParseError as error:
            problems.append(str(error))
            documents = {}
        # Keep the tables of a failed run out of sight
        for name, lines in documents.items():
            path = arguments.out / name
            if problems:
                log(f"timing paths: {path} not written")
                continue
            path.write_text("\n".join(lines[:3] + intro + lines[3:]))
            log(f"timing paths: wrote {path}")

    for problem in problems:
        log(f"timing paths: {problem}")
    log(f"timing paths: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
