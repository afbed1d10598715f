#!/usr/bin/env python3
# ============================================================================
# compare_eco.py : instances an ECO changed against its base
# ============================================================================

import argparse
import os
import re
import sys

from layout_db import CheckError, run

# Shares of a level's instances that an ECO may add or move
TOP_LIMIT = 8.0
PARTITION_LIMIT = 1.0

# Fill, tap, decap and end cap cells carry no logic and are left out.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP)", re.IGNORECASE)

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def read_components(path):
    """Name to (master, x, y, orientation) of every placed instance with logic."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF not found: {path}")
    components = {}
    declared = None
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if not match:
                continue
            name, master, rest = match.groups()
            if PHYSICAL_ONLY.match(master):
                declared -= 1
                continue
            place = PLACEMENT.search(rest)
            if not place:
                raise CheckError(f"{path}: {name} is not placed")
            components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise CheckError(f"{path}: {len(components)} components read of {declared} declared")
    return components


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(level, base_path, eco_path, limit, changed_path=None):
    base = read_components(base_path)
    eco = read_components(eco_path)
    if not base:
        raise CheckError(f"{base_path}: no instance with logic")

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = sorted(set(base) & set(eco))
    moved = [name for name in kept if base[name][1:] != eco[name][1:]]
    resized = [name for name in kept if base[name][0] != eco[name][0]]

    share = 100.0 * (len(added) + len(moved)) / len(base)
    verdict = share <= limit
    print(f"compare_eco: {level:<11} {len(base):7d} instances  added {len(added):5d}  moved {len(moved):5d}  "
          f"resized {len(resized):5d}  removed {len(removed):5d}  added or moved {share:6.2f}% "
          f"(at most {limit:.0f}%)  {'PASS' if verdict else 'FAIL'}")
    for kind, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
        if names:
            more = f" and {len(names) - 5} more" if len(names) > 5 else ""
            print(f"compare_eco:   {kind}: {', '.join(names[:5])}{more}")
    if changed_path:
        with open(changed_path, "w") as changed:
            changed.write("".join(f"{name}\n" for name in sorted(added + moved)))
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO added, moved, resized and removed.")
    parser.add_argument("--top", nargs=3, metavar=("LEVEL", "BASE_DEF", "ECO_DEF"), required=True,
                        help="the top level and its base and ECO DEFs")
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("LEVEL", "BASE_DEF", "ECO_DEF"),
                        help="a partition and its base and ECO DEFs; may be repeated")
    parser.add_argument("--changed", metavar="FILE",
                        help="write the names of the top's added and moved instances to FILE, one a line")
    arguments = parser.parse_args()

    verdicts = [compare(*arguments.top, TOP_LIMIT, arguments.changed)]
    for partition in arguments.partition:
        verdicts.append(compare(*partition, PARTITION_LIMIT))
    if all(verdicts):
        print("compare_eco: PASS")
        return 0
    print("compare_eco: FAIL")
    return 1


if __name__ == "__main__":
    run(main)
