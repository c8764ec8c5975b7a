#!/usr/bin/env python3
# =============================================================================
# def_reconnect.py : moves cell pins to other nets in a DEF
# =============================================================================

import argparse
import re
import sys


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"def_reconnect: {path}:{number}: want 'instance pin net', got '{line}'")
            edits.append(tuple(fields))
    return edits


def main():
    parser = argparse.ArgumentParser(description="Move instance pins to other nets in a DEF, nothing else.")
    parser.add_argument("def_in")
    parser.add_argument("edits", help="lines of 'instance pin net', names as the DEF writes them, net - for none")
    parser.add_argument("def_out")
    parser.add_argument("--touched", required=True, help="file that gets the touched nets and their status")
    args = parser.parse_args()

    edits = read_edits(args.edits)
    moved = {(inst, pin): net for inst, pin, net in edits}
    if len(moved) != len(edits):
        sys.exit("def_reconnect: a pin is moved twice")

    with open(args.def_in) as handle:
        lines = handle.readlines()

    # Net entries and their connection lines
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"def_reconnect: no NETS section in {args.def_in}")
    header = re.compile(r"^    - (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    heads = {}
    owner = {}
    net = None
    for i in range(start + 1, end):
        match = header.match(lines[i])
        if match:
            net = match.group(1)
            heads[net] = i
            in_connections = True
        elif net is None:
            continue
        if not in_connections:
            continue
        for inst, pin in connection.findall(lines[i].split("+", 1)[0]):
            owner[(inst, pin)] = (net, i)
        if "+" in lines[i] or lines[i].rstrip().endswith(";"):
            in_connections = False

    # A pin that is on no net, such as a spare's output, is only added, and
    # the net '-' takes a pin off its net without adding it anywhere.
    touched = {}
    pins = {}
    for (inst, pin), new_net in moved.items():
        if new_net != "-" and new_net not in heads:
            sys.exit(f"def_reconnect: no net {new_net}")
        old_net = None
        if (inst, pin) in owner:
            old_net, line = owner[(inst, pin)]
            if old_net == new_net:
                sys.exit(f"def_reconnect: {inst} {pin} is on {new_net} already")
            before = lines[line]
            lines[line] = before.replace(f" ( {inst} {pin} )", "", 1)
            if lines[line] == before:
                sys.exit(f"def_reconnect: could not take {inst} {pin} off {old_net}")
            touched.setdefault(old_net, set()).add("lost")
            pins.setdefault(old_net, {"lost": [], "gained": []})["lost"].append(f"{inst}/{pin}")
        elif new_net == "-":
            sys.exit(f"def_reconnect: {inst} {pin} is on no net")
        if new_net != "-":
            head = lines[heads[new_net]]
            name = f"    - {new_net}"
            lines[heads[new_net]] = f"{name} ( {inst} {pin} ){head[len(name):]}"
            touched.setdefault(new_net, set()).add("gained")
            pins.setdefault(new_net, {"lost": [], "gained": []})["gained"].append(f"{inst}/{pin}")
        print(f"def_reconnect: {inst} {pin} from {old_net or '-'} to {new_net}")

    # Status as the patch step writes it
    status = {}
    for name, kinds in touched.items():
        status[name] = "changed" if len(kinds) == 2 else kinds.pop()
    for name in status:
        start_line = heads[name]
        end_line = next(i for i in range(start_line, end) if lines[i].rstrip().endswith(";"))
        if "+ ROUTED" not in "".join(lines[start_line:end_line + 1]):
            status[name] = "new"

    with open(args.def_out, "w") as handle:
        handle.writelines(lines)
    with open(args.touched, "w") as handle:
        handle.write("# net status lost=pins gained=pins\n")
        for name, kind in status.items():
            fields = [",".join(sorted(pins[name][key])) or "-" for key in ("lost", "gained")]
            handle.write(f"{name:<28} {kind:<8} lost={fields[0]} gained={fields[1]}\n")
    print(f"def_reconnect: {len(moved)} pins moved, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
