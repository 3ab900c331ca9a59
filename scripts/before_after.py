#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

PARTITION = "rib_blanker"
TOP = "sunny_rib"
BEFORE = "1.0"
AFTER = "1.1"

# Bars kept from release 1.0, hold buffer area in % of cell area
HOLD_BARS = {PARTITION: 8.0, TOP: 10.0}

RELATIVE_MARK = 0.02
PS_MARK = 5.0

GOOD_STATUS = ("pass", "n/a")
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]

FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+) (-|(?:max|min)=\S+) (INFO|PASS|FAIL)$")
RESULT_LINE = re.compile(r"^RESULT (\S+) (PASS|FAIL)( .*)?$")
TIME_LINE = re.compile(r"^(\S+) (\S+): exit (\d+) after (\d+) s$")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
HIERARCHY_LINE = re.compile(r"^\s*(\d+)\s+\S+\s+\d+\s+\S+\s+\S+\$(\S+)\s*$")


class InputError(Exception):
    pass


def fail(path, message):
    raise InputError(f"{path}: {message}")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(path, "not found")
    return path.read_text(errors="replace")


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


# SIGN-OFF REPORTS

class SignoffReport:
    def __init__(self, path, level):
        self.path = Path(path)
        try:
            data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            fail(path, f"is not JSON ({error})")
        for key in ("name", "top", "verdict", "not_run", "figures", "checks"):
            if key not in data:
                fail(path, f"has no '{key}'")
        if data["top"] != level:
            fail(path, f"is a run on {data['top']}, not on {level}")
        self.data = data
        self.verdict = data["verdict"]
        self.check_verdict()

    # The verdict must follow from the checks, and only a complete run gives every figure.
    def check_verdict(self):
        failed = []
        for name, check in self.data["checks"].items():
            status = check.get("status")
            bad_items = [item for item in check.get("items", []) if item.get("status") not in GOOD_STATUS]
            if status in GOOD_STATUS and bad_items:
                item = bad_items[0]
                fail(self.path, f"check {name} says {status}, but its item {item.get('name')} says {item.get('status')}")
            if status not in GOOD_STATUS:
                failed.append(name)
        if failed:
            expected = ("FAIL", "OPEN")
        elif self.data["not_run"]:
            expected = ("PARTIAL",)
        else:
            expected = ("PASS",)
        if self.verdict not in expected:
            reason = f"check {failed[0]} did not pass" if failed else (
                f"{len(self.data['not_run'])} checks were not run" if self.data["not_run"] else "every check passed")
            fail(self.path, f"verdict {self.verdict} is not what the checks give ({reason})")
        if self.verdict not in ("PASS", "OPEN"):
            fail(self.path, f"verdict {self.verdict}: the table needs a whole run that passed or is open")

    def check(self, name):
        if name not in self.data["checks"]:
            fail(self.path, f"has no check {name}")
        return self.data["checks"][name]

    def figure(self, name):
        owners = [check for check, entry in self.data["checks"].items() if name in entry.get("figures", {})]
        if not owners:
            fail(self.path, f"has no figure {name}")
        entry = self.data["checks"][owners[0]]["figures"][name]
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not is_number(value):
            fail(self.path, f"figure {name} is {value!r}, not a number")
        summary = self.data["figures"].get(name)
        if summary is not None and summary != value:
            fail(self.path, f"figure {name} reads {summary} in the summary and {value} in check {owners[0]}")
        return value, owners[0]

    def run_seconds(self):
        seconds = self.data.get("seconds")
        return seconds if is_number(seconds) else "not recorded"

    def check_seconds(self):
        total = 0.0
        for name, check in self.data["checks"].items():
            if not is_number(check.get("seconds")):
                fail(self.path, f"check {name} has no time")
            total += check["seconds"]
        return total


# OWN CHECK LOGS
# Each line that starts with FIGURE must parse, and its verdict must follow from its bound.

class OwnLog:
    def __init__(self, path):
        self.path = Path(path)
        self.figures = {}
        results = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            if line.startswith("FIGURE"):
                self.add_figure(number, line)
            elif line.startswith("RESULT"):
                match = RESULT_LINE.match(line)
                if not match:
                    fail(path, f"line {number}: cannot read '{line}'")
                results.append(match.group(2))
            elif line.startswith("Error") or line.startswith("[ERROR"):
                fail(path, f"line {number}: {line}")
        if len(results) != 1:
            fail(path, f"has {len(results)} RESULT lines, not one")
        failing = [name for name, (_, _, verdict) in self.figures.items() if verdict == "FAIL"]
        if results[0] == "PASS" and failing:
            fail(path, f"RESULT PASS, but {failing[0]} is FAIL")
        if results[0] == "FAIL":
            fail(path, "RESULT FAIL" + (f" ({', '.join(failing)})" if failing else ""))

    def add_figure(self, number, line):
        match = FIGURE_LINE.match(line)
        if not match:
            fail(self.path, f"line {number}: cannot read '{line}'")
        name, text, bound, verdict = match.groups()
        try:
            value = float(text)
        except ValueError:
            value = None
        if value is not None and not math.isfinite(value):
            value = None
        if bound == "-":
            if verdict != "INFO":
                fail(self.path, f"line {number}: {name} has no bound but says {verdict}")
        else:
            kind, limit_text = bound.split("=", 1)
            try:
                limit = float(limit_text)
            except ValueError:
                fail(self.path, f"line {number}: cannot read the bound '{bound}'")
            met = value is not None and (value <= limit if kind == "max" else value >= limit)
            expected = "PASS" if met else "FAIL"
            if verdict != expected:
                fail(self.path, f"line {number}: {name} {text} against {bound} is {expected}, but says {verdict}")
        if name in self.figures:
            fail(self.path, f"line {number}: {name} is given twice")
        self.figures[name] = (value, bound, verdict)

    def value(self, name):
        if name not in self.figures:
            fail(self.path, f"has no figure {name}")
        value = self.figures[name][0]
        if value is None:
            fail(self.path, f"figure {name} is not a number")
        return value

    def bound(self, name):
        self.value(name)
        return self.figures[name][1]

    def names(self, pattern):
        expression = re.compile(pattern)
        return [match.group(1) for match in map(expression.match, self.figures) if match]


# FLOW STAGE TIMES
# A stage may be listed several times after failed attempts, so the last good line counts.

def read_times(path):
    stages = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = TIME_LINE.match(line)
        if not match:
            fail(path, f"line {number}: cannot read '{line}'")
        _, stage, status, seconds = match.groups()
        stages.setdefault(stage, None)
        if status == "0":
            stages[stage] = int(seconds)
    if not stages:
        fail(path, "lists no stage")
    for stage, seconds in stages.items():
        if seconds is None:
            fail(path, f"stage {stage} never ended with exit 0")
    return stages


# DETECTOR CELLS
# Only the first table under the hierarchy header counts cells with their submodules. The
# tables after it list each submodule as one instance.

def hierarchy_counts(report):
    counts = {}
    inside = False
    for line in read_text(report).splitlines():
        if line.startswith("=== design hierarchy ==="):
            inside = True
            continue
        if not inside:
            continue
        match = HIERARCHY_LINE.match(line)
        if match:
            counts[match.group(2)] = int(match.group(1))
        elif counts and not line.strip():
            break
    return counts


def detector_from_reports(folder):
    folder = Path(folder)
    if not folder.is_dir():
        fail(folder, "not found")
    reports = sorted(folder.glob("synth_*"))
    if not reports:
        fail(folder, "holds no synthesis report (synth_*)")
    found = {}
    for report in reports:
        counts = hierarchy_counts(report)
        if f"{PARTITION}.u_detector" in counts:
            found[report.name] = counts[f"{PARTITION}.u_detector"]
    if len(set(found.values())) > 1:
        fail(folder, f"the synthesis reports disagree on u_detector: {found}")
    if not found:
        return None, None
    name = sorted(found)[0]
    return found[name], name


def detector_from_netlist(path):
    count = 0
    for line in read_text(path).splitlines():
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) != "module" and match.group(2).lstrip("\\").startswith("u_detector"):
            count += 1
    if count == 0:
        fail(path, "has no instance named u_detector*")
    return count


# TABLE ROWS
# A row holds the figure for both releases. Rule ps marks moves over 5 ps, relative over 2 %,
# text any difference, and none is never marked.

class Row:
    def __init__(self, label, before, after, source, digits=0, rule="relative"):
        self.label = label
        self.before = before
        self.after = after
        self.source = source
        self.digits = digits
        self.rule = rule

    def show(self, value):
        if isinstance(value, str):
            return value
        return f"{value:.{self.digits}f}"

    def change(self):
        if isinstance(self.before, str) or isinstance(self.after, str):
            if self.rule != "text":
                return "n/a", False
            if self.before == self.after:
                return "same", False
            return "changed", True
        difference = self.after - self.before
        if difference == 0:
            return "0", False
        text = f"{difference:+.{self.digits}f}"
        if self.rule == "ps":
            return text, abs(difference) > PS_MARK
        if self.rule == "none":
            return text, False
        if self.before == 0:
            return text, True
        relative = difference / abs(self.before)
        return f"{text} ({100 * relative:+.1f} %)", abs(relative) > RELATIVE_MARK


def signoff_rows(before, after, figures):
    rows = []
    for label, name, scale, digits, rule in figures:
        old, check = before.figure(name)
        new, _ = after.figure(name)
        rows.append(Row(label, old * scale, new * scale, f"sign-off {check}", digits, rule))
    return rows


def own_pair(before_log, after_log, name):
    if before_log.bound(name) != after_log.bound(name):
        fail(after_log.path, f"holds {name} to {after_log.bound(name)}, where {before_log.path} has {before_log.bound(name)}")
    return before_log.value(name), after_log.value(name)


def same_names(before_log, after_log, pattern, what):
    old = before_log.names(pattern)
    new = after_log.names(pattern)
    for name in old:
        if name not in new:
            fail(after_log.path, f"has no {what} {name}, which {before_log.path} has")
    for name in new:
        if name not in old:
            fail(before_log.path, f"has no {what} {name}, which {after_log.path} has")
    if not old:
        fail(before_log.path, f"has no {what}")
    return old


def hold_buffer_rows(level, before_folder, after_folder):
    logs = [OwnLog(Path(folder) / "check-hold-buffers" / f"{level}.log") for folder in (before_folder, after_folder)]
    bar = HOLD_BARS[level]
    for log in logs:
        bound = log.bound(f"{level}.hold_area_pct")
        if bound != "-" and bound.startswith("max=") and float(bound[4:]) == bar:
            continue
        fail(log.path, f"holds hold_area_pct to {bound}, and the bar from {BEFORE} is max={bar:g}")
    source = "check-hold-buffers"
    rows = [
        Row("Hold buffers, all", *own_pair(*logs, f"{level}.hold_buffers"), source),
        Row(f"Hold buffer area, % of cell area (bar {bar:g} %)", *own_pair(*logs, f"{level}.hold_area_pct"), source, 2),
    ]
    for path_class in same_names(*logs, rf"^{level}\.([^.]+)\.hold_buffers$", "hold buffer class"):
        rows.append(Row(f"Hold buffers, {path_class}", *own_pair(*logs, f"{level}.{path_class}.hold_buffers"), source))
        rows.append(Row(f"Hold buffer area, {path_class}, % of cell area",
                        *own_pair(*logs, f"{level}.{path_class}.cell_area_pct"), source, 2))
    return rows


def flat_timing_rows(before_folder, after_folder):
    rows = []
    for corner, mode, kind in (("SS", "func", "setup"), ("SS", "shift", "setup"), ("FF", "func", "hold"), ("FF", "shift", "hold")):
        name = f"timing_{corner}_{mode}.log"
        old = OwnLog(Path(before_folder) / "flat" / name)
        new = OwnLog(Path(after_folder) / "flat" / name)
        figure = f"{corner}.{mode}.{kind}_wns_ps"
        rows.append(Row(f"Flat worst {kind} slack, {mode}, {corner} (ps)", *own_pair(old, new, figure),
                        f"flat/{name}", 1, "ps"))
    return rows


def flat_clock_rows(before_folder, after_folder):
    rows = []
    for corner in ("SS", "FF"):
        name = f"clocks_{corner}.log"
        old = OwnLog(Path(before_folder) / "flat" / name)
        new = OwnLog(Path(after_folder) / "flat" / name)
        clocks = same_names(old, new, rf"^{corner}\.([^.]+)\.largest_insertion_ps$", "clock")
        for clock in clocks:
            for figure, label in (("largest_insertion_ps", "insertion"), ("skew_ps", "skew")):
                key = f"{corner}.{clock}.{figure}"
                rows.append(Row(f"Flat {clock} {label}, {corner} (ps)", *own_pair(old, new, key), f"flat/{name}", 1, "ps"))
    return rows


def frozen_rows(after, read_frozen):
    rows = []
    for name in FROZEN_FIGURES:
        label = name.replace("_", " ").capitalize()
        if not read_frozen:
            rows.append(Row(label, "n/a", "not read", "sign-off frozen", rule="none"))
            continue
        if after.check("frozen").get("status") != "pass":
            fail(after.path, f"check frozen is {after.check('frozen').get('status')}, so it gives no {name}")
        value, check = after.figure(name)
        rows.append(Row(label, "n/a", value, f"sign-off {check}", rule="none"))
    return rows


def run_time_rows(before_times, after_times, before, after):
    rows = []
    old = read_times(before_times)
    new = read_times(after_times)
    stages = list(old) + [stage for stage in new if stage not in old]
    for stage in stages:
        rows.append(Row(f"Run time, stage {stage} (s)", old.get(stage, "no such stage"),
                        new.get(stage, "no such stage"), "times.txt"))
    rows.append(Row("Run time, all flow stages (s)", sum(old.values()), sum(new.values()), "times.txt"))
    rows.append(Row("Sign-off run time (s)", before.run_seconds(), after.run_seconds(), "sign-off report"))
    rows.append(Row("Sign-off check time, sum over checks (s)", before.check_seconds(), after.check_seconds(),
                    "sign-off report"))
    return rows


SLACK_FIGURES = [
    ("Worst setup slack, func, SS (ps)", "setup_slack_func_SS_ns", 1000, 1, "ps"),
    ("Worst setup slack, shift, SS (ps)", "setup_slack_shift_SS_ns", 1000, 1, "ps"),
    ("Worst hold slack, func, FF (ps)", "hold_slack_func_FF_ns", 1000, 1, "ps"),
    ("Worst hold slack, shift, FF (ps)", "hold_slack_shift_FF_ns", 1000, 1, "ps"),
]
CLOCK_FIGURES = [
    ("Clock latency (ps)", "clock_latency_ns", 1000, 1, "ps"),
    ("Clock skew (ps)", "clock_skew_ns", 1000, 1, "ps"),
]
LAYOUT_FIGURES = [
    ("Static IR drop (mV)", "ir_drop_mv", 1, 2, "relative"),
    ("Static IR drop (% of supply)", "ir_drop_pct", 1, 3, "relative"),
    ("Power, workload at TT (mW)", "power_mw", 1, 2, "relative"),
    ("Wire length (um)", "wire_length_um", 1, 0, "relative"),
    ("DRC violations", "drc_violations", 1, 0, "relative"),
]


def level_rows(level, inputs, arguments):
    before = inputs["signoff"][0]
    after = inputs["signoff"][1]
    rows = [Row("Sign-off verdict", before.verdict, after.verdict, "sign-off report", rule="text")]

    if level == PARTITION:
        rows.append(detector_row(arguments))
    rows += frozen_rows(after, not arguments.no_frozen)
    rows += signoff_rows(before, after, [("Cell area (um2)", "cell_area_um2", 1, 1, "relative")])

    rows += signoff_rows(before, after, SLACK_FIGURES)
    if level == TOP:
        rows += flat_timing_rows(arguments.own_before, arguments.own_after)

    rows += hold_buffer_rows(level, arguments.own_before, arguments.own_after)

    rows += signoff_rows(before, after, CLOCK_FIGURES)
    if level == TOP:
        rows += flat_clock_rows(arguments.own_before, arguments.own_after)

    rows += signoff_rows(before, after, LAYOUT_FIGURES)
    rows.append(Row("LVS", before.check("lvs").get("status"), after.check("lvs").get("status"), "sign-off lvs", rule="text"))

    rows += run_time_rows(inputs["times"][0], inputs["times"][1], before, after)
    return rows


# Both releases are counted the same way: from the synthesis reports where both hold the
# detector, else from both netlists.
def detector_row(arguments):
    old, old_report = detector_from_reports(arguments.synth_reports_before)
    new, new_report = detector_from_reports(arguments.synth_reports_after)
    label = "Synthesis cells, u_detector with submodules"
    if old is not None and new is not None:
        source = old_report if old_report == new_report else f"{old_report}, {new_report}"
        return Row(label, old, new, source)
    old = detector_from_netlist(arguments.synth_netlist_before)
    new = detector_from_netlist(arguments.synth_netlist_after)
    return Row("Synthesis instances named u_detector*", old, new, "1_synth.v (not in synth_*)")


# RST OUTPUT

def cell(text):
    text = str(text).replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`")
    return re.sub(r"_(?=\s|$)", r"\\_", text)


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 42 14 14 18 22", ""]
    lines += ["   * - Figure", f"     - {BEFORE}", f"     - {AFTER}", "     - Change", "     - Source"]
    marked = 0
    for row in rows:
        change, mark = row.change()
        if mark:
            marked += 1
            change = f"**{cell(change)}**"
        else:
            change = cell(change)
        lines += [f"   * - {cell(row.label)}", f"     - {cell(row.show(row.before))}", f"     - {cell(row.show(row.after))}",
                  f"     - {change}", f"     - {cell(row.source)}"]
    return lines, marked


def describe(inputs, arguments):
    before, after = inputs["signoff"]
    own = (arguments.own_before, arguments.own_after)
    lines = []
    for release, report, own_folder, times in ((BEFORE, before, own[0], inputs["times"][0]),
                                               (AFTER, after, own[1], inputs["times"][1])):
        verdict = f"{report.verdict}, with the release bars" if report.data.get("release") else report.verdict
        lines.append(f"- {release}: sign-off run ``{report.data['name']}`` ({verdict}) in ``{report.path}``, "
                     f"own checks in ``{own_folder}``, flow times in ``{times}``.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=f"Tables of release {BEFORE} against {AFTER}, one a level.")
    for release in ("before", "after"):
        for level in (PARTITION, TOP):
            parser.add_argument(f"--signoff-{release}-{level}", required=True, metavar="REPORT_JSON")
            parser.add_argument(f"--times-{release}-{level}", required=True, metavar="TIMES_TXT")
        parser.add_argument(f"--own-{release}", required=True, metavar="FOLDER")
        parser.add_argument(f"--synth-reports-{release}", required=True, metavar="FOLDER")
        parser.add_argument(f"--synth-netlist-{release}", required=True, metavar="NETLIST")
    parser.add_argument("--no-frozen", action="store_true",
                        help="leave the frozen check's figures out, for a comparison of two runs that froze nothing")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    output = Path(arguments.out)

    try:
        text = [".. Generated by scripts/before_after.py (make before-after). Do not edit.", ""]
        text.append(f"Release {BEFORE} against release {AFTER}. A change in bold moves by more than 2 %, or by more "
                    "than 5 ps for slacks and clock times. Frozen figures count from the 1.0 layout, so they exist "
                    "for 1.1 only. Sign-off checks run side by side, so their summed time exceeds the run's wall time.")
        if arguments.no_frozen:
            text.append("")
            text.append("The frozen check's figures were not read in this comparison.")
        total_marked = 0
        for level, title in ((PARTITION, f"Partition {PARTITION}"), (TOP, f"Top {TOP}")):
            inputs = {
                "signoff": [SignoffReport(getattr(arguments, f"signoff_{release}_{level}"), level)
                            for release in ("before", "after")],
                "times": [getattr(arguments, f"times_{release}_{level}") for release in ("before", "after")],
            }
            rows = level_rows(level, inputs, arguments)
            lines, marked = table(title, rows)
            total_marked += marked
            text += [""] + describe(inputs, arguments) + [""] + lines
    except InputError as error:
        # Remove an older table, so that a failed run never leaves one behind to be copied.
        output.unlink(missing_ok=True)
        sys.exit(f"before_after.py: {error}")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text) + "\n")
    print(f"before_after.py: wrote {output}, {total_marked} changes marked")


if __name__ == "__main__":
    main()
