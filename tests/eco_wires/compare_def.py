#!/usr/bin/env python3
"""Compares the wiring of two DEFs net by net.

Every segment, via and patch of each net, its pins and its attributes are
compared as a multiset, so the order of paths does not matter but every
shape does. The supply nets of SPECIALNETS are compared the same way. The
check passes when every net that differs is named in a --nets file, and no
shape on a --frozen-layers layer differs in any net.
"""

import argparse
import collections
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class CheckError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

def read_lef(path, cut_layers, via_layers):
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and via is None:
                if words[1] == "CUT":
                    cut_layers.add(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = []
            elif words[0] == "LAYER" and via is not None:
                via_layers[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) >= 2:
                if via is not None and words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None


# DEF

def sections(path):
    """Yields (section name, list of statements, each a list of tokens)."""
    with open(path) as text:
        tokens = text.read().split()
    position = 0
    found = {}
    header = {}
    while position < len(tokens):
        word = tokens[position]
        if word in ("VIAS", "NETS", "SPECIALNETS") and position + 1 < len(tokens) and tokens[position + 1].isdigit():
            end = tokens.index("END", position)
            while tokens[end + 1] != word:
                end = tokens.index("END", end + 1)
            body = tokens[position + 3:end]
            statements = []
            current = []
            for token in body:
                if token == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(token)
            if current:
                raise CheckError(f"{path}: {word} ends inside a statement")
            found[word] = statements
            position = end + 2
            continue
        if word in ("DESIGN", "UNITS") and word not in header:
            statement_end = tokens.index(";", position)
            header[word] = " ".join(tokens[position + 1:statement_end])
        position += 1
    return header, found


def def_vias(statements, cut_layers):
    vias = {}
    for statement in statements:
        name = statement[1]
        layers = []
        if "LAYERS" in statement:
            at = statement.index("LAYERS")
            layers = statement[at + 1:at + 4]
        else:
            for at, token in enumerate(statement):
                if token in ("RECT", "POLYGON") and statement[at - 1] == "+":
                    if statement[at + 1] not in layers:
                        layers.append(statement[at + 1])
        vias[name] = layers
    return vias


def metal_pair(via, vias, cut_layers):
    if via not in vias:
        return None
    return [layer for layer in vias[via] if layer not in cut_layers]


def point(tokens, at, last):
    """Reads ( x y [ext] ) at tokens[at]; returns (x, y, ext), next index."""
    if tokens[at] != "(":
        raise CheckError(f"expected '(' at '{' '.join(tokens[at:at + 6])}'")
    close = tokens.index(")", at)
    values = tokens[at + 1:close]
    if len(values) not in (2, 3):
        raise CheckError(f"bad point '{' '.join(tokens[at:close + 1])}'")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y, ext), close + 1


def path_elements(tokens, context, vias, cut_layers, special):
    """Elements of one path: tokens from the layer name to before NEW or +."""
    elements = []
    layer = tokens[0]
    at = 1
    options = []
    if special:
        options.append(("width", tokens[1]))
        at = 2
    while at < len(tokens) and tokens[at] in ("TAPER", "TAPERRULE", "STYLE", "+"):
        if tokens[at] == "+":
            if tokens[at + 1] not in PATH_OPTIONS:
                break
            options.append((tokens[at + 1], tokens[at + 2]))
            at += 3
        elif tokens[at] == "TAPER":
            options.append(("TAPER",))
            at += 1
        else:
            options.append((tokens[at], tokens[at + 1]))
            at += 2
    options = tuple(options)
    last = None
    mask = None
    while at < len(tokens):
        token = tokens[at]
        if token == "(":
            current, at = point(tokens, at, last or (0, 0))
            if last is not None:
                ends = sorted([last, current], key=lambda end: (end[0], end[1], -1 if end[2] is None else end[2]))
                elements.append(("segment", context, layer, options, mask, tuple(ends)))
            last = current
            mask = None
        elif token == "MASK":
            mask = tokens[at + 1]
            at += 2
        elif token == "VIRTUAL":
            current, at = point(tokens, at + 1, last)
            elements.append(("virtual", context, layer, last, current))
            last = current
        elif token == "RECT":
            offsets, at = rect_offsets(tokens, at + 1)
            x, y = last[0], last[1]
            elements.append(("patch", context, layer, mask,
                             (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])))
            mask = None
        elif token == "+" and at + 1 < len(tokens) and tokens[at + 1] in PATH_OPTIONS:
            options = options + ((tokens[at + 1], tokens[at + 2]),)
            at += 3
        else:
            via = token
            at += 1
            orient = "N"
            if at < len(tokens) and tokens[at] in ORIENTS:
                orient = tokens[at]
                at += 1
            array = ()
            if at < len(tokens) and tokens[at] == "DO":
                array = tuple(tokens[at + 1:at + 7])
                at += 7
            if last is None:
                raise CheckError(f"via {via} before any point")
            elements.append(("via", context, via, orient, array, mask, options if special else (), (last[0], last[1])))
            mask = None
            if at < len(tokens):
                pair = metal_pair(via, vias, cut_layers)
                if not pair or layer not in pair or len(pair) != 2:
                    raise CheckError(f"cannot tell the layer after via {via} on {layer}")
                layer = pair[1] if pair[0] == layer else pair[0]
                last = (last[0], last[1], None)
    if last is None and not elements:
        raise CheckError(f"path on {layer} has no point")
    return elements


def rect_offsets(tokens, at):
    if tokens[at] != "(" or tokens[at + 5] != ")":
        raise CheckError(f"bad patch '{' '.join(tokens[at:at + 6])}'")
    return tuple(int(value) for value in tokens[at + 1:at + 5]), at + 6


def net_record(statement, vias, cut_layers, special):
    """Returns the net's name and the multiset of its elements."""
    if statement[0] != "-":
        raise CheckError(f"net statement starts with '{statement[0]}'")
    name = plain(statement[1])
    elements = collections.Counter()
    at = 2
    while at < len(statement) and statement[at] == "(":
        close = statement.index(")", at)
        elements[("pin",) + tuple(statement[at + 1:close])] += 1
        at = close + 1
    while at < len(statement):
        if statement[at] != "+":
            raise CheckError(f"net {name}: unexpected '{statement[at]}'")
        keyword = statement[at + 1]
        if keyword in STATUSES:
            at += 2
            context = (keyword,)
            if keyword == "SHIELD":
                context = (keyword, statement[at])
                at += 1
            paths = [[]]
            while at < len(statement):
                token = statement[at]
                if token == "+" and statement[at + 1] not in PATH_OPTIONS:
                    break
                if token == "NEW":
                    paths.append([])
                else:
                    paths[-1].append(token)
                at += 1
            for tokens in paths:
                if special and tokens[:1] == ["+"]:
                    raise CheckError(f"net {name}: unsupported special shape '{' '.join(tokens[:3])}'")
                for element in path_elements(tokens, context, vias, cut_layers, special):
                    elements[element] += 1
        elif keyword in ("RECT", "POLYGON", "VIA") and special:
            end = at + 2
            while end < len(statement) and statement[end] != "+":
                end += 1
            elements[("shape", keyword) + tuple(statement[at + 2:end])] += 1
            at = end
        else:
            end = at + 2
            while end < len(statement) and statement[end] != "+":
                end += 1
            elements[("attribute", keyword) + tuple(statement[at + 2:end])] += 1
            at = end
    return name, elements


def read_def(path, lef_cuts, lef_vias):
    header, found = sections(path)
    for section in ("NETS", "SPECIALNETS"):
        if section not in found:
            raise CheckError(f"{path} has no {section} section")
    vias = dict(lef_vias)
    vias.update(def_vias(found.get("VIAS", []), lef_cuts))
    nets = {}
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for statement in found[section]:
            try:
                name, elements = net_record(statement, vias, lef_cuts, special)
            except (CheckError, IndexError, ValueError) as error:
                raise CheckError(f"{path}: {section} {statement[1] if len(statement) > 1 else '?'}: {error}")
            key = (section, name)
            if key in nets:
                raise CheckError(f"{path}: net {name} appears twice in {section}")
            nets[key] = elements
    return header, nets, vias


def element_layers(element, vias, cut_layers):
    if element[0] in ("segment", "virtual", "patch"):
        return {element[2]}
    if element[0] == "via":
        return set(vias.get(element[2], [element[2]]))
    return set()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", action="append", default=[],
                        help="file of net names, one a line, that may differ")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF, for the layers of vias")
    parser.add_argument("--frozen-layers", default="",
                        help="comma-separated layers on which no net may change")
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args()

    try:
        cut_layers = set()
        lef_vias = {}
        for path in options.lef:
            read_lef(path, cut_layers, lef_vias)
        if options.lef and not cut_layers:
            raise CheckError("the LEF files define no cut layer")
        allowed = set()
        for path in options.nets:
            with open(path) as names:
                allowed.update(plain(line.strip()) for line in names if line.strip())
        header_before, before, vias_before = read_def(options.before, cut_layers, lef_vias)
        header_after, after, vias_after = read_def(options.after, cut_layers, lef_vias)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL compare_def: cannot read the input: {error}")
        return 2

    if header_before.get("UNITS") != header_after.get("UNITS"):
        print(f"FAIL compare_def: units differ ({header_before.get('UNITS')} against {header_after.get('UNITS')})")
        return 2
    if not any(section == "NETS" for section, _ in before):
        print(f"FAIL compare_def: {options.before} has no signal net")
        return 2

    frozen = {layer for layer in options.frozen_layers.split(",") if layer}
    vias = dict(vias_before)
    vias.update(vias_after)
    layer_changes = collections.Counter()
    unlisted = []
    listed = []
    frozen_nets = []
    for key in sorted(set(before) | set(after)):
        section, name = key
        old = before.get(key, collections.Counter())
        new = after.get(key, collections.Counter())
        if old == new:
            continue
        gone = old - new
        added = new - old
        layers = set()
        for element in list(gone) + list(added):
            layers |= element_layers(element, vias, cut_layers)
        for layer in layers:
            layer_changes[layer] += 1
        pins = sum(1 for element in list(gone) + list(added) if element[0] == "pin")
        detail = (f"{section} only-before {sum(gone.values())} only-after {sum(added.values())} "
                  f"pins {pins} layers {','.join(sorted(layers)) or '-'}")
        if key not in before:
            detail += " (new net)"
        elif key not in after:
            detail += " (removed net)"
        if layers & frozen:
            frozen_nets.append(name)
            print(f"FROZEN {name} {detail}")
        if name in allowed and section == "NETS":
            listed.append(name)
            if options.verbose:
                print(f"listed {name} {detail}")
        else:
            unlisted.append(name)
            print(f"DIFFER {name} {detail}")

    signal = sum(1 for section, _ in before if section == "NETS")
    special = sum(1 for section, _ in before if section == "SPECIALNETS")
    print(f"compared {signal} signal and {special} special nets of {options.before}")
    print(f"differ: {len(listed)} listed (of {len(allowed)}), {len(unlisted)} not listed")
    print("nets changed by layer: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layer_changes.items())) or "none"))
    if frozen:
        print(f"nets changed on frozen layers {','.join(sorted(frozen))}: {len(frozen_nets)}")
    if unlisted or frozen_nets:
        print("FAIL compare_def: wires changed outside the list" if unlisted else
              "FAIL compare_def: wires changed on a frozen layer")
        return 1
    print("PASS compare_def: every net outside the list kept its wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
