#!/usr/bin/env python3
# =============================================================================
# def_junctions.py : split routed segments where another path joins
# =============================================================================

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
VIA_LAYERS = re.compile(r"VIA(\d)(\d)", re.I)


def statements_of(entry):
    """Split a net entry into its head and its routing statements."""
    match = re.search(r"\+\s*ROUTED\b", entry)
    if not match:
        return entry, []
    head = entry[:match.start()]
    body = entry[match.end():]
    parts = re.split(r"\bNEW\b", body)
    return head, [part.strip() for part in parts if part.strip()]


def parse(statement):
    """Layer, resolved points with their extensions, and the rest."""
    words = statement.split()
    layer = words[0]
    first = statement.find("(")
    if first < 0:
        return layer, [], statement[len(layer):].strip(), ""
    prefix = statement[len(layer):first].strip()
    points = []
    position = first
    x = y = None
    while True:
        match = POINT.match(statement, position)
        if not match:
            break
        px, py, extension = match.groups()
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y, extension))
        position = match.end()
        while position < len(statement) and statement[position] == " ":
            position += 1
    tail = statement[position:].strip()
    return layer, points, prefix, tail


def inside(point, start, end):
    (x, y), (x0, y0), (x1, y1) = point, start, end
    if x0 == x1 == x:
        return min(y0, y1) < y < max(y0, y1)
    if y0 == y1 == y:
        return min(x0, x1) < x < max(x0, x1)
    return False


def ends(statement):
    """Start and end of a statement as (layer, x, y), and every point it holds."""
    layer, points, prefix, tail = parse(statement)
    if not points:
        return None, None, set()
    held = {(layer, x, y) for x, y, _ in points}
    start = (layer, points[0][0], points[0][1])
    end = (layer, points[-1][0], points[-1][1])
    via = VIA_LAYERS.match(tail)
    if via:
        for metal in (f"M{via.group(1)}", f"M{via.group(2)}"):
            held.add((metal, points[-1][0], points[-1][1]))
    return start, end, held


def reverse(statement):
    """The same path drawn from its other end, where that is plain."""
    layer, points, prefix, tail = parse(statement)
    via = VIA_LAYERS.match(tail)
    if len(points) == 1 and via and tail.split()[0] == tail:
        other = f"M{via.group(2)}" if layer == f"M{via.group(1)}" else f"M{via.group(1)}"
        return f"{other} ( {points[0][0]} {points[0][1]} ) {tail}"
    if len(points) >= 2 and not tail and not any(point[2] for point in points):
        chain = " ".join(f"( {x} {y} )" for x, y, _ in reversed(points))
        return f"{layer} {prefix + ' ' if prefix else ''}{chain}"
    return None


def unique(statements):
    """Drop a plain wire that repeats an earlier one's segment.

    The router drew its branches along the old wire where that wire was its
    port, and extraction left a net so doubled in two pieces."""
    kept = []
    segments = set()
    for statement in statements:
        layer, points, prefix, tail = parse(statement)
        if len(points) == 2 and not tail and not prefix and not any(point[2] for point in points):
            key = (layer,) + tuple(sorted((points[0][:2], points[1][:2])))
            if key in segments:
                continue
            segments.add(key)
        kept.append(statement)
    return kept


def order_paths(statements):
    """Order the paths so that each begins where an earlier one stands.

    The DEF reader joins a path to the wire only at its first point, so a
    branch written from a new pin towards the old wire stayed apart from it
    in extraction."""
    done = [statements[0]]
    seen = set(ends(statements[0])[2])
    left = list(statements[1:])
    while left:
        moved = False
        for index, statement in enumerate(left):
            start, end, held = ends(statement)
            if start is None or start in seen or (start[1], start[2]) in {(x, y) for _, x, y in seen if _ == start[0]}:
                done.append(statement)
                seen |= held
                del left[index]
                moved = True
                break
            flipped = reverse(statement)
            if flipped is not None and end in seen:
                done.append(flipped)
                seen |= ends(flipped)[2]
                del left[index]
                moved = True
                break
        if not moved:
            done.extend(left)
            break
    return done


def main():
    parser = argparse.ArgumentParser(description="Split the touched nets' routed segments at every point "
                                     "where another path of the net ends, so that extraction sees the joint.")
    parser.add_argument("def_file")
    parser.add_argument("--touched", required=True, help="file with one net a line, first word")
    args = parser.parse_args()

    touched = set()
    for line in open(args.touched):
        words = line.split()
        if words and not words[0].startswith("#"):
            touched.add(words[0].replace("\\", ""))

    text = open(args.def_file).read()
    start = text.index("\nNETS ")
    stop = text.index("\nEND NETS", start)
    section = text[start:stop]
    entries = re.split(r"(?m)^(?=\s*- )", section)

    splits = 0
    out = []
    for entry in entries:
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in touched:
            out.append(entry)
            continue
        head, statements = statements_of(entry.rstrip().rstrip(";").rstrip())
        parsed = [parse(statement) for statement in statements]

        # Points where a path ends or a via stands, by layer
        joints = set()
        for layer, points, prefix, tail in parsed:
            if not points:
                continue
            joints.add((layer, points[0][0], points[0][1]))
            joints.add((layer, points[-1][0], points[-1][1]))
            via = VIA_LAYERS.match(tail)
            if via:
                joints.add((f"M{via.group(1)}", points[-1][0], points[-1][1]))
                joints.add((f"M{via.group(2)}", points[-1][0], points[-1][1]))

        rewritten = []
        for (layer, points, prefix, tail), statement in zip(parsed, statements):
            if len(points) < 2 or any(point[2] for point in points) or "MASK" in prefix:
                rewritten.append(statement)
                continue
            cuts = []
            for index in range(len(points) - 1):
                a, b = points[index][:2], points[index + 1][:2]
                here = sorted({(jx, jy) for jlayer, jx, jy in joints
                               if jlayer == layer and inside((jx, jy), a, b)},
                              key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
                cuts.append(here)
            if not any(cuts):
                rewritten.append(statement)
                continue
            chain = [points[0][:2]]
            for index in range(len(points) - 1):
                chain.extend(cuts[index])
                chain.append(points[index + 1][:2])
            pieces = []
            for index in range(len(chain) - 1):
                (x0, y0), (x1, y1) = chain[index], chain[index + 1]
                piece = f"{layer} {prefix + ' ' if prefix else ''}( {x0} {y0} ) ( {x1} {y1} )"
                if index == len(chain) - 2 and tail:
                    piece += f" {tail}"
                pieces.append(piece)
            splits += len(chain) - len(points)
            rewritten.extend(pieces)

        rewritten = order_paths(unique(rewritten))
        lines = [head.rstrip() + "\n      + ROUTED " + rewritten[0]]
        lines += [f"      NEW {statement}" for statement in rewritten[1:]]
        out.append("\n".join(lines) + " ;\n")

    text = text[:start] + "".join(out) + text[stop:]
    open(args.def_file, "w").write(text)
    print(f"def_junctions: {splits} segments split at joints of {len(touched)} touched nets")


if __name__ == "__main__":
    sys.exit(main())
