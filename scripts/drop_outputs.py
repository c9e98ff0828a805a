#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with outputs of its top module turned into wires.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())

    # the nets stay, so every cell pin on them keeps its connection
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in args.port]
    missing = set(args.port) - set(ports)
    if missing:
        sys.exit(f"drop_outputs: {args.top} has no port {' '.join(sorted(missing))}")
    body = text[header.end():end]
    for port in args.port:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs: {port} is not declared as an output of {args.top}")

    module = text[header.start():header.start(1)] + ",\n    ".join(kept) + text[header.end(1):header.end()]
    args.output.write_text(text[:header.start()] + module + body + text[end:])
    print(f"drop_outputs: {args.top} without {' '.join(args.port)}, {len(kept)} ports left")


if __name__ == "__main__":
    main()
