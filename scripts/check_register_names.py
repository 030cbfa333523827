#!/usr/bin/env python3
"""Pair the flip-flops of a netlist with the registers of the RTL by name."""

import argparse
import collections
import json
import re
import sys

FLOP_CELL = re.compile(r"^\s*(sg13g2_(?:s?df\w*|dl[hl]\w*))\s+(\\\S+|\w+)\s*\(")
TYPE_TAG = re.compile(r"\$_[A-Z0-9_]+_$")


def rtl_registers(path, top):
    module = json.load(open(path))["modules"][top]
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
    registers = []
    for cell in module["cells"].values():
        if "dff" in cell["type"].lower() or "dlatch" in cell["type"].lower():
            registers.extend(tuple(names.get(bit, ())) for bit in cell["connections"]["Q"])
    instances = {name for name, cell in module["cells"].items() if not cell["type"].startswith("$")}
    return registers, instances


def netlist_flops(path):
    flops = []
    for line in open(path):
        match = FLOP_CELL.match(line)
        if match and not match.group(1).startswith("sg13g2_dlygate"):
            flops.append(TYPE_TAG.sub("", match.group(2).lstrip("\\")))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_json", help="flattened RTL written by Yosys after proc")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="chapala_tm")
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()

    registers, instances = rtl_registers(arguments.rtl_json, arguments.top)
    flops = netlist_flops(arguments.netlist)
    if not registers or not flops:
        sys.exit(f"names: FAIL, {len(registers)} RTL registers and {len(flops)} netlist flip-flops read")

    # Pair each flip-flop with the register that has its name among its aliases
    owner = {}
    for number, aliases in enumerate(registers):
        for alias in aliases:
            owner.setdefault(alias, number)
    paired = set()
    netlist_only = []
    for flop in flops:
        if flop in owner:
            paired.add(owner[flop])
        elif flop not in instances:
            netlist_only.append(flop)
    rtl_only = [registers[number] for number in range(len(registers)) if number not in paired]

    print(f"names: {len(registers)} RTL register bits, {len(flops)} netlist flip-flops, {len(paired)} paired")
    print(f"names: {len(rtl_only)} RTL registers and {len(netlist_only)} netlist flip-flops without a partner")
    for aliases in rtl_only[:arguments.show]:
        print(f"names: only in the RTL: {' = '.join(aliases) or '(unnamed)'}")
    for flop in netlist_only[:arguments.show]:
        print(f"names: only in the netlist: {flop}")
    if rtl_only or netlist_only:
        print("names: FAIL")
        sys.exit(1)
    print("names: PASS")


if __name__ == "__main__":
    main()
