#!/usr/bin/env python3
"""Releases of the 1.65 GHz grade and release 1.3 side by side as RST tables of clock, timing, port, cell and power
figures."""

import argparse
import json
import re
import sys
from pathlib import Path

from check_clock import read_report
from check_vt import FLAVOUR, PHYSICAL_ONLY
from design_files import ROOT, Def, InputError, flow_settings, read_lefs
from release_compare import (CLOCK_VERDICT, IR_TEXT, NUMBER, PORT_HEADER, SLACK_ITEM, SLACK_TEXT,
                             flow_clock_figures, read_text, summary_figures)

CLOCKS = ("core_clk", "hclk")
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
# The classes of flow/path_classes.tcl, in its order
PATH_CLASSES = ("inputs", "outputs", "memory", "crossing", "match", "warp", "datapath", "control")
RAILS = ("VDD", "VSS")

CLASS_TITLE = re.compile(r"Path classes, function mode, (\S+): worst setup at SS and worst hold at FF \(ps\)")
CLASS_HEADING = re.compile(r"class\s+setup SS\s+hold FF\s+worst setup path")
CLASS_ROW = re.compile(rf"(\w+)\s+({NUMBER})\s+({NUMBER})\s+(\S+) -> (\S+)")
CLASS_DESCRIPTION = re.compile(r"(\w+): (.+)")
PORT_SPREAD = re.compile(rf"(\w+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\.\.({NUMBER})\s+"
                         rf"({NUMBER})\.\.({NUMBER})\s+{NUMBER}")
FLOORPLAN_AREA = re.compile(rf"utilization ({NUMBER})% of ({NUMBER}) um2 \(cells ({NUMBER}) um2 in (\d+), memories "
                            rf"({NUMBER}) um2 in (\d+), (\d+) physical-only cells left out\), target (\d+)%")
FLOORPLAN_VERDICT = re.compile(r"FLOORPLAN (PASS|FAIL)")
VT_COUNT = re.compile(rf"(\d+) standard cells, SLVT (\d+) \(({NUMBER})%\), LVT (\d+), RVT (\d+), SRAM (\d+); "
                      rf"(\d+) memories and (\d+) physical-only cells left out")
VT_VERDICT = re.compile(r"VT (PASS|FAIL)")
PORT_SKEW_TEXT = re.compile(rf"({NUMBER}) ns \(at most {NUMBER}\), ")
WORKLOAD_PERIOD = re.compile(rf"the workload (.+?) runs (\w+) at ({NUMBER}) ns, "
                             rf"and the mode (\w+) signs it off at ({NUMBER}) ns")
# The power check gives the workload's period to the ps, and release 1.3's bench runs core_clk
# at 674 ps against the SDC's 673.4 ps
WORKLOAD_TOLERANCE_NS = 0.0010001

# Groups of the cells whose names say what put them there. Any other cell counts with its unit,
# from its name or else from the registers and memories that its outputs reach.
NAMED_GROUPS = [
    (re.compile(r"spare_"), "spare cells"),
    (re.compile(r"(clkbuf_|clock_)"), "clock tree buffers"),
    (re.compile(r"port_clock\d"), "port clock buffers"),
    (re.compile(r"(input|output|port_buffer)\d"), "port buffers"),
]
UNIT_NAME = re.compile(r"(u_\w+?)[.\[]")
HOLD_CELL = re.compile(r"HB\d")
REPAIR_NAME = re.compile(r"(hold|rebuffer|load_slew)\d+")
HOLD_REPAIR_NAME = re.compile(r"hold\d+")
BUFFER_MASTER = re.compile(r"(BUF|INV|HB|CKINV)")
SEVERAL = "several units"
OUTPUTS = "output ports"
NUMBER_WORDS = {2: "two", 3: "three"}


class Missing(Exception):
    """A figure that a report leaves out, such as a check that a partial sign-off did not run."""


# Readers

def clock_check(folder):
    """Insertion delay and skew of both clocks at both corners, from the clock check's reports."""
    folder = Path(folder)
    figures = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            path = folder / (f"{corner}.rpt" if clock == "core_clk" else f"{corner}_{clock}.rpt")
            report = read_report(path)
            if report["corner"][0] != corner or report["clock"][0] != clock:
                raise InputError(f"{path}: {report['clock'][0]} at {report['corner'][0]}, not {clock} at {corner}")
            if report["parasitics"][0] != "extracted":
                raise InputError(f"{path}: parasitics {report['parasitics'][0]}, not extracted")

            # A period below 50 can only be in ns
            period = float(report["clock"][1])
            scale = 1000.0 if period < 50.0 else 1.0
            mean, low, high = (value * scale for value in report["arrival"]["all"])
            figures[(clock, corner)] = {"period": period * scale, "mean": mean, "max": high, "skew": high - low}
    verdicts = [found.group(1) for found in map(CLOCK_VERDICT.fullmatch, read_text(folder / "verdict.txt").splitlines())
                if found]
    if not verdicts:
        raise InputError(f"{folder / 'verdict.txt'}: no CLOCK PASS or CLOCK FAIL line")
    figures["verdict"] = verdicts[-1]
    return figures


def path_classes(path):
    """Worst setup at SS and hold at FF of each path class, with propagated clocks."""
    lines = read_text(path).splitlines()
    title = CLASS_TITLE.fullmatch(lines[0]) if lines else None
    if not title:
        raise InputError(f"{path}: not a path class report")
    if len(lines) < 2 or lines[1] != "Clocks propagated":
        raise InputError(f"{path}: clocks are not propagated ('{lines[1] if len(lines) > 1 else ''}')")
    start = next((index for index, line in enumerate(lines) if CLASS_HEADING.fullmatch(line)), None)
    if start is None:
        raise InputError(f"{path}: no table of path classes")
    classes = {}
    index = start + 1
    while index < len(lines) and lines[index].strip():
        found = CLASS_ROW.fullmatch(lines[index])
        if not found:
            raise InputError(f"{path}:{index + 1}: can't read '{lines[index]}'")
        classes[found.group(1)] = {"setup": float(found.group(2)), "hold": float(found.group(3))}
        index += 1

    # The descriptions name each class once more, up to the first worst path
    described = set()
    for number, line in enumerate(lines[index + 1:], index + 2):
        if line.startswith("Worst setup path of "):
            break
        if not line:
            continue
        found = CLASS_DESCRIPTION.fullmatch(line)
        if not found:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        described.add(found.group(1))
    for name in PATH_CLASSES:
        if name not in classes:
            raise InputError(f"{path}: no path class {name}")
    unknown = sorted(set(classes) - set(PATH_CLASSES)) + sorted(described - set(PATH_CLASSES))
    if unknown:
        raise InputError(f"{path}: path class {unknown[0]} is not one of flow/path_classes.tcl's")
    if described != set(classes):
        raise InputError(f"{path}: the descriptions name other classes than the table")
    return {"stage": title.group(1), "classes": classes}


def port_spreads(path):
    """Registers and the arrival spread at SS and FF of each port class."""
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("Port classes, function mode."):
        raise InputError(f"{path}: not a port class report")
    start = next((index for index, line in enumerate(lines) if PORT_HEADER.fullmatch(line.strip())), None)
    if start is None:
        raise InputError(f"{path}: no table of port classes")
    classes = {}
    for number, line in enumerate(lines[start + 1:], start + 2):
        if not line.strip():
            break
        found = PORT_SPREAD.fullmatch(line.strip())
        if not found:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        low_ss, high_ss, low_ff, high_ff = (float(value) for value in found.groups()[2:])
        classes[found.group(1)] = {"registers": int(found.group(2)), "ss": (low_ss, high_ss), "ff": (low_ff, high_ff)}
    if not classes:
        raise InputError(f"{path}: the table of port classes is empty")
    return classes


def floorplan_check(path):
    """Standard cell area and utilization that the floorplan check prints, with its verdict."""
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("error:"):
            raise InputError(f"{path}:{number}: the floorplan check could not run: {line}")
        if line.startswith("utilization ") and not line.startswith("utilization not judged"):
            found = FLOORPLAN_AREA.fullmatch(line)
            if not found:
                raise InputError(f"{path}:{number}: can't read '{line}'")
            figures.update(utilization=float(found.group(1)), core_area=float(found.group(2)),
                           cell_area=float(found.group(3)), cells=int(found.group(4)))
        found = FLOORPLAN_VERDICT.fullmatch(line)
        if found:
            figures["verdict"] = found.group(1)
    if "utilization" not in figures:
        raise InputError(f"{path}: no utilization line")
    if "verdict" not in figures:
        raise InputError(f"{path}: no FLOORPLAN PASS or FLOORPLAN FAIL line")
    return figures


def vt_check(path, layout):
    """Standard cells and SLVT share that the VT check prints for one layout, with its verdict."""
    figures = {}
    prefix = f"{layout}: "
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith(prefix):
            text = line[len(prefix):]
            if text.startswith("SLVT share "):
                continue
            found = VT_COUNT.fullmatch(text)
            if not found:
                raise InputError(f"{path}:{number}: can't read '{line}'")
            figures.update(cells=int(found.group(1)), slvt=int(found.group(2)), share=float(found.group(3)))
        elif line.startswith("error:"):
            raise InputError(f"{path}:{number}: the VT check could not run: {line}")
        found = VT_VERDICT.fullmatch(line)
        if found:
            figures["verdict"] = found.group(1)
    if "cells" not in figures:
        raise InputError(f"{path}: no count for {layout}")
    if "verdict" not in figures:
        raise InputError(f"{path}: no VT PASS or VT FAIL line")
    return figures


class Signoff:
    """Checks, figures and items of one sign-off run's report.json."""

    def __init__(self, path):
        self.path = path
        try:
            report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from error
        self.name = report.get("name")
        self.verdict = report.get("verdict")
        self.not_run = report.get("not_run", [])
        self.checks = report.get("checks")
        if not self.name or not self.verdict or not isinstance(self.checks, dict) or not isinstance(self.not_run, list):
            raise InputError(f"{path}: no name, verdict or checks of a sign-off run")

    def check(self, name):
        check = self.checks.get(name)
        if check is None or name in self.not_run:
            raise Missing(f"{self.path}: no {name} check")
        return check

    def figure(self, check, name):
        value = self.check(check).get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Missing(f"{self.path}: the {check} check has no figure {name}")
        return value

    def item(self, check, name, pattern):
        items = {item.get("name"): item for item in self.check(check).get("items", [])}
        if name not in items:
            raise Missing(f"{self.path}: the {check} check has no item {name}")
        found = pattern.match(items[name].get("text", ""))
        if not found:
            raise InputError(f"{self.path}: {check} item {name} can't be read: '{items[name].get('text', '')}'")
        return found

    def status(self, check, name):
        return next(item.get("status") for item in self.check(check).get("items", []) if item.get("name") == name)

    def worst_slack(self, kind, mode, corner):
        """Worst of the setup and output setup items, or of the hold and output hold items (ps)."""
        values = []
        for item in self.check("slack").get("items", []):
            found = SLACK_ITEM.fullmatch(item.get("name", ""))
            if not found or found.group(1).replace("output_", "") != kind or found.groups()[1:] != (mode, corner):
                continue
            text = SLACK_TEXT.match(item.get("text", ""))
            if not text:
                raise InputError(f"{self.path}: slack item {item['name']} can't be read: '{item.get('text', '')}'")
            values.append(float(text.group(1)) * 1000.0)
        if not values:
            raise Missing(f"{self.path}: the slack check has no {kind} item for mode {mode} at {corner}")
        return min(values)

    def workload_period(self, clock):
        """The period (ps) at which the power check's workload runs a clock, which must be the mode's."""
        found = self.item("power", f"period/{clock}", WORKLOAD_PERIOD)
        run, signed = float(found.group(3)), float(found.group(5))
        if abs(run - signed) > WORKLOAD_TOLERANCE_NS or self.status("power", f"period/{clock}") != "pass":
            raise InputError(f"{self.path}: the workload runs {clock} at {run} ns, not at the {signed} ns of "
                             f"mode {found.group(4)}, so its power is not at the release's own clock")
        return run * 1000.0


def layout_figures(path, lef):
    """SLVT cells by where they sit, and the delay and repair cells, from a final DEF."""
    layout = Def(path)
    unknown = sorted({component.master for component in layout.components.values() if component.master not in lef.macros})
    if unknown:
        raise InputError(f"{path}: no LEF for {', '.join(unknown[:5])}")
    cells = {name: component.master for name, component in layout.components.items()
             if lef.macros[component.master].kind.startswith(("CORE", "BLOCK"))
             and not PHYSICAL_ONLY.match(component.master)}

    # Cell outputs to their loads
    loads = {}
    for connections in layout.nets.values():
        drivers, sinks = [], []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in layout.pins and layout.pins[pin].direction == "OUTPUT":
                    sinks.append(OUTPUTS)
                continue
            if instance not in cells:
                continue
            direction = lef.macros[cells[instance]].pins.get(pin)
            if direction is None:
                raise InputError(f"{path}: {instance} ({cells[instance]}) has no pin {pin} in its LEF")
            (drivers if direction.direction == "OUTPUT" else sinks).append(instance)
        for driver in drivers:
            loads.setdefault(driver, []).extend(sinks)

    named = {}
    for name in cells:
        named[name] = next((group for pattern, group in NAMED_GROUPS if pattern.match(name)), None)
        if not named[name]:
            found = UNIT_NAME.match(name)
            named[name] = found.group(1) if found else None

    # Units that a cell's outputs reach, through cells of no group of their own, depth first. A
    # cell still open when it is met again closes a loop and adds nothing.
    reached = {}
    for start in cells:
        if start in reached or named[start]:
            continue
        reached[start] = None
        stack = [(start, iter(loads.get(start, ())))]
        while stack:
            name, pending = stack[-1]
            for load in pending:
                if load != OUTPUTS and not named[load] and load not in reached:
                    reached[load] = None
                    stack.append((load, iter(loads.get(load, ()))))
                    break
            else:
                stack.pop()
                units = set()
                for load in loads.get(name, ()):
                    group = OUTPUTS if load == OUTPUTS else named[load]
                    if group == "port buffers":
                        units.add(OUTPUTS)
                    elif group:
                        units.add(group)
                    elif reached[load] is not None:
                        units.update(reached[load])
                reached[name] = frozenset(units) if len(units) < 2 else frozenset([SEVERAL])

    def group_of(name):
        if named[name]:
            return named[name]
        return next(iter(reached[name])) if reached[name] else "no load"

    figures = {"slvt": {}, "hold cells": [0, 0.0], "hold repair": [0, 0.0], "repair buffers": [0, 0.0]}
    for name, master in cells.items():
        flavour = FLAVOUR.search(master)
        if flavour and flavour.group(1) == "SL":
            group = group_of(name)
            figures["slvt"][group] = figures["slvt"].get(group, 0) + 1
        area = lef.macros[master].area()
        for key, wanted in (("hold cells", HOLD_CELL.match(master)),
                            ("hold repair", HOLD_REPAIR_NAME.fullmatch(name)),
                            ("repair buffers", REPAIR_NAME.fullmatch(name) and BUFFER_MASTER.match(master))):
            if wanted:
                figures[key][0] += 1
                figures[key][1] += area

    # Repair names its cells itself, so no such name means the names changed, not that no repair ran
    if not figures["hold repair"][0] or not figures["repair buffers"][0]:
        raise InputError(f"{path}: no cell named hold<n>, rebuffer<n> or load_slew<n>")
    return figures


# Tables

def cell(side, read, digits):
    """A figure as text with its value, or None with the reason when the report leaves it out."""
    try:
        value = read(side)
    except Missing as missing:
        return None, str(missing)
    if isinstance(value, (int, float)):
        return f"{value:.{digits}f}", value
    if not str(value).strip():
        return None, "the report gives an empty text"
    return str(value), value


def listing(texts):
    """Texts joined as a sentence lists them, with "and" before the last."""
    texts = list(texts)
    return texts[0] if len(texts) == 1 else ", ".join(texts[:-1]) + " and " + texts[-1]


class Document:
    def __init__(self, releases):
        self.releases = releases
        # Each later release is set against the first, and two releases keep the one column "Difference"
        self.differences = (["Difference"] if len(releases) == 2
                            else [f"{release} against {releases[0]}" for release in releases[1:]])
        self.sections = []
        self.notes = []
        self.missing = []
        self.errors = []

    def section(self, title):
        self.sections.append((title, []))

    def note(self, text):
        if text not in self.notes:
            self.notes.append(text)
        return self.notes.index(text) + 1

    def row(self, label, note, sides, read, digits=1, difference=None):
        """One figure, read from each release's side. Each difference with the first release subtracts unless a
        function gives it."""
        texts, values = [], []
        for release, side in zip(self.releases, sides):
            text, value = cell(side, read, digits)
            if text is None:
                self.missing.append(f"{label}, release {release}: {value}")
                text, value = "missing", None
            texts.append(text)
            values.append(value)
        changes = []
        for value in values[1:]:
            if values[0] is None or value is None:
                changes.append("n/a")
            elif difference:
                changes.append(difference(values[0], value))
            else:
                changes.append(f"{round(value - values[0], digits) + 0.0:+.{digits}f}")
        self.sections[-1][1].append((f"{label} [{note}]_", *texts, *changes))

    def render(self, title):
        header = ("Figure", *(f"Release {release}" for release in self.releases), *self.differences)
        output = [title, "=" * len(title), ""]
        for heading, rows in self.sections:
            widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
            rule = "  ".join("=" * width for width in widths)
            line = lambda row: "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
            output += [heading, "-" * len(heading), "", rule, line(header), rule, *map(line, rows), rule, ""]
        output += ["Sources", "-------", ""]
        output += [f".. [{number}] {text}" for number, text in enumerate(self.notes, 1)]
        output.append("")
        if self.missing:
            count = "1 figure is" if len(self.missing) == 1 else f"{len(self.missing)} figures are"
            releases = NUMBER_WORDS.get(len(self.releases), str(len(self.releases)))
            output += [f"Incomplete: {count} missing, so these tables are no comparison of the {releases} releases "
                       "yet.", ""]
        # Paths name the build folder as build/, not the folder that it links to
        build = str((ROOT / "build").resolve()) + "/"
        return "\n".join(output).replace(build, "build/") + "\n"


def same(old, new):
    return "same" if old == new else "changed"


def spread(low, high):
    return f"{low:.1f}..{high:.1f}"


def spread_change(old, new):
    widths = [float(high) - float(low) for low, high in (text.split("..") for text in (old, new))]
    return f"width {widths[1] - widths[0]:+.1f}"


def fill(document, args, read):
    releases = lambda name: listing(f"release {release} from {path}"
                                    for release, path in zip(args.releases, getattr(args, name)))
    signoffs = read["signoff"]
    runs = listing(f"release {release} from {path} (run {signoff.name}, verdict {signoff.verdict}"
                   + (f", {len(signoff.not_run)} checks not run)" if signoff.not_run else ")")
                   for release, path, signoff in zip(args.releases, args.signoff, signoffs))

    # Clocks
    document.section("Clocks")
    note = document.note(f"Sign-off: clock periods of the slack check, from each mode's SDC, {runs}.")
    for clock in CLOCKS:
        document.row(f"{clock} period (ps)", note, signoffs,
                     lambda signoff, clock=clock: signoff.figure("slack", f"period_{clock}_ns") * 1000.0)
    note = document.note("Own check: the clock check (check-clock, scripts/clock_tree.tcl on the final database with its "
                         f"extracted SPEF, one timing run for each clock and corner), {releases('clock')}.")
    for clock in CLOCKS:
        document.row(f"{clock} period in the clock check (ps)", note, read["clock"],
                     lambda figures, clock=clock: figures[(clock, "ss")]["period"])
        for corner in CORNERS:
            for figure, label in (("mean", "insertion mean"), ("max", "insertion max"), ("skew", "skew")):
                document.row(f"{clock} {corner.upper()} {label} (ps)", note, read["clock"],
                             lambda figures, key=(clock, corner), figure=figure: figures[key][figure])
    document.row("clock check verdict", note, read["clock"], lambda figures: figures["verdict"], difference=same)
    note = document.note("Flow report: the clock report of the final stage (clock_tree.rpt, extracted), "
                         f"{releases('flow_clock')}.")
    for clock in CLOCKS:
        for corner in CORNERS:
            for figures, path in zip(read["flow_clock"], args.flow_clock):
                if (clock, corner) not in figures:
                    raise InputError(f"{path}: no {clock} {corner} all line")
            for figure, label in (("mean", "insertion mean"), ("skew", "skew")):
                document.row(f"{clock} {corner.upper()} {label}, flow (ps)", note, read["flow_clock"],
                             lambda figures, key=(clock, corner), figure=figure: figures[key][figure])

    # Timing
    document.section("Timing")
    note = document.note("Sign-off: worst of the setup and output setup items, and of the hold and output hold items, of "
                         f"the slack check, {runs}.")
    for mode in MODES:
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                document.row(f"{kind} {mode} {corner} (ps)", note, signoffs,
                             lambda signoff, scene=(kind, mode, corner): signoff.worst_slack(*scene))
    note = document.note(f"Flow report: the summary of the final stage (function mode), {releases('summary')}.")
    for corner in CORNERS:
        for kind in ("setup", "hold"):
            name = f"{corner}_{kind}_wns_ps"
            for figures, path in zip(read["summary"], args.summary):
                if name not in figures:
                    raise InputError(f"{path}: no {name} line")
            document.row(f"{kind} func {corner.upper()}, flow (ps)", note, read["summary"],
                         lambda figures, name=name: figures[name])
    stages = listing(f"release {release} from {path} (stage {classes['stage']})"
                     for release, path, classes in zip(args.releases, args.classes, read["classes"]))
    note = document.note("Flow report: the path class report (flow/path_classes.tcl, function mode, propagated "
                         f"clocks, on the final database with its extracted SPEF at both corners), {stages}.")
    for name in PATH_CLASSES:
        for figure, label in (("setup", "setup SS"), ("hold", "hold FF")):
            document.row(f"class {name} {label} (ps)", note, read["classes"],
                         lambda classes, name=name, figure=figure: classes["classes"][name][figure])

    # Port registers
    document.section("Port registers")
    note = document.note("Sign-off: port skew of the clocks check, the port register farthest from its clock's mean "
                         f"arrival, function mode and all modes, {runs}.")
    for clock in CLOCKS:
        for corner in ("SS", "FF"):
            document.row(f"{clock} port skew {corner} (ps)", note, signoffs,
                         lambda signoff, name=f"port_skew/func/{corner}/{clock}":
                         float(signoff.item("clocks", name, PORT_SKEW_TEXT).group(1)) * 1000.0)
    document.row("port skew, all modes (ps)", note, signoffs,
                 lambda signoff: signoff.figure("clocks", "port_skew_ns") * 1000.0)
    old = read["ports"][0]
    for new, path in zip(read["ports"][1:], args.ports[1:]):
        if list(old) != list(new):
            raise InputError(f"port classes differ: {' '.join(old)} in {args.ports[0]}, {' '.join(new)} in {path}")
    note = document.note("Flow report: arrival at the port registers' clock pins less the mean of the clock's registers, "
                         f"min..max, from the port class report of the final stage, {releases('ports')}.")
    for name in old:
        document.row(f"port {name} registers", note, read["ports"], lambda ports, name=name: ports[name]["registers"],
                     digits=0)
        for corner in CORNERS:
            document.row(f"port {name} {corner.upper()} arrival (ps)", note, read["ports"],
                         lambda ports, name=name, corner=corner: spread(*ports[name][corner]), difference=spread_change)

    # Cells
    document.section("Cells")
    note = document.note(f"Flow report: the summary of the final stage, {releases('summary')}.")
    document.row("cells, physical cells included", note, read["summary"], lambda figures: figures["cells"], digits=0)
    note = document.note(f"Sign-off: the placement check, {runs}.")
    for name, label, digits in (("placed_cells", "placed cells, sign-off", 0),
                                ("cell_area_um2", "cell area, sign-off (um2)", 1),
                                ("utilisation_pct", "utilization, sign-off (%)", 2)):
        document.row(label, note, signoffs, lambda signoff, name=name: signoff.figure("placement", name), digits=digits)
    for stage in ("placed", "final"):
        name = f"floorplan_{stage}"
        note = document.note(f"Own check: the floorplan check (scripts/check_floorplan.py) on the {stage} DEF, "
                             f"standard cells without physical-only ones, {releases(name)}.")
        document.row(f"standard cells, {stage}", note, read[name], lambda figures: figures["cells"], digits=0)
        document.row(f"standard cell area, {stage} (um2)", note, read[name], lambda figures: figures["cell_area"])
        document.row(f"utilization, {stage} (%)", note, read[name], lambda figures: figures["utilization"], digits=2)
        document.row(f"floorplan check verdict, {stage}", note, read[name], lambda figures: figures["verdict"],
                     difference=same)
    note = document.note("Own check: the VT check (scripts/check_vt.py) on the final DEF, physical-only cells and "
                         f"memories left out, {releases('vt')}.")
    document.row("SLVT cells", note, read["vt"], lambda figures: figures["slvt"], digits=0)
    document.row("SLVT share (%)", note, read["vt"], lambda figures: figures["share"], digits=2)
    document.row("VT check verdict", note, read["vt"], lambda figures: figures["verdict"], difference=same)
    for release, vt, layout, path in zip(args.releases, read["vt"], read["layout"], args.layout):
        if sum(layout["slvt"].values()) != vt["slvt"]:
            document.errors.append(f"{path}: {sum(layout['slvt'].values())} SLVT cells counted, the VT check of "
                                   f"release {release} gives {vt['slvt']}")
    note = document.note("Own count: SLVT cells of the final DEF by where they sit, spare, clock tree, port clock and "
                         "port buffers by their names, any other cell with the unit in its name or else with the unit "
                         "whose registers and memories its outputs reach (several units, or output ports alone, as "
                         f"such), {releases('layout')}.")
    groups = sorted({group for layout in read["layout"] for group in layout["slvt"]},
                    key=lambda group: (not group.startswith("u_"), group))
    for group in groups:
        document.row(f"SLVT cells, {group}", note, read["layout"],
                     lambda layout, group=group: layout["slvt"].get(group, 0), digits=0)
    note = document.note("Own count: delay and repair cells of the final DEF with their LEF areas, HB* delay cells "
                         "by their masters, hold repair by the names hold<n>, and the buffers and inverters of repair by "
                         f"the names hold<n>, rebuffer<n> and load_slew<n>, {releases('layout')}.")
    for key, label in (("hold cells", "HB delay cells"), ("hold repair", "hold repair cells"),
                       ("repair buffers", "repair buffers and inverters")):
        document.row(label, note, read["layout"], lambda layout, key=key: layout[key][0], digits=0)
        document.row(f"{label}, area (um2)", note, read["layout"], lambda layout, key=key: layout[key][1])
    note = document.note(f"Sign-off: the routing check, {runs}.")
    document.row("wire length (um)", note, signoffs, lambda signoff: signoff.figure("routing", "wire_length_um"),
                 digits=0)

    # Power
    document.section("Power and supply")
    note = document.note(f"Sign-off: the power check, at the workload with each clock at the release's own period, "
                         f"{runs}.")
    for clock in CLOCKS:
        document.row(f"workload {clock} period (ps)", note, signoffs,
                     lambda signoff, clock=clock: signoff.workload_period(clock))
    document.row("power at the workload (mW)", note, signoffs, lambda signoff: signoff.figure("power", "power_mw"))
    document.row("leakage power (mW)", note, signoffs, lambda signoff: signoff.figure("power", "leakage_power_mw"),
                 digits=3)
    note = document.note(f"Sign-off: drop items of the ir check, one for each rail, {runs}.")
    for rail in RAILS:
        for group, label, digits in ((1, "%", 3), (2, "mV", 1)):
            drop = lambda signoff, rail=rail, group=group: float(signoff.item("ir", f"drop/{rail}", IR_TEXT).group(group))
            document.row(f"IR drop {rail} ({label})", note, signoffs, drop, digits=digits)
    note = document.note(f"Sign-off: verdicts, {runs}.")
    document.row("sign-off verdict", note, signoffs, lambda signoff: signoff.verdict, difference=same)

    # The clock check and sign-off must time the same periods
    for release, signoff, clocks in zip(args.releases, signoffs, read["clock"]):
        for clock in CLOCKS:
            try:
                period = signoff.figure("slack", f"period_{clock}_ns") * 1000.0
            except Missing:
                continue
            if abs(period - clocks[(clock, "ss")]["period"]) > 0.05:
                document.errors.append(f"release {release}: the clock check times {clock} at "
                                       f"{clocks[(clock, 'ss')]['period']:.1f} ps, sign-off at {period:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--releases", nargs="+", default=["1.3 A", "2.0"], metavar="RELEASE",
                        help="names of the releases, the first one the base of the differences")
    pair = {"nargs": "+", "required": True, "metavar": "PATH"}
    parser.add_argument("--clock", **pair, help="folders of the clock check (ss.rpt, ff.rpt, ss_hclk.rpt, ff_hclk.rpt, "
                                                "verdict.txt)")
    parser.add_argument("--classes", **pair, help="path_classes.rpt of flow/path_classes.tcl")
    parser.add_argument("--flow-clock", **pair, help="the flow's clock_tree.rpt")
    parser.add_argument("--ports", **pair, help="the flow's port_classes.rpt")
    parser.add_argument("--summary", **pair, help="the flow's summary.rpt")
    parser.add_argument("--floorplan-placed", **pair, help="output of the floorplan check on the placed DEF")
    parser.add_argument("--floorplan-final", **pair, help="output of the floorplan check on the final DEF")
    parser.add_argument("--vt", **pair, help="output of the VT check on the final DEF")
    parser.add_argument("--layout", **pair, help="the final DEF")
    parser.add_argument("--signoff", **pair, help="report.json of each sign-off run")
    args = parser.parse_args()
    if len(args.releases) < 2:
        parser.error(f"--releases names {len(args.releases)} release, at least two are compared")
    for name, paths in vars(args).items():
        if name != "releases" and len(paths) != len(args.releases):
            parser.error(f"--{name.replace('_', '-')} gives {len(paths)} paths for {len(args.releases)} releases")

    readers = {"clock": clock_check, "classes": path_classes, "flow_clock": flow_clock_figures, "ports": port_spreads,
               "summary": summary_figures, "floorplan_placed": floorplan_check, "floorplan_final": floorplan_check,
               "signoff": Signoff}
    read = {}
    errors = []
    for name, reader in readers.items():
        for path in getattr(args, name):
            try:
                read.setdefault(name, []).append(reader(path))
            except (InputError, OSError, KeyError, StopIteration, ValueError) as error:
                errors.append(f"{path}: {error}" if str(path) not in str(error) else str(error))
    for path, layout in zip(args.vt, args.layout):
        try:
            read.setdefault("vt", []).append(vt_check(path, layout))
        except (InputError, OSError) as error:
            errors.append(str(error))
    if not errors:
        try:
            settings = flow_settings(["TECH_LEF", "SC_LEF", "MACRO_LEFS"])
            lef = read_lefs([settings["TECH_LEF"], *settings["SC_LEF"].split(), *settings["MACRO_LEFS"].split()])
            read["layout"] = [layout_figures(path, lef) for path in args.layout]
        except (InputError, OSError) as error:
            errors.append(str(error))

    document = Document(args.releases)
    if not errors:
        try:
            fill(document, args, read)
        except InputError as error:
            errors.append(str(error))
    if not errors:
        first, *others = args.releases
        others = listing(others)
        title = f"Release {first} against release{'s' if len(args.releases) > 2 else ''} {others}"
        sys.stdout.write(document.render(title))
    errors += document.errors + [f"missing figure: {text}" for text in document.missing]
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
