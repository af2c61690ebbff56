#!/usr/bin/env python3
"""Writes a mode's constraints as one standalone file for chip integration."""

import argparse
import re
import sys
import tomllib

HELPER = "/opt/signoff/sdc.tcl"
BUDGET_PROC = "set_port_budget"
# the budget procedure's own lines, which the expansion below repeats
BUDGET_LINES = [
    "set_input_delay {*}[at_mean_arrival $clock] -max $delay $inputs",
    "set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $inputs",
    "set_output_delay {*}[at_mean_arrival $clock] -max $delay $outputs",
    "set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $outputs",
]
COMMANDS = {"create_clock", "set_case_analysis", "set_clock_uncertainty", "set_timing_derate",
            "set_driving_cell", "set_load", "set_max_delay", "set_false_path", "set_min_delay",
            "set_multicycle_path", "set_clock_groups", "set_disable_timing"}


class Failure(Exception):
    pass


def read_ports(netlist):
    """[(bit, direction, bus)] in the order of the top module's declarations."""
    text = open(netlist).read()
    header = re.search(r"^module\s+humpback_tr\b.*?;(.*?)^\s*(wire|assign|sg13g2_|RM_IHPSG13_)", text, re.S | re.M)
    if not header:
        raise Failure(f"{netlist}: no humpback_tr module")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", header.group(1), re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction, None))
        else:
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports.append((f"{name}[{bit}]", direction, name))
    if not ports:
        raise Failure(f"{netlist}: the humpback_tr module has no ports")
    return ports


def pattern(glob):
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in glob) + "$")


def matching(globs, ports):
    found = []
    for glob in globs:
        expression = pattern(glob)
        hits = [port for port in ports if expression.match(port[0])]
        if not hits:
            raise Failure(f"the port pattern {glob} matches no port")
        found += [port for port in hits if port not in found]
    return found


def port_list(chosen, ports):
    """Whole buses as NAME[*], other bits by name."""
    names = []
    for bus in dict.fromkeys(port[2] for port in chosen if port[2]):
        bits = [port for port in ports if port[2] == bus]
        if all(bit in chosen for bit in bits):
            names.append(f"{bus}[*]")
        else:
            index = lambda bit: int(bit[0][len(bus) + 1:-1])
            names += [bit[0] for bit in sorted(bits, key=index) if bit in chosen]
    names += [port[0] for port in chosen if not port[2]]
    return "[get_ports {" + " ".join(names) + "}]"


def number(value):
    text = f"{value:.6f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def expand(path, drop_helper=True):
    """The lines of an SDC with its constraint files inlined."""
    lines = []
    for line in open(path).read().splitlines():
        source = re.match(r"^\s*source\s+(\S+)\s*$", line)
        if source and source.group(1).startswith("constraints/"):
            lines += expand(source.group(1), drop_helper)
        elif source and source.group(1) == HELPER:
            continue
        elif source:
            raise Failure(f"{path}: cannot inline '{line.strip()}'")
        else:
            lines.append(line)
    return lines


def read_budget_entries(config_path, mode):
    """[[timing.port]] entries of the configuration and its includes, included files first."""
    config = tomllib.load(open(config_path, "rb"))
    includes = config.get("include", [])
    entries = []
    for include in [includes] if isinstance(includes, str) else includes:
        entries += tomllib.load(open(include, "rb")).get("timing", {}).get("port", [])
    entries += config.get("timing", {}).get("port", [])
    kept = []
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        kept.append(dict(entry, patterns=[pattern(name) for name in names]))
    return kept


def expected_budget(entries, port, direction, periods, clock):
    for entry in entries:
        if not any(expression.match(port) for expression in entry["patterns"]):
            continue
        if f"{direction}_ns" in entry:
            return tuple(entry[f"{direction}_ns"])
        if f"{direction}_pct" in entry:
            return tuple(value * periods[clock] / 100 for value in entry[f"{direction}_pct"])
    return None


def generate(args):
    ports = read_ports(args.netlist)
    references = {}
    for line in open(args.reference):
        fields = line.rstrip("\n").split("\t")
        corners = fields[2:]
        gaps = [abs(float(corners[i + 1]) - float(corners[i + 2])) for i in range(0, len(corners), 3)]
        references[fields[0]] = (fields[1], 1000 * max(gaps))

    source = f"{args.constraints}.{args.mode}.sdc"
    lines = expand(source)
    out = [f"# generated by flow/views_sdc.py from {source} for the {args.revision} revision; "
           "edit the source, not this file"]
    if args.without_driver:
        out.append("# without set_driving_cell, for writing the timing models")
    out.append("")

    periods = {}
    variables = {}
    budgets = {}
    heading = False
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        index += 1
        if not stripped:
            if out[-1] != "" and not heading:
                out.append("")
            continue
        if stripped.startswith("#"):
            out.append(line)
            if stripped == "# port budgets":
                notes = ", ".join(f"{clock} within {gap:.1f} ps" for clock, (_, gap) in sorted(references.items()))
                out.append("# budgets count from the clock pin of one register, the one whose arrival lies nearest the")
                out.append(f"# mean of its clock at the slow, typical and fast corners ({notes})")
                heading = True
            continue
        heading = False

        if stripped.startswith("proc "):
            name = stripped.split()[1]
            if name != BUDGET_PROC:
                raise Failure(f"{source}: cannot write out the procedure {name}")
            depth = stripped.count("{") - stripped.count("}")
            body = []
            while depth > 0:
                body.append(lines[index].strip())
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            for expected in BUDGET_LINES:
                if expected not in body:
                    raise Failure(f"{source}: {BUDGET_PROC} no longer holds '{expected}'")
            heading = heading or out[-1].startswith("#")
            continue

        assignment = re.match(r"^set\s+(\w+)\s+\[expr\s+\{([\d.]+)\s*\*\s*\[get_property\s+\[get_clocks\s+(\w+)\]\s+period\]\}\]$", stripped)
        if assignment:
            name, factor, clock = assignment.groups()
            variables[name] = round(float(factor) * periods[clock], 6)
            continue

        for name in re.findall(r"\$(\w+)", stripped):
            if name not in variables:
                raise Failure(f"{source}: cannot write out ${name} in '{stripped}'")
            stripped = stripped.replace(f"${name}", repr(variables[name]))

        budget = re.match(r"^" + BUDGET_PROC + r"\s+\{([^}]*)\}\s+(\w+)\s+([\d.]+)$", stripped)
        if budget:
            globs, clock, delay = budget.group(1).split(), budget.group(2), float(budget.group(3))
            if clock not in references:
                raise Failure(f"no reference register for clock {clock}")
            pin = references[clock][0]
            chosen = matching(globs, ports)
            for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
                selected = [port for port in chosen if port[1] == direction]
                if not selected:
                    continue
                for side, value in (("max", delay), ("min", 0.0)):
                    out.append(f"{command} -clock {clock} -reference_pin [get_pins {{{pin}}}] -{side} {number(value)} "
                               f"{port_list(selected, ports)}")
                for port in selected:
                    if port[0] in budgets:
                        raise Failure(f"{port[0]} has two budgets")
                    budgets[port[0]] = (direction, clock, 0.0, delay)
            continue

        command = stripped.split()[0]
        if command == "set_driving_cell" and args.without_driver:
            continue
        if command not in COMMANDS:
            raise Failure(f"{source}: cannot write out '{stripped}'")
        if "$" in stripped:
            raise Failure(f"{source}: an unknown variable in '{stripped}'")
        clock = re.match(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", stripped)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        out.append(stripped)
        if clock and not (index < len(lines) and lines[index].strip().startswith("create_clock")):
            out += ["# clocks propagate through the built tree, as sign-off times them", "set_propagated_clock [all_clocks]"]

    while out[-1] == "":
        out.pop()
    check_budgets(args, budgets, ports, periods, "\n".join(out))
    return "\n".join(out) + "\n"


def check_budgets(args, budgets, ports, periods, text):
    """Every budget as sign-off times it: the first [[timing.port]] entry that names the port binds."""
    entries = read_budget_entries(args.config, args.mode)
    problems = []
    for name, direction, _ in ports:
        clock = budgets[name][1] if name in budgets else None
        expected = expected_budget(entries, name, direction, periods, clock) if clock else None
        if name in budgets:
            if expected is None:
                problems.append(f"{name} has a budget that no [[timing.port]] entry names")
            elif any(abs(a - b) > 1e-6 for a, b in zip(expected, budgets[name][2:])):
                problems.append(f"{name}: {budgets[name][2:]} ns against {expected} ns of the configuration")
        elif any(entry_names(entries, name, direction)):
            problems.append(f"{name} has no budget, though the configuration sets one")
    driver = next((entry for entry in entries if "driver" in entry), None)
    if driver and not args.without_driver:
        if not re.search(rf"^set_driving_cell\s+-lib_cell\s+{driver['driver']}\b.*\[all_inputs\]", text, re.M):
            problems.append(f"no set_driving_cell of {driver['driver']} on all inputs")
    if driver and "load_ff" in driver:
        load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
        if not load or abs(1000 * float(load.group(1)) - driver["load_ff"]) > 1e-6:
            problems.append(f"no load of {driver['load_ff']} fF on all outputs")
    if problems:
        raise Failure("the budgets differ from sign-off's:\n  " + "\n  ".join(problems))


def entry_names(entries, name, direction):
    for entry in entries:
        if any(expression.match(name) for expression in entry["patterns"]):
            yield f"{direction}_ns" in entry or f"{direction}_pct" in entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", default="constraints/humpback_tr", help="path and stem of the mode files")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--netlist", required=True, help="the revision's netlist, for the ports")
    parser.add_argument("--reference", required=True, help="flow/views_reference.tcl's table")
    parser.add_argument("--config", required=True, help="the revision's sign-off configuration")
    parser.add_argument("--without-driver", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = generate(args)
    except (Failure, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"views_sdc.py: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
