#!/usr/bin/env python3
"""ECO 2 on spare cells: the nets it takes from release 1.2, the spare assignment and the edits of one revision."""
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from design_files import Def, InputError, flow_settings, read_lefs, spare_group  # noqa: E402
from eco2_nets import Netlist, read_liberty, read_targets, solve  # noqa: E402

SETTINGS = ("TECH_LEF", "SC_LEF", "LIB_FILES", "SCAN_FLOP", "ECO2_CHAIN_AFTER", "ECO2_CLOCK")
MASTER_SUFFIX = "_ASAP7_75t_L"
FLOP = "SDFHx1"
SPARE_SUFFIXES = {"NAND2x1": ("nand2_0", "nand2_1"), "NOR2x1": ("nor2_0", "nor2_1"), "INVx1": ("inv_0", "inv_1"),
                  "AOI22x1": ("aoi22",), "OAI22x1": ("oai22",), "XOR2x1": ("xor2",), "BUFx4": ("buf",),
                  FLOP: ("flop",)}
OUTPUT_PINS = ("Y", "QN")


# The patch

class Cell:
    def __init__(self, name, master, pins):
        self.name, self.master, self.pins = name, master, pins

    def inputs(self):
        return {pin: source for pin, source in self.pins.items() if pin not in OUTPUT_PINS}

    def output(self):
        return next((pin, net) for pin, net in self.pins.items() if pin in OUTPUT_PINS)


def read_cells(path):
    cells = []
    rewires = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "rewire":
            if len(words) != 3:
                raise InputError(f"{path}:{number}: rewire takes INSTANCE/PIN and a net")
            rewires.append((words[1], words[2]))
            continue
        if len(words) < 3 or words[1] not in SPARE_SUFFIXES or any("=" not in word for word in words[2:]):
            raise InputError(f"{path}:{number}: can't read '{line.strip()}'")
        cells.append(Cell(words[0], words[1], dict(word.split("=", 1) for word in words[2:])))
    names = [cell.name for cell in cells]
    if len(set(names)) != len(names):
        raise InputError(f"{path}: a patch cell is named twice")
    return cells, rewires


# One revision's release 1.2 layout

class Layout:
    def __init__(self, path, lef, functions, sequential):
        self.layout = Def(path)
        self.lef = lef
        instances = {}
        for net, connections in self.layout.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    component = self.layout.components[instance]
                    instances.setdefault(instance, (component.master, {}))[1][pin] = net
        self.netlist = Netlist(instances, functions, sequential)

    def centre(self, instance):
        component = self.layout.components[instance]
        x1, y1, x2, y2 = self.layout.box(component, self.lef)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def net_of(self, reference):
        instance, _, pin = reference.rpartition("/")
        pins = self.netlist.instances.get(instance, (None, {}))[1]
        if pin not in pins:
            raise InputError(f"{self.layout.path}: no net on {reference}")
        return pins[pin]

    def driver_point(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise InputError(f"{self.layout.path}: {net} has no driving cell")
        return self.centre(driver[0])


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centroid(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def clock_leaves(layout, clock):
    """Nets of the clock's tree that reach flop clock pins through buffers and inverters alone."""
    leaves = []
    seen = set()
    nets = [clock]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = layout.netlist.loads.get(net, [])
        if any(layout.netlist.instances[name][0].startswith(FLOP) and pin == "CLK" for name, pin in sinks):
            leaves.append(net)
        for name, pin in sinks:
            master = layout.netlist.instances[name][0]
            if re.match(r"(BUF|CKINV|INV)", master) and pin == "A":
                nets.append(layout.netlist.instances[name][1]["Y"])
    return sorted(leaves)


# Resolve: the nets of one revision that the patch reads

def resolve(arguments):
    settings = flow_settings(SETTINGS)
    functions, sequential = read_liberty(settings["LIB_FILES"].split())
    lef = read_lefs([settings["TECH_LEF"], *settings["SC_LEF"].split()])
    layout = Layout(arguments.layout, lef, functions, sequential)
    cells, rewires = read_cells(arguments.cells)
    targets = dict(read_targets(arguments.functions))

    used = {source[1:] for cell in cells for source in cell.inputs().values() if source.startswith("@")}
    unknown = used - set(targets)
    if unknown:
        raise InputError(f"{arguments.cells}: no function {', '.join(sorted(unknown))} in {arguments.functions}")

    # Each function from the proved net with the fewest loads, driven by a logic cell or a port
    # buffer, never the port itself or a hold delay cell
    resolved = {"layout": str(arguments.layout), "functions": {}, "proofs": {}, "pins": {}}
    for name in sorted(used):
        equal, _ = solve(layout.netlist, name, targets[name])
        candidates = []
        for net in equal:
            driver = layout.netlist.driver.get(net)
            if driver is None:
                continue
            master = layout.netlist.instances[driver[0]][0]
            if master.startswith(("HB", "TIE")) or driver[0].startswith("spare_"):
                continue
            candidates.append((len(layout.netlist.loads.get(net, [])), net, driver[0], master))
        if not candidates:
            raise InputError(f"{arguments.layout}: no net equals {name} = {targets[name]}")
        candidates.sort()
        resolved["functions"][name] = candidates[0][1]
        resolved["proofs"][name] = [f"{net} ({master} {driver}, {loads} loads)" for loads, net, driver, master in candidates]
        print(f"{name}: {candidates[0][1]} of {len(candidates)} proved equal")

    references = {source[1:] for cell in cells for source in cell.inputs().values() if source.startswith("%")}
    references |= {pin for pin, _ in rewires}
    for reference in sorted(references):
        resolved["pins"][reference] = layout.net_of(reference)

    resolved["leaves"] = clock_leaves(layout, settings["ECO2_CLOCK"])
    if not resolved["leaves"]:
        raise InputError(f"{arguments.layout}: no ungated leaf net of {settings['ECO2_CLOCK']}")
    after = settings["ECO2_CHAIN_AFTER"]
    if after not in layout.netlist.instances:
        raise InputError(f"{arguments.layout}: no chain flop {after}")
    resolved["chain_after"] = after
    Path(arguments.output).write_text(json.dumps(resolved, indent=1) + "\n")


# Assign: one spare of each patch cell's type, the same instance in both revisions

def anchors(layout, resolved, cell, placed, cells):
    """Points of what a patch cell connects to: released drivers and pins, and placed patch cells."""
    points = []
    for source in cell.inputs().values():
        if source.startswith("@"):
            points.append(layout.driver_point(resolved["functions"][source[1:]]))
        elif source.startswith("%"):
            points.append(layout.driver_point(resolved["pins"][source[1:]]))
        else:
            points.extend(placed[other.name] for other in cells if other.output()[1] == source and other.name in placed)
    net = cell.output()[1]
    for other in cells:
        if other.name in placed and net in other.inputs().values():
            points.append(placed[other.name])
    for reference, patch_net in resolved["rewires"]:
        if patch_net == net:
            points.append(layout.centre(reference.rpartition("/")[0]))
    return points


def assign(arguments):
    settings = flow_settings(SETTINGS)
    functions, sequential = read_liberty(settings["LIB_FILES"].split())
    lef = read_lefs([settings["TECH_LEF"], *settings["SC_LEF"].split()])
    cells, rewires = read_cells(arguments.cells)
    revisions = []
    for layout_path, resolved_path in zip(arguments.layouts, arguments.resolved):
        layout = Layout(layout_path, lef, functions, sequential)
        resolved = json.loads(Path(resolved_path).read_text())
        resolved["rewires"] = rewires
        revisions.append((layout, resolved))

    # Free spares of each type whose group name stands in every revision
    free = {}
    for master, suffixes in SPARE_SUFFIXES.items():
        names = None
        for layout, _ in revisions:
            here = {name for name, component in layout.layout.components.items()
                    if spare_group(name) and spare_group(name)[1] in suffixes and component.master == master + MASTER_SUFFIX}
            names = here if names is None else names & here
        free[master] = sorted(names)

    placed = [dict() for _ in revisions]
    chosen = {}
    worst = {}

    def take(cell, score):
        best = min(free[cell.master], key=lambda spare: (score(spare), spare))
        free[cell.master].remove(best)
        taken_group = spare_group(best)[0]
        if cell.master == FLOP:
            free[FLOP] = [spare for spare in free[FLOP] if spare_group(spare)[0] != taken_group]
        chosen[cell.name] = best
        for index, (layout, _) in enumerate(revisions):
            placed[index][cell.name] = layout.centre(best)

    # Flops first, by the distance to the nearest ungated clock leaf's driver and to the logic
    logic = []
    for layout, resolved in revisions:
        points = [layout.driver_point(net) for net in resolved["functions"].values()]
        points += [layout.centre(reference.rpartition("/")[0]) for reference, _ in rewires]
        logic.append(centroid(points))
    leaf_drivers = [[layout.driver_point(net) for net in resolved["leaves"]] for layout, resolved in revisions]
    for cell in (cell for cell in cells if cell.master == FLOP):
        def flop_score(spare):
            return max(min(distance(layout.centre(spare), point) for point in leaf_drivers[index])
                       + distance(layout.centre(spare), logic[index])
                       for index, (layout, _) in enumerate(revisions))
        take(cell, flop_score)

    # Gates in the order of the patch, then each again with all its neighbours placed
    def gate_score(cell):
        def score(spare):
            values = []
            for index, (layout, resolved) in enumerate(revisions):
                points = anchors(layout, resolved, cell, placed[index], cells)
                values.append(distance(layout.centre(spare), centroid(points)) if points else 0.0)
            return max(values)
        return score

    gates = [cell for cell in cells if cell.master != FLOP]
    for cell in gates:
        take(cell, gate_score(cell))
    for cell in gates:
        free[cell.master].append(chosen.pop(cell.name))
        for index in range(len(revisions)):
            del placed[index][cell.name]
        take(cell, gate_score(cell))

    for cell in cells:
        values = []
        for index, (layout, resolved) in enumerate(revisions):
            points = anchors(layout, resolved, cell, placed[index], cells)
            if cell.master == FLOP:
                points = [logic[index]]
            values.append(distance(placed[index][cell.name], centroid(points)))
        worst[cell.name] = values

    with open(arguments.output, "w", newline="") as handle:
        handle.write("# Generated by make eco2-assignment (scripts/eco2_patch.py assign) from both revisions' release 1.2 layouts\n")
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(["cell", "type", "spare", "distance_a_um", "distance_b_um"])
        for cell in cells:
            table.writerow([cell.name, cell.master + MASTER_SUFFIX, chosen[cell.name]]
                           + [f"{value:.2f}" for value in worst[cell.name]])
    print(f"{len(cells)} patch cells, the farthest {max(max(values) for values in worst.values()):.2f} um from its logic")


# Edits of one revision, as lines for the stage

def edits(arguments):
    cells, rewires = read_cells(arguments.cells)
    resolved = json.loads(Path(arguments.resolved).read_text())
    with open(arguments.assignment) as handle:
        table = {row["cell"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    if sorted(table) != sorted(cell.name for cell in cells):
        raise InputError(f"{arguments.assignment} does not list exactly the patch cells")
    spares = [row["spare"] for row in table.values()]
    if len(set(spares)) != len(spares):
        raise InputError(f"{arguments.assignment}: a spare is assigned twice")

    def net(source):
        if source.startswith("@"):
            return resolved["functions"][source[1:]]
        if source.startswith("%"):
            return resolved["pins"][source[1:]]
        return "eco2_" + source

    lines = []
    for cell in cells:
        row = table[cell.name]
        if row["type"] != cell.master + MASTER_SUFFIX:
            raise InputError(f"{arguments.assignment}: {cell.name} is {row['type']}, the patch has {cell.master}")
        for pin, source in cell.pins.items():
            lines.append(f"connect {row['spare']} {pin} {net(source)}")
        if cell.master == FLOP:
            lines.append(f"flop {row['spare']} {cell.name}")
    for reference, patch_net in rewires:
        instance, _, pin = reference.rpartition("/")
        lines.append(f"connect {instance} {pin} {net(patch_net)}")
    flops = [table[cell.name]["spare"] for cell in cells if cell.master == FLOP]
    lines.append(f"chain {resolved['chain_after']} {' '.join(flops)}")
    lines.append(f"leaves {' '.join(resolved['leaves'])}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")


# Registers: each used spare flop and the register of the reference netlist that it stands for

def registers(arguments):
    with open(arguments.assignment) as handle:
        table = {row["cell"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    text = Path(arguments.netlist).read_text()
    pairs = []
    for entry in arguments.registers:
        cell, _, register = entry.partition(":")
        if cell not in table or not table[cell]["type"].startswith(FLOP):
            raise InputError(f"{arguments.assignment}: no flop {cell}")
        found = sorted(set(re.findall(rf"\\({re.escape(register)}\$\S*)\s", text)))
        if len(found) != 1:
            raise InputError(f"{arguments.netlist}: register {register} matches {len(found)} flops")
        pairs.append(f"{table[cell]['spare']}={found[0]}")
    print("\n".join(pairs))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("resolve")
    command.add_argument("layout")
    command.add_argument("--functions", default="eco/eco2_functions.txt")
    command.add_argument("--cells", default="eco/eco2_cells.txt")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("assign")
    command.add_argument("--layouts", nargs=2, required=True)
    command.add_argument("--resolved", nargs=2, required=True)
    command.add_argument("--cells", default="eco/eco2_cells.txt")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("edits")
    command.add_argument("resolved")
    command.add_argument("--cells", default="eco/eco2_cells.txt")
    command.add_argument("--assignment", default="eco/eco2_assignment.csv")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("registers")
    command.add_argument("netlist")
    command.add_argument("registers", nargs="+", metavar="CELL:REGISTER")
    command.add_argument("--assignment", default="eco/eco2_assignment.csv")
    arguments = parser.parse_args()
    try:
        {"resolve": resolve, "assign": assign, "edits": edits, "registers": registers}[arguments.command](arguments)
    except InputError as error:
        sys.exit(f"eco2_patch: {error}")


if __name__ == "__main__":
    main()
