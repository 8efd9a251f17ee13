#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"port {port} is not in the module header")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[: match.start(2)] + kept + text[match.end(2) :]
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"output {port} is declared {count} times")
    return text


def drop_cells(text, patterns):
    masters = "|".join(patterns)
    instance = re.compile(r"^\s*(?:" + masters + r")\w*\s+\S+\s*\(.*?\)\s*;\s*$\n?", re.M | re.S)
    return instance.subn("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.drop_port)
    dropped = 0
    if args.drop_cells:
        text, dropped = drop_cells(text, args.drop_cells)
    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"{args.copy}: ports {' '.join(args.drop_port) or 'none'} removed, {dropped} physical cells dropped")


if __name__ == "__main__":
    main()
