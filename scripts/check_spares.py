#!/usr/bin/env python3
"""Spare cell groups of a routed stereo_occ layout: whole groups, their count, and their reach
from every standard-cell site; after an ECO, also the spare cells that its table uses."""

import argparse
import sys

import numpy as np

from design_files import Def, InputError, Netlist, assignment_faults, flow_settings, read_assignment, read_lefs, \
    spare_cells, spare_group, SPARE_PREFIX, SPARE_TIE_PIN

SETTINGS = ["TECH_LEF", "SC_LEF", "MACRO_LEFS", "SPARE_CELLS", "SPARE_DISTANCE", "SCAN_FLOP"]
# Sites of one row are measured in pieces of this many, each against the groups that may be nearest
CHUNK_SITES = 512
# Distances agree within a picometre, far below the DEF unit
TOLERANCE = 1e-6


class Group:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.tie_net = None
        self.faults = []
        self.box = None
        self.used = {}


def collect_groups(layout, failures):
    groups = {}
    for name in layout.components:
        if not name.startswith(SPARE_PREFIX):
            continue
        parts = spare_group(name)
        if parts is None:
            failures.append(f"{name} fits no spare group name")
            continue
        group = groups.setdefault(parts[0], Group(parts[0]))
        group.cells[parts[1]] = layout.components[name]
    return groups


def check_group(group, cells, layout, netlist, lef, scan_flop):
    """Cells and masters of a group, every input of its unused cells on its tie net and every other
    output open. A used gate may keep an input tied, but a used flop none."""
    present = {}
    for suffix, master in cells.items():
        component = group.cells.get(suffix)
        if component is None:
            group.faults.append(f"no cell {group.name}_{suffix}")
        elif component.master != master:
            group.faults.append(f"{component.name} is a {component.master}, not a {master}")
        else:
            present[suffix] = component
            if component.status not in ("PLACED", "FIXED"):
                group.faults.append(f"{component.name} is {component.status}")
    group.faults += [f"{component.name} is no cell of a group" for suffix, component in sorted(group.cells.items())
                     if suffix not in cells]
    if "tie" not in present:
        return

    tie = present["tie"].name
    group.tie_net = netlist.pins.get(tie, {}).get(SPARE_TIE_PIN)
    if group.tie_net is None:
        group.faults.append(f"{tie} {SPARE_TIE_PIN} drives no net")
        return
    inputs = set()
    for suffix, component in present.items():
        pins = netlist.pins.get(component.name, {})
        used_by = group.used.get(suffix)
        own_inputs, tied, open_pins = 0, [], []
        for pin_name, pin in lef.macros[component.master].pins.items():
            if pin.use in ("POWER", "GROUND"):
                continue
            net = pins.get(pin_name)
            if pin.direction == "INPUT":
                inputs.add((component.name, pin_name))
                own_inputs += 1
                if used_by is not None:
                    if net is None:
                        open_pins.append(pin_name)
                    elif net == group.tie_net:
                        tied.append(pin_name)
                elif net != group.tie_net:
                    group.faults.append(f"{component.name} {pin_name} is on {net or 'no net'}, "
                                        f"not on the tie net {group.tie_net}")
            elif used_by is None and suffix != "tie" and net is not None:
                others = [connection for connection in netlist.nets.get(net, [])
                          if connection != (component.name, pin_name)]
                if others:
                    group.faults.append(f"{component.name} {pin_name} drives {net}, "
                                        f"which reaches {' '.join(others[0])}")
        if used_by is None:
            continue
        if open_pins:
            group.faults.append(f"{component.name}, used by {used_by}, has {' '.join(open_pins)} open")
        if tied and (component.master == scan_flop or len(tied) == own_inputs):
            which = "every input" if len(tied) == own_inputs else " ".join(tied)
            group.faults.append(f"{component.name}, used by {used_by}, has {which} on the tie net {group.tie_net}")
    strangers = [connection for connection in netlist.nets[group.tie_net]
                 if connection not in inputs and connection != (tie, SPARE_TIE_PIN)]
    if strangers:
        group.faults.append(f"tie net {group.tie_net} also reaches {len(strangers)} pins outside the group, "
                            f"such as {' '.join(strangers[0])}")
    if not group.faults and not group.used:
        boxes = np.array([layout.box(component, lef) for component in present.values()])
        group.box = (boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max())


def site_rows(layout, lef):
    """Centres of every site: for each row's centre line y, the sorted x of its sites."""
    rows = {}
    for row in layout.row_sites:
        if row.site not in lef.sites:
            raise InputError(f"row {row.name}: no LEF site {row.site}")
        width, height = lef.sites[row.site]
        xs = row.x + width / 2 + np.arange(row.count_x) * row.step_x
        for index in range(row.count_y):
            y = round(row.y + height / 2 + index * row.step_y, 6)
            rows.setdefault(y, []).append(xs)
    return {y: np.sort(np.concatenate(pieces)) for y, pieces in rows.items()}


def farthest(value, low, high):
    """Distance along one axis from a coordinate to the farther edge of each box."""
    return np.maximum(np.abs(value - low), np.abs(value - high))


def reach(rows, boxes, bound):
    """The worst site (x, y, distance, index of its nearest group), the sites measured and those beyond the bound."""
    x1, y1, x2, y2 = (boxes[:, column] for column in range(4))
    centre_x = (x1 + x2) / 2
    limit = (bound + TOLERANCE) ** 2
    worst = (0.0, 0.0, -1.0, -1)
    sites = beyond = 0
    for y, xs in rows.items():
        dy2 = farthest(y, y1, y2) ** 2
        for start in range(0, len(xs), CHUNK_SITES):
            piece = xs[start:start + CHUNK_SITES]
            # A group whose least possible distance over the piece exceeds the smallest of the
            # groups' greatest ones is nearest to none of its sites.
            near_x = np.clip(centre_x, piece[0], piece[-1])
            lower = dy2 + farthest(near_x, x1, x2) ** 2
            upper = dy2 + np.maximum(farthest(piece[0], x1, x2), farthest(piece[-1], x1, x2)) ** 2
            kept = np.flatnonzero(lower <= upper.min())
            squares = farthest(piece[None, :], x1[kept, None], x2[kept, None]) ** 2 + dy2[kept, None]
            nearest = squares.argmin(axis=0)
            least = squares[nearest, np.arange(len(piece))]
            beyond += int((least > limit).sum())
            position = int(least.argmax())
            if least[position] > worst[2]:
                worst = (float(piece[position]), y, float(least[position]), int(kept[nearest[position]]))
        sites += len(xs)
    x, y, square, group = worst
    return (x, y, float(np.sqrt(square)), group), sites, beyond


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--groups", type=int, required=True, help="spare groups that the layout must hold")
    parser.add_argument("--bound", type=float, help="farthest a site may lie from a whole group, um "
                                                    "(SPARE_DISTANCE by default)")
    parser.add_argument("--used", metavar="CSV", help="an ECO's table of the spare cells it uses "
                                                      "(cell,type,spare,distance_a_um,distance_b_um)")
    args = parser.parse_args()

    failures = []
    try:
        settings = flow_settings(SETTINGS)
        cells = spare_cells(settings["SPARE_CELLS"])
        if "tie" not in cells:
            raise InputError("SPARE_CELLS has no tie cell")
        bound = args.bound if args.bound is not None else float(settings["SPARE_DISTANCE"])
        lef = read_lefs([settings["TECH_LEF"], *settings["SC_LEF"].split(), *settings["MACRO_LEFS"].split()])
        unknown = sorted({master for master in cells.values() if master not in lef.macros})
        if unknown:
            raise InputError(f"no LEF for {', '.join(unknown)}")
        layout = Def(args.def_file)
        missing = [section for section in ("COMPONENTS", "NETS") if section not in layout.sections]
        if missing:
            raise InputError(f"{args.def_file} has no {' or '.join(missing)} section")
        if not layout.row_sites:
            raise InputError(f"{args.def_file} has no rows")
        netlist = Netlist.from_def(layout)

        # Groups, less the cells that the ECO's table uses
        groups = collect_groups(layout, failures)
        entries = read_assignment(args.used) if args.used else []
        masters = {name: component.master for name, component in layout.components.items()}
        failures += [f"table: {fault}" for fault in assignment_faults(entries, masters)]
        for entry in entries:
            parts = spare_group(entry.spare)
            if parts and parts[0] in groups:
                groups[parts[0]].used[parts[1]] = entry.cell
        for group in groups.values():
            check_group(group, cells, layout, netlist, lef, settings["SCAN_FLOP"])
            failures += [f"{group.name}: {fault}" for fault in group.faults]
        whole = [group for name, group in sorted(groups.items()) if not group.faults and not group.used]
        spares = [component for group in groups.values() for component in group.cells.values()]
        area = sum(lef.macros[component.master].area() for component in spares if component.master in lef.macros)
        print(f"{args.def_file}: {len(groups)} spare groups ({len(whole)} whole), {len(spares)} spare cells, "
              f"{area:.3f} um2")
        if len(groups) != args.groups:
            failures.append(f"{len(groups)} spare groups, {args.groups} expected")
        if args.used:
            touched = sorted(name for name, group in groups.items() if group.used)
            flops = sum(layout.components[entry.spare].master == settings["SCAN_FLOP"] for entry in entries
                        if entry.spare in layout.components)
            print(f"{args.used}: {len(entries)} cells used ({flops} flops) in {len(touched)} groups "
                  f"({' '.join(touched)}), the farthest {max(entry.distance_a for entry in entries):.3f} um from its "
                  f"patch cell in revision A and {max(entry.distance_b for entry in entries):.3f} um in B")

        # Reach from every site
        rows = site_rows(layout, lef)
        if not whole:
            failures.append("no whole spare group to measure the sites against")
        else:
            boxes = np.array([group.box for group in whole])
            (x, y, distance, nearest), sites, beyond = reach(rows, boxes, bound)
            print(f"sites: {sites} in {len(rows)} rows, worst at ({x:.3f}, {y:.3f}) um, {distance:.3f} um from the "
                  f"farthest corner of {whole[nearest].name}, bound {bound:g} um")
            if beyond:
                failures.append(f"{beyond} sites lie farther than {bound:g} um from a whole group, the worst "
                                f"{distance:.3f} um at ({x:.3f}, {y:.3f}) um, nearest {whole[nearest].name}")
    except (InputError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("SPARES FAIL")
        return 1

    for failure in failures[:20]:
        print(failure)
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    print("SPARES FAIL" if failures else "SPARES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
