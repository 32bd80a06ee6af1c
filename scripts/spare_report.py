#!/usr/bin/env python3
# Spare cell report of a layout

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
CELL_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = KIT / "sg13g2_sram/lef"

GATE = "sg13g2_slgcp_1"
TIE = "sg13g2_tielo"
CLUSTER_PREFIX = "spare_clusters[{}].cluster_cells."
CLUSTER_NAME = re.compile(r"spare_clusters\[(\d+)\]\.cluster_cells\.(.+)")
TIE_NAME = re.compile(r"input_tie\[(\d+)\]")
STALL_GATE = "spare_region[{}].stall_gate.gate"
STALL_COPY = re.compile(r"spare_stall\[(\d+)\]")
CORE_SYNC = "core_reset_sync."
FABRIC_SYNC = "fabric_reset_sync."

ENABLE_REGISTER = "group_gate.enable_register"
GROUP_GATE = "group_gate.gate.gate"
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
SCAN_TWIN = re.compile(r"sg13g2_(df\w+)")

# Cells a trace passes through
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)")
INVERTING = re.compile(r"sg13g2_inv")
TRACE_LIMIT = 400

COLUMNS = ("cells", "fixed", "place", "ties", "clock", "reset", "scan")
DAMAGES = ("moved", "resized", "wrong-gate", "missing-tie", "not-fixed", "wrong-parent", "wrong-reset", "open-scan")
TAKEN_COLUMN = "taken"
TAKEN_DAMAGES = ("taken-on-tie", "tie-loaded", "gate-shut", "swapped-pins")
FLOP_INDEX = re.compile(r"flop\[(\d+)\]")
INVERTER = re.compile(r"sg13g2_inv_\w+")

Component = namedtuple("Component", "master status x y orient")
Master = namedtuple("Master", "width height kind pins")
Take = namedtuple("Take", "inst pin reference_inst reference_pin line")


class ReadError(Exception):
    pass


# Lines of the report
LINES = []


def say(message=""):
    print(message, flush=True)
    LINES.extend(str(message).split("\n"))


def write_report(path):
    if path:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(LINES) + "\n")


# Cell views
def read_lef(paths, wanted=None):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        pins = {}
        size = None
        kind = ""
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "SITE" and name is None and len(tokens) == 2:
                    site = tokens[1]
                    for inner in handle:
                        parts = inner.split()
                        if parts[:1] == ["SIZE"]:
                            sites[site] = (float(parts[1]), float(parts[3]))
                        if parts[:1] == ["END"]:
                            break
                elif tokens[0] == "PROPERTYDEFINITIONS":
                    for inner in handle:
                        if inner.split()[:2] == ["END", "PROPERTYDEFINITIONS"]:
                            break
                elif tokens[0] == "MACRO" and len(tokens) == 2:
                    name = tokens[1]
                    pins = {}
                    size = None
                    kind = ""
                elif name is None:
                    continue
                elif tokens[0] == "CLASS" and pin is None:
                    kind = " ".join(tokens[1:]).rstrip(" ;")
                elif tokens[0] == "SIZE" and pin is None:
                    size = (float(tokens[1]), float(tokens[3]))
                elif tokens[0] == "PIN":
                    pin = tokens[1]
                    pins[pin] = None
                elif tokens[0] == "DIRECTION" and pin is not None:
                    pins[pin] = tokens[1]
                elif tokens[0] == "END" and len(tokens) == 2 and tokens[1] == pin:
                    pin = None
                elif tokens[0] == "END" and len(tokens) == 2 and tokens[1] == name:
                    if size is None:
                        raise ReadError(f"{path}: {name} has no SIZE")
                    if wanted is None or name in wanted:
                        masters[name] = Master(size[0], size[1], kind, pins)
                    name = None
    return masters, sites


class Design:
    def __init__(self):
        self.units = 1000
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}

    def copy(self):
        other = Design()
        other.units = self.units
        other.components = dict(self.components)
        other.pins = dict(self.pins)
        other.nets = dict(self.nets)
        other.pin_net = dict(self.pin_net)
        return other

    def disconnect(self, inst, pin):
        net = self.pin_net.pop((inst, pin), None)
        if net is not None:
            self.nets[net] = tuple(item for item in self.nets[net] if item != (inst, pin))
        return net

    def connect(self, inst, pin, net):
        self.disconnect(inst, pin)
        self.nets[net] = self.nets.get(net, ()) + ((inst, pin),)
        self.pin_net[(inst, pin)] = net


def plain(name):
    return name.replace("\\", "")


# Layout
def read_def(path):
    design = Design()
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    declared = {}
    section = None
    pending = []
    net = None
    heading = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if not text:
                    continue
                keyword = text.split(None, 1)[0]
                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    section = keyword
                    declared[keyword] = int(text.split()[1])
                elif keyword in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES"):
                    section = "skip " + keyword
                elif keyword == "UNITS":
                    design.units = int(text.split()[3])
                elif text == "END DESIGN":
                    break
                continue
            if text.startswith("END ") and text.split()[1] == section.split()[-1]:
                section = None
                continue
            if section == "COMPONENTS":
                pending.append(text)
                if text.endswith(";"):
                    tokens = " ".join(pending).split()
                    pending = []
                    status, x, y, orient = "UNPLACED", None, None, None
                    for index, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            status = token
                            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    design.components[plain(tokens[1])] = Component(tokens[2], status, x, y, orient)
            elif section == "PINS":
                pending.append(text)
                if text.endswith(";"):
                    tokens = " ".join(pending).split()
                    pending = []
                    fields = {"net": None, "direction": None}
                    for index, token in enumerate(tokens[:-1]):
                        if token == "NET":
                            fields["net"] = plain(tokens[index + 1])
                        elif token == "DIRECTION":
                            fields["direction"] = tokens[index + 1]
                    design.pins[plain(tokens[1])] = fields
            elif section == "NETS":
                if text.startswith("- "):
                    parts = text.split(None, 2)
                    net = plain(parts[1])
                    design.nets[net] = ()
                    heading = True
                    text = parts[2] if len(parts) > 2 else ""
                if heading:
                    cut = 0 if text.startswith("+") else text.find(" + ")
                    head = text if cut < 0 else text[:cut]
                    found = tuple((plain(inst), plain(pin)) for inst, pin in connection.findall(head))
                    design.nets[net] += found
                    if cut >= 0 or text.endswith(";"):
                        heading = False
    if section is not None:
        raise ReadError(f"{path}: ends inside {section}")
    for keyword, store in (("COMPONENTS", design.components), ("PINS", design.pins), ("NETS", design.nets)):
        if keyword not in declared:
            raise ReadError(f"{path}: no {keyword}")
        if declared[keyword] != len(store):
            raise ReadError(f"{path}: {len(store)} of {declared[keyword]} {keyword.lower()} read")
    for net, items in design.nets.items():
        for item in items:
            design.pin_net[item] = net
    return design


# Release tables and places
def read_tables(path):
    text = Path(path).read_text()
    tables = {}
    for name in ("SPARE_CLUSTERS", "SPARE_GROUPS", "SPARE_REGIONS"):
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not found:
            raise ReadError(f"{path}: no {name}")
        tables[name] = int(found.group(1))
    for name, size in (("SPARE_GROUP", "SPARE_CLUSTERS"), ("SPARE_GATE_CLUSTER", "SPARE_GROUPS"),
                       ("SPARE_PARENT", "SPARE_GROUPS")):
        found = re.search(rf"localparam\s+int\s+{name}\s*\[\s*{size}\s*\]\s*=\s*'\{{([^}}]*)\}}\s*;", text)
        if not found:
            raise ReadError(f"{path}: no table {name}")
        values = [int(value) for value in found.group(1).replace(",", " ").split()]
        if len(values) != tables[size]:
            raise ReadError(f"{path}: {name} has {len(values)} entries, {size} is {tables[size]}")
        tables[name] = values
    return tables


def read_places(path):
    text = Path(path).read_text()
    found = re.search(r"^\s*set\s+spare_places\s+\{([^}]*)\}", text, re.M)
    if not found:
        raise ReadError(f"{path}: no spare_places")
    values = [float(value) for value in found.group(1).split()]
    if len(values) % 2:
        raise ReadError(f"{path}: spare_places has an odd count of numbers")
    width = re.search(r"^\s*set\s+spare_row_width\s+([\d.]+)", text, re.M)
    if not width:
        raise ReadError(f"{path}: no spare_row_width")
    return [(values[index], values[index + 1]) for index in range(0, len(values), 2)], float(width.group(1))


# Pin table of a metal-only change
def read_taken(path):
    rows = []
    seen = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        tokens = line.split()
        if len(tokens) != 4:
            raise ReadError(f"{path}:{number}: {len(tokens)} fields, a pin and its reference pin take 4")
        key = (plain(tokens[0]), tokens[1])
        if key in seen:
            raise ReadError(f"{path}:{number}: {key[0]} {key[1]} is already taken on line {seen[key]}")
        seen[key] = number
        rows.append(Take(key[0], key[1], plain(tokens[2]), tokens[3], number))
    if not rows:
        raise ReadError(f"{path}: no pins")
    return rows


# Constant expressions of the RTL
# Only the forms that the cluster loop's parameters use are read, which are
# sized literals, comparisons, table indices and the conditional operator.
def python_expression(text):
    text = text.strip()
    while text.startswith("(") and text.endswith(")") and closing(text, 0) == len(text) - 1:
        text = text[1:-1].strip()
    depth = 0
    question = None
    nested = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif depth == 0 and character == "?":
            if question is None:
                question = index
            else:
                nested += 1
        elif depth == 0 and character == ":" and question is not None:
            if nested:
                nested -= 1
                continue
            condition = python_expression(text[:question])
            chosen = python_expression(text[question + 1:index])
            other = python_expression(text[index + 1:])
            return f"(({chosen}) if ({condition}) else ({other}))"
    text = re.sub(r"\d*'[bB]([01_]+)", lambda found: str(int(found.group(1).replace("_", ""), 2)), text)
    text = re.sub(r"\d*'[dD]([0-9_]+)", lambda found: str(int(found.group(1).replace("_", ""))), text)
    text = re.sub(r"\d*'[hH]([0-9a-fA-F_]+)", lambda found: str(int(found.group(1).replace("_", ""), 16)), text)
    return text.replace("&&", " and ").replace("||", " or ")


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def evaluate(expression, names):
    try:
        return int(eval(python_expression(expression), {"__builtins__": {}}, names))
    except Exception as error:
        raise ReadError(f"cannot evaluate {expression.strip()!r}: {error}") from error


# Spares that the RTL takes
# The cluster loop of the top passes TAKEN (a mask of the cluster's flops)
# and OPEN (the group's gate enabled from the cluster's first inverter) to
# the spare module. A top without them takes no spare.
def read_rtl_takes(path, tables):
    text = "\n".join(line.split("//")[0] for line in Path(path).read_text().splitlines())
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    names = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    names.update({name: values for name, values in tables.items() if isinstance(values, list)})
    loop = re.search(r"for\s*\(\s*genvar\s+(\w+)\s*=[^)]*\)\s*begin\s*:\s*spare_clusters\b", text)
    if not loop:
        raise ReadError(f"{path}: no spare_clusters loop")
    body = text[loop.end():]
    instance = re.search(r"hdm_spare\s*#\s*\((.*?)\)\s*cluster_cells\s*\(", body, re.S)
    if not instance:
        raise ReadError(f"{path}: no hdm_spare instance in the spare_clusters loop")
    local = re.findall(r"localparam\s+(?:bit|int|logic\s*(?:\[[^\]]*\])?)\s*(\w+)\s*=\s*([^;]+);",
                       body[:instance.start()])
    overrides = {}
    for found in re.finditer(r"\.(\w+)\s*\(", instance.group(1)):
        end = closing(instance.group(1), found.end() - 1)
        if end < 0:
            raise ReadError(f"{path}: unbalanced parameter .{found.group(1)}")
        overrides[found.group(1)] = instance.group(1)[found.end():end]
    flops = set()
    opened = set()
    for cluster in range(tables["SPARE_CLUSTERS"]):
        values = dict(names)
        values[loop.group(1)] = cluster
        for name, expression in local:
            values[name] = evaluate(expression, values)
        mask = evaluate(overrides["TAKEN"], values) if "TAKEN" in overrides else 0
        flops.update((cluster, index) for index in range(mask.bit_length()) if mask >> index & 1)
        if "OPEN" in overrides and evaluate(overrides["OPEN"], values):
            opened.add(cluster)
    return flops, opened, "TAKEN" in overrides or "OPEN" in overrides


# Cells of the spare module
# Every flop is named by its scan twin, which the floorplan swaps in, and the
# module's own tie gives way to the layout's tie for each input.
def read_spare_module(path):
    path = Path(path)
    wrapper = (path.parent / "hdm_clock_gate.sv").read_text()
    found = re.search(r"^\s*(sg13g2_\w+)\s+(\w+)\s*\(", wrapper, re.M)
    if not found:
        raise ReadError(f"{path.parent / 'hdm_clock_gate.sv'}: no gate cell")
    wrapped = (found.group(1), found.group(2))
    common = {}
    gated = {}
    stack = []
    for line in path.read_text().splitlines():
        code = line.split("//")[0]
        loop = re.search(r"for\s*\(\s*genvar\s+\w+\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)\s*;.*begin\s*:\s*(\w+)", code)
        branch = re.search(r"\bif\s*\(\s*GATE\s*\)\s*begin\s*:\s*(\w+)", code)
        other = re.search(r"\bend\s+else\s+begin\s*:\s*(\w+)", code)
        if loop:
            stack.append((loop.group(3), range(int(loop.group(1)), int(loop.group(2))), None))
        elif branch:
            stack.append((branch.group(1), None, "gate"))
        elif other:
            stack[-1] = (other.group(1), None, "member")
        elif re.fullmatch(r"\s*end(\s*:\s*\w+)?\s*", code):
            if not stack:
                raise ReadError(f"{path}: unbalanced end")
            stack.pop()
        elif re.search(r"\bbegin\b", code):
            stack.append((None, None, None))
        else:
            instance = re.match(r"\s*(?:\(\*.*?\*\)\s*)?(sg13g2_\w+|hdm_clock_gate)\s+(\w+)\s*\(", code)
            if not instance or instance.group(1).startswith("sg13g2_tie"):
                continue
            master, name = instance.groups()
            if master == "hdm_clock_gate":
                master, name = wrapped[0], f"{name}.{wrapped[1]}"
            twin = SCAN_TWIN.fullmatch(master)
            if twin:
                master = f"sg13g2_s{twin.group(1)}"
            names = [""]
            for label, indices, _ in stack:
                if label is None:
                    continue
                names = [f"{prefix}{label}{f'[{index}]' if indices is not None else ''}."
                         for prefix in names for index in (indices if indices is not None else [None])]
            kinds = {kind for _, _, kind in stack if kind}
            if "member" in kinds:
                continue
            for prefix in names:
                (gated if "gate" in kinds else common)[prefix + name] = master
    if stack:
        raise ReadError(f"{path}: {len(stack)} blocks left open")
    if set(gated) != {ENABLE_REGISTER, GROUP_GATE} or gated[GROUP_GATE] != GATE:
        raise ReadError(f"{path}: the gate cluster's own cells are {sorted(gated)}, not {ENABLE_REGISTER} "
                        f"and {GROUP_GATE} ({GATE})")
    if not any(SCAN_FLOP.fullmatch(master) for master in common.values()):
        raise ReadError(f"{path}: no flop among the cluster's cells")
    return common, gated


def wired_inputs(master):
    if SCAN_FLOP.fullmatch(master):
        return {"CLK", "RESET_B", "SCD", "SCE"}
    if master == GATE:
        return {"CLK", "GATE", "SCE"}
    return set()


# Netlist queries
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"]) if port else None
        component = self.design.components.get(inst)
        if component is None or component.master not in self.masters:
            return None
        return self.masters[component.master].pins.get(pin)

    def master(self, inst):
        component = self.design.components.get(inst)
        return component.master if component else None

    def drivers(self, net):
        return [item for item in self.design.nets.get(net, ()) if self.direction(*item) == "OUTPUT"]

    def loads(self, net):
        found = []
        for item in self.design.nets.get(net, ()):
            if self.direction(*item) != "INPUT":
                continue
            master = self.masters.get(self.master(item[0]) or "")
            if master is not None and "ANTENNA" in master.kind:
                continue
            found.append(item)
        return found

    def output_pin(self, inst):
        master = self.masters.get(self.master(inst) or "")
        if master is None:
            return None
        outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    # Source through buffers
    def trace_back(self, inst, pin):
        inversions = 0
        for _ in range(TRACE_LIMIT):
            net = self.design.pin_net.get((inst, pin))
            if net is None:
                return None, inversions, f"{inst} {pin} is unconnected"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            source = drivers[0]
            if source[0] == "PIN":
                return source, inversions, None
            master = self.master(source[0])
            if not PASSING.match(master):
                return source, inversions, None
            inversions += bool(INVERTING.match(master))
            inst, pin = source[0], "A"
        return None, inversions, f"no source within {TRACE_LIMIT} cells"

    # Loads through buffers
    def trace_forward(self, inst, pin):
        ends = []
        ports = []
        seen = set()
        stack = [self.design.pin_net.get((inst, pin))]
        while stack:
            net = stack.pop()
            if net is None or net in seen or len(seen) > TRACE_LIMIT:
                continue
            seen.add(net)
            for load in self.loads(net):
                if load[0] == "PIN":
                    ports.append(load[1])
                    continue
                master = self.master(load[0])
                if PASSING.match(master):
                    stack.append(self.design.pin_net.get((load[0], self.output_pin(load[0]))))
                else:
                    ends.append(load)
        return ends, ports


def describe(source):
    if source is None:
        return "nothing"
    return f"port {source[1]}" if source[0] == "PIN" else f"{source[0]} {source[1]}"


def component_text(component):
    if component is None:
        return "missing"
    return f"{component.master} {component.status} at ({component.x}, {component.y}) {component.orient}"


# Window of a cluster's centre
# A cluster fills rows of up to row_width from a corner snapped down to the
# site grid, so its centre lies up to one site plus half the widest cell west
# of the place, and its row count sets how far north or south it lies.
def place_window(masters, names, site_width, row_height, row_width):
    widths = [masters[master].width for master in names.values()]
    total = sum(widths)
    widest = max(widths)
    fewest = max(1, math.ceil(total / row_width - 1e-9))
    most = max(fewest, math.ceil(total / max(row_width - widest, site_width) - 1e-9))
    west = -site_width + (min(total, row_width - widest) - row_width) / 2
    south = -2.5 * row_height + fewest * row_height / 2
    north = -1.5 * row_height + most * row_height / 2
    return {"x": (west, 0.0), "y": (south, north), "rows": (fewest, most)}


class Plan:
    def __init__(self, tables, places, row_width, common, gated):
        self.tables = tables
        self.places = places
        self.row_width = row_width
        self.clusters = tables["SPARE_CLUSTERS"]
        self.common = common
        self.gated = gated
        self.flops = sorted(name for name, master in common.items() if SCAN_FLOP.fullmatch(master))

    def group(self, cluster):
        return self.tables["SPARE_GROUP"][cluster]

    def gate_cluster(self, cluster):
        return self.tables["SPARE_GATE_CLUSTER"][self.group(cluster)]

    def parent(self, cluster):
        return self.tables["SPARE_PARENT"][self.group(cluster)]

    def holds_gate(self, cluster):
        return self.gate_cluster(cluster) == cluster

    def cells(self, cluster):
        cells = dict(self.common)
        if self.holds_gate(cluster):
            cells.update(self.gated)
        return cells


def parent_name(parent):
    if parent == 0:
        return "core_clk"
    if parent == 1:
        return "fabric_clk"
    return f"stall {parent - 2}"


def parent_kind(parent):
    return {0: "core_clk, ungated", 1: "fabric_clk"}.get(parent, "stall-gated")


def cluster_of(inst):
    found = CLUSTER_NAME.fullmatch(inst)
    return (int(found.group(1)), found.group(2)) if found else (None, None)


# Spares that a change takes
# Every pin of the table must lie on the net that its reference pin has in
# the base layout. A spare input that the table moves leaves its tie behind,
# which must stay in place with nothing on its output.
class Taken:
    def __init__(self, rows, base, masters, plan, rtl_takes, path, base_path):
        self.rows = rows
        self.base = base
        self.plan = plan
        self.path = path
        self.base_path = base_path
        self.pins = {(row.inst, row.pin): row for row in rows}
        self.problems = []
        self.expected = {}
        self.ties = {}
        self.cluster_rows = defaultdict(list)
        self.cells = set()
        self.openers = {}
        netlist = Netlist(base, masters)

        # Nets of the reference pins
        for row in rows:
            net = base.pin_net.get((row.reference_inst, row.reference_pin))
            if net is None:
                self.problems.append(f"line {row.line}: reference pin {row.reference_inst} {row.reference_pin} "
                                     f"is on no net in {base_path}")
            else:
                self.expected[(row.inst, row.pin)] = net
            if row.inst not in base.components:
                self.problems.append(f"line {row.line}: {row.inst} is not in {base_path}")
            elif netlist.direction(row.inst, row.pin) != "INPUT":
                self.problems.append(f"line {row.line}: {row.inst} {row.pin} is not an input")
            cluster, _ = cluster_of(row.inst)
            if cluster is None:
                cluster, _ = cluster_of(row.reference_inst)
            self.cluster_rows[cluster].append(row)

        # Taken cells, their ties and the opened gates
        for row in rows:
            for inst in (row.inst, row.reference_inst):
                cluster, short = cluster_of(inst)
                if cluster is not None and short in plan.common:
                    self.cells.add(inst)
            cluster, short = cluster_of(row.inst)
            if cluster is None:
                continue
            if short == GROUP_GATE and row.pin == "GATE":
                self.openers[plan.group(cluster)] = row
                continue
            drivers = netlist.drivers(base.pin_net.get((row.inst, row.pin)))
            tie = drivers[0][0] if len(drivers) == 1 else None
            if tie and cluster_of(tie)[0] == cluster and TIE_NAME.fullmatch(cluster_of(tie)[1] or "") and \
                    netlist.master(tie) == TIE:
                self.ties[(row.inst, row.pin)] = tie
            else:
                self.problems.append(f"line {row.line}: {row.inst} {row.pin} is not on a tie of its cluster in "
                                     f"{base_path}")
        self.flops = {inst for inst in self.cells if cluster_of(inst)[1] in plan.flops}

        # Against the RTL
        rtl_flops, rtl_opened, named = rtl_takes
        flops = {(cluster_of(inst)[0], int(FLOP_INDEX.match(cluster_of(inst)[1]).group(1))) for inst in self.flops
                 if (inst, "D") in self.pins}
        opened = {plan.tables["SPARE_GATE_CLUSTER"][group] for group in self.openers}
        if not named:
            self.problems.append("the RTL passes no TAKEN or OPEN to its clusters")
        for cluster, index in sorted(flops - rtl_flops):
            self.problems.append(f"the table takes flop[{index}] of cluster {cluster}, the RTL does not")
        for cluster, index in sorted(rtl_flops - flops):
            self.problems.append(f"the RTL takes flop[{index}] of cluster {cluster}, the table does not")
        for cluster in sorted(opened - rtl_opened):
            self.problems.append(f"the table opens the gate of cluster {cluster}, the RTL does not")
        for cluster in sorted(rtl_opened - opened):
            self.problems.append(f"the RTL opens the gate of cluster {cluster}, the table does not")

    def clusters(self):
        return sorted({cluster_of(inst)[0] for inst in self.cells} |
                      {self.plan.tables["SPARE_GATE_CLUSTER"][group] for group in self.openers})


# Every check of one layout
class Checker:
    def __init__(self, design, masters, sites, plan, taken=None):
        self.design = design
        self.masters = masters
        self.plan = plan
        self.taken = taken
        self.columns = COLUMNS + ((TAKEN_COLUMN,) if taken else ())
        self.netlist = Netlist(design, masters)
        site = sites.get("CoreSite") or next(iter(sites.values()))
        self.site_width, self.row_height = site
        self.units = design.units

    def cluster_members(self):
        members = defaultdict(dict)
        for name, component in self.design.components.items():
            found = CLUSTER_NAME.fullmatch(name)
            if found:
                members[int(found.group(1))][found.group(2)] = component
        return members

    def run(self):
        members = self.cluster_members()
        results = {}
        problems = []
        if len(self.plan.places) != self.plan.clusters:
            problems.append(f"{len(self.plan.places)} places in the settings, {self.plan.clusters} clusters in the RTL")
        for cluster in sorted(set(members) - set(range(self.plan.clusters))):
            problems.append(f"cluster {cluster} is in the layout but not in the RTL")
        for group, cluster in enumerate(self.plan.tables["SPARE_GATE_CLUSTER"]):
            if self.plan.group(cluster) != group:
                problems.append(f"group {group}: its gate cluster {cluster} belongs to group "
                                f"{self.plan.group(cluster)}")
        problems += self.check_stall_gates()
        if self.taken:
            problems += self.taken.problems + self.compare_base()
        for cluster in range(self.plan.clusters):
            results[cluster] = self.check_cluster(cluster, members.get(cluster, {}))
        return results, problems

    # Spare stall gates
    def check_stall_gates(self):
        problems = []
        for region in range(self.plan.tables["SPARE_REGIONS"]):
            name = STALL_GATE.format(region)
            component = self.design.components.get(name)
            if component is None:
                problems.append(f"{name} is missing")
                continue
            if component.master != GATE:
                problems.append(f"{name} is {component.master}, not {GATE}")
            source, inversions, error = self.netlist.trace_back(name, "CLK")
            if source != ("PIN", "core_clk") or inversions % 2:
                problems.append(f"{name} CLK comes from {describe(source)} with {inversions} inversions"
                                f"{', ' + error if error else ''}")
            source, _, error = self.netlist.trace_back(name, "GATE")
            found = STALL_COPY.match(source[0]) if source and source[0] != "PIN" else None
            if not found or int(found.group(1)) != region:
                problems.append(f"{name} GATE comes from {describe(source)}, not spare_stall[{region}]"
                                f"{', ' + error if error else ''}")
            problems += self.check_scan_enable(name)
        return problems

    def check_scan_enable(self, name):
        source, _, error = self.netlist.trace_back(name, "SCE")
        if source != ("PIN", "scan_en"):
            return [f"{self.short(name)} SCE comes from {describe(source)}{', ' + error if error else ''}"]
        return []

    def short(self, name):
        found = CLUSTER_NAME.fullmatch(name)
        return found.group(2) if found else name

    def check_cluster(self, cluster, members):
        prefix = CLUSTER_PREFIX.format(cluster)
        plan = self.plan.cells(cluster)
        result = {column: [] for column in self.columns}
        result["offset"] = None

        # Cells and masters
        ties = {name: component for name, component in members.items() if TIE_NAME.fullmatch(name)}
        cells = {name: component for name, component in members.items() if name not in ties}
        for name, master in plan.items():
            if name not in cells:
                result["cells"].append(f"{name} ({master}) is missing")
            elif cells[name].master != master:
                result["cells"].append(f"{name} is {cells[name].master}, not {master}")
        for name in sorted(set(cells) - set(plan)):
            result["cells"].append(f"{name} ({cells[name].master}) is not in the plan")
        for name, component in sorted(ties.items()):
            if component.master != TIE:
                result["cells"].append(f"{name} is {component.master}, not {TIE}")

        # Placement status
        for name, component in sorted(members.items()):
            if component.status != "FIXED":
                result["fixed"].append(f"{name} is {component.status}")

        # Centre against the place
        boxes = []
        for name, component in members.items():
            master = self.masters.get(component.master)
            if component.x is None or master is None:
                continue
            x, y = component.x / self.units, component.y / self.units
            width, height = master.width, master.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
        if cluster >= len(self.plan.places):
            result["place"].append("no place in the settings")
        elif not boxes:
            result["place"].append("no placed cell")
        else:
            low_x, low_y = min(box[0] for box in boxes), min(box[1] for box in boxes)
            high_x, high_y = max(box[2] for box in boxes), max(box[3] for box in boxes)
            centre = ((low_x + high_x) / 2, (low_y + high_y) / 2)
            place = self.plan.places[cluster]
            offset = (centre[0] - place[0], centre[1] - place[1])
            result["offset"] = offset
            expected = dict(plan)
            expected.update({name: TIE for name in range(self.tie_count(cluster))})
            window = place_window(self.masters, expected, self.site_width, self.row_height, self.plan.row_width)
            slack = 1.0 / self.units
            for axis, value in (("x", offset[0]), ("y", offset[1])):
                low, high = window[axis]
                if not low - slack <= value <= high + slack:
                    result["place"].append(f"centre {axis} {value:+.2f} um from the place, window "
                                           f"{low:+.2f} to {high:+.2f} um")
            if high_x - low_x > self.plan.row_width + slack:
                result["place"].append(f"{high_x - low_x:.2f} um wide, rows are up to {self.plan.row_width:g} um")
            rows = round((high_y - low_y) / self.row_height)
            fewest, most = window["rows"]
            if not fewest <= rows <= most:
                result["place"].append(f"{rows} rows, {fewest} to {most} expected")

        # Ties
        tied = 0
        used = Counter()
        for name, component in sorted(cells.items()):
            master = self.masters.get(component.master)
            if master is None:
                continue
            wired = wired_inputs(component.master)
            for pin, direction in sorted(master.pins.items()):
                if direction != "INPUT" or pin in wired:
                    continue
                tied += 1
                if self.taken and (prefix + name, pin) in self.taken.pins:
                    continue
                net = self.design.pin_net.get((prefix + name, pin))
                if net is None:
                    result["ties"].append(f"{name} {pin} is unconnected")
                    continue
                drivers = self.netlist.drivers(net)
                tie = drivers[0][0] if len(drivers) == 1 else None
                found = CLUSTER_NAME.fullmatch(tie) if tie else None
                if not found or int(found.group(1)) != cluster or not TIE_NAME.fullmatch(found.group(2)) \
                        or self.netlist.master(tie) != TIE:
                    result["ties"].append(f"{name} {pin} is driven by "
                                          f"{describe(drivers[0]) if len(drivers) == 1 else f'{len(drivers)} drivers'}"
                                          f", not a tie of its cluster")
                    continue
                used[found.group(2)] += 1
                others = [load for load in self.netlist.loads(net) if load != (prefix + name, pin)]
                if others:
                    result["ties"].append(f"{found.group(2)} drives {len(others)} more: {describe(others[0])}")
        released = {cluster_of(tie)[1] for key, tie in self.taken.ties.items()
                    if cluster_of(key[0])[0] == cluster} if self.taken else set()
        for name in sorted(ties):
            if name in released:
                continue
            if not used[name]:
                result["ties"].append(f"{name} drives no spare input")
            elif used[name] > 1:
                result["ties"].append(f"{name} drives {used[name]} spare inputs")
        if tied != self.tie_count(cluster):
            result["ties"].append(f"{tied} tied inputs, {self.tie_count(cluster)} planned")

        # Free outputs
        for name, component in sorted(cells.items()):
            if name in self.plan.flops or name in self.plan.gated:
                continue
            if self.taken and prefix + name in self.taken.cells:
                continue
            for pin in self.output_pins(component.master):
                net = self.design.pin_net.get((prefix + name, pin))
                if net is not None and self.netlist.loads(net):
                    result["cells"].append(f"{name} {pin} drives {describe(self.netlist.loads(net)[0])}")

        # Clocks
        parent = self.plan.parent(cluster)
        gate = CLUSTER_PREFIX.format(self.plan.gate_cluster(cluster)) + GROUP_GATE
        for name in self.plan.flops:
            if name not in cells:
                continue
            source, inversions, error = self.netlist.trace_back(prefix + name, "CLK")
            if source != (gate, "GCLK"):
                result["clock"].append(f"{name} CLK comes from {describe(source)}, not {self.short(gate)} of "
                                       f"cluster {self.plan.gate_cluster(cluster)}{', ' + error if error else ''}")
            elif inversions % 2:
                result["clock"].append(f"{name} CLK passes {inversions} inverters")
        if self.plan.holds_gate(cluster):
            result["clock"] += self.check_group_gate(prefix, parent)

        # Resets
        expected_sync, other_sync = (FABRIC_SYNC, CORE_SYNC) if parent == 1 else (CORE_SYNC, FABRIC_SYNC)
        for name in self.plan.flops + ([ENABLE_REGISTER] if self.plan.holds_gate(cluster) else []):
            if name not in cells:
                continue
            reached, error = self.reset_source(prefix + name)
            if error or not any(inst.startswith(expected_sync) for inst in reached) or \
                    any(inst.startswith(other_sync) for inst in reached):
                shown = ", ".join(sorted(reached)[:3]) or "nothing"
                result["reset"].append(f"{name} RESET_B reaches {shown}, not {expected_sync.rstrip('.')}"
                                       f"{', ' + error if error else ''}")

        # Scan
        for name in self.plan.flops + ([ENABLE_REGISTER] if self.plan.holds_gate(cluster) else []):
            if name not in cells:
                continue
            result["scan"] += self.check_scan(prefix + name)

        if self.taken:
            result[TAKEN_COLUMN] = self.check_taken(cluster)
        return result

    # Cells and nets against the base layout
    # A metal-only change keeps every cell in place and moves no pin but those
    # of its table. Net names are compared, which holds while the change
    # renames no net.
    def compare_base(self):
        problems = []
        base = self.taken.base
        changed = sorted(name for name in set(base.components) | set(self.design.components)
                         if base.components.get(name) != self.design.components.get(name))
        if changed:
            first = changed[0]
            problems.append(f"{len(changed)} components differ from {self.taken.base_path}, first {first}: "
                            f"{component_text(base.components.get(first))} there, "
                            f"{component_text(self.design.components.get(first))} here")
        moved = sorted(key for key in set(base.pin_net) | set(self.design.pin_net)
                       if key not in self.taken.pins and base.pin_net.get(key) != self.design.pin_net.get(key))
        if moved:
            first = moved[0]
            problems.append(f"{len(moved)} pins outside the table have other nets than in {self.taken.base_path}, "
                            f"first {first[0]} {first[1]}: {base.pin_net.get(first) or 'no net'} there, "
                            f"{self.design.pin_net.get(first) or 'no net'} here")
        return problems

    def tied(self, inst, pin):
        drivers = self.netlist.drivers(self.design.pin_net.get((inst, pin)))
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            return False
        tie_cluster, tie_name = cluster_of(drivers[0][0])
        return tie_cluster == cluster_of(inst)[0] and TIE_NAME.fullmatch(tie_name or "") is not None and \
            self.netlist.master(drivers[0][0]) == TIE

    # Clock of a spare group in the layout
    def group_clock(self, group):
        cluster = self.plan.tables["SPARE_GATE_CLUSTER"][group]
        prefix = CLUSTER_PREFIX.format(cluster)
        gate = prefix + GROUP_GATE
        register = prefix + ENABLE_REGISTER
        drivers = self.netlist.drivers(self.design.pin_net.get((gate, "GATE")))
        if len(drivers) != 1:
            return "unknown", f"GATE has {len(drivers)} drivers"
        driver = drivers[0]
        if driver == (register, "Q"):
            if self.tied(register, "D"):
                return "shut", "shut, the enable register on its tie"
            source = self.netlist.drivers(self.design.pin_net.get((register, "D")))
            return "enabled", f"the enable register loads {describe(source[0]) if len(source) == 1 else 'nothing'}"
        if driver[0] != "PIN" and INVERTER.fullmatch(self.netlist.master(driver[0]) or "") and \
                self.tied(driver[0], "A"):
            return "open", f"runs from the reset, GATE from {self.short(driver[0])} of cluster " \
                           f"{cluster_of(driver[0])[0]} on its tie"
        return "enabled", f"GATE from {describe(driver)}"

    def row_problems(self, row):
        key = (row.inst, row.pin)
        name = self.short(row.inst)
        expected = self.taken.expected.get(key)
        if expected is None:
            return []
        if row.inst not in self.design.components:
            return [f"{name} is missing"]
        problems = []
        net = self.design.pin_net.get(key)
        if net != expected:
            problems.append(f"{name} {row.pin} is on {net or 'no net'}, not on {expected} of "
                            f"{self.short(row.reference_inst)} {row.reference_pin}")
        tie = self.taken.ties.get(key)
        if tie is not None:
            what = f"{self.short(tie)}, the tie of {name} {row.pin},"
            if tie not in self.design.components:
                problems.append(f"{what} is missing")
            elif self.netlist.master(tie) != TIE:
                problems.append(f"{what} is {self.netlist.master(tie)}, not {TIE}")
            else:
                loads = self.netlist.loads(self.design.pin_net.get((tie, "L_LO")))
                if loads:
                    problems.append(f"{what} drives {len(loads)}: {describe(loads[0])}")
        return problems

    def check_taken(self, cluster):
        problems = []
        prefix = CLUSTER_PREFIX.format(cluster)
        group = self.plan.group(cluster)
        for row in self.taken.cluster_rows.get(cluster, []):
            problems += self.row_problems(row)

        # Opened gate
        opener = self.taken.openers.get(group)
        if opener is not None and self.plan.holds_gate(cluster):
            wanted = (opener.reference_inst, opener.reference_pin)
            drivers = self.netlist.drivers(self.design.pin_net.get((opener.inst, "GATE")))
            if drivers != [wanted]:
                shown = ", ".join(describe(driver) for driver in drivers) or "nothing"
                problems.append(f"gate GATE is driven by {shown}, not {self.short(wanted[0])} {wanted[1]}")
            elif INVERTER.fullmatch(self.netlist.master(wanted[0]) or "") and \
                    (wanted[0], "A") not in self.taken.pins and not self.tied(wanted[0], "A"):
                problems.append(f"{self.short(wanted[0])} A, which opens the gate, is not on a tie of its cluster")

        # Taken flops and outputs
        state, _ = self.group_clock(group)
        for inst in sorted(self.taken.cells):
            if not inst.startswith(prefix):
                continue
            if inst in self.taken.flops:
                if state == "shut":
                    problems.append(f"{self.short(inst)} is taken, but the clock of group {group} is shut")
                continue
            component = self.design.components.get(inst)
            if component is None or component.master not in self.masters:
                continue
            for pin in self.output_pins(component.master):
                if not self.netlist.loads(self.design.pin_net.get((inst, pin))):
                    problems.append(f"{self.short(inst)} is taken, but {pin} drives nothing")
        return problems

    def tie_count(self, cluster):
        count = 0
        for master in self.plan.cells(cluster).values():
            pins = self.masters[master].pins
            wired = wired_inputs(master)
            count += sum(1 for pin, direction in pins.items() if direction == "INPUT" and pin not in wired)
        return count

    def output_pins(self, master):
        return [pin for pin, direction in self.masters[master].pins.items() if direction == "OUTPUT"]

    def check_group_gate(self, prefix, parent):
        problems = []
        gate = prefix + GROUP_GATE
        register = prefix + ENABLE_REGISTER
        if gate not in self.design.components or register not in self.design.components:
            return problems
        if parent == 0:
            wanted = ("PIN", "core_clk")
        elif parent == 1:
            wanted = ("PIN", "fabric_clk")
        else:
            wanted = (STALL_GATE.format(parent - 2), "GCLK")
        for name in (gate, register):
            source, inversions, error = self.netlist.trace_back(name, "CLK")
            if source != wanted or inversions % 2:
                problems.append(f"{self.short(name)} CLK comes from {describe(source)} with {inversions} "
                                f"inversions, not {describe(wanted)}{', ' + error if error else ''}")
        opened = self.taken is not None and (gate, "GATE") in self.taken.pins
        source, inversions, error = self.netlist.trace_back(gate, "GATE")
        if not opened and (source != (register, "Q") or inversions % 2):
            problems.append(f"gate GATE comes from {describe(source)} with {inversions} inversions, "
                            f"not the enable register's Q{', ' + error if error else ''}")
        problems += self.check_scan_enable(gate)
        return problems

    # Reset synchronizer behind a pin
    # The synchronizer's output is a test-mode multiplexer, so the first cell
    # that is not a buffer may be that multiplexer, whose inputs then must
    # reach the synchronizer's register.
    def reset_source(self, inst):
        source, inversions, error = self.netlist.trace_back(inst, "RESET_B")
        if error:
            return set(), error
        if inversions % 2:
            return set(), f"{inversions} inverters"
        if source[0] == "PIN":
            return {f"port {source[1]}"}, None
        reached = {source[0]}
        if not (source[0].startswith(CORE_SYNC) or source[0].startswith(FABRIC_SYNC)):
            master = self.masters.get(self.netlist.master(source[0]) or "")
            for pin, direction in (master.pins.items() if master else ()):
                if direction != "INPUT":
                    continue
                behind, _, _ = self.netlist.trace_back(source[0], pin)
                if behind and behind[0] != "PIN":
                    reached.add(behind[0])
        return reached, None

    def check_scan(self, inst):
        problems = []
        name = self.short(inst)
        source, _, error = self.netlist.trace_back(inst, "SCD")
        if source is None:
            problems.append(f"{name} SCD: {error}")
        elif source[0] == "PIN":
            if not source[1].startswith("scan_in"):
                problems.append(f"{name} SCD comes from port {source[1]}")
        elif source[0] == inst or source[1] not in ("Q", "Q_N") or \
                "SCD" not in self.masters.get(self.netlist.master(source[0]), Master(0, 0, "", {})).pins:
            problems.append(f"{name} SCD comes from {describe(source)}, not another scan flop's output")
        problems += self.check_scan_enable(inst)
        ends, ports = self.netlist.trace_forward(inst, "Q")
        if not any(pin == "SCD" and end != inst for end, pin in ends) and \
                not any(port.startswith("scan_out") for port in ports):
            problems.append(f"{name} Q reaches no SCD and no scan_out port")
        return problems


# Report
def table(header, rows):
    numeric = re.compile(r"[-+]?[\d,.]+|-|")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    right = [all(numeric.fullmatch(str(row[index])) for row in rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if right[index] else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header, ["-" * width for width in widths]] + rows]
    return "\n".join(lines)


def failures(results, problems):
    found = [("design", "global", problem) for problem in problems]
    for cluster, result in sorted(results.items()):
        for column in COLUMNS + (TAKEN_COLUMN,):
            for problem in result.get(column, ()):
                found.append((cluster, column, problem))
    return found


def report(checker, results, problems):
    plan = checker.plan
    masters = checker.masters
    lines = []

    # Cluster table
    columns = checker.columns
    header = ["cluster", "group", "parent", "gate", "count", "dx um", "dy um"] + list(columns) + ["result"]
    rows = []
    for cluster, result in sorted(results.items()):
        offset = result["offset"]
        rows.append([cluster, plan.group(cluster), parent_name(plan.parent(cluster)),
                     "yes" if plan.holds_gate(cluster) else "",
                     sum(1 for name in checker.design.components
                         if name.startswith(CLUSTER_PREFIX.format(cluster))),
                     f"{offset[0]:+.2f}" if offset else "-", f"{offset[1]:+.2f}" if offset else "-"]
                    + ["ok" if not result[column] else f"FAIL {len(result[column])}" for column in columns]
                    + ["PASS" if not any(result[column] for column in columns) else "FAIL"])
    lines.append(table(header, rows))
    lines.append("")

    # Place windows
    for holds in (False, True):
        cells = dict(plan.common)
        if holds:
            cells.update(plan.gated)
        count = sum(1 for master in cells.values() for pin, direction in masters[master].pins.items()
                    if direction == "INPUT" and pin not in wired_inputs(master))
        cells.update({index: TIE for index in range(count)})
        window = place_window(masters, cells, checker.site_width, checker.row_height, plan.row_width)
        lines.append(f"Place window, {'gate' if holds else 'plain'} cluster ({len(cells)} cells, {count} ties): "
                     f"dx {window['x'][0]:+.2f} to {window['x'][1]:+.2f} um, dy {window['y'][0]:+.2f} to "
                     f"{window['y'][1]:+.2f} um, {window['rows'][0]} to {window['rows'][1]} rows of "
                     f"{plan.row_width:g} um")
    lines.append("")

    # Spare stall gates
    rows = []
    for region in range(plan.tables["SPARE_REGIONS"]):
        name = STALL_GATE.format(region)
        if name not in checker.design.components:
            rows.append([region, "missing", "-", "-", "FAIL"])
            continue
        clock = describe(checker.netlist.trace_back(name, "CLK")[0])
        enable = describe(checker.netlist.trace_back(name, "GATE")[0])
        groups = sorted(group for group, parent in enumerate(plan.tables["SPARE_PARENT"]) if parent == region + 2)
        failed = any(problem.startswith(name) for problem in problems)
        rows.append([region, clock, enable, " ".join(str(group) for group in groups), "FAIL" if failed else "PASS"])
    lines.append(table(["stall region", "CLK from", "GATE from", "groups", "result"], rows))
    lines.append("")

    # Spare cells by master
    spare = Counter(component.master for name, component in checker.design.components.items()
                    if CLUSTER_NAME.fullmatch(name))
    rows = []
    total_area = 0.0
    for master, count in sorted(spare.items()):
        area = count * masters[master].width * masters[master].height if master in masters else float("nan")
        total_area += area
        rows.append([master, count, f"{area:,.1f}"])
    rows.append(["all", sum(spare.values()), f"{total_area:,.1f}"])
    lines.append(table(["master", "cells", "area um2"], rows))
    lines.append("")

    # Flops by parent clock
    kinds = defaultdict(lambda: [0, 0, 0])
    for cluster in range(plan.clusters):
        parent = plan.parent(cluster)
        kind = parent_kind(parent)
        found = sum(1 for name in plan.flops if CLUSTER_PREFIX.format(cluster) + name in checker.design.components)
        kinds[kind][0] += 1
        kinds[kind][1] += found
        if plan.holds_gate(cluster):
            kinds[kind][2] += 1
    rows = [[kind, *kinds[kind]] for kind in ("stall-gated", "core_clk, ungated", "fabric_clk") if kind in kinds]
    rows.append(["all", *(sum(values[index] for values in kinds.values()) for index in range(3))])
    lines.append(table(["parent clock", "clusters", "spare flops", "enable registers"], rows))
    lines.append("")
    regions = Counter()
    for cluster in range(plan.clusters):
        if plan.parent(cluster) >= 2:
            prefix = CLUSTER_PREFIX.format(cluster)
            present = [name for name in plan.flops if prefix + name in checker.design.components]
            regions[plan.parent(cluster) - 2] += len(present)
    lines.append("Stall-gated spare flops by region: " + ", ".join(
        f"region {region} {count}" for region, count in sorted(regions.items())))
    lines.append("")
    if checker.taken:
        lines += taken_report(checker)

    # Differences
    found = failures(results, problems)
    for cluster, column, problem in found:
        where = "design" if cluster == "design" else f"cluster {cluster}"
        lines.append(f"{where}: {column}: {problem}")
    if found:
        lines.append("")
    say("\n".join(lines))
    return found


def taken_report(checker):
    plan = checker.plan
    taken = checker.taken
    design = checker.design
    netlist = checker.netlist
    lines = []

    # Pins of the table
    rows = []
    for cluster in sorted(taken.cluster_rows, key=lambda value: (value is None, value or 0)):
        for row in taken.cluster_rows[cluster]:
            tie = taken.ties.get((row.inst, row.pin))
            rows.append(["-" if cluster is None else cluster, checker.short(row.inst),
                         netlist.master(row.inst) or "missing", row.pin,
                         design.pin_net.get((row.inst, row.pin)) or "-",
                         f"{checker.short(row.reference_inst)} {row.reference_pin}",
                         checker.short(tie) if tie else "-",
                         "FAIL" if checker.row_problems(row) else "ok"])
    lines.append(f"Pins taken by {taken.path}, each on the net that its reference pin has in {taken.base_path}, "
                 "and the tie that each spare input leaves")
    lines.append(table(["cluster", "pin of", "master", "pin", "net", "reference pin", "tie left open", "result"],
                       rows))
    lines.append("")

    # Outputs of the taken spares
    rows = []
    for inst in sorted(taken.cells, key=lambda name: (cluster_of(name)[0], cluster_of(name)[1])):
        master = netlist.master(inst)
        if master not in checker.masters:
            rows.append([cluster_of(inst)[0], checker.short(inst), master or "missing", "-", "-", "-", "-"])
            continue
        for pin in checker.output_pins(master):
            net = design.pin_net.get((inst, pin))
            loads = netlist.loads(net)
            rows.append([cluster_of(inst)[0], checker.short(inst), master, pin, net or "-", len(loads),
                         describe(loads[0]) if loads else "-"])
    lines.append("Outputs of the taken spares")
    lines.append(table(["cluster", "cell", "master", "pin", "net", "loads", "first load"], rows))
    lines.append("")

    # Spare clocks
    rows = []
    running = []
    for group in range(plan.tables["SPARE_GROUPS"]):
        clusters = [cluster for cluster in range(plan.clusters) if plan.group(cluster) == group]
        names = [CLUSTER_PREFIX.format(cluster) + name for cluster in clusters for name in plan.flops]
        present = [name for name in names if name in design.components]
        used = [name for name in present if name in taken.flops]
        state, text = checker.group_clock(group)
        if state != "shut":
            running.append(group)
        rows.append([group, plan.tables["SPARE_GATE_CLUSTER"][group], " ".join(str(value) for value in clusters),
                     parent_name(plan.tables["SPARE_PARENT"][group]), len(present), len(used),
                     len(present) - len(used), text])
    lines.append("Spare flops by group and the clock of each group")
    lines.append(table(["group", "gate cluster", "clusters", "parent", "flops", "taken", "free", "clock"], rows))
    lines.append("")

    # Spares that stay free
    kinds = sorted(set(plan.common.values()))
    touched = taken.clusters()
    rows = []
    totals = Counter()
    used = Counter()
    others = Counter()
    for cluster in range(plan.clusters):
        free = Counter()
        for name, master in plan.common.items():
            inst = CLUSTER_PREFIX.format(cluster) + name
            if inst not in design.components:
                continue
            if inst in taken.cells:
                used[master] += 1
            else:
                free[master] += 1
        totals.update(free)
        if cluster in touched:
            rows.append([cluster] + [free[master] for master in kinds] + [sum(free.values())])
        else:
            others.update(free)
    rows.append([f"other {plan.clusters - len(touched)}"] + [others[master] for master in kinds]
                + [sum(others.values())])
    rows.append(["all free"] + [totals[master] for master in kinds] + [sum(totals.values())])
    rows.append(["taken"] + [used[master] for master in kinds] + [sum(used.values())])
    lines.append("Spares that stay free, by cluster and master (sg13g2_ left off), with the taken ones below")
    lines.append(table(["cluster"] + [master.replace("sg13g2_", "") for master in kinds] + ["all"], rows))
    lines.append("")
    lines.append(f"{len(taken.cells)} spare cells taken in clusters {', '.join(str(value) for value in touched)}, "
                 f"{len(taken.flops)} of them flops, by {len(taken.rows)} pins; the clocks of "
                 f"{len(running)} of {plan.tables['SPARE_GROUPS']} groups run"
                 f"{' (group ' + ', '.join(str(value) for value in running) + ')' if running else ''}")
    lines.append("")
    return lines


# Damaged copies
def damage(design, plan, kind, taken=None):
    if kind in TAKEN_DAMAGES:
        return damage_taken(design, plan, kind, taken)
    damaged = design.copy()
    clusters = plan.clusters
    if kind == "moved":
        cluster = clusters // 3
        shift = 10 * design.units
        for name, component in design.components.items():
            if name.startswith(CLUSTER_PREFIX.format(cluster)):
                damaged.components[name] = component._replace(x=component.x + shift)
        return damaged, f"cluster {cluster} moved 10 um east", cluster, "place"
    if kind == "resized":
        cluster = clusters // 2
        name = CLUSTER_PREFIX.format(cluster) + "buffer"
        damaged.components[name] = design.components[name]._replace(master="sg13g2_buf_1")
        return damaged, f"cluster {cluster} buffer resized to sg13g2_buf_1", cluster, "cells"
    if kind == "wrong-gate":
        cluster = 0
        other = next(index for index in range(clusters) if plan.group(index) != plan.group(cluster))
        flop = CLUSTER_PREFIX.format(cluster) + plan.flops[0]
        net = design.pin_net[(CLUSTER_PREFIX.format(other) + plan.flops[0], "CLK")]
        damaged.connect(flop, "CLK", net)
        return damaged, f"cluster {cluster} {plan.flops[0]} clocked from group {plan.group(other)}'s clock", \
            cluster, "clock"
    if kind == "missing-tie":
        cluster = 2 * clusters // 3
        name = CLUSTER_PREFIX.format(cluster) + "input_tie[0]"
        damaged.disconnect(name, "L_LO")
        del damaged.components[name]
        return damaged, f"cluster {cluster} input_tie[0] removed", cluster, "ties"
    if kind == "not-fixed":
        cluster = clusters - 1
        name = CLUSTER_PREFIX.format(cluster) + "mux2"
        damaged.components[name] = design.components[name]._replace(status="PLACED")
        return damaged, f"cluster {cluster} mux2 PLACED, not FIXED", cluster, "fixed"
    if kind == "wrong-parent":
        group = next(group for group, parent in enumerate(plan.tables["SPARE_PARENT"]) if parent >= 2)
        cluster = plan.tables["SPARE_GATE_CLUSTER"][group]
        stall_gate = STALL_GATE.format(plan.tables["SPARE_PARENT"][group] - 2)
        damaged.connect(CLUSTER_PREFIX.format(cluster) + GROUP_GATE, "CLK", design.pin_net[(stall_gate, "CLK")])
        return damaged, f"cluster {cluster} group gate clocked from the clock of {stall_gate}", cluster, "clock"
    if kind == "wrong-reset":
        cluster = next(index for index in range(3, clusters) if plan.parent(index) != 1)
        fabric = next(index for index in range(clusters) if plan.parent(index) == 1)
        net = design.pin_net[(CLUSTER_PREFIX.format(fabric) + plan.flops[0], "RESET_B")]
        damaged.connect(CLUSTER_PREFIX.format(cluster) + plan.flops[2], "RESET_B", net)
        return damaged, f"cluster {cluster} {plan.flops[2]} reset from cluster {fabric}'s reset net", cluster, \
            "reset"
    if kind == "open-scan":
        cluster = 4
        damaged.disconnect(CLUSTER_PREFIX.format(cluster) + plan.flops[1], "SCD")
        return damaged, f"cluster {cluster} {plan.flops[1]} SCD left open", cluster, "scan"
    raise ValueError(kind)


# Damages of taken spares
def damage_taken(design, plan, kind, taken):
    damaged = design.copy()
    tied = [row for row in taken.rows if (row.inst, row.pin) in taken.ties]
    if kind == "taken-on-tie":
        row = tied[0]
        cluster, short = cluster_of(row.inst)
        damaged.connect(row.inst, row.pin, taken.base.pin_net[(row.inst, row.pin)])
        return damaged, f"cluster {cluster} {short} {row.pin} moved back onto its tie", cluster, TAKEN_COLUMN
    if kind == "tie-loaded":
        row = tied[0]
        cluster, short = cluster_of(row.inst)
        tie = taken.ties[(row.inst, row.pin)]
        prefix = CLUSTER_PREFIX.format(cluster)
        load = next((prefix + name, pin) for name in sorted(plan.common) if prefix + name not in taken.cells
                    for pin in ("A", "A1", "B") if (prefix + name, pin) in design.pin_net)
        damaged.connect(*load, design.pin_net[(tie, "L_LO")])
        return damaged, f"cluster {cluster} {cluster_of(tie)[1]}, the tie of {short} {row.pin}, given the load " \
                        f"{cluster_of(load[0])[1]} {load[1]}", cluster, TAKEN_COLUMN
    if kind == "gate-shut":
        group, row = next(iter(sorted(taken.openers.items())))
        cluster = plan.tables["SPARE_GATE_CLUSTER"][group]
        damaged.connect(row.inst, row.pin, taken.base.pin_net[(row.inst, row.pin)])
        return damaged, f"cluster {cluster} gate GATE put back on the enable register's Q", cluster, TAKEN_COLUMN
    if kind == "swapped-pins":
        by_cell = defaultdict(list)
        for row in tied:
            by_cell[row.inst].append(row)
        first, second = next(rows[:2] for rows in by_cell.values()
                             if len(rows) > 1 and taken.expected.get((rows[0].inst, rows[0].pin)) !=
                             taken.expected.get((rows[1].inst, rows[1].pin)))
        cluster, short = cluster_of(first.inst)
        damaged.connect(first.inst, first.pin, design.pin_net[(second.inst, second.pin)])
        damaged.connect(second.inst, second.pin, design.pin_net[(first.inst, first.pin)])
        return damaged, f"cluster {cluster} {short} {first.pin} and {second.pin} swapped", cluster, TAKEN_COLUMN
    raise ValueError(kind)


def self_test(design, masters, sites, plan, kinds, taken=None):
    clean = set(failures(*Checker(design, masters, sites, plan, taken).run()))
    say(f"Undamaged layout: {len(clean)} differences")
    caught = 0
    for kind in kinds:
        try:
            damaged, what, cluster, column = damage(design, plan, kind, taken)
        except (KeyError, StopIteration, IndexError, AttributeError, TypeError) as error:
            say(f"damage {kind}: MISSED, the layout has no place for it ({error!r})")
            continue
        found = [item for item in failures(*Checker(damaged, masters, sites, plan, taken).run())
                 if item not in clean]
        expected = [item for item in found if item[0] == cluster and item[1] == column]
        if expected:
            caught += 1
            say(f"damage {kind}: {what}: FAIL as it must, {column}: "
                + "; ".join(item[2] for item in expected[:3]))
        else:
            say(f"damage {kind}: {what}: MISSED, {len(found)} new differences, none in {column}")
        for item in found:
            if item not in expected:
                say(f"    also cluster {item[0]} {item[1]}: {item[2]}")
    return caught


def main():
    parser = argparse.ArgumentParser(description="Compare the spare clusters of a layout with the release's plan")
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/spare/eco/route.def"))
    parser.add_argument("--rtl", type=Path, default=Path("build/spare/src/rtl/hdm.sv"),
                        help="top of the release, for the group, gate and parent tables")
    parser.add_argument("--module", type=Path,
                        help="spare module, with hdm_clock_gate.sv beside it (default: hdm_spare.sv beside --rtl)")
    parser.add_argument("--settings", type=Path, default=Path("flow/hdm-1.4.tcl"),
                        help="layout settings with spare_places and spare_row_width")
    parser.add_argument("--lef", type=Path, action="append",
                        help="cell views (default: the kit's standard cells and SRAMs)")
    parser.add_argument("--out", type=Path, help="report file")
    parser.add_argument("--damage", choices=DAMAGES + TAKEN_DAMAGES + ("all",),
                        help="check damaged copies of the layout, each of which must fail")
    parser.add_argument("--taken", type=Path,
                        help="pin table of a metal-only change that takes spares (a pin, then its reference pin)")
    parser.add_argument("--base", type=Path,
                        help="routed layout whose nets the reference pins of --taken name")
    arguments = parser.parse_args()
    if bool(arguments.taken) != bool(arguments.base):
        parser.error("--taken and --base go together")
    if arguments.damage in TAKEN_DAMAGES and not arguments.taken:
        parser.error(f"--damage {arguments.damage} needs --taken")
    started = time.monotonic()

    # Read every input
    module = arguments.module or arguments.rtl.parent / "hdm_spare.sv"
    try:
        for path in (arguments.def_file, arguments.rtl, module, arguments.settings, arguments.taken,
                     arguments.base):
            if path is not None and not path.is_file():
                raise ReadError(f"{path} is missing")
        common, gated = read_spare_module(module)
        design = read_def(arguments.def_file)
        base = read_def(arguments.base) if arguments.base else None
        rows = read_taken(arguments.taken) if arguments.taken else None
        lefs = arguments.lef or [CELL_LEF] + sorted(SRAM_LEF.glob("*.lef"))
        used = {component.master for component in design.components.values()}
        if base:
            used |= {component.master for component in base.components.values()}
        masters, sites = read_lef(lefs, used | set(common.values()) | set(gated.values()) | {TIE})
        unknown = sorted(used - set(masters) | set(common.values()) - set(masters) | set(gated.values()) - set(masters))
        if unknown:
            raise ReadError(f"no cell view for {len(unknown)} masters: {', '.join(unknown[:5])}")
        if not sites:
            raise ReadError("no SITE in the cell views")
        tables = read_tables(arguments.rtl)
        places, row_width = read_places(arguments.settings)
        rtl_takes = read_rtl_takes(arguments.rtl, tables) if rows else None
    except (ReadError, OSError, ValueError, IndexError) as error:
        say(f"spare report: cannot read the inputs: {error}")
        say("FAIL")
        write_report(arguments.out)
        sys.exit(1)
    plan = Plan(tables, places, row_width, common, gated)
    taken = Taken(rows, base, masters, plan, rtl_takes, arguments.taken, arguments.base) if rows else None
    say(f"Spare clusters of {arguments.def_file}")
    say(f"{len(design.components)} components, {len(design.nets)} nets, read in "
        f"{time.monotonic() - started:.1f} s; {plan.clusters} clusters, {tables['SPARE_GROUPS']} groups and "
        f"{tables['SPARE_REGIONS']} stall regions in {arguments.rtl}, {len(places)} places in {arguments.settings}")
    masters_used = Counter(common.values())
    say(f"Cells of a cluster in {module}, flops as scan twins: "
        + ", ".join(f"{count} {master}" for master, count in sorted(masters_used.items()))
        + f", a {TIE} for each tied input; the gate cluster adds "
        + ", ".join(f"{name} ({master})" for name, master in sorted(gated.items())))
    if taken:
        flops, opened, _ = rtl_takes
        flop_names = ", ".join(f"cluster {cluster} flop[{index}]" for cluster, index in sorted(flops))
        gate_names = ", ".join(f"cluster {cluster}" for cluster in sorted(opened))
        say(f"{len(rows)} pins taken in {arguments.taken}, their reference pins' nets from {arguments.base} "
            f"({len(base.components)} components, {len(base.nets)} nets); the RTL takes {len(flops)} flops"
            f"{f' ({flop_names})' if flops else ''} and opens {len(opened)} gate{'' if len(opened) == 1 else 's'}"
            f"{f' ({gate_names})' if opened else ''}")
    say()

    if arguments.damage:
        kinds = (DAMAGES + (TAKEN_DAMAGES if taken else ())) if arguments.damage == "all" else (arguments.damage,)
        caught = self_test(design, masters, sites, plan, kinds, taken)
        say(f"{caught} of {len(kinds)} damages failed the check, {time.monotonic() - started:.1f} s")
        say("PASS" if caught == len(kinds) else "FAIL")
        write_report(arguments.out)
        sys.exit(0 if caught == len(kinds) else 1)

    checker = Checker(design, masters, sites, plan, taken)
    results, problems = checker.run()
    found = report(checker, results, problems)
    failed = sorted({item[0] for item in found if item[0] != "design"})
    touched = f", spares taken in clusters {', '.join(str(value) for value in taken.clusters())}" if taken else ""
    say(f"{plan.clusters - len(failed)} of {plan.clusters} clusters as planned{touched}, {len(found)} differences, "
        f"{time.monotonic() - started:.1f} s")
    if found:
        say(f"FAIL: {len(found)} differences in {len(failed)} clusters"
            f"{' and the design' if any(item[0] == 'design' for item in found) else ''}")
        write_report(arguments.out)
        sys.exit(1)
    say("PASS")
    write_report(arguments.out)


if __name__ == "__main__":
    main()
