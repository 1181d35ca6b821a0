#!/usr/bin/env python3
"""ECO cones: the registers whose next state differs between a routed netlist and a new synthesis, and their new cones"""

import argparse
import glob
import gzip
import random
import re
import sys

CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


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


def sed_escape(text):
    return "".join("\\" + c if c in ".[]$*^\\/+?(){}|" else c for c in text)


def register_name(instance):
    """A register's name without the suffix that synthesis appends to its cell type"""
    return re.sub(r"\$_\w+$", "", instance)


class Library:
    """Output functions of the kit's combinational cells, and the pins of its sequential ones"""

    def __init__(self, paths):
        self.functions = {}
        self.outputs = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as channel:
                self.read(channel.read())
        if not self.outputs:
            sys.exit("eco_cones: no cells read from the Liberty files")

    def read(self, text):
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            if re.search(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", body, re.M):
                self.sequential.add(name)
            outputs = set()
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s{4}\}", body, re.M | re.S):
                if re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs.add(pin.group(1))
                    function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin.group(2), re.M)
                    if function and name not in self.sequential:
                        self.functions[(name, pin.group(1))] = compile_function(function.group(1))
            self.outputs[name] = outputs

    def read_lef(self, text):
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            outputs = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            self.outputs.setdefault(macro.group(1), outputs)


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, eval(f"lambda {', '.join(names)}: {expression}" if names else f"lambda: {expression}")


class Netlist:
    def __init__(self, path, library):
        self.library = library
        text = open(path).read()
        module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not module:
            sys.exit(f"eco_cones: no module in {path}")
        body = module.group(2)
        self.inputs = {clean(m.group(3)) for m in PORT_RE.finditer(body) if m.group(1) == "input"}
        self.cells = {}
        for match in CELL_RE.finditer(body):
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("input", "output", "wire", "assign"):
                continue
            self.cells[name] = (master, connections_of(pins))
        if not self.cells:
            sys.exit(f"eco_cones: no cells read from {path}")
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin in self.output_pins(master, connections):
                self.driver[connections[pin]] = (name, pin)
        self.values = {}

    def output_pins(self, master, connections):
        if not connections:
            return []
        if master not in self.library.outputs:
            sys.exit(f"eco_cones: FAIL no Liberty or LEF view of {master}")
        return [pin for pin in connections if re.sub(r"\[\d+\]$", "", pin) in self.library.outputs[master]
                or pin in self.library.outputs[master]]

    def is_register(self, name):
        return self.cells[name][0] in self.library.sequential and "D" in self.cells[name][1]

    def registers(self):
        return {register_name(name): name for name in self.cells if self.is_register(name)}

    def boundary(self, net):
        """Key of a net where a cone stops, or None for a net driven by a combinational cell"""
        if net in ("1'b0", "1'b1"):
            return "constant " + net[-1]
        if net not in self.driver:
            base = re.sub(r"\[\d+\]$", "", net)
            return "port " + net if net in self.inputs or base in self.inputs else "undriven " + net
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if (master, pin) in self.library.functions:
            return None
        if master in self.library.sequential:
            return f"register {register_name(name)} {pin}"
        return f"macro {name} {pin}"

    def value(self, net, stimulus):
        """Bits of a net under the stimulus, which maps each boundary key to its bits"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.boundary(top)
            if key is not None:
                self.values[top] = stimulus(key)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, connections = self.cells[name]
            names, function = self.library.functions[(master, pin)]
            waiting = [connections[n] for n in names if connections[n] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[top] = function(*(self.values[connections[n]] for n in names)) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Boundary keys of the cone that drives a net"""
        keys, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.boundary(current)
            if key is not None:
                keys.add(key)
                continue
            name, pin = self.driver[current]
            master, connections = self.cells[name]
            stack.extend(connections[n] for n in self.library.functions[(master, pin)][0])
        return keys

    def evaluate(self, net, assignment, mask):
        """Bits of a net with its boundary keys set by an assignment, without the random states' cache"""
        values = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = self.boundary(top)
            if key is not None:
                if key.startswith("constant "):
                    values[top] = mask if key.endswith("1") else 0
                else:
                    values[top] = assignment[key]
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, connections = self.cells[name]
            names, function = self.library.functions[(master, pin)]
            waiting = [connections[n] for n in names if connections[n] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[top] = function(*(values[connections[n]] for n in names)) & mask
            stack.pop()
        return values[net]

    def cone(self, net, cells):
        """Combinational cells of the cone that drives a net"""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.boundary(current) is not None:
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells.add(name)
            master, connections = self.cells[name]
            stack.extend(n for p, n in connections.items() if p not in self.library.outputs[master])


def proved_equal(first, first_net, second, second_net, held):
    """Whether two nets compute the same function over every value of their inputs, held ports aside"""
    first_keys, second_keys = first.support(first_net) - set(held), second.support(second_net) - set(held)
    if first_keys != second_keys:
        return False
    keys = sorted(first_keys)
    if len(keys) > PROOF_INPUTS:
        return False
    size = 1 << len(keys)
    mask = (1 << size) - 1
    assignment = {key: mask if value else 0 for key, value in held.items()}
    for index, key in enumerate(keys):
        # Rows of the truth table where input index is 1: runs of 2**index ones after as many zeros
        run = 1 << index
        pattern, width = ((1 << run) - 1) << run, 2 * run
        while width < size:
            pattern |= pattern << width
            width *= 2
        assignment[key] = pattern
    return first.evaluate(first_net, assignment, mask) == second.evaluate(second_net, assignment, mask)


WIDTH = 8192
# Random states in thirds: bits even, sparse (one in 16) and dense (15 in 16), so that rare terms are set too
THIRDS = [((1 << (WIDTH // 3)) - 1) << (index * (WIDTH // 3)) for index in range(2)]
THIRDS.append(((1 << WIDTH) - 1) ^ THIRDS[0] ^ THIRDS[1])
# Inputs up to which a net of the routed design is proved equal to a cone's net over every value before it is read
PROOF_INPUTS = 20
# Bits of either value that a net must show before another net with the same bits may stand for it
LEAST_ONES = 64
MASK = (1 << WIDTH) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed netlist of the frozen design")
    parser.add_argument("new", help="netlist of the patched RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns of the kit's cells")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros, for their output pins")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists, such as scan_en=0")
    parser.add_argument("--expect", nargs="*", default=[], help="registers that must be among the changed ones")
    parser.add_argument("--out", required=True, help="ECO description to write")
    parser.add_argument("--names", required=True, help="sed script that gives the changed registers their new names")
    args = parser.parse_args()

    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    print(f"eco_cones: reading {len(paths)} Liberty files")
    library = Library(paths)
    for path in args.lef:
        library.read_lef(open(path).read())

    print(f"eco_cones: reading {args.routed}")
    routed = Netlist(args.routed, library)
    print(f"eco_cones: reading {args.new}")
    new = Netlist(args.new, library)
    routed_registers, new_registers = routed.registers(), new.registers()
    print(f"eco_cones: {len(routed.cells)} and {len(new.cells)} cells, "
          f"{len(routed_registers)} and {len(new_registers)} registers")
    only = sorted(set(routed_registers) ^ set(new_registers))
    for name in only[:20]:
        print(f"eco_cones: register {name} is in one netlist only")
    if only:
        sys.exit(f"eco_cones: FAIL {len(only)} register names do not match")

    # Drive both netlists with the same random bits at every register, macro and port, and compare each D pin
    held = {}
    for item in args.hold:
        port, bit = item.split("=")
        held["port " + port] = MASK if bit == "1" else 0
    generator = random.Random(1)
    bits = {}

    def stimulus(key):
        if key in held:
            return held[key]
        if key.startswith("constant "):
            return MASK if key.endswith("1") else 0
        if key.startswith("undriven "):
            sys.exit(f"eco_cones: FAIL a cone reads an undriven net, {key}")
        if key not in bits:
            even = generator.getrandbits(WIDTH)
            sparse = even & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
            dense = even | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
            bits[key] = (even & THIRDS[0]) | (sparse & THIRDS[1]) | (dense & THIRDS[2])
        return bits[key]

    changed = []
    for name in sorted(new_registers):
        routed_d = routed.cells[routed_registers[name]][1].get("D")
        new_d = new.cells[new_registers[name]][1].get("D")
        if routed_d is None or new_d is None:
            sys.exit(f"eco_cones: FAIL register {name} has no D pin")
        if routed.value(routed_d, stimulus) != new.value(new_d, stimulus):
            changed.append(name)
    print(f"eco_cones: {len(changed)} registers whose next state differs, over {WIDTH} random states")
    for name in changed:
        print(f"eco_cones: changed {name} ({routed_registers[name]})")
    absent = [name for name in args.expect if not any(c == name or c.startswith(name + "[") for c in changed)]
    if absent or not changed:
        sys.exit(f"eco_cones: FAIL expected changes not found: {' '.join(absent) or 'none changed'}")

    # Index every net of the routed design by its bits. Nets that reach only scan inputs stay out, since their
    # buffers hold the shift path.
    scan_only = set()
    loads = {}
    for name, (master, connections) in routed.cells.items():
        outputs = routed.library.outputs.get(master, ())
        for pin, net in connections.items():
            if pin not in outputs:
                loads.setdefault(net, set()).add(pin)
    for net, pins in loads.items():
        if pins == {"SI"}:
            scan_only.add(net)
    by_bits = {}
    for net in list(routed.driver) + sorted(routed.inputs):
        if net in scan_only:
            continue
        by_bits.setdefault(routed.value(net, stimulus), []).append(net)

    # Walk the new cones back from the registers' inputs. A net whose bits some routed net carries is read from the
    # routed design, where the bits are varied enough to tell functions apart; the others get their cells.
    def reliable(value):
        ones = bin(value).count("1")
        return LEAST_ONES <= ones <= WIDTH - LEAST_ONES

    references = {}
    cells = []
    stack = [new.cells[new_registers[name]][1]["D"] for name in changed]
    while stack:
        net = stack.pop()
        if net in references:
            continue
        value = new.value(net, stimulus)
        key = new.boundary(net)
        if (reliable(value) or key is not None) and value in by_bits:
            proved = [candidate for candidate in by_bits[value] if proved_equal(new, net, routed, candidate, held)]
            refuted = len(by_bits[value]) - len(proved)
            if refuted:
                print(f"eco_cones: {refuted} of {len(by_bits[value])} routed nets with the random bits of {net} "
                      f"not proved equal to it")
            if proved:
                references[net] = "routed " + " ".join(proved)
                continue
        if key is not None:
            sys.exit(f"eco_cones: FAIL the routed design carries no proved copy of {key}")
        references[net] = "new " + net
        cell = new.driver[net][0]
        cells.append(cell)
        master, connections = new.cells[cell]
        stack.extend(n for p, n in connections.items() if p not in new.library.outputs[master])

    # Write the cells, their connections and the registers' new inputs
    full = set()
    for name in changed:
        new.cone(new.cells[new_registers[name]][1]["D"], full)
    print(f"eco_cones: {len(full)} cells in the new cones, {len(cells)} of them computing what the routed design lacks")
    with open(args.out, "w") as out:
        for name in sorted(cells):
            master, connections = new.cells[name]
            out.write(f"cell {name} {master}\n")
            for pin, net in sorted(connections.items()):
                out.write(f"connect {name} {pin} {references[net]}\n")
        for name in changed:
            out.write(f"load {routed_registers[name]} D {references[new.cells[new_registers[name]][1]['D']]}\n")
    # Names for the proof of the routed netlist: a changed register keeps its routed instance, whose name may end in
    # another cell type than the patched synthesis gives it
    with open(args.names, "w") as out:
        for name in changed:
            old, new_name = routed_registers[name], new_registers[name]
            if old != new_name:
                replacement = "".join("\\" + c if c in "\\/&" else c for c in new_name)
                out.write(f"s/{sed_escape(old)}/{replacement}/g\n")
    read = sorted({r for r in references.values() if r.startswith("routed ")})
    print(f"eco_cones: {len(read)} functions read from the routed design")
    for item in read:
        nets = item.split()[1:]
        print(f"eco_cones: reads {nets[0]}" + (f" or one of {len(nets) - 1} copies" if len(nets) > 1 else ""))
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
