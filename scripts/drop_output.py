#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires, for a comparison that leaves them out."""
import argparse
import re
import sys


def drop_outputs(text, module, ports):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {module} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in {module}: {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"output declaration of {port} found {count} times")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_outputs(text, args.top, args.port))


if __name__ == "__main__":
    main()
