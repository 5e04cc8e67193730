#!/usr/bin/env python3
"""Pins and memories that revision B keeps from revision A, compared on the two routed DEFs."""

import argparse
import sys

from design_files import InputError, flow_settings, open_input, read_lefs

CLOCK_PINS = ["core_clk", "hclk"]
PIN_KEYWORDS = {"NET", "DIRECTION", "USE", "PORT", "SPECIAL", "LAYER", "PLACED", "FIXED", "COVER"}


class Layout:
    """Units, die, pins and memories of a DEF, in database units."""

    def __init__(self, path, memory_masters):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.memories = {}
        self.read(memory_masters)

    def read(self, memory_masters):
        section = None
        statement = []
        ended = False
        with open_input(self.path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                        if len(numbers) != 4:
                            raise InputError(f"{self.path}:{number}: a die that is no rectangle")
                        self.die = tuple(numbers)
                    elif words[0] in ("COMPONENTS", "PINS"):
                        section = words[0]
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if words[:2] == ["END", section]:
                    if statement:
                        raise InputError(f"{self.path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if section == "COMPONENTS" and not statement and words[0] == "-" and words[2] not in memory_masters:
                    if words[-1] != ";":
                        statement = ["skip"]
                    continue
                if statement == ["skip"]:
                    if words[-1] == ";":
                        statement = []
                    continue
                statement += words
                if statement[-1] != ";":
                    continue
                if section == "PINS":
                    self.add_pin(statement, number)
                else:
                    self.add_memory(statement, number)
                statement = []
        if self.units is None or self.die is None:
            raise InputError(f"{self.path}: no UNITS or DIEAREA")
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN")
        if not self.pins:
            raise InputError(f"{self.path}: no PINS")

    def add_pin(self, words, number):
        if words[0] != "-":
            raise InputError(f"{self.path}:{number}: can't read pin statement '{' '.join(words[:4])}'")
        name = words[1]
        pin = {"use": "SIGNAL", "direction": "", "shapes": [], "place": None, "ports": []}

        # Each PORT keeps its own shapes and place, and a pin without PORT has one
        def port():
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "status": None, "place": None})
            return pin["ports"][-1]

        index = 2
        while index < len(words) - 1:
            if words[index] != "+" or words[index + 1] not in PIN_KEYWORDS:
                raise InputError(f"{self.path}:{number}: can't read '{words[index]} {words[index + 1]}' of pin {name}")
            keyword = words[index + 1]
            if keyword == "USE":
                pin["use"] = words[index + 2]
            if keyword == "DIRECTION":
                pin["direction"] = words[index + 2]
            if keyword == "PORT":
                pin["ports"].append({"shapes": [], "status": None, "place": None})
            if keyword == "LAYER":
                layer = words[index + 2]
                close = words.index(")", words.index(")", index) + 1)
                corners = [int(word) for word in words[index + 3:close] if word not in "()"]
                pin["shapes"].append((layer, *corners))
                port()["shapes"].append((layer, *corners))
                index = close + 1
                continue
            if keyword in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                port()["status"] = keyword
                port()["place"] = pin["place"]
                index += 7
                continue
            index += 2 if keyword in ("PORT", "SPECIAL") else 3
        if pin["use"] not in ("POWER", "GROUND") and (pin["place"] is None or not pin["shapes"]):
            raise InputError(f"{self.path}:{number}: pin {name} has no place or no shape")
        self.pins[name] = pin

    def add_memory(self, words, number):
        if "PLACED" in words:
            at = words.index("PLACED")
        elif "FIXED" in words:
            at = words.index("FIXED")
        else:
            raise InputError(f"{self.path}:{number}: memory {words[1]} is not placed")
        self.memories[words[1]] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])

    def side(self, pin):
        """The one die edge that the pin's shapes touch, or none."""
        x, y, orient = pin["place"]
        if orient != "N":
            raise InputError(f"{self.path}: a pin turned {orient}")
        x1, y1, x2, y2 = self.die
        touches = set()
        for layer, left, bottom, right, top in pin["shapes"]:
            touches |= {name for name, on in (("west", x + left == x1), ("east", x + right == x2),
                                              ("south", y + bottom == y1), ("north", y + top == y2)) if on}
        return touches.pop() if len(touches) == 1 else "none"

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def compare(a, b):
    faults = []
    if a.units != b.units:
        return [f"units: {a.units} per um in A, {b.units} in B"]
    if (a.die[0], a.die[1], a.die[3]) != (b.die[0], b.die[1], b.die[3]):
        faults.append(f"die: west, south and north edges {a.die[0]} {a.die[1]} {a.die[3]} in A, "
                      f"{b.die[0]} {b.die[1]} {b.die[3]} in B")
    pins_a, pins_b = a.signal_pins(), b.signal_pins()
    for name in sorted(set(pins_a) ^ set(pins_b)):
        faults.append(f"pin {name} is only in {'A' if name in pins_a else 'B'}")

    # West, north and south pins, the clocks among them
    kept = {"west": 0, "north": 0, "south": 0}
    for name, pin in sorted(pins_a.items()):
        side = a.side(pin)
        if side == "none":
            faults.append(f"pin {name} is on no single edge of A's die")
            continue
        if side == "east" or name not in pins_b:
            continue
        other = pins_b[name]
        if other["place"] != pin["place"]:
            faults.append(f"pin {name} moved from ({pin['place'][0]}, {pin['place'][1]}) in A "
                          f"to ({other['place'][0]}, {other['place'][1]}) in B")
        elif sorted(other["shapes"]) != sorted(pin["shapes"]):
            faults.append(f"pin {name} changed its shape from {pin['shapes']} to {other['shapes']}")
        else:
            kept[side] += 1
    for name in CLOCK_PINS:
        if name not in pins_a or a.side(pins_a[name]) != "south":
            faults.append(f"clock pin {name} is not on A's south edge")

    # East pins: order from south to north, and the steps between them
    def east_pins(layout, pins):
        found = [(pin["place"][1], name) for name, pin in pins.items() if layout.side(pin) == "east"]
        return [name for y, name in sorted(found)], [y for y, name in sorted(found)]

    names_a, places_a = east_pins(a, pins_a)
    names_b, places_b = east_pins(b, pins_b)
    if not names_a:
        faults.append("A has no east pins")
    if names_a != names_b:
        first = next((index for index, pair in enumerate(zip(names_a, names_b)) if pair[0] != pair[1]),
                     min(len(names_a), len(names_b)))
        faults.append(f"east pins: order differs from position {first} "
                      f"({' '.join(names_a[first:first + 2])} in A, {' '.join(names_b[first:first + 2])} in B)")
    else:
        steps_a = [high - low for low, high in zip(places_a, places_a[1:])]
        steps_b = [high - low for low, high in zip(places_b, places_b[1:])]
        for index, (step_a, step_b) in enumerate(zip(steps_a, steps_b)):
            if step_a != step_b:
                faults.append(f"east pins: pitch from {names_a[index]} to {names_a[index + 1]} is {step_a} in A, {step_b} in B")
        layers_a = [(pins_a[name]["shapes"], pins_a[name]["place"][2]) for name in names_a]
        layers_b = [(pins_b[name]["shapes"], pins_b[name]["place"][2]) for name in names_b]
        for name, shape_a, shape_b in zip(names_a, layers_a, layers_b):
            if shape_a != shape_b:
                faults.append(f"east pin {name} changed its shape or orientation")

    # Memories
    if not a.memories:
        faults.append("A has no memories")
    for name, place in sorted(a.memories.items()):
        other = b.memories.get(name)
        if other is None:
            faults.append(f"memory {name} is not in B")
        elif other[:2] != place[:2]:
            faults.append(f"memory {name} moved from ({place[0]}, {place[1]}) to ({other[0]}, {other[1]})")
        elif other[2] != place[2]:
            faults.append(f"memory {name} turned from {place[2]} to {other[2]}")

    print(f"die A {a.die[2] - a.die[0]} x {a.die[3] - a.die[1]}, B {b.die[2] - b.die[0]} x {b.die[3] - b.die[1]} "
          f"({a.units} per um)")
    print(f"kept at identical coordinates: {kept['west']} west, {kept['north']} north and {kept['south']} south pins "
          f"(clocks {' '.join(CLOCK_PINS)} among them), {len(a.memories)} memories")
    pitches = sorted({high - low for low, high in zip(places_b, places_b[1:])})
    print(f"east pins: {len(names_a)} in A, {len(names_b)} in B, steps {' '.join(map(str, pitches))} in B")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision_a", help="revision A's routed DEF")
    parser.add_argument("revision_b", help="revision B's routed DEF")
    args = parser.parse_args()
    try:
        settings = flow_settings(["MACRO_LEFS"])
        lef = read_lefs(settings["MACRO_LEFS"].split())
        masters = {name for name, macro in lef.macros.items() if macro.kind.startswith("BLOCK")}
        if not masters:
            raise InputError("no memory in MACRO_LEFS")
        faults = compare(Layout(args.revision_a, masters), Layout(args.revision_b, masters))
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("KEPT PINS FAIL")
        return 1
    for fault in faults:
        print(fault)
    print("KEPT PINS FAIL" if faults else "KEPT PINS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
