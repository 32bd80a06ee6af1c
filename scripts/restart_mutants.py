# Mutants of the restart flag

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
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
bench_files = ["tb/hdm_stream_checker.sv", "tb/hdm_tb.sv"]
most_jobs = 2
run_timeout_s = 300

# Runs of each mutant
# The two directed runs come first. The workload and config cases hold status
# reads too, and they show whether a mutant of the shared spare cells upsets
# the rest of the block.
runs = [
    ("restart", "restart", 1, []),
    ("restart_backpressure", "restart_backpressure", 1, ["+seed=1"]),
    ("workload", "workload", 1, []),
    ("config", "config", 1, []),
]
directed_runs = ["restart", "restart_backpressure"]

# Mutants of the change
# Each holds its file, the exact text it replaces, the replacement and what
# the replacement does. The text must occur once in the file and lie on lines
# that the change adds.
INGEST = "hdm_ingest.sv"
SEQUENCER = "hdm_sequencer.sv"
TOP = "hdm.sv"
SPARE = "hdm_spare.sv"

EVENT = "restart_event = (write_header & value_valid) | (block_complete & restart_due);"
LIVE = "restart_live_next_n = ~restart_event & (restart_live_n | status_accepted);"
SNAPSHOT = "restart_snapshot_next_n = status_accepted ? restart_live_n : restart_snapshot_n;"
RESTARTED = "status_restarted = ~restart_snapshot_n;"
REVISION = "INTERFACE_REVISION = 8'd1;"
HEADER = "{8'h03, INTERFACE_REVISION, 15'd0, status_restarted}"
LIVE_FLOP = "assign restart_live_n = spare_flop_state[RESTART_CLUSTER][0];"
SNAPSHOT_FLOP = "assign restart_snapshot_n = spare_flop_state[RESTART_CLUSTER][1];"
FLOP_DATA = "{2'b00, restart_snapshot_next_n, restart_live_next_n}"
TAKEN = ".TAKEN (RESTART ? 4'b0011 : 4'b0000)"
OPEN = ".OPEN  (cluster == OPEN_CLUSTER)"
RESTART_CLUSTER = "localparam int RESTART_CLUSTER = 51;"
OPEN_CLUSTER = "localparam int OPEN_CLUSTER = 50;"
SPARE_DATA = ".D       (TAKEN[index] ? flop_data[index] : tie_low),"
SPARE_STATE = ".Q       (flop_state[index])"
GATE_ENABLE = ".enable      (OPEN ? inverter_out[0] : enable),"
INVERTER = ".Y (inverter_out[index])"

mutants = [
    # Restart event
    ("event_write_term", INGEST, EVENT,
     "restart_event = (block_complete & restart_due);",
     "restart event without the valid write's term"),
    ("event_block_term", INGEST, EVENT,
     "restart_event = (write_header & value_valid);",
     "restart event without the complete block's term"),
    ("event_write_or", INGEST, EVENT,
     "restart_event = (write_header | value_valid) | (block_complete & restart_due);",
     "write term's & made |"),
    ("event_block_or", INGEST, EVENT,
     "restart_event = (write_header & value_valid) | (block_complete | restart_due);",
     "block term's & made |"),
    ("event_terms_and", INGEST, EVENT,
     "restart_event = (write_header & value_valid) & (block_complete & restart_due);",
     "| between the terms made &"),
    ("event_no_write_header", INGEST, EVENT,
     "restart_event = value_valid | (block_complete & restart_due);",
     "write term without write_header"),
    ("event_value_valid_1", INGEST, EVENT,
     "restart_event = (write_header & 1'b1) | (block_complete & restart_due);",
     "value_valid stuck at 1 in the write term"),
    ("event_no_block_complete", INGEST, EVENT,
     "restart_event = (write_header & value_valid) | restart_due;",
     "block term without block_complete"),
    ("event_no_restart_due", INGEST, EVENT,
     "restart_event = (write_header & value_valid) | block_complete;",
     "block term without restart_due"),

    # Live flag
    ("live_no_event", INGEST, LIVE,
     "restart_live_next_n = (restart_live_n | status_accepted);",
     "live flag's next state without ~restart_event"),
    ("live_event_not_inverted", INGEST, LIVE,
     "restart_live_next_n = restart_event & (restart_live_n | status_accepted);",
     "live flag takes restart_event without its inversion"),
    ("live_no_accept", INGEST, LIVE,
     "restart_live_next_n = ~restart_event & restart_live_n;",
     "live flag's next state without status_accepted"),
    ("live_no_hold", INGEST, LIVE,
     "restart_live_next_n = ~restart_event & status_accepted;",
     "live flag's next state without restart_live_n"),
    ("live_or_and", INGEST, LIVE,
     "restart_live_next_n = ~restart_event & (restart_live_n & status_accepted);",
     "live flag's | made &"),
    ("live_and_or", INGEST, LIVE,
     "restart_live_next_n = ~restart_event | (restart_live_n | status_accepted);",
     "live flag's & made |"),
    ("live_read_wins", INGEST, LIVE,
     "restart_live_next_n = (~restart_event & restart_live_n) | status_accepted;",
     "a read clears a restart of its own accept cycle"),
    ("live_stuck_0", INGEST, LIVE,
     "restart_live_next_n = 1'b0;",
     "live flag's next state stuck at 0 (flag always set)"),
    ("live_stuck_1", INGEST, LIVE,
     "restart_live_next_n = 1'b1;",
     "live flag's next state stuck at 1 (flag never set)"),

    # Snapshot
    ("snapshot_select_inverted", INGEST, SNAPSHOT,
     "restart_snapshot_next_n = ~status_accepted ? restart_live_n : restart_snapshot_n;",
     "snapshot's select inverted"),
    ("snapshot_hold", INGEST, SNAPSHOT,
     "restart_snapshot_next_n = status_accepted ? restart_snapshot_n : restart_snapshot_n;",
     "snapshot holds instead of loading"),
    ("snapshot_load", INGEST, SNAPSHOT,
     "restart_snapshot_next_n = restart_live_n;",
     "snapshot loads in every cycle instead of holding"),
    ("snapshot_next", INGEST, SNAPSHOT,
     "restart_snapshot_next_n = status_accepted ? restart_live_next_n : restart_snapshot_n;",
     "snapshot loads restart_live_next_n instead of restart_live_n"),

    # Flag of the response
    ("restarted_not_inverted", INGEST, RESTARTED,
     "status_restarted = restart_snapshot_n;",
     "status_restarted without its inversion"),
    ("restarted_live", INGEST, RESTARTED,
     "status_restarted = ~restart_live_n;",
     "status_restarted from the live flag instead of the snapshot"),

    # Status header
    ("revision_0", SEQUENCER, REVISION,
     "INTERFACE_REVISION = 8'd0;",
     "interface revision 0"),
    ("revision_2", SEQUENCER, REVISION,
     "INTERFACE_REVISION = 8'd2;",
     "interface revision 2"),
    ("header_bit0_0", SEQUENCER, HEADER,
     "{8'h03, INTERFACE_REVISION, 15'd0, 1'b0}",
     "header bit 0 stuck at 0"),
    ("header_bit0_1", SEQUENCER, HEADER,
     "{8'h03, INTERFACE_REVISION, 15'd0, 1'b1}",
     "header bit 0 stuck at 1"),
    ("header_flag_bit15", SEQUENCER, HEADER,
     "{8'h03, INTERFACE_REVISION, status_restarted, 15'd0}",
     "flag in header bit 15 instead of bit 0"),

    # Spare flops of the top
    ("live_from_flop_1", TOP, LIVE_FLOP,
     "assign restart_live_n = spare_flop_state[RESTART_CLUSTER][1];",
     "live flag read from flop 1"),
    ("snapshot_from_flop_0", TOP, SNAPSHOT_FLOP,
     "assign restart_snapshot_n = spare_flop_state[RESTART_CLUSTER][0];",
     "snapshot read from flop 0"),
    ("flop_data_swapped", TOP, FLOP_DATA,
     "{2'b00, restart_live_next_n, restart_snapshot_next_n}",
     "data of flops 0 and 1 swapped"),
    ("taken_flop_0_only", TOP, TAKEN,
     ".TAKEN (RESTART ? 4'b0001 : 4'b0000)",
     "TAKEN mask without flop 1 (snapshot flop on its tie)"),
    ("taken_flop_1_only", TOP, TAKEN,
     ".TAKEN (RESTART ? 4'b0010 : 4'b0000)",
     "TAKEN mask without flop 0 (live flop on its tie)"),
    ("taken_none", TOP, TAKEN,
     ".TAKEN (RESTART ? 4'b0000 : 4'b0000)",
     "no flop taken"),
    ("restart_cluster_52", TOP, RESTART_CLUSTER,
     "localparam int RESTART_CLUSTER = 52;",
     "flag in cluster 52, of group 16, whose gate stays closed"),
    ("open_none", TOP, OPEN,
     ".OPEN  (1'b0)",
     "group gate of group 15 not opened"),
    ("open_restart_cluster", TOP, OPEN,
     ".OPEN  (cluster == RESTART_CLUSTER)",
     "OPEN given to cluster 51, which holds no gate"),
    ("open_cluster_46", TOP, OPEN_CLUSTER,
     "localparam int OPEN_CLUSTER = 46;",
     "gate of group 14 opened instead of group 15's"),

    # Spare cluster
    ("spare_data_tied", SPARE, SPARE_DATA,
     ".D       (tie_low),",
     "every spare flop back on its tie"),
    ("spare_data_select_inverted", SPARE, SPARE_DATA,
     ".D       (TAKEN[index] ? tie_low : flop_data[index]),",
     "TAKEN select inverted"),
    ("spare_state_open", SPARE, SPARE_STATE,
     ".Q       ()",
     "spare flop outputs left open"),
    ("gate_not_opened", SPARE, GATE_ENABLE,
     ".enable      (enable),",
     "gate enable from the enable register only, OPEN ignored"),
    ("gate_select_inverted", SPARE, GATE_ENABLE,
     ".enable      (OPEN ? enable : inverter_out[0]),",
     "OPEN select inverted"),
    ("inverter_open", SPARE, INVERTER,
     ".Y ()",
     "inverter outputs left open"),
]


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


# Lines that the change adds, by file name
def added_lines(patch):
    lines = {}
    name = None
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = Path(line[4:].split("\t")[0]).name
            lines.setdefault(name, set())
        elif line.startswith("+") and name:
            lines[name].add(line[1:])
    return lines


# Check each mutant against the sources
def check_mutants(rtl, change):
    problems = []
    names = [name for name, *_ in mutants]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            problems.append(f"{name}: the name is used {names.count(name)} times")
    for name, file_name, original, replacement, _ in mutants:
        path = rtl / file_name
        if not path.exists():
            problems.append(f"{name}: no file {path}")
            continue
        text = path.read_text()
        count = text.count(original)
        if count != 1:
            problems.append(f"{name}: the original text occurs {count} times in {file_name}, not once: {original}")
            continue
        if replacement == original:
            problems.append(f"{name}: the replacement equals the original")
            continue
        start = text.rfind("\n", 0, text.index(original)) + 1
        end = text.find("\n", text.index(original) + len(original))
        touched = text[start:end if end >= 0 else len(text)].split("\n")
        outside = [line for line in touched if line not in change.get(file_name, set())]
        if outside:
            problems.append(f"{name}: the original text lies on a line that the change does not add: "
                            f"{outside[0].strip()}")
    return problems


# Copy the RTL and apply one mutant
def prepare(rtl, folder, mutant):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copy = folder / "rtl"
    shutil.copytree(rtl, copy)
    if mutant:
        _, file_name, original, replacement, _ = mutant
        path = copy / file_name
        text = path.read_text()
        if text.count(original) != 1:
            raise SystemExit(f"restart-mutants: {mutant[0]}: the original text is not in the copy exactly once")
        path.write_text(text.replace(original, replacement))
        if path.read_text() == (rtl / file_name).read_text():
            raise SystemExit(f"restart-mutants: {mutant[0]}: the copy did not change")
    return copy


# One bench run
def simulate(simulator, source, rtl_copy, run, log_path):
    label, test, seed, plusargs = run
    rtl_files = sorted(rtl_copy.glob("*.sv"))
    command = (shlex.split(simulator) + ["-DFUNCTIONAL", "--top", "hdm_tb"] + [str(path) for path in rtl_files]
               + [str(source / name) for name in bench_files] + [str(path) for path in sram_models + cell_models]
               + [f"+test={test}", "+period_ns=8.333"] + plusargs)
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=run_timeout_s).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start
    text = log_path.read_text()
    started = re.search(rf"^run {re.escape(test)}, seed {seed},", text, re.M) is not None
    passes = len(re.findall(r"^BENCH PASS$", text, re.M))
    failures = re.findall(r"^BENCH FAIL: (.*)$", text, re.M)
    result = {"run": label, "status": status, "seconds": seconds, "log": log_path, "message": ""}

    # Outcome
    # A run whose bench never started did not build. A run without exactly one
    # verdict that agrees with the exit status did not finish, and neither
    # passes nor catches.
    if status is None:
        result["outcome"] = "timeout"
        result["message"] = f"no end after {run_timeout_s} s"
    elif not started:
        result["outcome"] = "no build"
        result["message"] = f"the bench never started, exit {status}"
    elif passes == 1 and not failures and status == 0:
        result["outcome"] = "PASS"
    elif failures and not passes and status != 0:
        result["outcome"] = "FAIL"
        result["message"] = failures[0]
    else:
        result["outcome"] = "broken"
        result["message"] = f"{passes} passes, {len(failures)} failures, exit {status}"
    return result


# Verdict of one mutant
def judge(results):
    if any(result["outcome"] == "no build" for result in results):
        return "invalid", "does not build"
    unfinished = [result["run"] for result in results if result["outcome"] in ("timeout", "broken")]
    if unfinished:
        return "invalid", f"unfinished {', '.join(unfinished)}"
    caught = [result["run"] for result in results if result["outcome"] == "FAIL"]
    if caught:
        return "caught", ", ".join(caught)
    return "survived", "none"


def runs_text(results):
    return ", ".join(f"{result['run']} {result['outcome']}" for result in results)


def table_lines(rows):
    heads = ("mutant", "description", "runs", "verdict", "caught by")
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    lines = ["  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Run release 1.5's directed restart cases on mutants of the "
                                                 "restart flag's RTL")
    parser.add_argument("--source", type=Path, default=Path("build/metal/src"),
                        help="release 1.5's patched sources (default: build/metal/src)")
    parser.add_argument("--patch", type=Path, default=Path("metal/rtl.patch"),
                        help="the change whose added lines the mutants must touch (default: metal/rtl.patch)")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder for the copies and logs")
    parser.add_argument("--out", type=Path, required=True, help="table of mutants")
    parser.add_argument("--jobs", type=int, default=most_jobs, help=f"runs at a time, at most {most_jobs}")
    parser.add_argument("--simulator", default=simulator_command(),
                        help="simulator command line (default: $SIMULATE, else the project's make include)")
    arguments = parser.parse_args()

    start = time.time()
    source = arguments.source if arguments.source.is_absolute() else root / arguments.source
    patch = arguments.patch if arguments.patch.is_absolute() else root / arguments.patch
    work = arguments.work.resolve()
    rtl = source / "rtl"

    # Inputs
    missing = []
    if not 1 <= arguments.jobs <= most_jobs:
        missing.append(f"a job count from 1 to {most_jobs}, not {arguments.jobs}")
    if not arguments.simulator:
        missing.append("a simulator command (--simulator or SIMULATE)")
    for path in [rtl, patch] + [source / name for name in bench_files] + sram_models + cell_models:
        if not path.exists():
            missing.append(str(path))
    for _, test, _, _ in runs:
        case = "restart" if test == "restart_backpressure" else test
        if not (source / "tests/cases" / case / "stream_out.txt").exists():
            missing.append(str(source / "tests/cases" / case))
    if missing:
        for item in missing:
            print(f"restart-mutants: missing {item}")
        print("restart-mutants: FAIL, inputs missing")
        sys.exit(1)

    # Mutants
    problems = check_mutants(rtl, added_lines(patch))
    if problems:
        for problem in problems:
            print(f"restart-mutants: {problem}")
        print("restart-mutants: FAIL, a mutant does not apply")
        sys.exit(1)
    print(f"restart-mutants: {len(mutants)} mutants of {rtl}, {len(runs)} runs each, "
          f"{arguments.jobs} at a time, copies and logs in {work}")

    designs = [("unmutated", None)] + [(mutant[0], mutant) for mutant in mutants]
    copies = {name: prepare(rtl, work / name, mutant) for name, mutant in designs}

    def run_design(pool, name):
        futures = [pool.submit(simulate, arguments.simulator, source, copies[name], run,
                               work / name / f"{run[0]}.log") for run in runs]
        return [future.result() for future in futures]

    results = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:

        # Unmutated copy
        results["unmutated"] = run_design(pool, "unmutated")
        baseline_good = all(result["outcome"] == "PASS" for result in results["unmutated"])
        print(f"restart-mutants: unmutated: {runs_text(results['unmutated'])}")

        # Mutated copies
        if baseline_good:
            futures = {name: [pool.submit(simulate, arguments.simulator, source, copies[name], run,
                                          work / name / f"{run[0]}.log") for run in runs]
                       for name, _ in designs[1:]}
            for name, _ in designs[1:]:
                results[name] = [future.result() for future in futures[name]]
                verdict, _ = judge(results[name])
                print(f"restart-mutants: {name}: {verdict}, {runs_text(results[name])}")

    # Table
    rows = [("unmutated", "release 1.5 as patched", runs_text(results["unmutated"]),
             "pass" if baseline_good else "FAIL", "-")]
    counts = {"caught": 0, "survived": 0, "invalid": 0}
    directed_misses = []
    verdicts = {}
    for name, _, _, _, description in mutants:
        if name not in results:
            rows.append((name, description, "not run", "not run", "-"))
            continue
        verdict, caught_by = judge(results[name])
        verdicts[name] = verdict
        counts[verdict] += 1
        if verdict == "caught":
            directed = [result for result in results[name]
                        if result["run"] in directed_runs and result["outcome"] == "FAIL"]
            if not directed:
                directed_misses.append(name)
        rows.append((name, description, runs_text(results[name]), verdict, caught_by))

    seconds = time.time() - start
    lines = ["Mutants of release 1.5's restart flag", "",
             f"RTL: {rtl.relative_to(root) if rtl.is_relative_to(root) else rtl}, one mutant a copy",
             "Runs: " + ", ".join(f"{test} seed {seed}" for _, test, seed, _ in runs),
             "A mutant is caught where a run ends in BENCH FAIL. A mutant that does not build, or whose "
             "run ends without a verdict, is invalid.", ""]
    lines += table_lines(rows)
    lines.append("")
    if baseline_good:
        lines.append(f"Totals: {len(mutants)} mutants, {counts['caught']} caught, {counts['survived']} survived, "
                     f"{counts['invalid']} invalid")
    else:
        lines.append(f"Totals: {len(mutants)} mutants, none run, since the unmutated copy fails")
    survivors = [name for name, verdict in verdicts.items() if verdict == "survived"]
    invalid = [name for name, verdict in verdicts.items() if verdict == "invalid"]
    lines.append(f"Survivors: {', '.join(survivors) if survivors else 'none'}")
    lines.append(f"Invalid: {', '.join(invalid) if invalid else 'none'}")
    lines.append(f"Caught only outside the directed runs: {', '.join(directed_misses) if directed_misses else 'none'}")
    lines.append(f"Runtime: {seconds:.0f} s")

    # Mutations and first failures
    lines += ["", "Mutations", ""]
    for name, file_name, original, replacement, _ in mutants:
        lines.append(f"{name}: {file_name}")
        lines.append(f"    was:  {original}")
        lines.append(f"    now:  {replacement}")
        for result in results.get(name, []):
            if result["message"]:
                lines.append(f"    {result['run']}: {result['message']}")
    for result in results["unmutated"]:
        if result["message"]:
            lines.append(f"unmutated {result['run']}: {result['message']}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")

    good = baseline_good and not survivors and not invalid
    print(f"restart-mutants: {counts['caught']} caught, {counts['survived']} survived, {counts['invalid']} invalid, "
          f"{seconds:.0f} s, table in {arguments.out}")
    if not baseline_good:
        print("restart-mutants: FAIL, the unmutated copy does not pass")
    elif survivors or invalid:
        print(f"restart-mutants: FAIL, survived: {', '.join(survivors) or 'none'}, "
              f"invalid: {', '.join(invalid) or 'none'}")
    else:
        print("restart-mutants: PASS")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
