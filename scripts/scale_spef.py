#!/usr/bin/env python3
"""Scale the wire capacitance of a SPEF file."""

import argparse
import os
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    nets = 0
    capacitances = 0
    section = None
    with open(args.input) as source, open(args.output + ".new", "w") as target:
        for line in source:
            if line.startswith("*"):
                words = line.split()
                if words[0] == "*D_NET":
                    nets += 1
                    line = f"{words[0]} {words[1]} {scale(words[2], args.factor)}\n"
                section = words[0]
            elif section == "*CAP":
                words = line.split()
                if len(words) in (3, 4):
                    words[-1] = scale(words[-1], args.factor)
                    line = " ".join(words) + "\n"
                    capacitances += 1
            target.write(line)

    # Refuse a file that held no extracted net
    if nets == 0 or capacitances == 0:
        print(f"spef: {args.input} holds no nets with capacitance", file=sys.stderr)
        sys.exit(1)
    os.replace(args.output + ".new", args.output)
    print(f"spef: wrote {args.output}, {nets} nets and {capacitances} capacitances scaled by {args.factor}")


if __name__ == "__main__":
    main()
