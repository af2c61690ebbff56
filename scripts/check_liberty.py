#!/usr/bin/env python3
"""Checks a block's Liberty timing model against the layout's own timing at the same corner."""

import argparse
import collections
import math
import os
import re
import sys

# Half the arcs agree within 0.6 ps. The rest differ because the sign-off driver's slews fall
# between the model's table points, where bilinear lookup departs from the timer's own delay
# of the first cells after a port: up to 8.5 ps on the base layout and 12.5 ps on the final one
# (AHB-Lite setup arcs at slow). 15 ps covers that and stays far below the 250 ps setup
# uncertainty of the clocks.
TOLERANCE_NS = 0.015

# A model that is earlier on an early arc or later on a late arc than the layout is safe for the
# chip. Such differences came from the model session timing a gate's inputs as switching together
# where they are bits of one counter (up to 230 ps on dram_wr_data_last), until the views' sessions
# timed them apart as sign-off does. They are listed, and fail only beyond the 250 ps setup
# uncertainty, which they would take from the chip's own paths.
PESSIMISM_NS = 0.250

SETUP_ROLES = {"setup", "recovery"}
HOLD_ROLES = {"hold", "removal"}


class Failure(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The library group, with groups, simple attributes and complex attributes."""
    stream = list(tokens(open(path).read()))
    position = 0

    def read_args():
        nonlocal position
        args = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position].strip('"'))
            position += 1
        position += 1
        return args

    def read_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        position += 1
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                value = []
                position += 1
                while stream[position] != ";":
                    value.append(stream[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                args = read_args()
                if stream[position] == "{":
                    group.groups.append(read_group(name, args))
                else:
                    if stream[position] == ";":
                        position += 1
                    group.complex[name].append(args)
            else:
                raise Failure(f"{path}: cannot read the Liberty near '{name} {stream[position]}'")
        position += 1
        return group

    if stream[0] != "library":
        raise Failure(f"{path}: not a Liberty library")
    position = 1
    args = read_args()
    return read_group("library", args)


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indexes = []
        for number in (1, 2):
            inline = group.complex.get(f"index_{number}")
            index = numbers(inline[0][0]) if inline else template.get(f"index_{number}")
            if index is not None:
                self.indexes.append(index)
        self.values = [numbers(row) for row in group.complex["values"][0]]
        if len(self.indexes) < 2 and len(self.values) == 1 and len(self.indexes) == 1:
            self.values = [[value] for value in self.values[0]]

    def lookup(self, **given):
        """Bilinear lookup, linear beyond the table's edges."""
        if not self.indexes:
            return self.values[0][0]
        points = [given[variable] for variable in self.variables[:len(self.indexes)]]
        rows = self.values
        if len(self.indexes) == 1:
            return interpolate(self.indexes[0], [row[0] for row in rows], points[0])
        across = [interpolate(self.indexes[1], row, points[1]) for row in rows]
        return interpolate(self.indexes[0], across, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_model(path):
    """Per pin: direction, capacitance and its timing groups."""
    library = parse_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.args[0]] = {
                "variable_1": group.attributes.get("variable_1"),
                "variable_2": group.attributes.get("variable_2"),
                "index_1": numbers(group.complex["index_1"][0][0]) if "index_1" in group.complex else None,
                "index_2": numbers(group.complex["index_2"][0][0]) if "index_2" in group.complex else None,
            }
    cells = library.find("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, not one")
    pins = {}

    def add_pin(group):
        arcs = []
        for timing in group.find("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            arcs.append({
                "related": timing.attributes.get("related_pin", ""),
                "type": timing.attributes.get("timing_type", "combinational"),
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
            })
        pins[group.args[0]] = {
            "direction": group.attributes.get("direction"),
            "capacitance": float(group.attributes.get("capacitance", 0.0)),
            "arcs": arcs,
        }

    for group in cells[0].groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            for member in group.find("pin"):
                add_pin(member)
    return pins


def read_layout(path):
    layout = {"clocks": {}, "slews": {}, "loads": {}, "checks": [], "outputs": [], "unclocked": []}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                layout["clocks"][fields[1]] = {"port": fields[2], "slew": {"min": float(fields[3]), "max": float(fields[4])}}
            elif kind == "slew":
                layout["slews"][(fields[1], fields[2])] = {"min": float(fields[3]), "max": float(fields[4])}
            elif kind == "load":
                layout["loads"][fields[1]] = float(fields[2])
            elif kind == "check":
                port, edge, side, clock, role = fields[1:6]
                data, latency, margin, clock_port = (float(value) for value in fields[6:10])
                layout["checks"].append({"port": port, "edge": edge, "side": side, "clock": clock, "role": role,
                                         "data": data, "latency": latency, "margin": margin,
                                         "clock_port": clock_port, "path_delay": fields[10] == "1",
                                         "end": fields[11]})
            elif kind == "output":
                layout["outputs"].append({"port": fields[1], "edge": fields[2], "side": fields[3],
                                          "clock": fields[4], "arrival": float(fields[5]), "start": fields[6]})
            elif kind == "unclocked":
                layout["unclocked"].append((fields[1], fields[2], fields[3], fields[4]))
            else:
                raise Failure(f"{path}: unknown line '{kind}'")
    if not layout["clocks"] or not layout["checks"]:
        raise Failure(f"{path}: no clocks or no port checks")
    return layout


def read_derates(path):
    """Cell delay derates of an SDC and the constraint files that it sources."""
    derates = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*source\s+(constraints/\S+)", text, re.M):
        derates.update(read_derates(match.group(1)))
    for match in re.finditer(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay", text, re.M):
        derates[match.group(1)] = float(match.group(2))
    return derates


def layout_arcs(layout):
    """{(port, arc, edge, clock): (value, detail)} from the session's table."""
    arcs = {}

    def keep(key, value, detail, larger):
        if key not in arcs or (value > arcs[key][0]) == larger:
            arcs[key] = (value, detail)

    clock_port = collections.defaultdict(set)
    for check in layout["checks"]:
        if check["role"] in SETUP_ROLES:
            value = check["data"] - check["latency"] + check["margin"]
            keep((check["port"], "setup", check["edge"], check["clock"]), value, check["end"], True)
            clock_port[(check["clock"], "early")].add(round(check["clock_port"], 6))
        elif check["role"] in HOLD_ROLES:
            value = check["latency"] - check["data"] + check["margin"]
            keep((check["port"], "hold", check["edge"], check["clock"]), value, check["end"], True)
            clock_port[(check["clock"], "late")].add(round(check["clock_port"], 6))
        else:
            raise Failure(f"{check['port']}: an end of role '{check['role']}' at {check['end']}")

    for key, values in clock_port.items():
        if max(values) - min(values) > 1e-5:
            raise Failure(f"clock {key[0]} reaches its port at {sorted(values)} ns ({key[1]})")
    for output in layout["outputs"]:
        timing = "early" if output["side"] == "min" else "late"
        if (output["clock"], timing) not in clock_port:
            raise Failure(f"no {timing} arrival at the port of clock {output['clock']}, which launches {output['port']}")
        value = output["arrival"] - min(clock_port[(output["clock"], timing)])
        key = (output["port"], "clock_to_output_" + timing, output["edge"], output["clock"])
        keep(key, value, output["start"], timing == "late")
    return arcs


def model_arcs(pins, layout, derates):
    """The model's value for each arc, at the slews and loads of the layout's session."""
    clocks_by_port = {clock["port"]: name for name, clock in layout["clocks"].items()}
    arcs = {}
    for pin, data in pins.items():
        for arc in data["arcs"]:
            clock = clocks_by_port.get(arc["related"])
            if clock is None:
                continue
            clock_slew = layout["clocks"][clock]["slew"]
            kind = arc["type"]
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(f"{edge}_constraint")
                    if table is None:
                        continue
                    if (pin, edge) not in layout["slews"]:
                        raise Failure(f"the layout's table has no slew at {pin}")
                    # setup meets the early capture clock and the late data, hold the reverse
                    capture, data = ("min", "max") if check == "setup" else ("max", "min")
                    value = table.lookup(related_pin_transition=clock_slew[capture],
                                         constrained_pin_transition=layout["slews"][(pin, edge)][data])
                    arcs[(pin, check, edge, clock)] = value
            elif kind == "rising_edge":
                timing = "early" if arc["early"] else "late"
                if pin not in layout["loads"]:
                    raise Failure(f"the layout's table has no load at {pin}")
                load = data["capacitance"] + layout["loads"][pin]
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(f"cell_{edge}")
                    if table is None:
                        continue
                    side = "min" if timing == "early" else "max"
                    # the model's delays are underated; the chip derates the block's arcs as a cell's
                    value = table.lookup(input_net_transition=clock_slew[side],
                                         total_output_net_capacitance=load) * derates[timing]
                    arcs[(pin, "clock_to_output_" + timing, edge, clock)] = value
    return arcs


def compare(model, layout, tolerance):
    rows = []
    for key in sorted(set(model) | set(layout)):
        port, arc, edge, clock = key
        model_value = model.get(key)
        layout_value, detail = layout.get(key, (None, ""))
        if model_value is None or layout_value is None:
            rows.append({"port": port, "arc": arc, "edge": edge, "clock": clock, "model": model_value,
                         "layout": layout_value, "difference": None, "detail": detail,
                         "verdict": "missing in " + ("model" if model_value is None else "layout")})
            continue
        difference = model_value - layout_value
        # a larger check or late delay, or a smaller early delay, is on the safe side
        safe = difference < 0 if arc == "clock_to_output_early" else difference > 0
        rows.append({"port": port, "arc": arc, "edge": edge, "clock": clock, "model": model_value,
                     "layout": layout_value, "difference": difference, "detail": detail,
                     "verdict": "ok" if abs(difference) <= tolerance
                     else "safe" if safe and abs(difference) <= PESSIMISM_NS else "FAIL",
                     "side": "pessimistic" if safe else "optimistic"})
    return rows


def number(value, digits=4):
    return "-" if value is None else f"{value:.{digits}f}"


def write_table(rows, stream):
    stream.write(f"{'port':24s} {'arc':24s} {'edge':4s} {'clock':5s} {'model_ns':>9s} {'layout_ns':>9s} "
                 f"{'diff_ps':>8s}  verdict  {'model':11s}  layout end\n")
    for row in rows:
        difference = "-" if row["difference"] is None else f"{1000 * row['difference']:.2f}"
        stream.write(f"{row['port']:24s} {row['arc']:24s} {row['edge']:4s} {row['clock']:5s} "
                     f"{number(row['model']):>9s} {number(row['layout']):>9s} {difference:>8s}  "
                     f"{row['verdict']:7s}  {row.get('side', '-'):11s}  {row['detail']}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the model of one corner")
    parser.add_argument("--layout", required=True, help="flow/views_ports.tcl's table of that corner")
    parser.add_argument("--sdc", required=True, help="the sign-off constraints that the session read")
    parser.add_argument("--report", help="the full table")
    parser.add_argument("--tolerance-ps", type=float, default=1000 * TOLERANCE_NS)
    args = parser.parse_args()
    tolerance = args.tolerance_ps / 1000

    try:
        for path in (args.liberty, args.layout, args.sdc):
            if not os.path.isfile(path):
                raise Failure(f"{path} does not exist")
        derates = read_derates(args.sdc)
        if set(derates) != {"early", "late"}:
            raise Failure(f"{args.sdc}: no early and late cell derates")
        layout = read_layout(args.layout)
        rows = compare(model_arcs(read_model(args.liberty), layout, derates), layout_arcs(layout), tolerance)
    except (Failure, OSError, KeyError, IndexError, ValueError) as error:
        print(f"check_liberty FAIL: {error}")
        return 1

    if args.report:
        with open(args.report, "w") as report:
            write_table(rows, report)

    print(f"{os.path.basename(args.liberty)} against {os.path.basename(args.layout)}, "
          f"tolerance {1000 * tolerance:.0f} ps, derates {derates['early']} early and {derates['late']} late")
    print(f"{'arc':24s} {'arcs':>5s} {'worst_ps':>9s} {'mean_ps':>8s} {'beyond':>6s} {'optimistic':>10s}  worst port")
    by_arc = collections.defaultdict(list)
    for row in rows:
        by_arc[row["arc"]].append(row)
    for arc, group in sorted(by_arc.items()):
        measured = [row for row in group if row["difference"] is not None]
        worst = max(measured, key=lambda row: abs(row["difference"]), default=None)
        mean = sum(row["difference"] for row in measured) / len(measured) if measured else math.nan
        beyond = sum(row["verdict"] != "ok" for row in group)
        optimistic = sum(row["verdict"] == "FAIL" and row.get("side") != "pessimistic" for row in group)
        worst_text = f"{1000 * worst['difference']:9.2f}" if worst else f"{'-':>9s}"
        print(f"{arc:24s} {len(group):5d} {worst_text} {1000 * mean:8.2f} {beyond:6d} {optimistic:10d}  "
              f"{worst['port'] + ' ' + worst['edge'] if worst else '-'}")
    for port, edge, side, end in layout["unclocked"]:
        print(f"not compared: {port} {edge} ({side}) reaches {end} under a path delay bound, which the model does not carry")

    listed = [row for row in rows if row["verdict"] == "safe"]
    if listed:
        print(f"beyond tolerance on the safe side, within {1000 * PESSIMISM_NS:.0f} ps:")
        write_table(listed, sys.stdout)
    failed = [row for row in rows if row["verdict"] not in ("ok", "safe")]
    if failed:
        print("beyond tolerance or missing:")
        write_table(failed[:40], sys.stdout)
        if len(failed) > 40:
            print(f"... and {len(failed) - 40} more")
    print("check_liberty:", "PASS" if not failed else f"FAIL ({len(failed)} of {len(rows)} arcs)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
