#!/usr/bin/env python3
"""Pin tables of both revisions for doc/pins.rst, from flow/outline.py and, where one is given,
a routed DEF."""

import argparse
import os
import re
import subprocess
import sys

from design_files import ROOT, Def, InputError, flow_settings

OUTLINE_SETTINGS = ["CORE_WIDTH", "CORE_HEIGHT", "REVB_CORE_WIDTH", "CORE_MARGIN", "MACRO_LEFS"]
CLOCKS = ["core_clk", "hclk"]
EDGES = ["west", "north", "south", "east"]
SUPPLIES = ["VDD", "VSS"]
# DEF coordinates are whole nanometres.
TOLERANCE = 0.0005


def rtl_ports(path):
    """Every bit of the top module's ports, {name: 'in' or 'out'}."""
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
    ports = {}
    with open(path) as text:
        for line in text:
            found = pattern.match(line)
            if not found:
                continue
            kind, high, low, name = found.groups()
            direction = "in" if kind == "input" else "out"
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise InputError(f"{path} declares no port that this script can read")
    return ports


def outline(revision, settings):
    """Die size, margin and pin places that flow/outline.py writes for one revision."""
    environment = dict(os.environ, **settings)
    result = subprocess.run([sys.executable, "flow/outline.py", "--revision", revision], cwd=ROOT,
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"flow/outline.py --revision {revision} failed: {result.stderr.strip()}")
    values = {}
    pins = {}
    block = None
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        if block is None:
            if words[0] == "set" and len(words) == 3 and words[2] == "{":
                block = words[1]
            elif words[0] == "set" and len(words) == 3:
                values[words[1]] = float(words[2])
            else:
                raise InputError(f"flow/outline.py wrote a line this script can't read: {line}")
            continue
        if words == ["}"]:
            block = None
            continue
        if block != "pin_places":
            continue
        found = re.fullmatch(r"\s*\{\{(\S+)\} (M\d) (-?[\d.]+) (-?[\d.]+)\}\s*", line)
        if not found:
            raise InputError(f"flow/outline.py wrote a pin place this script can't read: {line}")
        name, layer, x, y = found.groups()
        if name in pins:
            raise InputError(f"flow/outline.py places {name} twice")
        pins[name] = (layer, float(x), float(y))
    for name in ("die_width", "die_height", "core_margin"):
        if name not in values:
            raise InputError(f"flow/outline.py wrote no {name} for revision {revision}")
    if not pins:
        raise InputError(f"flow/outline.py wrote no pin places for revision {revision}")
    return values, pins


def edge_of(x, y, values):
    for edge, on_edge in (("west", abs(x) < TOLERANCE), ("east", abs(x - values["die_width"]) < TOLERANCE),
                          ("south", abs(y) < TOLERANCE), ("north", abs(y - values["die_height"]) < TOLERANCE)):
        if on_edge:
            return edge
    raise InputError(f"a pin at ({x}, {y}) lies on no edge of the die")


def check_routed(revision, run, layout, values, pins, ports):
    """The routed DEF must hold exactly the placed pins, at the outline's places."""
    width, height = values["die_width"], values["die_height"]
    if layout.die is None or any(abs(a - b) > TOLERANCE for a, b in zip(layout.die, (0.0, 0.0, width, height))):
        raise InputError(f"{run}: the DEF's die {layout.die} is not revision {revision}'s {width} x {height}")
    signal = {name for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}
    if signal != set(pins):
        extra = sorted(signal - set(pins))
        missing = sorted(set(pins) - signal)
        raise InputError(f"{run}: DEF pins differ from the outline's, extra {extra[:5]}, missing {missing[:5]}")
    shapes = set()
    for name, (layer, x, y) in pins.items():
        pin = layout.pins[name]
        if len(pin.shapes) != 1:
            raise InputError(f"{run}: pin {name} has {len(pin.shapes)} shapes, not one")
        shape_layer, x1, y1, x2, y2 = pin.shapes[0]
        edge = edge_of(x, y, values)
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        wanted = y if edge in ("west", "east") else x
        touches = {"west": abs(x1) < TOLERANCE, "east": abs(x2 - width) < TOLERANCE,
                   "south": abs(y1) < TOLERANCE, "north": abs(y2 - height) < TOLERANCE}[edge]
        if shape_layer != layer or abs(along - wanted) > TOLERANCE or not touches:
            raise InputError(f"{run}: pin {name} is at {pin.shapes[0]}, not on {layer} at {wanted} of the {edge} edge")
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(pin.direction)
        if direction != ports[name]:
            raise InputError(f"{run}: pin {name} is {pin.direction} in the DEF and {ports[name]} in the RTL")
        across, depth = (y2 - y1, x2 - x1) if edge in ("west", "east") else (x2 - x1, y2 - y1)
        shapes.add((layer, round(across, 3), round(depth, 3)))
    return shapes


def straps(layout, run):
    """Supply pin shapes of the routed DEF, by net."""
    result = {}
    for net in SUPPLIES:
        pin = layout.pins.get(net)
        if pin is None or not pin.shapes:
            raise InputError(f"{run}: the DEF has no {net} pin")
        result[net] = sorted(pin.shapes, key=lambda shape: shape[1])
    return result


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text):
    return [text, "~" * len(text), ""]


def number(value):
    return f"{value:.3f}"


def strap_rows(net, shapes):
    layers = {shape[0] for shape in shapes}
    widths = {round(shape[3] - shape[1], 3) for shape in shapes}
    spans = {(round(shape[2], 3), round(shape[4], 3)) for shape in shapes}
    centres = [round((shape[1] + shape[3]) / 2, 3) for shape in shapes]
    pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    if len(layers) == 1 and len(widths) == 1 and len(spans) == 1 and len(pitches) <= 1:
        (layer,), (width,), ((low, high),) = layers, widths, spans
        pitch = number(pitches.pop()) if pitches else "-"
        return [[net, layer, str(len(shapes)), number(width), number(centres[0]), pitch, f"{number(low)} to {number(high)}"]]
    return [[net, shape[0], "1", number(shape[3] - shape[1]), number((shape[1] + shape[3]) / 2), "-",
             f"{number(shape[2])} to {number(shape[4])}"] for shape in shapes]


def render(args, revisions, routed, shapes, ports):
    values_a, pins_a = revisions["A"]
    values_b, pins_b = revisions["B"]
    command = "python3 scripts/pin_table.py" + "".join(f" --routed {revision} {run} DEF" for revision, run, _ in args.routed)
    lines = [".. Generated by scripts/pin_table.py from flow/outline.py with the outline of flow/settings.mk"]
    if routed:
        runs = " and ".join(f"run {run} (revision {revision})" for revision, (run, _) in sorted(routed.items()))
        lines.append(f"   and checked against the routed DEF of {runs}.")
    lines += ["   Do not edit. Regenerate with", f"   {command} --output doc/pins.rst", ""]

    lines += heading("Outline")
    lines += ["Coordinates are in um from the die's lower left corner.", ""]
    dies = [f"{number(values['die_width'])} x {number(values['die_height'])}" for values in (values_a, values_b)]
    cores = [f"{number(values['die_width'] - 2 * values['core_margin'])} x "
             f"{number(values['die_height'] - 2 * values['core_margin'])} "
             f"at ({number(values['core_margin'])}, {number(values['core_margin'])})" for values in (values_a, values_b)]
    rows = [["die", *dies], ["core", *cores]]
    lines += table(["", "revision A", "revision B"], rows) + [""]

    if shapes:
        sizes = {}
        for layer, across, depth in sorted(shapes):
            sizes.setdefault((across, depth), []).append(layer)
        described = "; ".join(f"{across} um wide and {depth} um deep on {' or '.join(layers)}"
                              for (across, depth), layers in sorted(sizes.items()))
        lines += [f"Each signal pin is a rectangle that touches the die edge, {described}. "
                  "The tables give the point where its centre line meets the edge.", ""]
    else:
        lines += ["The tables give the point where each signal pin's centre line meets the die edge.", ""]

    lines += heading("Clock entry")
    rows = []
    for name in CLOCKS:
        layer, x, y = pins_a[name]
        if pins_b[name] != pins_a[name]:
            raise InputError(f"{name} moves in revision B, which the clock table can't show")
        rows.append([name, ports[name], layer, edge_of(x, y, values_a), number(x), number(y)])
    lines += table(["pin", "dir", "layer", "edge", "x", "y"], rows) + [""]

    for edge in EDGES:
        names = [name for name, (layer, x, y) in pins_a.items()
                 if name not in CLOCKS and edge_of(x, y, values_a) == edge]
        if not names:
            continue
        moved = any(pins_a[name] != pins_b[name] for name in names)
        lines += heading(f"{edge.capitalize()} edge")
        rows = []
        for name in names:
            layer, x, y = pins_a[name]
            if edge_of(pins_b[name][1], pins_b[name][2], values_b) != edge:
                raise InputError(f"{name} changes edge in revision B")
            if moved:
                _, x_b, y_b = pins_b[name]
                rows.append([name, ports[name], layer, number(x), number(y), number(x_b), number(y_b)])
            else:
                rows.append([name, ports[name], layer, number(x), number(y)])
        if moved:
            lines += table(["pin", "dir", "layer", "A x", "A y", "B x", "B y"], rows) + [""]
        else:
            lines += ["These pins have the same place in both revisions.", ""]
            lines += table(["pin", "dir", "layer", "x", "y"], rows) + [""]

    lines += heading("Supply pins")
    if routed:
        for revision, (run, nets) in sorted(routed.items()):
            lines += [f"Revision {revision}, from the routed DEF of run {run}. The first x is the centre of "
                      "the westmost strap, and every strap spans the y range given.", ""]
            rows = [row for net in SUPPLIES for row in strap_rows(net, nets[net])]
            lines += table(["net", "layer", "straps", "width", "first x", "pitch", "y"], rows) + [""]
        for revision in ("A", "B"):
            if revision not in routed:
                lines += [f"No routed DEF of revision {revision} was given, so its supply pins are not listed.", ""]
    else:
        lines += ["No routed DEF was given, so the supply pins are not listed.", ""]

    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", nargs=3, action="append", default=[], metavar=("REVISION", "RUN", "DEF"),
                        help="a routed DEF of revision A or B and the name of the run that made it")
    parser.add_argument("--output", help="file to write (default: standard output)")
    args = parser.parse_args()

    try:
        settings = flow_settings(OUTLINE_SETTINGS)
        ports = rtl_ports(ROOT / "rtl" / "stereo_occ.sv")
        revisions = {}
        for revision in ("A", "B"):
            values, pins = outline(revision, settings)
            if set(pins) != set(ports):
                extra = sorted(set(pins) - set(ports))
                missing = sorted(set(ports) - set(pins))
                raise InputError(f"revision {revision}: pin places differ from the RTL's ports, "
                                 f"extra {extra[:5]}, missing {missing[:5]}")
            revisions[revision] = (values, pins)

        routed = {}
        shapes = set()
        for revision, run, path in args.routed:
            if revision not in revisions:
                raise InputError(f"--routed takes revision A or B, not {revision}")
            if revision in routed:
                raise InputError(f"revision {revision} has two routed DEFs")
            layout = Def(path)
            values, pins = revisions[revision]
            shapes |= check_routed(revision, run, layout, values, pins, ports)
            routed[revision] = (run, straps(layout, run))
        text = render(args, revisions, routed, shapes, ports)
    except InputError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
