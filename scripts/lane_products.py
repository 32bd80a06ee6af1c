# Lane products of the grade against release 1.1

import argparse
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
harness = root / "tests/lane_products.sv"

# Traced paths, from the harness's inputs to the compared result
paths = [
    ("in_phase", ["sample", "cosine_operand"]),
    ("quadrature", ["sample", "sine_operand"]),
    ("filtered", ["filter_input", "filter_tap"]),
]

samples = 65536
expected_mixer = 2 * samples * 4096
expected_filter = samples * 16384
report_every = 10.0


class ExtractError(Exception):
    pass


# Parsing of one lane file
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_body(text, name):
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % name, text, re.S)
    if not match:
        raise ExtractError(f"module {name} not found")
    body = match.group(1)
    header_end = re.search(r"\)\s*;", body)
    if not header_end:
        raise ExtractError(f"end of the port list of {name} not found")
    return body[header_end.end():]


def take_functions(body):
    functions = {}
    for match in re.finditer(r"\bfunction\b.*?\bendfunction\b", body, re.S):
        name = re.search(r"([A-Za-z_]\w*)\s*\(", match.group(0))
        if not name:
            raise ExtractError("function without a name")
        functions[name.group(1)] = match.group(0)
    return functions, re.sub(r"\bfunction\b.*?\bendfunction\b", " ", body, flags=re.S)


def skip_parentheses(text, position):
    if text[position] != "(":
        raise ExtractError(f"expected '(' at: {text[position:position + 40]!r}")
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ExtractError("unbalanced parentheses")


# Split the body into statements, each with the blocks around it
def statements(body):
    # The reset branch of each register block is dropped, so that its else
    # branch reads as the block's plain body.
    body = re.sub(r"\bif\s*\(\s*!\s*\w*reset_n\s*\)\s*begin\b.*?\bend\s+else\b", " ", body, flags=re.S)

    found = []
    frames = []
    pending = []
    position = 0
    keyword = re.compile(r"\s*(\b(?:begin|end|for|if|else|always_ff|always_comb|always_latch|always|case|casez|casex"
                         r"|generate|endgenerate)\b)?")
    while True:
        match = keyword.match(body, position)
        position = match.end()
        if position >= len(body):
            break
        word = match.group(1)
        if word == "begin":
            frames.append(pending or [("block", "")])
            pending = []
            label = re.match(r"\s*:\s*\w+", body[position:])
            if label:
                position += label.end()
        elif word == "end":
            if not frames:
                raise ExtractError("'end' without 'begin'")
            frames.pop()
            label = re.match(r"\s*:\s*\w+", body[position:])
            if label:
                position += label.end()
        elif word in ("for", "if"):
            start = body.index("(", position)
            stop = skip_parentheses(body, start)
            pending.append((word, body[start + 1:stop - 1].strip()))
            position = stop
        elif word == "else":
            pending.append(("else", ""))
        elif word and word.startswith("always"):
            event = re.match(r"\s*@\s*", body[position:])
            if event:
                position = skip_parentheses(body, position + event.end())
            pending.append(("always", word))
        elif word in ("generate", "endgenerate"):
            pass
        elif word:
            raise ExtractError(f"'{word}' blocks are not supported")
        else:
            stop = body.find(";", position)
            if stop < 0:
                raise ExtractError(f"statement without ';': {body[position:position + 40]!r}")
            context = [entry for frame in frames for entry in frame] + pending
            found.append((" ".join(body[position:stop].split()), context))
            pending = []
            position = stop + 1
    if frames:
        raise ExtractError("'begin' without 'end'")
    return found


literal = re.compile(r"\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\b\d+\b")
identifier = re.compile(r"(?<![\w$'])([A-Za-z_]\w*)")
assignment = re.compile(r"^(assign\s+)?([A-Za-z_]\w*)\s*((?:\[[^\]]*\])*)\s*(<=|=)\s*(.+)$", re.S)
declaration = re.compile(r"^((?:logic|wire|reg|bit)(?:\s+(?:signed|unsigned))?(?:\s*\[[^\]]*\])*)\s+(.+)$", re.S)


def names_in(text):
    return set(identifier.findall(literal.sub(" ", text)))


class Lane:
    def __init__(self, path):
        if not path.exists():
            raise ExtractError(f"{path} is missing")
        self.path = path
        body = module_body(strip_comments(path.read_text()), "hdm_lane")
        self.functions, body = take_functions(body)

        self.types = {}
        self.assignments = {}
        for index, (text, context) in enumerate(statements(body)):
            typed = declaration.match(text)
            if typed:
                for name in typed.group(2).split(","):
                    parts = re.match(r"\s*([A-Za-z_]\w*)\s*((?:\[[^\]]*\])*)\s*$", name)
                    if not parts:
                        raise ExtractError(f"declaration not understood: {text}")
                    self.types[parts.group(1)] = (typed.group(1), parts.group(2))
                continue
            assigned = assignment.match(text)
            if assigned:
                target = assigned.group(2)
                self.assignments.setdefault(target, []).append({
                    "target": target + assigned.group(3),
                    "expression": assigned.group(5),
                    "registered": assigned.group(4) == "<=",
                    "context": context,
                    "index": index,
                })

    # Collect the statements between the inputs and one result
    def trace(self, result, inputs):
        order = []
        used_functions = set()
        visiting = set()
        depth = {name: 0 for name in inputs}

        def visit_function(name):
            if name in used_functions:
                return
            used_functions.add(name)
            for other in names_in(self.functions[name]):
                if other in self.functions and other != name:
                    visit_function(other)

        def visit(name):
            if name in depth:
                return depth[name]
            if name in visiting:
                raise ExtractError(f"{name} depends on itself")
            if name not in self.assignments:
                raise ExtractError(f"{name} is neither a function nor an assigned signal in {self.path}")
            if name not in self.types:
                raise ExtractError(f"no declaration of {name} in {self.path}")
            if len({statement["registered"] for statement in self.assignments[name]}) > 1:
                raise ExtractError(f"{name} is assigned both in and outside a register block")
            visiting.add(name)
            stages = set()
            for statement in self.assignments[name]:
                local = set()
                for kind, header in statement["context"]:
                    if kind == "for":
                        loop = re.match(r"\s*(?:int|integer|genvar)?\s*([A-Za-z_]\w*)\s*=", header)
                        if not loop:
                            raise ExtractError(f"loop header not understood: {header}")
                        local.add(loop.group(1))
                    elif kind in ("if", "else"):
                        raise ExtractError(f"{statement['target']} is assigned under a condition")
                others = names_in(statement["target"] + " " + statement["expression"]) - local - {name}
                for other in sorted(others, key=self.position):
                    if other in self.functions:
                        visit_function(other)
                    else:
                        stages.add(visit(other))
                if name in names_in(statement["expression"]):
                    raise ExtractError(f"{name} depends on itself")
                in_register_block = ("always", "always_ff") in statement["context"]
                if statement["registered"] != in_register_block:
                    raise ExtractError(f"{statement['target']}: assignment does not match its block")
            visiting.discard(name)
            if len(stages) > 1:
                raise ExtractError(f"the operands of {name} come from different stages {sorted(stages)}")
            registers = 1 if self.assignments[name][0]["registered"] else 0
            depth[name] = (stages.pop() if stages else 0) + registers
            order.append(name)
            return depth[name]

        for name in inputs:
            if name not in self.types:
                raise ExtractError(f"no declaration of {name} in {self.path}")
        stages = visit(result)
        return order, used_functions, stages

    def position(self, name):
        if name in self.assignments:
            return self.assignments[name][0]["index"]
        return -1

    def declare(self, name):
        kind, unpacked = self.types[name]
        return f"{kind} {name}{unpacked}"

    def statement_text(self, statement):
        text = f"{statement['target']} = {statement['expression']};"
        for kind, header in reversed(statement["context"]):
            if kind == "for":
                text = f"for ({header}) begin {text} end"
        return text


# Package of one lane's traced paths, one function per result
def package(name, lane, mutate, notes):
    functions = set()
    bodies = []
    for result, inputs in paths:
        order, used, stages = lane.trace(result, inputs)
        functions |= used
        notes.append(f"{result}: {stages} register stages through {', '.join(order)}; "
                     f"functions {', '.join(sorted(used)) or 'none'}")
        kind, unpacked = lane.types[result]
        if unpacked:
            raise ExtractError(f"{result} has unpacked dimensions")
        lines = [f"    function automatic {kind} {result}_of({', '.join('input ' + lane.declare(i) for i in inputs)});"]
        for signal in order:
            if signal != result:
                lines.append(f"        {lane.declare(signal)};")
        lines.append(f"        {lane.declare(result)};")
        for signal in order:
            for statement in lane.assignments[signal]:
                lines.append(f"        {lane.statement_text(statement)}")
        lines.append(f"        return {result};")
        lines.append("    endfunction")
        bodies.append("\n".join(lines))

    texts = {function: lane.functions[function] for function in sorted(functions)}
    if mutate:
        texts = mutated(texts, lane, mutate, notes)
    parts = [f"package {name};"] + [f"    {texts[function]}" for function in sorted(texts)] + bodies + ["endpackage"]
    return "\n\n".join(parts) + "\n"


# Flip the lowest set bit of the widest hexadecimal constant on one path
def mutated(texts, lane, which, notes):
    result = {"mixer": "in_phase", "filter": "filtered"}[which]
    inputs = dict(paths)[result]
    _, used, _ = lane.trace(result, inputs)
    widest = None
    for function in sorted(used):
        for match in re.finditer(r"(\d+)'(s?)h([0-9a-fA-F_]+)", texts[function]):
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), 16)
            if value and (widest is None or width > widest[1]):
                widest = (function, width, match)
    if widest is None:
        raise ExtractError(f"no hexadecimal constant to change on the {which} path")
    function, width, match = widest
    value = int(match.group(3).replace("_", ""), 16)
    changed = value & (value - 1)
    replacement = f"{width}'{match.group(2)}h{changed:0{len(match.group(3).replace('_', ''))}x}"
    text = texts[function]
    texts[function] = text[:match.start()] + replacement + text[match.end():]
    notes.append(f"mutation: {match.group(0)} in {function} changed to {replacement}")
    return texts


# Run one share of the samples and follow its progress
class Share(threading.Thread):
    def __init__(self, index, command, log_path):
        super().__init__(daemon=True)
        self.index = index
        self.log_path = log_path
        self.counts = (0, 0, 0, 0, 0)
        self.final = None
        self.mismatches = []
        self.process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    def run(self):
        with open(self.log_path, "w") as log:
            for line in self.process.stdout:
                log.write(line)
                figures = re.match(r"(progress|done) samples (\d+) mixer (\d+) (\d+) filter (\d+) (\d+)", line)
                if figures:
                    counts = tuple(int(value) for value in figures.groups()[1:])
                    if figures.group(1) == "done":
                        self.final = counts
                    else:
                        self.counts = counts
                elif line.startswith("mismatch"):
                    self.mismatches.append(line.rstrip())
        self.process.wait()


def main():
    parser = argparse.ArgumentParser(description="Compare the grade's mixer and filter products with release 1.1's "
                                                 "for every pair of operands")
    parser.add_argument("--release", type=Path, default=root / "build/eco/src/rtl/hdm_lane.sv",
                        help="release 1.1's lane (default: build/eco/src/rtl/hdm_lane.sv)")
    parser.add_argument("--grade", type=Path, default=root / "grade/rtl/hdm_lane.sv",
                        help="the grade's lane (default: grade/rtl/hdm_lane.sv)")
    parser.add_argument("--out", type=Path, default=root / "build/own/grade/lane_products")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5), help="processes at a time, 1 to 4")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the build and the run each")
    parser.add_argument("--mutate", nargs="?", const="mixer", choices=["mixer", "filter"],
                        help="change one constant of the grade's copy on that path, which must then fail")
    arguments = parser.parse_args()

    def fail(reason):
        print(f"lane products: {reason}")
        print("lane products: FAIL")
        sys.exit(1)

    out = arguments.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    verilator = shutil.which("verilator")
    if not verilator:
        fail("verilator is not on PATH")
    if not harness.exists():
        fail(f"{harness} is missing")

    # Extract both lanes
    packages = []
    for name, path, mutate in (("release_lane", arguments.release, None),
                               ("grade_lane", arguments.grade, arguments.mutate)):
        notes = []
        try:
            packages.append(package(name, Lane(path), mutate, notes))
        except ExtractError as error:
            fail(f"{name}: {error}")
        print(f"lane products: {name} from {path}")
        for note in notes:
            print(f"lane products: {name}: {note}")
    generated = out / "lane_packages.sv"
    generated.write_text("// Lane paths taken from the RTL\n\n" + "\n".join(packages))

    # Build
    command = [verilator, "--binary", "-O3", "-CFLAGS", "-O2", "--build-jobs", str(arguments.threads), "--top-module", "lane_products",
               "-Mdir", str(out / "obj"), "-o", "lane_products", str(generated), str(harness)]
    print(f"lane products: {' '.join(command)}")
    start = time.time()
    try:
        with open(out / "build.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the build took more than {arguments.timeout:.0f} s")
    print(f"lane products: build exit {status} after {time.time() - start:.0f} s, log {out / 'build.log'}")
    binary = out / "obj/lane_products"
    if status != 0 or not binary.exists():
        for line in (out / "build.log").read_text().splitlines():
            if "%Error" in line or "error:" in line:
                print(f"lane products: {line}")
        fail("the harness did not build")

    # Run the sample range in equal shares
    count = samples // arguments.threads
    shares = []
    start = time.time()
    for index in range(arguments.threads):
        first = index * count
        size = samples - first if index == arguments.threads - 1 else count
        share_command = [str(binary), f"+first_sample={first}", f"+sample_count={size}"]
        shares.append(Share(index, share_command, out / f"share_{index}.log"))
        print(f"lane products: share {index}: samples {first} to {first + size - 1}")
    for share in shares:
        share.start()

    last_report = start
    timed_out = False
    while any(share.is_alive() for share in shares):
        time.sleep(0.5)
        now = time.time()
        if now - start > arguments.timeout:
            timed_out = True
            for share in shares:
                if share.process.poll() is None:
                    share.process.kill()
            break
        if now - last_report >= report_every:
            last_report = now
            done = sum(share.counts[0] for share in shares)
            mixer_mismatches = sum(share.counts[2] for share in shares)
            filter_mismatches = sum(share.counts[4] for share in shares)
            print(f"lane products: {100 * done / samples:.0f}% of samples after {now - start:.0f} s, "
                  f"mismatches mixer {mixer_mismatches} filter {filter_mismatches}")
    for share in shares:
        share.join(timeout=10)
    elapsed = time.time() - start

    # Verdict
    problems = []
    if timed_out:
        problems.append(f"the run took more than {arguments.timeout:.0f} s")
    totals = [0, 0, 0, 0, 0]
    for share in shares:
        status = share.process.returncode
        if status != 0:
            problems.append(f"share {share.index} ended with exit {status}, log {share.log_path}")
        if share.final is None:
            problems.append(f"share {share.index} did not reach its end, log {share.log_path}")
        else:
            totals = [total + value for total, value in zip(totals, share.final)]
        for line in share.mismatches:
            print(f"lane products: share {share.index}: {line}")
    _, mixer_pairs, mixer_mismatches, filter_pairs, filter_mismatches = totals
    print(f"lane products: mixer: {mixer_pairs} results compared (in_phase and quadrature), "
          f"{mixer_mismatches} mismatches")
    print(f"lane products: filter: {filter_pairs} results compared, {filter_mismatches} mismatches")
    print(f"lane products: run of {arguments.threads} shares took {elapsed:.0f} s")
    if not problems and mixer_pairs != expected_mixer:
        problems.append(f"{mixer_pairs} mixer results compared where {expected_mixer} were due")
    if not problems and filter_pairs != expected_filter:
        problems.append(f"{filter_pairs} filter results compared where {expected_filter} were due")
    if mixer_mismatches or filter_mismatches:
        problems.append(f"{mixer_mismatches + filter_mismatches} results differ")
    for problem in problems:
        print(f"lane products: {problem}")
    if problems:
        print("lane products: FAIL")
        sys.exit(1)
    print("lane products: PASS")


if __name__ == "__main__":
    main()
