#!/usr/bin/env python3
# =============================================================================
# channel_table.py : slice sign-off against flat timing, by channel
# =============================================================================

import argparse
import re
import sys

CHANNELS = {
    "call":  {"in": re.compile(r"^call_(valid|data)"), "out": re.compile(r"^call_ready$")},
    "ret":   {"in": re.compile(r"^ret_(valid|warp|mask)"), "out": re.compile(r"^ret_ready$")},
    "issue": {"in": re.compile(r"^issue_ready$"), "out": re.compile(r"^issue_(?!ready)")},
    "frame": {"in": re.compile(r"^frame_ready$"), "out": re.compile(r"^frame_(?!ready)")},
}
ROWS = [("call", "reg"), ("call", "through"), ("ret", "in"), ("ret", "out"),
        ("issue", "in"), ("issue", "out"), ("frame", "in"), ("frame", "out")]


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def feedthrough(tsv):
    worst = None
    lines = 0
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"channel_table: unparsed line in {tsv}: {line.strip()}")
            lines += 1
            kind, slack, end, start = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
            if kind == "output setup" and end == "call_ready" and CHANNELS["call"]["in"].match(port_name(start)):
                if worst is None or slack < worst[0]:
                    worst = (slack, f"{start} -> {end}")
    if lines == 0:
        sys.exit(f"channel_table: no setup slack in {tsv}")
    return worst


def items(log):
    item = re.compile(r"^(PASS|FAIL)\s+setup/(?:q\d/)?(\w+)/(\w+)\s+([+-]\d+\.\d) ps\s+(.*)$")
    worst = {}
    with open(log) as handle:
        for line in handle:
            match = item.match(line)
            if not match:
                continue
            channel, group, slack, path = match.group(2), match.group(3), float(match.group(4)), match.group(5)
            if channel == "call" and group == "out":
                key = ("call", "through")
            elif channel == "call" and group == "in":
                continue
            else:
                key = (channel, group)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, path)
    if not worst:
        sys.exit(f"channel_table: no setup item in {log}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="slice sign-off against flat timing, by channel")
    parser.add_argument("--slice-log", required=True, help="the flat timing script's slow corner log on the slice alone")
    parser.add_argument("--slice-tsv", required=True, help="the slice sign-off's func/SS/sta.tsv, for call_ready's feedthrough")
    parser.add_argument("--flat-log", required=True, help="the flat timing script's slow corner log at the top")
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="ps by which the slice may read better than the top before a row fails")
    args = parser.parse_args()

    slice_figures = items(args.slice_log)
    through = feedthrough(args.slice_tsv)
    if through is None:
        sys.exit(f"channel_table: no call_ready feedthrough in {args.slice_tsv}")
    slice_figures[("call", "through")] = through
    flat_figures = items(args.flat_log)
    failed = 0
    over = 0
    print(f"{'channel':<14} {'slice ps':>9} {'flat ps':>9} {'diff':>6}  path at the top")
    for key in ROWS:
        label = "/".join(key)
        if key not in slice_figures or key not in flat_figures:
            print(f"FAIL {label:<9} missing in {'the slice' if key not in slice_figures else 'the flat check'}")
            failed += 1
            continue
        slice_slack, flat_slack = slice_figures[key][0], flat_figures[key][0]
        difference = flat_slack - slice_slack
        if difference < -args.tolerance:
            state = "FAIL"
        elif difference > args.tolerance:
            state = "OVER"
        else:
            state = "PASS"
        failed += state == "FAIL"
        over += state == "OVER"
        print(f"{state} {label:<9} {slice_slack:+9.1f} {flat_slack:+9.1f} {difference:+6.1f}  {flat_figures[key][1]}")
    print(f"channel_table: {failed} rows where the slice reads over {args.tolerance:.0f} ps better than the top, "
          f"{over} where its budget covers over {args.tolerance:.0f} ps more than the top takes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
