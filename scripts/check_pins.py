#!/usr/bin/env python3
"""Every pin of release 2.0 against revision A's release 1.0, by name, direction, use, layer, size and place."""

import argparse
import sys

from check_kept_pins import Layout
from design_files import InputError

REFERENCE = "release 1.0"
CHECKED = "release 2.0"


def describe(port):
    x, y, orient = port["place"] or (None, None, None)
    return f"{port['status']} ({x}, {y}) {orient}"


def compare_ports(name, ports_a, ports_b):
    if len(ports_a) != len(ports_b):
        return [f"pin {name} has {len(ports_a)} ports in {REFERENCE}, {len(ports_b)} in {CHECKED}"]
    faults = []
    for number, (port_a, port_b) in enumerate(zip(ports_a, ports_b), 1):
        where = f"pin {name}" if len(ports_a) == 1 else f"pin {name} port {number}"
        if port_a["place"] is None or port_b["place"] is None:
            faults.append(f"{where} has no place in {REFERENCE if port_a['place'] is None else CHECKED}")
            continue
        if (port_a["status"], port_a["place"]) != (port_b["status"], port_b["place"]):
            faults.append(f"{where} moved from {describe(port_a)} in {REFERENCE} to {describe(port_b)} in {CHECKED}")
        layers_a = sorted({shape[0] for shape in port_a["shapes"]})
        layers_b = sorted({shape[0] for shape in port_b["shapes"]})
        if layers_a != layers_b:
            faults.append(f"{where} is on {' '.join(layers_a) or 'no layer'} in {REFERENCE}, "
                          f"on {' '.join(layers_b) or 'no layer'} in {CHECKED}")
        elif sorted(port_a["shapes"]) != sorted(port_b["shapes"]):
            faults.append(f"{where} changed its shapes from {sorted(port_a['shapes'])[:2]} in {REFERENCE} "
                          f"to {sorted(port_b['shapes'])[:2]} in {CHECKED}")
    return faults


def compare(reference, layout):
    if reference.units != layout.units:
        return [f"units: {reference.units} per um in {REFERENCE}, {layout.units} in {CHECKED}"]
    faults = []
    if reference.die != layout.die:
        faults.append(f"die: {reference.die} in {REFERENCE}, {layout.die} in {CHECKED}")

    for name in sorted(set(reference.pins) ^ set(layout.pins)):
        faults.append(f"pin {name} is only in {REFERENCE if name in reference.pins else CHECKED}")

    equal = 0
    for name in sorted(set(reference.pins) & set(layout.pins)):
        pin_a, pin_b = reference.pins[name], layout.pins[name]
        found = []
        for key in ("direction", "use"):
            if pin_a[key] != pin_b[key]:
                found.append(f"pin {name} has {key} {pin_a[key] or 'none'} in {REFERENCE}, "
                             f"{pin_b[key] or 'none'} in {CHECKED}")
        found += compare_ports(name, pin_a["ports"], pin_b["ports"])
        faults += found
        equal += not found

    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in reference.pins.values())
    print(f"{REFERENCE}: {reference.path}, {len(reference.pins)} pins ({supplies} supply)")
    print(f"{CHECKED}: {layout.path}, {len(layout.pins)} pins")
    print(f"pins equal in name, direction, use, layer, size and place: {equal} of {len(reference.pins)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="revision A's final DEF of release 1.0")
    parser.add_argument("layout", help="release 2.0's final DEF")
    args = parser.parse_args()
    try:
        # Memories and cells are not compared, so every component is skipped
        faults = compare(Layout(args.reference, set()), Layout(args.layout, set()))
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("PINS FAIL")
        return 1
    for fault in faults[:20]:
        print(fault)
    if len(faults) > 20:
        print(f"... and {len(faults) - 20} more")
    print("PINS FAIL" if faults else "PINS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
