#!/usr/bin/env python3
# Flow gate

import argparse
import os
import re
import sys

# A listed slack may be this much worse than its row before the gate fails. The flow repeats exactly at its fixed
# thread count (runs r38 and r39 wrote the same routed and final DEF), so the tolerance only covers a row copied
# from a report that prints two decimals, and stays a fifth of the ECO's 0.05 ns setup margin and well under the
# 0.13 ns between the flow's extraction and sign-off's, so that a landing that costs a listed path 10 ps is seen.
SLACK_TOLERANCE = 0.010

# Slack lines of report_modes in flow/settings.tcl, by stage and step
SLACK_STEPS = {"route": "detailed route, extracted", "eco": "repaired"}
SCENE_LINE = re.compile(r"(\S+)\s+(\S+)\s+setup\s+(\S+) ns TNS\s+(\S+) ns, hold\s+(\S+) ns TNS\s+(\S+) ns")
NUMBER = re.compile(r"-?\d+\.\d+")

# Router findings, by stage: the line and the counts it carries
COUNT_LINES = {
    "route": [
        (re.compile(r"route: (\S+) router violations"), ("drc",)),
        (re.compile(r"route: (\S+) antenna violations"), ("antenna",)),
    ],
    "eco": [
        (re.compile(r"eco: \S+ net wires routed again, (\S+) router violations, (\S+) antenna violations"),
         ("drc", "antenna")),
    ],
}
COUNT_UNIT = "violations"

# Rows of the pending list that the gate owns: flow:STAGE:setup:MODE_CORNER or flow:STAGE:hold:MODE_CORNER with a
# figure in ns, or flow:STAGE:drc or flow:STAGE:antenna with a count of violations, then the reason
KEY_PREFIX = "flow:"
ROW = re.compile(r"(flow:\S+)\s+(\S+)\s+(\S+)\s+(\S.*)")


class GateError(Exception):
    pass


def setting_list(settings, name):
    with open(settings) as text:
        for line in text:
            match = re.fullmatch(r"set " + name + r"\s+\{([^}]*)\}", line.strip())
            if match and match.group(1).split():
                return match.group(1).split()
    raise GateError(f"no list {name} in {settings}")


def read_pending(path):
    rows = {}
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            line = line.strip()
            if not line.startswith(KEY_PREFIX):
                continue
            match = ROW.fullmatch(line)
            if not match:
                raise GateError(f"{path}:{number}: row has no figure, unit and reason: {line}")
            key, figure, unit, _ = match.groups()
            if not NUMBER.fullmatch(figure) and not figure.isdigit():
                raise GateError(f"{path}:{number}: figure {figure} of {key} is no number")
            if key in rows:
                raise GateError(f"{path}:{number}: {key} is listed twice")
            rows[key] = (float(figure), unit, number)
    return rows


def read_stage(stage, log, scenes):
    figures = {}

    def keep(key, value, number):
        if key in figures:
            raise GateError(f"{log}:{number}: {key} is printed twice")
        figures[key] = value

    prefix = f"{stage}: {SLACK_STEPS[stage]}, "
    with open(log, errors="replace") as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line.startswith(prefix):
                match = SCENE_LINE.fullmatch(line[len(prefix):])
                if not match or not all(NUMBER.fullmatch(value) for value in match.groups()[2:]):
                    raise GateError(f"{log}:{number}: can't read the slack line: {line}")
                scene = f"{match.group(1)}_{match.group(2)}"
                if scene not in scenes:
                    raise GateError(f"{log}:{number}: scene {scene} is not one of the flow's modes and corners")
                keep(f"{KEY_PREFIX}{stage}:setup:{scene}", float(match.group(3)), number)
                keep(f"{KEY_PREFIX}{stage}:hold:{scene}", float(match.group(5)), number)
                continue
            for pattern, checks in COUNT_LINES[stage]:
                match = pattern.fullmatch(line)
                if not match:
                    continue
                if not all(value.isdigit() for value in match.groups()):
                    raise GateError(f"{log}:{number}: can't read the counts: {line}")
                for check, value in zip(checks, match.groups()):
                    keep(f"{KEY_PREFIX}{stage}:{check}", int(value), number)

    expected = [f"{KEY_PREFIX}{stage}:{check}:{scene}" for scene in scenes for check in ("setup", "hold")]
    expected += [f"{KEY_PREFIX}{stage}:{check}" for _, checks in COUNT_LINES[stage] for check in checks]
    missing = [key for key in expected if key not in figures]
    if missing:
        raise GateError(f"{log}: no figure for {', '.join(missing)}")
    return figures


# judge(key, value, row): the verdict word and its message
def judge(key, value, row):
    slack = key.split(":")[2] in ("setup", "hold")
    unit = "ns" if slack else COUNT_UNIT
    shown = f"{value:+.3f} ns" if slack else f"{value} {unit}"
    failing = value < 0 if slack else value > 0
    if row is None:
        if failing:
            return "FAIL", f"{key} {shown}, not listed in the pending list"
        return "pass", f"{key} {shown}"

    listed, listed_unit, number = row
    if listed_unit != unit:
        return "FAIL", f"{key}: its row (line {number}) gives {listed_unit}, the gate reads {unit}"
    if (listed >= 0) if slack else (listed <= 0):
        return "FAIL", f"{key}: its row (line {number}) lists {listed:g} {unit}, which is no miss"
    if not failing:
        return "FAIL", f"{key} {shown} is met, so remove its row (line {number})"
    # Compare in whole femtoseconds, so that a figure exactly at the tolerance passes
    worse = round(listed - value, 6)
    if slack and worse > SLACK_TOLERANCE:
        return "FAIL", f"{key} {shown} is worse than its listed {listed:+.3f} ns by more than {SLACK_TOLERANCE:.3f} ns"
    if not slack and value > listed:
        return "FAIL", f"{key} {shown} is more than its listed {listed:g}"
    if slack and -worse > SLACK_TOLERANCE:
        return "open", f"{key} {shown}, listed at {listed:+.3f} ns, better by {-worse:.3f} ns, so its row can be renewed"
    return "open", f"{key} {shown}, listed at {listed:+.3f} ns" if slack else f"{key} {shown}, listed at {listed:g}"


def main():
    parser = argparse.ArgumentParser(description="Stage slacks and router findings against the pending list")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--route", required=True, help="log of the route stage")
    parser.add_argument("--eco", required=True, help="log of the timing ECO")
    arguments = parser.parse_args()

    # Read the flow's scenes, the rows and both logs
    try:
        scenes = [f"{mode}_{corner}" for mode in setting_list(arguments.settings, "timing_modes")
                  for corner in setting_list(arguments.settings, "timing_corners")]
        rows = read_pending(arguments.pending)
        if os.path.getmtime(arguments.eco) < os.path.getmtime(arguments.route):
            raise GateError(f"{arguments.eco} is older than {arguments.route}, so it belongs to an earlier layout")
        figures = {}
        for stage in ("route", "eco"):
            figures.update(read_stage(stage, getattr(arguments, stage), scenes))
    except GateError as error:
        print(f"flow gate: FAIL, {error}")
        return 1
    except OSError as error:
        print(f"flow gate: FAIL, can't read {error.filename}: {error.strerror}")
        return 1

    # Judge every figure against its row
    failures = 0
    opened = 0
    for key, value in figures.items():
        verdict, message = judge(key, value, rows.get(key))
        print(f"flow gate: {verdict} {message}")
        failures += verdict == "FAIL"
        opened += verdict == "open"
    for key, (_, _, number) in rows.items():
        if key not in figures:
            print(f"flow gate: FAIL {key} (line {number}) names no figure that the gate reads")
            failures += 1

    if failures:
        print(f"flow gate: FAIL, {failures} of {len(figures)} figures or rows")
        return 1
    print(f"flow gate: PASS, {len(figures)} figures, {opened} open as listed in {arguments.pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
