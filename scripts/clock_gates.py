# Clock trees and clock gates of the layout

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

import layout_figures

CORNERS = ("slow", "fast")
CLOCKS = ("core_clk", "fabric_clk")
SPREAD = ("min", "mean", "max", "skew")


# Run one corner in a session of its own and read back its records
def measure(corner, database, spef, sdc, layout, out):
    records_path = out / f"gates_{corner}.txt"
    log_path = out / f"gates_{corner}.log"
    records_path.unlink(missing_ok=True)
    environment = dict(os.environ, GATES_CORNER=corner, GATES_DB=str(database), GATES_SDC=sdc,
                       GATES_OUT=str(records_path))
    environment.pop("GATES_SPEF", None)
    if spef:
        environment["GATES_SPEF"] = str(spef)
    command = shlex.split(layout) + ["scripts/clock_gates.tcl"]
    print(f"clock gates: {corner}: {' '.join(command)}")
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    print(f"clock gates: {corner}: exit {status} after {time.time() - start:.0f} s, log {log_path}")

    clocks = {}
    gates = {}
    complete = False
    if records_path.exists():
        for line in records_path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["complete"]:
                complete = True
            elif words[:1] in (["clock"], ["gate"]) and len(words) % 2 == 0:
                fields = dict(zip(words[2::2], words[3::2]))
                (clocks if words[0] == "clock" else gates)[words[1]] = fields
    return status, complete, clocks, gates


def table(header, rows):
    widths = [max(len(item[column]) for item in [header] + rows) for column in range(len(header))]
    return ["  ".join(text.ljust(width) for text, width in zip(item, widths)).rstrip() for item in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description="Sinks, insertion delay and skew of every clock and clock gate, "
                                                 "the gates' distance from their sinks and the SRAM clock advance")
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--estimate", action="store_true", help="estimate wires from the placement instead of a SPEF")
    parser.add_argument("--constraints", default="constraints/hdm",
                        help="path of the constraints up to _func.sdc (default: release 1.0's)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--layout", default=os.environ.get("LAYOUT", ""),
                        help="layout tool command line (default: $LAYOUT)")
    arguments = parser.parse_args()

    problems = []
    shutil.rmtree(arguments.out, ignore_errors=True)
    arguments.out.mkdir(parents=True)
    if not arguments.estimate and arguments.spef is None:
        problems.append("give --spef or --estimate")
    for path in [arguments.db] + ([arguments.spef] if arguments.spef and not arguments.estimate else []):
        if not path.exists():
            problems.append(f"{path} is missing")
    if not arguments.layout:
        problems.append("no layout tool command given (--layout or LAYOUT)")

    # Take copies, since the layout may be rewritten during the run
    results = {}
    advance = {}
    sdc = f"{arguments.constraints}_func.sdc"
    if not problems:
        database = arguments.out / arguments.db.name
        shutil.copyfile(arguments.db, database)
        spef = None
        if not arguments.estimate:
            spef = arguments.out / arguments.spef.name
            shutil.copyfile(arguments.spef, spef)
        wires = "estimated wires" if arguments.estimate else str(arguments.spef)
        print(f"clock gates: {arguments.db}, {wires}")
        for corner in CORNERS:
            status, complete, clocks, gates = measure(corner, database, spef, sdc, arguments.layout, arguments.out)
            if status != 0 or not complete:
                problems.append(f"the {corner} session ended with exit {status}"
                                f"{'' if complete else ', without all its records'}")
            results[corner] = (clocks, gates)

        # The SRAM clock advance, as the layout figures measure it
        figures_out = arguments.out / "sram_advance"
        figures_out.mkdir()
        for corner in CORNERS:
            status, figures = layout_figures.measure(corner, database, spef, sdc, arguments.layout, figures_out)
            if status != 0 or figures.get("complete") != "1":
                problems.append(f"the SRAM clock advance at the {corner} corner could not be read")
            advance[corner] = figures
        database.unlink()
        if spef:
            spef.unlink()

    def field(corner, kind, name, key):
        clocks, gates = results.get(corner, ({}, {}))
        return (clocks if kind == "clock" else gates).get(name, {}).get(key, "-")

    # Clocks
    wires = "estimated wires" if arguments.estimate else arguments.spef
    lines = [f"Clock trees of {arguments.db} with {wires}", "",
             "Insertion delay at the register clock pins (ns), SRAMs apart", ""]
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            if field(corner, "clock", clock, "registers") == "-":
                problems.append(f"{clock} has no figures at the {corner} corner")
            rows.append((clock, corner, field(corner, "clock", clock, "registers"),
                         field(corner, "clock", clock, "srams"), field(corner, "clock", clock, "gates"),
                         *(field(corner, "clock", clock, key) for key in SPREAD)))
    lines += table(("Clock", "Corner", "Registers", "SRAMs", "Gates", *SPREAD), rows)

    # Gates
    names = sorted(results.get("slow", ({}, {}))[1])
    if results and names != sorted(results.get("fast", ({}, {}))[1]):
        problems.append("the clock gates differ between the corners")
    rows = []
    for name in names:
        registers = field("slow", "gate", name, "registers")
        srams = field("slow", "gate", name, "srams")
        children = field("slow", "gate", name, "gates")
        if registers == "0" and srams == "0" and children == "0":
            problems.append(f"gate {name} clocks nothing")
        rows.append((name, field("slow", "gate", name, "clock"), field("slow", "gate", name, "level"),
                     field("slow", "gate", name, "parent"), registers, children,
                     field("slow", "gate", name, "distance_um"), field("slow", "gate", name, "farthest_um"),
                     *(field(corner, "gate", name, key) for corner in CORNERS for key in ("gate_latency", *SPREAD))))
    levels = [int(field("slow", "gate", name, "level")) for name in names if field("slow", "gate", name, "level") != "-"]
    cascaded = sum(1 for level in levels if level > 1)
    lines += ["", f"Clock gates: {len(names)}, {cascaded} of them below another gate, "
                  f"{max(levels, default=0)} levels at most",
              "Each gate's registers are those it clocks with no further gate between, and its gates those right "
              "below it. Distance is from the gate to the centre of those registers and gates, farthest to the "
              "farthest of them (um). Latency is the insertion delay at the gate's clock pin, and min to skew are "
              "those of its registers (ns).", ""]
    header = ("Gate", "Clock", "Level", "Above", "Registers", "Gates", "Distance", "Farthest",
              *(f"{corner} {key}" for corner in CORNERS for key in ("latency", *SPREAD)))
    lines += table(header, rows)

    # SRAM clock advance
    srams = sorted({key.split(":")[1] for figures in advance.values() for key in figures if key.startswith("sram:")})
    rows = []
    for name in srams:
        values = [advance.get(corner, {}).get(f"sram:{name}:{key}", "-")
                  for key in ("interface_latency_ns", "clock_latency_ns", "advance_ns") for corner in CORNERS]
        rows.append((name, *values))
    lines += ["", "SRAM clock advance (ns): mean latency of the interface registers less that of the SRAM clock", ""]
    lines += table(("SRAM", "Interface slow", "fast", "SRAM clock slow", "fast", "Advance slow", "fast"), rows)

    lines.append("")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    lines.append(f"clock gates: {'FAIL' if problems else 'PASS'}")
    report = "\n".join(lines) + "\n"
    (arguments.out / "report.txt").write_text(report)
    print(f"clock gates: report {arguments.out / 'report.txt'}")
    print(report, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
