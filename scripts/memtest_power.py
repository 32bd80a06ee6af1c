# Power and static drop of a memory self-test

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "memtest_tb"
SCOPE = "memtest_tb.dut"
CLOCK_PORT = "core_clk"

# Cycles of one test, from the header's cycle to the first of the test, in
# the test, and to in_tready's rise
START_CYCLES = 2
TEST_CYCLES = 24587
READY_CYCLES = 24596
SRAMS = 8
SIMULATION_TIMEOUT = 3600
CELL_LIBERTY = breakdown.KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = breakdown.KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
SRAM_PORTS = {
    "functional": ("A_CLK", "A_MEN", "A_WEN", "A_REN"),
    "BIST": ("A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"),
}
PARTS = ("SRAMs", "clock tree", "registers", "logic", "self-test, named cells", "self-test, logic by fan-out")
UNKNOWN = 2


class StepFailed(Exception):
    pass


def say(message):
    print(f"memtest power: {message}", flush=True)


def read_pairs(path):
    return {row["key"]: row["value"] for row in breakdown.read_table_pairs(path)}


# Self-test run on the netlist
def cell_models(netlist, sram_models):
    models = list(breakdown.CELL_MODELS) + [Path(model) for model in sram_models]
    known = set()
    for model in models:
        known.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(errors="replace"), re.M))
    _, _, cells = breakdown.read_netlist(netlist)
    for cell in sorted(set(cells.values()) - known):
        local = ROOT / "tests/models" / f"{cell}.v"
        if not local.exists():
            raise StepFailed(f"no simulation model of {cell}")
        models.append(local)
    return models


def simulate_test(args, vcd, log):
    models = cell_models(args.netlist, [args.sram_model])
    plusargs = ["+scenario=plain", "+flags=00", "+first=00000000", "+first_mask=ffffffff",
                f"+tready={READY_CYCLES}", f"+contents_seed={args.contents_seed}", f"+period_ns={args.period_ns}"]
    command = (shlex.split(args.simulator)
               + ["-DFUNCTIONAL", "-DRANDOM_CONTENTS", "-DNETLIST", "-nospecify", "--top", BENCH_TOP,
                  *map(str, models), str(args.netlist), str(args.bench), *plusargs,
                  *shlex.split(args.dump_option), str(vcd)])
    say("simulating the self-test: " + " ".join(command))
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    text = Path(log).read_text(errors="replace")

    # Judge the run
    problems = []
    if status is None:
        problems.append(f"time-out after {SIMULATION_TIMEOUT} s")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    if not re.search(r"^memtest: PASS", text, re.M):
        problems.append("no pass line")
    problems += [line for line in text.splitlines() if line.startswith("memtest: MISS")][:5]
    taken = re.search(r"^memtest: test packet taken in cycle (\d+)", text, re.M)
    ready = re.search(r"in_tready high again (\d+) cycles", text)
    if not taken or not ready:
        problems.append("no header or in_tready cycle in the log")
    if problems:
        raise StepFailed(f"the self-test run failed ({'; '.join(problems)}), see {log}")
    changes = [(int(sram), int(value), int(edge)) for sram, value, edge in
               re.findall(r"^memtest: SRAM (\d) A_BIST_EN (\d) from edge (\d+)", text, re.M)]
    say(f"self-test run passed in {time.time() - started:.0f} s, {vcd.stat().st_size / 1e9:.1f} GB of waveform")
    return {"taken": int(taken.group(1)), "ready": int(ready.group(1)), "changes": changes}


# Window of the test in the waveform
def clock_rises(vcd, scope, count):
    signals, timescale, offset = breakdown.read_header(vcd, scope, {CLOCK_PORT: "input"}, {})
    codes = [signal.code for signal in signals.values() if CLOCK_PORT in signal.names]
    if not codes:
        raise StepFailed(f"{vcd}: no {CLOCK_PORT} port in {scope}")
    code = codes[0].encode()
    rises = []
    current = 0
    value = None
    with open(vcd, "rb") as stream:
        stream.seek(offset)
        for line in stream:
            line = line.strip()
            if line.startswith(b"#"):
                current = int(line[1:])
            elif line[1:] == code and line[:1] in (b"0", b"1"):
                if line[:1] == b"1" and value == b"0":
                    rises.append(current)
                    if len(rises) == count:
                        break
                value = line[:1]
    return rises, breakdown.timescale_ns(timescale)


def test_window(vcd, run):
    rises, unit_ns = clock_rises(vcd, SCOPE, 3)
    if len(rises) < 3 or rises[2] - rises[1] != rises[1] - rises[0]:
        raise StepFailed(f"{vcd}: no steady {CLOCK_PORT} in its first edges ({rises})")
    period = rises[1] - rises[0]

    # Cycle k ends with rising edge k, so the test's first cycle starts at
    # the edge before it
    first_cycle = run["taken"] + START_CYCLES
    first_tick = rises[0] + (first_cycle - 2) * period
    last_tick = first_tick + TEST_CYCLES * period
    window = {"first_cycle": first_cycle, "last_cycle": first_cycle + TEST_CYCLES - 1, "period_ns": period * unit_ns,
              "start_ns": first_tick * unit_ns, "end_ns": last_tick * unit_ns, "first_tick": first_tick,
              "last_tick": last_tick, "unit_ns": unit_ns}

    # Every change of A_BIST_EN falls inside the window
    changes = run["changes"]
    outside = [change for change in changes if not first_cycle <= change[2] <= window["last_cycle"] + 1]
    if len(changes) != 2 * SRAMS or outside:
        raise StepFailed(f"A_BIST_EN changes {changes} do not all fall in cycles {first_cycle} to "
                         f"{window['last_cycle']}")
    window["bist_edges"] = sorted({edge - run["taken"] for _, _, edge in changes})
    window["taken"] = run["taken"]
    window["ready"] = run["ready"]
    return window


def write_window(window, path):
    with open(path, "w") as stream:
        for key, value in window.items():
            if isinstance(value, list):
                value = " ".join(map(str, value))
            stream.write(f"{key}\t{value}\n")


def read_window(path):
    window = {}
    for key, value in read_pairs(path).items():
        if key == "bist_edges":
            window[key] = [int(word) for word in value.split()]
        elif re.fullmatch(r"-?\d+", value):
            window[key] = int(value)
        else:
            window[key] = float(value)
    return window


# SRAM control states at each clock edge
def sram_pins(netlist):
    _, pins, cells = breakdown.read_netlist(netlist)
    srams = sorted(name for name, cell in cells.items() if cell.startswith("RM_"))
    wanted = {name: {pin for port in SRAM_PORTS.values() for pin in port} & pins[name] for name in srams}
    return srams, wanted


def scan_changes(vcd, scope, wanted, first_tick, last_tick):
    """Changes of the wanted scalar pins before last_tick: {pin: (ticks, values)}."""
    signals, _, offset = breakdown.read_header(vcd, scope, {}, wanted)
    scalars = [signal for signal in signals.values() if signal.width == 1]
    longest = max(len(signal.code) for signal in scalars)
    keys = []
    for signal in scalars:
        key = 0
        for position, character in enumerate(signal.code.encode()):
            key += (character - 32) * 95 ** position
        keys.append(key)
    order = np.argsort(keys)
    sorted_keys = np.array(keys, np.int64)[order]
    found_ids, found_values, found_ticks = [], [], []
    current = 0
    with open(vcd, "rb") as stream:
        stream.seek(offset)
        rest = b""
        while True:
            data = stream.read(breakdown.CHUNK_BYTES)
            block = rest + data
            if not data:
                if block and not block.endswith(b"\n"):
                    block += b"\n"
                rest = b""
            else:
                cut = block.rfind(b"\n") + 1
                block, rest = block[:cut], block[cut:]
            if block:
                chars = np.frombuffer(block, np.uint8)
                ends = np.flatnonzero(chars == 10)
                starts = np.concatenate([[0], ends[:-1] + 1])
                lengths = ends - starts
                first = np.where(lengths > 0, chars[np.minimum(starts, len(chars) - 1)], 0)
                is_time = first == ord("#")
                stamps = np.array([int(block[starts[row] + 1:ends[row]]) for row in np.flatnonzero(is_time)],
                                  np.int64)
                line_tick = np.concatenate([[current], stamps])[np.cumsum(is_time)]
                if len(stamps):
                    current = int(stamps[-1])
                scalar = np.isin(first, np.frombuffer(b"01xzXZ", np.uint8))
                rows = np.flatnonzero(scalar)
                code_length = lengths[rows] - 1
                key = np.zeros(len(rows), np.int64)
                for position in range(longest):
                    byte = chars[np.minimum(starts[rows] + 1 + position, len(chars) - 1)].astype(np.int64) - 32
                    key += np.where(code_length > position, byte, 0) * 95 ** position
                key[(code_length < 1) | (code_length > longest)] = -1
                slot = np.minimum(np.searchsorted(sorted_keys, key), len(sorted_keys) - 1)
                hit = sorted_keys[slot] == key
                rows, slot = rows[hit], slot[hit]
                values = np.where(first[rows] == ord("1"), 1, np.where(first[rows] == ord("0"), 0, UNKNOWN))
                found_ids.append(order[slot])
                found_values.append(values.astype(np.int8))
                found_ticks.append(line_tick[rows])
            if not data or (last_tick is not None and current >= last_tick):
                break
    ids = np.concatenate(found_ids) if found_ids else np.zeros(0, np.int64)
    values = np.concatenate(found_values) if found_values else np.zeros(0, np.int8)
    ticks = np.concatenate(found_ticks) if found_ticks else np.zeros(0, np.int64)
    changes = {}
    for index, signal in enumerate(scalars):
        chosen = ids == index
        for name in signal.names:
            changes[name] = (ticks[chosen], values[chosen])
    return changes


def edge_states(changes, srams, first_tick, last_tick):
    """Clock edges of each SRAM port by the control state just before them."""
    rows = []
    for sram in srams:
        for port, (clock, *controls) in SRAM_PORTS.items():
            ticks, values = changes.get(f"{sram}/{clock}", (np.zeros(0, np.int64), np.zeros(0, np.int8)))
            previous = np.concatenate([[UNKNOWN], values[:-1]])
            inside = (ticks >= first_tick) & (ticks < last_tick)
            for edge, selected in (("rise", (values == 1) & (previous == 0) & inside),
                                   ("fall", (values == 0) & (previous == 1) & inside)):
                edge_ticks = ticks[selected]
                state = np.zeros(len(edge_ticks), np.int64)
                unknown = np.zeros(len(edge_ticks), bool)
                for bit, control in enumerate(controls):
                    control_ticks, control_values = changes.get(f"{sram}/{control}",
                                                                (np.zeros(0, np.int64), np.zeros(0, np.int8)))
                    before = np.searchsorted(control_ticks, edge_ticks, side="left") - 1
                    level = np.where(before >= 0, control_values[np.maximum(before, 0)], UNKNOWN)
                    unknown |= level == UNKNOWN
                    state |= (level == 1).astype(np.int64) << bit
                counts = np.bincount(state[~unknown], minlength=8)
                rows.append([sram, port, edge, *map(int, counts), int(unknown.sum())])
    return rows


STATE_COLUMNS = ["sram", "port", "edge"] + [f"state{state}" for state in range(8)] + ["unknown"]


def write_states(rows, path):
    with open(path, "w") as stream:
        stream.write("# clock edges by the state of enable (bit 0), write (bit 1) and read (bit 2) before them\n")
        stream.write("\t".join(STATE_COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(map(str, row)) + "\n")


def read_states(path):
    return breakdown.read_table(path)


# SRAM clock pin energy from the Liberty
def clock_pin_groups(liberty):
    """{pin: [(when, rise_energy_j, fall_energy_j)]} of the SRAM's two clock pins."""
    text = Path(liberty).read_text(errors="replace")
    groups = {}
    for port in SRAM_PORTS.values():
        clock = port[0]
        start = re.search(rf"\bpin\s*\(\s*{clock}\s*\)\s*{{", text)
        if not start:
            raise StepFailed(f"{liberty}: no pin {clock}")
        depth = 0
        for position in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                break
        body = text[start.end():position]
        entries = []
        value = r'\s*\(\s*"?scalar"?\s*\)\s*{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)\s*;\s*}\s*'
        group = re.compile(r'internal_power\s*\(\s*\)\s*{\s*when\s*:\s*"([^"]+)"\s*;\s*rise_power' + value
                           + 'fall_power' + value + '}')
        for match in group.finditer(body):
            entries.append((match.group(1), float(match.group(2)) * 1e-12, float(match.group(3)) * 1e-12))
        if len(entries) != len(re.findall(r"internal_power\s*\(", body)):
            raise StepFailed(f"{liberty}: not every internal power group of {clock} was read")
        groups[clock] = entries
    return groups


def when_holds(when, levels):
    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(expression, {"__builtins__": {}}, levels))


def state_levels(controls, state):
    return {control: bool(state >> bit & 1) for bit, control in enumerate(controls)}


def sram_corrections(activity_path, states_path, liberty):
    """Per SRAM, the clock pins' power by the timer's independent duties and by the state at each edge."""
    window_ns, pins = read_activity(activity_path)
    window_s = window_ns * 1e-9
    groups = clock_pin_groups(liberty)
    states = {}
    for row in read_states(states_path):
        states[(row["sram"], row["port"], row["edge"])] = row
    result = {}
    for sram in sorted({key[0] for key in states}):
        entry = {"independent_w": 0.0, "by_state_w": 0.0, "unknown_edges": 0, "edges": 0, "enable_slope_w": 0.0}
        for port, (clock, *controls) in SRAM_PORTS.items():
            transitions = pins.get(f"{sram}/{clock}", (0, 0.0))[0]
            duties = {control: pins.get(f"{sram}/{control}", (0, 0.0))[1] / window_ns for control in controls}

            # The timer's term: mean of rise and fall energy, weighted by the
            # probability of each condition from independent duties
            def independent(duty):
                power = 0.0
                for when, rise, fall in groups[clock]:
                    weight = 0.0
                    for state in range(8):
                        levels = state_levels(controls, state)
                        if when_holds(when, levels):
                            probability = 1.0
                            for control in controls:
                                probability *= duty[control] if levels[control] else 1.0 - duty[control]
                            weight += probability
                    power += (rise + fall) / 2 * weight * transitions / window_s
                return power

            entry["independent_w"] += independent(duties)
            if port == "functional":
                entry["enable_slope_w"] = (independent({**duties, controls[0]: 1.0})
                                           - independent({**duties, controls[0]: 0.0}))

            # Edges by the state before them
            energy = 0.0
            known_edges = 0
            unknown_edges = 0
            for edge in ("rise", "fall"):
                row = states[(sram, port, edge)]
                unknown_edges += int(row["unknown"])
                for state in range(8):
                    count = int(row[f"state{state}"])
                    known_edges += count
                    levels = state_levels(controls, state)
                    held = [rise if edge == "rise" else fall for when, rise, fall in groups[clock]
                            if when_holds(when, levels)]
                    if len(held) != 1:
                        raise StepFailed(f"{clock}: state {state} matches {len(held)} internal power groups")
                    energy += count * held[0]

            # An edge in an unknown state takes the mean energy of the known ones
            if unknown_edges and known_edges:
                energy *= (known_edges + unknown_edges) / known_edges
            entry["by_state_w"] += energy / window_s
            entry["unknown_edges"] += unknown_edges
            entry["edges"] += known_edges + unknown_edges
        result[sram] = entry
    return result


def read_activity(path):
    window = 0.0
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("# window_ns"):
                _, start, end = line.rstrip("\n").split("\t")
                window = float(end) - float(start)
                continue
            if line.startswith("#") or line.startswith("pin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            pins[fields[0]] = (int(fields[1]), float(fields[3]), int(fields[2]))
    return window, pins


def write_corrected(report_dir, corrections, path):
    rows = breakdown.read_table(Path(report_dir) / "instances.tsv")
    with open(path, "w") as stream:
        columns = list(rows[0].keys())
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            change = corrections.get(row["instance"])
            if change:
                difference = change["by_state_w"] - change["independent_w"]
                row["internal_w"] = repr(float(row["internal_w"]) + difference)
                row["total_w"] = repr(float(row["total_w"]) + difference)
            stream.write("\t".join(row[column] for column in columns) + "\n")


# Power by part
def own_cell(name):
    return name.startswith("memtest.") or ".collar." in name


def parts_of(report_dir, corrections):
    layout = breakdown.Layout(report_dir)
    split = breakdown.Breakdown(layout, CELL_LIBERTY)
    kind = split.kind

    # Endpoints of the logic cones
    # An SRAM is two endpoints, its BIST pins belonging to the self-test.
    endpoints = {}
    own_mask = 0

    def endpoint(pin):
        nonlocal own_mask
        instance, _, port = pin.rpartition("/")
        if not instance:
            key, own = pin, False
        elif kind.get(instance) == "sram":
            own = port.startswith("A_BIST")
            key, own = (instance, own), own
        elif kind.get(instance) in ("register", "clock gate") or own_cell(instance):
            key, own = instance, own_cell(instance)
        else:
            return None
        if key not in endpoints:
            endpoints[key] = len(endpoints)
            if own:
                own_mask |= 1 << endpoints[key]
        return endpoints[key]

    net_cone = {}
    cell_cone = {}

    def of_net(net):
        if net in net_cone:
            return net_cone[net]
        net_cone[net] = 0
        cone = 0
        for load in layout.loads.get(net, []):
            index = endpoint(load)
            if index is not None:
                cone |= 1 << index
            elif kind.get(load.rpartition("/")[0]) == "combinational":
                cone |= of_cell(load.rpartition("/")[0])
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
    timer = dict.fromkeys(PARTS, 0.0)
    by_state = dict.fromkeys(PARTS, 0.0)
    for name, row in layout.instances.items():
        power = float(row["total_w"])
        change = corrections.get(name)
        extra = change["by_state_w"] - change["independent_w"] if change else 0.0
        share = {}
        if own_cell(name):
            share = {"self-test, named cells": 1.0}
        elif kind[name] == "sram":
            share = {"SRAMs": 1.0}
        elif kind[name] in ("clock buffer", "clock gate"):
            share = {"clock tree": 1.0}
        elif kind[name] == "register":
            share = {"registers": 1.0}
        else:
            if layout.outputs.get(name):
                cone = of_cell(name)
            else:
                cone = 0
                for net in layout.inputs.get(name, []):
                    cone |= of_net(net)
            reached = cone.bit_count()
            own = (cone & own_mask).bit_count() / reached if reached else 0.0
            share = {"self-test, logic by fan-out": own, "logic": 1.0 - own}
        for part, fraction in share.items():
            timer[part] += power * fraction
            by_state[part] += (power + extra) * fraction
    return layout, timer, by_state


# Steps of one activity
def test_activity(args, folder):
    activity = folder / "activity.tsv"
    states = folder / "states.tsv"
    window_file = folder / "window.tsv"
    if args.reuse and activity.exists() and states.exists() and window_file.exists():
        say(f"reusing {activity}, {states} and {window_file}")
        return activity, states, read_window(window_file)
    vcd = folder / "memtest.vcd"
    run = simulate_test(args, vcd, folder / "simulate.log")
    window = test_window(vcd, run)
    say(f"header taken in cycle {run['taken']}, test in cycles {window['first_cycle']} to {window['last_cycle']}, "
        f"from {window['start_ns']:.3f} to {window['end_ns']:.3f} ns at {window['period_ns']:.3f} ns a cycle, "
        f"A_BIST_EN changes {window['bist_edges']} cycles after the header")
    breakdown.reduce_vcd(vcd, args.netlist, SCOPE, activity, (window["start_ns"], window["end_ns"]))
    srams, wanted = sram_pins(args.netlist)
    changes = scan_changes(vcd, SCOPE, wanted, window["first_tick"], window["last_tick"])
    write_states(edge_states(changes, srams, window["first_tick"], window["last_tick"]), states)
    if not args.keep_vcd:
        vcd.unlink()
        say(f"deleted {vcd}")
    write_window(window, window_file)

    # The window holds the test's cycles and no other
    _, pins = read_activity(activity)
    rising = pins.get(CLOCK_PORT, (0, 0.0, 0))[2]
    if rising != TEST_CYCLES:
        raise StepFailed(f"{activity}: {rising} rising edges of {CLOCK_PORT} in the window, not {TEST_CYCLES}")
    return activity, states, window


def workload_activity(args, folder):
    activity = folder / "activity.tsv"
    states = folder / "states.tsv"
    if args.reuse and activity.exists() and states.exists():
        say(f"reusing {activity} and {states}")
        return activity, states
    vcd = folder / "workload.vcd"
    breakdown.simulate(args.netlist, args.workload_bench, vcd, args.simulator, args.dump_option, args.period_ns,
                       folder / "simulate.log")
    breakdown.reduce_vcd(vcd, args.netlist, breakdown.SCOPE, activity)
    window_ns, _ = read_activity(activity)
    srams, wanted = sram_pins(args.netlist)
    changes = scan_changes(vcd, breakdown.SCOPE, wanted, 0, None)
    unit_ns = breakdown.timescale_ns(breakdown.read_header(vcd, breakdown.SCOPE, {}, {})[1])
    write_states(edge_states(changes, srams, 0, round(window_ns / unit_ns)), states)
    if not args.keep_vcd:
        vcd.unlink()
        say(f"deleted {vcd}")
    return activity, states


def power_of(args, folder, activity, states):
    report_dir = folder / "report"
    if not (args.reuse and (report_dir / "summary.tsv").exists()):
        breakdown.report(args.def_file, args.spef, activity, report_dir, args.timer)
    corrections = sram_corrections(activity, states, SRAM_LIBERTY)
    write_corrected(report_dir, corrections, folder / "instances_by_state.tsv")
    layout, timer, by_state = parts_of(report_dir, corrections)
    summary = layout.summary
    share = int(summary["pins_annotated"]) / int(summary["pins"])

    # The timer's enable split checks the independent-duty term
    # The correction replaces the timer's clock pin term by its own copy of
    # it, so a timer that weights the conditions otherwise fails here.
    for row in layout.srams:
        timer_slope = float(row["enabled_full_w"]) - float(row["idle_full_w"])
        ours = corrections[row["instance"]]["enable_slope_w"]
        say(f"{folder.name}: {breakdown.short_sram(row['instance'])}: A_MEN from 0 to 1 adds {timer_slope * 1e3:.4f} mW "
            f"in the timer, {ours * 1e3:.4f} mW at A_CLK by the independent duties")
        if abs(timer_slope - ours) > max(0.01 * abs(timer_slope), 1e-5):
            raise StepFailed(f"{row['instance']}: the timer's A_MEN term is not the independent-duty one")
    return {"timer": timer, "by_state": by_state, "share": share, "pins": int(summary["pins"]),
            "annotated": int(summary["pins_annotated"]), "corrections": corrections, "report": report_dir,
            "wires": summary.get("wires", "")}


def drops_of(args, folder, label, tables):
    out = folder / "ir"
    drops = out / "drops.tsv"
    if not (args.reuse and drops.exists()):
        env = dict(os.environ, IR_DEF=str(args.def_file), IR_OUT=str(out), IR_SUPPLY=str(args.supply),
                   IR_SOURCE_LAYER=args.source_layer,
                   IR_TABLES=" ".join(f"{name} {path}" for name, path in tables))
        out.mkdir(parents=True, exist_ok=True)
        command = shlex.split(args.timer) + [str(Path(__file__).with_name("memtest_ir.tcl"))]
        say(f"{label}: static drop: " + " ".join(command))
        started = time.time()
        log = out / "ir.log"
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
        text = log.read_text(errors="replace")
        if result.returncode != 0 or not drops.exists() or "[ERROR" in text:
            raise StepFailed(f"the static drop analysis failed (exit {result.returncode}), see {log}")
        say(f"{label}: static drop done in {time.time() - started:.0f} s")
    rows = breakdown.read_table(drops)
    found = {(row["activity"], row["net"]): row for row in rows}
    for name, _ in tables:
        for net in ("VDD", "VSS"):
            if (name, net) not in found:
                raise StepFailed(f"{drops} has no drop of {net} for {name}")
    return found


def signoff_drops(folder):
    report = json.loads((Path(folder) / "report.json").read_text())["checks"]
    result = {}
    for item in report.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)", item["name"])
        figures = re.match(r"\s*([\d.]+) %.*?([\d.]+) mV", item["text"])
        if match and figures:
            result[match.group(1)] = (float(figures.group(2)), float(figures.group(1)))
    power = report.get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    return result, power


# Report
def table(args, window, test, workload, test_drops, workload_drops, signoff):
    lines = [f"Memory self-test power and static drop, {args.label}", ""]
    lines.append(f"layout      {args.def_file}")
    lines.append(f"wires       {test['wires']}")
    lines.append(f"window      {window['start_ns']:.3f} to {window['end_ns']:.3f} ns, {TEST_CYCLES} core cycles of "
                 f"{window['period_ns']:.3f} ns (cycles {window['first_cycle']} to {window['last_cycle']}, header "
                 f"taken in cycle {window['taken']}, in_tready again after {window['ready']} cycles)")
    lines.append(f"activity    {test['annotated']} of {test['pins']} pins "
                 f"({100.0 * test['share']:.2f}%, at least {100.0 * args.minimum_annotated:.0f}% needed)")
    lines.append("")
    lines.append(f"{'Part':<30}{'Test, timer (mW)':>18}{'Test, by state (mW)':>21}{'Workload, timer (mW)':>22}"
                 f"{'Workload, by state (mW)':>25}")
    for part in PARTS:
        lines.append(f"{part:<30}{test['timer'][part] * 1e3:>18.3f}{test['by_state'][part] * 1e3:>21.3f}"
                     f"{workload['timer'][part] * 1e3:>22.3f}{workload['by_state'][part] * 1e3:>25.3f}")
    lines.append(f"{'total':<30}{sum(test['timer'].values()) * 1e3:>18.3f}"
                 f"{sum(test['by_state'].values()) * 1e3:>21.3f}{sum(workload['timer'].values()) * 1e3:>22.3f}"
                 f"{sum(workload['by_state'].values()) * 1e3:>25.3f}")
    lines.append("")
    lines.append("Timer: each instance's power as the power report gives it, whose SRAM clock pin energy weights each")
    lines.append("state by the product of independent duties. By state: the SRAM clock pins' energy taken instead from")
    lines.append("the enable, write and read levels before each clock edge. Self-test logic by fan-out is the share of")
    lines.append("each unnamed cell's cone that ends at self-test registers or SRAM BIST pins.")
    lines.append("")
    lines.append(f"{'Static drop at ' + format(args.supply, '.2f') + ' V':<40}{'VDD (mV)':>10}{'VDD (%)':>10}"
                 f"{'VSS (mV)':>10}{'VSS (%)':>10}")
    for label, drops, name in (("test, timer powers", test_drops, "timer"),
                               ("test, SRAM clock pins by state", test_drops, "by_state"),
                               ("workload, timer powers", workload_drops, "timer"),
                               ("workload, SRAM clock pins by state", workload_drops, "by_state")):
        vdd, vss = drops[(name, "VDD")], drops[(name, "VSS")]
        lines.append(f"{label:<40}{float(vdd['worst_drop_mv']):>10.3f}{float(vdd['worst_drop_pct']):>10.4f}"
                     f"{float(vss['worst_drop_mv']):>10.3f}{float(vss['worst_drop_pct']):>10.4f}")
    if signoff:
        figures, power = signoff[1]
        if "VDD" in figures and "VSS" in figures:
            label = f"sign-off {Path(signoff[0]).name}, workload"
            lines.append(f"{label:<40}{figures['VDD'][0]:>10.3f}{figures['VDD'][1]:>10.4f}"
                         f"{figures['VSS'][0]:>10.3f}{figures['VSS'][1]:>10.4f}")
        if power is not None:
            lines.append(f"sign-off {Path(signoff[0]).name} workload power: {power:.3f} mW")
    return lines


def main():
    parser = argparse.ArgumentParser(description="power and static drop of a layout during one memory self-test")
    parser.add_argument("--netlist", type=Path, default=Path("build/memtest/eco/route.v"))
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/memtest/eco/route.def"))
    parser.add_argument("--spef", type=Path, required=True, help="extracted wires at the typical corner")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bench", type=Path, default=Path("tests/memtest_tb.sv"))
    parser.add_argument("--sram-model", type=Path, default=Path("memtest/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.v"))
    parser.add_argument("--workload-bench", type=Path, default=Path("build/memtest/src/tb"),
                        help="folder of the workload's testbench")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="simulator command line (default: $SIMULATE)")
    parser.add_argument("--dump-option", default=os.environ.get("SIMULATE_DUMP", ""),
                        help="simulator option that writes a VCD to the file after it (default: $SIMULATE_DUMP)")
    parser.add_argument("--period-ns", default="8.333")
    parser.add_argument("--contents-seed", type=int, default=1000, help="seed of the SRAMs' contents before the test")
    parser.add_argument("--timer", default="openroad -no_splash -threads 4 -exit",
                        help="command line that runs the power and drop scripts")
    parser.add_argument("--signoff", type=Path, help="sign-off run folder whose drop figures are shown beside")
    parser.add_argument("--label", default="release 1.6")
    parser.add_argument("--supply", type=float, default=1.20)
    parser.add_argument("--source-layer", default="TopMetal1")
    parser.add_argument("--max-power-mw", type=float, default=50.0)
    parser.add_argument("--max-drop-pct", type=float, default=3.0)
    parser.add_argument("--judge", choices=("timer", "by-state", "larger"), default="timer",
                        help="which of the test's totals the power limit judges")
    parser.add_argument("--minimum-annotated", type=float, default=0.95)
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--reuse", action="store_true", help="take the results of earlier steps found in --out")
    args = parser.parse_args()

    # Check the set-up
    problems = []
    if not args.simulator:
        problems.append("no simulator command given (--simulator or SIMULATE)")
    if not args.dump_option:
        problems.append("no waveform option given (--dump-option or SIMULATE_DUMP)")
    for path in (args.netlist, args.def_file, args.spef, args.bench, args.sram_model, args.workload_bench,
                 SRAM_LIBERTY, CELL_LIBERTY):
        if not path.exists():
            problems.append(f"{path} is missing")
    if args.signoff and not (args.signoff / "report.json").exists():
        problems.append(f"{args.signoff} has no report.json")
    if problems:
        for problem in problems:
            say(problem)
        say("FAIL (set-up)")
        sys.exit(2)
    test_folder = args.out / "test"
    workload_folder = args.out / "workload"
    for folder in (test_folder, workload_folder):
        folder.mkdir(parents=True, exist_ok=True)

    # Activity and power of the test and of the workload, side by side
    started = time.time()

    def test_lane():
        activity, states, window = test_activity(args, test_folder)
        return window, power_of(args, test_folder, activity, states)

    def workload_lane():
        activity, states = workload_activity(args, workload_folder)
        return power_of(args, workload_folder, activity, states)

    try:
        with ThreadPoolExecutor(max_workers=2) as pool:
            test_future = pool.submit(test_lane)
            workload_future = pool.submit(workload_lane)
            window, test = test_future.result()
            workload = workload_future.result()

        # Static drop of each activity, side by side
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = [pool.submit(drops_of, args, folder, name,
                                   [("timer", folder / "report/instances.tsv"),
                                    ("by_state", folder / "instances_by_state.tsv")])
                       for folder, name in ((test_folder, "test"), (workload_folder, "workload"))]
            test_drops, workload_drops = (future.result() for future in futures)
    except StepFailed as error:
        say(str(error))
        say("FAIL (a step could not run)")
        sys.exit(1)
    signoff = (args.signoff, signoff_drops(args.signoff)) if args.signoff else None

    # Table
    lines = table(args, window, test, workload, test_drops, workload_drops, signoff)
    for folder, result in (("test", test), ("workload", workload)):
        for sram, entry in sorted(result["corrections"].items()):
            if entry["unknown_edges"]:
                lines.append(f"{folder}: {breakdown.short_sram(sram)}: {entry['unknown_edges']} of {entry['edges']} "
                             "SRAM clock edges in an unknown state, taken at the mean energy of the others")

    # Limits
    # The limit was set on the timer's figure at the workload, so that figure
    # is judged unless another is asked for.
    failures = []
    totals = {name: sum(test[name].values()) * 1e3 for name in ("timer", "by_state")}
    judged = max(totals.values()) if args.judge == "larger" else totals[args.judge.replace("-", "_")]
    if judged > args.max_power_mw:
        failures.append(f"the test's power {judged:.3f} mW ({args.judge}) is above {args.max_power_mw:g} mW")
    for name in ("timer", "by_state"):
        for net in ("VDD", "VSS"):
            drop = float(test_drops[(name, net)]["worst_drop_pct"])
            if drop > args.max_drop_pct:
                failures.append(f"the test's drop on {net} ({name}) of {drop:.4f}% is above {args.max_drop_pct:g}%")
    if test["share"] < args.minimum_annotated:
        failures.append(f"{100.0 * test['share']:.2f}% of pins take the test's activity, below "
                        f"{100.0 * args.minimum_annotated:g}%")
    lines.append("")
    lines.append(f"limits      power at most {args.max_power_mw:g} mW, judged on the {args.judge} total of "
                 f"{judged:.3f} mW, drop at most {args.max_drop_pct:g}% of {args.supply:.2f} V on either power set")
    for name, total in totals.items():
        if total > args.max_power_mw and args.judge not in ("larger", name.replace("_", "-")):
            lines.append(f"note        the test's {name.replace('_', '-')} total of {total:.3f} mW is above "
                         f"{args.max_power_mw:g} mW but is not judged")
    lines.append(f"verdict     {'FAIL: ' + '; '.join(failures) if failures else 'PASS'}")
    lines.append(f"time        {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    (args.out / "memtest_power.txt").write_text(text)
    print()
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
