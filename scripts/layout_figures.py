# Layout figures and their limits

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("slow", "fast")
CLOCKS = ("core_clk", "fabric_clk")
SRAMS = 8
UTILIZATION_PCT = (50.0, 75.0)
ADVANCE_NS = (0.7, 1.2)


# Run one corner in a session of its own and read back its figures
def measure(corner, database, spef, sdc, layout, out):
    figures_path = out / f"{corner}.txt"
    log_path = out / f"{corner}.log"
    figures_path.unlink(missing_ok=True)
    environment = dict(os.environ, FIGURES_CORNER=corner, FIGURES_DB=str(database), FIGURES_SDC=sdc,
                       FIGURES_OUT=str(figures_path))
    environment.pop("FIGURES_SPEF", None)
    if spef:
        environment["FIGURES_SPEF"] = str(spef)
    command = shlex.split(layout) + ["scripts/layout_figures.tcl"]
    print(f"layout figures: {corner}: {' '.join(command)}")
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    print(f"layout figures: {corner}: exit {status} after {time.time() - start:.0f} s, log {log_path}")

    figures = {}
    if figures_path.exists():
        for line in figures_path.read_text().splitlines():
            key, _, value = line.rpartition(" ")
            figures[key] = value
    return status, figures


def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description="Utilization, clock latency, skew and SRAM clock advance of the layout")
    parser.add_argument("--db", type=Path, default=Path("build/flow/route.odb"))
    parser.add_argument("--spef", type=Path, default=Path("build/flow/route.spef"))
    parser.add_argument("--estimate", action="store_true", help="estimate wires from the placement instead of a SPEF")
    parser.add_argument("--constraints", default="constraints/hdm",
                        help="path of the constraints up to _func.sdc (default: release 1.0's)")
    parser.add_argument("--advance", type=float, nargs=2, default=ADVANCE_NS, metavar=("LOW", "HIGH"),
                        help="limits of the SRAM clock advance at the slow corner, ns (default: 0.7 1.2)")
    parser.add_argument("--out", type=Path, default=Path("build/own/layout_figures"))
    parser.add_argument("--layout", default=os.environ.get("LAYOUT", ""),
                        help="layout tool command line (default: $LAYOUT)")
    arguments = parser.parse_args()
    advance_limits = tuple(arguments.advance)

    problems = []
    shutil.rmtree(arguments.out, ignore_errors=True)
    arguments.out.mkdir(parents=True)
    inputs = [arguments.db] + ([] if arguments.estimate else [arguments.spef])
    for path in inputs:
        if not path.exists():
            problems.append(f"{path} is missing")
    if not arguments.layout:
        problems.append("no layout tool command given (--layout or LAYOUT)")

    # Take copies, since the layout may be rewritten during the run
    results = {}
    if not problems:
        database = arguments.out / arguments.db.name
        shutil.copyfile(arguments.db, database)
        spef = None
        if not arguments.estimate:
            spef = arguments.out / arguments.spef.name
            shutil.copyfile(arguments.spef, spef)
        print(f"layout figures: {arguments.db}, {'estimated wires' if arguments.estimate else arguments.spef}")
        for corner in CORNERS:
            status, figures = measure(corner, database, spef, f"{arguments.constraints}_func.sdc", arguments.layout,
                                      arguments.out)
            if status != 0:
                problems.append(f"the {corner} session ended with exit {status}")
            if figures.get("complete") != "1":
                problems.append(f"the {corner} session did not write all its figures")
            results[corner] = figures

    # Judge one figure at each corner that it binds
    def judge(label, key, limits=None, corners=CORNERS):
        values = [number(results.get(corner, {}), key) for corner in CORNERS]
        verdict = "pass" if limits else ""
        for corner, value in zip(CORNERS, values):
            if corner not in corners:
                continue
            if value is None:
                problems.append(f"{label} at the {corner} corner could not be read")
                verdict = "FAIL"
            elif limits and not limits[0] <= value <= limits[1]:
                problems.append(f"{label} at the {corner} corner is {value:g}, outside {limits[0]:g} to {limits[1]:g}")
                verdict = "FAIL"
        return values, verdict

    def show(value, digits):
        return "-" if value is None else f"{value:.{digits}f}"

    def limit_text(limits):
        if limits is None:
            return ""
        if limits[1] == float("inf"):
            return f"at least {limits[0]:g}"
        if limits[0] == limits[1]:
            return f"{limits[0]:g}"
        return f"{limits[0]:g} to {limits[1]:g}"

    def table(header, rows):
        widths = [max(len(item[column]) for item in [header] + rows) for column in range(len(header))]
        return ["  ".join(text.ljust(width) for text, width in zip(item, widths)).rstrip() for item in [header] + rows]

    # Block and clock figures
    rows = []
    figures_of_block = [
        ("utilization (%)", "utilization_pct", UTILIZATION_PCT, 2),
        ("cell area (um2)", "cell_area_um2", None, 0),
        ("SRAM area (um2)", "sram_area_um2", None, 0),
        ("core area (um2)", "core_area_um2", None, 0),
        ("SRAMs", "srams", (SRAMS, SRAMS), 0),
    ]
    for clock in CLOCKS:
        figures_of_block += [
            (f"{clock} registers", f"{clock}_registers", (1, float("inf")), 0),
            (f"{clock} pins without latency", f"{clock}_unread_pins", (0, 0), 0),
            (f"{clock} latency min (ns)", f"{clock}_latency_min_ns", None, 3),
            (f"{clock} latency mean (ns)", f"{clock}_latency_mean_ns", None, 3),
            (f"{clock} latency max (ns)", f"{clock}_latency_max_ns", None, 3),
            (f"{clock} skew (ns)", f"{clock}_skew_ns", None, 3),
        ]
    for label, key, limits, digits in figures_of_block:
        values, verdict = judge(label, key, limits)
        rows.append((label, *(show(value, digits) for value in values), limit_text(limits), verdict))

    # SRAM clock advance, bound at the slow corner
    sram_rows = []
    names = sorted({key.split(":")[1] for figures in results.values() for key in figures if key.startswith("sram:")})
    for name in names:
        registers, verdict_registers = judge(f"{name} interface registers", f"sram:{name}:interface_registers",
                                             (1, float("inf")))
        interface, _ = judge(f"{name} interface latency", f"sram:{name}:interface_latency_ns")
        clock, _ = judge(f"{name} clock latency", f"sram:{name}:clock_latency_ns")
        advance, verdict = judge(f"{name} clock advance", f"sram:{name}:advance_ns", advance_limits, ("slow",))
        sram_rows.append((name, show(registers[0], 0), *(show(value, 3) for value in interface + clock + advance),
                          "FAIL" if "FAIL" in (verdict, verdict_registers) else "pass"))

    # Write the report
    source = f"{arguments.db} with {'estimated wires' if arguments.estimate else arguments.spef}"
    lines = [f"Layout figures of {source}", ""]
    lines += table(("Figure", *CORNERS, "Limit", "Result"), rows)
    lines += ["", f"SRAM clock advance (ns), limit {limit_text(advance_limits)} at the slow corner", ""]
    lines += table(("SRAM", "Registers", "Interface slow", "fast", "SRAM clock slow", "fast", "Advance slow", "fast",
                    "Result"), sram_rows)
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    lines.append(f"layout figures: {'FAIL' if problems else 'PASS'}")
    report = "\n".join(lines) + "\n"
    (arguments.out / "report.txt").write_text(report)
    print(f"layout figures: report {arguments.out / 'report.txt'}")
    print(report, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
