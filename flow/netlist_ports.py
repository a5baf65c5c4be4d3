#!/usr/bin/env python3
"""Copy a flat netlist with output ports turned into plain wires.

netlist_ports.py --drop PORT [--drop PORT ..] IN.v OUT.v
"""
import argparse
import re


def drop_ports(text, ports):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r",\s*\b%s\b(?=\s*$)|\b%s\b\s*,\s*" % (port, port), "", header)
        if not count:
            raise SystemExit(f"netlist_ports.py: {port} is not in the port list")
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", body,
                              count=1, flags=re.M)
        if not count:
            raise SystemExit(f"netlist_ports.py: {port} has no output declaration")
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drop", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.out, "w") as handle:
        handle.write(drop_ports(text, args.drop))


if __name__ == "__main__":
    main()
