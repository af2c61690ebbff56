#!/usr/bin/env python3
import argparse
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is not a port of {top}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"\boutput\s+((?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;")
    body, count = declaration.subn(lambda match: "wire " + match.group(1).replace("wire", "").strip() + " " + port + ";", body)
    if count != 1:
        sys.exit(f"found {count} output declarations of {port} in {top}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with output ports of the top turned into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True, action="append")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    for port in arguments.port:
        text = drop_port(text, arguments.top, port)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
