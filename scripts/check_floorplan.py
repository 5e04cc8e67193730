#!/usr/bin/env python3
"""Floorplan, pin, scan chain and layer check of a placed stereo_occ layout."""

import argparse
import fnmatch
import math
import sys
import tomllib

import numpy as np

from design_files import ROOT, Def, InputError, Netlist, read_lefs, flow_settings, trace_chains, \
    clock_port, read_assignment, spare_flops, used_spare_flops, sequential_cells, CLOCK_GATE_CELL, DEF_TO_LEF_NAME

UTILIZATION_TARGET = {"a": 52, "b": 57}
# The outline is sized on the scan netlist (flops swapped, chains stitched, ports buffered), and
# the placed design, repair buffers included, must still round to the target in whole percent.

MACRO_EAST_CLEARANCE = 20.0
EDGE_PIN_SHARE = 0.85
LEGAL_ORIENTATIONS = {"N", "FN", "FS", "S"}
SYNC_FIRST_STAGE = "*u_*sync*.sample*"
# Shift time follows the longest chain, so the core chains may differ by at most 1% of it.
CHAIN_SPREAD = 0.01
CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "hclk"
PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
# Coordinates agree within a nanometre and a half, the DEF unit plus rounding
SNAP = 0.0015
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# First match wins
PIN_SIDES = [
    ("core_clk", "southwest"), ("hclk", "southwest"),
    ("pix_*", "west"), ("frame_sync", "west"), ("core_rst_n", "west"),
    ("res_*", "east"),
    ("irq", "north"), ("h*", "north"),
    ("scan_en", "south"), ("test_mode", "south"), ("scan_in*", "south"), ("scan_out*", "south"),
]

SETTINGS = ["DESIGN_TOP", "TECH_LEF", "SC_LEF", "MACRO_LEFS", "CORE_WIDTH", "CORE_HEIGHT", "REVB_CORE_WIDTH",
            "CORE_MARGIN", "WEST_STRIP", "PIN_CHANNEL", "MACRO_HALO", "SCAN_FLOP", "SCAN_SOURCE_FLOP",
            "SCAN_CORE_CHAINS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, kind, items, limit=6):
        items = list(items)
        for item in items[:limit]:
            self.failures.append(f"{kind}: {item}")
        if len(items) > limit:
            self.failures.append(f"{kind}: ... and {len(items) - limit} more")


def pin_edges(pin, die):
    edges = set()
    for layer, x1, y1, x2, y2 in pin.shapes:
        if x1 <= die[0] + SNAP:
            edges.add("west")
        if x2 >= die[2] - SNAP:
            edges.add("east")
        if y1 <= die[1] + SNAP:
            edges.add("south")
        if y2 >= die[3] - SNAP:
            edges.add("north")
    return edges


def pin_box(pin):
    return (min(shape[1] for shape in pin.shapes), min(shape[2] for shape in pin.shapes),
            max(shape[3] for shape in pin.shapes), max(shape[4] for shape in pin.shapes))


def macro_pin_edges(macro):
    """Edges of a macro, in its own frame, that hold its signal pins."""
    edges = set()
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin.rects:
            if x1 <= SNAP:
                edges.add("west")
            elif x2 >= macro.width - SNAP:
                edges.add("east")
            elif y1 <= SNAP:
                edges.add("south")
            elif y2 >= macro.height - SNAP:
                edges.add("north")
    return edges


def turn_edge(edge, orient):
    flips = {"N": {}, "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
             "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"}}
    return flips.get(orient, {}).get(edge, edge)


def room_beside(box, edge, others, core):
    """Free width from an edge of a memory to the next memory or the core boundary."""
    x1, y1, x2, y2 = box
    if edge in ("east", "west"):
        facing = [other for other in others if other[1] < y2 and other[3] > y1]
    else:
        facing = [other for other in others if other[0] < x2 and other[2] > x1]
    if edge == "east":
        return min([other[0] - x2 for other in facing if other[0] >= x2 - SNAP] + [core[2] - x2])
    if edge == "west":
        return min([x1 - other[2] for other in facing if other[2] <= x1 + SNAP] + [x1 - core[0]])
    if edge == "north":
        return min([other[1] - y2 for other in facing if other[1] >= y2 - SNAP] + [core[3] - y2])
    return min([y1 - other[3] for other in facing if other[3] <= y1 + SNAP] + [y1 - core[1]])


def check_outline(layout, settings, revision, report):
    margin = float(settings["CORE_MARGIN"])
    width = float(settings["CORE_WIDTH"] if revision == "a" else settings["REVB_CORE_WIDTH"])
    height = float(settings["CORE_HEIGHT"])
    die = layout.die
    if abs(die[2] - die[0] - width - 2 * margin) > SNAP or abs(die[3] - die[1] - height - 2 * margin) > SNAP:
        report.fail("outline", [f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, settings give "
                                f"{width + 2 * margin:.3f} x {height + 2 * margin:.3f} um for revision {revision.upper()}"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    outside = [row[0] for row in layout.rows
               if row[1] < core[0] - SNAP or row[2] < core[1] - SNAP or row[1] + row[3] > core[2] + SNAP]
    report.fail("outline", [f"row {name} lies outside the core" for name in outside])
    return core


def check_cells(layout, lef, core, revision, report, routed=False):
    unknown = sorted({component.master for component in layout.components.values()
                      if component.master not in lef.macros})
    report.fail("cells", [f"no LEF for master {name}" for name in unknown])
    macros, cells, physical = [], [], []
    for component in layout.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            continue
        if macro.kind.startswith("BLOCK"):
            macros.append(component)
        elif macro.kind.startswith(PHYSICAL_ONLY):
            physical.append(component)
        elif macro.kind.startswith("CORE"):
            cells.append(component)
        else:
            report.fail("cells", [f"{component.name} is of class {macro.kind}"])
    unplaced = [component.name for component in cells + macros if component.status == "UNPLACED"]
    report.fail("cells", [f"{name} is not placed" for name in unplaced])

    cell_area = sum(lef.macros[component.master].area() for component in cells)
    macro_area = sum(lef.macros[component.master].area() for component in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = UTILIZATION_TARGET[revision]
    print(f"utilization {utilization:.2f}% of {core_area:.1f} um2 (cells {cell_area:.1f} um2 in {len(cells)}, "
          f"memories {macro_area:.1f} um2 in {len(macros)}, {len(physical)} physical-only cells left out), "
          f"target {target}%")
    if routed:
        print("utilization not judged: its target is the placed design's, and an ECO keeps that placement")
    elif math.floor(utilization + 0.5) != target:
        report.fail("utilization", [f"{utilization:.2f}% does not round to {target}%"])
    return macros, cells + physical


def check_macros(layout, lef, settings, core, macros, cells, report):
    if not macros:
        report.fail("memories", ["the layout has no memories"])
        return
    margin = float(settings["CORE_MARGIN"])
    revb_east = layout.die[0] + float(settings["REVB_CORE_WIDTH"]) + 2 * margin
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["PIN_CHANNEL"])
    west_strip = float(settings["WEST_STRIP"])
    boxes = {component.name: layout.box(component, lef) for component in macros}

    # Orientation and east limit
    rotated = [f"{component.name} is {DEF_TO_LEF_NAME.get(component.orient, component.orient)}"
               for component in macros if component.orient not in LEGAL_ORIENTATIONS]
    report.fail("memory orientation", rotated)
    limit = revb_east - MACRO_EAST_CLEARANCE
    east_end = max(box[2] for box in boxes.values())
    late = [f"{name} ends at {box[2]:.3f} um, east of {limit:.3f} um" for name, box in boxes.items()
            if box[2] > limit + SNAP]
    report.fail("memory east limit", late)
    west_end = min(box[0] for box in boxes.values())
    if west_end < core[0] + west_strip - SNAP:
        report.fail("west strip", [f"a memory starts {west_end - core[0]:.3f} um from the core edge, "
                                   f"inside the {west_strip} um strip"])

    # Halo
    cell_boxes = np.array([layout.box(component, lef) for component in cells]) if cells else np.zeros((0, 4))
    intruders = []
    for name, (x1, y1, x2, y2) in boxes.items():
        inside = ((cell_boxes[:, 0] < x2 + halo - SNAP) & (cell_boxes[:, 2] > x1 - halo + SNAP)
                  & (cell_boxes[:, 1] < y2 + halo - SNAP) & (cell_boxes[:, 3] > y1 - halo + SNAP))
        if inside.any():
            intruders.append(f"{int(inside.sum())} cells within {halo} um of {name}")
    report.fail("memory halo", intruders)

    # Every memory's pin edge faces a channel
    blocked = []
    narrowest = math.inf
    for component in macros:
        box = boxes[component.name]
        for edge in macro_pin_edges(lef.macros[component.master]):
            edge = turn_edge(edge, component.orient)
            room = room_beside(box, edge, boxes.values(), core)
            narrowest = min(narrowest, room)
            if room < channel - SNAP:
                blocked.append(f"{component.name} has its pins on the {edge} edge facing {room:.3f} um")
    report.fail("memory pins", blocked)

    orientations = {}
    for component in macros:
        name = DEF_TO_LEF_NAME.get(component.orient, component.orient)
        orientations[name] = orientations.get(name, 0) + 1
    print(f"memories {len(macros)} ({', '.join(f'{name} {count}' for name, count in sorted(orientations.items()))}), "
          f"east end {east_end:.3f} um against {limit:.3f} um, pin edges face {narrowest:.3f} um or more, "
          f"halo {halo} um")


def check_pins(layout, settings, report):
    die = layout.die
    margin = float(settings["CORE_MARGIN"])
    revb_width = float(settings["REVB_CORE_WIDTH"]) + 2 * margin
    edge_limit = die[0] + EDGE_PIN_SHARE * revb_width
    corner_reach = margin + float(settings["WEST_STRIP"])
    misplaced, unknown, late, far = [], [], [], []
    last_north_south = -math.inf
    clock_distance = 0.0
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            misplaced.append(f"{pin.name} has no shape")
            continue
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(pin.name, pattern)), None)
        if side is None:
            unknown.append(f"{pin.name} has no side rule")
            continue
        edges = pin_edges(pin, die)
        x1, y1, x2, y2 = pin_box(pin)
        if side == "southwest":
            distance = max((x1 + x2) / 2 - die[0], (y1 + y2) / 2 - die[1])
            clock_distance = max(clock_distance, distance)
            if not edges & {"south", "west"}:
                misplaced.append(f"{pin.name} is on the {'/'.join(sorted(edges)) or 'inside'} edge, not at the southwest corner")
            elif distance > corner_reach + SNAP:
                far.append(f"{pin.name} lies {distance:.3f} um from the southwest corner, more than {corner_reach:.2f} um")
        elif side not in edges:
            misplaced.append(f"{pin.name} is on the {'/'.join(sorted(edges)) or 'inside'} edge, not {side}")
        if edges & {"north", "south"}:
            last_north_south = max(last_north_south, x2)
            if x2 > edge_limit + SNAP:
                late.append(f"{pin.name} reaches {x2:.3f} um, east of {edge_limit:.3f} um")
    report.fail("pin side", misplaced)
    report.fail("pin side", unknown)
    report.fail("clock entry", far)
    report.fail("pin east limit", late)
    signals = sum(pin.use not in ("POWER", "GROUND") for pin in layout.pins.values())
    print(f"pins {signals} checked for sides, north and south pins end at {last_north_south:.3f} um "
          f"against {edge_limit:.3f} um (85% of revision B), clocks {clock_distance:.3f} um from the corner "
          f"against {corner_reach:.2f} um")


def check_layers(layout, lef, settings, limits, report):
    layers = lef.routing_layers
    top_signal = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    for name in (top_signal, top_supply, settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]):
        if name not in layers:
            report.fail("layers", [f"{name} is no routing layer of the technology LEF"])
            return
    level = {name: index for index, name in enumerate(layers)}
    if level[settings["MAX_ROUTING_LAYER"]] > level[top_signal]:
        report.fail("layers", [f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} is above {top_signal}"])
    high = [f"signal wires on {layer}" for layer in layout.net_layers
            if layer not in level or level[layer] > level[top_signal]]
    report.fail("layers", high)
    supply_only = [name for name in layers if level[top_signal] < level[name] <= level[top_supply]]
    missing = [name for name in supply_only if name not in layout.special_layers]
    report.fail("layers", [f"no supply straps on {name}" for name in missing])
    above = [name for name in layout.special_layers if name in level and level[name] > level[top_supply]]
    report.fail("layers", [f"supply wires on {name}, above {top_supply}" for name in above])
    supplies = [pin for pin in layout.pins.values() if pin.use in ("POWER", "GROUND")]
    if {pin.use for pin in supplies} != {"POWER", "GROUND"}:
        report.fail("layers", ["the layout lacks a power or a ground pin"])
    wrong = sorted({f"{pin.name} has a shape on {shape[0]}" for pin in supplies for shape in pin.shapes
                    if shape[0] != top_supply})
    report.fail("layers", wrong)
    signal_pins = sorted({f"{pin.name} on {shape[0]}" for pin in layout.pins.values()
                          if pin.use not in ("POWER", "GROUND") for shape in pin.shapes
                          if level.get(shape[0], math.inf) > level[top_signal]})
    report.fail("layers", signal_pins)
    routed = ", ".join(sorted(layout.net_layers, key=lambda name: level.get(name, 99))) or "none yet"
    straps = " ".join(sorted(layout.special_layers, key=lambda name: level.get(name, 99)))
    print(f"layers: signals {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']} (routed: {routed}), "
          f"supply {straps}, {len(supplies)} supply pins (allowed on {top_supply})")


def check_chains(layout, lef, settings, spare_groups, used_table, report):
    netlist = Netlist.from_def(layout)
    scan_flop = settings["SCAN_FLOP"]
    core_chains = int(settings["SCAN_CORE_CHAINS"])
    count = core_chains + 1
    ports = sorted(name for name in netlist.ports if name.startswith("scan_in["))
    if len(ports) != count:
        report.fail("scan", [f"{len(ports)} scan_in ports for {count} chains"])
    chains = trace_chains(netlist, scan_flop, count)
    report.fail("scan", [f"chain {chain.index} {chain.error}" for chain in chains if chain.error])
    cache = {}
    lengths = []
    for chain in chains:
        clock = CORE_CLOCK if chain.index < core_chains else FABRIC_CLOCK
        if chain.error:
            continue
        if chain.end != f"scan_out[{chain.index}]":
            report.fail("scan", [f"chain {chain.index} ends on {chain.end}"])
        clocks = {clock_port(netlist, lef, netlist.pins[flop].get("CLK"), cache) for flop in chain.flops}
        if clocks != {clock}:
            report.fail("scan", [f"chain {chain.index} is clocked by {', '.join(sorted(map(str, clocks)))}, not {clock}"])
        if chain.flops and fnmatch.fnmatchcase(chain.flops[-1], SYNC_FIRST_STAGE):
            report.fail("scan", [f"chain {chain.index} ends on the synchronizer first stage {chain.flops[-1]}"])
        if not chain.flops:
            report.fail("scan", [f"chain {chain.index} holds no flop"])
        lengths.append(len(chain.flops))

    chained = {flop for chain in chains for flop in chain.flops}
    used, faults = used_spare_flops(netlist, scan_flop, read_assignment(used_table) if used_table else [])
    report.fail("used spare flops", faults)
    report.fail("used spare flops", [f"used spare flop {flop} is on no chain" for flop in used if flop not in chained])
    spares, faults = spare_flops(netlist, scan_flop, used)
    chained_spares = [flop for flop in spares if flop in chained]
    report.fail("spare flops", faults)
    report.fail("spare flops", [f"{flop} is on a chain" for flop in chained_spares])
    expected = spare_groups - len(used)
    if used_table:
        if len(spares) != expected:
            report.fail("spare flops", [f"{len(spares)} unused spare flops, {expected} expected "
                                        f"(one for each of {spare_groups} groups, less {len(used)} used)"])
        print(f"spare flops: {len(spares)} unused ({expected} expected), counted apart from the chains; "
              f"{len(used)} used, counted as chain flops")
        for chain in chains:
            positions = [f"{flop} at {position}" for position, flop in enumerate(chain.flops, 1) if flop in used]
            if positions:
                print(f"chain {chain.index}: {len(chain.flops)} flops, "
                      f"{'inverting' if chain.inverted else 'non-inverting'}, used spare flops {', '.join(positions)}")
    else:
        if len(spares) != spare_groups:
            report.fail("spare flops", [f"{len(spares)} spare flops, {spare_groups} expected (one for each group)"])
        print(f"spare flops: {len(spares)} ({spare_groups} expected), counted apart from the chains")

    flops = {name for name, master in netlist.masters.items() if master == scan_flop} - set(spares)
    loose = sorted(flops - chained - set(used))
    report.fail("scan", [f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}"] if loose else [])
    plain = sorted(name for name, master in netlist.masters.items() if master == settings["SCAN_SOURCE_FLOP"])
    report.fail("scan", [f"{len(plain)} flops were not swapped to {scan_flop}, such as {plain[0]}"] if plain else [])
    others = sequential_cells(netlist, (scan_flop, settings["SCAN_SOURCE_FLOP"]))
    report.fail("sequential cells", [f"{name} ({master}) is on no chain" for name, master in others])
    print(f"sequential cells: {len(flops) + len(spares)} {scan_flop}, {len(plain)} {settings['SCAN_SOURCE_FLOP']}, "
          f"{len(others)} of other masters")

    core_lengths = [len(chain.flops) for chain in chains[:core_chains] if not chain.error]
    if core_lengths:
        spread = max(core_lengths) - min(core_lengths)
        allowed = max(1, math.floor(CHAIN_SPREAD * max(core_lengths)))
        if spread > allowed:
            report.fail("scan balance", [f"core chains run from {min(core_lengths)} to {max(core_lengths)} flops, "
                                         f"more than {allowed} apart"])
        print(f"scan: {len(chained)} of {len(flops)} flops on {len(lengths)} chains, core chains "
              f"{min(core_lengths)} to {max(core_lengths)} flops (spread {spread}, at most {allowed}), "
              f"fabric chain {len(chains[-1].flops)}")
        print("chain lengths " + " ".join(str(len(chain.flops)) for chain in chains))
        print("inverting chains " + (" ".join(str(chain.index) for chain in chains if chain.inverted) or "none"))


def check_clock_gates(layout, report):
    counts = {}
    wrong = []
    for name, component in layout.components.items():
        found = CLOCK_GATE_CELL.match(component.master)
        if not found:
            continue
        counts[component.master] = counts.get(component.master, 0) + 1
        if found.group(1) != "L":
            flavour = FLAVOUR_NAMES.get(found.group(1), found.group(1))
            wrong.append(f"{name} is an {flavour} clock gate ({component.master})")
    report.fail("clock gates", wrong)
    kinds = ", ".join(f"{master} {count}" for master, count in sorted(counts.items())) or "none"
    print(f"clock gates {sum(counts.values())} ({kinds}), LVT allowed only")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--revision", choices=["a", "b"], default="a")
    parser.add_argument("--kept-from", metavar="DEF", help="revision A's DEF, whose kept pins and memories revision B must match")
    parser.add_argument("--routed", action="store_true", help="a routed layout after an ECO, whose utilization is not judged")
    parser.add_argument("--spare-groups", type=int, default=0, metavar="N",
                        help="spare groups in the layout, each with one flop off the chains")
    parser.add_argument("--used", metavar="CSV",
                        help="an ECO's table of the spare cells it uses (cell,type,spare,distance_a_um,distance_b_um), "
                             "whose flops are chain flops")
    args = parser.parse_args()

    report = Report()
    try:
        settings = flow_settings(SETTINGS)
        limits_path = ROOT / "signoff" / f"{settings['DESIGN_TOP']}.limits.toml"
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
        lef = read_lefs([settings["TECH_LEF"], *settings["SC_LEF"].split(), *settings["MACRO_LEFS"].split()])
        layout = Def(args.def_file)
        if layout.die is None or not layout.rows:
            raise InputError(f"{args.def_file} has no die area or no rows")
        print(f"design {layout.design}, revision {args.revision.upper()}, die {layout.die[2] - layout.die[0]:.3f} x "
              f"{layout.die[3] - layout.die[1]:.3f} um, {len(layout.components)} instances")
        core = check_outline(layout, settings, args.revision, report)
        macros, cells = check_cells(layout, lef, core, args.revision, report, args.routed)
        check_macros(layout, lef, settings, core, macros, cells, report)
        check_pins(layout, settings, report)
        check_layers(layout, lef, settings, limits, report)
        check_chains(layout, lef, settings, args.spare_groups, args.used, report)
        check_clock_gates(layout, report)
        if args.kept_from:
            check_kept(layout, Def(args.kept_from), lef, report)
    except (InputError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("FLOORPLAN FAIL")
        return 1

    for failure in report.failures:
        print(failure)
    print("FLOORPLAN FAIL" if report.failures else "FLOORPLAN PASS")
    return 1 if report.failures else 0


def check_kept(layout, reference, lef, report):
    """Revision B keeps the west, north and south pins, the clock entry and every memory where A has them."""
    moved = []
    for name, pin in reference.pins.items():
        if pin.use in ("POWER", "GROUND") or "east" in pin_edges(pin, reference.die):
            continue
        other = layout.pins.get(name)
        if other is None or sorted(other.shapes) != sorted(pin.shapes):
            moved.append(f"pin {name}")
    for name, component in reference.components.items():
        if not lef.macros[component.master].kind.startswith("BLOCK"):
            continue
        other = layout.components.get(name)
        if other is None or (other.x, other.y, other.orient) != (component.x, component.y, component.orient):
            moved.append(f"memory {name}")

    def east_pins(design):
        pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") and pin.shapes
                and "east" in pin_edges(pin, design.die)]
        pins.sort(key=lambda pin: pin_box(pin)[1])
        return [pin.name for pin in pins], [round(pin_box(pin)[1], 4) for pin in pins]

    names_a, places_a = east_pins(reference)
    names_b, places_b = east_pins(layout)
    if names_a != names_b or np.diff(places_a).round(4).tolist() != np.diff(places_b).round(4).tolist():
        moved.append("east pins changed order or pitch")
    report.fail("kept from revision A", moved)
    print(f"kept from revision A: {len(reference.pins)} pins and the memories compared")


if __name__ == "__main__":
    sys.exit(main())
