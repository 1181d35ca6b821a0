#!/usr/bin/env python3
"""Metal-only ECO taps: routed nets that carry the inputs of a gate list, and the gate list checked by random states"""

import argparse
import glob
import random
import re
import sys

from eco_cones import MASK, WIDTH, THIRDS, LEAST_ONES
from netlist_logic import Library, Netlist

# Spare kinds and their outputs as functions of the inputs, in the order the gate list gives them
KINDS = {
    "inv": (1, lambda a: ~a),
    "buf": (1, lambda a: a),
    "nand2": (2, lambda a, b: ~(a & b)),
    "nor2": (2, lambda a, b: ~(a | b)),
    "xor2": (2, lambda a, b: a ^ b),
    "aoi22": (4, lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2))),
    "oai22": (4, lambda a1, a2, b1, b2: ~((a1 | a2) & (b1 | b2))),
}


def read_gates(path):
    """Gate list lines: KIND OUTPUT INPUT... for a gate, 'flop QN D REGISTER' for a spare flop that stands for a
    register of the patched synthesis, and 'load REGISTER NET' for a register whose D moves to a net of the list"""
    gates = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        kind, rest = line[0], line[1:]
        if kind in ("flop", "load"):
            if len(rest) != (3 if kind == "flop" else 2):
                sys.exit(f"eco_taps: FAIL {path}:{number}: a {kind} line has the wrong number of fields")
        elif kind not in KINDS or len(rest) != KINDS[kind][0] + 1:
            sys.exit(f"eco_taps: FAIL {path}:{number}: unknown kind or wrong input count: {' '.join(line)}")
        gates.append((number, kind, rest))
    if not gates:
        sys.exit(f"eco_taps: FAIL no gates in {path}")
    return gates


WIRE_RE = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.M | re.S)


def upper_layers(path, nets):
    """Layers above M5, and vias that reach them, in the routing of each net"""
    with open(path) as channel:
        text = channel.read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"eco_taps: FAIL no NETS section in {path}")
    found = {}
    for match in WIRE_RE.finditer(text, start, end):
        net = match.group(1).replace("\\", "")
        if net in nets:
            routing = match.group(2).partition("+ ROUTED")[2]
            found[net] = sorted(set(re.findall(r"\b(M[6-9]|VIA[5-9]\d)\b", routing)))
    missing = nets - set(found)
    if missing:
        sys.exit(f"eco_taps: FAIL {len(missing)} nets not in {path}, such as {sorted(missing)[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed netlist of the frozen design")
    parser.add_argument("new", help="netlist of the patched RTL's synthesis")
    parser.add_argument("gates", help="gate list in spare kinds")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns of the kit's cells")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros, for their output pins")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists, such as scan_en=0")
    parser.add_argument("--taps", required=True,
                        help="file of 'tap NAME = EXPRESSION' and 'bias REGISTER = 0|1' lines; expressions with ~ & | ^")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the frozen design")
    parser.add_argument("--out", required=True, help="taps file: each tap with the routed nets that carry it")
    args = parser.parse_args()

    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    print(f"eco_taps: reading {len(paths)} Liberty files")
    library = Library(paths, "eco_taps")
    for path in args.lef:
        library.read_lef(open(path).read())
    routed = Netlist(args.routed, library, "eco_taps")
    new = Netlist(args.new, library, "eco_taps")
    routed_registers, new_registers = routed.registers(), new.registers()
    gates = read_gates(args.gates)
    print(f"eco_taps: {len(routed.cells)} routed cells, {len(new.cells)} new cells, {len(gates)} gates")

    # Read the taps and the biases. A bias holds a register in half of the random states, every bias in the same
    # half, so that rare decodes such as one register address occur.
    tap_lines, bias = [], {}
    for number, line in enumerate(open(args.taps), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(tap|bias)\s+(\S+)\s*=\s*(.+)", line)
        if not match:
            sys.exit(f"eco_taps: FAIL {args.taps}:{number}: not a tap or bias line")
        if match.group(1) == "tap":
            tap_lines.append((match.group(2), match.group(3)))
        else:
            bias[f"register {match.group(2)} QN"] = 0 if match.group(3) == "1" else MASK

    # Drive both netlists with the same random bits at every register, macro and port
    held = {}
    for item in args.hold:
        port, bit = item.split("=")
        held["port " + port] = MASK if bit == "1" else 0
    generator = random.Random(1)
    bits = {}
    biased = random.Random(2).getrandbits(WIDTH)

    def stimulus(key):
        if key in held:
            return held[key]
        if key.startswith("constant "):
            return MASK if key.endswith("1") else 0
        if key.startswith("undriven "):
            sys.exit(f"eco_taps: FAIL logic reads an undriven net, {key}")
        if key not in bits:
            even = generator.getrandbits(WIDTH)
            sparse = even & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
            dense = even | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
            bits[key] = (even & THIRDS[0]) | (sparse & THIRDS[1]) | (dense & THIRDS[2])
            if key in bias:
                bits[key] = (bits[key] & ~biased) | (bias[key] & biased)
        return bits[key]

    def register(name):
        if name not in routed_registers and name not in new_registers:
            sys.exit(f"eco_taps: FAIL no register {name}")
        return ~stimulus(f"register {name} QN") & MASK

    def port(name):
        return stimulus(f"port {name}")

    routed_values = {}

    def routed_d(name):
        if name not in routed_registers:
            sys.exit(f"eco_taps: FAIL the routed netlist has no register {name}")
        return routed.evaluate(routed.cells[routed_registers[name]][1]["D"], stimulus, MASK, routed_values)

    def new_d(name, forced, value):
        """D of a new register with another register's true output forced to a value"""
        key = f"register {forced} QN"
        if name not in new_registers or forced not in new_registers:
            sys.exit(f"eco_taps: FAIL the new synthesis lacks {name} or {forced}")

        def source(item):
            return (0 if value else MASK) if item == key else stimulus(item)
        return new.evaluate(new.cells[new_registers[name]][1]["D"], source, MASK, {})

    # Evaluate each tap's expression: r('X') is register X's true output, p('X') port X, d('X') the routed logic at its D pin, and
    # n('X', 'Y', V) the new synthesis's logic at X's D pin with register Y's true output held at V
    # Earlier taps may be read by name, a bit of a bus as NAME[INDEX]
    taps = {}
    names = {"r": register, "p": port, "d": routed_d, "n": new_d}
    for name, expression in tap_lines:
        taps[name] = eval(expression, names) & MASK
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            names.setdefault(bit.group(1), {})[int(bit.group(2))] = taps[name]
        else:
            names[name] = taps[name]

    # Index the routed nets by their bits, both polarities
    by_bits = {}
    for net in routed.driver:
        by_bits.setdefault(routed.evaluate(net, stimulus, MASK, routed_values), []).append(net)

    # Check the gate list against the new synthesis: every load's and every flop's D, from the taps and the flops
    values = dict(taps)
    for number, kind, rest in gates:
        if kind == "flop":
            if rest[2] not in new_registers:
                sys.exit(f"eco_taps: FAIL line {number}: the new synthesis has no register {rest[2]}")
            values[rest[0]] = stimulus(f"register {rest[2]} QN")
    for number, kind, rest in gates:
        if kind in ("flop", "load"):
            continue
        missing = [net for net in rest[1:] if net.removeprefix("tap:") not in values]
        if missing:
            sys.exit(f"eco_taps: FAIL line {number}: {' '.join(missing)} not defined above it")
        values[rest[0]] = KINDS[kind][1](*(values[net.removeprefix("tap:")] for net in rest[1:])) & MASK
    new_values = {}
    failed = 0
    for number, kind, rest in gates:
        if kind not in ("flop", "load"):
            continue
        name, net = (rest[2], rest[1]) if kind == "flop" else (rest[0], rest[1])
        if name not in new_registers:
            sys.exit(f"eco_taps: FAIL line {number}: the new synthesis has no register {name}")
        if net not in values:
            sys.exit(f"eco_taps: FAIL line {number}: the gate list has no net {net}")
        expected = new.evaluate(new.cells[new_registers[name]][1]["D"], stimulus, MASK, new_values)
        differ = bin(expected ^ values[net]).count("1")
        print(f"eco_taps: {name} D against gate list net {net}: {differ} of {WIDTH} random states differ")
        failed += differ != 0

    # List the routed nets that carry each tap and whose wires stay on M5 and below, since only those may be rerouted
    # without changing the upper masks
    used = {net.removeprefix("tap:") for _, kind, rest in gates if kind not in ("flop", "load") for net in rest[1:]
            if net.startswith("tap:")}
    candidates = {}
    for name in sorted(used):
        if name not in taps:
            sys.exit(f"eco_taps: FAIL the gate list reads tap {name}, which the taps file lacks")
        value = taps[name]
        ones = bin(value).count("1")
        if not LEAST_ONES <= ones <= WIDTH - LEAST_ONES:
            sys.exit(f"eco_taps: FAIL tap {name} is nearly constant over the random states ({ones} ones)")
        candidates[name] = by_bits.get(value, [])
    layers = upper_layers(args.def_file, {net for nets in candidates.values() for net in nets})
    with open(args.out, "w") as out:
        for name, nets in candidates.items():
            low = [net for net in nets if not layers[net]]
            print(f"eco_taps: tap {name}: {len(nets)} routed nets carry it, {len(low)} of them on M5 and below")
            for net in nets:
                if layers[net]:
                    print(f"eco_taps:   {net} left out, routed on {' '.join(layers[net])}")
            for net in low:
                out.write(f"tap {name} {net}\n")
            if not low:
                failed += 1
        for number, kind, rest in gates:
            if kind == "flop":
                out.write(f"register {rest[2]} {new_registers[rest[2]]}\n")
    if failed:
        sys.exit("eco_taps: FAIL")
    print("eco_taps: PASS")


if __name__ == "__main__":
    main()
