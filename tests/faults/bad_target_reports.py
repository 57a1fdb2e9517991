# Deliberate test bug: one figure of the final reports made bad at a time

import argparse
import csv
import pathlib
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/pcal/reports", help="folder of the final reports to copy")
parser.add_argument("--work", default="build/faults/targets")
parser.add_argument("--judge", default="scripts/check_targets.py")
arguments = parser.parse_args()
source = pathlib.Path(arguments.reports)
work = pathlib.Path(arguments.work)
INPUTS = ["2_floorplan_utilization.txt", "6_final_timing_func_fast.txt", "6_final_timing_shift_fast.txt",
          "4_cts_timing_func.txt", "4_cts_timing_shift.txt", "4_cts_clock_func_slow.txt", "4_cts_clock_shift_slow.txt"] + [
    f"6_final_clock_{mode}_{corner}.txt" for mode in ("func", "shift") for corner in ("slow", "typical", "fast")]


# Figures planted in place of the measured ones
def skew_line(tree):
    return re.compile(rf"^({tree}\s+\w+\s+skew, all sinks\s+)(-?[0-9.]+)(\s+)(-?[0-9.]+)(\s+)(-?[0-9.]+)(\s*)$", re.M)


def set_skew(tree, skew):
    def change(text):
        return skew_line(tree).sub(lambda match: f"{match.group(1)}{float(match.group(2)):.3f}{match.group(3)}"
                                   f"{float(match.group(2)) + skew:.3f}{match.group(5)}{skew:.3f}{match.group(7)}",
                                   text, count=1)
    return change


def set_latest(tree, latest):
    def change(text):
        return skew_line(tree).sub(lambda match: f"{match.group(1)}{latest - 0.1:.3f}{match.group(3)}"
                                   f"{latest:.3f}{match.group(5)}{0.1:.3f}{match.group(7)}", text, count=1)
    return change


def set_path_slew(slew):
    def change(text):
        return re.sub(r"at any clock-path pin \d+ ps", f"at any clock-path pin {slew:.0f} ps", text, count=1)
    return change


def set_utilization(utilization):
    pattern = re.compile(r"^utilization [0-9.]+% of the core: cells ([0-9.]+) um2, macros ([0-9.]+) um2, "
                         r"core [0-9.]+ um2(.*)$", re.M)

    def line(match):
        cells, macros = float(match.group(1)), float(match.group(2))
        core = (cells + macros) / (utilization / 100.0)
        return (f"utilization {utilization:.2f}% of the core: cells {cells:.0f} um2, macros {macros:.0f} um2, "
                f"core {core:.0f} um2{match.group(3)}")
    return lambda text: pattern.sub(line, text, count=1)


def set_hold_share(share):
    # Put every hold buffer under one cause, so that the causes still add up
    def change(text):
        total = re.search(r"^standard cells ([0-9.]+) um2, hold buffers (\d+) cells, [0-9.]+ um2 \([0-9.]+%\)$",
                          text, re.M)
        cell_area = float(total.group(1))
        count = int(total.group(2))
        hold_area = cell_area * share / 100.0
        text = text.replace(total.group(0), f"standard cells {cell_area:.0f} um2, hold buffers {count} cells, "
                            f"{hold_area:.0f} um2 ({share:.2f}%)")
        for cause in ("macro pins", "I/O", "scan chains", "within a domain"):
            figures = (count, hold_area) if cause == "within a domain" else (0, 0.0)
            text = re.sub(rf"^(\s+hold buffers at {re.escape(cause)}\s+)\d+( cells\s+)[0-9.]+( um2)$",
                          lambda match: f"{match.group(1)}{figures[0]}{match.group(2)}{figures[1]:.0f}{match.group(3)}",
                          text, count=1, flags=re.M)
        return text
    return change


def drop_line(pattern):
    return lambda text: re.sub(pattern, "", text, count=1, flags=re.M)


def set_parasitics(parasitics):
    def change(text):
        return re.sub(r"^(Clock tree of pcal at .*, parasitics )\S+$", lambda match: match.group(1) + parasitics,
                      text, count=1, flags=re.M)
    return change


# A figure fault plants a good and a bad value: the row must pass with the first and fail with the second.
# A missing section or report must fail, with the judge naming what is missing.
# The last two are judged at the tree stage.
FIGURE_FAULTS = [
    ("skew", "6_final_clock_func_fast.txt", set_skew("adc", 0.55), set_skew("adc", 0.75),
     ("skew", "func", "fast", "adc")),
    ("insertion", "6_final_clock_func_slow.txt", set_latest("fmt", 2.9), set_latest("fmt", 3.2),
     ("insertion", "func", "slow", "fmt")),
    ("clock slew", "6_final_clock_shift_fast.txt", set_path_slew(950), set_path_slew(1250),
     ("clock slew", "shift", "fast", "-")),
    ("utilization", "2_floorplan_utilization.txt", set_utilization(46.5), set_utilization(44.5),
     ("utilization", "-", "-", "-")),
    ("hold buffers", "6_final_timing_shift_fast.txt", set_hold_share(7.5), set_hold_share(9.0),
     ("hold buffers", "shift", "-", "-")),
    ("tree insertion", "4_cts_clock_shift_slow.txt", set_latest("core", 2.9), set_latest("core", 3.1),
     ("insertion", "shift", "slow", "core"), "4_cts"),
    ("tree skew", "4_cts_clock_func_slow.txt", set_skew("core", 0.55), set_skew("core", 0.65),
     ("skew", "func", "slow", "core"), "4_cts"),
]
MISSING_FAULTS = [
    ("missing skew line", "6_final_clock_shift_typical.txt", drop_line(r"^core\s+\w+\s+skew, all sinks.*\n"),
     ("skew", "shift", "typical", "core"), "0 'core skew, all sinks' lines"),
    ("missing slew line", "6_final_clock_func_typical.txt", drop_line(r"^worst slew from the clock ports.*\n"),
     ("clock slew", "func", "typical", "-"), "0 clock-path slew lines"),
    ("missing SRAM pins", "6_final_clock_shift_slow.txt", drop_line(r"^core\s+\w+\s+SRAM pins.*\n"),
     ("skew", "shift", "slow", "core"), "0 'core SRAM pins' lines"),
    ("missing report", "6_final_timing_func_fast.txt", None,
     ("hold buffers", "func", "-", "-"), "missing"),
    ("routed parasitics at the tree stage", "4_cts_clock_func_slow.txt", set_parasitics("build/pcal/6_final_slow.spef"),
     ("skew", "func", "slow", "adc"), "not on the placement estimate", "4_cts"),
]


def plant(name, report, change):
    """Copy the reports and change one of them; returns the folder, or None if nothing changed"""
    folder = work / name.replace(" ", "_")
    folder.mkdir(parents=True)
    for input_name in INPUTS:
        if (source / input_name).is_file():
            shutil.copy(source / input_name, folder / input_name)
    target = folder / report
    if change is None:
        target.unlink(missing_ok=True)
        return folder
    if not target.is_file():
        return None
    text = target.read_text()
    changed = change(text)
    if changed == text:
        return None
    target.write_text(changed)
    return folder


def judge(folder, key, stage="6_final"):
    """Run the judge on a folder at one stage; returns its exit status and the row of key"""
    result = subprocess.run([sys.executable, arguments.judge, "--reports", str(folder), "--out", str(folder),
                             "--stage", stage], capture_output=True, text=True)
    (folder / "judge.log").write_text(result.stdout + result.stderr)
    found = None
    table_path = folder / ("targets.csv" if stage == "6_final" else f"{stage}_targets.csv")
    if table_path.is_file():
        with open(table_path) as table:
            for item in csv.DictReader(table):
                if (item["target"], item["mode"], item["corner"], item["tree"]) == key:
                    found = item
    pattern = r"\s+".join(re.escape(field) for field in key) + r"\s"
    lines = [line for line in result.stdout.splitlines() if re.match(pattern, line)]
    return result.returncode, found, lines[0] if lines else ""


shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
missed = []

# Figures just inside and just outside their limits
for name, report, good, bad, key, *stage in FIGURE_FAULTS:
    good_folder = plant(f"{name} good", report, good)
    bad_folder = plant(name, report, bad)
    if good_folder is None or bad_folder is None:
        print(f"check-targets-fault: {name}: nothing to change in {report}, so nothing was checked")
        missed.append(name)
        continue
    status, good_row, good_line = judge(good_folder, key, *stage)
    if good_row is None or good_row["verdict"] != "PASS":
        print(f"check-targets-fault: {name}: the judge refused the good figure too ({good_line or 'no row'})")
        missed.append(name)
        continue
    status, bad_row, bad_line = judge(bad_folder, key, *stage)
    if status != 0 and bad_row is not None and bad_row["verdict"] == "FAIL":
        print(f"check-targets-fault: {name} in {report}: FAIL, as it must (passed at {good_row['figure']})")
        print(f"  {bad_line}")
    else:
        print(f"check-targets-fault: {name} in {report}: exit {status}, {bad_line or 'no row'}, so the judge missed it")
        missed.append(name)

# Sections and reports left out
for name, report, change, key, reason, *stage in MISSING_FAULTS:
    folder = plant(name, report, change)
    if folder is None:
        print(f"check-targets-fault: {name}: nothing to change in {report}, so nothing was checked")
        missed.append(name)
        continue
    status, row, line = judge(folder, key, *stage)
    if status != 0 and row is not None and row["verdict"] == "FAIL" and reason in row["note"]:
        print(f"check-targets-fault: {name} in {report}: FAIL, as it must")
        print(f"  {line}")
    else:
        print(f"check-targets-fault: {name} in {report}: exit {status}, {line or 'no row'}, so the judge missed it")
        missed.append(name)

if missed:
    print(f"check-targets-fault: FAIL, the judge missed {', '.join(missed)}")
    sys.exit(1)
print(f"check-targets-fault: PASS, the judge refused all {len(FIGURE_FAULTS) + len(MISSING_FAULTS)} faults")
