#!/usr/bin/env python3
"""ECO synthesis changes: the registers whose next state differs between two syntheses, and the cells of their cones"""

import argparse
import collections
import gzip
import hashlib
import re
import sys

INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
CELL_RE = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
GROUP_RE = re.compile(r"\b(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
DIRECTION_RE = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?")
FUNCTION_RE = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")

# Random states of every register, macro output and input, as bits of one integer. Half of the states are even, and
# a quarter each have one bit in eight set or clear, so that decoders of many bits are reached.
WIDTH = 8192
MASK = (1 << WIDTH) - 1
HALF = (1 << WIDTH // 2) - 1
QUARTER = ((1 << WIDTH // 4) - 1) << WIDTH // 2


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """A register's name without the suffix that synthesis appends for its kind of flop"""
    return re.sub(r"\$_\w+_$", "", instance)


def random_state(key):
    """The same random bits for a source of the same name in both netlists"""
    words = []
    for draw in range(3):
        digest = b"".join(hashlib.sha256(f"{key}#{draw}#{block}".encode()).digest() for block in range(WIDTH // 256))
        words.append(int.from_bytes(digest, "little") & MASK)
    sparse = words[0] & words[1] & words[2]
    dense = words[0] | words[1] | words[2]
    return (words[0] & HALF) | (sparse & QUARTER) | (dense & MASK & ~(HALF | QUARTER))


def block_end(text, start):
    """Index just past the brace that closes the group opened at text[start - 1]"""
    depth = 1
    index = start
    while depth:
        next_open = text.find("{", index)
        next_close = text.find("}", index)
        if next_close < 0:
            raise ValueError("unbalanced braces")
        if 0 <= next_open < next_close:
            depth += 1
            index = next_open + 1
        else:
            depth -= 1
            index = next_close + 1
    return index


class Library:
    """Pin directions and output functions of every cell, and which cells hold state"""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as channel:
                self.read(channel.read())
        if not self.outputs:
            sys.exit("eco_synth_changes: no cells read from the Liberty files")

    def read(self, text):
        for cell in CELL_RE.finditer(text):
            name = cell.group(1)
            end = block_end(text, cell.end())
            body = text[cell.end():end]
            outputs = set()
            inputs = set()
            index = 0
            while True:
                group = GROUP_RE.search(body, index)
                if group is None:
                    break
                group_end = block_end(body, group.end())
                index = group_end
                if group.group(1) != "pin" and group.group(1) != "bus":
                    self.sequential.add(name)
                    continue
                pin = group.group(2).strip().strip('"')
                head = body[group.end():group_end]
                direction = DIRECTION_RE.search(head)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    outputs.add(pin)
                    function = FUNCTION_RE.search(head)
                    if function is not None:
                        self.functions[(name, pin)] = compile_function(function.group(1))
                else:
                    inputs.add(pin)
            if "clock_gating_integrated_cell" in body:
                self.sequential.add(name)
            self.outputs[name] = outputs
            self.inputs[name] = inputs

    def logic(self, kind):
        """A cell whose every output has a function and that holds no state"""
        return kind not in self.sequential and all((kind, pin) in self.functions for pin in self.outputs[kind])


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin values"""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    code = compile(expression, text, "eval")
    return lambda values: eval(code, {"MASK": MASK}, {"values": values}) & MASK


class Netlist:
    """Instances, their pin connections bit by bit, and the driver of each net"""

    def __init__(self, path, library):
        with open(path) as channel:
            text = re.sub(r"/\*.*?\*/", "", channel.read(), flags=re.S)
        header_end = text.index(";")
        self.path = path
        self.inputs = set()
        self.outputs = []
        for port in PORT_RE.finditer(text):
            direction, msb, lsb, name = port.groups()
            name = clean(name)
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            (self.inputs.update if direction == "input" else self.outputs.extend)(bits)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE_RE.finditer(text, header_end):
            kind, instance, body = match.group(1), clean(match.group(2)), match.group(3)
            if kind in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin in PIN_RE.finditer(body):
                name, connection = pin.group(1), pin.group(2).strip()
                if connection.startswith("{"):
                    bits = [clean(bit) for bit in connection.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{name}[{index}]"] = bit
                elif connection:
                    pins[name] = clean(connection)

            # Taps, end caps and fill connect nothing, and need no Liberty view
            if kind not in library.outputs:
                if not pins:
                    continue
                sys.exit(f"eco_synth_changes: {path}: cell {kind} of {instance} is in no Liberty file")
            self.cells[instance] = kind
            self.pins[instance] = pins
            for pin, net in pins.items():
                if pin.split("[")[0] in library.outputs[kind]:
                    self.driver[net] = (instance, pin)


class Evaluation:
    """Net values over the random states, with registers, clock gates and macros as named sources"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {}

    def source_name(self, instance):
        kind = self.netlist.cells[instance]
        return register_name(instance) if kind in self.library.sequential else instance

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if current in self.netlist.inputs:
                self.values[current] = random_state("input " + current)
            elif driver is None:
                self.values[current] = 0
            elif not self.library.logic(self.netlist.cells[driver[0]]):
                self.values[current] = random_state(f"source {self.source_name(driver[0])}/{driver[1]}")
            else:
                instance, pin = driver
                kind = self.netlist.cells[instance]
                connections = self.netlist.pins[instance]
                pending = [connections[p] for p in self.library.inputs[kind] if p in connections
                           and connections[p] not in self.values]
                if pending:
                    if len(stack) > 1000000:
                        sys.exit(f"eco_synth_changes: {self.netlist.path}: a loop through {current}")
                    stack.extend(pending)
                    continue
                values = {p: self.values[connections[p]] if p in connections else 0 for p in self.library.inputs[kind]}
                self.values[current] = self.library.functions[(kind, pin)](values)
            stack.pop()
        return self.values[net]

    def cone(self, net):
        """The logic cells between a net and the sources that it reads"""
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or not self.library.logic(self.netlist.cells[driver[0]]):
                continue
            cells.add(driver[0])
            connections = self.netlist.pins[driver[0]]
            stack.extend(connections[p] for p in self.library.inputs[self.netlist.cells[driver[0]]] if p in connections)
        return cells


def endpoints(netlist, library, evaluation):
    """The nets into every register's, clock gate's and macro's inputs and into every output port"""
    points = {}
    for instance, kind in netlist.cells.items():
        if library.logic(kind):
            continue
        name = evaluation.source_name(instance)
        for pin, net in netlist.pins[instance].items():
            if pin.split("[")[0] in library.inputs[kind]:
                points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points["output " + port] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--release", required=True, help="release 1.1's synthesized netlist")
    parser.add_argument("--eco", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    print(f"changes: {len(library.outputs)} cells read from {len(arguments.liberty)} Liberty files", flush=True)
    netlists = {}
    evaluations = {}
    points = {}
    for side, path in (("release", arguments.release), ("eco", arguments.eco)):
        netlists[side] = Netlist(path, library)
        evaluations[side] = Evaluation(netlists[side], library)
        points[side] = endpoints(netlists[side], library, evaluations[side])
        print(f"changes: {path}: {len(netlists[side].cells)} cells, {len(points[side])} register, clock gate, macro "
              f"and output pins", flush=True)

    # Compare every pin that both netlists have over the same random states
    only_eco = sorted(set(points["eco"]) - set(points["release"]))
    only_release = sorted(set(points["release"]) - set(points["eco"]))
    changed = sorted(name for name in points["eco"] if name in points["release"]
                     and evaluations["eco"].value(points["eco"][name])
                     != evaluations["release"].value(points["release"][name]))
    registers = sorted({name.rsplit("/", 1)[0] for name in changed if not name.startswith("output ")})

    # Gather the cones of the changed pins in the ECO's netlist
    cone = set()
    for name in changed + only_eco:
        cone |= evaluations["eco"].cone(points["eco"][name])
    kinds = collections.Counter(netlists["eco"].cells[cell] for cell in cone)

    lines = [
        f"changes: cells {len(netlists['release'].cells)} in release 1.1's synthesis, "
        f"{len(netlists['eco'].cells)} in the ECO's",
        f"changes: {len(changed)} register, clock gate, macro or output pins whose logic differs over {WIDTH} random "
        f"states, on {len(registers)} registers, clock gates and macros",
        f"changes: {len(only_eco)} such pins only in the ECO's synthesis, {len(only_release)} only in the release's",
        f"changes: {len(cone)} logic cells in the cones of those pins in the ECO's synthesis",
    ]
    lines += [f"cone {kind} {count}" for kind, count in sorted(kinds.items())]
    lines += [f"changed {name}" for name in changed]
    lines += [f"register {name}" for name in registers]
    lines += [f"only_eco {name}" for name in only_eco]
    lines += [f"only_release {name}" for name in only_release]
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    for line in lines[:4]:
        print(line)


if __name__ == "__main__":
    main()
