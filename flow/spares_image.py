"""Picture of one revision's spare groups: the die, the memories, every spare cell and the wires of
the tie nets, with nothing else drawn."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+)")
WIRE_LAYERS = {"M2": (10, "#3a7bd5"), "M3": (11, "#e8505b"), "M4": (12, "#f5a623")}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as text:
            for line in text:
                if line.startswith("MACRO "):
                    name = line.split()[1]
                found = SIZE.match(line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    wires = []
    section = None
    net = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    components.append((found.group(1), found.group(2), int(found.group(3)), int(found.group(4)),
                                       found.group(5)))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                if net and net.startswith("spare_"):
                    for found in SEGMENT.finditer(line):
                        layer, x1, y1, x2, y2 = found.groups()
                        x2 = x1 if x2 in (None, "*") else x2
                        y2 = y1 if y2 in (None, "*") else y2
                        wires.append((layer, int(x1), int(y1), int(x2), int(y2)))
    if die is None:
        sys.exit(f"spares image: {path} has no DIEAREA")
    return units, die, components, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, components, wires = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    outline = layout.layer(1, 0)
    memories = layout.layer(2, 0)
    cells = layout.layer(3, 0)
    wire_layers = {name: layout.layer(number, 0) for name, (number, _) in WIRE_LAYERS.items()}

    top.shapes(outline).insert(db.Box(*die))
    spares = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spares image: no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            top.shapes(cells).insert(db.Box(x, y, x + width, y + height))
            spares += 1
        elif master.startswith("fakeram"):
            top.shapes(memories).insert(db.Box(x, y, x + width, y + height))
    if not spares or not wires:
        sys.exit(f"spares image: {args.def_file} holds {spares} spare cells and {len(wires)} tie wire segments")
    # Tie wires are drawn 0.3 um wide, about ten times their width, so that they show at this scale
    half = round(0.15 * units)
    for layer, x1, y1, x2, y2 in wires:
        if layer in wire_layers:
            top.shapes(wire_layers[layer]).insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                          max(x1, x2) + half, max(y1, y2) + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        view.show_layout(layout, False)
    view.clear_layers()
    styles = [(1, "#000000", None), (2, "#9e9e9e", "#e0e0e0"), (3, "#1b7f3b", "#1b7f3b")]
    styles += [(number, colour, colour) for number, colour in WIRE_LAYERS.values()]
    for number, frame, fill in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = 2 if number == 1 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.image, args.width, height)
    print(f"spares image: {spares} spare cells and {len(wires)} tie wire segments in {args.image}")


if __name__ == "__main__":
    main()
