#!/usr/bin/env python3
# Damaged copies of the timing views

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

NAMES = ["hdm_slow", "hdm_fast", "hdm_shift_slow", "hdm_shift_fast"]
KINDS = [".lib", ".latency", ".ports"]


def timing_groups(text, pin):
    """Spans of the pin's group and of each of its timing groups."""
    start = re.search(rf'\n\s*pin\s*\(\s*"{re.escape(pin)}"\s*\)\s*\{{', text)
    if not start:
        raise ValueError(f"no pin {pin}")
    depth, at = 0, start.end() - 1
    groups = []
    while True:
        if text[at] == "{":
            depth += 1
            if depth == 2:
                opened = text.rfind("\n", 0, at)
        elif text[at] == "}":
            depth -= 1
            if depth == 1:
                groups.append((opened, at + 1))
            if depth == 0:
                return (start.start(), at + 1), groups
        at += 1


def drop_group(text, pin, kind):
    """Remove the pin's timing group of the given type."""
    _, groups = timing_groups(text, pin)
    for begin, end in groups:
        if re.search(rf"timing_type\s*:\s*{kind}\s*;", text[begin:end]):
            return text[:begin] + text[end:]
    raise ValueError(f"pin {pin} has no {kind} group")


def scale_group(text, pin, kind, factor):
    """Scale every table value of the pin's timing groups of the given type."""
    _, groups = timing_groups(text, pin)
    found = 0
    for begin, end in reversed(groups):
        group = text[begin:end]
        if not re.search(rf"timing_type\s*:\s*{kind}\s*;", group):
            continue
        found += 1
        group = re.sub(r'values\s*\(([^)]*)\)', lambda match: "values(" + re.sub(
            r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) * factor:.5g}", match.group(1)) + ")", group)
        text = text[:begin] + group + text[end:]
    if not found:
        raise ValueError(f"pin {pin} has no {kind} group")
    return text


def unfold_outputs(text, early, late):
    """Divide every clock-to-output table by its derate."""
    lines = text.split("\n")
    side, scale = late, None
    for index, line in enumerate(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            side = late
        elif re.match(r"\s*sdf_cond\s*:", line):
            side = early
        elif re.match(r"\s*timing_type\s*:\s*(min|max)_clock_tree_path", line):
            side = None
        elif re.match(r"\s*cell_(rise|fall)\s*\(", line) and side:
            scale = 1 / side
        elif scale and re.match(r"\s*\}", line):
            scale = None
        elif scale:
            lines[index] = re.sub(r"-?\d+\.\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) * scale:.6g}", line)
    return "\n".join(lines)


def drop_pin(text, pin):
    """Remove a pin's whole group."""
    (begin, end), _ = timing_groups(text, pin)
    return text[:text.rfind("\n", 0, begin + 1)] + text[end:]


def bare_pin(text, pin):
    """Remove every timing group of a pin."""
    _, groups = timing_groups(text, pin)
    for begin, end in reversed(groups):
        if "timing" in text[begin:text.find("{", begin)]:
            text = text[:begin] + text[end:]
    return text


def add_pin(text, pin, name):
    """Copy a pin's group under a new name."""
    (begin, end), _ = timing_groups(text, pin)
    copy = text[begin:end].replace(f'pin("{pin}")', f'pin("{name}")', 1)
    return text[:end] + copy + text[end:]


# Each damage: folder name, file, change, and words that the check's fault must hold
DAMAGES = [
    ("arc_removed", "hdm_fast.lib", lambda text: drop_group(text, "scan_in[7]", "hold_rising"),
     "have no arc at the top"),
    ("fast_is_slow", "hdm_fast.lib", None, "not the fast corner"),
    ("fast_copied", "hdm_fast.lib", None, "not at the fast corner"),
    ("setup_scaled", "hdm_slow.lib", lambda text: scale_group(text, "in_tvalid", "setup_rising", 0.8),
     "input setup paths over sign-off's slack"),
    ("latency_removed", "hdm_shift_slow.lib", lambda text: drop_group(text, "core_clk", "max_clock_tree_path"),
     "lacks its latency"),
    ("reference_removed", "hdm_slow.latency",
     lambda text: "\n".join(line for line in text.split("\n") if not line.startswith("reference fabric_clk")),
     "does not count from the mean arrival"),
    ("derates_unfolded", "hdm_slow.lib", lambda text: unfold_outputs(text, 0.95, 1.05),
     "output setup paths over sign-off's slack"),
    ("derates_doubled", "hdm_fast.lib", lambda text: unfold_outputs(text, 1 / 0.95, 1 / 1.05),
     "output setup paths under sign-off's slack"),
    ("pin_removed", "hdm_shift_fast.lib", lambda text: drop_pin(text, "out_tvalid"), "pins missing"),
    ("pin_bare", "hdm_shift_fast.lib", lambda text: bare_pin(text, "in_tlast"), "pins have no arc"),
    ("pin_added", "hdm_fast.lib", lambda text: add_pin(text, "in_tlast", "in_tspare"), "pins not in the top"),
    ("direction_flipped", "hdm_slow.lib",
     lambda text: re.sub(r'(pin\("in_tready"\) \{\s*direction : )output', r"\1input", text, count=1),
     "pins with the wrong direction"),
    ("clock_unmarked", "hdm_fast.lib", lambda text: re.sub(r'(pin\("fabric_clk"\) \{[^}]*?)\n\s*clock : true;', r"\1", text, count=1),
     "clock pins"),
    ("ports_garbled", "hdm_shift_slow.ports", lambda text: text.replace(" input max ", " input late ", 1), "cannot read"),
    ("signoff_stale", "report.json", None, "was run on another"),
]


def fast_from_slow(folder):
    """Replace the fast view by the slow one under the fast view's names."""
    text = (folder / "hdm_slow.lib").read_text()
    text = re.sub(r"library\s*\(\s*hdm_slow\s*\)", "library (hdm_fast)", text, count=1)
    text = re.sub(r"nom_temperature\s*:\s*[-\d.]+", "nom_temperature : -40.0", text, count=1)
    text = re.sub(r"nom_voltage\s*:\s*[-\d.]+", "nom_voltage : 1.32", text, count=1)
    text = re.sub(r'voltage_map\("VDD",\s*[\d.]+\)', 'voltage_map("VDD", 1.32)', text, count=1)
    (folder / "hdm_fast.lib").write_text(text)


def stale_signoff(folder, options):
    """A sign-off folder whose record names another layout, with the real reports."""
    at = options.index("--signoff") if "--signoff" in options else None
    signoff = Path(options[at + 1] if at is not None else "build/signoff/hdm").resolve()
    copy = folder / "signoff"
    copy.mkdir()
    (copy / "timing").symlink_to(signoff / "timing")
    layout = options[options.index("--def") + 1] if "--def" in options else "build/flow/route.def"
    report = json.loads((signoff / "report.json").read_text())
    report["inputs"][layout] = "0" * 64
    (copy / "report.json").write_text(json.dumps(report))
    kept = options[:at] + options[at + 2:] if at is not None else list(options)
    return kept + ["--signoff", str(copy)]


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of the timing views and see the check fail on each.")
    parser.add_argument("--views", type=Path, default=Path("build/handoff_lib"), help="folder of the views")
    parser.add_argument("--out", type=Path, help="folder of the damaged copies; default VIEWS/damaged")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- then further options of check_liberty.py")
    arguments = parser.parse_args()
    out = arguments.out or arguments.views / "damaged"
    options = [word for word in arguments.check if word != "--"]
    failures = 0

    runs = [("intact", None, None, None)] + DAMAGES
    for name, target, change, expected in runs:
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for view in NAMES:
            for kind in KINDS:
                shutil.copy(arguments.views / f"{view}{kind}", folder / f"{view}{kind}")
        check = list(options)
        if name == "fast_is_slow":
            fast_from_slow(folder)
        elif name == "fast_copied":
            shutil.copy(folder / "hdm_slow.lib", folder / "hdm_fast.lib")
        elif name == "signoff_stale":
            check = stale_signoff(folder, options)
        elif change:
            path = folder / target
            before = path.read_text()
            after = change(before)
            if after == before:
                print(f"damage liberty: {name} left {target} unchanged")
                failures += 1
                continue
            path.write_text(after)
        print(f"damage liberty: {name}: {target or 'no file'} changed, checking", flush=True)
        result = subprocess.run([sys.executable, "scripts/check_liberty.py", "--views", str(folder), *check],
                                capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        faults = [line for line in result.stdout.splitlines() if "FAULT" in line]
        if name == "intact":
            if result.returncode != 0:
                print(f"damage liberty: the intact copy fails the check, see {folder / 'check.log'}")
                failures += 1
            else:
                print("damage liberty: intact copy passes")
            continue
        if result.returncode == 0:
            print(f"damage liberty: {name} PASSED the check")
            failures += 1
        elif not any(expected in line for line in faults):
            print(f"damage liberty: {name} failed, but without '{expected}': see {folder / 'check.log'}")
            failures += 1
        else:
            print(f"damage liberty: {name} fails as it should ({len(faults)} faults)")
            for line in faults:
                print(f"damage liberty:     {line.split('FAULT ', 1)[1]}")

    print(f"damage liberty: {len(DAMAGES)} damages, {failures} not caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
