#!/usr/bin/env python3
# =============================================================================
# def_compare.py : two DEFs compared net by net and layer by layer
# =============================================================================

import argparse
import collections
import re
import sys

KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "MASK", "RECT", "SHAPE", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"def_compare: {message}")
    print("def_compare: FAIL")
    sys.exit(2)


# =============================================================================
# Reading
# =============================================================================

def read_sections(path):
    """Lines of each top-level section, and the header lines outside any."""
    sections = collections.OrderedDict()
    header = []
    name = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if name is None:
                if word in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS",
                            "REGIONS", "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "PINPROPERTIES",
                            "STYLES", "PROPERTYDEFINITIONS", "SLOTS", "COMPONENTMASKSHIFT"):
                    name = word
                    sections[name] = []
                else:
                    header.append(line)
            elif line.startswith("END " + name):
                name = None
            else:
                sections[name].append(line)
    if name is not None:
        fail(f"{path}: section {name} has no end")
    if "NETS" not in sections:
        fail(f"{path}: no NETS section")
    return header, sections


def entries(lines, path, section):
    """Entries of a section, '- name ... ;', by name."""
    result = collections.OrderedDict()
    current = None
    for line in lines:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            if current in result:
                fail(f"{path}: {section} entry {current} twice")
            result[current] = []
        if current is None:
            if line.strip():
                fail(f"{path}: {section}: unparsed line: {line.strip()}")
            continue
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"{path}: {section} entry {current} has no end")
    return result


def lef_via_layers(paths):
    layers = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and name is None:
                    name = words[1]
                    layers[name] = set()
                elif name is not None and words[0] == "LAYER":
                    layers[name].add(words[1].rstrip(";"))
                elif name is not None and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    return layers


def def_via_layers(lines):
    layers = {}
    for name, text in entries(lines, "VIAS", "VIAS").items():
        words = " ".join(text).split()
        found = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                found.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
                found.add(words[index + 1])
        layers[name] = found
    return layers


# =============================================================================
# Nets
# =============================================================================

def parse_net(name, text, vias, path):
    """Connections, attributes and a multiset of shapes for each layer."""
    words = " ".join(text).replace("(", " ( ").replace(")", " ) ").split()
    if words[-1] != ";":
        fail(f"{path}: net {name} has no end")
    words = words[2:-1]
    connections = set()
    index = 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            fail(f"{path}: net {name}: unparsed connection")
        connections.add((words[index + 1], words[index + 2]))
        index += 4
    attributes = []
    shapes = collections.defaultdict(collections.Counter)
    while index < len(words):
        if words[index] != "+":
            fail(f"{path}: net {name}: unparsed word '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            value = []
            while index < len(words) and words[index] != "+":
                value.append(words[index])
                index += 1
            attributes.append(" ".join([key] + value))
            continue
        statements = [[]]
        while index < len(words) and words[index] != "+":
            if words[index] == "NEW":
                statements.append([])
            else:
                statements[-1].append(words[index])
            index += 1
        for statement in statements:
            route(name, key, statement, vias, shapes, path)
    return connections, attributes, shapes


def route(name, kind, words, vias, shapes, path):
    if not words:
        fail(f"{path}: net {name}: empty route statement")
    layer = words[0]
    index = 1
    point = None
    mask = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                fail(f"{path}: net {name}: unparsed point")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) == 3 else None
            new_point = (x, y, extension)
            if point is not None:
                ends = tuple(sorted([point, new_point], key=lambda p: (p[0], p[1], str(p[2]))))
                shapes[layer][("wire", kind, ends, mask)] += 1
            point = new_point
            mask = None
            index = end + 1
        elif word == "RECT":
            values = [int(v) for v in words[index + 2:index + 6]]
            box = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
            shapes[layer][("rect", kind, box, mask)] += 1
            mask = None
            index += 7
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "VIRTUAL":
            end = words.index(")", index)
            point = None
            index = end + 1
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            index += 2
        elif word in KEYWORDS:
            fail(f"{path}: net {name}: unexpected {word}")
        else:
            if point is None:
                fail(f"{path}: net {name}: via {word} without a point")
            if word not in vias:
                fail(f"{path}: net {name}: via {word} is defined in no LEF or DEF given")
            orient = None
            if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = words[index + 1]
                index += 1
            for via_layer in vias[word]:
                shapes[via_layer][("via", kind, word, point[0], point[1], orient, mask)] += 1
            mask = None
            index += 1


# =============================================================================
# Comparison
# =============================================================================

def layer_changes(before, after):
    changed = {}
    for layer in sorted(set(before) | set(after)):
        removed = before.get(layer, collections.Counter()) - after.get(layer, collections.Counter())
        added = after.get(layer, collections.Counter()) - before.get(layer, collections.Counter())
        if removed or added:
            changed[layer] = (sum(removed.values()), sum(added.values()))
    return changed


def main():
    parser = argparse.ArgumentParser(description="Compare two DEFs: every change outside the touched nets, "
                                     "or on a held layer, is a finding.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True, help="file of touched nets, one a line, name first")
    parser.add_argument("--held", required=True, help="held layers, such as V3,M4,V4,M5,V5,M6")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the technology's vias")
    parser.add_argument("--limit", type=int, default=50, help="findings printed at most")
    args = parser.parse_args()

    touched = set()
    with open(args.touched) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                touched.add(line.split()[0])
    held = set(re.split(r"[,\s]+", args.held.strip()))
    if not touched or not held:
        fail("no touched nets or no held layers")
    lef_vias = lef_via_layers(args.lef)
    if not lef_vias:
        fail("no vias in the LEFs given")

    header_before, before = read_sections(args.before)
    header_after, after = read_sections(args.after)
    findings = []

    # Header, rows, tracks and sections other than vias and nets
    if header_before != header_after:
        findings.append("header: die, rows, tracks or grid changed")
    for section in sorted(set(before) | set(after)):
        if section in ("NETS", "VIAS"):
            continue
        if section not in before or section not in after:
            findings.append(f"section {section}: only in one DEF")
            continue
        if before[section] == after[section]:
            continue
        old = entries(before[section], args.before, section)
        new = entries(after[section], args.after, section)
        names = [n for n in sorted(set(old) | set(new)) if old.get(n) != new.get(n)]
        for name in names:
            findings.append(f"section {section}: {name} changed")
        if not names:
            findings.append(f"section {section}: order changed")

    # Vias: the old ones unchanged, new ones only added
    old_vias = entries(before.get("VIAS", []), args.before, "VIAS")
    new_vias = entries(after.get("VIAS", []), args.after, "VIAS")
    for name in sorted(old_vias):
        if new_vias.get(name) != old_vias[name]:
            findings.append(f"via {name}: changed or removed")
    added_vias = sorted(set(new_vias) - set(old_vias))
    vias_before = dict(lef_vias, **def_via_layers(before.get("VIAS", [])))
    vias_after = dict(lef_vias, **def_via_layers(after.get("VIAS", [])))

    # Nets
    old_nets = entries(before["NETS"], args.before, "NETS")
    new_nets = entries(after["NETS"], args.after, "NETS")
    missing = sorted(touched - set(old_nets) - set(new_nets))
    if missing:
        fail(f"touched nets in neither DEF: {' '.join(missing)}")
    routed_layers = collections.Counter()
    touched_changed = 0
    for name in sorted(set(old_nets) | set(new_nets)):
        if name not in old_nets or name not in new_nets:
            # A touched net may be new, as a patch's own net is
            if name in touched and name in new_nets:
                touched_changed += 1
                _, _, new_shapes = parse_net(name, new_nets[name], vias_after, args.after)
                for layer, (removed, added) in layer_changes({}, new_shapes).items():
                    routed_layers[layer] += 1
                    if layer in held:
                        findings.append(f"net {name} (new): held layer {layer} used, {added} shapes")
                continue
            findings.append(f"net {name}: only in one DEF")
            continue
        if old_nets[name] == new_nets[name]:
            continue
        old_conn, old_attr, old_shapes = parse_net(name, old_nets[name], vias_before, args.before)
        new_conn, new_attr, new_shapes = parse_net(name, new_nets[name], vias_after, args.after)
        changes = layer_changes(old_shapes, new_shapes)
        if name in touched:
            touched_changed += 1
            for layer, (removed, added) in changes.items():
                routed_layers[layer] += 1
                if layer in held:
                    findings.append(f"net {name} (touched): held layer {layer} changed, "
                                    f"{removed} shapes removed, {added} added")
            continue
        if old_conn != new_conn:
            findings.append(f"net {name}: connections changed")
        if sorted(old_attr) != sorted(new_attr):
            findings.append(f"net {name}: attributes changed")
        for layer, (removed, added) in changes.items():
            where = "held layer" if layer in held else "layer"
            findings.append(f"net {name}: {where} {layer} changed, {removed} shapes removed, {added} added")
        if not changes and old_conn == new_conn and sorted(old_attr) == sorted(new_attr):
            findings.append(f"net {name}: text changed, same shapes")

    # Report
    print(f"def_compare: {len(old_nets)} nets before, {len(new_nets)} after, "
          f"{len(touched)} touched ({touched_changed} changed), held {','.join(sorted(held))}")
    print("def_compare: layers changed by touched nets: "
          + (" ".join(f"{layer} ({count} nets)" for layer, count in sorted(routed_layers.items())) or "none"))
    if added_vias:
        print(f"def_compare: vias added: {' '.join(added_vias)}")
    for finding in findings[:args.limit]:
        print(f"CHANGED  {finding}")
    if len(findings) > args.limit:
        print(f"CHANGED  ... {len(findings) - args.limit} more")
    print(f"def_compare: {len(findings)} findings")
    print("def_compare: " + ("PASS" if not findings else "FAIL"))
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
