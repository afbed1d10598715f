#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan targets
# ============================================================================

import argparse
import os
import re

from layout_db import (CheckError, area, footprint, kit_lef_files, overlap,
                       read_def, read_lef, report, row_boxes, run)

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
TARGETS = {
    "cache_bank": {"utilization": 54.0, "chains": 4, "top_layer": "M6",
                   "pin_edges": {"*": {"S"}}, "paired": "fakeram_256x128"},
    "ray_state":  {"utilization": 52.0, "chains": 4, "top_layer": "M6",
                   "pin_edges": {"*": {"N", "E"}}, "paired": None},
    "node_cache": {"utilization": None, "chains": 5, "top_layer": "M7",
                   "pin_edges": {"trv": {"W"}, "rsp": {"W"}, "l2req": {"S"}, "l2fill": {"S"},
                                 "apb": {"N-inner"}, "scan": {"N-inner"}, "clk": {"N-inner"},
                                 "rst_n": {"N-inner"}},
                   "paired": None},
}

UTILIZATION_TOLERANCE = 1.0
CHANNEL_MIN_UM = 5.0
CHANNEL_MAX_UM = 12.0
PARTITION_CHANNELS = [("u_bank0", "u_bank1"), ("u_bank2", "u_bank3")]
PARTITION_CHAINS = 20
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def check_utilization(design, masters, sites, target):
    if target is None:
        return [("utilization", "no target at this level", True)]
    boxes = row_boxes(design, sites)
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    used = 0.0
    for instance in design.instances.values():
        master = masters.get(instance["master"])
        if master is None:
            raise CheckError(f"master {instance['master']} is in no LEF")
        if PHYSICAL_ONLY.match(master.name):
            continue
        used += master.width * master.height
    percent = 100.0 * used / area(core)
    figure = f"{percent:.1f}% (target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f})"
    return [("utilization", figure, abs(percent - target) <= UTILIZATION_TOLERANCE)]


# ----------------------------------------------------------------------------
# Macros: keep-outs and orientation
# ----------------------------------------------------------------------------
def pin_side(master):
    if not master.pin_rects:
        raise CheckError(f"{master.name} has no signal pin shapes in its LEF")
    centre_x = sum((rect[0] + rect[2]) / 2 for rect in master.pin_rects) / len(master.pin_rects)
    centre_y = sum((rect[1] + rect[3]) / 2 for rect in master.pin_rects) / len(master.pin_rects)
    distances = {"W": centre_x, "E": master.width - centre_x, "S": centre_y, "N": master.height - centre_y}
    return min(distances, key=distances.get)


def placed_side(side, orient):
    flips = {"N": {}, "FN": {"W": "E", "E": "W"}, "FS": {"N": "S", "S": "N"},
             "S": {"W": "E", "E": "W", "N": "S", "S": "N"}}
    if orient not in flips:
        return None
    return flips[orient].get(side, side)


def check_macros(design, masters, sites, level, halo, legal):
    results = []
    blocks = {name: instance for name, instance in design.instances.items()
              if masters[instance["master"]].kind.startswith("BLOCK")}
    cells = [footprint(instance, masters[instance["master"]]) for instance in design.instances.values()
             if masters[instance["master"]].kind.startswith("CORE")]
    if not blocks:
        raise CheckError("no macro in the layout")

    unplaced = sorted(name for name, instance in blocks.items() if not instance["placed"])
    results.append(("macros placed", f"{len(blocks) - len(unplaced)} of {len(blocks)}", not unplaced))

    narrow = []
    intruders = 0
    for name, instance in blocks.items():
        box = footprint(instance, masters[instance["master"]])
        zones = [block for block in design.blockages if block_touches(block, box)]
        if instance["halo"]:
            left, bottom, right, top = instance["halo"]
            zones.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        reach = [box[0] - min([zone[0] for zone in zones] + [box[0]]),
                 box[1] - min([zone[1] for zone in zones] + [box[1]]),
                 max([zone[2] for zone in zones] + [box[2]]) - box[2],
                 max([zone[3] for zone in zones] + [box[3]]) - box[3]]
        if min(reach) < halo - 0.001:
            narrow.append(name)
        intruders += sum(1 for cell in cells if any(inside(centre(cell), zone) for zone in zones))
    figure = f"{len(blocks) - len(narrow)} of {len(blocks)} kept {halo:.2f} um clear"
    results.append(("keep-outs", figure, not narrow))
    if legal:
        results.append(("cells in keep-outs", f"{intruders}", intruders == 0))
    else:
        print(f"  keep-out: {intruders} cell centres inside, not judged before legalization")

    boxes = {name: footprint(instance, masters[instance["master"]]) for name, instance in blocks.items()}
    core = row_boxes(design, sites)
    core_left = min(box[0] for box in core)
    core_right = max(box[2] for box in core)
    facing = 0
    sides = {}
    for name, instance in blocks.items():
        master = masters[instance["master"]]
        if master.name in ("cache_bank", "ray_state"):
            facing += 1
            continue
        side = placed_side(pin_side(master), instance["orient"])
        sides.setdefault(master.name, []).append(side)
        channel = pin_channel(boxes[name], side, boxes, core_left, core_right)
        facing += channel is not None and channel >= CHANNEL_MIN_UM
    figure = f"{facing} of {len(blocks)} face a channel of {CHANNEL_MIN_UM:.0f} um or more"
    results.append(("macro pin edges", figure, facing == len(blocks)))

    paired = TARGETS[level]["paired"]
    if paired:
        found = sides.get(paired, [])
        east, west = found.count("E"), found.count("W")
        results.append(("mirrored pairs", f"{paired}: {west} pins west, {east} pins east",
                        bool(found) and east == west))
    return results


def pin_channel(box, side, boxes, core_left, core_right):
    if side not in ("E", "W"):
        return None
    edge = box[2] if side == "E" else box[0]
    gap = core_right - edge if side == "E" else edge - core_left
    for other in boxes.values():
        if other == box or min(other[3], box[3]) <= max(other[1], box[1]):
            continue
        distance = other[0] - edge if side == "E" else edge - other[2]
        if distance >= 0:
            gap = min(gap, distance)
    return gap


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def block_touches(block, box, reach=0.5):
    grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
    return overlap(block, grown)


# ----------------------------------------------------------------------------
# Partition channels at the top
# ----------------------------------------------------------------------------
def check_channels(design, masters, level):
    if level != "node_cache":
        return [("partition channels", "no partitions at this level", True)]
    worst = 0.0
    for first, second in PARTITION_CHANNELS:
        if first not in design.instances or second not in design.instances:
            raise CheckError(f"partition {first} or {second} is not in the layout")
        one = footprint(design.instances[first], masters[design.instances[first]["master"]])
        two = footprint(design.instances[second], masters[design.instances[second]["master"]])
        gap = max(two[0] - one[2], one[0] - two[2], two[1] - one[3], one[1] - two[3])
        worst = max(worst, gap)
    return [("partition channels", f"widest {worst:.1f} um (at most {CHANNEL_MAX_UM:.0f})",
             worst <= CHANNEL_MAX_UM)]


# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
def die_edges(corners):
    right = max(x for x, _ in corners)
    top = max(y for _, y in corners)
    left = min(x for x, _ in corners)
    bottom = min(y for _, y in corners)
    area_sign = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1:
            outward = "E" if (y1 > y0) == (area_sign > 0) else "W"
            outer = x0 in (left, right)
        else:
            outward = "S" if (x1 > x0) == (area_sign > 0) else "N"
            outer = y0 in (bottom, top)
        edges.append(((x0, y0), (x1, y1), outward if outer else outward + "-inner"))
    return edges


def edge_of(x, y, edges, tolerance=1.0):
    for (x0, y0), (x1, y1), name in edges:
        if x0 == x1 and abs(x - x0) <= tolerance and min(y0, y1) - tolerance <= y <= max(y0, y1) + tolerance:
            return name
        if y0 == y1 and abs(y - y0) <= tolerance and min(x0, x1) - tolerance <= x <= max(x0, x1) + tolerance:
            return name
    return "inside"


def check_pins(design, level):
    wanted = TARGETS[level]["pin_edges"]
    edges = die_edges(design.die)
    wrong = []
    count = 0
    for name, port in design.ports.items():
        if port["use"] in ("POWER", "GROUND"):
            continue
        if port["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        prefix = "*" if "*" in wanted else ("rst_n" if name.startswith("rst_n") else re.sub(r"\d+$", "", name.split("_")[0]))
        if prefix not in wanted:
            wrong.append(f"{name} has no edge in the plan")
            continue
        count += 1
        edge = edge_of(port["x"], port["y"], edges)
        if edge not in wanted[prefix]:
            wrong.append(f"{name} on {edge}")
    figure = f"{count - len([w for w in wrong if ' on ' in w])} of {count} on their edge"
    for line in wrong[:5]:
        print(f"  pin: {line}")
    return [("pin edges", figure, not wrong and count > 0)]


def setting_halo(settings):
    for path in settings:
        if os.path.isfile(path):
            with open(path) as handle:
                found = re.search(r"^\s*set\s+macro_halo\s+([\d.]+)", handle.read(), re.M)
            if found:
                return float(found.group(1))
    raise CheckError(f"no macro_halo in {' '.join(settings)}")


# ----------------------------------------------------------------------------
# Routing layers in the flow's settings
# ----------------------------------------------------------------------------
def check_layers(settings, level):
    wanted = TARGETS[level]["top_layer"]
    found = []
    for path in settings:
        if not os.path.isfile(path):
            raise CheckError(f"settings file not found: {path}")
        with open(path) as handle:
            text = handle.read()
        found += re.findall(r"MAX_ROUTING_LAYER\)?\s*(?:\?|:)?=?\s*\"?(M\d)", text)
        found += re.findall(r"set_routing_layers\s+.*-signal\s+\S*?-?(M\d)\b", text)
        found += re.findall(r"^\s*set\s+max_routing_layer\s+(M\d)", text, re.M)
        found += re.findall(r"^\s*set\s+route_layers\s+\{?\s*M\d[-\s]+(M\d)", text, re.M)
    if not found:
        return [("top routing layer", f"none set in {' '.join(settings)} (plan {wanted})", False)]
    return [("top routing layer", f"{', '.join(sorted(set(found)))} (plan {wanted})",
             set(found) == {wanted})]


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def check_chains(design, masters, level):
    loads = {}
    for net, pins in design.nets.items():
        loads[net] = [(owner, pin) for owner, pin in pins]
    output_net = {}
    for net, pins in design.nets.items():
        for owner, pin in pins:
            if owner in design.instances:
                master = masters[design.instances[owner]["master"]]
                if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                    output_net.setdefault(owner, []).append(net)
    port_of_net = {port["net"]: name for name, port in design.ports.items()}

    def reach(net, seen):
        found = []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = masters[design.instances[owner]["master"]]
            if master.pins.get(pin, {}).get("direction") != "INPUT":
                continue
            if pin == "SI" or (master.kind.startswith("BLOCK") and pin.startswith("scan_in")):
                found.append((owner, pin))
            elif PASS_THROUGH.match(master.name) and owner not in seen:
                seen.add(owner)
                for out in output_net.get(owner, []):
                    found += reach(out, seen)
        return found

    scan_flops = {name for name, instance in design.instances.items()
                  if "SI" in masters[instance["master"]].pins}
    chained = set()
    own_chains = 0
    into_partitions = 0
    broken = []
    for port in sorted(name for name in design.ports if name.startswith("scan_in")):
        net = design.ports[port]["net"]
        targets = reach(net, set())
        if len(targets) != 1:
            broken.append(f"{port} reaches {len(targets)} scan inputs")
            continue
        owner, pin = targets[0]
        if owner != "port" and masters[design.instances[owner]["master"]].kind.startswith("BLOCK"):
            into_partitions += 1
            continue
        while owner != "port":
            if owner in chained:
                broken.append(f"{owner} is on two chains")
                break
            chained.add(owner)
            following = [target for out in output_net.get(owner, []) for target in reach(out, set())
                         if target[1] == "SI" or target[0] == "port"]
            if len(following) != 1:
                broken.append(f"chain from {port} stops at {owner}")
                break
            owner, pin = following[0]
        else:
            own_chains += 1
    loose = len(scan_flops - chained)
    wanted = TARGETS[level]["chains"]
    figure = f"{own_chains} chains (plan {wanted}), {len(chained)} flops, {loose} off chain"
    results = [("scan chains", figure, own_chains == wanted and loose == 0 and not broken and scan_flops)]
    if level == "node_cache":
        results.append(("partition chains", f"{into_partitions} (plan {PARTITION_CHAINS})",
                        into_partitions == PARTITION_CHAINS))
    for line in broken[:5]:
        print(f"  scan: {line}")
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan targets.")
    parser.add_argument("--level", default="cache_bank", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: the level's global placement)")
    parser.add_argument("--settings", nargs="+", help="the flow's settings (default: the level's)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of hardened partitions")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized: judge cells in keep-outs")
    arguments = parser.parse_args()

    def_file = arguments.def_file or f"build/{arguments.level}/2_gpl.def"
    settings = arguments.settings or [f"flow/settings_{arguments.level}.tcl"]
    masters, sites = read_lef(kit_lef_files() + arguments.lef)
    design = read_def(def_file)
    unknown = sorted({instance["master"] for instance in design.instances.values()} - set(masters))
    if unknown:
        raise CheckError(f"masters in no LEF: {' '.join(unknown[:5])}")

    results = []
    results += check_utilization(design, masters, sites, TARGETS[arguments.level]["utilization"])
    results += check_channels(design, masters, arguments.level)
    results += check_macros(design, masters, sites, arguments.level, setting_halo(settings), arguments.legal)
    results += check_pins(design, arguments.level)
    results += check_layers(settings, arguments.level)
    results += check_chains(design, masters, arguments.level)

    failed = report(results)
    print(f"check_floorplan {arguments.level}: {len(results) - failed} of {len(results)} items met")
    return 1 if failed else 0


if __name__ == "__main__":
    run(main)
