#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# offset_table.py: scheduled SRAM clock offset table
# ----------------------------------------------------------------------------
# Usage: offset_table.py REPORT_DIR --out FILE [--run LABEL]
# REPORT_DIR holds clock_tree_func_{slow,typ,fast}.rpt of scripts/clock_tree.sh.

import argparse
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCHEDULE = Path("constraints/mra_schedule.tcl")
CLOCKS = Path("constraints/mra_clocks.tcl")
CORNERS = [("slow", "slow"), ("typ", "typical"), ("fast", "fast")]
MODE = "func"

# Offsets are printed to 1 ps, so recomputed figures may differ by rounding.
ROUNDING = 0.002

NUMBER = r"[-+]?\d+\.\d+"
HEADER_LINE = re.compile(r"^corner (\S+) mode (\S+) parasitics (.+)$")
CLOCK_LINE = re.compile(
    rf"^clock (\S+) +sinks +(\d+) insertion ({NUMBER}) to ({NUMBER}) mean ({NUMBER}) skew ({NUMBER})$")
CLOCK_LEFT_OUT_LINE = re.compile(r"^clock (\S+) +\d+ SRAM clock pins left out of insertion and skew$")
OFFSET_LINE = re.compile(
    rf"^offset (\S+) +(\S+) +target ({NUMBER}) achieved ({NUMBER}) latency ({NUMBER}) error ({NUMBER})$")
SLEW_LINE = re.compile(
    rf"^slew +(\S+) +(over {NUMBER} at \S+|pins +\d+ worst {NUMBER} at \S* limit {NUMBER} over \d+)$")
FAIL_LINE = re.compile(r"^FAIL \S.*$")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Schedule from the constraints
# ----------------------------------------------------------------------------

def numbered_lines(path):
    full = ROOT / path
    if not full.is_file():
        raise InputError(f"no constraints file {path}")
    return list(enumerate(full.read_text().splitlines(), start=1))


def setting(lines, path, name, pattern):
    for number, text in lines:
        match = re.match(rf"^set {name}\s+({pattern})\s*$", text)
        if match:
            return match.group(1), number
    raise InputError(f"{path}: no line 'set {name}'")


def comment_block(lines, path, first_words):
    """The run of comment lines that starts with '# first_words'."""
    for index, (number, text) in enumerate(lines):
        if text.startswith("# " + first_words):
            block = []
            for later_number, later_text in lines[index:]:
                if not later_text.startswith("#"):
                    break
                block.append((later_number, later_text[1:].strip()))
            return block
    raise InputError(f"{path}: no comment starting '{first_words}'")


def read_schedule():
    lines = numbered_lines(SCHEDULE)
    clock, _ = setting(lines, SCHEDULE, "mra_schedule_clock", r"\S+")
    count, _ = setting(lines, SCHEDULE, "mra_schedule_count", r"\d+")
    tolerance, tolerance_line = setting(lines, SCHEDULE, "mra_schedule_tolerance", NUMBER)
    bound, bound_line = setting(lines, SCHEDULE, "mra_schedule_bound", NUMBER)

    targets = {}
    inside = False
    for number, text in lines:
        if re.match(r"^array set mra_schedule_offset \{\s*$", text):
            inside = True
            continue
        if inside:
            if text.strip() == "}":
                break
            match = re.match(rf"^\s*(\w+)\s+({NUMBER})\s*$", text)
            if not match:
                raise InputError(f"{SCHEDULE}:{number}: unparsed target line '{text}'")
            targets[match.group(1)] = (float(match.group(2)), number)
    for corner, _ in CORNERS:
        if corner not in targets:
            raise InputError(f"{SCHEDULE}: no target for the {corner} corner")

    reason = comment_block(numbered_lines(CLOCKS), CLOCKS, "Scheduled offset.")
    schedule_comment = comment_block(lines, SCHEDULE, "A_CLK and B_CLK")
    return {
        "clock": clock,
        "count": int(count),
        "tolerance": float(tolerance),
        "tolerance_line": tolerance_line,
        "bound": float(bound),
        "bound_line": bound_line,
        "targets": targets,
        "reason": reason,
        "schedule_comment": schedule_comment,
    }


# ----------------------------------------------------------------------------
# Clock tree reports
# ----------------------------------------------------------------------------

def read_report(path, corner, schedule):
    if not path.is_file():
        raise InputError(f"no report {path}")
    header = None
    mean = None
    offsets = []
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path}:{number}"
        text = text.rstrip()
        match = HEADER_LINE.match(text)
        if match:
            if (match.group(1), match.group(2)) != (corner, MODE):
                raise InputError(f"{where}: corner {match.group(1)} mode {match.group(2)}, "
                                 f"expected {corner} {MODE}")
            header = match.group(3)
            continue
        match = CLOCK_LINE.match(text)
        if match:
            if match.group(1) == schedule["clock"]:
                mean = float(match.group(5))
            continue
        match = OFFSET_LINE.match(text)
        if match:
            clock, pin, target, achieved, latency, error = match.groups()
            if clock != schedule["clock"]:
                raise InputError(f"{where}: offset on {clock}, the schedule is on {schedule['clock']}")
            offsets.append({
                "pin": pin,
                "target": float(target),
                "achieved": float(achieved),
                "latency": float(latency),
                "error": float(error),
                "where": where,
            })
            continue
        if CLOCK_LEFT_OUT_LINE.match(text) or SLEW_LINE.match(text) or FAIL_LINE.match(text) \
                or text == "PASS":
            continue
        raise InputError(f"{where}: unparsed line '{text}'")

    if header is None:
        raise InputError(f"{path}: no 'corner' header line")
    if mean is None:
        raise InputError(f"{path}: no mean arrival of {schedule['clock']}")
    if len(offsets) != schedule["count"]:
        raise InputError(f"{path}: {len(offsets)} offsets, {schedule['count']} scheduled pins expected")

    target = schedule["targets"][corner][0]
    for offset in offsets:
        if abs(offset["target"] - target) > 0.0005:
            raise InputError(f"{offset['where']}: target {offset['target']:.3f}, "
                             f"the constraints give {target:.3f}")
        if abs(mean - offset["latency"] - offset["achieved"]) > ROUNDING:
            raise InputError(f"{offset['where']}: offset {offset['achieved']:.3f} is not the mean "
                             f"{mean:.3f} less the latency {offset['latency']:.3f}")
        if abs(offset["achieved"] - target - offset["error"]) > ROUNDING:
            raise InputError(f"{offset['where']}: error {offset['error']:+.3f} does not follow "
                             f"from the offset and target")
        offset["error"] = offset["achieved"] - target
    return {"parasitics": header, "mean": mean, "target": target, "offsets": offsets}


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(reports, schedule):
    failures = []
    pins = None
    for corner, _ in CORNERS:
        report = reports[corner]
        corner_pins = sorted(offset["pin"] for offset in report["offsets"])
        if len(set(corner_pins)) != len(corner_pins):
            raise InputError(f"{corner}: a scheduled pin is reported twice")
        if pins is None:
            pins = corner_pins
        elif corner_pins != pins:
            raise InputError(f"{corner}: scheduled pins differ from the slow corner's")
        for offset in report["offsets"]:
            problems = []
            if abs(offset["error"]) > schedule["tolerance"] + 1e-9:
                problems.append(f"{offset['error']:+.3f} ns from target {report['target']:.3f}")
            if abs(offset["achieved"]) > schedule["bound"] + 1e-9:
                problems.append(f"offset {offset['achieved']:.3f} ns beyond +-{schedule['bound']:.2f}")
            offset["result"] = "missed" if problems else "met"
            for problem in problems:
                failures.append(f"{corner} {offset['pin']}: {problem}")
    return failures


# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return ["   " + line for line in lines]


def paragraph(words):
    return textwrap.wrap(words, width=76, break_on_hyphens=False) + [""]


def line_range(block):
    return f"lines {block[0][0]} to {block[-1][0]}"


def write_view(path, reports, schedule, run, report_dir):
    clock = schedule["clock"]
    tolerance = schedule["tolerance"]
    bound = schedule["bound"]
    title = "KANJIROBA-MRA ranging accumulator: scheduled clock offsets"
    text = [
        ".. " + "-" * 76,
        ".. mra_offsets.rst: scheduled SRAM clock offsets of mra",
        ".. " + "-" * 76,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    text += paragraph(
        f"This file is generated by ``scripts/offset_table.py`` (``make offsets``) from the functional "
        f"clock tree reports of ``scripts/clock_tree.sh`` in ``{report_dir}``, for {run}. It is not "
        f"edited by hand. Arrivals are read without derate.")
    text += ["1 Schedule", "==========", ""]
    text += paragraph(
        f"The {schedule['count']} SRAM clock pins of {clock} are scheduled ahead of the mean arrival at "
        f"the {clock} registers. The offset of a pin is that mean less the pin's latency, and its error "
        f"is the offset less the target. Every offset must lie within {tolerance:.2f} ns of its target "
        f"and within +-{bound:.2f} ns (``{SCHEDULE}``, lines {schedule['tolerance_line']} and "
        f"{schedule['bound_line']}).")
    text += paragraph(
        f"The reason for the schedule is given in ``{CLOCKS}``, {line_range(schedule['reason'])}:")
    text += [
        ".. code-block:: text",
        "",
    ]
    text += ["   " + line for _, line in schedule["reason"]]
    text += [""]
    text += paragraph(
        f"The targets and their scaling are given in ``{SCHEDULE}``, "
        f"{line_range(schedule['schedule_comment'])}:")
    text += [
        ".. code-block:: text",
        "",
    ]
    text += ["   " + line for _, line in schedule["schedule_comment"]]

    text += [
        "",
        "2 Summary",
        "=========",
        "",
        "The offsets of each corner are summarized below.",
        "",
    ]
    rows = []
    for corner, name in CORNERS:
        report = reports[corner]
        achieved = [offset["achieved"] for offset in report["offsets"]]
        worst = max(report["offsets"], key=lambda offset: abs(offset["error"]))
        missed = sum(offset["result"] == "missed" for offset in report["offsets"])
        rows.append([
            name,
            f"{report['mean']:.3f}",
            f"{report['target']:.2f}",
            f"{min(achieved):.3f} to {max(achieved):.3f}",
            f"{worst['error']:+.3f}",
            "met" if missed == 0 else f"{missed} missed",
        ])
    text += table(["Corner", "Register mean (ns)", "Target (ns)", "Offsets (ns)", "Worst error (ns)",
                   "Result"], rows)
    text += ["", "The parasitics of each corner were the following.", ""]
    text += table(["Corner", "Parasitics"], [[name, reports[corner]["parasitics"]] for corner, name in CORNERS])

    section = 3
    for corner, name in CORNERS:
        report = reports[corner]
        target_line = schedule["targets"][corner][1]
        heading = f"{section} Offsets at the {name} corner"
        text += [
            "",
            heading,
            "=" * len(heading),
            "",
        ]
        text += paragraph(
            f"At the {name} corner the mean {clock} register arrival is {report['mean']:.3f} ns and the "
            f"target is {report['target']:.2f} ns. Each pin's offset is listed below.")
        rows = []
        for offset in sorted(report["offsets"], key=lambda offset: offset["pin"]):
            rows.append([
                offset["pin"],
                f"{offset['latency']:.3f}",
                f"{offset['achieved']:.3f}",
                f"{report['target']:.2f}",
                f"{offset['error']:+.3f}",
                f"mra_schedule.tcl:{target_line}",
                offset["result"],
            ])
        text += table(["Pin", "Latency (ns)", "Offset (ns)", "Target (ns)", "Error (ns)", "Constraint",
                       "Result"], rows)
        section += 1

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", default="the build in this checkout")
    args = parser.parse_args()

    try:
        schedule = read_schedule()
        reports = {}
        for corner, _ in CORNERS:
            report_path = args.reports / f"clock_tree_{MODE}_{corner}.rpt"
            reports[corner] = read_report(report_path, corner, schedule)
        failures = judge(reports, schedule)
    except InputError as error:
        print(f"FAIL {error}")
        print("offset_table: FAIL (input)")
        return 1

    write_view(args.out, reports, schedule, args.run, args.reports)
    for corner, name in CORNERS:
        report = reports[corner]
        worst = max(report["offsets"], key=lambda offset: abs(offset["error"]))
        print(f"offset_table: {name:7s} mean {report['mean']:.3f} target {report['target']:.2f} "
              f"worst error {worst['error']:+.3f} at {worst['pin']}")
    for failure in failures:
        print(f"FAIL offset {failure}")
    print(f"offset_table: wrote {args.out}")
    if failures:
        total = sum(len(report["offsets"]) for report in reports.values())
        print(f"offset_table: FAIL ({len(failures)} faults in {total} offsets)")
        return 1
    print("offset_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
