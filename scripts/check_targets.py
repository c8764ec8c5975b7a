#!/usr/bin/env python3
# =============================================================================
# check_targets.py : requirement targets outside the sign-off command
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

LEVELS = ("csu_slice", "csu_top")
SLICES = 4

# Planned synthesized sizes and limits
PLANNED_CELLS      = {"csu_slice": 33000, "csu_top": 5700}
PLANNED_TOLERANCE  = 0.10
SLVT_SHARE_MAX     = 0.25
IR_DROP_TOTAL_MAX  = 3.0

# Floorplan items that check_floorplan.tcl must report at each level
FLOORPLAN_ITEMS = {
    "csu_slice": ("outline_aspect", "utilization", "pin_sides", "pin_layers", "pin_order", "routing_layer",
                  "spare_kinds", "spare_clusters", "spare_reach", "spare_need", "spare_keepout"),
    "csu_top":   ("slice_channels", "port_strip", "monitor_keepout", "keepout_corridor", "keepout_wires",
                  "keepout_lef", "pin_sides", "pin_layers", "routing_layer",
                  "spare_kinds", "spare_clusters", "spare_reach", "spare_need", "spare_keepout"),
}

# The top's LEF, written beside its final layout, is held to the monitor
# keep-out and corridor
TOP_ABSTRACT = "build/layout/csu_top/csu_top.lef"

failures = 0


def result(ok, name, detail):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")


# =============================================================================
# Netlists
# =============================================================================

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path, module):
    """Standard cells, SLVT cells and macros of one module, blocks left out."""
    cells = slvt = macros = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            match = CELL.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = match.group(1)
            if master.startswith("fakeram"):
                macros += 1
            elif "_ASAP7_75t_" in master and not PHYSICAL.match(master):
                cells += 1
                if master.endswith("_ASAP7_75t_SL"):
                    slvt += 1
    return cells, slvt, macros


def check_netlists(netlists, limits):
    counts = {}
    for stage in ("synth", "final"):
        for level in LEVELS:
            path = netlists[level][stage]
            name = f"{level}/{stage}"
            if not path or not os.path.isfile(path):
                result(False, f"cells/{name}", f"netlist {path or '(none)'} is missing")
                result(False, f"slvt/{name}", f"netlist {path or '(none)'} is missing")
                continue
            cells, slvt, macros = count_cells(path, level)
            if cells == 0:
                result(False, f"cells/{name}", f"no cells of module {level} in {path}")
                result(False, f"slvt/{name}", "no cells counted")
                continue
            total = cells + macros
            counts[(level, stage)] = total
            if stage == "synth":
                planned = PLANNED_CELLS[level]
                low, high = planned * (1 - PLANNED_TOLERANCE), planned * (1 + PLANNED_TOLERANCE)
                result(low <= total <= high, f"cells/{name}",
                       f"{total:,} ({cells:,} cells, {macros} macros; planned {planned:,}, {low:,.0f} to {high:,.0f})")
            else:
                ceiling = limits[level]
                result(total <= ceiling, f"cells/{name}",
                       f"{total:,} ({cells:,} cells, {macros} macros; at most {ceiling:,})")
            share = slvt / cells
            result(share <= SLVT_SHARE_MAX, f"slvt/{name}",
                   f"{100 * share:.1f}% ({slvt:,} of {cells:,} cells; at most {100 * SLVT_SHARE_MAX:.0f}%)")

        if (("csu_slice", stage) in counts) and (("csu_top", stage) in counts):
            total = SLICES * counts[("csu_slice", stage)] + counts[("csu_top", stage)]
            if stage == "synth":
                planned = SLICES * PLANNED_CELLS["csu_slice"] + PLANNED_CELLS["csu_top"]
                low, high = planned * (1 - PLANNED_TOLERANCE), planned * (1 + PLANNED_TOLERANCE)
                result(low <= total <= high, f"cells/total/{stage}",
                       f"{total:,} (4 slices and the top; planned {planned:,}, {low:,.0f} to {high:,.0f})")
            else:
                ceiling = SLICES * limits["csu_slice"] + limits["csu_top"]
                result(total <= ceiling, f"cells/total/{stage}", f"{total:,} (4 slices and the top; at most {ceiling:,})")
        else:
            result(False, f"cells/total/{stage}", "a level's count is missing")


# =============================================================================
# Static IR drop
# =============================================================================

def check_ir(signoff_dir):
    drops = {}
    for level in LEVELS:
        path = os.path.join(signoff_dir, level, "report.json")
        try:
            with open(path) as handle:
                figures = json.load(handle).get("figures", {})
        except (OSError, ValueError) as error:
            result(False, f"ir_drop/{level}", f"no report ({error.__class__.__name__}: {path})")
            continue
        if "ir_drop_pct" not in figures:
            result(False, f"ir_drop/{level}", f"{path} has no ir_drop_pct")
            continue
        drops[level] = float(figures["ir_drop_pct"])
        result(True, f"ir_drop/{level}", f"{drops[level]:.3f}% ({path})")
    if len(drops) == len(LEVELS):
        total = round(sum(drops.values()), 6)
        result(total <= IR_DROP_TOTAL_MAX, "ir_drop/total",
               f"{total:.3f}% (slice and top added; at most {IR_DROP_TOTAL_MAX:.1f}%)")
    else:
        result(False, "ir_drop/total", "a level's figure is missing")


# =============================================================================
# Floorplan, through check_floorplan.tcl
# =============================================================================

def check_floorplan(level, openroad, script, layout, lefs, config, abstract):
    if not layout or not os.path.isfile(layout):
        for item in FLOORPLAN_ITEMS[level]:
            result(False, f"{level}/{item}", f"layout {layout or '(none)'} is missing")
        return
    environment = dict(os.environ, LEVEL=level, CHAINS="1", ROUTED="1", DEF=layout, LEFS=lefs, FLOW_CONFIG=config)
    if abstract:
        environment["ABSTRACT"] = abstract
    try:
        run = subprocess.run([openroad, "-no_init", "-exit", script], env=environment,
                             capture_output=True, text=True, timeout=1800)
        output = run.stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, f"{level}/floorplan", f"check_floorplan did not run: {error}")
        return
    seen = set()
    for line in output.splitlines():
        match = re.match(r"^(PASS|FAIL|NOTE)\s+(\S+)\s+(.*)$", line)
        if not match or match.group(1) == "NOTE":
            continue
        seen.add(match.group(2))
        result(match.group(1) == "PASS", f"{level}/{match.group(2)}", match.group(3))
    for item in FLOORPLAN_ITEMS[level]:
        if item not in seen:
            result(False, f"{level}/{item}", "not reported by check_floorplan")
    if run.returncode != 0 and not any(line.startswith("check_floorplan:") for line in output.splitlines()):
        result(False, f"{level}/floorplan", f"check_floorplan ended with code {run.returncode}")


# =============================================================================
# Late change, cells added and moved on each slice
# =============================================================================

ECO_CELLS_MAX = 250


def check_eco(report):
    try:
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        result(False, "eco_cells/csu_slice", f"no report ({error.__class__.__name__}: {report})")
        return
    missing = [name for name in ("cells_added", "cells_moved") if name not in figures]
    if missing:
        result(False, "eco_cells/csu_slice", f"{report} has no {', '.join(missing)}")
        return
    added, moved = int(figures["cells_added"]), int(figures["cells_moved"])
    result(added + moved <= ECO_CELLS_MAX, "eco_cells/csu_slice",
           f"{added + moved} ({added} added, {moved} moved; at most {ECO_CELLS_MAX})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--floorplan-script", default="scripts/check_floorplan.tcl")
    parser.add_argument("--signoff-dir", default="build/signoff")
    for level in LEVELS:
        parser.add_argument(f"--{level}-synth")
        parser.add_argument(f"--{level}-final")
        parser.add_argument(f"--{level}-layout")
        parser.add_argument(f"--{level}-lefs", default="")
        parser.add_argument(f"--{level}-config")
    parser.add_argument("--csu_top-abstract", default=TOP_ABSTRACT)
    parser.add_argument("--eco-report")
    options = vars(parser.parse_args())

    limits = {}
    for level in LEVELS:
        with open(f"signoff/{level}.limits.toml", "rb") as handle:
            limits[level] = int(tomllib.load(handle)["cells"])

    print("== floorplan")
    for level in LEVELS:
        check_floorplan(level, options["openroad"], options["floorplan_script"], options[f"{level}_layout"],
                        options[f"{level}_lefs"], options[f"{level}_config"] or "",
                        options["csu_top_abstract"] if level == "csu_top" else "")
    print("== cells and Vt")
    check_netlists({level: {"synth": options[f"{level}_synth"], "final": options[f"{level}_final"]}
                    for level in LEVELS}, limits)
    print("== static IR drop")
    check_ir(options["signoff_dir"])

    if options["eco_report"]:
        print("== late change")
        check_eco(options["eco_report"])

    print(f"check_targets: {failures} failed" if failures else "check_targets: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
