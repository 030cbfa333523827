#!/usr/bin/env python3
"""Size by unit against the flat netlist."""

import argparse
import sys

FIELDS = ("cells", "flops", "macros", "area_um2")


def read_counts(path):
    counts = {}
    with open(path) as report:
        header = report.readline().split()
        if header != ["unit", *FIELDS]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in report:
            words = line.split()
            if not words:
                continue
            if len(words) != len(header):
                raise ValueError(f"{path}: cannot read line {line.rstrip()!r}")
            counts[words[0]] = dict(zip(FIELDS, map(float, words[1:])))
    if "total" not in counts:
        raise ValueError(f"{path}: no total line")
    return counts


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="cell count of the flat synthesis")
    parser.add_argument("--units", required=True, help="cell count of the synthesis with units kept")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference of cells or area, in percent")
    arguments = parser.parse_args()

    flat = read_counts(arguments.flat)
    units = read_counts(arguments.units)
    failures = []

    # Compare the totals
    print(f"{'total':10} {'flat':>14} {'units':>14} {'difference':>12} {'percent':>8}")
    for field in FIELDS:
        difference = units["total"][field] - flat["total"][field]
        share = percent(difference, flat["total"][field])
        print(f"{field:10} {flat['total'][field]:14.1f} {units['total'][field]:14.1f} {difference:12.1f} {share:8.2f}")
        if field in ("flops", "macros") and difference != 0:
            failures.append(f"{field} differ by {difference:.0f}")
        elif abs(share) > arguments.limit:
            failures.append(f"{field} differ by {share:.2f}%, over {arguments.limit}%")

    # Compare flip-flops and macros unit by unit, which carry their unit's name in both netlists
    for unit in sorted(set(flat) | set(units)):
        if unit in ("total", "(top)"):
            continue
        for field in ("flops", "macros"):
            flat_value = flat.get(unit, {}).get(field, 0.0)
            unit_value = units.get(unit, {}).get(field, 0.0)
            if flat_value != unit_value:
                failures.append(f"{unit}: {field} {unit_value:.0f} with units kept, {flat_value:.0f} flat")

    for failure in failures:
        print(f"size: {failure}")
    print(f"size: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
