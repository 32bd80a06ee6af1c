#!/usr/bin/env python3
"""Damage release 1.6's inputs to the checks of CI and see each check fail.

Each case writes a damaged copy of one input into the output folder, runs
the check on it, and requires the check to fail with the message of the
damage, not with another fault:

* floorplan check on copies of the placed DEF with an SRAM moved to a third
  column, a collar register moved out of its fence, a spare cell moved out
  of its cluster, a spare cell no longer fixed and a signal pin moved, after
  a run on the undamaged DEF that must pass;
* equivalence of the placed netlist to a copy of the RTL with one line of
  a collar changed (its BIST write data's odd and even bits swapped);
* the placement stage with a constraint that matches nothing.

The commands of the layout tool and of the equivalence script come from the
environment (LAYOUT and EQUIVALENCE), as make gives them, with the settings
of release 1.6 in MEMTEST_DIR and FLOW_SETTINGS, which the placement case
sets to its own folder and settings. Exit status 0 means
that every case failed as it should.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def run(command, log, env=None):
    """Run a shell command, keep its output in log and return its status."""
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                env=env)
    with open(log) as source:
        return result.returncode, source.read()


def component_pattern(name):
    """Pattern of one COMPONENTS entry by its unescaped instance name."""
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    return re.compile(r"^(\s*- " + escaped + r" \S+ .*?\+ )(PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                      re.MULTILINE)


def move_component(text, name, dx, dy):
    """Move one placed instance by dx, dy database units."""
    pattern = component_pattern(name)
    match = pattern.search(text)
    if not match:
        raise RuntimeError(f"no placed component {name}")
    x, y = int(match.group(3)), int(match.group(4))
    new = f"{match.group(1)}{match.group(2)} ( {x + dx} {y + dy} )"
    return text[:match.start()] + new + text[match.end():]


def unfix_component(text, name):
    """Mark one fixed instance as placed only."""
    pattern = component_pattern(name)
    match = pattern.search(text)
    if not match or match.group(2) != "FIXED":
        raise RuntimeError(f"no fixed component {name}")
    new = f"{match.group(1)}PLACED ( {match.group(3)} {match.group(4)} )"
    return text[:match.start()] + new + text[match.end():]


def move_pin(text, name, dy):
    """Move one signal pin of the PINS section by dy database units."""
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.MULTILINE | re.DOTALL)
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)",
                         re.MULTILINE)
    match = pattern.search(text, section.start(), section.end()) if section else None
    if not match:
        raise RuntimeError(f"no placed pin {name}")
    x, y = int(match.group(2)), int(match.group(3))
    return text[:match.start()] + f"{match.group(1)}( {x} {y + dy} )" + text[match.end():]


def first_name(text, pattern):
    """Unescaped name of the first component whose name matches pattern."""
    for match in re.finditer(r"^\s*- (\S+) \S+ \+ ", text, re.MULTILINE):
        name = match.group(1).replace("\\", "")
        if re.search(pattern, name):
            return name
    raise RuntimeError(f"no component matches {pattern}")


def floorplan_cases(args, failures):
    """Floorplan check on the placed DEF and its damaged copies."""
    place_def = os.path.join(args.memtest_dir, "flow", "place.def")
    with open(place_def) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))

    sram = first_name(text, r"^trace_store\.lane_column\[0\]\.bank_row\[0\]\.sram\.memory$")
    collar = first_name(text, r"^trace_store\.lane_column\[1\]\.bank_row\[1\]\.collar\.bist_address\[3\]")
    spare = first_name(text, r"^spare_clusters\[20\]\.cluster_cells\.")
    spare_fixed = first_name(text, r"^spare_clusters\[5\]\.cluster_cells\.")
    cases = [
        ("undamaged", None, text),
        ("sram", "rows, columns and orientation of 8 SRAMs",
         move_component(text, sram, 100 * units, 0)),
        ("collar", "self-test collars in front of their SRAMs' control pins",
         move_component(text, collar, -80 * units, 0)),
        ("spare", "spare clusters fixed in their places",
         move_component(text, spare, 150 * units, 0)),
        ("unfixed", "spare clusters fixed in their places", unfix_component(text, spare_fixed)),
        ("pin", "signal pins as in", move_pin(text, "in_tdata[0]", 3 * units)),
    ]
    for name, section, damaged in cases:
        folder = os.path.join(args.out, "floorplan")
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, f"{name}.def")
        with open(copy, "w") as out:
            out.write(damaged)
        env = dict(os.environ, FLOORPLAN_DEF=copy)
        status, log = run(f"{args.layout} scripts/check_floorplan.tcl", os.path.join(folder, f"{name}.log"), env)
        fails = re.findall(r"^floorplan check: (.*): FAIL", log, re.MULTILINE)
        if section is None:
            if status == 0 and "floorplan check: all passed" in log and not fails:
                print(f"memtest damage: floorplan check passes on the undamaged DEF")
            else:
                failures.append(f"floorplan check does not pass on the undamaged DEF (exit {status})")
            continue
        if status != 0 and any(section in fail for fail in fails):
            print(f"memtest damage: floorplan check fails on the {name} damage: {'; '.join(fails)}")
        else:
            failures.append(f"floorplan check on the {name} damage: exit {status}, failed sections {fails}")


def equivalence_case(args, failures):
    """Equivalence of the placed netlist to a changed copy of the RTL."""
    folder = os.path.join(args.out, "equivalence")
    rtl_folder = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(rtl_folder)
    files = []
    changed = False
    for path in args.rtl:
        copy = os.path.join(rtl_folder, os.path.basename(path))
        with open(path) as source:
            text = source.read()
        if os.path.basename(path) == "hdm_memtest_collar.sv":
            # The collar's write data to the BIST port takes its odd and even
            # background bits in swapped places
            new = text.replace("assign bist_write_data = {32{bit_odd, bit_even}};",
                               "assign bist_write_data = {32{bit_even, bit_odd}};")
            if new == text:
                raise RuntimeError("no write data line in hdm_memtest_collar.sv")
            text = new
            changed = True
        with open(copy, "w") as out:
            out.write(text)
        files.append(copy)
    if not changed:
        raise RuntimeError("hdm_memtest_collar.sv is not among the RTL files")
    netlist = os.path.join(args.memtest_dir, "synth", "hdm.v")
    placed = os.path.join(args.memtest_dir, "flow", "place.v")
    command = f"{args.equivalence} {netlist} {placed} {os.path.join(folder, 'work')} {' '.join(files)}"
    status, log = run(command, os.path.join(folder, "equivalence.log"))
    if status != 0 and "differs from the RTL" in log:
        print("memtest damage: equivalence fails on the RTL with a collar's write data bits swapped")
    else:
        failures.append(f"equivalence on the changed RTL: exit {status}, no difference reported")


def placement_case(args, failures):
    """Placement stage with a constraint that matches nothing."""
    folder = os.path.abspath(os.path.join(args.out, "place"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "flow"))
    shutil.copy(os.path.join(args.memtest_dir, "flow", "floorplan.def"), os.path.join(folder, "flow"))
    sdc = os.path.join(folder, "hdm_func.sdc")
    with open(args.sdc) as source, open(sdc, "w") as out:
        out.write(source.read())
        out.write("\n# Damage: a constraint whose object query finds nothing\n")
        out.write("set_false_path -to [get_pins no_such_register/D]\n")
    settings = os.path.join(folder, "settings.tcl")
    with open(settings, "w") as out:
        out.write(f"source {args.settings}\nset sdc {sdc}\n")
    env = dict(os.environ, MEMTEST_DIR=folder, FLOW_SETTINGS=settings)
    status, log = run(f"{args.layout} flow/place.tcl", os.path.join(folder, "place.log"), env)
    fails = re.findall(r"^checks: (.*): FAIL", log, re.MULTILINE)
    if status != 0 and fails == ["constraints read without warnings"]:
        print("memtest damage: placement fails on a constraint that matches nothing")
    else:
        failures.append(f"placement with a constraint that matches nothing: exit {status}, failed checks {fails}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--memtest-dir", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--only", choices=["floorplan", "equivalence", "place"], action="append")
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()
    args.layout = os.environ.get("LAYOUT", "")
    args.equivalence = os.environ.get("EQUIVALENCE", "")
    if not args.layout or not args.equivalence:
        print("memtest damage: FAIL, LAYOUT and EQUIVALENCE must name the commands")
        return 1
    os.makedirs(args.out, exist_ok=True)
    failures = []
    cases = args.only or ["floorplan", "equivalence", "place"]
    if "floorplan" in cases:
        floorplan_cases(args, failures)
    if "equivalence" in cases:
        equivalence_case(args, failures)
    if "place" in cases:
        placement_case(args, failures)
    for failure in failures:
        print(f"memtest damage: FAIL, {failure}")
    if failures:
        return 1
    print("memtest damage: PASS, every damaged input failed its check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
