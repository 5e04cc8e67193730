#!/usr/bin/env python3
"""Finds the nets of a netlist that equal a function of registers and ports, by exhaustive truth tables."""
import argparse
import gzip
import re
import sys
from pathlib import Path

# Liberty functions
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")


def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    functions[cell] = {}
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and SEQUENTIAL.match(line):
                    sequential.add(cell)
                match = FUNCTION.match(line)
                if match and cell and pin:
                    functions[cell][pin] = python_expression(match.group(1))
    return functions, sequential


def python_expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    return compile(text.strip(), "<liberty>", "eval")


# Netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        instances[name.strip().lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)})
    return instances


class Netlist:
    def __init__(self, instances, functions, sequential):
        self.instances = instances
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or (cell in sequential and pin in ("QN", "Q", "GCLK")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, prefix):
        # A register goes by its RTL name, which synthesis extends with the kind of flop
        found = [name for name, (cell, _) in self.instances.items()
                 if cell in self.sequential and (name == prefix or name.startswith(prefix + "$"))]
        if len(found) != 1:
            sys.exit(f"eco2_nets: register {prefix} matches {len(found)} flops")
        cell, pins = self.instances[found[0]]
        if "QN" in pins:
            return pins["QN"], True
        return pins["Q"], False

    def tables(self, values, mask):
        """Truth tables of every net whose cone reaches only the given nets and constants."""
        known = dict(values)
        pending = {}
        order = list(values)
        while order:
            net = order.pop()
            for name, _ in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if cell in self.sequential or cell not in self.functions or name in pending:
                    continue
                outputs = self.functions[cell]
                inputs = {pin: known.get(pins[pin]) for pin in pins if pin not in outputs}
                for pin in inputs:
                    if inputs[pin] is None and re.match(r"TIE(LO|HI)", self.instances.get(self.driver.get(pins[pin], ("",))[0], ("",))[0]):
                        inputs[pin] = mask if "TIEHI" in self.instances[self.driver[pins[pin]][0]][0] else 0
                if any(value is None for value in inputs.values()):
                    continue
                pending[name] = 1
                for pin, function in outputs.items():
                    if pin in pins:
                        known[pins[pin]] = eval(function, {}, {"pins": inputs}) & mask
                        order.append(pins[pin])
        return known


# Targets: name = expression over reg("...") and port("..."), with word("...", bits, value) for a decode
def read_targets(path):
    targets = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            name, expression = (part.strip() for part in line.split("=", 1))
            targets.append((name, expression))
    return targets


def support(expression):
    found = []
    for kind, name in re.findall(r"\b(reg|port)\(\"([^\"]+)\"\)", expression):
        found.append((kind, name))
    for name, bits in re.findall(r"\bword\(\"([^\"]+)\",\s*(\d+)", expression):
        found.extend(("reg", f"{name}[{bit}]") for bit in range(int(bits)))
    return list(dict.fromkeys(found))


def solve(netlist, name, expression):
    variables = support(expression)
    count = len(variables)
    if count > 16:
        sys.exit(f"eco2_nets: {name} has {count} inputs, more than an exhaustive table allows")
    mask = (1 << (1 << count)) - 1
    patterns = []
    for index in range(count):
        block = 1 << index
        pattern = 0
        for start in range(0, 1 << count, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        patterns.append(pattern)
    value_of = dict(zip(variables, patterns))
    values = {}
    for (kind, label), pattern in value_of.items():
        if kind == "reg":
            net, inverted = netlist.register(label)
            values[net] = (mask ^ pattern) if inverted else pattern
        else:
            values[label] = pattern

    def reg(label):
        return value_of[("reg", label)]

    def port(label):
        return value_of[("port", label)]

    def word(label, bits, constant):
        result = mask
        for bit in range(bits):
            pattern = value_of[("reg", f"{label}[{bit}]")]
            result &= pattern if (constant >> bit) & 1 else mask ^ pattern
        return result

    target = eval(expression, {"reg": reg, "port": port, "word": word, "mask": mask}) & mask
    known = netlist.tables(values, mask)
    equal = sorted(net for net, table in known.items() if table == target)
    inverse = sorted(net for net, table in known.items() if table == mask ^ target)
    return equal, inverse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("targets")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--require", action="store_true", help="fail where a target has no net of either polarity")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.lib)
    netlist = Netlist(read_netlist(arguments.netlist), functions, sequential)
    missing = 0
    for name, expression in read_targets(arguments.targets):
        if arguments.only and name not in arguments.only:
            continue
        equal, inverse = solve(netlist, name, expression)
        for polarity, nets in (("+", equal), ("-", inverse)):
            for net in nets:
                driver = netlist.driver.get(net, ("port", net))
                cell = netlist.instances[driver[0]][0] if driver[0] in netlist.instances else "port"
                print(f"{name} {polarity} {net} {driver[0]}/{driver[1]} {cell} loads={len(netlist.loads.get(net, []))}")
        if not equal and not inverse:
            print(f"{name} none")
            missing += 1
    if arguments.require and missing:
        sys.exit(f"eco2_nets: {missing} targets have no equal net")


if __name__ == "__main__":
    main()
