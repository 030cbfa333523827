#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import datetime
import pathlib
import re
import subprocess
import sys

CORNERS = {
    "slow": "slow, 1.08 V, 125 C",
    "typ": "typical, 1.20 V, 25 C",
    "fast": "fast, 1.32 V, -40 C (SRAMs -55 C)",
}
WIRES = {
    "slow": "maximum RC, capacitance 1.12 times nominal",
    "typ": "nominal RC",
    "fast": "minimum RC, capacitance 0.88 times nominal",
}


def describe(name):
    """What the file is, its mode and its corner."""
    fixed = {
        "chapala_tm.odb": ("routed database, in the router's own format", "", ""),
        "chapala_tm.def": ("routed layout, DEF 5.8", "", ""),
        "chapala_tm.gds": ("layout merged with the cell and SRAM layouts", "", ""),
        "chapala_tm.v": ("final netlist without supply pins or fill cells", "", ""),
        "chapala_tm_pg.v": ("final netlist with supply pins, without fill cells", "", ""),
        "chapala_tm.lef": ("abstract: L outline, pins, TopMetal1 supply straps, obstructions", "", ""),
    }
    if name in fixed:
        return fixed[name]
    match = re.fullmatch(r"chapala_tm_(slow|typ|fast)\.spef", name)
    if match:
        return ("parasitics of the routed layout, " + WIRES[match[1]], "", CORNERS[match[1]])
    match = re.fullmatch(r"chapala_tm_(\w+)\.sdc", name)
    if match:
        return ("constraints, self-contained, for the netlist and parasitics", match[1], "every corner")
    match = re.fullmatch(r"chapala_tm_(\w+)_(slow|typ|fast)\.lib", name)
    if match:
        return ("timing view, cell chapala_tm", match[1], CORNERS[match[2]])
    return None


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout-stamp", required=True)
    parser.add_argument("--check", action="append", default=[], help="log of a constraint read-back")
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)

    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    stamp = pathlib.Path(args.layout_stamp)
    layout = stamp.read_text().split()[0][:12] if stamp.exists() else "unknown"

    # List every view
    rows = []
    unknown = []
    for path in sorted(folder.iterdir()):
        if not path.is_file() or path.name == "manifest.txt":
            continue
        found = describe(path.name)
        if found is None:
            unknown.append(path.name)
            continue
        rows.append((path.name, f"{path.stat().st_size:,}", *found))
    if unknown:
        print(f"manifest: files without a description: {', '.join(unknown)}", file=sys.stderr)
        sys.exit(1)

    # Collect the read-back results
    checks = []
    for log in args.check:
        text = pathlib.Path(log).read_text()
        match = re.search(r"^handoff: check (\w+) (\w+) (\w+), setup (\S+) ns against (\S+), hold (\S+) ns against (\S+),"
                          r".*: (\w+)", text, re.M)
        if not match:
            print(f"manifest: no result in {log}", file=sys.stderr)
            sys.exit(1)
        checks.append(match.groups())

    lines = [
        "Chapala-TM hand-off views",
        "",
        f"Built by make handoff from commit {commit}{' with uncommitted changes' if changed else ''}, "
        f"on the layout of run {args.run} (timing ECO stage stamp {layout}), "
        f"at {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
        "",
    ]
    header = ("File", "Bytes", "View", "Mode", "Corner")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header, tuple("-" * width for width in widths)] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    if checks:
        lines += ["", "Each constraint file read back with the netlist and parasitics alone, with the kit's cell Liberty "
                  "(kit, libs.ref revision 0.1.4) and with the flow platform's copy that the sign-off command reads "
                  "(signoff, revision 0.1.3); with the kit's, against the project's own constraints on the routed "
                  "database (worst slack, ns). Any negative slack fails, except a miss listed as open, whose result reads OPEN.", ""]
        header = ("Mode", "Corner", "Liberty", "Setup", "Project", "Hold", "Project", "Result")
        widths = [max(len(row[i]) for row in checks + [header]) for i in range(len(header))]
        for row in [header, tuple("-" * width for width in widths)] + checks:
            lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files and {len(checks)} read-backs in {folder / 'manifest.txt'}")


if __name__ == "__main__":
    main()
