#!/usr/bin/env python3
"""Writes copies of a routed netlist with one scan fault each, for the shift simulation's self-test."""

import argparse
import os
import re
import sys

CHAIN = 3
POSITION = 400


def read_chains(path):
    chains = {}
    with open(path) as text:
        if text.readline().split() != ["chain", "position", "instance", "clock"]:
            raise SystemExit(f"{path} does not start with the chain report's header")
        for line in text:
            chain, position, instance, clock = line.rstrip("\n").split("\t")
            if clock != "lockup":
                chains.setdefault(int(chain), []).append(instance.replace("\\", ""))
    return chains


def instance_block(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape("\\" + name + " ") + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"instance {name} is not in the netlist")
    return match


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]", block.group(0) + ",", re.S)
    if not match:
        raise SystemExit(f"no pin {pin} in {block.group(0)[:80]}")
    return match.group(1).strip()


def reconnect(text, block, pin, net):
    old = block.group(0)
    if net.startswith("\\"):
        net += " "
    new, count = re.subn(r"\." + pin + r"\((.*?)\)(\s*[,)])", lambda m: f".{pin}({net}){m.group(2)}", old, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"pin {pin} not changed")
    return text[:block.start()] + new + text[block.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    chain = read_chains(args.chains)[CHAIN]
    os.makedirs(args.out, exist_ok=True)
    mutants = {}

    # scan input of one flip-flop tied low
    block = instance_block(text, chain[POSITION])
    mutants["broken"] = reconnect(text, block, "SCD", "1'b0")

    # one flip-flop bypassed, so the chain is one shorter
    skipped = pin_net(instance_block(text, chain[POSITION]), "SCD")
    mutants["short"] = reconnect(text, instance_block(text, chain[POSITION + 1]), "SCD", skipped)

    # scan outputs of chains 2 and 3 exchanged
    first = re.search(r"(scan_out_buffer_2\s*\(.*?\.X\()scan_out\[2\]\)", text, re.S)
    second = re.search(r"(scan_out_buffer_3\s*\(.*?\.X\()scan_out\[3\]\)", text, re.S)
    if not first or not second:
        raise SystemExit("scan_out buffers of chains 2 and 3 not found")
    swapped = text[:first.start()] + first.group(1) + "scan_out[3])" + text[first.end():second.start()] \
        + second.group(1) + "scan_out[2])" + text[second.end():]
    mutants["swapped"] = swapped

    # lockup latch held open
    latch = re.search(r"sg13g2_dllrq_1\s+scan_lockup_latch\s*\((.*?)\);", text, re.S)
    if not latch:
        raise SystemExit("scan_lockup_latch is not in the netlist")
    opened = re.sub(r"\.GATE_N\((.*?)\)", ".GATE_N(1'b0)", latch.group(0), count=1, flags=re.S)
    mutants["lockup_open"] = text[:latch.start()] + opened + text[latch.end():]

    for name, mutant in mutants.items():
        if mutant == text:
            raise SystemExit(f"mutant {name} equals the netlist")
        open(os.path.join(args.out, name + ".v"), "w").write(mutant)
        print(f"wrote {name}.v")
    return 0


if __name__ == "__main__":
    sys.exit(main())
