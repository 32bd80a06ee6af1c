#!/usr/bin/env python3
# Reach of the spare cells from each unit

import argparse
import sys
import textwrap
import time
from collections import Counter, defaultdict
from pathlib import Path

from spare_report import (CELL_LEF, CLUSTER_NAME, ENABLE_REGISTER, GATE, GROUP_GATE, SRAM_LEF, TIE, TIE_NAME, Netlist,
                          ReadError, cluster_of, read_def, read_lef, read_tables, read_taken, say, table,
                          write_report)

# Units and their clocks
UNITS = (
    ("ingest", "core"),
    ("trace store", "core"),
    ("sequencer", "core"),
    ("broadcast", "core"),
    ("lane 0", "core"),
    ("lane 1", "core"),
    ("state store", "core"),
    ("arctangent", "core"),
    ("framer core side", "core"),
    ("FIFO write side", "core"),
    ("framer fabric side", "fabric"),
    ("raw-trace pipe", "core"),
)

# Name prefixes of the units
PREFIXES = (
    ("ingest.", "ingest"),
    ("trace_store.", "trace store"),
    ("sequencer.", "sequencer"),
    ("broadcast.", "broadcast"),
    ("lanes[0].", "lane 0"),
    ("lanes[1].", "lane 1"),
    ("state_store.", "state store"),
    ("arctan.", "arctangent"),
    ("raw_pipe.", "raw-trace pipe"),
    ("framer.fifo.", "FIFO write side"),
    ("framer.", "framer core side"),
)
FABRIC_UNIT = "framer fabric side"
CLOCK_PORTS = {"core_clk": "core", "fabric_clk": "fabric"}
ORDER = {name: index for index, (name, _) in enumerate(UNITS)}

# Usable spare kinds
SPARE_KINDS = (
    ("sg13g2_nand2_1", "nand2"),
    ("sg13g2_nor2_1", "nor2"),
    ("sg13g2_inv_1", "inv"),
    ("sg13g2_and2_1", "and2"),
    ("sg13g2_or2_1", "or2"),
    ("sg13g2_mux2_1", "mux2"),
    ("sg13g2_xor2_1", "xor2"),
    ("sg13g2_a21oi_1", "a21oi"),
    ("sg13g2_o21ai_1", "o21ai"),
    ("sg13g2_buf_4", "buf_4"),
)
FLOP_KINDS = ("stall-gated", "ungated", "fabric")
RADIUS_UM = 150.0
INSIDE_UM = 100.0


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return None
    rank = max(1, -(-len(ordered) * share // 100))
    return ordered[int(rank) - 1]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def figure(value):
    return "-" if value is None else f"{value:,.0f}"


# Point grid for radius searches
class Grid:
    def __init__(self, points, pitch):
        self.pitch = pitch
        self.cells = defaultdict(list)
        for point in points:
            self.cells[(int(point[0] // pitch), int(point[1] // pitch))].append(point)

    def within(self, point, radius):
        column, row = int(point[0] // self.pitch), int(point[1] // self.pitch)
        reach = int(radius // self.pitch) + 1
        for x in range(column - reach, column + reach + 1):
            for y in range(row - reach, row + reach + 1):
                for other in self.cells.get((x, y), ()):
                    if distance(point, other) <= radius:
                        return True
        return False


class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.netlist = Netlist(design, masters)
        self.units = design.units
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.net_drivers = {}
        self.net_loads = {}
        for net, items in design.nets.items():
            drivers, loads = [], []
            for inst, pin in items:
                direction = self.netlist.direction(inst, pin)
                if direction == "OUTPUT":
                    drivers.append(inst)
                    if inst != "PIN":
                        self.outputs[inst].append(net)
                elif direction == "INPUT":
                    loads.append(inst)
                    if inst != "PIN":
                        self.inputs[inst].append(net)
            self.net_drivers[net] = drivers
            self.net_loads[net] = loads

    def centre(self, name):
        component = self.design.components[name]
        master = self.masters[component.master]
        return (component.x / self.units + master.width / 2, component.y / self.units + master.height / 2)

    # Nets of each clock
    def clock_nets(self):
        roots = {}
        stack = []
        for port, clock in CLOCK_PORTS.items():
            net = (self.design.pins.get(port) or {}).get("net")
            if net:
                stack.append((net, clock))
        while stack:
            net, clock = stack.pop()
            if net in roots:
                continue
            roots[net] = clock
            for inst, pin in self.design.nets.get(net, ()):
                if inst == "PIN" or self.netlist.direction(inst, pin) != "INPUT":
                    continue
                master = self.design.components[inst].master
                passes = master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))
                if passes or (master == GATE and pin == "CLK"):
                    stack.extend((out, clock) for out in self.outputs[inst])
        return roots

    def clock_of(self, inst, roots):
        for pin in ("CLK", "A_CLK"):
            net = self.design.pin_net.get((inst, pin))
            if net is not None:
                return roots.get(net)
        return None


# Kind of every standard cell
def classify(layout, roots):
    kinds = {}
    for name, component in layout.design.components.items():
        master = layout.masters[component.master]
        base = component.master
        if not base.startswith("sg13g2_") or master.kind.startswith("BLOCK"):
            kinds[name] = "macro"
        elif name.startswith("spare_"):
            kinds[name] = "spare"
        elif base.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
            kinds[name] = "tie"
        elif base.startswith("sg13g2_fill") or "SPACER" in master.kind:
            kinds[name] = "filler"
        elif base.startswith("sg13g2_decap"):
            kinds[name] = "decap"
        elif "ANTENNA" in master.kind:
            kinds[name] = "diode"
        elif "tap" in base or "WELLTAP" in master.kind:
            kinds[name] = "tap"
        elif base.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) and \
                any(net in roots for net in layout.outputs[name]):
            kinds[name] = "clock tree"
        else:
            kinds[name] = "logic"
    return kinds


def unit_by_name(name, clock):
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            if unit in ("FIFO write side", "framer core side") and clock == "fabric":
                return FABRIC_UNIT
            return unit
    return None


def pick(votes):
    return max(votes, key=lambda unit: (votes[unit], -ORDER[unit]))


# Unit of every logic cell
# A cell with a unit's hierarchical name is in that unit, a framer cell on
# fabric_clk on the fabric side. A cell without one takes the unit that most
# of its loads have, nearest loads first, and a cell whose loads reach no
# unit takes it from its drivers in the same way. What is left takes the
# unit of the nearest cell that has one. Taken spares pass the units on
# like logic cells but are not counted in any unit.
def assign_units(layout, kinds, roots):
    unit = {}
    how = {}
    for name, kind in kinds.items():
        if kind not in ("logic", "macro"):
            continue
        clock = layout.clock_of(name, roots)
        if clock is None and layout.design.components[name].master == GATE:
            clock = roots.get(layout.design.pin_net.get((name, "CLK")))
        found = unit_by_name(name, clock)
        if found:
            unit[name] = found
            how[name] = "name"
    pending = {name for name, kind in kinds.items() if kind in ("logic", "taken") and name not in unit}

    for direction in ("loads", "drivers"):
        frontier = set(unit)
        while frontier and pending:
            candidates = set()
            for cell in frontier:
                nets = layout.inputs[cell] if direction == "loads" else layout.outputs[cell]
                for net in nets:
                    ends = layout.net_drivers[net] if direction == "loads" else layout.net_loads[net]
                    candidates.update(end for end in ends if end in pending)
            newly = {}
            for cell in candidates:
                votes = Counter()
                nets = layout.outputs[cell] if direction == "loads" else layout.inputs[cell]
                for net in nets:
                    ends = layout.net_loads[net] if direction == "loads" else layout.net_drivers[net]
                    votes.update(unit[end] for end in ends if end in unit)
                if votes:
                    newly[cell] = pick(votes)
            for cell, found in newly.items():
                unit[cell] = found
                how[cell] = direction
            pending -= set(newly)
            frontier = set(newly)

    if pending:
        placed = [(layout.centre(name), unit[name]) for name in unit if kinds[name] == "logic"]
        for cell in sorted(pending):
            point = layout.centre(cell)
            unit[cell] = min(placed, key=lambda item: distance(item[0], point))[1]
            how[cell] = "place"
    return {name: found for name, found in unit.items() if kinds[name] == "logic"}, how


def flop_kind(parent):
    if parent == 0:
        return "ungated"
    if parent == 1:
        return "fabric"
    return "stall-gated"


# Spares that a change takes
# A spare is taken if the table moves one of its pins or names its output as
# a reference pin. A row on a group gate's GATE opens that group.
def taken_spares(rows, tables):
    cells = set()
    opened = {}
    for row in rows:
        for inst in (row.inst, row.reference_inst):
            cluster, short = cluster_of(inst)
            if cluster is not None and short not in (ENABLE_REGISTER, GROUP_GATE) and not TIE_NAME.fullmatch(short):
                cells.add(inst)
        cluster, short = cluster_of(row.inst)
        if short == GROUP_GATE and row.pin == "GATE" and cluster < len(tables["SPARE_GROUP"]):
            opened[tables["SPARE_GROUP"][cluster]] = row
    return cells, opened


# Spares that the layout shows in use
# An input off the ties of its cluster, an output with loads, or a group
# gate whose enable does not come from its register.
def spares_in_use(layout):
    design = layout.design
    netlist = layout.netlist
    found = set()
    opened = set()
    for name, component in design.components.items():
        cluster, short = cluster_of(name)
        if cluster is None or TIE_NAME.fullmatch(short) or short == ENABLE_REGISTER:
            continue
        master = layout.masters[component.master]
        if short == GROUP_GATE:
            drivers = netlist.drivers(design.pin_net.get((name, "GATE")))
            if [inst for inst, _ in drivers] != [name.replace(GROUP_GATE, ENABLE_REGISTER)]:
                opened.add(cluster)
            continue
        for pin, direction in master.pins.items():
            net = design.pin_net.get((name, pin))
            if direction == "INPUT" and pin not in ("CLK", "RESET_B", "SCD", "SCE"):
                drivers = netlist.drivers(net)
                if len(drivers) != 1 or drivers[0][0] == "PIN" or netlist.master(drivers[0][0]) != TIE:
                    found.add(name)
            elif direction == "OUTPUT" and not short.startswith("flop[") and netlist.loads(net):
                found.add(name)
    return found, opened


def main():
    parser = argparse.ArgumentParser(description="Distance from each unit's logic to the spare cells")
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/spare/eco/route.def"))
    parser.add_argument("--rtl", type=Path, default=Path("build/spare/src/rtl/hdm.sv"),
                        help="top of the release, for the group and parent tables")
    parser.add_argument("--lef", type=Path, action="append",
                        help="cell views (default: the kit's standard cells and SRAMs)")
    parser.add_argument("--radius", type=float, default=RADIUS_UM,
                        help="reach of a metal-only change, um (default: 150)")
    parser.add_argument("--taken", type=Path,
                        help="pin table of a metal-only change, whose spares are left out of the reach")
    parser.add_argument("--out", type=Path, help="report file")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Layout and tables
    try:
        for path in (arguments.def_file, arguments.rtl, arguments.taken):
            if path is not None and not path.is_file():
                raise ReadError(f"{path} is missing")
        taken_rows = read_taken(arguments.taken) if arguments.taken else None
        design = read_def(arguments.def_file)
        lefs = arguments.lef or [CELL_LEF] + sorted(SRAM_LEF.glob("*.lef"))
        used = {component.master for component in design.components.values()}
        masters, _ = read_lef(lefs, used)
        unknown = sorted(used - set(masters))
        if unknown:
            raise ReadError(f"no cell view for {len(unknown)} masters: {', '.join(unknown[:5])}")
        unplaced = [name for name, component in design.components.items() if component.x is None]
        if unplaced:
            raise ReadError(f"{len(unplaced)} components are not placed, {unplaced[0]} among them")
        tables = read_tables(arguments.rtl)
    except (ReadError, OSError, ValueError, IndexError) as error:
        say(f"spare reach: cannot read the inputs: {error}")
        say("FAIL")
        write_report(arguments.out)
        sys.exit(1)
    say(f"Reach of the spare cells in {arguments.def_file}")
    say(f"{len(design.components)} components, {len(design.nets)} nets, read in {time.monotonic() - started:.1f} s")

    # Taken spares
    layout = Layout(design, masters)
    taken = set()
    opened = {}
    unlisted = []
    if taken_rows:
        taken, opened = taken_spares(taken_rows, tables)
        in_use, gates_opened = spares_in_use(layout)
        unlisted = [f"{name} is in use in the layout but not in the table" for name in sorted(in_use - taken)]
        unlisted += [f"{name} is in the table but not in use in the layout" for name in sorted(taken - in_use)]
        opened_clusters = {tables["SPARE_GATE_CLUSTER"][group] for group in opened}
        unlisted += [f"the gate of cluster {cluster} is opened in the layout but not in the table"
                     for cluster in sorted(gates_opened - opened_clusters)]
        unlisted += [f"the gate of cluster {cluster} is opened in the table but not in the layout"
                     for cluster in sorted(opened_clusters - gates_opened)]
        clusters = sorted({cluster_of(name)[0] for name in taken})
        members = {group: " ".join(str(index) for index, value in enumerate(tables["SPARE_GROUP"]) if value == group)
                   for group in opened}
        groups = ", ".join(f"group {group} (clusters {members[group]})" for group in sorted(opened)) or "none"
        say(textwrap.fill(
            f"Spares taken in {arguments.taken}: {len(taken)} cells in clusters "
            f"{', '.join(str(cluster) for cluster in clusters)}, "
            f"{sum(1 for name in taken if cluster_of(name)[1].startswith('flop['))} of them flops. They are left out "
            f"of every table below. Groups whose clock runs: {groups}. Their free flops are counted as clocked "
            "flops too, because the next change can take them without opening a gate.", 110))
    say()

    # Cells and their units
    roots = layout.clock_nets()
    kinds = classify(layout, roots)
    kinds.update({name: "taken" for name in taken})
    units, how = assign_units(layout, kinds, roots)
    cells = defaultdict(list)
    members_of = defaultdict(list)
    for name, found in sorted(units.items()):
        cells[found].append(layout.centre(name))
        members_of[found].append(name)
    counted = Counter(kinds.values())
    say("Standard cells by kind: " + ", ".join(f"{kind} {counted[kind]:,}" for kind in
                                               ("logic", "spare") + (("taken",) if taken else ())
                                               + ("tie", "clock tree", "filler", "decap", "diode", "tap")))
    say(textwrap.fill(
        "A logic cell is in the unit of its hierarchical name, if it has one, and a framer register or gate on "
        "fabric_clk is on the framer's fabric side. Any other logic cell takes the unit that most of its nearest "
        "loads have, counted back from the registers, SRAMs and gates one cell stage at a time. If its loads reach "
        "no unit, it takes the unit of its drivers in the same way, and what is still left takes the unit of the "
        "nearest cell that has one. Distances are Manhattan, between cell centres, in um.", 110))
    say()
    rows = []
    methods = Counter((units[name], how[name]) for name in units)
    for name, clock in UNITS:
        rows.append([name, f"{clock}_clk", f"{len(cells[name]):,}"]
                    + [f"{methods[(name, method)]:,}" for method in ("name", "loads", "drivers", "place")])
    rows.append(["all", "", f"{len(units):,}"]
                + [f"{sum(count for (_, method), count in methods.items() if method == wanted):,}"
                   for wanted in ("name", "loads", "drivers", "place")])
    say(table(["unit", "clock", "logic cells", "by name", "by loads", "by drivers", "by place"], rows))
    say()

    # Spare clusters, flops and gates
    members = defaultdict(list)
    for name in design.components:
        found = CLUSTER_NAME.fullmatch(name)
        if found:
            members[int(found.group(1))].append((found.group(2), name))
    centres = {}
    flops = {kind: [] for kind in FLOP_KINDS}
    spares = []
    used = []
    gate_kinds = dict(SPARE_KINDS)
    for cluster, names in sorted(members.items()):
        boxes = []
        for _, name in names:
            component = design.components[name]
            master = masters[component.master]
            x, y = component.x / design.units, component.y / design.units
            boxes.append((x, y, x + master.width, y + master.height))
        centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        if cluster >= len(tables["SPARE_GROUP"]):
            continue
        kind = flop_kind(tables["SPARE_PARENT"][tables["SPARE_GROUP"][cluster]])
        for short, name in names:
            found = spares if name not in taken else used
            if short.startswith("flop["):
                found.append((layout.centre(name), f"{kind} flop", cluster))
                if name in taken:
                    continue
                flops[kind].append((layout.centre(name), cluster))
                if tables["SPARE_GROUP"][cluster] in opened:
                    spares.append((layout.centre(name), "clocked flop", cluster))
            elif short not in (ENABLE_REGISTER, GROUP_GATE) and not TIE_NAME.fullmatch(short):
                master = design.components[name].master
                found.append((layout.centre(name), gate_kinds.get(master, master), cluster))

    # Nearest cluster and flop
    empty = [name for name, _ in UNITS if not cells[name]]
    rows = []
    farthest = []
    for name, clock in UNITS:
        points = cells[name]
        if not points:
            rows.append([name, "0"] + ["-"] * 8)
            farthest.append([name] + ["-"] * 6)
            continue
        nearest = [min(distance(point, centre) for centre in centres.values()) for point in points] \
            if centres else []
        row = [name, f"{len(points):,}", figure(max(nearest, default=None)), figure(percentile(nearest, 95))]
        worst = [name]
        if nearest:
            index = nearest.index(max(nearest))
            worst += [members_of[name][index], how[members_of[name][index]], figure(nearest[index])]
        for kind in FLOP_KINDS:
            places = [place for place, _ in flops[kind]]
            if (kind == "fabric") != (clock == "fabric") or not places:
                row += ["-", "-"]
                continue
            found = [min(distance(point, place) for place in places) for point in points]
            row += [figure(max(found)), figure(percentile(found, 95))]
            if kind != "ungated":
                index = found.index(max(found))
                worst += [members_of[name][index], how[members_of[name][index]], figure(found[index])]
        rows.append(row)
        farthest.append(worst + ["-"] * (7 - len(worst)))
    free = "free " if taken_rows else ""
    say(f"Distance from each logic cell to the nearest cluster centre and to the nearest {free}spare flop on the "
        "unit's clock, um")
    say(table(["unit", "cells", "cluster max", "p95", "stall-gated max", "p95", "ungated max", "p95",
               "fabric max", "p95"], rows))
    say()
    say(f"Farthest logic cell of each unit from a cluster centre and from a {free}stall-gated spare flop (fabric "
        "on the fabric side), with the rule that put it in the unit")
    say(table(["unit", "from a cluster", "rule", "um", "from a flop", "rule", "um"], farthest))
    say()

    # Clusters of each unit
    # A cluster is inside the unit that has most logic cells within
    # INSIDE_UM of its centre, else nearest to the unit of its nearest cell.
    grids = {name: Grid(points, RADIUS_UM) for name, points in cells.items()}
    owner = {}
    placed = [(layout.centre(name), found) for name, found in units.items()]
    for cluster, centre in centres.items():
        around = Counter(found for point, found in placed if distance(point, centre) <= INSIDE_UM)
        if around:
            owner[cluster] = (pick(around), "inside")
        else:
            owner[cluster] = (min(placed, key=lambda item: distance(item[0], centre))[1], "nearest")
    rows = []
    for name, _ in UNITS:
        inside = sorted(cluster for cluster, (found, how_found) in owner.items()
                        if found == name and how_found == "inside")
        nearest = sorted(cluster for cluster, (found, how_found) in owner.items()
                         if found == name and how_found == "nearest")
        counts = Counter(kind for kind in FLOP_KINDS for _, cluster in flops[kind] if owner[cluster][0] == name)
        rows.append([name, len(inside), len(nearest)] + [counts[kind] for kind in FLOP_KINDS]
                    + [" ".join(str(cluster) for cluster in inside + nearest) or "-"])
    say(f"Clusters inside a unit (most logic cells within {INSIDE_UM:g} um of the centre) or nearest to it, "
        f"and their {free}spare flops by kind")
    say(table(["unit", "inside", "nearest"] + list(FLOP_KINDS) + ["clusters"], rows))
    say()

    # Spares within reach
    flop_columns = [f"{kind} flop" for kind in FLOP_KINDS]
    columns = flop_columns + (["clocked flop"] if opened else []) + [short for _, short in SPARE_KINDS]
    lines = []
    for name, _ in UNITS:
        grid = grids.get(name)
        reached = [(kind, cluster) for point, kind, cluster in spares if grid and grid.within(point, arguments.radius)]
        counts = Counter(kind for kind, _ in reached)
        lines.append([name, len({cluster for _, cluster in reached})] + [counts[column] for column in columns])
    if taken_rows:
        say(f"Free spare cells within {arguments.radius:g} um of a unit's logic cells, by kind, which the next "
            "change can still take")
    else:
        say(f"Spare cells within {arguments.radius:g} um of a unit's logic cells, by kind")
    say(table(["unit", "clusters"] + columns, lines))
    say()

    # Taken spares within reach
    if taken_rows:
        columns = flop_columns + [short for _, short in SPARE_KINDS]
        lines = []
        for name, _ in UNITS:
            grid = grids.get(name)
            reached = [(kind, cluster) for point, kind, cluster in used
                       if grid and grid.within(point, arguments.radius)]
            counts = Counter(kind for kind, _ in reached)
            clusters = " ".join(str(cluster) for cluster in sorted({cluster for _, cluster in reached}))
            lines.append([name, clusters or "-"] + [counts[column] for column in columns])
        say(f"Spare cells taken by the change within {arguments.radius:g} um of a unit's logic cells, by kind")
        say(table(["unit", "clusters"] + columns, lines))
        say()
        for problem in unlisted:
            say(problem)
        if unlisted:
            say()

    if empty or not centres or unlisted:
        what = [f"no logic cell in {', '.join(empty)}"] if empty else []
        what += [] if centres else ["no spare cluster in the layout"]
        what += [f"{len(unlisted)} differences between the table and the layout's spares in use"] if unlisted else []
        say(f"FAIL: {'; '.join(what)}, {time.monotonic() - started:.1f} s")
        write_report(arguments.out)
        sys.exit(1)
    say(f"PASS: {len(units):,} logic cells in {len(UNITS)} units, {len(centres)} clusters, "
        f"{time.monotonic() - started:.1f} s")
    write_report(arguments.out)


if __name__ == "__main__":
    main()
