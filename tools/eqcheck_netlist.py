#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import re
import sys


def pin_width(boxes, cell, pin):
    if not boxes:
        sys.exit("equiv: --tie-pin needs --boxes")
    text = open(boxes).read()
    module = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(cell), text, re.M | re.S)
    if not module:
        sys.exit(f"equiv: no box {cell} in {boxes}")
    declaration = re.search(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?%s\s*;" % re.escape(pin), module.group(0), re.M)
    if not declaration:
        sys.exit(f"equiv: box {cell} has no input {pin}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-pin", action="append", default=[],
                        help="CELL/PIN, tied low on every instance of CELL in the copy")
    parser.add_argument("--boxes", help="Verilog ports of the black boxes, for the widths of tied pins")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the top module
    start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"equiv: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"equiv: module {args.top} has no end in {args.netlist}")
    header_end = text.find(");", start.end())
    head = text[start.end():header_end]
    body = text[header_end:end]

    # Turn each removed output into a plain wire
    for port in args.remove_port:
        names = [name.strip() for name in head.split(",")]
        if port not in names:
            sys.exit(f"equiv: {args.top} has no port {port}")
        head = ",".join(part for part in head.split(",") if part.strip() != port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: {port} is not declared once as an output of {args.top}")
        print(f"equiv: output {port} of {args.top} left out")

    # Tie the named pin of every instance of a black box low
    for item in args.tie_pin:
        cell, pin = item.rsplit("/", 1)
        zero = f"{pin_width(args.boxes, cell, pin)}'b0"
        tied = 0
        pieces = []
        position = 0
        for match in re.finditer(r"^\s*%s\s+(\\?\S+)\s*\((.*?)\);" % re.escape(cell), body, re.M | re.S):
            connections, count = re.subn(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), f".{pin}({zero})", match.group(2))
            if count != 1:
                sys.exit(f"equiv: {match.group(1)} has no pin {pin}")
            pieces.append(body[position:match.start(2)])
            pieces.append(connections)
            position = match.end(2)
            tied += 1
        if tied == 0:
            sys.exit(f"equiv: no instance of {cell} in {args.top}")
        body = "".join(pieces) + body[position:]
        print(f"equiv: {pin} tied low on {tied} instances of {cell}")

    with open(args.out, "w") as out:
        out.write(text[:start.end()] + head + body + text[end:])


if __name__ == "__main__":
    main()
