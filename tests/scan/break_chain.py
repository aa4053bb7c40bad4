#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with scan connections crossed or cut
# ============================================================================

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["swap", "cut"], required=True)
    parser.add_argument("--first", type=int, default=100, help="index of the first scan input")
    parser.add_argument("--second", type=int, default=2000, help="index of the second, for swap")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pins = list(SCAN_INPUT.finditer(text))
    if len(pins) <= max(args.first, args.second):
        sys.exit(f"only {len(pins)} scan inputs in {args.netlist}")

    # Replacements run from the end so that earlier offsets stay valid
    first = pins[args.first]
    if args.mode == "swap":
        second = pins[args.second]
        if first.group(1) == second.group(1):
            sys.exit("both scan inputs are on one net")
        edits = [(first, second.group(1)), (second, first.group(1))]
        print(f"swapped SI nets {first.group(1)} and {second.group(1)}")
    else:
        edits = [(first, "1'b0")]
        print(f"tied SI net {first.group(1)} low")
    for pin, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:pin.start(1)] + net + text[pin.end(1):]

    with open(args.output, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
