#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py : static IR drop of the levels added per rail
# ============================================================================

import argparse
import json
import os
import re

from layout_db import CheckError, run

RAIL_MAX_PCT = 2.5
TOP = "node_cache"
PARTITIONS = ["cache_bank", "ray_state"]
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")
SUPPLY = re.compile(r"^V(DD|SS)\w*$", re.I)


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------
def read_drops(level, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"{level}: no sign-off report at {path}")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckError(f"{level}: {path} is not JSON ({error})")
    if report.get("top") != level and report.get("name") != level:
        raise CheckError(f"{level}: {path} is the report of {report.get('name')}")
    if "ir" in report.get("not_run", []):
        raise CheckError(f"{level}: the IR check was not run in {path}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{level}: {path} has no IR check")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{level}: the IR check ended as '{check.get('status')}' in {path}")

    drops = {}
    for item in check.get("items", []):
        net = item.get("name", "").split("/")[-1]
        found = PERCENT.search(item.get("text", ""))
        if SUPPLY.match(net) and found:
            drops[net] = float(found.group(1))
    if drops:
        return drops, path, "per net"

    # A report that gives only the worst net is taken for every rail, which
    # can only overstate the sum.
    worst = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if worst is None:
        raise CheckError(f"{level}: no drop per net and no ir_drop_pct in {path}")
    return {"*": float(worst)}, path, "worst net only"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Add the top's IR drop to the worst partition's, per rail.")
    parser.add_argument("--out", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off output folder of a level (default: build/signoff/LEVEL)")
    arguments = parser.parse_args()

    folders = {level: os.path.join("build/signoff", level) for level in [TOP] + PARTITIONS}
    for item in arguments.out:
        level, _, folder = item.partition("=")
        if level not in folders or not folder:
            raise CheckError(f"--out wants LEVEL=FOLDER with a level of {', '.join(folders)}: {item}")
        folders[level] = folder

    drops = {}
    for level, folder in folders.items():
        drops[level], path, kind = read_drops(level, folder)
        listed = ", ".join(f"{net} {value:.2f}%" for net, value in sorted(drops[level].items()))
        print(f"{level:<11} {listed}  ({kind}, {path})")

    rails = sorted(net for net in drops[TOP] if net != "*") or ["*"]
    failed = 0
    for rail in rails:
        top = drops[TOP].get(rail, drops[TOP].get("*"))
        worst_level, worst = None, None
        for level in PARTITIONS:
            value = drops[level].get(rail, drops[level].get("*"))
            if value is None:
                raise CheckError(f"{level}: no drop for rail {rail}")
            if worst is None or value > worst:
                worst_level, worst = level, value
        total = top + worst
        verdict = total <= RAIL_MAX_PCT
        failed += 0 if verdict else 1
        print(f"rail {rail:<6} top {top:5.2f}% + {worst_level} {worst:5.2f}% = {total:5.2f}% "
              f"(at most {RAIL_MAX_PCT}%)  {'PASS' if verdict else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    run(main)
