#!/usr/bin/env python3
"""Supply capacitance of the decoupling cells in a DEF, from an AC simulation of each cell."""

import argparse
import math
import os
import re
import subprocess
import tempfile

FREQUENCY = 1e6
VOLTS = 1.2


def cell_capacitance(pdk, cell):
    cdl = open(os.path.join(pdk, "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")).read()
    subckt = re.search(rf"^\.SUBCKT {cell} .*?^\.ENDS", cdl, re.S | re.M | re.I).group(0)
    # the kit's transistors are subcircuits in simulation
    subckt = re.sub(r"^M", "XM", subckt, flags=re.M)
    models = os.path.join(pdk, "libs.tech/ngspice/models/cornerMOSlv.lib")
    deck = f"""* {cell} between the supplies, typical corner
.lib {models} mos_tt
{subckt}
X1 vdd 0 {cell}
V1 vdd 0 DC {VOLTS} AC 1
.control
ac lin 1 {FREQUENCY} {FREQUENCY}
print i(V1)
.endc
.end
"""
    with tempfile.TemporaryDirectory() as work:
        spiceinit = os.path.join(pdk, "libs.tech/ngspice/.spiceinit")
        if os.path.exists(spiceinit):
            subprocess.run(["cp", spiceinit, work], check=True)
        path = os.path.join(work, "deck.sp")
        open(path, "w").write(deck)
        result = subprocess.run(["ngspice", "-b", path], cwd=work, capture_output=True, text=True,
                                env=dict(os.environ, PDK="ihp-sg13g2"))
    match = re.search(r"i\(v1\)\s*=\s*([-+\d.eE]+),\s*([-+\d.eE]+)", result.stdout)
    if not match:
        raise SystemExit(f"decap_capacitance: no AC current for {cell}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return abs(float(match.group(2))) / (2 * math.pi * FREQUENCY)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    args = parser.parse_args()
    text = open(args.def_path).read()
    counts = {}
    for master in re.findall(r"^\s*- \S+ (sg13g2_decap_\d+) ", text, re.M):
        counts[master] = counts.get(master, 0) + 1
    if not counts:
        raise SystemExit("decap_capacitance: the DEF has no decoupling cells")
    total = 0.0
    for master, count in sorted(counts.items()):
        capacitance = cell_capacitance(args.pdk, master)
        total += count * capacitance
        print(f"{master:16} {count:7d} x {capacitance * 1e15:7.2f} fF")
    print(f"total {total * 1e9:.2f} nF between VDD and VSS at {VOLTS} V, typical corner, {FREQUENCY / 1e6:g} MHz")


if __name__ == "__main__":
    main()
