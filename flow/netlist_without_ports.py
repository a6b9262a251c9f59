#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into internal wires."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--ports", required=True, nargs="+")
    args = parser.parse_args()

    text = args.source.read_text()
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"no output declaration of {port} in {args.source}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.DOTALL)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            raise SystemExit(f"{port} is not in the port list of {args.source}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    args.out.write_text(text)


if __name__ == "__main__":
    main()
