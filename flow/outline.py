#!/usr/bin/env python3
"""Die, macro slots and pin places of stereo_occ, written as Tcl for the floorplan stage."""

import argparse
import os
import sys

# Track grids of the kit (offset, pitch), in um
M4_ROWS = (0.012, 0.048)
M5_COLUMNS = (0.012, 0.048)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Rows of memories, west to east. The first of a facing pair is mirrored (pins east), the
# second is not (pins west). The visibility column at the east end has its pins east.
WEST_GROUP = {
    "north": ["u_lb_left*u_line_0*", "u_lb_left*u_line_1*", "u_lb_left*u_line_2*", "u_lb_left*u_line_3*"],
    "south": ["u_lb_right*u_line_0*", "u_lb_right*u_line_1*", "u_lb_right*u_line_2*", "u_lb_right*u_line_3*"],
}
EAST_GROUP = {
    "north": ["u_warp_rl*u_zbuf*", "u_classify_left*u_align*",
              "u_median_left*u_disp_row_0*", "u_median_left*u_disp_row_1*"],
    "south": ["u_warp_lr*u_zbuf*", "u_classify_right*u_align*",
              "u_median_right*u_disp_row_0*", "u_median_right*u_disp_row_1*"],
}
VISIBILITY = {
    "north": ["u_median_left*u_class_row_0*", "u_median_left*u_class_row_1*"],
    "south": ["u_median_right*u_class_row_0*", "u_median_right*u_class_row_1*"],
}

WEST_PINS = ["core_rst_n", "frame_sync", "pix_valid", "pix_ready"] \
    + [f"pix_left[{i}]" for i in range(8)] + [f"pix_right[{i}]" for i in range(8)]
EAST_PINS = [f"res_left_disp[{i}]" for i in range(8)] + ["res_left_class[0]", "res_left_class[1]"] \
    + ["res_sof", "res_eol", "res_valid", "res_ready"] \
    + ["res_right_class[0]", "res_right_class[1]"] + [f"res_right_disp[{i}]" for i in range(8)]
NORTH_PINS = ["hresetn", "hsel", "htrans[0]", "htrans[1]", "hwrite", "hsize[0]", "hsize[1]", "hsize[2]", "hready"] \
    + [f"haddr[{i}]" for i in range(12)] \
    + [name for i in range(32) for name in (f"hwdata[{i}]", f"hrdata[{i}]")] \
    + ["hreadyout", "hresp", "irq"]
SCAN_PINS = [name for i in range(17) for name in (f"scan_in[{i}]", f"scan_out[{i}]")]


def on_grid(value, grid):
    offset, pitch = grid
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def snap_down(value, step):
    return round(int(value / step + 1e-9) * step, 4)


def lef_size(path):
    size = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
    if size is None:
        sys.exit(f"no SIZE in {path}")
    return size


def spread(names, start, pitch, grid):
    return [(name, on_grid(start + index * pitch, grid)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core-width", type=float, default=float(os.environ.get("CORE_WIDTH", 0)))
    parser.add_argument("--core-height", type=float, default=float(os.environ.get("CORE_HEIGHT", 0)))
    parser.add_argument("--revb-core-width", type=float, default=float(os.environ.get("REVB_CORE_WIDTH", 0)))
    parser.add_argument("--margin", type=float, default=float(os.environ.get("CORE_MARGIN", 2.16)))
    parser.add_argument("--west-strip", type=float, default=float(os.environ.get("WEST_STRIP", 15.12)))
    parser.add_argument("--channel", type=float, default=float(os.environ.get("PIN_CHANNEL", 12)))
    parser.add_argument("--east-clearance", type=float, default=float(os.environ.get("EAST_CLEARANCE", 22)))
    parser.add_argument("--min-array-zone", type=float, default=float(os.environ.get("MIN_ARRAY_ZONE", 100)))
    parser.add_argument("--pin-pitch", type=float, default=float(os.environ.get("PIN_PITCH", 0.96)))
    parser.add_argument("--clock-offset", type=float, default=float(os.environ.get("CLOCK_PIN_OFFSET", 3)))
    parser.add_argument("--wide-lef", default=None)
    parser.add_argument("--narrow-lef", default=None)
    parser.add_argument("--revision", choices=["A", "B"], default="A")
    args = parser.parse_args()
    if not (args.core_width and args.core_height and args.revb_core_width):
        sys.exit("core sizes missing")

    lefs = os.environ.get("MACRO_LEFS", "").split()
    wide_lef = args.wide_lef or next(path for path in lefs if "fakeram_256x128" in path)
    narrow_lef = args.narrow_lef or next(path for path in lefs if "fakeram7_256x32" in path)
    wide_width, wide_height = lef_size(wide_lef)
    narrow_width, narrow_height = lef_size(narrow_lef)

    margin = args.margin
    core_width = args.core_width if args.revision == "A" else args.revb_core_width
    die_width = round(core_width + 2 * margin, 4)
    die_height = round(args.core_height + 2 * margin, 4)
    revb_die_width = args.revb_core_width + 2 * margin
    core_top = margin + args.core_height
    # Macro pins land on M4 tracks when the origin is on a 48 nm step, offset by 24 nm when
    # mirrored about x. The north row is snapped down so that it stays inside the core.
    pitch = M4_ROWS[1]
    north_y = round(int((core_top - wide_height - pitch / 2) / pitch + 1e-9) * pitch + pitch / 2, 4)
    south_y = margin

    # Facing pairs (MY, channel, R0), twice, back to back
    def pair_offsets():
        step = wide_width + args.channel
        return [0.0, step, step + wide_width, 2 * step + wide_width]

    def facing(row, index):
        return {("north", 0): "R180", ("north", 1): "MX", ("south", 0): "MY", ("south", 1): "R0"}[(row, index % 2)]

    slots = []
    west_x = margin + args.west_strip
    for row, y in (("north", north_y), ("south", south_y)):
        for index, (pattern, offset) in enumerate(zip(WEST_GROUP[row], pair_offsets())):
            slots.append((pattern, west_x + offset, y, facing(row, index)))

    group_width = 4 * wide_width + 2 * args.channel + narrow_width
    east_limit = revb_die_width - args.east_clearance
    east_x = snap_down(east_limit - group_width, SITE_WIDTH)
    for row, y in (("north", north_y), ("south", south_y)):
        for index, (pattern, offset) in enumerate(zip(EAST_GROUP[row], pair_offsets())):
            slots.append((pattern, east_x + offset, y, facing(row, index)))
        # In each stacked pair, the memory whose first read pin lies 48 nm from the shared edge stands
        # four sites east of the other, so that the other's M4 blockage lies more than the wide-metal
        # spacing (72 nm) from the wire at that pin.
        column_x = east_x + 4 * wide_width + 2 * args.channel
        for index, pattern in enumerate(VISIBILITY[row]):
            shared = index == (1 if row == "south" else 0)
            x = round(column_x + (4 * SITE_WIDTH if shared else 0.0), 4)
            slots.append((pattern, x, y + index * narrow_height, facing(row, 0)))

    west_group_end = west_x + 4 * wide_width + 2 * args.channel
    middle = die_height / 2

    # Pins
    pins = []
    west_start = middle - (len(WEST_PINS) - 1) * args.pin_pitch / 2
    for name, y in spread(WEST_PINS, west_start, args.pin_pitch, M4_ROWS):
        pins.append((name, "M4", 0.0, y))
    east_start = middle - (len(EAST_PINS) - 1) * args.pin_pitch / 2
    for name, y in spread(EAST_PINS, east_start, args.pin_pitch, M4_ROWS):
        pins.append((name, "M4", die_width, y))

    north_start = west_group_end + 4.0
    for name, x in spread(NORTH_PINS, north_start, args.pin_pitch, M5_COLUMNS):
        pins.append((name, "M5", x, die_height))

    clock_x = margin + args.clock_offset
    for name, x in spread(["core_clk", "hclk"], clock_x, 2 * args.pin_pitch, M5_COLUMNS):
        pins.append((name, "M5", x, 0.0))
    # Scan pins spread to the east limit of the south edge, so that every chain's ends lie near its
    # stripe of the die and scan_out meets its function-mode budget.
    scan_start = west_group_end + 4.0
    scan_end = 0.85 * revb_die_width - 4.0
    scan_pitch = (scan_end - scan_start) / (len(SCAN_PINS) + 1)
    for name, x in spread(["scan_en", "test_mode"] + SCAN_PINS, scan_start, scan_pitch, M5_COLUMNS):
        pins.append((name, "M5", x, 0.0))

    # Both revisions keep every north and south pin west of 85% of revision B's die.
    limit = 0.85 * revb_die_width
    late = [name for name, layer, x, y in pins if layer == "M5" and x > limit]
    if late:
        sys.exit("pins east of 85% of revision B: " + " ".join(late))
    # Every memory ends at least 20 um west of revision B's east edge, so that revision B keeps
    # them all where they are, and the array zone between the groups stays open.
    for pattern, x, y, orient in slots:
        width = narrow_width if "class_row" in pattern else wide_width
        if x + width > revb_die_width - 20.0 + 1e-6:
            sys.exit(f"{pattern} ends less than 20 um west of revision B's east edge")
        if x < margin or x + width > margin + core_width + 1e-6:
            sys.exit(f"{pattern} lies outside the core")
    if east_x - west_group_end < args.min_array_zone:
        sys.exit(f"array zone of {east_x - west_group_end:.1f} um, under {args.min_array_zone} um")

    print(f"# Revision {args.revision} outline")
    print(f"set die_width {die_width}")
    print(f"set die_height {die_height}")
    print(f"set core_margin {margin}")
    print(f"set macro_slots {{")
    for pattern, x, y, orient in slots:
        print(f"  {{{pattern} {x:.4f} {y:.4f} {orient}}}")
    print("}")
    print("set pin_places {")
    for name, layer, x, y in pins:
        print(f"  {{{{{name}}} {layer} {x:.4f} {y:.4f}}}")
    print("}")


if __name__ == "__main__":
    main()
