"""Gate netlist logic over random states"""

import gzip
import re
import sys

INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
CELL_RE = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
GROUP_RE = re.compile(r"\b(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
DIRECTION_RE = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?")
FUNCTION_RE = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
LEF_MACRO_RE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
LEF_PIN_RE = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", re.M | re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """A register's name without the suffix that synthesis appends for its kind of flop"""
    return re.sub(r"\$_\w+$", "", instance)


def bus_base(net):
    return re.sub(r"\[\d+\]$", "", net)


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


def compile_function(text):
    """A Liberty function as its input pins and a Python function of a mask and their bits, in the order of the pins"""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<!\w)1(?!\w)", "mask", expression)
    arguments = ", ".join(["mask"] + names)
    return names, eval(f"lambda {arguments}: ({expression}) & mask")


class Library:
    """Pin directions and output functions of every cell, and which cells hold state"""

    def __init__(self, paths, caller):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as channel:
                self.read(channel.read())
        if not self.outputs:
            sys.exit(f"{caller}: FAIL no cells read from the Liberty files")

    def read(self, text):
        for cell in CELL_RE.finditer(text):
            name = cell.group(1)
            end = block_end(text, cell.end())
            body = text[cell.end():end]
            outputs = set()
            inputs = set()
            functions = {}
            index = 0
            while True:
                group = GROUP_RE.search(body, index)
                if group is None:
                    break
                group_end = block_end(body, group.end())
                index = group_end
                if group.group(1) not in ("pin", "bus"):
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
                        functions[pin] = compile_function(function.group(1))
                else:
                    inputs.add(pin)
            if "clock_gating_integrated_cell" in body:
                self.sequential.add(name)
            if name not in self.sequential:
                self.functions.update({(name, pin): function for pin, function in functions.items()})
            self.outputs[name] = outputs
            self.inputs[name] = inputs

    def read_lef(self, text):
        """Output pins of macros that have no Liberty view"""
        for macro in LEF_MACRO_RE.finditer(text):
            outputs = {pin.group(1) for pin in LEF_PIN_RE.finditer(macro.group(2))
                       if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
            self.outputs.setdefault(macro.group(1), outputs)
            self.inputs.setdefault(macro.group(1), set())

    def is_output(self, kind, pin):
        return pin in self.outputs[kind] or bus_base(pin) in self.outputs[kind]


class Netlist:
    """Instances, their pin connections bit by bit, the driver of each net, and the logic up to its boundary keys:
    constants, ports, undriven nets and the output pins of registers, clock gates and macros"""

    def __init__(self, path, library, caller):
        self.path = path
        self.library = library
        with open(path) as channel:
            text = re.sub(r"/\*.*?\*/", "", channel.read(), flags=re.S)
        module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not module:
            sys.exit(f"{caller}: FAIL no module in {path}")
        body = module.group(2)
        self.ports = []
        self.inputs = set()
        self.outputs = []
        for port in PORT_RE.finditer(body):
            direction, msb, lsb, name = port.groups()
            name = clean(name)
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            if direction == "input":
                self.ports.append(name)
                self.inputs.update(bits)
            else:
                self.outputs.extend(bits)
        self.cells = {}
        for match in INSTANCE_RE.finditer(body):
            kind, instance, pins = match.group(1), clean(match.group(2)), match.group(3)
            if kind in ("input", "output", "wire", "assign"):
                continue
            self.cells[instance] = (kind, connections_of(pins))
        if not self.cells:
            sys.exit(f"{caller}: FAIL no cells read from {path}")
        self.driver = {}
        for instance, (kind, connections) in self.cells.items():
            if not connections:
                continue
            if kind not in library.outputs:
                sys.exit(f"{caller}: FAIL {path}: cell {kind} of {instance} has no Liberty or LEF view")
            for pin, net in connections.items():
                if library.is_output(kind, pin):
                    self.driver[net] = (instance, pin)

    def is_logic(self, instance, pin):
        return (self.cells[instance][0], pin) in self.library.functions

    def is_register(self, instance):
        kind, connections = self.cells[instance]
        return kind in self.library.sequential and "D" in connections

    def registers(self):
        return {register_name(name): name for name in self.cells if self.is_register(name)}

    def boundary(self, net):
        """Key of a net where logic stops, or None for a net driven by a logic cell"""
        if net in ("1'b0", "1'b1"):
            return "constant " + net[-1]
        if net not in self.driver:
            return ("port " if net in self.inputs or bus_base(net) in self.ports else "undriven ") + net
        instance, pin = self.driver[net]
        if self.is_logic(instance, pin):
            return None
        if self.cells[instance][0] in self.library.sequential:
            return f"register {register_name(instance)} {pin}"
        return f"macro {instance} {pin}"

    def inputs_of(self, net):
        """The nets that the logic cell driving a net reads, in the order of its function's pins"""
        instance, pin = self.driver[net]
        kind, connections = self.cells[instance]
        return [connections.get(name) for name in self.library.functions[(kind, pin)][0]]

    def evaluate(self, net, source, mask, values):
        """Bits of a net, with each boundary key's bits from source(key) and the values found kept in values"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top is None:
                values[top] = 0
                stack.pop()
                continue
            key = self.boundary(top)
            if key is not None:
                values[top] = source(key)
                stack.pop()
                continue
            inputs = self.inputs_of(top)
            waiting = [n for n in inputs if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            instance, pin = self.driver[top]
            function = self.library.functions[(self.cells[instance][0], pin)][1]
            values[top] = function(mask, *(values[n] for n in inputs))
            stack.pop()
        return values[net]

    def support(self, net):
        """Boundary keys of the logic that drives a net"""
        keys, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            key = self.boundary(current)
            if key is not None:
                keys.add(key)
                continue
            stack.extend(self.inputs_of(current))
        return keys

    def cone(self, net, cells=None):
        """Logic cells between a net and the boundary keys that it reads"""
        cells = set() if cells is None else cells
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or self.boundary(current) is not None:
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(self.inputs_of(current))
        return cells


def connections_of(pins):
    """Pin to net, with a bus pin's concatenation spread over its bits, most significant first"""
    connections = {}
    for pin, expression in PIN_RE.findall(pins):
        expression = expression.strip()
        if expression.startswith("{"):
            nets = [clean(net) for net in expression.strip("{}").split(",")]
            for index, net in enumerate(nets):
                connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        elif expression:
            connections[pin] = clean(expression)
    return connections
