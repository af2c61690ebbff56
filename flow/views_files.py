#!/usr/bin/env python3
"""Copies a revision's GDS and parasitics into its views, once they are seen to belong to it."""

import argparse
import collections
import hashlib
import json
import os
import re
import shutil
import sys

# IHP SG13G2 GDS layers that belong to the chip
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}


class Failure(Exception):
    pass


def cell_contents(layout, cell):
    """Distinct shapes and instances; the merge repeats the shapes of cells that SRAM files share.
    Labels count by string and place, as the merge may drop their alignment."""
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes |= {(info.layer, info.datatype, f"text {shape.text_string} {shape.text_trans}" if shape.is_text()
                    else str(shape)) for shape in cell.shapes(index).each()}
    instances = {(instance.cell.name, str(instance.cplx_trans),
                  (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else None)
                 for instance in cell.each_inst()}
    return shapes, instances


def check_gds(args):
    import klayout.db as db

    merged = db.Layout()
    merged.read(args.gds)
    tops = merged.top_cells()
    if [cell.name for cell in tops] != ["humpback_tr"]:
        raise Failure(f"{args.gds}: top cells {[cell.name for cell in tops]}, not humpback_tr")
    top = tops[0]

    def_text = open(args.def_file).read()
    placed = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)\s", def_text, re.M))
    instances = collections.Counter(inst.cell.name for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13_"))

    report = []
    repeated = 0
    for path in args.sram_gds:
        kit = db.Layout()
        kit.read(path)
        name = os.path.splitext(os.path.basename(path))[0]
        if merged.cell(name) is None:
            raise Failure(f"{args.gds} lacks the SRAM cell {name}")
        for cell in kit.each_cell():
            copy = merged.cell(cell.name)
            if copy is None or cell_contents(merged, copy) != cell_contents(kit, cell):
                raise Failure(f"{args.gds}: {cell.name} of {os.path.basename(path)} is missing or differs")
            counts = [sum(layout_cell.shapes(index).size() for index in layout.layer_indexes())
                      for layout, layout_cell in ((merged, copy), (kit, cell))]
            repeated += counts[0] != counts[1]
        if instances[name] != placed[name] or not placed[name]:
            raise Failure(f"{args.gds}: {instances[name]} instances of {name}, the DEF places {placed[name]}")
        report.append(f"{name} x{instances[name]} ({kit.cells()} cells)")
    if set(instances) - {os.path.splitext(os.path.basename(path))[0] for path in args.sram_gds}:
        raise Failure(f"{args.gds}: SRAMs {sorted(instances)} against the kit files given")

    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.layer in CHIP_LAYERS and not top.begin_shapes_rec(index).at_end():
            raise Failure(f"{args.gds} has shapes on {CHIP_LAYERS[info.layer]} ({info.layer}/{info.datatype})")

    box = top.dbbox()
    shutil.copyfile(args.gds, args.out)
    print(f"{args.out}: {box.width():g} x {box.height():g} um, " + ", ".join(report) + ", nothing on TopMetal2")
    if repeated:
        print(f"note: {repeated} SRAM cells hold some shapes more than once, as in the flow's merge of files that share them")


def check_spef(args):
    if not os.path.isfile(args.report):
        raise Failure(f"{args.report} does not exist: run sign-off on this revision first")
    inputs = json.load(open(args.report)).get("inputs", {})
    layouts = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
    own = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    if own not in layouts.values():
        raise Failure(f"{args.report} judged {sorted(layouts) or 'no DEF'}, not the layout of {args.def_file}")
    for source, target in zip(args.spef, args.out):
        with open(source) as spef:
            head = spef.read(4096)
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', head, re.M)
        if not design or design.group(1) != "humpback_tr":
            raise Failure(f"{source} is not the parasitics of humpback_tr")
        shutil.copyfile(source, target)
        print(f"{target}: from {source}, {os.path.getsize(target) / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    kinds = parser.add_subparsers(dest="kind", required=True)
    gds = kinds.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--sram-gds", nargs="+", required=True)
    gds.add_argument("--out", required=True)
    spef = kinds.add_parser("spef")
    spef.add_argument("--report", required=True, help="the sign-off run's report.json")
    spef.add_argument("--def", dest="def_file", required=True)
    spef.add_argument("--spef", nargs="+", required=True)
    spef.add_argument("--out", nargs="+", required=True)
    args = parser.parse_args()
    try:
        if args.kind == "gds":
            check_gds(args)
        else:
            if len(args.spef) != len(args.out):
                raise Failure("give one output for each SPEF")
            check_spef(args)
    except (Failure, OSError, ValueError) as error:
        print(f"views_files.py {args.kind} FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
