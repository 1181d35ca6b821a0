#!/usr/bin/env python3
"""Net wiring of a DEF: held nets and spliced routes"""

import argparse
import re
import sys

STATUS_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# Net attributes that SPECIALNETS also takes, each with the number of values that follow it
SPECIAL_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FIXEDBUMP": 0}
QUOTED = re.compile(r'"[^"]*"|\S+')


class DefError(Exception):
    pass


def tokens_of(line, number):
    if '"' not in line:
        return line.split()
    if line.count('"') % 2:
        raise DefError(f"line {number}: a quoted string runs past the line end")
    return QUOTED.findall(line)


# Technology

class Technology:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.width = {}
        self.via_layers = {}

    def routing(self, layers):
        return [layer for layer in layers if self.kind.get(layer) == "ROUTING"]


def read_lef(paths):
    technology = Technology()
    for path in paths:
        with open(path) as lef:
            lines = [line.split("#", 1)[0] for line in lef]
        block = None
        quoted = False
        for line in lines:
            was_quoted = quoted
            if line.count('"') % 2:
                quoted = not quoted
            if was_quoted or '"' in line:
                continue
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA") and len(words) >= 2 and ";" not in words:
                    block = (words[0], words[1])
                    if words[0] == "LAYER":
                        technology.order.append(words[1])
                        technology.kind[words[1]] = None
                    else:
                        technology.via_layers[words[1]] = []
                elif words[0] in ("MACRO", "VIARULE", "NONDEFAULTRULE", "SITE", "ARRAY") and len(words) >= 2:
                    block = ("SKIP", words[1])
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = ("SKIP", words[0])
                continue
            kind, name = block
            if words[0] == "END" and len(words) >= 2 and words[1] == name:
                block = None
            elif kind == "LAYER" and words[0] == "TYPE":
                technology.kind[name] = words[1]
            elif kind == "LAYER" and words[0] == "WIDTH" and words[2:] == [";"] and name not in technology.width:
                technology.width[name] = float(words[1])
            elif kind == "VIA" and words[0] == "LAYER":
                technology.via_layers[name].append(words[1])
    if not technology.order:
        raise DefError("no LAYER in the LEF files given")
    return technology


# DEF sections

class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.readlines()
        self.units = None
        self.sections = {}
        for number, line in enumerate(self.lines):
            if not line or line[0] in " \t":
                continue
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS") and len(words) == 3:
                self.sections[words[0]] = [number, None]
            elif words[0] == "END" and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]][1] = number
        for name, (first, last) in self.sections.items():
            if last is None:
                raise DefError(f"{path}: section {name} has no END")
        if self.units is None:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
        if "NETS" not in self.sections:
            raise DefError(f"{path}: no NETS section")

    def statements(self, section):
        """Each statement of a section as (first line, last line, tokens)"""
        if section not in self.sections:
            return
        first, last = self.sections[section]
        start, tokens = None, []
        for number in range(first + 1, last):
            words = tokens_of(self.lines[number], number + 1)
            if not words:
                continue
            if start is None:
                if words[0] != "-":
                    raise DefError(f"{self.path}:{number + 1}: a {section} statement must begin with '-'")
                start = number
            elif words[0] == "-" and tokens and tokens[-1] != ";":
                raise DefError(f"{self.path}:{number + 1}: statement at line {start + 1} has no ';'")
            if ";" in words[:-1]:
                raise DefError(f"{self.path}:{number + 1}: a ';' before the end of a line")
            tokens.extend(words)
            if words[-1] == ";":
                yield start, number, tokens
                start, tokens = None, []
        if start is not None:
            raise DefError(f"{self.path}:{start + 1}: statement has no ';' before END {section}")

    def via_layers(self):
        layers = {}
        for first, last, tokens in self.statements("VIAS"):
            name = tokens[1]
            found = []
            for index, token in enumerate(tokens):
                if tokens[index - 1] == "+" and token == "LAYERS":
                    found.extend(tokens[index + 1:index + 4])
                elif tokens[index - 1] == "+" and token in ("RECT", "POLYGON"):
                    found.append(tokens[index + 1])
            if not found:
                raise DefError(f"{self.path}:{first + 1}: via {name} names no layers")
            layers[name] = list(dict.fromkeys(found))
        return layers

    def rules(self):
        """Each non-default rule's layers as {rule: {layer: (width, wire extension or None)}}"""
        rules = {}
        for first, last, tokens in self.statements("NONDEFAULTRULES"):
            layers = {}
            index = 2
            while index < len(tokens):
                if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                    layer = tokens[index + 2]
                    width, extension = None, None
                    index += 3
                    while tokens[index] not in ("+", ";"):
                        if tokens[index] == "WIDTH":
                            width = int(tokens[index + 1])
                        elif tokens[index] == "WIREEXT":
                            extension = int(tokens[index + 1])
                        index += 2 if tokens[index] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT") else 1
                    if width is None:
                        raise DefError(f"{self.path}:{first + 1}: rule {tokens[1]} gives layer {layer} no WIDTH")
                    layers[layer] = (width, extension)
                else:
                    index += 1
            rules[tokens[1]] = layers
        return rules


# Net statements

class Net:
    def __init__(self, first, last, tokens, path):
        self.first, self.last = first, last
        self.name = tokens[1]
        self.where = f"{path}:{first + 1} (net {self.name})"
        self.connections = []
        self.attributes = []
        self.rule = None
        self.wiring = []
        index = 2
        if self.name == "MUSTJOIN":
            raise DefError(f"{self.where}: MUSTJOIN nets are not handled")
        while tokens[index] == "(":
            close = tokens.index(")", index)
            self.connections.append(tokens[index:close + 1])
            index = close + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"{self.where}: '{tokens[index]}' where a '+' was expected")
            keyword = tokens[index + 1]
            end = index + 2
            while tokens[end] not in ("+", ";"):
                end += 1
            if keyword in STATUS_KEYWORDS:
                self.wiring.append(tokens[index + 1:end])
            elif keyword == "NONDEFAULTRULE":
                self.rule = tokens[index + 2]
            elif keyword in SPECIAL_ATTRIBUTES and end - index - 2 == SPECIAL_ATTRIBUTES[keyword]:
                self.attributes.append(tokens[index:end])
            elif keyword == "PROPERTY":
                self.attributes.append(tokens[index:end])
            else:
                raise DefError(f"{self.where}: net attribute '+ {keyword}' is not handled")
            index = end

    def pins(self):
        return sorted(" ".join(connection[1:3]) for connection in self.connections)


def net_statements(design, section="NETS"):
    for first, last, tokens in design.statements(section):
        yield Net(first, last, tokens, design.path)


# Wiring geometry

class Shapes:
    """Regular wiring read as explicit shapes: segments with both end extensions, vias and absolute rectangles"""

    def __init__(self):
        self.segments = []  # (layer, width, (x, y, ext), (x, y, ext), mask)
        self.vias = []  # (layer, name, x, y, mask)
        self.rects = []  # (layer, x1, y1, x2, y2, mask)
        self.virtual = 0


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{where}: '{token}' is not an integer") from None


def read_wiring(net, block, technology, vias, rules, units):
    """Shapes of one '+ ROUTED ...' block of a regular net"""
    shapes = Shapes()
    where = net.where
    paths = []
    start = 1
    for index in range(1, len(block) + 1):
        if index == len(block) or block[index] == "NEW":
            paths.append(block[start:index])
            start = index + 1
    for path in paths:
        if not path:
            raise DefError(f"{where}: empty path after {block[0]}")
        layer = path[0]
        index = 1
        rule = net.rule
        if index < len(path) and path[index] == "TAPER":
            rule = None
            index += 1
        elif index < len(path) and path[index] == "TAPERRULE":
            rule = path[index + 1]
            index += 2
        if index < len(path) and path[index] == "STYLE":
            raise DefError(f"{where}: STYLE {path[index + 1]} wiring is not handled")
        current = None
        mask = None
        while index < len(path):
            token = path[index]
            if token == "MASK":
                mask = path[index + 1]
                index += 2
                continue
            if token == "(" or token == "VIRTUAL":
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                    if path[index] != "(":
                        raise DefError(f"{where}: VIRTUAL without a point")
                close = index + 1
                while close < len(path) and path[close] != ")":
                    close += 1
                values = path[index + 1:close]
                if close == len(path) or len(values) not in (2, 3) or (virtual and len(values) != 2):
                    raise DefError(f"{where}: malformed point {' '.join(path[index:close + 1])}")
                if current is None and "*" in values[:2]:
                    raise DefError(f"{where}: '*' in the first point of a path")
                x = current[0] if values[0] == "*" else number(values[0], where)
                y = current[1] if values[1] == "*" else number(values[1], where)
                ext = number(values[2], where) if len(values) == 3 else None
                point = (x, y, ext)
                if virtual:
                    if mask is not None:
                        raise DefError(f"{where}: MASK before a VIRTUAL point")
                    shapes.virtual += 1
                elif current is not None:
                    width, default_ext = layer_width(layer, rule, technology, rules, units, where)
                    if point[0] != current[0] and point[1] != current[1]:
                        raise DefError(f"{where}: diagonal segment on {layer} at ({x} {y})")
                    if point[:2] == current[:2]:
                        raise DefError(f"{where}: zero-length segment on {layer} at ({x} {y})")
                    ends = [(end[0], end[1], default_ext if end[2] is None else end[2]) for end in (current, point)]
                    shapes.segments.append((layer, width, ends[0], ends[1], mask))
                elif mask is not None:
                    raise DefError(f"{where}: MASK before the first point of a path")
                current = point
                mask = None
                index = close + 1
            elif token == "RECT":
                values = path[index + 1:index + 7]
                if len(values) < 6 or values[0] != "(" or values[5] != ")" or current is None:
                    raise DefError(f"{where}: malformed RECT {' '.join(values)}")
                dx1, dy1, dx2, dy2 = (number(value, where) for value in values[1:5])
                x, y = current[0], current[1]
                shapes.rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2, mask))
                mask = None
                index += 7
            else:
                if current is None:
                    raise DefError(f"{where}: '{token}' before the first point of a path")
                if token not in vias:
                    raise DefError(f"{where}: '{token}' is neither a point, a RECT nor a known via")
                routing = technology.routing(vias[token])
                if layer not in routing or len(routing) != 2:
                    raise DefError(f"{where}: via {token} at ({current[0]} {current[1]}) does not join {layer} "
                                   f"to one other layer")
                shapes.vias.append((layer, token, current[0], current[1], mask))
                layer = routing[1] if routing[0] == layer else routing[0]
                # The wire that leaves a via takes the default extension there, whatever the point gave, as
                # OpenROAD's reader has it
                current = (current[0], current[1], None)
                mask = None
                index += 1
                if index < len(path) and path[index] in ORIENTS:
                    if path[index] != "N":
                        raise DefError(f"{where}: via {token} turned {path[index]}, which special wiring can't hold")
                    index += 1
                if index < len(path) and path[index] == "DO":
                    raise DefError(f"{where}: via array {token} DO ... in regular wiring")
        if mask is not None:
            raise DefError(f"{where}: MASK at the end of a path")
    return shapes


def layer_width(layer, rule, technology, rules, units, where):
    """Wire width on a layer under a rule or the layer default, and the default extension at each end, half of it"""
    if rule is not None:
        if rule not in rules:
            raise DefError(f"{where}: rule {rule} is not in the DEF's NONDEFAULTRULES")
        if layer not in rules[rule]:
            raise DefError(f"{where}: rule {rule} gives layer {layer} no width")
        width, extension = rules[rule][layer]
        # LEF has WIREEXT extend wires at vias, and OpenROAD's reader ignores it, so the geometry is not certain
        if extension is not None:
            raise DefError(f"{where}: rule {rule} gives {layer} a WIREEXT, which readers take differently")
    else:
        if layer not in technology.width:
            raise DefError(f"{where}: layer {layer} has no default WIDTH in the LEF")
        width = round(technology.width[layer] * units)
    if width % 2:
        raise DefError(f"{where}: odd wire width {width} on {layer} has no exact centre line")
    return width, width // 2


def special_lines(status, shapes):
    """Special wiring of the same shapes: paths with both extensions written out, vias, absolute rectangles"""
    lines = []

    def add(text):
        lines.append(f"      NEW {text}" if lines else f"      + {status} {text}")

    def masked(mask):
        return f"MASK {mask} " if mask is not None else ""

    for layer, width, (x1, y1, e1), (x2, y2, e2), mask in shapes.segments:
        add(f"{layer} {width} ( {x1} {y1} {e1} ) {masked(mask)}( {x2} {y2} {e2} )")
    for layer, name, x, y, mask in shapes.vias:
        add(f"{layer} 0 ( {x} {y} ) {masked(mask)}{name}")
    for layer, x1, y1, x2, y2, mask in shapes.rects:
        mask_text = f"+ MASK {mask} " if mask is not None else ""
        corners = f"( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )"
        lines.append(f"      + {status} {mask_text}+ RECT {layer} {corners}")
    return lines


def read_names(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path}: no net names")
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is listed twice")
    return names


def header_text(net, attributes):
    words = ["    -", net.name]
    for connection in net.connections:
        words.extend(connection)
    for attribute in attributes:
        words.extend(attribute)
    return " ".join(words)


# Commands

def hold(arguments):
    technology = read_lef(arguments.lef)
    design = Def(arguments.def_path)
    listed = read_names(arguments.nets)
    wanted = set(listed)
    vias = dict(technology.via_layers)
    vias.update(design.via_layers())
    rules = design.rules()
    special_names = {tokens[1] for first, last, tokens in design.statements("SPECIALNETS")}

    print(f"hold: {design.path}, {len(listed)} nets listed")
    held_lines, kept_lines = [], []
    counts = dict(held=0, unrouted=0, segments=0, vias=0, rects=0, virtual=0, stripped=0, ruled=0)
    found = set()
    unrouted_named = []
    for net in net_statements(design):
        if net.name in wanted:
            found.add(net.name)
            if net.wiring:
                counts["stripped"] += 1
                rule = [["+", "NONDEFAULTRULE", net.rule]] if net.rule else []
                kept_lines.append(header_text(net, net.attributes + rule) + " ;\n")
            else:
                kept_lines.extend(design.lines[net.first:net.last + 1])
            continue
        if net.name in special_names:
            raise DefError(f"{net.where}: also in SPECIALNETS, which hold can't merge")
        counts["held"] += 1
        counts["ruled"] += net.rule is not None
        wires = []
        for block in net.wiring:
            status = "ROUTED" if block[0] == "NOSHIELD" else block[0]
            shapes = read_wiring(net, block, technology, vias, rules, design.units)
            counts["segments"] += len(shapes.segments)
            counts["vias"] += len(shapes.vias)
            counts["rects"] += len(shapes.rects)
            counts["virtual"] += shapes.virtual
            wires.extend(special_lines(status, shapes))
        header = header_text(net, net.attributes)
        if not wires:
            counts["unrouted"] += 1
            if len(net.connections) > 1:
                unrouted_named.append(net.name)
            held_lines.append(header + " ;\n")
            continue
        held_lines.append(header + "\n")
        held_lines.extend(line + "\n" for line in wires[:-1])
        held_lines.append(wires[-1] + " ;\n")
    missing = [name for name in listed if name not in found]
    if missing:
        raise DefError(f"{design.path}: listed nets not among its regular nets: {' '.join(missing[:10])}")

    # Write the scratch DEF: special nets first, with the held nets after the existing ones
    nets_first, nets_last = design.sections["NETS"]
    with open(arguments.out, "w") as out:
        if "SPECIALNETS" in design.sections:
            special_first, special_last = design.sections["SPECIALNETS"]
            count = int(design.lines[special_first].split()[1])
            out.writelines(design.lines[:special_first])
            out.write(f"SPECIALNETS {count + counts['held']} ;\n")
            out.writelines(design.lines[special_first + 1:special_last])
            out.writelines(held_lines)
            out.writelines(design.lines[special_last:nets_first])
        else:
            out.writelines(design.lines[:nets_first])
            out.write(f"SPECIALNETS {counts['held']} ;\n")
            out.writelines(held_lines)
            out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(listed)} ;\n")
        out.writelines(kept_lines)
        out.writelines(design.lines[nets_last:])

    print(f"hold: {counts['held']} nets held as special wiring, {counts['unrouted']} of them without wiring")
    print(f"hold: {counts['segments']} segments, {counts['vias']} vias, {counts['rects']} rects, "
          f"{counts['virtual']} virtual points")
    if counts["ruled"]:
        print(f"hold: note: {counts['ruled']} held nets keep their rule's widths, but not its spacing, "
              f"which special wiring can't carry")
    if unrouted_named:
        print(f"hold: note: {len(unrouted_named)} held nets with several pins have no wiring: "
              f"{' '.join(unrouted_named[:10])}")
    if counts["stripped"]:
        print(f"hold: {counts['stripped']} listed nets had wiring, which was left out")
    print(f"hold: {len(listed)} nets left to route, written to {arguments.out}")


def wiring_lines(design, net):
    """Line numbers of a net statement's wiring, which must be its last part and begin on a line of its own"""
    for number in range(net.first, net.last + 1):
        words = design.lines[number].split()
        if len(words) >= 2 and words[0] == "+" and words[1] in STATUS_KEYWORDS:
            break
    else:
        if net.wiring:
            raise DefError(f"{net.where}: wiring does not begin on a line of its own")
        return None
    tokens = []
    for line in design.lines[number:net.last + 1]:
        tokens.extend(line.split())
    for index, token in enumerate(tokens):
        if token == "+" and tokens[index + 1] not in STATUS_KEYWORDS:
            raise DefError(f"{net.where}: '+ {tokens[index + 1]}' after the wiring")
    wired = sum(len(block) for block in net.wiring) + len(net.wiring) + 1
    if len(tokens) != wired:
        raise DefError(f"{net.where}: wiring does not begin on a line of its own")
    return number


def splice(arguments):
    technology = read_lef(arguments.lef)
    eco = Def(arguments.def_path)
    routed = Def(arguments.routed)
    listed = read_names(arguments.nets)
    wanted = set(listed)
    top = arguments.top_layer

    routed_vias = routed.via_layers()
    eco_vias = eco.via_layers()
    vias = dict(technology.via_layers)
    vias.update(routed_vias)
    rules = routed.rules()
    layer_order = technology.order
    if top not in layer_order:
        raise DefError(f"layer {top} is not in the LEF")
    highest = layer_order.index(top)

    # Take each listed net's wiring from the routed DEF
    wiring = {}
    failures = []
    routed_pins = {}
    for net in net_statements(routed):
        if net.name not in wanted:
            continue
        if not net.wiring:
            failures.append(f"{net.name} has no wiring in {routed.path}")
            continue
        start = wiring_lines(routed, net)
        lengths, used_vias = {}, {}
        for block in net.wiring:
            shapes = read_wiring(net, block, technology, vias, rules, routed.units)
            for layer, width, first, second, mask in shapes.segments:
                lengths[layer] = lengths.get(layer, 0) + abs(first[0] - second[0]) + abs(first[1] - second[1])
            for layer, x1, y1, x2, y2, mask in shapes.rects:
                lengths.setdefault(layer, 0)
            for layer, name, x, y, mask in shapes.vias:
                used_vias[name] = used_vias.get(name, 0) + 1
        layers = set(lengths)
        for name in used_vias:
            layers.update(vias[name])
        above = sorted((layer for layer in layers if layer_order.index(layer) > highest), key=layer_order.index)
        if above:
            failures.append(f"{net.name} has wiring on {' '.join(above)}, above {top}")
        for name in used_vias:
            if name in routed_vias and (name not in eco_vias or eco_vias[name] != routed_vias[name]):
                failures.append(f"{net.name} uses via {name}, which {eco.path} does not define alike")
        routed_pins[net.name] = net.pins()
        wiring[net.name] = (routed.lines[start:net.last + 1], lengths, used_vias)
        summary = ", ".join(f"{layer} {lengths[layer] / routed.units:.2f} um"
                            for layer in sorted(lengths, key=layer_order.index))
        total = sum(lengths.values()) / routed.units
        via_counts = " ".join(f"{name} {count}" for name, count in sorted(used_vias.items()))
        print(f"splice: {net.name}: {total:.2f} um ({summary}), {sum(used_vias.values())} vias ({via_counts})")
    for name in listed:
        if name not in wiring and not any(failure.startswith(name + " ") for failure in failures):
            failures.append(f"{name} is not a regular net of {routed.path}")

    # Replace the wiring of each listed net in the ECO'd DEF
    replacements = {}
    for net in net_statements(eco):
        if net.name not in wanted:
            continue
        if net.name in routed_pins and routed_pins[net.name] != net.pins():
            failures.append(f"{net.name} joins other pins in {routed.path} than in {eco.path}")
        start = wiring_lines(eco, net)
        header = eco.lines[net.first:(start if start is not None else net.last + 1)]
        if start is None:
            last = header[-1].rstrip("\n")
            if not last.endswith(" ;"):
                raise DefError(f"{net.where}: statement does not end in ' ;'")
            header[-1] = last[:-2] + "\n"
        else:
            print(f"splice: {net.name}: its wiring in {eco.path} is replaced")
        replacements[net.first] = (net.last, header)
    for name in listed:
        if not any(eco.lines[first].split()[1] == name for first in replacements):
            failures.append(f"{name} is not a regular net of {eco.path}")
    if failures:
        for failure in failures:
            print(f"splice: FAIL {failure}")
        raise DefError(f"{len(failures)} listed nets can't be spliced")

    with open(arguments.out, "w") as out:
        number = 0
        while number < len(eco.lines):
            if number in replacements:
                last, header = replacements[number]
                name = eco.lines[number].split()[1]
                out.writelines(header)
                out.writelines(wiring[name][0])
                number = last + 1
            else:
                out.write(eco.lines[number])
                number += 1
    lengths = {}
    for _, net_lengths, _ in wiring.values():
        for layer, length in net_lengths.items():
            lengths[layer] = lengths.get(layer, 0) + length
    summary = ", ".join(f"{layer} {lengths[layer] / routed.units:.2f} um"
                        for layer in sorted(lengths, key=layer_order.index))
    print(f"splice: {len(wiring)} nets spliced, on {summary}, written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="hold every unlisted net as special wiring in a scratch DEF")
    hold_parser.add_argument("--def", dest="def_path", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", nargs="+", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice", help="put the routed wiring of the listed nets into a DEF")
    splice_parser.add_argument("--def", dest="def_path", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--lef", nargs="+", required=True)
    splice_parser.add_argument("--top-layer", default="M5")
    splice_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        (hold if arguments.command == "hold" else splice)(arguments)
    except DefError as error:
        print(f"{arguments.command}: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
