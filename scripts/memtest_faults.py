# Memory self-test fault runs

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
cell_models = [
    kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
kit_sram_models = [
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
fault_sram_model = Path("memtest/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
bench = Path("tests/memtest_tb.sv")

WORDS = 512
ALL_ONES = (1 << 64) - 1
EVEN_BITS = 0x5555_5555_5555_5555
ODD_BITS = ALL_ONES ^ EVEN_BITS
BIT_MASK_ELEMENT = 12

# in_tready's first high cycle after the header's cycle, idle processing side
READY_CYCLES = 24596

# Response data beat: seen [31], SRAM [26:24], element [19:16], address [8:0]
SEEN_AND_SRAM = 0x8700_0000


class Undecided(Exception):
    pass


# March of the interface specification, section Memory test from release 1.6
def background_zero(element, address):
    if element < 6:
        return 0
    return EVEN_BITS if address % 2 else ODD_BITS


def march():
    """Accesses of one store in order: (element, address, write, data, mask)."""
    steps = {
        0: [("w", 0)],
        1: [("r", 0), ("w", 1)],
        2: [("r", 1), ("w", 0)],
        3: [("r", 0), ("w", 1)],
        4: [("r", 1), ("w", 0)],
        5: [("r", 0)],
    }
    for element in range(12):
        base = element % 6
        order = range(WORDS - 1, -1, -1) if base in (3, 4) else range(WORDS)
        for address in order:
            zero = background_zero(element, address)
            for kind, value in steps[base]:
                word = zero ^ ALL_ONES if value else zero
                yield element, address, kind == "w", word, ALL_ONES
    for address in range(WORDS):
        zero = background_zero(BIT_MASK_ELEMENT, address)
        one = zero ^ ALL_ONES
        yield BIT_MASK_ELEMENT, address, True, one, EVEN_BITS
        yield BIT_MASK_ELEMENT, address, False, (one & EVEN_BITS) | (zero & ODD_BITS), ALL_ONES
        yield BIT_MASK_ELEMENT, address, True, (zero & EVEN_BITS) | (one & ODD_BITS), ODD_BITS
        yield BIT_MASK_ELEMENT, address, False, one, ALL_ONES


# One SRAM with one fault, contents unknown before the test
class FaultyMemory:
    def __init__(self, fault, fill=None):
        self.kind, self.address, self.bit, self.value = fault[0], fault[1], fault[2], fault[3]
        self.address_2 = fault[4] if len(fault) > 4 else 0
        self.bit_2 = fault[5] if len(fault) > 5 else 0
        self.values = [ALL_ONES if fill else 0] * WORDS
        self.known = [0 if fill is None else ALL_ONES] * WORDS

    def target(self, address):
        if self.kind == "decoder" and address == self.address:
            return self.address_2
        return address

    def write(self, address, data, mask):
        target = self.target(address)
        flag = 1 << self.bit
        if self.kind == "mask":
            mask = mask | flag if self.value else mask & ~flag
        old_value = self.values[target]
        old_known = self.known[target]
        value = (old_value & ~mask) | (data & mask)
        known = old_known | mask
        rise = None
        if target == self.address:
            if self.kind == "stuck":
                value = value | flag if self.value else value & ~flag
                known |= flag
            elif self.kind == "transition":
                new_bit = (value >> self.bit) & 1
                old_bit = (old_value >> self.bit) & 1
                old_bit_known = old_known & flag
                # Unknown before: the cell keeps it whether it could move or not
                if new_bit == self.value and (not old_bit_known or old_bit != self.value):
                    value = (value & ~flag) | (old_value & flag)
                    known = (known & ~flag) | (old_known & flag)
            elif self.kind == "coupling" and (value >> self.bit) & 1:
                if not old_known & flag:
                    rise = "unknown"
                elif not (old_value >> self.bit) & 1:
                    rise = "yes"
        self.values[target] = value
        self.known[target] = known
        if rise:
            victim = 1 << self.bit_2
            victim_value = self.values[self.address_2]
            victim_known = self.known[self.address_2]
            if rise == "yes":
                victim_value = victim_value | victim if self.value else victim_value & ~victim
                victim_known |= victim
            elif not (victim_known & victim and ((victim_value >> self.bit_2) & 1) == self.value):
                victim_known &= ~victim
            self.values[self.address_2] = victim_value
            self.known[self.address_2] = victim_known

    def read_fails(self, address, expected):
        target = self.target(address)
        value = self.values[target]
        known = self.known[target]
        if self.kind == "stuck" and target == self.address:
            flag = 1 << self.bit
            value = value | flag if self.value else value & ~flag
            known |= flag
        if (value ^ expected) & known:
            return True
        if known != ALL_ONES:
            raise Undecided(f"read of address {address} depends on contents from before the test")
        return False


def first_failure(fault, fill=None):
    """(element, address) of the faulty SRAM's first failing read, or None."""
    memory = FaultyMemory(fault, fill)
    for element, address, write, data, mask in march():
        if write:
            memory.write(address, data, mask)
        elif memory.read_fails(address, data):
            return element, address
    return None


# Cases
def fault_cases(seed):
    draw = random.Random(seed)
    cases = []
    classes = [
        ("stuck0", "stuck", 0, True),
        ("stuck1", "stuck", 1, True),
        ("rise", "transition", 1, True),
        ("fall", "transition", 0, False),
        ("decoder", "decoder", 0, True),
        ("coupling", "coupling", None, True),
        ("word_coupling", "coupling", 1, True),
        ("mask1", "mask", 1, True),
        ("mask0", "mask", 0, False),
    ]
    for sram in range(8):
        for name, kind, value, fixed in classes:
            address = draw.randrange(WORDS)
            bit = draw.randrange(64)
            if value is None:
                value = draw.randrange(2)
            fields = [sram, address, bit, value]
            if kind == "mask":
                fields[1] = 0
            if name == "word_coupling":
                # Within one word, between bits of unlike parity: the solid
                # background moves both together, so only the checkerboard
                # shows it
                victim_bit = draw.randrange(32) * 2 + 1 - bit % 2
                fields += [address, victim_bit]
            elif kind in ("decoder", "coupling"):
                while True:
                    address_2 = draw.randrange(WORDS)
                    bit_2 = draw.randrange(64)
                    if kind == "decoder" and address_2 != address:
                        break
                    if kind == "coupling" and (address_2, bit_2) != (address, bit):
                        break
                fields += [address_2, bit_2]
            argument = ":".join([kind] + [str(field) for field in fields])
            fault = (kind, *fields[1:])
            case = {
                "name": f"{name}.sram{sram}",
                "scenario": "plain",
                "model": "fault",
                "fault": argument,
                "sram": sram,
                "flags": 1 << sram,
                "tready": READY_CYCLES,
            }
            if fixed:
                found = first_failure(fault)
                if found is None:
                    raise SystemExit(f"memtest faults: {argument} passes the march; choose another")
                element, address_seen = found
                case["first"] = 0x8000_0000 | sram << 24 | element << 16 | address_seen
                case["mask"] = 0xFFFF_FFFF
            else:
                # Found from any contents, at a place that depends on them
                if first_failure(fault, 0) is None or first_failure(fault, 1) is None:
                    raise SystemExit(f"memtest faults: {argument} can pass the march; choose another")
                case["first"] = 0x8000_0000 | sram << 24
                case["mask"] = SEEN_AND_SRAM
            cases.append(case)
    return cases


def other_cases():
    cases = [{"name": "none", "scenario": "plain", "model": "fault", "flags": 0, "first": 0,
              "mask": 0xFFFF_FFFF, "tready": READY_CYCLES}]

    # Shots right before the header: a complete block, an incomplete block
    # and a cut shot packet
    for name, shots, partial_beats, fault, ready in (("after_block", 4, 0, "stuck:5:40:33:1", False),
                                                     ("after_shots", 3, 0, "decoder:2:7:0:0:300:0", True),
                                                     ("cut_shot", 1, 10, "transition:0:511:63:1", True)):
        kind, *fields = fault.split(":")
        fields = [int(field) for field in fields]
        element, address = first_failure((kind, *fields[1:]))
        case = {"name": name, "scenario": "plain", "model": "fault", "fault": fault, "sram": fields[0],
                "shots": shots, "partial_beats": partial_beats, "flags": 1 << fields[0],
                "first": 0x8000_0000 | fields[0] << 24 | element << 16 | address, "mask": 0xFFFF_FFFF}
        if ready:
            case["tready"] = READY_CYCLES
        cases.append(case)

    # Core reset at the start, in each store, at the hand-over and at the end
    for event_at in (2, 3, 5000, 12293, 12294, 18000, 24585):
        cases.append({"name": f"core_reset.{event_at}", "scenario": "core_reset", "model": "kit",
                      "event_at": event_at, "event_length": 16, "flags": 0, "first": 0,
                      "mask": 0xFFFF_FFFF, "tready": READY_CYCLES})

    # Fabric reset inside the test, and one held past its end
    fault = "stuck:6:300:17:1"
    found = first_failure(("stuck", 300, 17, 1))
    first = 0x8000_0000 | 6 << 24 | found[0] << 16 | found[1]
    for name, event_at, event_length in (("fabric_reset.short", 5000, 100), ("fabric_reset.long", 20000, 10000)):
        cases.append({"name": name, "scenario": "fabric_reset", "model": "fault", "fault": fault, "sram": 6,
                      "event_at": event_at, "event_length": event_length, "flags": 1 << 6,
                      "first": first, "mask": 0xFFFF_FFFF})

    # test_mode in each store
    for event_at in (5000, 18000):
        cases.append({"name": f"test_mode.{event_at}", "scenario": "test_mode", "model": "kit",
                      "event_at": event_at, "event_length": 200, "flags": 0, "first": 0,
                      "mask": 0xFFFF_FFFF, "tready": READY_CYCLES})

    # Two tests with no reset between them: a fault in the first test alone,
    # which the second must not report, so that flags or a first failure
    # kept from one test to the next fail; and a fault in both, which the
    # second must report again
    for name, fault, tests in (("first_only.stuck", "stuck:1:77:9:0", 1),
                               ("first_only.decoder", "decoder:4:130:0:0:131:0", 1),
                               ("first_only.coupling", "coupling:7:400:50:1:12:3", 1),
                               ("both_tests.stuck", "stuck:2:451:60:1", 0)):
        kind, *fields = fault.split(":")
        fields = [int(field) for field in fields]
        found = first_failure((kind, *fields[1:]))
        if found is None:
            raise SystemExit(f"memtest faults: {fault} passes the march; choose another")
        element, address = found
        first = 0x8000_0000 | fields[0] << 24 | element << 16 | address
        case = {"name": name, "scenario": "two_tests", "model": "fault", "fault": fault, "sram": fields[0],
                "flags": 1 << fields[0], "first": first, "mask": 0xFFFF_FFFF, "tready": READY_CYCLES,
                "second_flags": 0, "second_first": 0}
        if tests:
            case["fault_tests"] = tests
        else:
            case["second_flags"] = 1 << fields[0]
            case["second_first"] = first
        cases.append(case)
    return cases


# One simulation
def run_case(case, design, simulator, out):
    log_path = out / f"{case['name']}.log"
    models = [fault_sram_model] if case["model"] == "fault" else kit_sram_models
    options = ["-DFUNCTIONAL"]
    if case["model"] == "fault":
        options.append("-DRANDOM_CONTENTS")
    if design["netlist"]:
        options += ["-DNETLIST", "-nospecify"]
    plusargs = [f"+scenario={case['scenario']}", f"+flags={case['flags']:02x}",
                f"+first={case['first']:08x}", f"+first_mask={case['mask']:08x}"]
    if "fault" in case:
        plusargs.append(f"+mem_fault={case['fault']}")
    if case["model"] == "fault":
        plusargs.append(f"+contents_seed={case['seed']}")
    if "tready" in case:
        plusargs.append(f"+tready={case['tready']}")
    if "shots" in case:
        plusargs += [f"+shots={case['shots']}", f"+partial_beats={case['partial_beats']}"]
    if "event_at" in case:
        plusargs += [f"+event_at={case['event_at']}", f"+event_length={case['event_length']}"]
    if "fault_tests" in case:
        plusargs.append(f"+mem_fault_tests={case['fault_tests']}")
    if "second_flags" in case:
        plusargs += [f"+second_flags={case['second_flags']:02x}", f"+second_first={case['second_first']:08x}"]
    plusargs.append("+period_ns=8.333")
    command = shlex.split(simulator) + options + ["--top", "memtest_tb", *map(str, design["sources"]), str(bench),
                                                  *map(str, models), *map(str, cell_models), *plusargs]

    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=design["timeout"])
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        status = None
    seconds = time.time() - start
    log_path.write_text(" ".join(shlex.quote(word) for word in command) + "\n\n" + text)

    # Judge the run
    problems = []
    if status is None:
        problems.append(f"time-out after {design['timeout']} s")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    if "memtest: PASS" not in text:
        problems.append("no pass line")
    for line in text.splitlines():
        if line.startswith("memtest: MISS") or re.search(r"\b(ERROR|FATAL)\b|%Error|%Fatal", line):
            problems.append(line.strip())
    if "fault" in case:
        taken = re.findall(r"^mem_fault (\S+) in SRAM (\d+) at (\S+)", text, re.M)
        if len(taken) != 1 or taken[0][0] != case["fault"] or int(taken[0][1]) != case["sram"]:
            problems.append(f"the fault was not taken by SRAM {case['sram']} alone: {taken}")
    ready = re.search(r"in_tready high again (\d+) cycles", text)
    response = re.findall(r"^memtest: response (\S+ \S+)", text, re.M)
    detail = f"response {response[-1] if response else 'none'}"
    if ready:
        detail += f", in_tready after {ready.group(1)} cycles"
    if status is None or "memtest: scenario" not in text:
        verdict = "ERROR"
    elif problems:
        verdict = "MISS"
    else:
        verdict = "pass"
    return case["name"], verdict, seconds, detail, problems, log_path


def main():
    parser = argparse.ArgumentParser(description="Run the memory self-test against one fault of each class in each SRAM")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", type=Path, help="release 1.6 RTL files")
    source.add_argument("--netlist", type=Path, help="gate-level netlist of hdm")
    parser.add_argument("--out", type=Path, required=True, help="folder for the logs")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="simulator command line (default: $SIMULATE)")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2), help="simulations at a time")
    parser.add_argument("--seed", type=int, default=1, help="draw of fault places")
    parser.add_argument("--only", default="", help="regular expression on case names")
    parser.add_argument("--timeout", type=int, default=0, help="seconds a run (default 300, 3600 for a netlist)")
    arguments = parser.parse_args()

    # Check the set-up
    setup = []
    if not arguments.simulator:
        setup.append("no simulator command given (--simulator or SIMULATE)")
    sources = arguments.rtl or [arguments.netlist]
    for path in [*sources, *cell_models, *kit_sram_models, fault_sram_model, bench]:
        if not path.exists():
            setup.append(f"{path} is missing")
    if setup:
        for problem in setup:
            print(f"memtest faults: {problem}")
        print("memtest faults: FAIL (set-up)")
        sys.exit(2)

    try:
        cases = other_cases()[:1] + fault_cases(arguments.seed) + other_cases()[1:]
    except Undecided as error:
        print(f"memtest faults: an expected response depends on contents from before the test: {error}")
        print("memtest faults: FAIL (set-up)")
        sys.exit(2)
    for number, case in enumerate(cases):
        case["seed"] = arguments.seed * 1000 + number
    if arguments.only:
        cases = [case for case in cases if re.search(arguments.only, case["name"])]
    if not cases:
        print(f"memtest faults: no case matches {arguments.only}")
        sys.exit(2)
    arguments.out.mkdir(parents=True, exist_ok=True)
    design = {
        "netlist": arguments.netlist is not None,
        "sources": sources,
        "timeout": arguments.timeout or (3600 if arguments.netlist else 300),
    }
    kind = "netlist" if arguments.netlist else "RTL"
    print(f"memtest faults: {len(cases)} cases on the {kind}, {arguments.jobs} at a time, logs in {arguments.out}")

    # Run
    start = time.time()
    results = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, case, design, arguments.simulator, arguments.out) for case in cases]
        for case, future in zip(cases, futures):
            name, verdict, seconds, detail, problems, log_path = future.result()
            fault = case.get("fault", "no fault")
            print(f"{name:<22} {verdict:<5} {seconds:6.1f} s  {fault:<28} {detail}", flush=True)
            for problem in problems[:3]:
                print(f"{'':<22}   {problem}")
            results.append((name, verdict))

    # Summary
    passed = sum(1 for _, verdict in results if verdict == "pass")
    missed = [name for name, verdict in results if verdict == "MISS"]
    errors = [name for name, verdict in results if verdict == "ERROR"]
    print(f"memtest faults: {passed} passed, {len(missed)} missed, {len(errors)} could not run, "
          f"of {len(results)} cases in {time.time() - start:.0f} s")
    if missed or errors:
        print(f"memtest faults: FAIL ({', '.join(missed + errors)})")
        sys.exit(1)
    print("memtest faults: PASS")


if __name__ == "__main__":
    main()
