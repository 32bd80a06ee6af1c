#!/usr/bin/env python3
# Damaged copies of the abstract and pin order

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

DAMAGES = []


def damage(*checks, compared=False):
    """Register a damage and the checks of check_lef.py that must fail on it.

    A damage without checks must pass every check. A compared damage runs only
    where the views are compared with another release's.
    """
    def register(function):
        DAMAGES.append((function.__name__, function, checks, compared))
        return function
    return register


class Views:
    def __init__(self, lef, order):
        self.lef = lef
        self.order = order

    # Find a pin block by direction and layer
    def pin(self, direction="INPUT", layer=None, skip=0):
        blocks = re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", self.lef, re.M | re.S)
        found = [block for block in blocks
                 if f"DIRECTION {direction} ;" in block.group(2) and "USE SIGNAL ;" in block.group(2)
                 and (layer is None or f"LAYER {layer} ;\n        RECT" in block.group(2))]
        if len(found) <= skip:
            raise SystemExit(f"damage views: no {direction} pin on {layer} to damage")
        return found[skip]

    def pin_named(self, name):
        block = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", self.lef, re.M | re.S)
        if not block:
            raise SystemExit(f"damage views: no pin {name} to damage")
        return block

    def replace_in_pin(self, block, old, new):
        text = block.group(0)
        if old not in text:
            raise SystemExit(f"damage views: '{old}' not in pin {block.group(1)}")
        self.lef = self.lef[:block.start()] + text.replace(old, new, 1) + self.lef[block.end():]

    def replace(self, pattern, new, text="lef"):
        source = getattr(self, text)
        changed, count = re.subn(pattern, new, source, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"damage views: pattern {pattern} not found in the {text}")
        setattr(self, text, changed)


def shift_rect(line, dx, dy):
    x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
    return f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"


# Damages of the abstract
@damage("signal pins", "pin order")
def pin_moved(views):
    block = views.pin("INPUT", "Metal3")
    rect = re.search(r"RECT\s+[^;]*;", block.group(0)).group(0)
    views.replace_in_pin(block, rect, shift_rect(rect, 0, 0.84))
    return f"moved {block.group(1)} 0.84 um along its edge"


@damage("signal pins", "pin order")
def pin_layer_changed(views):
    block = views.pin("OUTPUT", "Metal3")
    views.replace_in_pin(block, "      LAYER Metal3 ;\n        RECT", "      LAYER Metal5 ;\n        RECT")
    return f"put {block.group(1)} on Metal5"


@damage("signal pins", "antenna figures")
def direction_flipped(views):
    block = views.pin("INPUT")
    views.replace_in_pin(block, "DIRECTION INPUT ;", "DIRECTION OUTPUT ;")
    return f"made input {block.group(1)} an output"


@damage("signal pins", "pin order")
def pin_removed(views):
    block = views.pin("OUTPUT", skip=3)
    views.lef = views.lef[:block.start()] + views.lef[block.end():]
    return f"removed pin {block.group(1)}"


@damage("antenna figures")
def gate_area_removed(views):
    block = views.pin("INPUT", skip=5)
    line = re.search(r"    ANTENNAGATEAREA [^\n]*\n", block.group(0)).group(0)
    views.replace_in_pin(block, line, "")
    return f"removed the gate area of {block.group(1)}"


@damage("antenna figures")
def diffusion_area_removed(views):
    block = views.pin("OUTPUT", skip=7)
    line = re.search(r"    ANTENNADIFFAREA [^\n]*\n", block.group(0)).group(0)
    views.replace_in_pin(block, line, "")
    return f"removed the diffusion area of {block.group(1)}"


@damage("antenna figures")
def gate_area_zero(views):
    block = views.pin("INPUT", skip=9)
    line = re.search(r"    ANTENNAGATEAREA [^\n]*\n", block.group(0)).group(0)
    views.replace_in_pin(block, line, re.sub(r"AREA \S+", "AREA 0.000000", line))
    return f"set the gate area of {block.group(1)} to zero"


@damage("obstructions")
def obstruction_layer_removed(views):
    views.replace(r"^    LAYER Metal2 ;\n     RECT [^\n]*\n(?=    LAYER|  END)", "")
    return "removed the Metal2 obstruction"


@damage("obstructions")
def obstruction_shrunk(views):
    found = re.search(r"^(    LAYER Metal4 ;\n     )(RECT [^\n]*)$", views.lef, re.M)
    if not found:
        raise SystemExit("damage views: no Metal4 obstruction")
    x0, y0, x1, y1 = (float(value) for value in found.group(2).split()[1:5])
    views.lef = (views.lef[:found.start(2)] + f"RECT  {x0:g} {y0:g} {x1:g} {y1 - 20:g} ;"
                 + views.lef[found.end(2):])
    return "cut 20 um off the top of the Metal4 obstruction"


@damage("outline")
def outline_changed(views):
    views.replace(r"^  SIZE (\S+) BY (\S+) ;$", lambda found: f"  SIZE {float(found.group(1)) + 0.48:g} BY {found.group(2)} ;")
    return "widened SIZE by 0.48 um"


@damage("outline")
def origin_added(views):
    views.replace(r"^  CLASS BLOCK ;$", "  CLASS BLOCK ;\n  ORIGIN 0.48 0 ;")
    return "added ORIGIN 0.48 0"


@damage("supply pins")
def supply_strap_removed(views):
    views.replace(r"^(  PIN VSS\n(?:.*\n)*?      LAYER TopMetal1 ;\n)        RECT [^\n]*\n", r"\1")
    return "removed the first VSS strap"


@damage("read")
def unknown_line(views):
    block = views.pin("INPUT", skip=2)
    views.replace_in_pin(block, "    USE SIGNAL ;\n", "    USE SIGNAL ;\n    MUSTJOIN core_clk ;\n")
    return f"added a MUSTJOIN line to {block.group(1)}"


# Damages against another release
# A pin moved along its edge, in the abstract and in the pin order alike,
# passes the pin order check and must fail the comparison.
def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


@damage("signal pins", "same abstract", "same pin order", compared=True)
def pin_moved_tracks(views):
    # Metal3 tracks run 0.42 um apart along the west and east edges
    shift = 3 * 0.42
    rows = [line.split() for line in order_lines(views)]
    for edge, _, position, layer, name in rows:
        if edge not in ("west", "east") or layer != "Metal3":
            continue
        moved = float(position) + shift
        if all(abs(float(other[2]) - moved) >= 0.84 for other in rows if other[0] == edge and other[4] != name):
            break
    else:
        raise SystemExit("damage views: no Metal3 pin with room to move")
    block = views.pin_named(name)
    text = block.group(0)
    for rect in re.findall(r"RECT\s+[^;]*;", text):
        x0, y0, x1, y1 = (float(value) for value in rect.split()[1:5])
        text = text.replace(rect, f"RECT  {um(x0)} {um(y0 + shift)} {um(x1)} {um(y1 + shift)} ;", 1)
    views.lef = views.lef[:block.start()] + text + views.lef[block.end():]

    # Write the edge again in order, as the pin order script does
    side = sorted((float(row[2]) + (shift if row[4] == name else 0), row[4], row[3])
                  for row in rows if row[0] == edge)
    lines = [f"{edge:<6} {order:>5}  {position:>10.3f}  {layer:<9} {pin}"
             for order, (position, pin, layer) in enumerate(side, 1)]
    old = [line for line in order_lines(views) if line.startswith(edge + " ")]
    views.order = views.order.replace("\n".join(old) + "\n", "\n".join(lines) + "\n")
    return f"moved {name} {shift:.2f} um along the {edge} edge, three Metal3 tracks"


@damage(compared=True)
def antenna_changed(views):
    block = views.pin("INPUT", skip=11)
    line = re.search(r"    ANTENNAGATEAREA [^\n]*\n", block.group(0)).group(0)
    value = float(line.split()[1])
    views.replace_in_pin(block, line, line.replace(line.split()[1], f"{value * 1.5:.6f}", 1))
    return f"raised the gate area of {block.group(1)} from {value:g} to {value * 1.5:g} um2"


# Damages of the pin order
def order_lines(views):
    return [line for line in views.order.splitlines() if re.match(r"(west|north|east|south) ", line)]


@damage("pin order")
def order_lines_swapped(views):
    first, second = order_lines(views)[10:12]
    views.order = views.order.replace(first + "\n", "\0").replace(second + "\n", first + "\n").replace("\0", second + "\n")
    return f"swapped the lines of {first.split()[-1]} and {second.split()[-1]}"


@damage("pin order")
def order_position_moved(views):
    line = order_lines(views)[20]
    words = line.split()
    moved = line.replace(f" {words[2]} ", f" {float(words[2]) + 0.01:.3f} ", 1)
    views.order = views.order.replace(line + "\n", moved + "\n")
    return f"moved {words[-1]} 0.01 um in the pin order"


@damage("pin order")
def order_edge_changed(views):
    line = next(line for line in order_lines(views) if line.startswith("north"))
    views.order = views.order.replace(line + "\n", line.replace("north", "south", 1) + "\n")
    return f"put {line.split()[-1]} on the south edge in the pin order"


@damage("pin order")
def order_line_removed(views):
    line = order_lines(views)[-1]
    views.order = views.order.replace(line + "\n", "")
    return f"left {line.split()[-1]} out of the pin order"


def run_check(arguments, folder):
    command = [sys.executable, str(arguments.checker), "--lef", str(folder / "hdm.lef"),
               "--pin-order", str(folder / "hdm_pin_order.txt"), "--def", str(arguments.def_file)]
    if arguments.same_as:
        command += ["--same-as", str(arguments.same_as), "--same-order-as", str(arguments.same_order_as)]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "check.log").write_text(result.stdout + result.stderr)
    failed = sorted(set(re.findall(r"^check_lef: ([a-z ]+): FAIL", result.stdout, re.M)))
    return result.returncode, failed, result.stdout.rstrip().splitlines()[-1:] or [""]


def comparison(folder):
    found = re.search(r"^check_lef: same abstract: \w+ \((.*)\)$", (folder / "check.log").read_text(), re.M)
    return found.group(1) if found else "no comparison line"


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of the abstract and pin order and check each")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--lef", type=Path, default=Path("build/handoff/hdm.lef"))
    parser.add_argument("--pin-order", type=Path, default=Path("build/handoff/hdm_pin_order.txt"))
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/flow/route.def"))
    parser.add_argument("--same-as", type=Path, help="abstract of another release to compare with")
    parser.add_argument("--same-order-as", type=Path, help="pin order of another release to compare with")
    parser.add_argument("--checker", type=Path, default=Path(__file__).with_name("check_lef.py"))
    parser.add_argument("--only", nargs="*", help="names of the damages to run")
    arguments = parser.parse_args()
    if bool(arguments.same_as) != bool(arguments.same_order_as):
        parser.error("--same-as and --same-order-as go together")

    lef = arguments.lef.read_text()
    order = arguments.pin_order.read_text()
    faults = 0

    # Check the undamaged copies first, since a damage proves nothing if they fail
    started = time.monotonic()
    intact = arguments.folder / "intact"
    intact.mkdir(parents=True, exist_ok=True)
    (intact / "hdm.lef").write_text(lef)
    (intact / "hdm_pin_order.txt").write_text(order)
    code, failed, last = run_check(arguments, intact)
    print(f"damage views: intact copies: exit {code}, {last[0]} ({time.monotonic() - started:.1f} s)", flush=True)
    if arguments.same_as:
        print(f"damage views:     {comparison(intact)}")
    if code != 0:
        print(f"damage views: the undamaged views fail ({', '.join(failed)}), see {intact / 'check.log'}")
        sys.exit(1)

    # Damage one thing in each copy and expect its checks to fail
    skipped = [name for name, _, _, compared in DAMAGES if compared and not arguments.same_as]
    if skipped:
        print(f"damage views: {', '.join(skipped)} not run, since they need --same-as and --same-order-as")
    for name, function, expected, compared in DAMAGES:
        if (arguments.only and name not in arguments.only) or name in skipped:
            continue
        started = time.monotonic()
        views = Views(lef, order)
        what = function(views)
        folder = arguments.folder / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "hdm.lef").write_text(views.lef)
        (folder / "hdm_pin_order.txt").write_text(views.order)
        code, failed, _ = run_check(arguments, folder)
        missed = [check for check in expected if check not in failed]
        if not expected:
            verdict = "passes" if code == 0 and not failed else "NOT PASSED"
        else:
            verdict = "caught" if code == 1 and not missed else "NOT CAUGHT"
        if verdict not in ("caught", "passes"):
            faults += 1
        print(f"damage views: {name}: {what}; exit {code}, failing: {', '.join(failed) or 'none'}; "
              f"{verdict} ({time.monotonic() - started:.1f} s)", flush=True)
        if missed:
            print(f"damage views:     expected to fail: {', '.join(missed)}")
        if compared:
            print(f"damage views:     {comparison(folder)}")

    if faults:
        print(f"damage views: FAIL, {faults} damaged copies not caught or not passed")
        sys.exit(1)
    passed = ", the antenna change passed" if arguments.same_as else ""
    print(f"damage views: PASS, every damaged copy caught{passed}")


if __name__ == "__main__":
    main()
