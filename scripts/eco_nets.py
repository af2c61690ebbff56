#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry given functions of its registers.

Every register output, port and macro output is a free variable. The netlist's gates are
evaluated on random patterns, and a net matches a function, or its complement, when it agrees on
every pattern. The ECO's formal equivalence check then proves what was found. Nets of either polarity are
written, and the ECO inverts a complement where no net carries the function itself.
"""

import argparse
import random
import re
import sys

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1

ADDRESS = "u_ahb_slave.req_addr[{}]$_DFFE_PP_"


def address(q, bit):
    return q(ADDRESS.format(bit))


# ECO 1's terms, as functions of register outputs
TARGETS = {
    "request": lambda q: q("u_regs.u_hclk_alive_sync.stages[1]$_DFF_PP0_")
    & ~q("u_regs.state[0]$_DFFE_PP0P_") & ~q("u_regs.state[1]$_DFFE_PP0P_")
    & (q("u_regs.u_req_sync.stages[2]$_DFF_PP0_") ^ q("u_regs.ack_toggle$_DFFE_PP0P_")),
    "page_low": lambda q: ~address(q, 6) & ~address(q, 7) & ~address(q, 10) & ~address(q, 11),
    "page_high": lambda q: ~address(q, 8) & ~address(q, 9) & ~address(q, 12),
    "word_high": lambda q: address(q, 4) & address(q, 5),
    "word_low": lambda q: ~address(q, 2) & ~address(q, 3),
}

# registers whose output is taken from the nearest copy, a buffer's output or the register's own
COPIES = {
    "write": "u_ahb_slave.req_write$_DFFE_PP_",
    "wdata_0": "u_ahb_slave.req_wdata[0]$_DFFE_PP_",
    "wdata_1": "u_ahb_slave.req_wdata[1]$_DFFE_PP_",
    "program": "u_dequant.s1_program$_DFFE_PP0P_",
}


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        character = text[index]
        depth += character == "{"
        depth -= character == "}"
        index += 1
    return index


def read_liberty(path):
    functions = {}
    text = open(path).read()
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[cell.end():block_end(text, cell.end())]
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():block_end(body, pin.end())]
            head = re.sub(r"\{[^{}]*(\{[^{}]*\}[^{}]*)*\}", "", pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
        functions[cell.group(1)] = (outputs, sequential)
    return functions


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    if python.strip() in ("0", "1"):
        return lambda v, value=int(python.strip()): MASK if value else 0
    return eval("lambda v: (" + python + ") & MASK")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.strip().lstrip("\\"), pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    generator = random.Random(args.seed)

    driver = {}
    q_net = {}
    for master, name, pins in instances:
        outputs, sequential = functions.get(master, ({}, True))
        for pin, net in pins.items():
            if pin in outputs and not sequential:
                driver[net] = (master, pins, outputs[pin])
        if sequential and "Q" in pins:
            q_net[name] = pins["Q"]
    alias = dict(assigns)

    compiled = {}
    values = {"1'b0": 0, "1'b1": MASK}
    sys.setrecursionlimit(100000)

    def value(net):
        while net in alias and net not in driver:
            net = alias[net]
        if net in values:
            return values[net]
        if net in driver:
            master, pins, expression = driver[net]
            key = (master, expression)
            if key not in compiled:
                compiled[key] = compile_function(expression)
            inputs = {pin: value(other) for pin, other in pins.items() if other != net}
            result = compiled[key](inputs)
        else:
            result = generator.getrandbits(PATTERNS)
        values[net] = result
        return result

    # the targets' registers take every combination, the rest random values
    used = []

    def note(instance):
        if instance not in q_net:
            raise SystemExit(f"eco_nets: no register {instance} in the netlist")
        if instance not in used:
            used.append(instance)
        return 0

    for function in TARGETS.values():
        function(note)
    if 2 ** len(used) > PATTERNS:
        raise SystemExit(f"eco_nets: {len(used)} registers are too many for {PATTERNS} patterns")
    for position, instance in enumerate(used):
        values[q_net[instance]] = sum(1 << pattern for pattern in range(PATTERNS) if pattern >> position & 1)

    def q(instance):
        if instance not in q_net:
            raise SystemExit(f"eco_nets: no register {instance} in the netlist")
        return value(q_net[instance])

    for net in list(driver):
        value(net)

    targets = dict(TARGETS)
    for target, register in COPIES.items():
        targets[target] = lambda q, register=register: q(register)
    found = {}
    for target, function in targets.items():
        wanted = function(q) & MASK
        matches = [(net, "true") for net in list(driver) + list(q_net.values()) if values.get(net) == wanted]
        matches += [(net, "complement") for net in driver if values[net] == wanted ^ MASK]
        print(f"{target}: {len(matches)} nets " + " ".join(f"{net} ({polarity})" for net, polarity in matches[:6]))
        found[target] = matches

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_nets.py from {args.netlist}\n")
        for target, matches in found.items():
            if not matches:
                raise SystemExit(f"eco_nets: no net carries {target} or its complement")
            for polarity, variable in (("true", "eco_net"), ("complement", "eco_net_complement")):
                nets = [net for net, kind in matches if kind == polarity]
                names = [re.sub(r"([\[\]])", r"\\\1", net.lstrip("\\")) for net in nets]
                out.write(f"set ::{variable}({target}) {{{' '.join('{' + name + '}' for name in names)}}}\n")


if __name__ == "__main__":
    main()
