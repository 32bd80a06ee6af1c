# Reset simulation from an unknown start

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
cell_models = [
    kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
sram_models = [
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
]
bench = Path("tests/reset_tb.sv")


# Pick the routed netlist, or the placed one where routing has not caught up
def latest_netlist():
    routed = Path("build/flow/route.v")
    placed = Path("build/flow/place.v")
    if routed.exists() and (not placed.exists() or routed.stat().st_mtime >= placed.stat().st_mtime):
        return routed
    return placed


# Run one design and return its problems
def run(name, sources, options, simulator, out):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for source in sources:
        if not source.exists():
            return [f"{source} is missing"]

    # Take a copy of a netlist, since the layout may be rewritten during the run
    if name == "netlist":
        copy = folder / "netlist.v"
        shutil.copyfile(sources[0], copy)
        sources = [copy]

    command = shlex.split(simulator) + ["-DFUNCTIONAL", *options, "--top", "reset_tb",
                                        *map(str, cell_models + sram_models), *map(str, sources), str(bench)]
    print(f"reset sim: {name}: {' '.join(command)}")
    start = time.time()
    log_path = folder / "sim.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("reset:"):
                print(f"reset sim: {name}: {line[7:].rstrip()}")
        status = process.wait()
    print(f"reset sim: {name}: simulator exit {status} after {time.time() - start:.0f} s, log {log_path}")

    text = log_path.read_text()
    problems = []
    if status != 0:
        problems.append(f"the simulator ended with exit {status}")
    if "reset: done" not in text:
        problems.append("the simulation did not reach its end")
    unknown = re.search(r"^reset: (\d+) control outputs were unknown", text, re.M)
    if not unknown:
        problems.append("no count of unknown outputs")
    elif int(unknown.group(1)):
        problems.append(f"{unknown.group(1)} control outputs were X or Z after the release")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Release both resets from an all-X start and check the control outputs")
    parser.add_argument("designs", nargs="*", default=["rtl", "netlist"], help="rtl, netlist or both (default)")
    parser.add_argument("--rtl", nargs="+", type=Path, help="RTL files (default: design.json's)")
    parser.add_argument("--netlist", type=Path, help="default: the latest of build/flow/route.v and place.v")
    parser.add_argument("--out", type=Path, default=Path("build/own/reset_sim"))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="simulator command line (default: $SIMULATE)")
    arguments = parser.parse_args()

    failed = []
    for name in arguments.designs:
        if name not in ("rtl", "netlist"):
            print(f"reset sim: {name} is neither rtl nor netlist")
            failed.append("setup")
    if not arguments.simulator:
        print("reset sim: no simulator command given (--simulator or SIMULATE)")
        failed.append("setup")
    for model in cell_models + sram_models + [bench]:
        if not model.exists():
            print(f"reset sim: {model} is missing")
            failed.append("setup")

    # Simulate each design
    designs = [] if failed else arguments.designs
    for name in designs:
        if name == "rtl":
            sources = arguments.rtl or [Path(file) for file in json.loads(Path("design.json").read_text())["files"]]
            options = []
        else:
            sources = [arguments.netlist or latest_netlist()]
            options = ["-nospecify"]
        print(f"reset sim: {name}: {' '.join(map(str, sources))}")
        problems = run(name, sources, options, arguments.simulator, arguments.out)
        for problem in problems:
            print(f"reset sim: {name}: {problem}")
        print(f"reset sim: {name}: {'FAIL' if problems else 'pass'}")
        if problems:
            failed.append(name)

    if failed:
        print(f"reset sim: FAIL ({', '.join(sorted(set(failed)))})")
        sys.exit(1)
    print(f"reset sim: PASS ({', '.join(arguments.designs)})")


if __name__ == "__main__":
    main()
