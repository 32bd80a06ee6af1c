# Power of each clock-gating measure at placement

import argparse
import csv
import os
import shutil
import subprocess
import sys
from pathlib import Path

# Measures in the order taken, each with the files of power/rtl that it puts
# in place of release 1.1's. Each step keeps the files of the steps before.
MEASURES = [
    ("release 1.1's RTL", "none", []),
    ("group buffers, window sums, previous phase and hand-off words of the lanes", "lanes",
     ["hdm_lane.sv"]),
    ("FIFO words, step slots, response words, FIFO beat and output register of the framer", "framer",
     ["hdm_framer.sv", "hdm_async_fifo.sv"]),
    ("taps, NCO step and shot carriers of the broadcast", "broadcast", ["hdm_broadcast.sv"]),
    ("arctangent stages by their valid bits", "arctan", ["hdm_arctan.sv"]),
    ("read data, write data and held phase of the SRAM interfaces", "stores",
     ["hdm_trace_store.sv", "hdm_state_store.sv"]),
    ("status counters, write fields, status snapshot and trace write data of the ingest", "ingest",
     ["hdm_ingest.sv", "hdm.sv"]),
]

KINDS = {
    "total": "total",
    "register clock pins, internal": "clock_pins",
    "clock tree buffers, internal": "tree_buffers",
    "clock gates, internal": "gates",
    "net switching, clock nets": "clock_nets",
}


def fail(message):
    print(f"power measures: {message}")
    print("power measures: FAIL")
    sys.exit(1)


def run(command, log, environment=None):
    print(f"power measures: {command}")
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})})
    if result.returncode:
        fail(f"exit {result.returncode}, see {log}")


def build(index, arguments):
    title, name, files = MEASURES[index]
    folder = Path(arguments.out) / f"{index}-{name}"
    if folder.exists():
        shutil.rmtree(folder)
    source = folder / "src/rtl"
    source.mkdir(parents=True)
    for path in sorted(Path(arguments.release_rtl).glob("*.sv")):
        shutil.copy(path, source)
    for step in MEASURES[1:index + 1]:
        for file in step[2]:
            if not (source / file).exists():
                fail(f"{file} replaces no file of release 1.1")
            shutil.copy(Path(arguments.power_rtl) / file, source)

    # Synthesize, place and build the tree with release 1.3's settings
    (folder / "synth").mkdir()
    (folder / "flow").mkdir()
    rtl = " ".join(str(path) for path in sorted(source.glob("*.sv")))
    run(f"{arguments.synthesize} {folder}/synth/hdm.v {arguments.threads} {rtl}", folder / "synth/synth.log",
        {"SYNTH_SDC": arguments.sdc})
    layout = {"POWER_DIR": str(folder), "FLOW_SETTINGS": arguments.settings}
    for stage in ["floorplan", "place", "cts"]:
        run(f"{arguments.layout} flow/{stage}.tcl", folder / f"flow/{stage}.log", layout)

    # Power with the workload's activity on the netlist with its tree
    run(f"python3 -u scripts/power_breakdown.py run --def {folder}/flow/cts.def --bench {arguments.bench} "
        f"--label 'measure {index}, placed with its clock tree' --out {folder}/power",
        folder / "power.log")


def collect(arguments):
    rows = []
    for index, (title, name, files) in enumerate(MEASURES):
        table = Path(arguments.out) / f"{index}-{name}/power/tables/by_kind.tsv"
        if not table.exists():
            fail(f"{table} is missing")
        figures = {}
        with open(table) as stream:
            for row in csv.reader((line for line in stream if not line.startswith("#")), delimiter="\t"):
                if row and row[0] in KINDS:
                    figures[KINDS[row[0]]] = float(row[2])
        missing = [kind for kind in KINDS.values() if kind not in figures]
        if missing:
            fail(f"{table} has no row for {', '.join(missing)}")
        rows.append((index, title, figures))

    # Each step's gain against the step before, in the same figure
    lines = ["Step\tMeasure\tTotal (mW)\tGain (mW)\tRegister clock pins (mW)\tClock tree buffers (mW)\t"
             "Clock gates (mW)\tClock nets (mW)"]
    for position, (index, title, figures) in enumerate(rows):
        gain = "" if not position else f"{rows[position - 1][2]['total'] - figures['total']:.3f}"
        lines.append(f"{index}\t{title}\t{figures['total']:.3f}\t{gain}\t{figures['clock_pins']:.3f}\t"
                     f"{figures['tree_buffers']:.3f}\t{figures['gates']:.3f}\t{figures['clock_nets']:.3f}")
    output = Path(arguments.out) / "measures.tsv"
    output.write_text("# Power at placement with the clock tree, workload activity, typical corner, "
                      "written by scripts/power_measures.py\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power measures: wrote {output}")


def main():
    parser = argparse.ArgumentParser(description="power of each clock-gating measure at placement")
    parser.add_argument("--step", type=int, help="build this step alone; without it, collect every step")
    parser.add_argument("--out", default="build/power/measures")
    parser.add_argument("--release-rtl", default="build/eco/src/rtl")
    parser.add_argument("--power-rtl", default="power/rtl")
    parser.add_argument("--bench", default="build/eco/src/tb")
    parser.add_argument("--sdc", default="constraints/hdm_func.sdc")
    parser.add_argument("--settings", default="flow/hdm-1.3.tcl")
    parser.add_argument("--synthesize", default=os.environ.get("SYNTHESIZE", ""))
    parser.add_argument("--layout", default=os.environ.get("LAYOUT", ""))
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    arguments = parser.parse_args()
    if arguments.step is None:
        collect(arguments)
        return
    if not 0 <= arguments.step < len(MEASURES):
        fail(f"no step {arguments.step}")
    if not arguments.synthesize or not arguments.layout:
        fail("SYNTHESIZE and LAYOUT must name the synthesis and layout commands")
    build(arguments.step, arguments)


if __name__ == "__main__":
    main()
