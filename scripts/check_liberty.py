#!/usr/bin/env python3
# Hand-off timing views at a small top

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

VIEWS = [
    ("func", "slow", "hdm_slow"),
    ("func", "fast", "hdm_fast"),
    ("shift", "slow", "hdm_shift_slow"),
    ("shift", "fast", "hdm_shift_fast"),
]
CORNERS = {
    "slow": {"folder": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0},
    "fast": {"folder": "fast_1p32V_m40C", "voltage": 1.32, "temperature": -40.0},
}
SIDES = {"max": "setup", "min": "hold"}


class Verdict:
    def __init__(self):
        self.faults = []

    def fault(self, view, message):
        self.faults.append(f"{view}: {message}")
        print(f"check liberty: FAULT {view}: {message}", flush=True)


def read_figures(path):
    """Port figures as {(port, direction, side): (slack, far end)}."""
    figures = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ("input", "output") or fields[2] not in SIDES:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[tuple(fields[:3])] = (float(fields[3]), fields[4])
    return figures


def read_latency(path):
    """Latency lines as {(kind, name): (early, late)}."""
    found = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("reference", "driver", "capture", "capture_clock"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            found[(fields[0], fields[1])] = (float(fields[3]), float(fields[4]))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e[-+]?\d+)?", text)]


def read_liberty(path):
    """The parts of a timing view that the check needs."""
    text = Path(path).read_text()
    view = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", text, re.M)
        view[key] = float(match.group(1)) if match else None
    match = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    view["library"] = match.group(1) if match else None
    match = re.search(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    view["cell"] = match.group(1) if match else None
    pins = {}
    for chunk in re.split(r"\n\s*pin\s*\(", text)[1:]:
        name = re.match(r"\s*\"?([^\")]+)\"?\s*\)", chunk).group(1)
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        groups = []
        for group in re.split(r"\n\s*timing\s*\(\s*\)\s*\{", chunk)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{(.*?)\}", group, re.S):
                tables[table.group(1)] = numbers(re.sub(r"index_\d\s*\([^)]*\)", "", table.group(2)))
            groups.append({
                "type": kind.group(1) if kind else "combinational",
                "early": "sdf_cond" in group,
                "tables": tables,
            })
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "clock": re.search(r"^\s*clock\s*:\s*true", chunk, re.M) is not None,
            "groups": groups,
        }
    view["pins"] = pins
    return view


def read_arcs(path):
    """Worst slack of a port on one clock as {(port, clock): (slack, far end)}."""
    arcs = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            arcs[tuple(fields[:2])] = (float(fields[2]), fields[3])
    return arcs


def top_ports(verilog):
    """Ports of the small top, bit by bit."""
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", Path(verilog).read_text(), re.M):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def constant_ports(sdc):
    """Ports that the mode holds by case analysis."""
    held = set()
    for names in re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", Path(sdc).read_text(), re.M):
        held.update(names.split())
    return held


def clock_ports(sdc):
    return set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", Path(sdc).read_text(), re.M))


def signoff_figures(folder, mode, corner):
    """Sign-off's port figures for one mode and corner, its worst slacks, its reference registers and the
    setup figures of each input on each capture clock."""
    path = Path(folder) / "timing" / mode / CORNERS[corner]["folder"] / "sta.tsv"
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    ports = {row[1]: row[2] for row in rows if row[0] == "port"}
    worst = {row[1]: float(row[2]) for row in rows if row[0] == "worst"}
    references = {row[1]: (row[2], float(row[3])) for row in rows if row[0] == "reference" and len(row) == 4}
    if not ports or set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no port or worst-slack lines")
    clocks = {row[2].rsplit("/", 1)[0]: row[1] for row in rows if row[0] == "sink" and len(row) == 4}
    figures = {}
    arcs = {}
    for row in rows:
        if row[0] != "slack":
            continue
        if len(row) != 7:
            raise ValueError(f"{path}: cannot read slack line {row}")
        side, role, at_port, slack, end, start = row[1:7]
        # Each line is an endpoint's worst path. An output is its own
        # endpoint, so its figure is exact; an input's is the worst among the
        # endpoints whose worst path starts there, which bounds it from above.
        if at_port == "1":
            key = (end, "output", side)
        elif ports.get(start) == "input":
            key = (start, "input", side)
        else:
            continue
        if key not in figures or float(slack) < figures[key][0]:
            figures[key] = (float(slack), f"{role}:{start if at_port == '1' else end}")
        clock = clocks.get(end.rsplit("/", 1)[0])
        if at_port != "1" and side == "max" and clock:
            arc = (start, clock)
            if arc not in arcs or float(slack) < arcs[arc][0]:
                arcs[arc] = (float(slack), f"{role}:{end}")
    return figures, worst, references, arcs


def check_signoff_inputs(folder, layout, constraints, verdict):
    """Sign-off must have timed this layout with these constraints."""
    report = Path(folder) / "report.json"
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        verdict.fault("sign-off", f"cannot read the inputs of {report}: {error}")
        return
    for name in (layout, f"{constraints}_func.sdc", f"{constraints}_shift.sdc"):
        digest = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        if inputs.get(name) != digest:
            verdict.fault("sign-off", f"{folder} was run on another {name}")
        else:
            print(f"check liberty: sign-off ran on this {name}", flush=True)


def check_view(name, mode, corner, view, latency, ports, sdc, verdict):
    """Checks of the view file alone: names, corner, pins, arcs and latency."""
    expected = CORNERS[corner]
    if view["library"] != name or view["cell"] != "hdm":
        verdict.fault(name, f"library {view['library']} and cell {view['cell']}, not {name} and hdm")
    if view["nom_voltage"] != expected["voltage"] or view["nom_temperature"] != expected["temperature"]:
        verdict.fault(name, f"written at {view['nom_voltage']} V and {view['nom_temperature']} C, "
                            f"not at the {corner} corner's {expected['voltage']} V and {expected['temperature']} C")
    pins = view["pins"]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(port for port in set(ports) & set(pins) if pins[port]["direction"] != ports[port])
    for label, names in (("missing", missing), ("not in the top", extra), ("with the wrong direction", wrong)):
        if names:
            verdict.fault(name, f"{len(names)} pins {label}: {', '.join(names[:5])}")
    held = constant_ports(sdc)
    bare = sorted(pin for pin in pins if not pins[pin]["groups"] and pin not in held)
    if bare:
        verdict.fault(name, f"{len(bare)} pins have no arc: {', '.join(bare[:5])}")
    clocks = clock_ports(sdc)
    for kind, label in sorted(latency):
        if kind != "capture_clock":
            continue
        port, _, clock = label.partition(":")
        if ("capture", port) not in latency or clock not in clocks:
            verdict.fault(name, f"capture latency for {label}, but {port} has no capture line or {clock} is no clock")
    marked = {pin for pin in pins if pins[pin]["clock"]}
    if marked != clocks:
        verdict.fault(name, f"clock pins {sorted(marked)}, but the constraints clock {sorted(clocks)}")
    for clock in sorted(clocks & set(pins)):
        tree = {group["type"]: group["tables"] for group in pins[clock]["groups"]
                if group["type"] in ("min_clock_tree_path", "max_clock_tree_path")}
        lacking = [kind for kind in ("min_clock_tree_path", "max_clock_tree_path")
                   if not tree.get(kind, {}).get("cell_rise")]
        if lacking:
            verdict.fault(name, f"clock pin {clock} lacks its latency ({', '.join(lacking)})")
            continue
        if ("reference", clock) not in latency:
            verdict.fault(name, f"no reference latency for {clock}")
            continue
        early, late = latency[("reference", clock)]
        low = min(tree["min_clock_tree_path"]["cell_rise"])
        high = max(tree["max_clock_tree_path"]["cell_rise"])
        if not low <= early <= late <= high:
            verdict.fault(name, f"{clock} reference latency {early:.3f} to {late:.3f} ns lies outside "
                                f"the view's clock tree, {low:.3f} to {high:.3f} ns")


def output_delay(view):
    """Mean of the late clock-to-output tables, to tell the corners apart."""
    values = [value for pin in view["pins"].values() for group in pin["groups"]
              if group["type"] in ("rising_edge", "falling_edge") and not group["early"]
              for table in ("cell_rise", "cell_fall") for value in group["tables"].get(table, [])]
    return sum(values) / len(values) if values else None


def run_top(name, sdc, corner, views, out, command, cells):
    """Time the view at the small top and return its port figures and those of each bound to one clock."""
    figures = out / f"top_{name}.tsv"
    arcs = out / f"top_{name}_clocks.tsv"
    figures.unlink(missing_ok=True)
    arcs.unlink(missing_ok=True)
    environment = dict(os.environ, LIBERTY_VIEW=str(views / f"{name}.lib"), LIBERTY_LATENCY=str(views / f"{name}.latency"),
                       LIBERTY_SDC=sdc, LIBERTY_OUT=str(figures), LIBERTY_ARCS=str(arcs), LIBERTY_CORNER=corner)
    if corner in cells:
        environment["LIBERTY_CELLS"] = cells[corner]
    log = out / f"top_{name}.log"
    started = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(command) + ["scripts/check_liberty.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    if result.returncode != 0 or "wrote " not in text or "Error" in text or not figures.exists() or not arcs.exists():
        tail = [line for line in text.splitlines() if "rror" in line][-1:] or text.splitlines()[-1:]
        raise RuntimeError(f"the top session failed (exit {result.returncode}): {' '.join(tail)}; see {log}")
    print(f"check liberty: {name} timed at the top in {time.monotonic() - started:.1f} s", flush=True)
    return read_figures(figures), read_arcs(arcs)


def most(differences, keep=lambda key: True):
    """The largest difference among the kept paths, with its path."""
    found = [(difference, key) for key, difference in differences.items() if keep(key)]
    return max(found) if found else None


def over(name, differences, tolerance, against, reference, top, verdict, word="over"):
    """Fault every path on which the top strays further than the tolerance allows."""
    for direction in ("input", "output"):
        for side in SIDES:
            faults = sorted(((difference, key) for key, difference in differences.items()
                             if key[1] == direction and key[2] == side and difference > tolerance), reverse=True)
            if not faults:
                continue
            difference, key = faults[0]
            verdict.fault(name, f"{len(faults)} {direction} {SIDES[side]} paths {word} {against} slack by more than "
                                f"{tolerance * 1000:.0f} ps, most at {key[0]}: {top[key][0]:.3f} ns at the top against "
                                f"{reference[key][0]:.3f} ns")


def worst(figures, direction, side, keep=lambda port: True):
    found = [(slack, port) for (port, where, how), (slack, _) in figures.items()
             if where == direction and how == side and keep(port)]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser(description="Time each hand-off view at a small top against the block's sign-off.")
    parser.add_argument("--views", type=Path, default=Path("build/handoff_lib"), help="folder of the views")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/hdm"), help="folder of a sign-off run of this layout")
    parser.add_argument("--def", dest="layout", default="build/flow/route.def",
                        help="routed DEF of the views, which the sign-off run must have read")
    parser.add_argument("--out", type=Path, help="work folder; default VIEWS/check")
    parser.add_argument("--tolerance", type=float, default=0.020, help="allowed optimism of the top against sign-off, ns")
    parser.add_argument("--pessimism", type=float, default=0.060,
                        help="allowed pessimism of the top against sign-off at the outputs, ns")
    parser.add_argument("--model-tolerance", type=float, default=0.020,
                        help="allowed optimism of the top against the block's own input figures, ns")
    parser.add_argument("--constraints", default="constraints/hdm",
                        help="path of the constraints up to _func.sdc and _shift.sdc (default: release 1.0's)")
    parser.add_argument("--sta", default=f"sta -no_splash -threads {os.environ.get('THREADS', '4')} -exit",
                        help="timer command")
    parser.add_argument("--cells", action="append", default=[], metavar="CORNER=FILE",
                        help="cell library of the top's buffers at a corner, in place of the kit's")
    arguments = parser.parse_args()
    cells = dict(entry.split("=", 1) for entry in arguments.cells)
    out = arguments.out or arguments.views / "check"
    out.mkdir(parents=True, exist_ok=True)
    verdict = Verdict()
    started = time.monotonic()

    print(f"check liberty: views in {arguments.views}, sign-off in {arguments.signoff}", flush=True)
    check_signoff_inputs(arguments.signoff, arguments.layout, arguments.constraints, verdict)
    ports = top_ports("scripts/handoff_top.v")
    rows = []
    delays = {}

    for mode, corner, name in VIEWS:
        try:
            view = read_liberty(arguments.views / f"{name}.lib")
            latency = read_latency(arguments.views / f"{name}.latency")
            flat = read_figures(arguments.views / f"{name}.ports")
            signoff, block, references, signoff_arcs = signoff_figures(arguments.signoff, mode, corner)
        except (OSError, ValueError) as error:
            verdict.fault(name, f"cannot read its inputs: {error}")
            continue
        print(f"check liberty: {name}: {len(view['pins'])} pins, {len(flat)} port figures of the block, "
              f"{len(signoff)} of sign-off", flush=True)
        sdc = f"{arguments.constraints}_{mode}.sdc"
        check_view(name, mode, corner, view, latency, ports, sdc, verdict)

        # Compare the reference registers with sign-off's, arrival and driver included
        for clock, (pin, arrival) in sorted(references.items()):
            if ("reference", clock) in latency and ("driver", clock) in latency:
                own = sum(latency[("reference", clock)]) / 2 + sum(latency[("driver", clock)]) / 2
                print(f"check liberty: {name}: {clock} budgets count from {arrival:.3f} ns at sign-off "
                      f"({pin}), {own:.3f} ns here, {(own - arrival) * 1000:+.0f} ps", flush=True)
        delays[(mode, corner)] = output_delay(view)
        try:
            top, top_arcs = run_top(name, sdc, corner, arguments.views, out, arguments.sta, cells)
        except (OSError, RuntimeError, subprocess.TimeoutExpired, ValueError) as error:
            verdict.fault(name, str(error))
            continue

        # Every path that the block or sign-off times must be timed at the top
        lost = sorted(key for key in set(flat) | set(signoff) if key not in top)
        if lost:
            verdict.fault(name, f"{len(lost)} port paths have no arc at the top: "
                                + ", ".join(f"{port} {SIDES[side]}" for port, _, side in lost[:5]))

        # The top may be more pessimistic than sign-off, never more optimistic
        optimism = {key: top[key][0] - slack for key, (slack, _) in signoff.items() if key in top}
        over(name, optimism, arguments.tolerance, "sign-off's", signoff, top, verdict)

        # Outputs have exact figures at sign-off, so they may not be far more pessimistic either
        lagging = {key: -difference for key, difference in optimism.items() if key[1] == "output"}
        over(name, lagging, arguments.pessimism, "sign-off's", signoff, top, verdict, "under")

        # The top must agree with the block's own timing of each input
        model = {key: top[key][0] - slack for key, (slack, _) in flat.items() if key[1] == "input" and key in top}
        over(name, model, arguments.model_tolerance, "the block's own", flat, top, verdict)

        # A bound to one clock must agree with sign-off's paths from its port to that clock
        for kind, label in sorted(latency):
            if kind != "capture_clock":
                continue
            arc = tuple(label.split(":", 1))
            if arc not in top_arcs:
                verdict.fault(name, f"{label} has no path at the top")
            elif arc not in signoff_arcs:
                verdict.fault(name, f"sign-off has no setup figure of {label}")
            else:
                excess = top_arcs[arc][0] - signoff_arcs[arc][0]
                print(f"check liberty: {name}: {label} {top_arcs[arc][0]:.3f} ns at the top against "
                      f"{signoff_arcs[arc][0]:.3f} ns at sign-off ({signoff_arcs[arc][1]}), {excess * 1000:+.0f} ps", flush=True)
                if excess > arguments.tolerance:
                    verdict.fault(name, f"{label} over sign-off's slack by more than {arguments.tolerance * 1000:.0f} ps: "
                                        f"{top_arcs[arc][0]:.3f} ns at the top against {signoff_arcs[arc][0]:.3f} ns")

        resets = {key[1] for key in latency if key[0] == "capture"}
        for direction in ("input", "output"):
            for side in ("max", "min"):
                data = lambda port: port not in resets
                rows.append((mode, corner, f"{direction} {SIDES[side]}", worst(top, direction, side, data),
                             worst(flat, direction, side, data), worst(signoff, direction, side, data),
                             most(optimism, lambda key: key[1] == direction and key[2] == side and key[0] not in resets)))
        if resets:
            reset = lambda port: port in resets
            rows.append((mode, corner, "reset bound", worst(top, "input", "max", reset), worst(flat, "input", "max", reset),
                         worst(signoff, "input", "max", reset), most(optimism, lambda key: key[0] in resets)))
        for side in ("max", "min"):
            every = [figure for figure in (worst(top, "input", side), worst(top, "output", side)) if figure]
            rows.append((mode, corner, f"any {SIDES[side]}", min(every) if every else None, None,
                         (block[side], "block's worst"), None))
        if optimism:
            excess, (port, _, side) = most(optimism)
            print(f"check liberty: {name}: {len(optimism)} port paths compared with sign-off, the top at most "
                  f"{excess * 1000:+.0f} ps against it ({port} {SIDES[side]})", flush=True)

    # A fast view must carry the fast delays
    for mode in ("func", "shift"):
        slow, fast = delays.get((mode, "slow")), delays.get((mode, "fast"))
        if slow and fast:
            ratio = fast / slow
            print(f"check liberty: {mode} clock-to-output, fast over slow {ratio:.2f}", flush=True)
            if ratio > 0.85:
                verdict.fault(f"{mode} fast", f"clock-to-output {ratio:.2f} of the slow view's, so not the fast corner's")

    # Print the figures
    # Worst slack of each kind of port path at the top, in the block's own
    # timing and at sign-off, and the path on which the top is most optimistic
    # against sign-off.
    print()
    print(f"{'mode':<6}{'corner':<7}{'paths':<14}{'top':>8} {'at':<18}{'block':>8}{'sign-off':>9} {'at':<18}"
          f"{'most optimistic':>16} {'at':<18}")
    for mode, corner, label, top_worst, flat_worst, signoff_worst, excess in rows:
        top_text = f"{top_worst[0]:8.3f} {top_worst[1]:<18}" if top_worst else f"{'-':>8} {'':<18}"
        flat_text = f"{flat_worst[0]:8.3f}" if flat_worst else f"{'-':>8}"
        signoff_text = f"{signoff_worst[0]:9.3f} {signoff_worst[1]:<18}" if signoff_worst else f"{'-':>9} {'':<18}"
        excess_text = f"{excess[0] * 1000:+13.0f} ps {excess[1][0]:<18}" if excess else f"{'-':>16} {'':<18}"
        print(f"{mode:<6}{corner:<7}{label:<14}{top_text}{flat_text}{signoff_text}{excess_text}".rstrip())
    print()
    print(f"check liberty: {len(verdict.faults)} faults in {time.monotonic() - started:.0f} s")
    if verdict.faults:
        print("check_liberty: FAIL")
        return 1
    print("check_liberty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
