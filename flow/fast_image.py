"""Picture of release 2.0's final layout: the die, the memories and every SLVT standard cell, with
the SLVT count and share, drawn from the DEF alone."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from spares_image import macro_sizes

# Standard cells are counted as the VT check counts them
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
# Nets with more pins than this (scan enable, resets, ties) would pull every cell into one unit
UNIT_FANOUT_LIMIT = 32
# Layers are drawn in this order, each over the ones before it
STYLES = {"outline": (1, "#000000", None), "memory": (2, "#7a7a7a", "#ececec"),
          "lvt": (3, "#d9d9d9", "#d9d9d9"), "slvt": (4, "#c62828", "#c62828"), "clock": (5, "#1565c0", "#1565c0"),
          "label": (6, "#000000", "#ffffff"), "text": (7, "#000000", "#000000")}


class DefError(Exception):
    pass


def read_def(path):
    units = None
    die = None
    components = {}
    nets = []
    section = None
    try:
        with open(path) as text:
            for line in text:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
                    elif line.startswith(("COMPONENTS ", "NETS ")):
                        section = line.split()[0]
                elif line.startswith("END "):
                    section = None
                elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                    statement = line
                    while not statement.rstrip().endswith(";"):
                        statement += next(text, ";")
                    name, master = statement.split()[1:3]
                    placed = PLACEMENT.search(statement)
                    if not placed:
                        raise DefError(f"component {name} is not placed")
                    components[name] = (master, int(placed.group(1)), int(placed.group(2)), placed.group(3))
                elif section == "NETS" and line.lstrip().startswith("- "):
                    # Pins and USE come before the routing, which starts at the first + or at the end
                    head = line.split(" + ", 1)
                    nets.append((line.split()[1], PIN.findall(head[0]), " + USE CLOCK" in line))
                elif section == "NETS" and line.lstrip().startswith(("( ", "+ USE ")) and nets:
                    name, pins, clock = nets[-1]
                    head = line.split("+", 1)
                    nets[-1] = (name, pins + PIN.findall(head[0]), clock or "+ USE CLOCK" in line)
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(str(error))
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA line")
    if not components:
        raise DefError("no components")
    return units, die, components, nets


def clock_buffers(nets):
    # A clock tree buffer drives a clock net from its output Y; gates drive GCLK, sinks take CLK
    return {instance for _, pins, clock in nets if clock for instance, pin in pins if pin == "Y"}


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


# Synthesis names most cells by number alone, so a cell takes the top-level unit of its nearest
# named neighbours (flops, clock gates, memories) through the signal nets, by majority at each step.
def attribute_units(components, nets):
    neighbours = defaultdict(list)
    for _, pins, clock in nets:
        cells = [instance for instance, _ in pins if instance != "PIN"]
        if clock or len(cells) > UNIT_FANOUT_LIMIT:
            continue
        for cell in cells:
            neighbours[cell].append(cells)
    owners = {name: unit_of(name) for name in components if unit_of(name)}
    frontier = list(owners)
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for cells in neighbours[cell]:
                for other in cells:
                    if other not in owners:
                        votes[other][owners[cell]] += 1
        for cell, counted in votes.items():
            owners[cell] = max(sorted(counted), key=counted.get)
        frontier = list(votes)
    return owners


def box(x, y, size, orient, units):
    width, height = (round(value * units) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    try:
        units, die, components, nets = read_def(args.def_file)
    except DefError as error:
        sys.exit(f"fast image: {args.def_file}: {error}")
    sizes = macro_sizes(args.lef)

    # Cells by flavour
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("fast")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLES.items()}
    clock = clock_buffers(nets)
    kinds = {}
    flavours = Counter()
    for name, (master, x, y, orient) in components.items():
        flavour = FLAVOUR.search(master)
        if master.startswith("fakeram"):
            kind = "memory"
        elif not flavour:
            sys.exit(f"fast image: {args.def_file}: no flavour for {master}")
        elif PHYSICAL_ONLY.match(master):
            continue
        elif flavour.group(1) == "SL":
            kind = "clock" if name in clock else "slvt"
        else:
            kind = "lvt"
        if master not in sizes:
            sys.exit(f"fast image: no LEF size for {master}")
        if kind != "memory":
            flavours[flavour.group(1)] += 1
        kinds[name] = kind
        top.shapes(layers[kind]).insert(box(x, y, sizes[master], orient, units))
    standard = sum(flavours.values())
    slvt = flavours["SL"]
    if not slvt:
        sys.exit(f"fast image: {args.def_file} holds no SLVT standard cell among {standard}")
    top.shapes(layers["outline"]).insert(db.Box(*die))

    # SLVT cells by unit
    owners = attribute_units(components, nets)
    cells = Counter()
    slvt_cells = Counter()
    for name, kind in kinds.items():
        unit = "clock tree" if name in clock else owners.get(name, "no unit")
        cells[unit] += kind != "memory"
        slvt_cells[unit] += kind in ("slvt", "clock")
    for unit, count in slvt_cells.most_common():
        print(f"fast image: {unit:16} {count:6,} SLVT of {cells[unit]:6,} standard cells")

    # Legend below the die, in polygons so that it scales with the picture
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    text_height = die_height // 30
    generator = db.TextGenerator.default_generator()
    magnification = text_height * layout.dbu / generator.dheight()
    others = standard - slvt - flavours["L"]
    entries = [("slvt", f"SLVT logic {slvt - slvt_cells['clock tree']:,}"),
               ("clock", f"SLVT clock buffers {slvt_cells['clock tree']:,}"),
               ("lvt", f"LVT {flavours['L']:,}" + (f" and other {others:,}" if others else "")),
               ("memory", "memories")]
    share = 100.0 * slvt / standard
    summary = f"SLVT {slvt:,} of {standard:,} standard cells ({share:.1f}%)"
    first_line = die[1] - 2 * text_height
    second_line = first_line - 2 * text_height
    left = die[0]
    for kind, label in entries:
        top.shapes(layers[kind]).insert(db.Box(left, first_line, left + text_height, first_line + text_height))
        words = generator.text(label, layout.dbu, magnification).moved(left + 3 * text_height // 2, first_line)
        top.shapes(layers["text"]).insert(words)
        left = words.bbox().right + 2 * text_height
    summary_words = generator.text(summary, layout.dbu, magnification)
    top.shapes(layers["text"]).insert(summary_words.moved(die[0], second_line))

    # Labels on the units that hold a tenth of the SLVT cells or more, at the middle of those cells
    positions = defaultdict(list)
    for name, kind in kinds.items():
        unit = owners.get(name)
        if kind == "slvt" and slvt_cells[unit] * 10 >= slvt:
            _, x, y, _ = components[name]
            positions[unit].append((x, y))
    for unit, points in positions.items():
        words = generator.text(f"{unit} {slvt_cells[unit]:,}", layout.dbu, magnification)
        x = sorted(point[0] for point in points)[len(points) // 2]
        y = sorted(point[1] for point in points)[len(points) // 2]
        words.move(x - words.bbox().width() // 2, y - text_height // 2)
        top.shapes(layers["text"]).insert(words)
        top.shapes(layers["label"]).insert(words.bbox().enlarged(text_height // 3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, frame, fill in STYLES.values():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = 2 if number == 1 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = die_width // 100
    frame = db.Box(die[0] - margin, second_line - text_height, die[2] + margin, die[3] + margin)
    view.zoom_box(db.DBox(frame.left * layout.dbu, frame.bottom * layout.dbu, frame.right * layout.dbu,
                          frame.top * layout.dbu))
    view.save_image(args.image, args.width, round(args.width * frame.height() / frame.width()))
    print(f"fast image: {summary} in {args.image}")


if __name__ == "__main__":
    main()
