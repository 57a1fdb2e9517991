#!/usr/bin/env python3
"""Targets of a layout stage"""

import argparse
import csv
import pathlib
import re
import sys

# Targets
SKEW_LIMIT_NS = 0.6
INSERTION_LIMIT_NS = {"core_clk": 3.5, "adc_clk": 3.0, "fmt_clk": 3.0, "scan_clk": 3.0}
UTILIZATION_TARGET = 46.0
UTILIZATION_TOLERANCE = 1.0
HOLD_BUDGET = 8.0
SINK_SLEW_PS = 150.0
SRAM_CLOCK_PINS = 18

# The final layout is judged at every corner on extracted parasitics. The tree stage is reported
# at ss only, on the placement estimate, and shows how the tree stands before routing.
STAGES = {
    "6_final": {"corners": ("slow", "typical", "fast"), "title": "on the final layout", "timing": "_fast"},
    "4_cts": {"corners": ("slow",), "title": "after the clock tree", "timing": ""},
}
TREES = {
    "func": {"core": "core_clk", "adc": "adc_clk", "fmt": "fmt_clk"},
    "shift": {"core": "scan_clk", "adc": "scan_clk", "fmt": "scan_clk"},
}
HOLD_CAUSES = ("macro pins", "I/O", "scan chains", "within a domain")

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"


class Unread(Exception):
    pass


def read_lines(path):
    print(f"check_targets: reading {path}")
    if not path.is_file():
        raise Unread(f"missing {path}")
    return path.read_text().splitlines()


def match_one(lines, pattern, what, path):
    found = [match for match in (re.match(pattern, line) for line in lines) if match]
    if len(found) != 1:
        raise Unread(f"{len(found)} {what} lines in {path.name}, expected 1")
    return found[0]


def section(read, *parameters):
    """One section of a report, or the reason it could not be read"""
    try:
        return read(*parameters)
    except Unread as problem:
        print(f"check_targets: {problem}")
        return str(problem)


def read_tree(lines, path, tree, clock):
    skew = match_one(lines, rf"^{tree}\s+(\w+)\s+skew, all sinks\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*$",
                     f"'{tree} skew, all sinks'", path)
    if skew.group(1) != clock:
        raise Unread(f"{path.name} has {skew.group(1)} on the {tree} tree, expected {clock}")
    low, high, spread = (float(skew.group(index)) for index in (2, 3, 4))
    if abs(high - low - spread) > 0.0015:
        raise Unread(f"{path.name}: {tree} spread {spread} is not {high} - {low}")

    # The core tree carries every SRAM clock pin
    if tree == "core":
        sram = match_one(lines, r"^core\s+\w+\s+SRAM pins\s+(\d+)\s", "'core SRAM pins'", path)
        if int(sram.group(1)) != SRAM_CLOCK_PINS:
            raise Unread(f"{path.name} times {sram.group(1)} SRAM clock pins, expected {SRAM_CLOCK_PINS}")
    return {"low": low, "high": high, "skew": spread}


def read_sink_slew(lines, path):
    sinks = match_one(lines, r"^worst slew at a sink (\d+) ps, (\d+) sinks over 150 ps, at any tree pin (\d+) ps",
                      "sink slew", path)
    return {"worst": float(sinks.group(1)), "count": int(sinks.group(2))}


def read_path_slew(lines, path):
    slew = match_one(lines, r"^worst slew from the clock ports to the muxes (\d+) ps over (\d+) pins \((\S*)\), "
                     r"at any clock-path pin (\d+) ps \((\S+)\)$", "clock-path slew", path)
    if int(slew.group(2)) == 0:
        raise Unread(f"{path.name} found no pin between the clock ports and the muxes")
    return {"worst": float(slew.group(4)), "pin": slew.group(5)}


def read_clock_report(path, stage, mode, corner):
    """Sink arrivals of each tree and the clock-path slews of one mode and corner"""
    lines = read_lines(path)
    header = match_one(lines, r"^Clock tree of pcal at (\S+), mode (\w+), corner (\w+), parasitics (\S+)$",
                       "title", path)
    if header.group(1) != stage or header.group(2) != mode or header.group(3) != corner:
        raise Unread(f"{path.name} holds {header.group(1)}, {header.group(2)}, {header.group(3)}")
    if stage == "6_final" and not header.group(4).endswith(f"_{corner}.spef"):
        raise Unread(f"{path.name} was timed without the extracted {corner} SPEF ({header.group(4)})")
    if stage != "6_final" and header.group(4) != "placement":
        raise Unread(f"{path.name} was timed on {header.group(4)}, not on the placement estimate")
    return {
        "trees": {tree: section(read_tree, lines, path, tree, clock) for tree, clock in TREES[mode].items()},
        "sinks": section(read_sink_slew, lines, path),
        "path_slew": section(read_path_slew, lines, path),
    }


def read_timing_report(path, stage, mode):
    """Hold-buffer account of one stage's database"""
    lines = read_lines(path)
    header = match_one(lines, r"^Timing of pcal at (\S+), mode (\w+)(?:, corner \w+)?, parasitics (\S+)$", "title", path)
    if header.group(1) != stage or header.group(2) != mode:
        raise Unread(f"{path.name} holds {header.group(1)}, mode {header.group(2)}")
    total = match_one(lines, rf"^standard cells {NUMBER} um2, hold buffers (\d+) cells, {NUMBER} um2 \({NUMBER}%\)$",
                      "hold buffer total", path)
    cell_area = float(total.group(1))
    hold_count = int(total.group(2))
    hold_area = float(total.group(3))
    causes = {}
    for cause in HOLD_CAUSES:
        line = match_one(lines, rf"^\s+hold buffers at {re.escape(cause)}\s+(\d+) cells\s+{NUMBER} um2$",
                         f"'hold buffers at {cause}'", path)
        causes[cause] = (int(line.group(1)), float(line.group(2)))
    if cell_area <= 0:
        raise Unread(f"{path.name} gives no standard-cell area")
    if sum(count for count, area in causes.values()) != hold_count:
        raise Unread(f"{path.name}: the causes do not add up to {hold_count} hold buffers")
    if abs(sum(area for count, area in causes.values()) - hold_area) > 2.5:
        raise Unread(f"{path.name}: the causes do not add up to {hold_area:.0f} um2")
    return {"cell_area": cell_area, "hold_area": hold_area, "hold_count": hold_count, "causes": causes}


def read_utilization_report(path):
    lines = read_lines(path)
    match_one(lines, r"^Utilization of pcal in \S*2_floorplan\.odb$", "title", path)
    line = match_one(lines, rf"^utilization {NUMBER}% of the core: cells {NUMBER} um2, macros {NUMBER} um2, "
                     rf"core {NUMBER} um2", "utilization", path)
    printed, cells, macros, core = (float(line.group(index)) for index in range(1, 5))
    if core <= 0 or macros <= 0 or cells <= 0:
        raise Unread(f"{path.name} gives an empty area")
    utilization = 100.0 * (cells + macros) / core
    if abs(utilization - printed) > 0.01:
        raise Unread(f"{path.name}: {printed}% is not (cells + macros) / core = {utilization:.2f}%")
    return {"utilization": utilization, "cells": cells, "macros": macros, "core": core}


def read_slew_limit(path):
    """The tightest set_max_transition of the constraints, in ps"""
    lines = read_lines(path)
    limits = []
    for line in lines:
        if re.match(r"^\s*set_max_transition\s", line):
            values = [word for word in line.split()[1:] if re.fullmatch(r"[0-9]*\.?[0-9]+", word)]
            if not values:
                raise Unread(f"no value in '{line.strip()}' of {path}")
            limits.append(float(values[0]))
    if not limits:
        raise Unread(f"no set_max_transition in {path}")
    return 1000.0 * min(limits)


def row(target, mode="-", corner="-", tree="-", clock="-", figure=None, unit="", limit="", verdict="FAIL", note=""):
    return {"target": target, "mode": mode, "corner": corner, "tree": tree, "clock": clock,
            "figure": figure, "unit": unit, "limit": limit, "verdict": verdict, "note": note}


def judge(passed):
    return "PASS" if passed else "FAIL"


def text_line(item):
    figure, unit = item["figure"], item["unit"]
    if figure is None:
        shown = "-"
    elif unit == "%":
        shown = f"{figure:.2f}%"
    elif unit == "ns":
        shown = f"{figure:.3f} ns"
    else:
        shown = f"{figure:.0f} {unit}"
    return (f"{item['target']:<13} {item['mode']:<6} {item['corner']:<8} {item['tree']:<5} {item['clock']:<9} "
            f"{shown:>10}  {item['limit']:<14} {item['verdict']:<5} {item['note']}").rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/pcal/reports", help="folder of the stage's reports")
    parser.add_argument("--stage", default="6_final", choices=sorted(STAGES), help="layout stage to judge")
    parser.add_argument("--sdc", default="constraints/pcal.sdc")
    parser.add_argument("--out", help="folder for targets.txt and targets.csv, with the stage ahead of the name "
                        "for the tree stage (default: the reports folder)")
    arguments = parser.parse_args()
    reports = pathlib.Path(arguments.reports)
    stage = arguments.stage
    corners = STAGES[stage]["corners"]
    out = pathlib.Path(arguments.out) if arguments.out else reports
    rows = []

    # Read the clock reports, a failed file standing for each of its sections
    clock_reports = {}
    for mode, trees in TREES.items():
        for corner in corners:
            path = reports / f"{stage}_clock_{mode}_{corner}.txt"
            report = section(read_clock_report, path, stage, mode, corner)
            if isinstance(report, str):
                report = {"trees": dict.fromkeys(trees, report), "sinks": report, "path_slew": report}
            clock_reports[mode, corner] = report

    # Skew of every tree, SRAM clock pins included
    limit = f"<= {SKEW_LIMIT_NS:.3f} ns"
    for mode, trees in TREES.items():
        for corner in corners:
            for tree, clock in trees.items():
                found = clock_reports[mode, corner]["trees"][tree]
                if isinstance(found, str):
                    rows.append(row("skew", mode, corner, tree, clock, limit=limit, note=found))
                    continue
                rows.append(row("skew", mode, corner, tree, clock, found["skew"], "ns", limit,
                                judge(found["skew"] <= SKEW_LIMIT_NS)))

    # Insertion delay at ss, the latest sink arrival from the clock port
    for mode, trees in TREES.items():
        for tree, clock in trees.items():
            limit_ns = INSERTION_LIMIT_NS[clock]
            limit = f"<= {limit_ns:.3f} ns"
            found = clock_reports[mode, "slow"]["trees"][tree]
            if isinstance(found, str):
                rows.append(row("insertion", mode, "slow", tree, clock, limit=limit, note=found))
                continue
            rows.append(row("insertion", mode, "slow", tree, clock, found["high"], "ns", limit,
                            judge(found["high"] <= limit_ns)))

    # Clock-path slew at every pin from the ports to the sinks, against the SDC's limit
    slew_limit = section(read_slew_limit, pathlib.Path(arguments.sdc))
    for mode in TREES:
        for corner in corners:
            found = clock_reports[mode, corner]["path_slew"]
            if isinstance(slew_limit, str):
                rows.append(row("clock slew", mode, corner, note=slew_limit))
                continue
            limit = f"<= {slew_limit:.0f} ps"
            if isinstance(found, str):
                rows.append(row("clock slew", mode, corner, limit=limit, note=found))
                continue
            rows.append(row("clock slew", mode, corner, figure=found["worst"], unit="ps", limit=limit,
                            verdict=judge(found["worst"] <= slew_limit), note=found["pin"]))

    # Sinks over 150 ps at typical, or at ss where only ss is reported, reported only: the sign-off
    # command's clocks check judges them
    slew_corner = "typical" if "typical" in corners else "slow"
    for mode in TREES:
        found = clock_reports[mode, slew_corner]["sinks"]
        if isinstance(found, str):
            rows.append(row("sink slew", mode, slew_corner, note=found))
            continue
        rows.append(row("sink slew", mode, slew_corner, figure=found["count"], unit="sinks",
                        limit=f"over {SINK_SLEW_PS:.0f} ps", verdict="INFO",
                        note=f"worst {found['worst']:.0f} ps, judged by the sign-off command"))

    # Utilization at the floorplan
    limit = f"{UTILIZATION_TARGET:.0f}% +- {UTILIZATION_TOLERANCE:.0f}"
    floorplan = section(read_utilization_report, reports / "2_floorplan_utilization.txt")
    if isinstance(floorplan, str):
        rows.append(row("utilization", limit=limit, note=floorplan))
    else:
        utilization = floorplan["utilization"]
        rows.append(row("utilization", figure=utilization, unit="%", limit=limit,
                        verdict=judge(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE),
                        note=f"cells {floorplan['cells']:.0f} um2, macros {floorplan['macros']:.0f} um2, "
                             f"core {floorplan['core']:.0f} um2"))

    # Hold buffers by cause against the standard-cell area
    limit = f"<= {HOLD_BUDGET:.0f}% of cells"
    for mode in TREES:
        account = section(read_timing_report, reports / f"{stage}_timing_{mode}{STAGES[stage]['timing']}.txt", stage, mode)
        if isinstance(account, str):
            rows.append(row("hold buffers", mode, limit=limit, note=account))
            continue
        share = 100.0 * account["hold_area"] / account["cell_area"]
        causes = ", ".join(f"{cause} {area:.0f}" for cause, (count, area) in account["causes"].items())
        rows.append(row("hold buffers", mode, figure=share, unit="%", limit=limit, verdict=judge(share <= HOLD_BUDGET),
                        note=f"{account['hold_count']} cells, {account['hold_area']:.0f} of "
                             f"{account['cell_area']:.0f} um2 ({causes} um2)"))

    # Write the results
    missed = [item for item in rows if item["verdict"] == "FAIL"]
    judged = [item for item in rows if item["verdict"] != "INFO"]
    summary = (f"check_targets: FAIL, {len(missed)} of {len(judged)} targets missed or unread" if missed
               else f"check_targets: PASS, {len(judged)} targets met")
    heading = (f"{'target':<13} {'mode':<6} {'corner':<8} {'tree':<5} {'clock':<9} {'figure':>10}  "
               f"{'limit':<14} verdict")
    lines = [f"Targets of pcal {STAGES[stage]['title']}, from {reports}", "", heading]
    lines += [text_line(item) for item in rows]
    lines += ["", summary.replace("check_targets: ", "")]
    for line in lines[2:-2]:
        print(line)
    out.mkdir(parents=True, exist_ok=True)
    # Name the tree stage's files apart, so that they never replace the final layout's
    prefix = "" if stage == "6_final" else f"{stage}_"
    (out / f"{prefix}targets.txt").write_text("\n".join(lines) + "\n")
    with open(out / f"{prefix}targets.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        for item in rows:
            writer.writerow({**item, "figure": "" if item["figure"] is None else f"{item['figure']:.4g}"})
    print(f"check_targets: wrote {out / (prefix + 'targets.txt')} and {prefix}targets.csv")
    print(summary)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
