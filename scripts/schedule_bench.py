# Schedule bench of the surviving mutants

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
sram_models = [
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
cell_models = [
    kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
gate_model = Path("tests/models/sg13g2_slgcp_1.v")
bench = [Path("build/eco/src/tb/hdm_stream_checker.sv"), Path("build/eco/src/tb/hdm_tb.sv")]
case_folder = Path("build/eco/src/tests/cases")
cases_needed = ["workload", "config", "limits", "malformed", "saturation", "stale", "reset", "responses", "arctan"]
checker = [
    Path("tests/schedule/hdm_schedule_tally.sv"),
    Path("tests/schedule/hdm_schedule_rules.sv"),
    Path("tests/schedule/hdm_gate_rules.sv"),
    Path("tests/schedule/hdm_schedule_mutants.sv"),
    Path("tests/schedule/hdm_schedule_bind.sv"),
]
rules = ["sram_schedule", "sram_stall", "sram_access", "buffer_enable", "buffer_clock", "gate_test_enable", "gate_enable"]

# Runs of the locked bench
runs = [
    ("workload", ["+test=workload"]),
    ("backpressure seed 1", ["+test=backpressure", "+seed=1"]),
    ("backpressure seed 2", ["+test=backpressure", "+seed=2"]),
    ("config", ["+test=config"]),
    ("limits", ["+test=limits"]),
    ("malformed", ["+test=malformed"]),
    ("saturation", ["+test=saturation"]),
    ("stale", ["+test=stale"]),
    ("core_reset", ["+test=core_reset"]),
    ("fabric_reset", ["+test=fabric_reset"]),
    ("reset_length seed 1", ["+test=reset_length", "+seed=1"]),
    ("raw_pipe", ["+test=raw_pipe"]),
    ("arctan", ["+test=arctan"]),
]

# Sign-off's surviving mutants of release 1.3
mutants = {
    "9": "A_MEN of trace SRAM T[1][0] stuck at 1",
    "106": "group select of lane 1's buffer word 0 of group 0 stuck at 1",
    "10": "SCE of lane 1's previous-phase gate stuck at 1",
}

# Controls on other instances
controls = {
    "state_enable": ("A_MEN of state SRAM S[0][b] stuck at 1", ["sram_schedule", "sram_stall"]),
    "buffer_select": ("group select of lane 0's buffer word 3 of group 1 stuck at 1", ["buffer_enable", "buffer_clock"]),
    "sums_gate": ("latch of lane 0's window-sum gate held open", ["gate_enable"]),
}

run_timeout_s = 300


# Simulator command
def simulator_command():
    if os.environ.get("SIMULATE"):
        return os.environ["SIMULATE"]
    include = root / "tools/tools.mk"
    if not include.exists():
        return ""
    text = include.read_text()
    threads = re.search(r"^THREADS\s*:?=\s*(\S+)", text, re.M)
    command = re.search(r"^SIMULATE\s*:?=\s*(.+)$", text, re.M)
    if not command:
        return ""
    return command.group(1).strip().replace("$(THREADS)", threads.group(1) if threads else "4")


# Log parsing
def parse_log(text):
    result = {"bench": None, "checked": {}, "failed": {}, "summary": None, "mutant": None, "problems": []}
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if len(verdicts) == 1:
        result["bench"] = verdicts[0]
    else:
        result["problems"].append(f"{len(verdicts)} BENCH verdicts")
    for name, checked, failed in re.findall(r"^SCHEDULE RULE (\w+) checked (\d+) failed (\d+)", text, re.M):
        result["checked"][name] = int(checked)
        result["failed"][name] = int(failed)
    missing = [name for name in rules if name not in result["checked"]]
    if missing:
        result["problems"].append(f"no tally of {', '.join(missing)}")
    summary = re.search(r"^SCHEDULE SUMMARY (\d+) failed", text, re.M)
    if summary:
        result["summary"] = int(summary.group(1))
        if result["summary"] != sum(result["failed"].values()):
            result["problems"].append("the summary disagrees with the tallies")
    else:
        result["problems"].append("no checker summary")
    applied = re.search(r"^SCHEDULE MUTANT (\S+) applied", text, re.M)
    if applied:
        result["mutant"] = applied.group(1)
    return result


# Parser self-test
def parser_self_test():
    tallies = "".join(f"SCHEDULE RULE {name} checked 10 failed 0\n" for name in rules)
    good = f"BENCH PASS\n{tallies}SCHEDULE SUMMARY 0 failed\n"
    samples = [
        ("a complete log", good, True),
        ("a log cut before the verdict", tallies, False),
        ("a log without the checker summary", f"BENCH PASS\n{tallies}", False),
        ("a log without one rule's tally", good.replace("SCHEDULE RULE gate_enable checked 10 failed 0\n", ""), False),
        ("a log with two verdicts", good + "BENCH FAIL: late\n", False),
        ("a log whose summary hides a failure", good.replace("buffer_clock checked 10 failed 0", "buffer_clock checked 10 failed 2"),
         False),
    ]
    wrong = []
    for label, text, accepted in samples:
        if (not parse_log(text)["problems"]) != accepted:
            wrong.append(label)
    return wrong


# One bench run
def simulate(simulator, rtl_files, plusargs, log_path):
    command = (shlex.split(simulator) + ["-DFUNCTIONAL", "--top", "hdm_tb"] + [str(path) for path in rtl_files]
               + [str(path) for path in bench + sram_models + [gate_model]])

    # The kit's cells come in as library files, so that the project's model of
    # the clock gate stands and only cells that no source defines, such as
    # release 1.4's spare cells, are taken from the kit.
    for model in cell_models:
        command += ["-v", str(model)]
    command += [str(path) for path in checker] + plusargs + ["+period_ns=8.333"]
    log_path.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=run_timeout_s).returncode
        except subprocess.TimeoutExpired:
            status = None
    result = parse_log(log_path.read_text())
    result["status"] = status
    result["seconds"] = time.time() - start
    if status is None:
        result["problems"].append(f"timed out after {run_timeout_s} s")
    elif status not in (0, 1):
        result["problems"].append(f"simulator exit {status}")
    return result


def folder_name(text):
    return re.sub(r"[^A-Za-z0-9_]+", "_", text)


def rule_failures(results):
    counts = {}
    for result in results.values():
        for name, failed in result["failed"].items():
            if failed:
                counts[name] = counts.get(name, 0) + 1
    return counts


# Design verdict
def judge_design(results):
    problems = []
    for run, result in results.items():
        for problem in result["problems"]:
            problems.append(f"{run}: {problem}")
        if result["bench"] != "PASS":
            problems.append(f"{run}: BENCH {result['bench']}")
        if result["summary"]:
            failed = ", ".join(f"{name} {count}" for name, count in result["failed"].items() if count)
            problems.append(f"{run}: rule failures ({failed})")
        if result["status"] not in (0, None):
            problems.append(f"{run}: simulator exit {result['status']}")
        if result["mutant"]:
            problems.append(f"{run}: mutant {result['mutant']} applied")
    for name in rules:
        if not sum(result["checked"].get(name, 0) for result in results.values()):
            problems.append(f"rule {name} checked nothing")
    totals = ", ".join(f"{name} {sum(result['checked'].get(name, 0) for result in results.values())}"
                       for name in rules)
    return problems, f"{len(results)} runs in BENCH PASS with no rule failure (checks: {totals})"


# Mutant verdict
def judge_mutant(name, results, expected_rules=None):
    problems = []
    caught = []
    for run, result in results.items():
        for problem in result["problems"]:
            problems.append(f"{run}: {problem}")
        if result["mutant"] != name:
            problems.append(f"{run}: mutant not applied")
        by_rule = [rule for rule, count in result["failed"].items() if count]
        if expected_rules is not None:
            by_rule = [rule for rule in by_rule if rule in expected_rules]
        elif result["bench"] == "FAIL":
            by_rule.append("BENCH FAIL")
        if by_rule:
            caught.append(run)
    if not caught:
        problems.append("not caught in any run")
    counts = rule_failures(results)
    rules_text = ", ".join(f"{rule} in {count}" for rule, count in counts.items()) or "no rule"
    missed = [run for run in results if run not in caught]
    missed_text = f" (not in {', '.join(missed)})" if missed and caught else ""
    bench_failed = [run for run, result in results.items() if result["bench"] == "FAIL"]
    bench_text = f"BENCH FAIL in {', '.join(bench_failed)}" if bench_failed else "BENCH PASS in every run"
    return problems, f"caught in {len(caught)} of {len(results)} runs{missed_text} by {rules_text}; {bench_text}"


# Run table line
def record(table, case, run, result):
    status = "timeout" if result["status"] is None else result["status"]
    failures = ", ".join(f"{name} {count}" for name, count in result["failed"].items() if count) or "none"
    problems = "; ".join(result["problems"]) or "none"
    table.append(f"{case:<24} {run:<22} BENCH {str(result['bench']):<5} exit {status:<8} "
                 f"{result['seconds']:6.1f} s  rule failures: {failures}  problems: {problems}")


def main():
    parser = argparse.ArgumentParser(description="Run the locked bench with the schedule checker on one release, "
                                                 "without a mutant, with each surviving mutant and with the controls")
    parser.add_argument("rtl", type=Path, help="folder of the release's RTL")
    parser.add_argument("--release", required=True, help="release label, such as 1.3")
    parser.add_argument("--out", type=Path, help="log folder (default: build/schedule/RELEASE)")
    parser.add_argument("--sources", type=Path, default=Path("build/eco/src"),
                        help="copy of the sources whose bench and vectors the release runs (default: release 1.1's)")
    parser.add_argument("--simulator", default=simulator_command(),
                        help="simulator command line (default: $SIMULATE, else the project's make include)")
    parser.add_argument("--design", type=Path,
                        help="design.json whose twelve runs, with their plus-arguments, replace the locked list "
                             "(release 1.6, whose runs name SRAM faults); the arctangent run is kept")
    parser.add_argument("--sram-model", type=Path,
                        help="SRAM model in place of the kit's two files (release 1.6's, which takes the faults)")
    arguments = parser.parse_args()

    label = arguments.release
    global bench, case_folder, runs, sram_models
    bench = [arguments.sources / "tb/hdm_stream_checker.sv", arguments.sources / "tb/hdm_tb.sv"]
    case_folder = arguments.sources / "tests/cases"
    if arguments.design:
        plusargs = json.loads((root / arguments.design).read_text())["bench"]["plusargs"]
        runs = [(" ".join(item[1:].replace("=", " ") for item in entry.split()
                          if item.startswith("+") and not item.startswith("+mem_fault=")).removeprefix("test "),
                 entry.split()) for entry in plusargs]
        runs.append(("arctan", ["+test=arctan"]))
    if arguments.sram_model:
        sram_models = [arguments.sram_model]
    out = arguments.out or root / "build/schedule" / label
    start = time.time()
    passed = 0
    failed = 0

    def report(case, problems, text):
        nonlocal passed, failed
        if problems:
            failed += 1
            print(f"schedule-bench: {label} {case}: FAIL, {'; '.join(problems[:6])}")
        else:
            passed += 1
            print(f"schedule-bench: {label} {case}: {text}")

    # Inputs
    rtl = arguments.rtl if arguments.rtl.is_absolute() else Path.cwd() / arguments.rtl
    rtl_files = sorted(rtl.glob("*.sv")) if rtl.is_dir() else []
    missing = [] if rtl_files else [f"{arguments.rtl} (no RTL files)"]
    for path in bench + sram_models + cell_models + [gate_model] + checker:
        if not (root / path).exists():
            missing.append(str(path))
    for case in cases_needed:
        if not (root / case_folder / case).is_dir():
            missing.append(str(case_folder / case))
    if not arguments.simulator:
        missing.append("a simulator command (--simulator or SIMULATE)")
    if missing:
        for item in missing:
            print(f"schedule-bench: {label}: missing {item}")
        print(f"schedule-bench: {label}: run make eco-source and the release's source target first")
        print(f"schedule-bench: 0 passed, 1 failed")
        sys.exit(1)
    print(f"schedule-bench: {label}: RTL {arguments.rtl}, {len(rtl_files)} files, logs in {out}")

    # Parser
    wrong = parser_self_test()
    report("parser", [f"accepted or refused wrongly: {item}" for item in wrong],
           "refuses cut logs, missing tallies and a hidden failure")

    # Design
    table = []
    results = {}
    for run, plusargs in runs:
        results[run] = simulate(arguments.simulator, rtl_files, plusargs, out / "design" / f"{folder_name(run)}.log")
        record(table, "design", run, results[run])
    problems, text = judge_design(results)
    report("design", problems, text)

    # Mutants
    for name, description in mutants.items():
        results = {}
        for run, plusargs in runs:
            results[run] = simulate(arguments.simulator, rtl_files, plusargs + [f"+mutant={name}"],
                                    out / f"mutant_{name}" / f"{folder_name(run)}.log")
            record(table, f"mutant {name}", run, results[run])
        problems, text = judge_mutant(name, results)
        report(f"mutant {name} ({description})", problems, text)

    # Controls
    for name, (description, expected_rules) in controls.items():
        run, plusargs = runs[0]
        results = {run: simulate(arguments.simulator, rtl_files, plusargs + [f"+mutant={name}"],
                                 out / f"control_{name}" / f"{folder_name(run)}.log")}
        record(table, f"control {name}", run, results[run])
        problems, text = judge_mutant(name, results, expected_rules)
        report(f"control {name} ({description})", problems, text)

    (out / "runs.txt").write_text("\n".join(table) + "\n")
    print(f"schedule-bench: {label}: {time.time() - start:.0f} s, table of runs in {out / 'runs.txt'}")
    print(f"schedule-bench: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
