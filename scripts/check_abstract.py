#!/usr/bin/env python3
"""The abstract's pins against the routed DEF's: names, directions, layers and shapes, and the
supply pins on the top metal."""

import argparse
import re
import sys
from pathlib import Path

# DEF orientation: the shape (x, y) relative to the pin's placement point goes to this point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unread(Exception):
    pass


def read_lef(path, units):
    """{pin: (direction, use, {(layer, x1, y1, x2, y2)})} and the macro's size, in DEF units."""
    pins = {}
    size = None
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", set()]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if len(words) < 5 or layer is None:
                raise Unread(f"{path}:{number}: can't read '{line.strip()}'")
            x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
            pins[pin][2].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif pin and words[0] in ("POLYGON", "VIA"):
            raise Unread(f"{path}:{number}: pin {pin} has a {words[0]}, which this check does not read")
    return pins, size


def read_def(path):
    """The DEF's pins as read_lef gives them, its units and its die size."""
    text_pins = []
    units = None
    die = None
    count = None
    inside = False
    ended = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Unread(f"{path}: can't read '{line.strip()}', a die that is no rectangle")
                    die = numbers
                elif line.startswith("PINS "):
                    count = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                ended = True
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                text_pins.append(statement.strip())
                statement = ""
    if not ended or units is None or die is None:
        raise Unread(f"{path}: no units, die area or whole PINS section")
    if len(text_pins) != count:
        raise Unread(f"{path}: {len(text_pins)} pins read of the {count} that the DEF announces")
    pins = {}
    for statement in text_pins:
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise Unread(f"{path}: can't read pin '{statement[:80]}'")
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = set()
        # Each port holds its layers and rectangles, then its placement.
        ports = re.split(r"\+ PORT", statement)
        if len(ports) == 1:
            ports = ["", statement]
        for port in ports[1:] if len(ports) > 1 else ports:
            if "POLYGON" in port or "+ VIA" in port:
                raise Unread(f"{path}: pin {name.group(1)} has a polygon or via, which this check does not read")
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not placed or not rects or placed.group(3) not in ORIENTATIONS:
                raise Unread(f"{path}: can't read the shapes or placement of pin {name.group(1)}")
            x0, y0 = int(placed.group(1)) - die[0], int(placed.group(2)) - die[1]
            turn = ORIENTATIONS[placed.group(3)]
            for layer, *corners in rects:
                xa, ya = turn(int(corners[0]), int(corners[1]))
                xb, yb = turn(int(corners[2]), int(corners[3]))
                shapes.add((layer, x0 + min(xa, xb), y0 + min(ya, yb), x0 + max(xa, xb), y0 + max(ya, yb)))
        pins[name.group(1)] = [direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes]
    return pins, units, (die[2] - die[0], die[3] - die[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    try:
        def_pins, units, die = read_def(args.def_file)
        lef_pins, size = read_lef(args.lef, units)
    except (OSError, Unread, ValueError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    faults = []
    if size != die:
        faults.append(f"size: the abstract is {size} and the die {die} (DEF units)")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"missing pin: {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"extra pin: {name} is in the abstract only")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        def_direction, def_use, def_shapes = def_pins[name]
        if lef_direction != def_direction or lef_use != def_use:
            faults.append(f"pin {name}: {lef_direction} {lef_use} in the abstract, {def_direction} {def_use} in the DEF")
        lef_layers = sorted({shape[0] for shape in lef_shapes})
        def_layers = sorted({shape[0] for shape in def_shapes})
        if lef_layers != def_layers:
            faults.append(f"pin layers: {name} is on {' '.join(lef_layers)} in the abstract, {' '.join(def_layers)} in the DEF")
        elif lef_shapes != def_shapes:
            moved = sorted(lef_shapes - def_shapes)
            faults.append(f"pin shapes: {name} has {len(moved) + len(def_shapes - lef_shapes)} shapes that differ, "
                          f"such as {moved[0] if moved else sorted(def_shapes - lef_shapes)[0]}")
    for use in ("POWER", "GROUND"):
        supplies = [name for name, (_, pin_use, _) in lef_pins.items() if pin_use == use]
        if not supplies:
            faults.append(f"supply: no {use.lower()} pin in the abstract")
        for name in supplies:
            layers = {shape[0] for shape in lef_pins[name][2]}
            if layers != {args.supply_layer}:
                faults.append(f"supply: {name} is on {' '.join(sorted(layers)) or 'no layer'}, not {args.supply_layer} alone")

    shapes = sum(len(pin[2]) for pin in lef_pins.values())
    print(f"abstract: {len(lef_pins)} pins, {shapes} shapes; DEF: {len(def_pins)} pins")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print("ABSTRACT FAIL")
        return 1
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
