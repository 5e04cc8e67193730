"""Readers for the flow's settings, LEF, DEF and flat Verilog netlists, used by the checks."""

import csv
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class InputError(Exception):
    """A file is missing, or holds a line that the reader can't take."""


def open_input(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path.open()


# Flow settings

def flow_settings(names, optional=()):
    """Values of the settings as make sees them, environment overrides included."""
    program = (
        "FLOW_HOME ?= /opt/orfs/flow\n"
        "include flow/settings.mk\n"
        "show:\n"
        "\t@:$(foreach name,$(NAMES),$(info $(name)=$($(name))))\n"
    )
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "show", "NAMES=" + " ".join([*names, *optional])],
                            input=program, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise InputError("flow/settings.mk can't be read: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise InputError("flow/settings.mk has no " + ", ".join(missing))
    return values


# LEF

class LefMacro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def area(self):
        return self.width * self.height


class LefPin:
    def __init__(self):
        self.direction = ""
        self.use = ""
        self.rects = []


class Lef:
    def __init__(self):
        self.macros = {}
        self.routing_layers = []
        self.sites = {}

    def read(self, path):
        macro = pin = layer = site = None
        in_port = False
        with open_input(path) as text:
            for line in text:
                words = line.split("#")[0].split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = LefMacro(words[1])
                    self.macros[macro.name] = macro
                elif macro is None:
                    if keyword == "SITE" and len(words) == 2:
                        site = words[1]
                    elif keyword == "SIZE" and site:
                        self.sites[site] = (float(words[1]), float(words[3]))
                    elif keyword == "END" and len(words) == 2 and words[1] == site:
                        site = None
                    elif keyword == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif keyword == "TYPE" and layer and words[1] == "ROUTING":
                        self.routing_layers.append(layer)
                    elif keyword == "END" and len(words) == 2 and words[1] == layer:
                        layer = None
                elif keyword == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif keyword == "PIN":
                    pin = LefPin()
                    macro.pins[words[1]] = pin
                elif keyword == "DIRECTION" and pin:
                    pin.direction = words[1]
                elif keyword == "USE" and pin:
                    pin.use = words[1]
                elif keyword == "PORT":
                    in_port = True
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and in_port and pin:
                    pin.rects.append((layer, *[float(word) for word in words[1:5]]))
                elif keyword == "END":
                    if len(words) == 1:
                        in_port = False
                    elif pin is not None and words[1] in macro.pins:
                        pin = None
                    elif words[1] == macro.name:
                        if macro.width is None:
                            raise InputError(f"{path}: macro {macro.name} has no SIZE")
                        macro = None
        return self


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


# Orientation

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
ROTATED = {"W", "E", "FW", "FE"}
DEF_TO_LEF_NAME = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def turn_rect(rect, orient):
    x1, y1, x2, y2 = rect
    points = [ORIENTATIONS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


# DEF

class DefComponent:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parenthesized(tokens, start):
    """The tokens between the parenthesis at start and its match, and the index after it."""
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


class DefRow:
    __slots__ = ("name", "site", "x", "y", "count_x", "count_y", "step_x", "step_y")

    def __init__(self, name, site, x, y, count_x, count_y, step_x, step_y):
        self.name, self.site, self.x, self.y = name, site, x, y
        self.count_x, self.count_y, self.step_x, self.step_y = count_x, count_y, step_x, step_y


class Def:
    """What the checks need of a DEF, in microns."""

    SKIPPED = {"VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS",
               "SCANCHAINS", "STYLES", "PINPROPERTIES", "COMPONENTMASKSHIFT", "EXTENSION"}
    HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS",
              "GCELLGRID", "UNITS", "DIEAREA"}

    def __init__(self, path):
        self.path = path
        self.design = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.row_sites = []
        self.sections = set()
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.special_layers = {}
        self.read()

    def read(self):
        section = None
        statement = []
        with open_input(self.path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if not statement and words[0] == "END":
                    if len(words) == 2 and words[1] == section:
                        section = None
                        continue
                    if words == ["END", "DESIGN"] and section is None:
                        return
                    if section in self.SKIPPED:
                        continue
                    raise InputError(f"{self.path}:{number}: unexpected '{line.strip()}'")
                if section in self.SKIPPED:
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                try:
                    section = self.take(section, statement)
                except (ValueError, IndexError, KeyError) as error:
                    raise InputError(f"{self.path}:{number}: can't read '{' '.join(statement)[:120]}' ({error})")
                statement = []
        raise InputError(f"{self.path}: no END DESIGN, the file is cut short")

    def take(self, section, tokens):
        keyword = tokens[0]
        if section is None:
            if keyword in self.SKIPPED or keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                self.sections.add(keyword)
                return keyword
            if keyword not in self.HEADER:
                raise InputError(f"{self.path}: unknown statement '{' '.join(tokens)[:80]}'")
            if keyword == "DESIGN":
                self.design = tokens[1]
            elif keyword == "UNITS":
                self.units = float(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [float(token) / self.units for token in tokens if re.fullmatch(r"-?\d+(\.\d+)?", token)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                x, y = float(tokens[3]) / self.units, float(tokens[4]) / self.units
                count_x = count_y = 1
                step_x = step_y = 0.0
                if tokens[6] == "DO":
                    count_x, count_y = int(tokens[7]), int(tokens[9])
                    if tokens[10] == "STEP":
                        step_x, step_y = float(tokens[11]) / self.units, float(tokens[12]) / self.units
                    elif count_x > 1 or count_y > 1:
                        raise InputError(f"{self.path}: row {tokens[1]} repeats its site without a STEP")
                elif tokens[6] not in (";", "+"):
                    raise InputError(f"{self.path}: can't read row {tokens[1]}")
                self.rows.append((tokens[1], x, y, count_x * step_x, max(count_y * step_y, 0.0)))
                self.row_sites.append(DefRow(tokens[1], tokens[2], x, y, count_x, count_y, step_x, step_y))
            return None
        if keyword != "-":
            raise InputError(f"{self.path}: '{' '.join(tokens)[:80]}' outside a section entry")
        if section == "COMPONENTS":
            self.take_component(tokens)
        elif section == "PINS":
            self.take_pin(tokens)
        elif section == "NETS":
            self.take_net(tokens)
        elif section == "SPECIALNETS":
            self.take_special_net(tokens)
        return section

    def take_component(self, tokens):
        name, master = unescape(tokens[1]), tokens[2]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                status = token
                x, y = float(tokens[index + 2]) / self.units, float(tokens[index + 3]) / self.units
                orient = tokens[index + 5]
        self.components[name] = DefComponent(name, master, status, x, y, orient)

    def take_pin(self, tokens):
        pin = DefPin(unescape(tokens[1]))
        shapes = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin.net = unescape(tokens[index + 1])
            elif token == "DIRECTION":
                pin.direction = tokens[index + 1]
            elif token == "USE":
                pin.use = tokens[index + 1]
            elif token == "PORT" and shapes:
                raise InputError(f"pin {pin.name}: a PORT has shapes but no location")
            elif token == "LAYER":
                layer = tokens[index + 1]
                while tokens[index] != "(":
                    index += 1
                first, index = parenthesized(tokens, index)
                second, index = parenthesized(tokens, index)
                shapes.append((layer, float(first[0]), float(first[1]), float(second[0]), float(second[1])))
                continue
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y = float(tokens[index + 2]), float(tokens[index + 3])
                orient = tokens[index + 5]
                for layer, *rect in shapes:
                    x1, y1, x2, y2 = turn_rect(rect, orient)
                    pin.shapes.append((layer, (x + x1) / self.units, (y + y1) / self.units,
                                       (x + x2) / self.units, (y + y2) / self.units))
                shapes = []
            index += 1
        if shapes:
            raise InputError(f"pin {pin.name} has shapes but no location")
        self.pins[pin.name] = pin

    def take_net(self, tokens):
        name = unescape(tokens[1])
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            inside, index = parenthesized(tokens, index)
            if inside[0] == "PIN":
                connections.append(("PIN", unescape(inside[1])))
            else:
                connections.append((unescape(inside[0]), inside[1]))
        self.nets[name] = connections
        for position, token in enumerate(tokens[index:-1], index):
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layer = tokens[position + 1]
                self.net_layers[layer] = self.net_layers.get(layer, 0) + 1

    def take_special_net(self, tokens):
        for position, token in enumerate(tokens[:-1]):
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                layer = tokens[position + 1]
                width = tokens[position + 2]
                if width.isdigit() and int(width) > 0:
                    self.special_layers[layer] = self.special_layers.get(layer, 0) + 1
            elif token in ("RECT", "POLYGON") and tokens[position - 1] == "+":
                layer = tokens[position + 1]
                self.special_layers[layer] = self.special_layers.get(layer, 0) + 1

    def box(self, component, lef):
        macro = lef.macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ROTATED:
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height


# Flat Verilog netlists

def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"(?<![\w$\\])endmodule\b", ";endmodule;", text)
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


class Netlist:
    """Instances, their pins' nets and the ports of one flat module."""

    def __init__(self):
        self.module = ""
        self.masters = {}
        self.pins = {}
        self.nets = {}
        self.ports = {}
        self.buses = {}

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net
        self.nets.setdefault(net, []).append((instance, pin))

    @classmethod
    def from_def(cls, layout):
        netlist = cls()
        netlist.module = layout.design
        for name, component in layout.components.items():
            netlist.masters[name] = component.master
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    netlist.ports[pin] = layout.pins[pin].direction if pin in layout.pins else ""
                    netlist.connect("PIN", pin, net)
                else:
                    netlist.connect(instance, pin, net)
        return netlist

    @classmethod
    def from_verilog(cls, path):
        with open_input(path) as handle:
            text = handle.read()
        netlist = cls()
        aliases = {}
        declaration = re.compile(r"(input|output|inout|wire|supply0|supply1|tri)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", re.S)
        instance = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\((.*)\)\s*$", re.S)
        modules = 0
        for statement in split_statements(text):
            if statement.startswith("module"):
                modules += 1
                if modules > 1:
                    raise InputError(f"{path}: more than one module; give a flat netlist")
                netlist.module = statement.split()[1].split("(")[0]
                continue
            if statement == "endmodule":
                continue
            found = declaration.match(statement)
            if found:
                kind = found.group(1)
                if kind in ("input", "output", "inout"):
                    for name in found.group(5).split(","):
                        name = verilog_name(name)
                        if found.group(2):
                            high, low = int(found.group(3)), int(found.group(4))
                            netlist.buses[name] = (kind, high, low)
                            for bit in range(min(high, low), max(high, low) + 1):
                                netlist.ports[f"{name}[{bit}]"] = kind.upper()
                        else:
                            netlist.buses[name] = (kind, None, None)
                            netlist.ports[name] = kind.upper()
                continue
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                if not right or "{" in statement:
                    raise InputError(f"{path}: can't read '{statement[:100]}'")
                aliases[verilog_name(left)] = verilog_name(right)
                continue
            found = instance.match(statement)
            if not found:
                raise InputError(f"{path}: can't read '{statement[:100]}'")
            master, name = found.group(1), verilog_name(found.group(2))
            netlist.masters[name] = master
            for pin, net in pin_connections(found.group(3), path, name):
                if net:
                    netlist.connect(name, pin, net)
        if not netlist.module:
            raise InputError(f"{path}: no module")
        for port in netlist.ports:
            netlist.connect("PIN", port, port)
        for left, right in aliases.items():
            netlist.merge(left, right)
        return netlist

    def merge(self, left, right):
        """Joins the net of an assign's left side into its right side."""
        for instance, pin in self.nets.pop(left, []):
            self.pins[instance][pin] = right
            self.nets.setdefault(right, []).append((instance, pin))


def connection_end(text, position):
    """The net text of a pin connection and the index of its closing parenthesis."""
    depth = 0
    index = position
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == ")" and depth == 0:
            return verilog_name(text[position:index]), index
        index += 1
    return "", -1


def pin_connections(text, path, instance):
    connections = []
    position = 0
    pattern = re.compile(r"\s*\.\s*([A-Za-z_][\w$]*)\s*\(\s*")
    while position < len(text):
        if not text[position:].strip() or text[position:].strip() == ",":
            break
        found = pattern.match(text, position)
        if not found:
            raise InputError(f"{path}: can't read the pins of {instance}")
        position = found.end()
        net, close = connection_end(text, position)
        if close < 0:
            raise InputError(f"{path}: can't read the pins of {instance}")
        # A bus pin on a concatenation is a memory's, which no check follows, so it is kept unsplit.
        connections.append((found.group(1), net.strip()))
        position = close + 1
        comma = re.compile(r"\s*,?").match(text, position)
        position = comma.end()
    return connections


# Scan chains

CHAIN_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
# Flops and latches of the kit, of every flavour, and its clock gates
SEQUENTIAL_CELL = re.compile(r"^(ASYNC_DFF|DFF|DFH|SDF|DHL|DLL)\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_([A-Z]+)$")


def sequential_cells(netlist, skipped=()):
    """Instances of a sequential master other than those skipped, with their masters."""
    return sorted((name, master) for name, master in netlist.masters.items()
                  if master not in skipped and SEQUENTIAL_CELL.match(master))


def driver_of(netlist, lef, net):
    for instance, pin in netlist.nets.get(net, []):
        if instance == "PIN":
            if netlist.ports.get(pin) == "INPUT":
                return instance, pin
            continue
        macro = lef.macros.get(netlist.masters[instance])
        if macro and pin in macro.pins and macro.pins[pin].direction == "OUTPUT":
            return instance, pin
    return None


def clock_port(netlist, lef, net, cache, depth=0):
    """The input port behind a clock pin, through clock gates, buffers and inverters."""
    if net in cache:
        return cache[net]
    source = None
    found = driver_of(netlist, lef, net)
    if found and depth < 64:
        instance, pin = found
        if instance == "PIN":
            source = pin
        else:
            inputs = netlist.pins[instance]
            upstream = inputs.get("CLK") or inputs.get("A")
            if upstream:
                source = clock_port(netlist, lef, upstream, cache, depth + 1)
    cache[net] = source
    return source


def next_hops(netlist, scan_flop, net, inverted, seen):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    hops = []
    for instance, pin in netlist.nets.get(net, []):
        if instance == "PIN":
            if pin.startswith("scan_out["):
                hops.append(("port", pin, inverted))
            continue
        master = netlist.masters[instance]
        if master == scan_flop and pin == "SI":
            hops.append(("flop", instance, inverted))
        elif CHAIN_CELL.match(master) and pin == "A" and instance not in seen:
            seen.add(instance)
            output = netlist.pins[instance].get("Y")
            if output:
                flip = master.startswith(("INV", "CKINV"))
                hops.extend(next_hops(netlist, scan_flop, output, inverted ^ flip, seen))
    return hops


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.end = None
        self.error = ""
        self.inverted = False


def trace_chains(netlist, scan_flop, count):
    """Each chain from scan_in[i] through SI and QN to its scan_out port."""
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = netlist.pins.get("PIN", {}).get(f"scan_in[{index}]")
        if net is None:
            chain.error = f"no port scan_in[{index}]"
            continue
        inverted = False
        visited = set()
        while True:
            hops = next_hops(netlist, scan_flop, net, inverted, set())
            if not hops:
                chain.error = f"broken after {chain.flops[-1] if chain.flops else 'scan_in'}"
                break
            if len(hops) > 1:
                chain.error = f"forks after {chain.flops[-1] if chain.flops else 'scan_in'} into " \
                              + ", ".join(hop[1] for hop in hops[:3])
                break
            kind, target, inverted = hops[0]
            if kind == "port":
                chain.end = target
                chain.inverted = inverted
                break
            if target in visited:
                chain.error = f"loops at {target}"
                break
            visited.add(target)
            chain.flops.append(target)
            net = netlist.pins[target].get("QN")
            inverted = not inverted
            if net is None:
                chain.error = f"QN of {target} is open"
                break
    return chains


# Spare cells

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"(spare_\d\d_\d\d(?:c\d*)?)_(\w+)")
SPARE_TIE_PIN = "L"
SPARE_FLOP_INPUTS = ("D", "SI", "SE", "CLK")


def spare_cells(setting):
    """Suffix and master of each cell of a group, in the order of SPARE_CELLS."""
    cells = {}
    for entry in setting.split():
        suffix, _, master = entry.partition(":")
        if not suffix or not master:
            raise InputError(f"SPARE_CELLS entry '{entry}' is not suffix:master")
        cells[suffix] = master
    return cells


def spare_group(name):
    """Group and cell suffix of a spare instance, or None for a name that fits no group."""
    found = SPARE_NAME.fullmatch(name)
    return (found.group(1), found.group(2)) if found else None


def spare_flops(netlist, scan_flop, used=()):
    """The spare flops of a netlist that no ECO uses, and each of their inputs that is not on its
    group's tie net."""
    flops = sorted(name for name, master in netlist.masters.items()
                   if master == scan_flop and name.startswith(SPARE_PREFIX) and name not in used)
    faults = []
    for flop in flops:
        parts = spare_group(flop)
        if parts is None:
            faults.append(f"{flop} fits no spare group name")
            continue
        group = parts[0]
        tie_net = netlist.pins.get(f"{group}_tie", {}).get(SPARE_TIE_PIN)
        if tie_net is None:
            faults.append(f"{flop}: {group} has no tie net (no {group}_tie driving one)")
            continue
        pins = netlist.pins.get(flop, {})
        for pin in SPARE_FLOP_INPUTS:
            net = pins.get(pin)
            if net is None:
                faults.append(f"{flop} {pin} is open, not on {group}'s tie net {tie_net}")
            elif net != tie_net:
                faults.append(f"{flop} {pin} is on {net}, not on {group}'s tie net {tie_net}")
    return flops, faults


def tie_nets(netlist):
    """The nets that the spare groups' tie cells drive."""
    nets = set()
    for name, pins in netlist.pins.items():
        parts = spare_group(name)
        if parts and parts[1] == "tie" and SPARE_TIE_PIN in pins:
            nets.add(pins[SPARE_TIE_PIN])
    return nets


# ECO assignment of spare cells

ASSIGNMENT_COLUMNS = ["cell", "type", "spare", "distance_a_um", "distance_b_um"]


class Assignment:
    __slots__ = ("cell", "master", "spare", "distance_a", "distance_b")

    def __init__(self, cell, master, spare, distance_a, distance_b):
        self.cell, self.master, self.spare = cell, master, spare
        self.distance_a, self.distance_b = distance_a, distance_b


def read_assignment(path):
    """The rows of an ECO's table of patch cells and the spare cells they use, after its comment lines."""
    with open_input(path) as handle:
        reader = csv.reader(handle)
        rows = [(reader.line_num, row) for row in reader if row and not row[0].startswith("#")]
    if not rows or [word.strip() for word in rows[0][1]] != ASSIGNMENT_COLUMNS:
        raise InputError(f"{path}: the header is not {','.join(ASSIGNMENT_COLUMNS)}")
    entries = []
    for number, row in rows[1:]:
        words = [word.strip() for word in row]
        if len(words) != len(ASSIGNMENT_COLUMNS) or not all(words[:3]):
            raise InputError(f"{path}:{number}: can't read '{','.join(row)[:100]}'")
        try:
            distances = [float(word) for word in words[3:]]
        except ValueError:
            raise InputError(f"{path}:{number}: distance '{words[3]}' or '{words[4]}' is no number")
        if not all(0.0 <= distance < float("inf") for distance in distances):
            raise InputError(f"{path}:{number}: distance '{words[3]}' or '{words[4]}' is out of range")
        entries.append(Assignment(*words[:3], *distances))
    if not entries:
        raise InputError(f"{path} assigns no spare cell")
    return entries


def assignment_faults(entries, masters):
    """Spares that the table assigns more than once, and those that the layout lacks or holds as
    another master."""
    faults = []
    by_cell, by_spare = {}, {}
    for entry in entries:
        by_cell.setdefault(entry.cell, []).append(entry)
        by_spare.setdefault(entry.spare, []).append(entry)
    for spare, rows in by_spare.items():
        if len(rows) > 1:
            times = "twice" if len(rows) == 2 else f"{len(rows)} times"
            faults.append(f"{spare} assigned {times}, to {', '.join(row.cell for row in rows)}")
    faults += [f"patch cell {cell} has {len(rows)} rows" for cell, rows in by_cell.items() if len(rows) > 1]
    for spare, rows in by_spare.items():
        parts = spare_group(spare)
        if parts is None:
            faults.append(f"{spare} fits no spare group name")
        elif parts[1] == "tie":
            faults.append(f"{spare} is its group's tie cell")
        elif spare not in masters:
            faults.append(f"{spare} is not in the layout")
        elif masters[spare] != rows[0].master:
            faults.append(f"{spare} is a {masters[spare]}, the table gives {rows[0].master}")
    return faults


def used_spare_flops(netlist, scan_flop, entries):
    """The spare flops that an ECO's table uses, with the table's faults and every input of theirs
    that is open or still on a tie net."""
    faults = assignment_faults(entries, netlist.masters)
    flops = sorted({entry.spare for entry in entries if netlist.masters.get(entry.spare) == scan_flop})
    ties = tie_nets(netlist)
    for flop in flops:
        pins = netlist.pins.get(flop, {})
        for pin in SPARE_FLOP_INPUTS:
            net = pins.get(pin)
            if net is None:
                faults.append(f"used spare flop {flop} {pin} is open")
            elif net in ties:
                faults.append(f"used spare flop {flop} {pin} is on the tie net {net}")
    return flops, faults
