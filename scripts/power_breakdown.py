# Power breakdown of a layout

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
TOP = "hdm"
BENCH_TOP = "hdm_tb"
SCOPE = "hdm_tb.dut"
UNITS = ("ingest", "sequencer", "broadcast", "lanes[0]", "lanes[1]", "state_store", "trace_store", "arctan",
         "framer", "raw_pipe", "top-level")
ENABLE_PIN = "A_MEN"
SRAM_CLOCK_PIN = "A_CLK"
CHUNK_BYTES = 1 << 26
UNKNOWN_SHARE = 0.01
UNTREED_SINKS = 100
UNKNOWN = 2


def fail(message):
    print(f"power: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"power: {message}", flush=True)


# Netlist ports and instance pins
def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module {TOP}")
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in match.group(5).split(","):
            name = name.strip()
            if not name:
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    pins = {}
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in instance.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "reg", "module"):
            continue
        name = name.lstrip("\\")
        pins[name] = set(re.findall(r"\.(\w+)\s*\(", connections))
        cells[name] = cell
    return ports, pins, cells


# VCD header
class Signal:
    __slots__ = ("code", "width", "names", "msb", "lsb")

    def __init__(self, code, width):
        self.code = code
        self.width = width
        self.names = []
        self.msb = width - 1
        self.lsb = 0


def parse_range(text):
    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", text)
    if not match:
        return None
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    return high, low


def read_header(vcd, scope, ports, pins):
    path = scope.split(".")
    stack = []
    signals = {}
    timescale = None
    offset = 0
    pending = ""
    with open(vcd, "rb") as stream:
        while True:
            raw = stream.readline()
            if not raw:
                break
            offset += len(raw)
            line = (pending + " " + raw.decode("ascii", "replace")).strip()
            if line.startswith("$") and "$end" not in line:
                pending = line
                continue
            pending = ""
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "$timescale":
                timescale = " ".join(words[1:-1])
            elif keyword == "$scope":
                stack.append(words[2].lstrip("\\"))
            elif keyword == "$upscope":
                stack.pop()
            elif keyword == "$var":
                depth = len(stack) - len(path)
                if stack[:len(path)] != path or depth not in (0, 1):
                    continue
                kind, width, code, name = words[1], int(words[2]), words[3], words[4].lstrip("\\")
                if kind in ("parameter", "real", "realtime", "event", "integer"):
                    continue
                bits = parse_range(words[5]) if len(words) > 6 else None
                if depth == 0:
                    wanted, prefix = ports, ""
                else:
                    wanted, prefix = pins.get(stack[-1], ()), stack[-1] + "/"
                if width == 1:
                    label = f"{name}[{bits[0]}]" if bits and "[" not in name else name
                    if label not in wanted and name not in wanted:
                        continue
                elif not (name in wanted or f"{name}[{min(bits or (0, 0))}]" in wanted):
                    continue
                signal = signals.get(code)
                if signal is None:
                    signal = signals[code] = Signal(code, width)
                    if bits:
                        signal.msb, signal.lsb = bits
                signal.names.append(prefix + (label if width == 1 else name))
            elif keyword == "$enddefinitions":
                return signals, timescale, offset
    fail(f"{vcd}: no end of definitions")


def timescale_ns(text):
    match = re.fullmatch(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*", text or "")
    if not match:
        fail(f"unknown timescale {text!r}")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * scale


# Value changes
class Counts:
    def __init__(self, size):
        self.value = np.full(size, UNKNOWN, np.int8)
        self.transitions = np.zeros(size, np.int64)
        self.rising = np.zeros(size, np.int64)
        self.high = np.zeros(size, np.float64)
        self.left_unknown = np.zeros(size, bool)
        self.unknown = np.zeros(size, np.float64)
        self.repeats = 0

    def ordered(self, ids, values, times):
        # Codes that pass through unknown
        order = np.argsort(ids, kind="stable")
        ids, values, times = ids[order], values[order], times[order]
        first = np.ones(len(ids), bool)
        first[1:] = ids[1:] != ids[:-1]
        heads = np.flatnonzero(first)
        slots = np.arange(len(ids)) + np.cumsum(first)
        size = len(ids) + len(heads)
        chain = np.full(size, UNKNOWN, np.int8)
        chain[slots] = values
        carried = slots[heads] - 1
        chain[carried] = self.value[ids[heads]]
        filled = fill_unknown(chain, carried)
        previous = filled[slots - 1]
        current = filled[slots]
        known = (previous != UNKNOWN) & (current != UNKNOWN)
        toggle = known & (previous != current)
        raw = chain[slots - 1].copy()
        raw[first] = np.where(self.left_unknown[ids[heads]], UNKNOWN, raw[first])
        self.repeats += int(np.count_nonzero((raw != UNKNOWN) & (raw == values)))
        leaves = (values != UNKNOWN) & (raw == UNKNOWN)
        enters = (values == UNKNOWN) & (raw != UNKNOWN)
        size = len(self.value)
        self.transitions += np.bincount(ids[toggle], minlength=size)
        self.rising += np.bincount(ids[toggle & (current == 1)], minlength=size)
        ends = toggle & (previous == 1)
        starts = (current == 1) & (previous != 1)
        self.high += np.bincount(ids[ends], weights=times[ends], minlength=size)
        self.high -= np.bincount(ids[starts], weights=times[starts], minlength=size)
        last = np.ones(len(ids), bool)
        last[:-1] = first[1:]
        self.unknown += np.bincount(ids[leaves], weights=times[leaves], minlength=size)
        self.unknown -= np.bincount(ids[enters], weights=times[enters], minlength=size)
        self.value[ids[last]] = current[last]
        self.left_unknown[ids[last]] = values[last] == UNKNOWN

    def alternating(self, ids, values, times):
        # Codes that only toggle
        size = len(self.value)
        ones = values == 1
        count_one = np.bincount(ids[ones], minlength=size)
        count_zero = np.bincount(ids[~ones], minlength=size)
        step = count_one - count_zero
        start = self.value
        self.repeats += int(np.count_nonzero(((start == 0) & ((step < 0) | (step > 1)))
                                             | ((start == 1) & ((step > 0) | (step < -1)))))
        self.transitions += count_one + count_zero
        self.rising += count_one
        self.high += np.bincount(ids[~ones], weights=times[~ones], minlength=size)
        self.high -= np.bincount(ids[ones], weights=times[ones], minlength=size)
        flips = ((count_one + count_zero) & 1).astype(bool)
        self.value[flips] ^= 1

    def finish(self, end):
        self.high[self.value == 1] += end
        self.unknown[self.left_unknown | (self.value == UNKNOWN)] += end

    def restart(self, start):
        # Keep each value and count from the window's start
        self.transitions[:] = 0
        self.rising[:] = 0
        self.high = np.where(self.value == 1, -float(start), 0.0)
        self.unknown = np.where(self.left_unknown | (self.value == UNKNOWN), -float(start), 0.0)
        self.repeats = 0


def fill_unknown(chain, anchors):
    # Hold the last known value through an unknown one, so that an unknown stretch adds no transitions.
    index = np.where(chain != UNKNOWN, np.arange(len(chain)), -1)
    index[anchors] = anchors
    return chain[np.maximum.accumulate(index)]


def vector_counts(changes, width, end):
    # Per-bit counts, bit 0 first
    transitions = np.zeros(width, np.int64)
    rising = np.zeros(width, np.int64)
    high = np.zeros(width, np.float64)
    if not changes:
        return transitions, rising, high, np.full(width, float(end))
    times = np.array([change[0] for change in changes], np.float64)
    rows = []
    for _, text in changes:
        text = text[-width:]
        pad = text[:1] if text[:1] in (b"x", b"z", b"X", b"Z") else b"0"
        rows.append(pad * (width - len(text)) + text)
    matrix = np.frombuffer(b"".join(rows), np.uint8).reshape(len(rows), width)[:, ::-1]
    values = np.full((len(rows) + 1, width), UNKNOWN, np.int8)
    values[1:][matrix == 48] = 0
    values[1:][matrix == 49] = 1
    raw = values
    leaves = (raw[1:] != UNKNOWN) & (raw[:-1] == UNKNOWN)
    enters = (raw[1:] == UNKNOWN) & (raw[:-1] != UNKNOWN)
    unknown = (leaves * times[:, None]).sum(axis=0) - (enters * times[:, None]).sum(axis=0)
    unknown += np.where(raw[-1] == UNKNOWN, end, 0.0)
    index = np.where(values != UNKNOWN, np.arange(len(rows) + 1)[:, None], -1)
    index[0] = 0
    values = np.take_along_axis(values, np.maximum.accumulate(index, axis=0), axis=0)
    previous, values = values[:-1], values[1:]
    known = (previous != UNKNOWN) & (values != UNKNOWN)
    toggle = known & (previous != values)
    transitions = toggle.sum(axis=0)
    rising = (toggle & (values == 1)).sum(axis=0)
    ends = toggle & (previous == 1)
    starts = (values == 1) & (previous != 1)
    high = (ends * times[:, None]).sum(axis=0) - (starts * times[:, None]).sum(axis=0)
    high += np.where(values[-1] == 1, end, 0.0)
    return transitions, rising, high, unknown


def split_block(block, tick):
    # Cut a block of whole lines before its first time stamp at or after tick
    chars = np.frombuffer(block, np.uint8)
    ends = np.flatnonzero(chars == 10)
    starts = np.concatenate([[0], ends[:-1] + 1])
    for row in np.flatnonzero(chars[starts] == ord("#")):
        if int(block[starts[row] + 1:ends[row]]) >= tick:
            return block[:starts[row]], block[starts[row]:]
    return block, b""


def reduce_vcd(vcd, netlist, scope, out, window=None):
    started = time.time()
    ports, pins, cells = read_netlist(netlist)
    signals, timescale, offset = read_header(vcd, scope, ports, pins)
    unit_ns = timescale_ns(timescale)
    first_tick = last_tick = None
    if window:
        first_tick, last_tick = (round(value / unit_ns) for value in window)
        if not 0 <= first_tick < last_tick:
            fail(f"window {window[0]} to {window[1]} ns is empty")
    scalars = [signal for signal in signals.values() if signal.width == 1]
    vectors = {signal.code.encode(): signal for signal in signals.values() if signal.width > 1}
    longest = max(len(code) for code in signals)
    if longest > 4:
        fail(f"{vcd}: identifier codes of {longest} characters")
    say(f"{len(scalars)} scalar and {len(vectors)} vector signals of {scope} reach the netlist's pins")

    # Dense index by code
    table = np.zeros(95 ** longest, np.int32)
    for index, signal in enumerate(scalars, 1):
        key = 0
        for position, character in enumerate(signal.code.encode()):
            key += (character - 32) * 95 ** position
        table[key] = index
    counts = Counts(len(scalars) + 1)

    # Enable samples of the SRAMs
    sampled = {}
    for index, signal in enumerate(scalars, 1):
        for name in signal.names:
            instance, _, pin = name.rpartition("/")
            if pin in (SRAM_CLOCK_PIN, ENABLE_PIN) and cells.get(instance, "").startswith("RM_"):
                sampled.setdefault(instance, {})[pin] = index
    watched = np.zeros(len(scalars) + 1, bool)
    for pair in sampled.values():
        for index in pair.values():
            watched[index] = True
    watched_lines = []

    vector_changes = {code: [] for code in vectors}
    current = 0
    unknown_lines = 0
    phase = "before" if window else "whole"
    with open(vcd, "rb") as stream:
        stream.seek(offset)
        rest = b""
        while True:
            data = stream.read(CHUNK_BYTES)
            block = rest + data
            if not data:
                if block and not block.endswith(b"\n"):
                    block += b"\n"
                rest = b""
            else:
                cut = block.rfind(b"\n") + 1
                block, rest = block[:cut], block[cut:]

            # Window start: values so far, counts from here
            if block and phase == "before":
                before, block = split_block(block, first_tick)
                if before:
                    current, _ = reduce_block(before, current, table, longest, counts, vectors, vector_changes,
                                              watched, watched_lines)
                if block:
                    counts.restart(first_tick)
                    for code, changes in vector_changes.items():
                        vector_changes[code] = [(first_tick, changes[-1][1])] if changes else []
                    phase = "inside"

            # Window end
            beyond = b""
            if block and phase == "inside":
                block, beyond = split_block(block, last_tick)
            if block:
                current, chunk_unknown = reduce_block(block, current, table, longest, counts, vectors,
                                                      vector_changes, watched, watched_lines)
                unknown_lines += chunk_unknown
            if beyond:
                phase = "after"
                break
            if not data:
                break
    if phase in ("before", "inside"):
        fail(f"{vcd} ends at {current * unit_ns:.3f} ns, before the window's end at {last_tick * unit_ns:.3f} ns")
    end = last_tick if window else current
    counts.finish(end)
    window_ns = end * unit_ns

    # One line a pin
    lines = []
    for index, signal in enumerate(scalars, 1):
        for name in signal.names:
            lines.append(f"{name}\t{counts.transitions[index]}\t{counts.rising[index]}\t"
                         f"{counts.high[index] * unit_ns:.3f}\t{counts.unknown[index] * unit_ns:.3f}")
    for code, signal in vectors.items():
        transitions, rising, high, unknown = vector_counts(vector_changes[code], signal.width, end)
        if window:
            unknown = unknown - first_tick
        low = min(signal.msb, signal.lsb)
        for bit in range(signal.width):
            index = low + bit if signal.lsb <= signal.msb else low + signal.width - 1 - bit
            for name in signal.names:
                lines.append(f"{name}[{index}]\t{transitions[bit]}\t{rising[bit]}\t{high[bit] * unit_ns:.3f}\t"
                             f"{unknown[bit] * unit_ns:.3f}")
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as stream:
        stream.write(f"# activity of {scope} in {Path(vcd).name}\n")
        if window:
            stream.write(f"# window_ns\t{first_tick * unit_ns:.3f}\t{window_ns:.3f}\n")
        else:
            stream.write(f"# window_ns\t0\t{window_ns:.3f}\n")
        stream.write("pin\ttransitions\trising\thigh_ns\tunknown_ns\n")
        stream.write("\n".join(sorted(lines)) + "\n")

    # Enabled SRAM clock edges
    enables = out.with_suffix(".enables.tsv")
    with open(enables, "w") as stream:
        stream.write("instance\tclock_rising\tenabled_rising\n")
        if watched_lines:
            ids = np.concatenate([chunk[0] for chunk in watched_lines])
            values = np.concatenate([chunk[1] for chunk in watched_lines])
            times = np.concatenate([chunk[2] for chunk in watched_lines])
        for instance, pair in sorted(sampled.items()):
            if SRAM_CLOCK_PIN not in pair or ENABLE_PIN not in pair or not watched_lines:
                continue
            clock = ids == pair[SRAM_CLOCK_PIN]
            clock_values, clock_times = values[clock], times[clock]
            previous = np.concatenate([[UNKNOWN], clock_values[:-1]])
            rises = clock_times[(clock_values == 1) & (previous == 0)]
            if window:
                rises = rises[rises >= first_tick]
            enable = ids == pair[ENABLE_PIN]
            enable_values, enable_times = values[enable], times[enable]
            before = np.searchsorted(enable_times, rises, side="left") - 1
            high = np.zeros(len(rises), bool)
            valid = before >= 0
            high[valid] = enable_values[before[valid]] == 1
            stream.write(f"{instance}\t{len(rises)}\t{int(high.sum())}\n")

    if window:
        say(f"{len(lines)} pins from {first_tick * unit_ns:.3f} to {window_ns:.3f} ns written to {out} in "
            f"{time.time() - started:.0f} s")
    else:
        say(f"{len(lines)} pins over {window_ns:.3f} ns written to {out} in {time.time() - started:.0f} s")
    if counts.repeats:
        say(f"{counts.repeats} value changes repeat the value before them and are not counted")
    if unknown_lines:
        say(f"{unknown_lines} changes to an unknown value after the start")
    return out


def reduce_block(block, current, table, longest, counts, vectors, vector_changes, watched, watched_lines):
    chars = np.frombuffer(block, np.uint8)
    ends = np.flatnonzero(chars == 10)
    starts = np.empty_like(ends)
    starts[0] = 0
    starts[1:] = ends[:-1] + 1
    lengths = ends - starts
    first = np.where(lengths > 0, chars[np.minimum(starts, len(chars) - 1)], 0)

    # Time of every line
    is_time = first == ord("#")
    time_rows = np.flatnonzero(is_time)
    stamps = np.array([int(block[starts[row] + 1:ends[row]]) for row in time_rows], np.int64)
    line_time = np.concatenate([[current], stamps])[np.cumsum(is_time)]
    if len(stamps):
        current = int(stamps[-1])

    # Scalar changes
    zero, one = first == ord("0"), first == ord("1")
    other = (first == ord("x")) | (first == ord("z")) | (first == ord("X")) | (first == ord("Z"))
    scalar = zero | one | other
    rows = np.flatnonzero(scalar)
    code_length = lengths[rows] - 1
    key = np.zeros(len(rows), np.int64)
    for position in range(longest):
        byte = chars[np.minimum(starts[rows] + 1 + position, len(chars) - 1)].astype(np.int64) - 32
        key += np.where(code_length > position, byte, 0) * 95 ** position
    key[(code_length < 1) | (code_length > longest)] = 0
    ids = table[key]
    values = np.where(one[rows], 1, np.where(zero[rows], 0, UNKNOWN)).astype(np.int8)
    times = line_time[rows].astype(np.float64)
    keep = ids > 0
    ids, values, times = ids[keep], values[keep], times[keep]

    see = watched[ids]
    if see.any():
        watched_lines.append((ids[see], values[see], times[see]))

    unknown_now = values == UNKNOWN
    unknown_count = int(np.count_nonzero(unknown_now & (times > 0)))
    special = np.zeros(len(counts.value), bool)
    special[ids[unknown_now]] = True
    special[counts.value == UNKNOWN] = True
    special[counts.left_unknown] = True
    slow = special[ids]
    if slow.any():
        counts.ordered(ids[slow], values[slow], times[slow])
    fast = ~slow
    if fast.any():
        counts.alternating(ids[fast], values[fast], times[fast])

    # Vector changes
    for row in np.flatnonzero((first == ord("b")) | (first == ord("B"))):
        text, _, code = block[starts[row] + 1:ends[row]].partition(b" ")
        code = code.strip()
        if code in vector_changes:
            vector_changes[code].append((line_time[row], text))
    return current, unknown_count


# Simulation of the workload
def simulate(netlist, bench, vcd, simulator, dump_option, period_ns, log):
    if not simulator:
        fail("no simulator command given (--simulator or SIMULATE)")
    if not dump_option:
        fail("no waveform option given (--dump-option or SIMULATE_DUMP)")
    models = CELL_MODELS + SRAM_MODELS
    known = set()
    for model in models:
        known.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(errors="replace"), re.M))
    _, _, cells = read_netlist(netlist)
    for cell in sorted(set(cells.values()) - known):
        local = Path(__file__).resolve().parent.parent / "tests/models" / f"{cell}.v"
        if not local.exists():
            fail(f"no simulation model of {cell}")
        models.append(local)
    vcd = Path(vcd)
    vcd.parent.mkdir(parents=True, exist_ok=True)
    command = shlex.split(simulator) + ["-DFUNCTIONAL", "-nospecify", "--top", BENCH_TOP,
                                        *map(str, models), str(netlist),
                                        str(Path(bench) / "hdm_stream_checker.sv"), str(Path(bench) / "hdm_tb.sv"),
                                        "+test=workload", f"+period_ns={period_ns}",
                                        *shlex.split(dump_option), str(vcd)]
    say("simulating the workload: " + " ".join(command))
    started = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the workload run did not pass (exit {result.returncode}), see {log}")
    say(f"workload run passed in {time.time() - started:.0f} s, {vcd.stat().st_size / 1e9:.1f} GB of waveform")
    return vcd


# Power of each instance
def report(def_path, spef, activity, out, timer):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, POWER_DEF=str(def_path), POWER_ACTIVITY=str(activity), POWER_OUT=str(out))
    env.pop("POWER_SPEF", None)
    if spef:
        env["POWER_SPEF"] = str(spef)
    command = shlex.split(timer) + [str(Path(__file__).with_name("power_report.tcl"))]
    say("reporting: " + " ".join(command))
    started = time.time()
    log = out / "report.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 or not (out / "summary.tsv").exists():
        fail(f"the power report failed (exit {result.returncode}), see {log}")
    say(f"power report done in {time.time() - started:.0f} s")
    return out


def layout_netlist(def_path, out, timer):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "layout.v"
    env = dict(os.environ, POWER_DEF=str(def_path), POWER_OUT=str(out), POWER_NETLIST=str(netlist))
    command = shlex.split(timer) + [str(Path(__file__).with_name("power_report.tcl"))]
    with open(out / "netlist.log", "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 or not netlist.exists():
        fail(f"no netlist written from {def_path}, see {out / 'netlist.log'}")
    say(f"netlist of {def_path} written to {netlist}")
    return netlist


# Tables
def read_table(path):
    rows = []
    with open(path) as stream:
        header = None
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    return rows


def number(text):
    return float(text) if text not in ("", None) else None


def clock_gate_cells(liberty):
    cells = {}
    cell = pin = None
    for line in Path(liberty).read_text(errors="replace").splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and "clock_gating_integrated_cell" in line:
            cells.setdefault(cell, None)
        if cell and pin and re.search(r"clock_gate_clock_pin\s*:\s*\"?true", line):
            cells[cell] = pin
    return {cell: pin for cell, pin in cells.items() if pin}


def named_unit(name):
    head = name.split(".")[0]
    return head if head in UNITS else "top-level"


def bank_name(name):
    name = re.sub(r"\$_\w*$", "", name)
    parts = name.split(".")
    parts[-1] = re.sub(r"(\[\d+\])+$", "", parts[-1])
    return ".".join(parts)


def short_sram(name):
    return re.sub(r"\.sram\.memory$", "", name)


class Layout:
    def __init__(self, report_dir):
        report_dir = Path(report_dir)
        self.summary = {row["key"]: row["value"] for row in read_table_pairs(report_dir / "summary.tsv")}
        self.instances = {row["instance"]: row for row in read_table(report_dir / "instances.tsv")}
        self.srams = read_table(report_dir / "srams.tsv")
        self.unannotated = (report_dir / "unannotated.txt").read_text().split()
        self.net_of_driver = {}
        self.loads = {}
        self.outputs = {}
        self.output_pins = {}
        self.inputs = {}
        for row in read_table(report_dir / "nets.tsv"):
            net = row["net"]
            drivers = row["drivers"].split()
            loads = row["loads"].split()
            self.loads[net] = loads
            for pin in drivers:
                self.net_of_driver[pin] = net
                if "/" in pin:
                    instance, _, port = pin.rpartition("/")
                    self.outputs.setdefault(instance, []).append(net)
                    self.output_pins.setdefault(instance, []).append(port)
            for pin in loads:
                if "/" in pin:
                    self.inputs.setdefault(pin.rpartition("/")[0], []).append(net)
        self.port_nets = {pin: net for pin, net in self.net_of_driver.items() if "/" not in pin}


def read_table_pairs(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition("\t")
        rows.append({"key": key, "value": value})
    return rows


class Breakdown:
    def __init__(self, layout, liberty, clock_ports=("core_clk", "fabric_clk")):
        self.layout = layout
        self.gates = clock_gate_cells(liberty)
        instances = layout.instances
        self.kind = {}
        for name, row in instances.items():
            if row["class"] == "register":
                self.kind[name] = "register"
            elif row["class"] == "macro":
                self.kind[name] = "sram"
            else:
                self.kind[name] = "combinational"
        self.trace_clocks(clock_ports)
        self.trace_cones()

    # Clock network from the ports
    def trace_clocks(self, clock_ports):
        layout = self.layout
        children = {}
        sinks = {}
        queue = [layout.port_nets[port] for port in clock_ports if port in layout.port_nets]
        seen_nets = set(queue)
        self.clock_cells = set()
        while queue:
            net = queue.pop()
            for pin in layout.loads.get(net, []):
                if "/" not in pin:
                    continue
                instance, _, port = pin.rpartition("/")
                kind = self.kind.get(instance)
                if kind is None:
                    continue
                if kind in ("register", "sram"):
                    sinks.setdefault(net, set()).add(instance)
                    continue
                cell = layout.instances[instance]["cell"]
                if cell in self.gates and port != self.gates[cell]:
                    continue
                children.setdefault(net, set()).add(instance)
                if instance in self.clock_cells:
                    continue
                self.clock_cells.add(instance)
                for output in layout.outputs.get(instance, []):
                    if output not in seen_nets:
                        seen_nets.add(output)
                        queue.append(output)
        self.clock_nets = seen_nets
        roots = [layout.port_nets[port] for port in clock_ports if port in layout.port_nets]
        self.untreed = sum(len(sinks.get(net, ())) for net in roots)
        for name in self.clock_cells:
            cell = layout.instances[name]["cell"]
            self.kind[name] = "clock gate" if cell in self.gates else "clock buffer"

        # Sinks below each clock cell
        below = {}

        def reach(instance):
            if instance in below:
                return below[instance]
            below[instance] = found = set()
            for net in layout.outputs.get(instance, []):
                found |= sinks.get(net, set())
                for child in children.get(net, ()):
                    found |= reach(child)
            return found

        self.clock_weights = {}
        for name in self.clock_cells:
            counts = {}
            for sink in reach(name):
                unit = named_unit(sink)
                counts[unit] = counts.get(unit, 0) + 1
            self.clock_weights[name] = counts

    # Forward cones of other cells
    def trace_cones(self):
        layout = self.layout
        ends = {}
        end_units = []
        for name, kind in self.kind.items():
            if kind in ("register", "sram", "clock gate"):
                ends[name] = len(end_units)
                end_units.append(named_unit(name))
        for pin in layout.loads.values():
            for load in pin:
                if "/" not in load and load not in ends:
                    ends[load] = len(end_units)
                    end_units.append("top-level")
        masks = {unit: 0 for unit in UNITS}
        for index, unit in enumerate(end_units):
            masks[unit] |= 1 << index
        net_cone = {}
        cell_cone = {}

        def of_net(net):
            if net in net_cone:
                return net_cone[net]
            net_cone[net] = 0
            cone = 0
            for load in layout.loads.get(net, []):
                instance = load.rpartition("/")[0] if "/" in load else load
                if instance in ends:
                    cone |= 1 << ends[instance]
                elif self.kind.get(instance) == "combinational":
                    cone |= of_cell(instance)
            net_cone[net] = cone
            return cone

        def of_cell(instance):
            if instance in cell_cone:
                return cell_cone[instance]
            cell_cone[instance] = 0
            cone = 0
            for net in layout.outputs.get(instance, []):
                cone |= of_net(net)
            cell_cone[instance] = cone
            return cone

        sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
        self.cone_weights = {}
        for name, kind in self.kind.items():
            if kind != "combinational":
                continue
            if layout.outputs.get(name):
                cone = of_cell(name)
            else:
                cone = 0
                for net in layout.inputs.get(name, []):
                    cone |= of_net(net)
            counts = {}
            for unit, mask in masks.items():
                reached = (cone & mask).bit_count()
                if reached:
                    counts[unit] = reached
            self.cone_weights[name] = counts

    def shares(self, name):
        kind = self.kind[name]
        if kind in ("register", "sram"):
            return {named_unit(name): 1.0}
        counts = self.clock_weights.get(name) if kind in ("clock buffer", "clock gate") else self.cone_weights.get(name)
        total = sum(counts.values()) if counts else 0
        if not total:
            return {"top-level": 1.0}
        return {unit: count / total for unit, count in counts.items()}


# Table output
class Table:
    def __init__(self, name, title, columns, note=""):
        self.name = name
        self.title = title
        self.columns = columns
        self.note = note
        self.rows = []

    def add(self, *values):
        self.rows.append([value for value in values])

    def write_tsv(self, folder):
        with open(Path(folder) / f"{self.name}.tsv", "w") as stream:
            stream.write(f"# {self.title}\n")
            if self.note:
                stream.write(f"# {self.note}\n")
            stream.write("\t".join(self.columns) + "\n")
            for row in self.rows:
                stream.write("\t".join(plain(value) for value in row) + "\n")

    def rst(self):
        lines = [f".. list-table:: {self.title}", "   :header-rows: 1", ""]
        for row in [self.columns] + self.rows:
            cells = [rst_cell(value) for value in row]
            lines.append(f"   * - {cells[0]}".rstrip())
            lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
        return "\n".join(lines) + "\n"


def plain(value):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def rst_cell(value):
    if value is None or value == "":
        return ""
    if not isinstance(value, str):
        return str(value)
    words = []
    for word in value.split(" "):
        stem = word.rstrip(",")
        if re.search(r"[\[\]_$]|\w\.\w", stem) and not re.fullmatch(r"[+-]?[\d.]+", stem):
            word = f"``{stem}``" + word[len(stem):]
        words.append(word)
    return " ".join(words)


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else None


# Breakdown tables of one report
def breakdown_tables(report_dir, label, activity=None, top_banks=40):
    layout = Layout(report_dir)
    liberty = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    breakdown = Breakdown(layout, liberty)
    instances = layout.instances
    total = sum(float(row["total_w"]) for row in instances.values())
    tables = []

    # By unit
    categories = ("clock tree", "registers", "combinational", "SRAMs")
    category_of = {"clock buffer": "clock tree", "clock gate": "clock tree", "register": "registers",
                   "combinational": "combinational", "sram": "SRAMs"}
    by_unit = {unit: dict.fromkeys(categories, 0.0) for unit in UNITS}
    registers_of = dict.fromkeys(UNITS, 0)
    shared = 0.0
    for name, row in instances.items():
        power = float(row["total_w"])
        shares = breakdown.shares(name)
        if len(shares) > 1:
            shared += power
        category = category_of[breakdown.kind[name]]
        for unit, share in shares.items():
            by_unit[unit][category] += power * share
        if breakdown.kind[name] == "register":
            registers_of[named_unit(name)] += 1
    table = Table("by_unit", f"Power by unit, {label}",
                  ["Unit", "Registers", "Clock tree (mW)", "Registers (mW)", "Combinational (mW)", "SRAMs (mW)",
                   "Total (mW)", "Share (%)"],
                  "Registers and SRAMs belong to the unit that their name begins with. Every other cell is traced "
                  "forward through the netlist, a clock cell to the registers and SRAMs it clocks and any other cell "
                  "to the register, SRAM and clock-gate inputs and block outputs it reaches, and its power is split "
                  "among the units in proportion to the endpoints reached in each. "
                  f"{mw(shared)} mW of cells reach more than one unit.")
    for unit in UNITS:
        values = by_unit[unit]
        unit_total = sum(values.values())
        table.add(unit, registers_of[unit], *(mw(values[category]) for category in categories), mw(unit_total),
                  percent(unit_total, total))
    table.add("total", sum(registers_of.values()),
              *(mw(sum(by_unit[unit][category] for unit in UNITS)) for category in categories), mw(total), "100.0")
    tables.append(table)

    # By kind
    kinds = {}
    counts = {}

    def add(kind, watts, count=1):
        kinds[kind] = kinds.get(kind, 0.0) + watts
        counts[kind] = counts.get(kind, 0) + count

    sram_rows = {row["instance"]: row for row in layout.srams}
    for name, row in instances.items():
        kind = breakdown.kind[name]
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        if kind == "clock buffer":
            add("clock tree buffers, internal", internal)
            add("net switching, clock nets", switching, 0)
        elif kind == "clock gate":
            add("clock gates, internal", internal)
            add("net switching, clock nets", switching, 0)
        elif kind == "register":
            clock_only = float(row["clock_internal_w"])
            add("register clock pins, internal", clock_only)
            add("registers other than clock pins, internal", internal - clock_only, 0)
            add("net switching, other nets", switching, 0)
        elif kind == "sram":
            add(f"SRAM {short_sram(name)}, internal", internal)
            add("net switching, other nets", switching, 0)
        else:
            connected = name in layout.outputs or name in layout.inputs
            add("combinational cells with repair buffers, internal", internal, 1 if connected else 0)
            add("net switching, other nets", switching, 0)
        add("leakage", float(row["leakage_w"]), 0)
    order = ["clock tree buffers, internal", "clock gates, internal", "register clock pins, internal",
             "registers other than clock pins, internal", "combinational cells with repair buffers, internal"]
    order += sorted(kind for kind in kinds if kind.startswith("SRAM "))
    order += ["net switching, clock nets", "net switching, other nets", "leakage"]
    note = ("Clock cells are those reached from the clock ports through buffers, inverters and clock gates. "
            "The clock pins' power of a register is its internal power with only its clock pin switching. "
            "Switching power is that of the nets that a cell drives. Fill and tap cells are not counted.")
    if breakdown.untreed > UNTREED_SINKS:
        note += (f" The clock ports drive {breakdown.untreed} clock pins directly, so the layout has no clock tree "
                 "and the clock pins' slews and power are not those of a finished layout.")
        say(f"no clock tree: the clock ports drive {breakdown.untreed} clock pins directly")
    table = Table("by_kind", f"Power by kind, {label}", ["Kind", "Instances", "Power (mW)", "Share (%)"], note)
    for kind in order:
        table.add(kind, counts.get(kind) or None, mw(kinds.get(kind, 0.0)), percent(kinds.get(kind, 0.0), total))
    table.add("total", sum(counts.values()), mw(total), "100.0")
    tables.append(table)

    # SRAMs
    enables = {}
    if activity and Path(activity).with_suffix(".enables.tsv").exists():
        enables = {row["instance"]: row for row in read_table(Path(activity).with_suffix(".enables.tsv"))}
    table = Table("srams", f"SRAM power by enabled and idle cycles, {label}",
                  ["SRAM", "Unit", "Clock edges", "Enabled edges (%)", "A_MEN duty (%)", "Power (mW)",
                   "Enabled cycles (mW)", "Idle cycles (mW)"],
                  "Enabled edges are clock edges with A_MEN high just before them. The split weights the power with "
                  "A_MEN held high and held low by A_MEN's duty, which is exact for the timer's model, in which the "
                  "duty enters linearly.")
    for name in sorted(sram_rows):
        row = sram_rows[name]
        duty = float(row["enable_duty"])
        enabled = duty * float(row["enabled_full_w"])
        idle = (1.0 - duty) * float(row["idle_full_w"])
        edges = enables.get(name, {})
        clock_edges = int(edges["clock_rising"]) if edges else None
        enabled_share = percent(int(edges["enabled_rising"]), clock_edges) if edges else None
        table.add(short_sram(name), named_unit(name), clock_edges, enabled_share, f"{100 * duty:.1f}",
                  mw(float(row["total_w"])), mw(enabled), mw(idle))
    tables.append(table)

    # Register banks
    banks = {}
    for name, row in instances.items():
        if breakdown.kind[name] != "register":
            continue
        bank = banks.setdefault(bank_name(name), {"bits": 0, "power": 0.0, "clock": 0.0, "holds": [], "edges": 0})
        bank["bits"] += 1
        bank["power"] += float(row["total_w"])
        bank["clock"] += float(row["clock_internal_w"])
        rising = number(row["clock_rising"])
        toggles = number(row["q_transitions"])
        if rising:
            bank["edges"] += rising
            bank["holds"].append(max(0.0, 1.0 - toggles / rising))
    ranked = sorted(banks.items(), key=lambda item: -item[1]["clock"])
    columns = ["Register bank", "Bits", "Power (mW)", "Clock pins (mW)", "Clock edges a bit", "Hold share (%)"]
    note = ("Flops are grouped by their RTL register name with bit indices removed. The hold share is, per bit, "
            "1 - Q transitions / rising edges at its clock pin, averaged over the bank's bits.")
    every = Table("banks", f"Register banks by clock pin power, {label}", columns, note)
    top = Table("banks_top", f"The {top_banks} register banks with the most clock pin power, {label}", columns, note)
    for bank, values in ranked:
        hold = percent(sum(values["holds"]), len(values["holds"])) if values["holds"] else None
        row = [bank, values["bits"], mw(values["power"]), mw(values["clock"]),
               round(values["edges"] / values["bits"]) if values["bits"] else None, hold]
        every.add(*row)
        if len(top.rows) < top_banks:
            top.add(*row)
    tables += [top, every]
    return layout, breakdown, tables


# Agreement with a sign-off run
def agreement_tables(layout, breakdown, signoff, label, activity=None):
    import json
    signoff = Path(signoff)
    figures = json.loads((signoff / "report.json").read_text())["checks"]["power"]["figures"]
    reference = {row["instance"]: row for row in read_table(signoff / "power/instances.tsv")}
    instances = layout.instances
    group = {"register": "sequential", "sram": "macro", "clock buffer": "clock", "clock gate": "clock",
             "combinational": "combinational"}
    ours = dict.fromkeys(("power", "internal_power", "switching_power", "leakage_power", "clock_power",
                          "sequential_power", "combinational_power", "macro_power"), 0.0)
    for name, row in instances.items():
        ours["power"] += float(row["total_w"])
        ours["internal_power"] += float(row["internal_w"])
        ours["switching_power"] += float(row["switching_w"])
        ours["leakage_power"] += float(row["leakage_w"])
        ours[group[breakdown.kind[name]] + "_power"] += float(row["total_w"])
    table = Table("agreement", f"Agreement with the sign-off's power figures, {label}",
                  ["Figure", "Sign-off (mW)", "This analysis (mW)", "Difference (mW)", "Difference (%)"],
                  "Clock power is that of the cells in the clock network, sequential that of the registers, macro "
                  "that of the SRAMs and combinational that of all other cells, as in the sign-off.")
    for key, value in ours.items():
        reference_mw = figures[f"{key}_mw"]["value"]
        difference = value * 1e3 - reference_mw
        table.add(key.replace("_", " "), f"{reference_mw:.3f}", mw(value), f"{difference:+.3f}",
                  f"{100 * difference / reference_mw:+.2f}")
    tables = [table]

    # Instance by instance
    differences = []
    missing = 0
    for name, row in instances.items():
        other = reference.get(name)
        if other is None:
            missing += 1
            continue
        differences.append((float(row["total_w"]) - float(other["total_w"]), name, row, other))
    by_kind = {}
    for difference, name, row, other in differences:
        kind = breakdown.kind[name]
        entry = by_kind.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += float(row["internal_w"]) - float(other["internal_w"])
        entry[2] += float(row["switching_w"]) - float(other["switching_w"])
        entry[3] += float(row["leakage_w"]) - float(other["leakage_w"])
        entry[4] += difference
    table = Table("differences_by_kind", f"Differences from the sign-off's instance power by kind, {label}",
                  ["Kind", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"],
                  f"{len(differences)} instances compared, {missing} not in the sign-off's table.")
    for kind, entry in sorted(by_kind.items()):
        table.add(kind, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3], 5), mw(entry[4]))
    tables.append(table)
    if activity:
        window, unknown = unknown_pins(activity)
        touched = {pin.rpartition("/")[0] for pin, time_ns in unknown.items()
                   if "/" in pin and time_ns > UNKNOWN_SHARE * window}
        table = Table("differences_by_unknown",
                      f"Differences from the sign-off's instance power by unknown values, {label}",
                      ["Instances", "Count", "Internal (mW)", "Switching (mW)", "Total (mW)"],
                      f"An instance counts as touched when one of its pins is unknown in the workload run for more "
                      f"than {100 * UNKNOWN_SHARE:.0f}% of the run.")
        for title, chosen in (("touched by unknown values", True), ("others", False)):
            picked = [item for item in differences if (item[1] in touched) == chosen]
            table.add(title, len(picked),
                      mw(sum(float(row["internal_w"]) - float(other["internal_w"]) for _, _, row, other in picked)),
                      mw(sum(float(row["switching_w"]) - float(other["switching_w"]) for _, _, row, other in picked)),
                      mw(sum(item[0] for item in picked)))
        tables.append(table)
    differences.sort(key=lambda item: -abs(item[0]))
    table = Table("differences", f"Largest differences from the sign-off's instance power, {label}",
                  ["Instance", "Cell", "Kind", "Sign-off internal (uW)", "Internal (uW)", "Sign-off switching (uW)",
                   "Switching (uW)", "Difference (uW)"])
    for difference, name, row, other in differences[:25]:
        table.add(name, row["cell"], breakdown.kind[name], *(f"{float(value) * 1e6:.2f}" for value in
                  (other["internal_w"], row["internal_w"], other["switching_w"], row["switching_w"], difference)))
    tables.append(table)
    return tables


def unknown_pins(activity):
    window = 0.0
    unknown = {}
    with open(activity) as stream:
        for line in stream:
            if line.startswith("# window_ns"):
                _, start, end = line.rstrip("\n").split("\t")
                window = float(end) - float(start)
            if line.startswith("#") or line.startswith("pin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 4:
                unknown[fields[0]] = float(fields[4])
    return window, unknown


def coverage(layout, breakdown):
    total = int(layout.summary["pins"])
    annotated = int(layout.summary["pins_annotated"])
    clock_pins = set()
    for net in breakdown.clock_nets:
        clock_pins.update(pin for pin in layout.loads.get(net, []) if "/" in pin)
    for name in breakdown.clock_cells:
        clock_pins.update(f"{name}/{pin}" for pin in layout.output_pins.get(name, []))
    missing_clock = len(clock_pins & set(layout.unannotated))
    say(f"{annotated} of {total} pins ({100.0 * annotated / total:.2f}%) take the workload's activity, "
        f"{len(clock_pins) - missing_clock} of the {len(clock_pins)} pins on clock nets among them")
    return annotated / total


def write_tables(tables, out, label):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for table in tables:
        table.write_tsv(out)
    with open(out / "power.rst", "w") as stream:
        stream.write("\n".join(table.rst() for table in tables if table.name != "banks"))
    say(f"tables of {label} written to {out}")


def tables_command(args):
    activity = args.activity or report_activity(args.report)
    layout, breakdown, tables = breakdown_tables(args.report, args.label, activity)
    share = coverage(layout, breakdown)
    if args.signoff:
        tables += agreement_tables(layout, breakdown, args.signoff, args.label, activity)
    write_tables(tables, args.out, args.label)
    for table in tables:
        if table.name in ("by_unit", "by_kind", "srams", "agreement"):
            print(f"\n{table.title}")
            print("\t".join(table.columns))
            for row in table.rows:
                print("\t".join(plain(value) for value in row))
    if share < args.minimum_annotated:
        fail(f"only {100 * share:.2f}% of pins take the workload's activity, at least "
             f"{100 * args.minimum_annotated:.0f}% needed")


def report_activity(report_dir):
    summary = {row["key"]: row["value"] for row in read_table_pairs(Path(report_dir) / "summary.tsv")}
    return summary.get("activity")


def run_command(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not args.netlist:
        args.netlist = layout_netlist(args.def_file, out, args.timer)
    vcd = Path(args.vcd) if args.vcd else out / "workload.vcd"
    if not args.vcd:
        simulate(args.netlist, args.bench, vcd, args.simulator, args.dump_option, args.period_ns,
                 out / "simulate.log")
    activity = reduce_vcd(vcd, args.netlist, args.scope, out / "activity.tsv")
    if not args.vcd and not args.keep_vcd:
        vcd.unlink()
        say(f"deleted {vcd}")
    report(args.def_file, args.spef, activity, out / "report", args.timer)
    args.report = out / "report"
    args.activity = activity
    args.out = out / "tables"
    tables_command(args)


def main():
    parser = argparse.ArgumentParser(description="power breakdown of a layout at the workload")
    commands = parser.add_subparsers(dest="command", required=True)

    def simulation_options(command, required=True):
        command.add_argument("--netlist", required=required,
                             help="netlist of the layout" + ("" if required else " (default: written from the DEF)"))
        command.add_argument("--bench", default="build/eco/src/tb", help="folder of the testbench")
        command.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                             help="simulator command line (default: $SIMULATE)")
        command.add_argument("--dump-option", default=os.environ.get("SIMULATE_DUMP", ""),
                             help="simulator option that writes a VCD to the file after it (default: $SIMULATE_DUMP)")
        command.add_argument("--period-ns", default="8.333", help="core clock period of the workload run")

    def report_options(command):
        command.add_argument("--def", dest="def_file", required=True, help="layout")
        command.add_argument("--spef", help="extracted wires; without it they are estimated from the placement")
        command.add_argument("--timer", default="openroad -no_splash -threads 4 -exit",
                             help="command line that runs the report script")

    def table_options(command):
        command.add_argument("--label", required=True, help="name of the layout and run in the table titles")
        command.add_argument("--signoff", help="sign-off run folder to compare with")
        command.add_argument("--minimum-annotated", type=float, default=0.95,
                             help="least share of pins with the workload's activity")

    command = commands.add_parser("simulate", help="run the workload on a netlist for its VCD")
    simulation_options(command)
    command.add_argument("--vcd", required=True)

    command = commands.add_parser("activity", help="reduce a VCD to the activity of each pin")
    command.add_argument("--vcd", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--scope", default=SCOPE)
    command.add_argument("--out", required=True)
    command.add_argument("--window", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                         help="count only the value changes from START_NS up to, not including, END_NS")

    command = commands.add_parser("report", help="power of each instance")
    report_options(command)
    command.add_argument("--activity", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("tables", help="tables by unit, kind, SRAM and register bank")
    command.add_argument("--report", required=True, help="folder of the power report")
    command.add_argument("--activity", help="activity file (default: the report's)")
    command.add_argument("--out", required=True)
    table_options(command)

    command = commands.add_parser("run", help="simulate, reduce, report and tabulate")
    simulation_options(command, required=False)
    report_options(command)
    table_options(command)
    command.add_argument("--vcd", help="use this VCD instead of simulating")
    command.add_argument("--keep-vcd", action="store_true", help="keep the simulated VCD")
    command.add_argument("--scope", default=SCOPE)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "simulate":
        simulate(args.netlist, args.bench, args.vcd, args.simulator, args.dump_option, args.period_ns,
                 Path(args.vcd).with_suffix(".log"))
    elif args.command == "activity":
        reduce_vcd(args.vcd, args.netlist, args.scope, args.out, args.window)
    elif args.command == "report":
        report(args.def_file, args.spef, args.activity, args.out, args.timer)
    elif args.command == "tables":
        tables_command(args)
    else:
        run_command(args)


if __name__ == "__main__":
    main()
