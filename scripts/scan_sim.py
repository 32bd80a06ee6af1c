# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 8
PATTERN_BITS = 64
HALF_PERIOD_NS = 20

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
cell_models = [
    kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
sram_models = [
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
]


def fail(message):
    print(f"scan sim: {message}")
    print("scan sim: FAIL")
    sys.exit(1)


# Pick the routed netlist, or the placed one where routing has not caught up
def latest_netlist():
    routed = Path("build/flow/route.v")
    placed = Path("build/flow/place.v")
    if routed.exists() and (not placed.exists() or routed.stat().st_mtime >= placed.stat().st_mtime):
        return routed
    if placed.exists():
        return placed
    fail("neither build/flow/route.v nor build/flow/place.v exists")


# Read ports and single-bit pin connections of a flat netlist
def read_netlist(path):
    text = path.read_text()
    module = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not module:
        fail(f"{path} holds no module")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
    for part in text.split(";"):
        match = statement.match(part)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        cell, name, body = match.groups()
        instances[name] = (cell, dict(pin.findall(body)))
    return module.group(1), ports, instances


# Follow each chain from scan_in to scan_out through buffers and inverters
# A flop's SCD may sit behind hold buffers that repair added, so every net is
# searched through buffer cells until it reaches a scan flop or a port.
def trace_chains(instances):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            loads[net].append((name, pin_name))

    def passes(cell):
        if re.match(r"sg13g2_(buf|dlygate)\w*$", cell):
            return "X", 0
        if re.match(r"sg13g2_inv_\d+$", cell):
            return "Y", 1
        return None

    def next_stops(net, parity):
        stops = []
        frontier = [(net, parity)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                stops.append(("port", int(port.group(1)), parity))
            for name, pin_name in loads[net]:
                cell, pins = instances[name]
                if pin_name == "SCD" and "Q" in pins:
                    stops.append(("flop", name, parity))
                elif pin_name == "A" and passes(cell):
                    output, inverts = passes(cell)
                    if output in pins:
                        frontier.append((pins[output], parity ^ inverts))
        return stops

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        parity = 0
        flops = []
        visited = set()
        while True:
            stops = next_stops(net, parity)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
                return chains, f"chain {chain} is broken after {where}: it reaches {found}"
            kind, target, parity = stops[0]
            if kind == "port":
                if target != chain:
                    return chains, f"chain {chain} ends at scan_out[{target}]"
                break
            if target in visited:
                return chains, f"chain {chain} loops at {target}"
            visited.add(target)
            flops.append(target)
            net = instances[target][1]["Q"]
        chains.append((flops, parity))
    return chains, ""


# Check that every clock gate opens in shift
# A gate's test enable must come from the scan_en port through buffers, or
# pairs of inverters that repair put in, so that each gate is open while the
# chains shift.
def gates_off_scan_enable(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin_name in ("X", "Y", "Q", "GCLK"):
            if pin_name in pins:
                drivers[pins[pin_name]] = (name, cell)
    gates = 0
    wrong = []
    for name, (cell, pins) in instances.items():
        if not re.match(r"sg13g2_s?lgcp_\d+$", cell):
            continue
        gates += 1
        net = pins.get("SCE", "")
        inverted = False
        while net in drivers and re.match(r"sg13g2_(buf|dlygate|inv)\w*$", drivers[net][1]):
            if drivers[net][1].startswith("sg13g2_inv"):
                inverted = not inverted
            net = instances[drivers[net][0]][1].get("A", "")
        if net != "scan_en" or inverted:
            wrong.append(f"{name} ({net or 'unconnected'}{', inverted' if inverted else ''})")
    return gates, wrong


# Pattern of one chain, two 0011 flushes and then pseudo-random bits
def make_pattern(chain):
    draw = random.Random(1000 + chain)
    bits = [0, 0, 1, 1] * 2
    bits += [draw.randint(0, 1) for _ in range(PATTERN_BITS - len(bits))]
    return bits


# Write a testbench that shifts every chain at once
def write_testbench(path, top, ports, chains):
    lengths = [len(flops) for flops, _ in chains]
    cycles = max(lengths) + PATTERN_BITS
    patterns = []
    for chain in range(CHAINS):
        bits = "".join(str(bit) for bit in reversed(make_pattern(chain)))
        patterns.append(f"{PATTERN_BITS}'b{bits}")
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "fabric_rst_n": "1'b1"}

    lines = [
        "// Scan shift testbench, written by scripts/scan_sim.py",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam int CHAINS = {CHAINS};",
        f"    localparam int BITS = {PATTERN_BITS};",
        f"    localparam int CYCLES = {cycles};",
        f"    localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"    localparam bit INVERT [CHAINS] = '{{{', '.join(str(parity) for _, parity in chains)}}};",
        f"    localparam logic [BITS-1:0] PATTERN [CHAINS] = '{{{', '.join(patterns)}}};",
        "",
    ]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"    {kind} {width + ' ' if width else ''}{name};")
    lines += [
        "",
        "    // Shift clocks, 40 ns on both",
        "    initial begin",
        "        core_clk = 1'b0;",
        "        fabric_clk = 1'b0;",
        "    end",
        f"    always #{HALF_PERIOD_NS} core_clk = ~core_clk;",
        f"    always #{HALF_PERIOD_NS} fabric_clk = ~fabric_clk;",
        "",
        f"    {top} dut (",
    ]
    lines.append(",\n".join(f"        .{name}({name})" for _, _, name in ports))
    lines += [
        "    );",
        "",
        "    int matched [CHAINS];",
        "    int first_miss [CHAINS];",
        "    logic expected;",
        "",
        "    initial begin",
    ]
    for direction, width, name in ports:
        if direction != "input" or name in ("core_clk", "fabric_clk"):
            continue
        value = held.get(name, "'0")
        lines.append(f"        {name} = {value};")
    lines += [
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            matched[chain] = 0;",
        "            first_miss[chain] = -1;",
        "        end",
        "",
        "        // Sample each output between edges, then drive the next bit",
        f"        #{HALF_PERIOD_NS // 2};",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + BITS) begin",
        "                    expected = PATTERN[chain][cycle - LENGTH[chain]] ^ INVERT[chain];",
        "                    if (scan_out[chain] === expected) begin",
        "                        matched[chain]++;",
        "                    end else if (first_miss[chain] < 0) begin",
        "                        first_miss[chain] = cycle;",
        "                        $display(\"scan: chain %0d, cycle %0d: expected %b, got %b\",",
        "                                 chain, cycle, expected, scan_out[chain]);",
        "                    end",
        "                end",
        "                scan_in[chain] = cycle < BITS ? PATTERN[chain][cycle] : 1'b0;",
        "            end",
        "            if (cycle % 100 == 0) $display(\"scan: cycle %0d of %0d\", cycle, CYCLES);",
        f"            #{2 * HALF_PERIOD_NS};",
        "        end",
        "",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            $display(\"scan: chain %0d, %0d flops, %0d of %0d bits returned\",",
        "                     chain, LENGTH[chain], matched[chain], BITS);",
        "        end",
        "        $display(\"scan: done\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", type=Path, help="default: the latest of build/flow/route.v and place.v")
    parser.add_argument("--out", type=Path, default=Path("build/own/scan_sim"))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="simulator command line (default: $SIMULATE)")
    arguments = parser.parse_args()
    if not arguments.simulator:
        fail("no simulator command given (--simulator or SIMULATE)")
    for model in cell_models + sram_models:
        if not model.exists():
            fail(f"{model} is missing")

    # Take a copy, since the layout may be rewritten during the run
    netlist = arguments.netlist or latest_netlist()
    if not netlist.exists():
        fail(f"{netlist} is missing")
    shutil.rmtree(arguments.out, ignore_errors=True)
    arguments.out.mkdir(parents=True)
    copy = arguments.out / "netlist.v"
    shutil.copyfile(netlist, copy)
    print(f"scan sim: netlist {netlist}")

    # Trace the chains
    top, ports, instances = read_netlist(copy)
    print(f"scan sim: {len(instances)} instances in {top}")
    chains, problem = trace_chains(instances)
    for chain, (flops, parity) in enumerate(chains):
        inverted = ", inverted" if parity else ""
        last = flops[-1] if flops else "scan_in"
        print(f"scan sim: chain {chain} has {len(flops)} flops{inverted}, ends at {last}")
    if problem:
        fail(problem)
    if any(not flops for flops, _ in chains):
        fail("a chain holds no flop")
    lengths = [len(flops) for flops, _ in chains]
    gates, wrong = gates_off_scan_enable(instances)
    if wrong:
        fail(f"{len(wrong)} of {gates} clock gates take their test enable from elsewhere than scan_en: "
             + ", ".join(wrong[:5]))
    print(f"scan sim: all {gates} clock gates take their test enable from scan_en")

    # Simulate
    bench = arguments.out / "scan_shift_tb.sv"
    cycles = write_testbench(bench, top, ports, chains)
    print(f"scan sim: {cycles} shift cycles of {2 * HALF_PERIOD_NS} ns")
    command = shlex.split(arguments.simulator) + [
        "-DFUNCTIONAL", "-nospecify", "--top", "scan_shift_tb",
        *map(str, cell_models), *map(str, sram_models), str(copy), str(bench),
    ]
    log_path = arguments.out / "sim.log"
    print(f"scan sim: {' '.join(command)}")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(f"scan sim: {line[6:].rstrip()}")
        status = process.wait()
    print(f"scan sim: simulator exit {status} after {time.time() - start:.0f} s, log {log_path}")

    # Judge every chain from the log
    text = log_path.read_text()
    if status != 0:
        fail(f"the simulator ended with exit {status}")
    if "scan: done" not in text:
        fail("the simulation did not reach its end")
    failed = 0
    for chain, length in enumerate(lengths):
        match = re.search(rf"^scan: chain {chain}, {length} flops, (\d+) of {PATTERN_BITS} bits returned", text, re.M)
        if not match:
            fail(f"no result for chain {chain}")
        if int(match.group(1)) != PATTERN_BITS:
            print(f"scan sim: chain {chain} returned {match.group(1)} of {PATTERN_BITS} bits")
            failed += 1
    if failed:
        fail(f"{failed} of {CHAINS} chains did not return the pattern after their length")
    print(f"scan sim: all {CHAINS} chains returned {PATTERN_BITS} bits after {min(lengths)} to {max(lengths)} flops")
    print("scan sim: PASS")


if __name__ == "__main__":
    main()
