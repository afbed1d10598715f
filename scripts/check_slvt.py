#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of the standard cells per level
# ============================================================================

import argparse
import os
import re

from layout_db import CheckError, read_def, run

SLVT_MAX_PCT = 32.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Cell masters
# ----------------------------------------------------------------------------
def masters_from_verilog(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M | re.S)


def masters_from_def(path):
    return [instance["master"] for instance in read_def(path).instances.values()]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of a level's standard cells.")
    parser.add_argument("layouts", nargs="+", help="netlists (.v) or placed DEFs, one per level")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.layouts:
        if not os.path.isfile(path):
            raise CheckError(f"not found: {path}")
        masters = masters_from_def(path) if path.endswith(".def") else masters_from_verilog(path)
        flavours = [CELL.search(master).group(1) for master in masters
                    if CELL.search(master) and not PHYSICAL_ONLY.match(master)]
        if not flavours:
            raise CheckError(f"{path}: no ASAP7 standard cell found")
        share = 100.0 * flavours.count("SL") / len(flavours)
        verdict = share <= SLVT_MAX_PCT
        failed += 0 if verdict else 1
        print(f"{path:<44} SLVT {flavours.count('SL'):>6} of {len(flavours):>6} cells "
              f"{share:5.1f}% (at most {SLVT_MAX_PCT:.0f}%)  {'PASS' if verdict else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    run(main)
