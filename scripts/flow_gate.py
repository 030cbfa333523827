#!/usr/bin/env python3
"""Flow slack and router findings against the open items."""

import argparse
import re
import sys

# Figures read from the stage logs, and the open-item key that may excuse each
FIGURES = {
    "setup": (re.compile(r"^worst slack max (\S+)"), "flow_setup_slack"),
    "hold": (re.compile(r"^worst slack min (\S+)"), "flow_hold_slack"),
    "drc": (re.compile(r"^route: (\d+) router violations"), "flow_router_drc"),
}


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_figures(logs):
    found = {}
    for log in logs:
        with open(log) as text:
            for line in text:
                for name, (pattern, _) in FIGURES.items():
                    match = pattern.match(line.strip())
                    if match:
                        found[name] = (float(match.group(1)), log)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    found = read_figures(arguments.logs)
    if "setup" not in found:
        print("flow gate: FAIL, no setup slack in " + " ".join(arguments.logs))
        return 1

    failures = 0
    for name, (value, log) in sorted(found.items()):
        key = FIGURES[name][1]
        bad = value > 0 if name == "drc" else value < 0
        if bad and key not in pending:
            print(f"flow gate: FAIL {name} {value:g} in {log}, not listed as {key}")
            failures += 1
        elif bad:
            print(f"flow gate: open {name} {value:g} in {log}, listed as {key}")
        elif key in pending:
            print(f"flow gate: FAIL {name} {value:g} is met, so remove {key} from {arguments.pending}")
            failures += 1
        else:
            print(f"flow gate: pass {name} {value:g}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
