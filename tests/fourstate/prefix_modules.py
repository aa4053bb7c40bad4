#!/usr/bin/env python3
"""Prefix the module names of a netlist, except its top, so that two
netlists synthesized apart can be simulated together.

usage: prefix_modules.py NETLIST TOP PREFIX OUTPUT
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, top, prefix, output = sys.argv[1:]
    text = open(netlist).read()
    names = re.findall(r'^module\s+([A-Za-z_][A-Za-z0-9_$]*)', text, re.M)
    if top not in names:
        sys.exit(f"{netlist}: no module {top}")
    renamed = [name for name in names if name != top]
    for name in sorted(renamed, key=len, reverse=True):
        pattern = r'(?<![A-Za-z0-9_$\\])' + re.escape(name) + r'(?![A-Za-z0-9_$])'
        text, count = re.subn(pattern, prefix + name, text)
        if count < 1:
            sys.exit(f"{netlist}: module {name} not found again")
    open(output, 'w').write(text)
    print(f"{output}: {len(renamed)} modules renamed with prefix {prefix}")


if __name__ == '__main__':
    main()
