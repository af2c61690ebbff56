#!/usr/bin/env python3
"""Writes copies of the VLC output stage and of a netlist in which vlc_valid has no reset, for the four-state check's self-test."""

import argparse
import os
import re
import sys


def rtl_mutant(text):
    new, count = re.subn(r"^(\s*)vlc_valid <= 1'b0;\n", "", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("the reset of vlc_valid is not in the RTL")
    return new


# the register keeps its own value and its reset pin is tied off, so it never leaves X
def netlist_mutant(text):
    match = re.search(r"^\s*sg13g2_sdfrbpq_\d+\s+\\u_vlc_out\.vlc_valid\S*\s+\((.*?)\);", text, re.S | re.M)
    if not match:
        raise SystemExit("the vlc_valid register is not in the netlist")
    block = match.group(0)
    q = re.search(r"\.Q\((.*?)\)\s*[,)]", block + ",", re.S)
    if not q:
        raise SystemExit("the vlc_valid register has no Q net")
    net = q.group(1).strip()
    if net.startswith("\\"):
        net += " "
    changed = re.sub(r"\.RESET_B\((.*?)\)(\s*[,)])", lambda m: ".RESET_B(1'b1)" + m.group(2), block, count=1, flags=re.S)
    changed = re.sub(r"\.D\((.*?)\)(\s*[,)])", lambda m: f".D({net})" + m.group(2), changed, count=1, flags=re.S)
    if changed.count("1'b1") != 1 or changed == block:
        raise SystemExit("the vlc_valid register was not changed")
    return text[:match.start()] + changed + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="rtl/vlc_out.sv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rtl = os.path.join(args.out, os.path.basename(args.rtl))
    open(rtl, "w").write(rtl_mutant(open(args.rtl).read()))
    netlist = os.path.join(args.out, "netlist.v")
    open(netlist, "w").write(netlist_mutant(open(args.netlist).read()))
    print(f"wrote {rtl} and {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
