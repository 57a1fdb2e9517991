#!/usr/bin/env python3
# Power account of a sign-off run

import argparse
import json
import math
import re
import sys
from collections import Counter
from datetime import datetime, timezone
from pathlib import Path

# Sign-off adds up the same per-instance figures, so only rounding may separate its totals
# from the sums here. Anything above one microwatt means the files were not read whole.
TOLERANCE_MW = 0.001

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "pad_power_mw")
STANDARD_CELL = "sky130_fd_sc_hd__"
PHYSICAL_CELL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode|fakediode)_\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
# The spare cells of the plan; tree cells that the tree builder names after a spare flip-flop
# are clock network
SPARE_CELL = re.compile(r"spare_g\d+_(tie|[a-z0-9]+_\d+)$")
SPARE_CLOCK = re.compile(r"spare_g\d+_flop_\d+_")
UNIT_PREFIX = "u_"

GROUP_ROWS = ("SRAM macros, Liberty power", "SRAM adder", "Clock network", "Registers",
              "Combinational logic", "Fill, tap, decap and diode cells", "Spare cells")
TOP_ROWS = ("Top level, clock network", "Top level, registers", "Top level, port buffers",
            "Top level, other logic", "Top level, fill, tap, decap and diode cells",
            "Top level, spare cells")


class AccountError(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise AccountError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise AccountError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise AccountError(f"{path}: no 'figures' table")
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise AccountError(f"{path}: figure {name} is missing or not a number")
    return report


def read_groups(path):
    """Instance names of sign-off's clock and sequential groups, from the clocks check's log"""
    if not path.is_file():
        raise AccountError(f"{path}: missing")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ", 2)
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in groups and fields[2]:
            groups[fields[1]].add(fields[2].lstrip("\\"))
        elif fields[0] == "CLOCK" and len(fields) == 3:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise AccountError(f"{path}:{number}: cannot parse {line!r}")
    if not finished:
        raise AccountError(f"{path}: no 'SCRIPT FINISHED' line, so the group lists may be cut short")
    if not groups["clock"] or not groups["sequential"]:
        raise AccountError(f"{path}: an empty clock or sequential group")
    return groups


def read_power_log(path):
    if not path.is_file():
        raise AccountError(f"{path}: missing")
    pins = None
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"PINS (\d+)", line)
        if match:
            pins = int(match.group(1))
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise AccountError(f"{path}:{number}: cannot parse {line!r}")
    if pins is None or not finished:
        raise AccountError(f"{path}: no PINS count or no 'SCRIPT FINISHED' line")
    return pins


def read_instances(path):
    if not path.is_file():
        raise AccountError(f"{path}: missing")
    text = path.read_text()
    if not text.endswith("\n"):
        raise AccountError(f"{path}: the last line has no end, so the table is cut short")
    lines = text.split("\n")[:-1]
    if not lines:
        raise AccountError(f"{path}: empty")

    # Find the columns by name
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise AccountError(f"{path}:1: no column {', '.join(missing)} in {header}")
    index = {name: header.index(name) for name in COLUMNS}

    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise AccountError(f"{path}:{number}: {len(fields)} fields where the header has "
                               f"{len(header)}: {line!r}")
        name = fields[index["instance"]].lstrip("\\")
        cell = fields[index["cell"]]
        if not name or not cell:
            raise AccountError(f"{path}:{number}: empty instance or cell name: {line!r}")
        if name in instances:
            raise AccountError(f"{path}:{number}: instance {name} appears twice")
        try:
            watts = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            raise AccountError(f"{path}:{number}: a power figure is not a number: {line!r}")
        if not all(math.isfinite(value) for value in watts):
            raise AccountError(f"{path}:{number}: a power figure is not finite: {line!r}")
        internal, switching, leakage, total = (value * 1e3 for value in watts)

        # The timer sums an instance's parts in single precision, so allow their seventh digit
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-5 * abs(total):
            raise AccountError(f"{path}:{number}: total is not internal + switching + leakage")
        instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        raise AccountError(f"{path}: no instance rows")
    return instances


def unit_of(name):
    """The top-level instance (u_*) that holds an instance, or None for a top-level cell"""
    # Clock tree cells built at the top take their net's name, which may hold a slash
    # (clkbuf_0_u_readout/run_clk), so only a u_ prefix marks a unit.
    parts = name.split("/")
    if len(parts) == 1 or not parts[0].startswith(UNIT_PREFIX):
        return None
    return parts[0]


def compare(label, ours, theirs, failures):
    if abs(ours - theirs) > TOLERANCE_MW:
        failures.append(f"{label}: {ours:.6f} mW from the instances, {theirs:.6f} mW in report.json")


def table(header, rows):
    """A reStructuredText simple table; the first column is left-aligned, the others right"""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([border, line(header), border] + [line(row) for row in rows] + [border])


def account(folder):
    report_path = folder / "report.json"
    instances_path = folder / "power" / "instances.tsv"
    groups_path = folder / "power" / "clocks.log"
    power_log_path = folder / "power" / "power.log"

    # Read the run
    print(f"power_account: reading {report_path}")
    report = read_report(report_path)
    figures = report["figures"]
    print(f"power_account: reading {power_log_path}")
    pins = read_power_log(power_log_path)
    print(f"power_account: reading {groups_path}")
    groups = read_groups(groups_path)
    print(f"power_account: reading {instances_path}")
    instances = read_instances(instances_path)
    print(f"power_account: {len(instances):,} instances, {len(groups['clock']):,} in the clock "
          f"group and {len(groups['sequential']):,} in the sequential group, {pins:,} pins annotated")
    written = datetime.fromtimestamp(report_path.stat().st_mtime, timezone.utc)
    print(f"power_account: run of {report.get('name')} (top {report.get('top')}), "
          f"verdict {report.get('verdict')}, signoff {report.get('version')}, "
          f"written {written:%Y-%m-%d %H:%M} UTC")
    for path, digest in sorted(report.get("inputs", {}).items()):
        if path.endswith(".odb"):
            print(f"power_account: layout {path}, sha256 {digest[:12]}")

    # Check that every grouped instance is in the table
    for group, names in groups.items():
        absent = sorted(names - instances.keys())
        if absent:
            raise AccountError(f"{instances_path}: {len(absent)} instances of the {group} group "
                               f"are missing, first {absent[0]}")

    # Sort each instance into sign-off's class and the account's row
    signoff_class = Counter()
    group_power, group_count = Counter(), Counter()
    unit_power, unit_count, unit_sram, unit_macros = Counter(), Counter(), Counter(), Counter()
    macro_cells = Counter()
    sums = Counter()
    spare_clock_power, spare_clock_count = 0.0, 0
    for name, (cell, internal, switching, leakage, total) in instances.items():
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leakage
        sums["total"] += total

        leaf = name.split("/")[-1].lstrip("\\")
        if not cell.startswith(STANDARD_CELL):
            kind = "macro"
            macro_cells[cell] += 1
        elif name in groups["clock"]:
            kind = "clock"
        elif name in groups["sequential"]:
            kind = "sequential"
        else:
            kind = "combinational"
        signoff_class[kind] += total

        if kind == "macro":
            row = GROUP_ROWS[0]
        elif SPARE_CELL.match(leaf):
            row = GROUP_ROWS[6]
        elif kind == "clock":
            row = GROUP_ROWS[2]
        elif kind == "sequential":
            row = GROUP_ROWS[3]
        elif PHYSICAL_CELL.match(cell):
            row = GROUP_ROWS[5]
        else:
            row = GROUP_ROWS[4]
        group_power[row] += total
        group_count[row] += 1
        if kind == "clock" and SPARE_CLOCK.match(leaf):
            spare_clock_power += total
            spare_clock_count += 1

        unit = unit_of(name)
        if unit is None:
            if SPARE_CELL.match(leaf):
                unit = TOP_ROWS[5]
            elif kind == "clock":
                unit = TOP_ROWS[0]
            elif kind == "sequential":
                unit = TOP_ROWS[1]
            elif PORT_BUFFER.match(name):
                unit = TOP_ROWS[2]
            elif PHYSICAL_CELL.match(cell):
                unit = TOP_ROWS[4]
            else:
                unit = TOP_ROWS[3]
        unit_power[unit] += total
        unit_count[unit] += 1
        if kind == "macro":
            unit_sram[unit] += total
            unit_macros[unit] += 1

    # Split the macro figure into Liberty power and sign-off's own adder
    # Sign-off adds power.macro_mw to each instance of a macro outside the instance table, so
    # the difference is shared evenly, which holds only while one kind of macro is placed.
    if len(macro_cells) > 1:
        raise AccountError(f"{len(macro_cells)} kinds of macro ({', '.join(sorted(macro_cells))}), "
                           "so the adder in macro_power_mw cannot be shared out")
    macros = sum(macro_cells.values())
    liberty_mw = signoff_class["macro"]
    adder_mw = figures["macro_power_mw"] - liberty_mw
    if macros == 0 and abs(figures["macro_power_mw"]) > TOLERANCE_MW:
        raise AccountError(f"report.json gives {figures['macro_power_mw']:.3f} mW of macros, "
                           "but the instance table holds no macro")
    if adder_mw < -TOLERANCE_MW:
        raise AccountError(f"report.json gives {figures['macro_power_mw']:.6f} mW of macros, less "
                           f"than their own {liberty_mw:.6f} mW in the instance table")
    adder_each_mw = adder_mw / macros if macros else 0.0
    print(f"power_account: macros {dict(macro_cells)}: macro_power_mw {figures['macro_power_mw']:.3f} "
          f"= Liberty {liberty_mw:.3f} + {macros} x {adder_each_mw:.3f} mW added by sign-off")

    # Hold the sums to report.json
    failures = []
    compare("power_mw", sums["total"] + adder_mw, figures["power_mw"], failures)
    compare("internal_power_mw", sums["internal"], figures["internal_power_mw"], failures)
    compare("switching_power_mw", sums["switching"], figures["switching_power_mw"], failures)
    compare("leakage_power_mw", sums["leakage"], figures["leakage_power_mw"], failures)
    compare("clock_power_mw", signoff_class["clock"], figures["clock_power_mw"], failures)
    compare("sequential_power_mw", signoff_class["sequential"], figures["sequential_power_mw"], failures)
    compare("combinational_power_mw", signoff_class["combinational"],
            figures["combinational_power_mw"], failures)
    compare("pad_power_mw", 0.0, figures["pad_power_mw"], failures)
    if failures:
        raise AccountError("the instance table does not add up to report.json within "
                           f"{TOLERANCE_MW} mW:\n  " + "\n  ".join(failures))
    total_mw = figures["power_mw"]
    print(f"power_account: the instances add up to report.json within {TOLERANCE_MW} mW "
          f"(power_mw {total_mw:.3f}, clock {figures['clock_power_mw']:.3f}, sequential "
          f"{figures['sequential_power_mw']:.3f}, combinational "
          f"{figures['combinational_power_mw']:.3f})")

    print(f"power_account: {spare_clock_count} clock-tree cells named after a spare flip-flop, "
          f"{spare_clock_power:.3f} mW, counted in the clock network")

    # Add the adder to its macros' rows
    group_power[GROUP_ROWS[1]] = adder_mw
    group_count[GROUP_ROWS[1]] = macros
    for unit, count in unit_macros.items():
        share = adder_each_mw * count
        unit_power[unit] += share
        unit_sram[unit] += share

    def percent(value):
        return f"{100.0 * value / total_mw:.1f}"

    # Print the group table
    rows = []
    for row in GROUP_ROWS:
        label = f"SRAM adder, {macros} x {adder_each_mw:.2f} mW" if row == GROUP_ROWS[1] else row
        rows.append([label, f"{group_count[row]:,}", f"{group_power[row]:.2f}", percent(group_power[row])])
    rows.append(["Total", f"{len(instances):,}", f"{total_mw:.2f}", percent(total_mw)])
    print()
    print("Power by group")
    print()
    print(table(["Group", "Instances", "mW", "%"], rows))

    # Print the unit table
    units = sorted((unit for unit in unit_power if unit not in TOP_ROWS),
                   key=lambda unit: (-unit_power[unit], unit))
    rows = []
    for unit in units + list(TOP_ROWS):
        label = unit if unit in TOP_ROWS else f"``{unit}``"
        sram = f"{unit_sram[unit]:.2f}" if unit_sram[unit] else ""
        rows.append([label, f"{unit_count[unit]:,}", sram, f"{unit_power[unit]:.2f}",
                     percent(unit_power[unit])])
    rows.append(["Total", f"{len(instances):,}", f"{sum(unit_sram.values()):.2f}",
                 f"{total_mw:.2f}", percent(total_mw)])
    print()
    print("Power by unit")
    print()
    print(table(["Unit", "Instances", "SRAM mW", "mW", "%"], rows))


def main():
    parser = argparse.ArgumentParser(description="Power account of a sign-off run, by group and by unit")
    parser.add_argument("folder", nargs="?", default="build/signoff/pcal", type=Path,
                        help="sign-off folder with report.json and power/ (default build/signoff/pcal)")
    arguments = parser.parse_args()
    try:
        account(arguments.folder)
    except AccountError as error:
        print(f"power_account: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
