#!/usr/bin/env python3
# Formal checks of mutants

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIFO_READ_POINTER = """\
    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (read_clear) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (read_enable) begin
            read_binary <= read_binary + 5'd1;
            read_gray <= to_gray(read_binary + 5'd1);
        end
    end
"""

FIFO_READ_GRAY_UNRESET = """\
    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= 5'd0;
        end else if (read_clear) begin
            read_binary <= 5'd0;
        end else if (read_enable) begin
            read_binary <= read_binary + 5'd1;
        end
    end

    always_ff @(posedge read_clock) begin
        if (read_clear) begin
            read_gray <= 5'd0;
        end else if (read_enable) begin
            read_gray <= to_gray(read_binary + 5'd1);
        end
    end
"""

FIFO_READ_BINARY_UNRESET = """\
    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_gray <= 5'd0;
        end else if (read_clear) begin
            read_gray <= 5'd0;
        end else if (read_enable) begin
            read_gray <= to_gray(read_binary + 5'd1);
        end
    end

    always_ff @(posedge read_clock) begin
        if (read_clear) begin
            read_binary <= 5'd0;
        end else if (read_enable) begin
            read_binary <= read_binary + 5'd1;
        end
    end
"""

FIFO_NEARLY_FULL = "            write_nearly_full <= read_side_in_reset | (used_next >= NEARLY_FULL);\n"
FIFO_NEARLY_FULL_STUCK = "            write_nearly_full <= 1'b0 | (used_next >= NEARLY_FULL);\n"

FIFO_WORD_WRITE = "        assign word_write = write_enable & ~write_clear & (write_binary[3:0] == 4'(index));\n"
FIFO_WORD4_WRITE_STUCK = ("        assign word_write = (index == 4 ? 1'b1 : write_enable) & ~write_clear"
                          " & (write_binary[3:0] == 4'(index));\n")
FIFO_WORD0_POINTER_STUCK = ("        assign word_write = write_enable & ~write_clear"
                            " & (index == 0 ? 1'b1 : write_binary[3:0] == 4'(index));\n")
FIFO_INSTANCE = ("build/power/src/rtl/hdm_framer.sv", "hdm_framer", "fifo")

LANE_PHASE_GATE = "        .enable      (phase_load),\n        .test_enable (scan_en),\n"
LANE_PHASE_GATE_SCAN_STUCK = "        .enable      (phase_load),\n        .test_enable (1'b1),\n"
LANE_PHASE_LOAD = "    assign phase_load = stage_valid[5] & (stage_shot[5] == 2'd0);\n"
LANE_PHASE_LOAD_EARLY = "    assign phase_load = stage_valid[4] & (stage_shot[4] == 2'd0);\n"

FRAMER_SELECT = "    assign select_response = response_left & ((response_beat != 2'd0) | ~frame_open);\n"
FRAMER_SELECT_BEAT_STUCK = "    assign select_response = response_left & (1'b0 | ~frame_open);\n"
FRAMER_SELECT_OPEN_STUCK = "    assign select_response = response_left & ((response_beat != 2'd0) | 1'b1);\n"

ARCTAN_SHIFT = "        shifted = sum <<< shift;\n"
ARCTAN_SHIFT_BIT0_STUCK = "        shifted = (sum <<< shift) & ~24'd1;\n"
ARCTAN_SHIFT_BIT5_STUCK = "        shifted = (sum <<< shift) & ~24'd32;\n"
ARCTAN_STEP = "            result_step <= final_vector.z - carry_phase[DEPTH-1];\n"
ARCTAN_STEP_OFF_BY_ONE = "            result_step <= final_vector.z - carry_phase[DEPTH-1] - 16'd1;\n"

# A proof must pass by induction. A control must fail, with a counterexample on
# an output, or the miter and its assumptions see nothing.
RUNS = [
    {
        "name": "fifo_read_gray_reset",
        "kind": "proof",
        "sby": "formal/fifo_read_gray_reset.sby",
        "source": "rtl/hdm_async_fifo.sv",
        "module": "hdm_async_fifo",
        "change": (FIFO_READ_POINTER, FIFO_READ_GRAY_UNRESET),
    },
    {
        "name": "fifo_read_binary_reset",
        "kind": "control",
        "sby": "formal/fifo_read_gray_reset.sby",
        "source": "rtl/hdm_async_fifo.sv",
        "module": "hdm_async_fifo",
        "change": (FIFO_READ_POINTER, FIFO_READ_BINARY_UNRESET),
    },
    {
        "name": "fifo_nearly_full_reset_term",
        "kind": "control",
        "sby": "formal/fifo_read_gray_reset.sby",
        "source": "rtl/hdm_async_fifo.sv",
        "module": "hdm_async_fifo",
        "change": (FIFO_NEARLY_FULL, FIFO_NEARLY_FULL_STUCK),
    },
    {
        "name": "framer_select_response",
        "kind": "proof",
        "sby": "formal/framer_select_response.sby",
        "source": "rtl/hdm_framer.sv",
        "module": "hdm_framer",
        "change": (FRAMER_SELECT, FRAMER_SELECT_BEAT_STUCK),
    },
    {
        "name": "framer_frame_open_term",
        "kind": "control",
        "sby": "formal/framer_select_response.sby",
        "source": "rtl/hdm_framer.sv",
        "module": "hdm_framer",
        "change": (FRAMER_SELECT, FRAMER_SELECT_OPEN_STUCK),
    },
    {
        "name": "arctan_narrow_shift",
        "kind": "proof",
        "release": "1.1",
        "sby": "formal/arctan_narrow_shift.sby",
        "source": "build/eco/src/rtl/hdm_arctan.sv",
        "module": "hdm_arctan",
        "change": (ARCTAN_SHIFT, ARCTAN_SHIFT_BIT0_STUCK),
    },
    {
        "name": "arctan_narrow_rounding_bit",
        "kind": "control",
        "release": "1.1",
        "sby": "formal/arctan_narrow_shift.sby",
        "source": "build/eco/src/rtl/hdm_arctan.sv",
        "module": "hdm_arctan",
        "change": (ARCTAN_SHIFT, ARCTAN_SHIFT_BIT5_STUCK),
    },
    {
        "name": "grade_arctan_narrow_shift",
        "kind": "proof",
        "release": "1.2",
        "sby": "formal/arctan_narrow_shift_140.sby",
        "source": "build/grade/src/rtl/hdm_arctan.sv",
        "module": "hdm_arctan",
        "change": (ARCTAN_SHIFT, ARCTAN_SHIFT_BIT0_STUCK),
    },
    {
        "name": "grade_arctan_step_off_by_one",
        "kind": "control",
        "release": "1.2",
        "sby": "formal/arctan_narrow_shift_140.sby",
        "source": "build/grade/src/rtl/hdm_arctan.sv",
        "module": "hdm_arctan",
        "change": (ARCTAN_STEP, ARCTAN_STEP_OFF_BY_ONE),
    },
    {
        "name": "power_fifo_read_gray_reset",
        "kind": "proof",
        "release": "1.3",
        "sby": "formal/power_fifo_read_gray_reset.sby",
        "source": "build/power/src/rtl/hdm_async_fifo.sv",
        "module": "hdm_async_fifo",
        "change": (FIFO_READ_POINTER, FIFO_READ_GRAY_UNRESET),
    },
    {
        "name": "power_fifo_read_binary_reset",
        "kind": "control",
        "release": "1.3",
        "sby": "formal/power_fifo_read_gray_reset.sby",
        "source": "build/power/src/rtl/hdm_async_fifo.sv",
        "module": "hdm_async_fifo",
        "change": (FIFO_READ_POINTER, FIFO_READ_BINARY_UNRESET),
    },
    {
        "name": "power_fifo_nearly_full_reset_term",
        "kind": "control",
        "release": "1.3",
        "sby": "formal/power_fifo_read_gray_reset.sby",
        "source": "build/power/src/rtl/hdm_async_fifo.sv",
        "module": "hdm_async_fifo",
        "change": (FIFO_NEARLY_FULL, FIFO_NEARLY_FULL_STUCK),
    },
    {
        "name": "power_fifo_word_write",
        "kind": "proof",
        "release": "1.3",
        "sby": "formal/power_fifo_word_write.sby",
        "source": "build/power/src/rtl/hdm_async_fifo.sv",
        "module": "hdm_async_fifo",
        "parent": FIFO_INSTANCE,
        "change": (FIFO_WORD_WRITE, FIFO_WORD4_WRITE_STUCK),
    },
    {
        "name": "power_fifo_word_pointer",
        "kind": "control",
        "release": "1.3",
        "sby": "formal/power_fifo_word_write.sby",
        "source": "build/power/src/rtl/hdm_async_fifo.sv",
        "module": "hdm_async_fifo",
        "parent": FIFO_INSTANCE,
        "change": (FIFO_WORD_WRITE, FIFO_WORD0_POINTER_STUCK),
    },
    {
        "name": "power_framer_select_response",
        "kind": "proof",
        "release": "1.3",
        "sby": "formal/power_framer_select_response.sby",
        "source": "build/power/src/rtl/hdm_framer.sv",
        "module": "hdm_framer",
        "change": (FRAMER_SELECT, FRAMER_SELECT_BEAT_STUCK),
    },
    {
        "name": "power_framer_frame_open_term",
        "kind": "control",
        "release": "1.3",
        "sby": "formal/power_framer_select_response.sby",
        "source": "build/power/src/rtl/hdm_framer.sv",
        "module": "hdm_framer",
        "change": (FRAMER_SELECT, FRAMER_SELECT_OPEN_STUCK),
    },
    {
        "name": "power_lane_phase_gate",
        "kind": "proof",
        "release": "1.3",
        "sby": "formal/power_lane_phase_gate.sby",
        "source": "build/power/src/rtl/hdm_lane.sv",
        "module": "hdm_lane",
        "change": (LANE_PHASE_GATE, LANE_PHASE_GATE_SCAN_STUCK),
    },
    {
        "name": "power_lane_phase_load_early",
        "kind": "control",
        "release": "1.3",
        "sby": "formal/power_lane_phase_gate.sby",
        "source": "build/power/src/rtl/hdm_lane.sv",
        "module": "hdm_lane",
        "change": (LANE_PHASE_LOAD, LANE_PHASE_LOAD_EARLY),
    },
    {
        "name": "power_arctan_narrow_shift",
        "kind": "proof",
        "release": "1.3",
        "sby": "formal/power_arctan_narrow_shift.sby",
        "source": "build/power/src/rtl/hdm_arctan.sv",
        "module": "hdm_arctan",
        "change": (ARCTAN_SHIFT, ARCTAN_SHIFT_BIT0_STUCK),
    },
    {
        "name": "power_arctan_narrow_rounding_bit",
        "kind": "control",
        "release": "1.3",
        "sby": "formal/power_arctan_narrow_shift.sby",
        "source": "build/power/src/rtl/hdm_arctan.sv",
        "module": "hdm_arctan",
        "change": (ARCTAN_SHIFT, ARCTAN_SHIFT_BIT5_STUCK),
    },
]


class RunError(Exception):
    pass


def write_mutant(run, folder):
    text = (ROOT / run["source"]).read_text()
    old, new = run["change"]
    if text.count(old) != 1:
        raise RunError(f"the change matches {text.count(old)} places in {run['source']}")
    headers = [f"module {run['module']} (", f"module {run['module']} #("]
    found = [header for header in headers if text.count(header) == 1]
    if len(found) != 1 or sum(text.count(header) for header in headers) != 1:
        raise RunError(f"no single header of module {run['module']} in {run['source']}")
    header = found[0]
    text = text.replace(old, new).replace(header, header.replace(run["module"], f"{run['module']}_mutant"))
    path = folder / f"{run['name']}.sv"
    path.write_text(text)
    return path


# A mutant whose effect is masked only by the unit around it is compared inside
# a copy of that unit, which instantiates the mutant module in its place.
def write_parent(run, folder):
    source, module, instance = run["parent"]
    text = (ROOT / source).read_text()
    header = f"module {module} ("
    line = f"    {run['module']} {instance} (\n"
    for pattern in (header, line):
        if text.count(pattern) != 1:
            raise RunError(f"'{pattern.strip()}' matches {text.count(pattern)} places in {source}")
    text = text.replace(line, f"    {run['module']}_mutant {instance} (\n")
    text = text.replace(header, f"module {module}_mutant (")
    path = folder / f"{run['name']}_{module}.sv"
    path.write_text(text)
    return path


def run_sby(run, mutant, parent, workdir, timeout):
    command = ["sby", "-f", "-d", str(workdir), str(ROOT / run["sby"]), run["kind"]]
    environment = dict(os.environ, FORMAL_MUTANT=str(mutant))
    if parent:
        environment["FORMAL_PARENT"] = str(parent)
    log = workdir.parent / f"{run['name']}.log"
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise RunError(f"no result after {timeout} s, see {log}")
    return process.returncode, log.read_text()


def judge(run, returncode, text):
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if len(done) != 1:
        raise RunError("no verdict line in the sby log")
    status, code = done[0]
    if int(code) != returncode:
        raise RunError(f"sby exited {returncode} but reported rc={code}")

    if run["kind"] == "proof":
        if status != "PASS" or returncode != 0:
            raise RunError(f"sby reported {status}")
        if "successful proof by k-induction" not in text:
            raise RunError("PASS without a k-induction proof")
        depth = re.findall(r"Trying induction in step (\d+)", text)
        if not depth:
            raise RunError("no induction step in the sby log")
        return f"proved by k-induction, depth {max(int(step) for step in depth)}"

    if status != "FAIL" or returncode != 2:
        raise RunError(f"control reported {status}, expected FAIL")
    # Take the step from the solver's progress, since the summary leaves out step 0
    # The last step checked before the failure is the failing one, however many
    # progress lines the solver wrote in between.
    if text.count("BMC failed!") != 1:
        raise RunError("no failing step in the sby log")
    checked = re.findall(r"Checking assertions in step (\d+)\.\.", text.split("BMC failed!")[0])[-1:]
    if not checked:
        raise RunError("no failing step in the sby log")
    failed = re.findall(r"failed assertion \S+?\.(\w+) at ", text)
    outputs = sorted({name for name in failed if name.endswith("_equal")})
    if not outputs:
        raise RunError("control failed, but on no output comparison")
    return f"counterexample as expected, {', '.join(outputs)} at step {checked[0]}"


def main():
    parser = argparse.ArgumentParser(description="Formal checks of mutants")
    parser.add_argument("--out", default="build/formal", help="work folder")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each run")
    parser.add_argument("--only", help="comma-separated run names")
    parser.add_argument("--release", default="1.0", choices=["1.0", "1.1", "1.2", "1.3"],
                        help="release whose surviving mutants are checked (default 1.0)")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    mutants = out / "mutants"
    mutants.mkdir(parents=True, exist_ok=True)

    runs = [run for run in RUNS if run.get("release", "1.0") == arguments.release]
    if arguments.only:
        wanted = arguments.only.split(",")
        unknown = sorted(set(wanted) - {run["name"] for run in RUNS})
        if unknown:
            print(f"formal: unknown run {', '.join(unknown)}")
            return 1
        runs = [run for run in RUNS if run["name"] in wanted]

    failures = 0
    for run in runs:
        print(f"formal: running {run['name']} ({run['kind']})")
        start = time.monotonic()
        try:
            mutant = write_mutant(run, mutants)
            parent = write_parent(run, mutants) if "parent" in run else None
            returncode, text = run_sby(run, mutant, parent, out / run["name"], arguments.timeout)
            detail = judge(run, returncode, text)
            verdict = "PASS"
        except (RunError, OSError) as error:
            detail = str(error)
            verdict = "FAIL"
            failures += 1
        seconds = time.monotonic() - start
        print(f"formal: {run['name']} {verdict} ({detail}, {seconds:.0f} s)")

    print(f"formal: {len(runs) - failures} of {len(runs)} runs as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
