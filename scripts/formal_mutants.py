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
]


class RunError(Exception):
    pass


def write_mutant(run, folder):
    text = (ROOT / run["source"]).read_text()
    old, new = run["change"]
    header = f"module {run['module']} ("
    if text.count(old) != 1:
        raise RunError(f"the change matches {text.count(old)} places in {run['source']}")
    if text.count(header) != 1:
        raise RunError(f"'{header}' matches {text.count(header)} places in {run['source']}")
    text = text.replace(old, new).replace(header, f"module {run['module']}_mutant (")
    path = folder / f"{run['name']}.sv"
    path.write_text(text)
    return path


def run_sby(run, mutant, workdir, timeout):
    command = ["sby", "-f", "-d", str(workdir), str(ROOT / run["sby"]), run["kind"]]
    environment = dict(os.environ, FORMAL_MUTANT=str(mutant))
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
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--only", help="comma-separated run names")
    parser.add_argument("--release", default="1.0", choices=["1.0", "1.1", "1.2"],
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
            returncode, text = run_sby(run, mutant, out / run["name"], arguments.timeout)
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
