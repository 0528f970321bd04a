#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports of its module made internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output to drop (repeatable)")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    ports = set(args.port)

    with open(args.netlist) as source:
        text = source.read()

    # Port list
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    end = re.search(r"^\s*endmodule\b", text[header.end():], re.M)
    if not end:
        sys.exit(f"{args.netlist}: module {args.top} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{args.netlist}: no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"

    # Declarations
    body = text[header.end():header.end() + end.start()]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as an output")

    with open(args.out, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[header.end() + end.start():])
    print(f"{args.out}: dropped {' '.join(sorted(ports))}, {len(kept)} ports left")


if __name__ == "__main__":
    main()
