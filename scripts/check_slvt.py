#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of a netlist or placed design
# ============================================================================
"""Fails when SLVT cells exceed the share of cells that the specification allows."""

import re
import sys

SLVT_CAP_PCT = 28.0
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(SL|L|R)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    flavours = {"L": 0, "R": 0, "SL": 0}
    with open(path) as text:
        for line in text:
            for name, flavour in CELL.findall(line):
                if not name.startswith(PHYSICAL):
                    flavours[flavour] += 1
    return flavours


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt.py NETLIST_OR_DEF")
    flavours = count(sys.argv[1])
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL no kit cells in {sys.argv[1]}")
        return 1
    share = 100.0 * flavours["SL"] / total
    print(f"{sys.argv[1]}: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, "
          f"SLVT {flavours['SL']} ({share:.1f}%)")
    if share > SLVT_CAP_PCT:
        print(f"FAIL SLVT share {share:.1f}% is above {SLVT_CAP_PCT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
