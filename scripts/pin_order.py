#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order file of a layout, from its DEF
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Design name, units, die outline and pins of a DEF, up to END PINS."""
    if not os.path.isfile(path):
        sys.exit(f"pin_order: DEF not found: {path}")
    design = None
    units = None
    outline = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    outline = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": [], "places": []}
                pins.append(pin)
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            if "LAYER" in words:
                corners = POINT.findall(line)
                pin["shapes"].append((words[words.index("LAYER") + 1],
                                      [(int(x), int(y)) for x, y in corners]))
            for status in ("FIXED", "PLACED", "COVER"):
                if status in words:
                    (x, y), = POINT.findall(line)
                    pin["places"].append((int(x), int(y), words[-2] if words[-1] == ";" else words[-1]))
    if design is None or units is None or outline is None:
        sys.exit(f"pin_order: {path} has no DESIGN, UNITS or DIEAREA")
    if not in_pins:
        sys.exit(f"pin_order: {path} has no PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return design, units, outline, pins


# ----------------------------------------------------------------------------
# Outline edges
# ----------------------------------------------------------------------------
FACING = {(0, -1): "south", (1, 0): "east", (0, 1): "north", (-1, 0): "west"}


def outline_edges(outline):
    """Each edge of a rectilinear outline with the side it faces.

    An edge on the bounding box is named by that side; any other edge is an
    inner edge of a notch and is named by the way it faces.
    """
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    turn = 1 if area > 0 else -1
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 != x1 and y0 != y1:
            sys.exit("pin_order: the die outline is not rectilinear")
        step = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
        normal = (step[1] * turn, -step[0] * turn)
        side = FACING[normal]
        outer = {"south": y0 == box[1], "north": y0 == box[3],
                 "west": x0 == box[0], "east": x0 == box[2]}[side]
        name = side if outer else f"notch, {side}-facing"
        vertical = x0 == x1
        low, high = sorted((y0, y1) if vertical else (x0, x1))
        edges.append({"name": name, "vertical": vertical, "at": x0 if vertical else y0,
                      "low": low, "high": high, "pins": []})
    names = [edge["name"] for edge in edges]
    for edge in edges:
        if names.count(edge["name"]) > 1:
            edge["name"] += f" at {'x' if edge['vertical'] else 'y'} = {edge['at']}"
    return edges


def distance_to_edge(box, edge):
    """Distance from a pin's box to an edge, in database units."""
    x0, y0, x1, y1 = box
    if edge["vertical"]:
        across = max(edge["at"] - x1, x0 - edge["at"], 0)
        along = max(edge["low"] - y1, y0 - edge["high"], 0)
    else:
        across = max(edge["at"] - y1, y0 - edge["at"], 0)
        along = max(edge["low"] - x1, x0 - edge["high"], 0)
    return max(across, along)


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def port_of(name):
    return name.split("[")[0]


def group_of(name, ports):
    """Interface group of a pin: the port name's first word, or the port."""
    port = port_of(name)
    head = port.split("_")[0]
    if "_" in port and len({other for other in ports if other.split("_")[0] == head}) > 1:
        return head + "_*"
    return port


def bit_key(name):
    port = port_of(name)
    index = re.search(r"\[(\d+)\]$", name)
    return (port, int(index.group(1)) if index else -1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin order file of a layout, from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--revision", default="", help="revision named in the header")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest gap between a pin and its edge, in um")
    args = parser.parse_args()

    design, units, outline, pins = read_def(args.def_file)
    edges = outline_edges(outline)
    um = float(units)
    tolerance = args.tolerance * units

    signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signal_pins:
        sys.exit(f"pin_order: {args.def_file} holds no signal pin")
    ports = {port_of(pin["name"]) for pin in signal_pins}

    faults = 0
    for pin in signal_pins:
        if not pin["places"] or len(pin["shapes"]) != len(pin["places"]):
            print(f"pin_order: {pin['name']} is not placed", file=sys.stderr)
            faults += 1
            continue
        for (layer, corners), (x, y, orientation) in zip(pin["shapes"], pin["places"]):
            if orientation != "N":
                print(f"pin_order: {pin['name']} is placed {orientation}, only N is read", file=sys.stderr)
                faults += 1
                continue
            (ax, ay), (bx, by) = corners
            box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
            edge = min(edges, key=lambda candidate: distance_to_edge(box, candidate))
            if distance_to_edge(box, edge) > tolerance:
                print(f"pin_order: {pin['name']} at ({x / um:.3f}, {y / um:.3f}) lies on no edge",
                      file=sys.stderr)
                faults += 1
                continue
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            edge["pins"].append({"name": pin["name"], "direction": pin["direction"].lower(),
                                 "layer": layer, "x": centre[0], "y": centre[1],
                                 "along": centre[1] if edge["vertical"] else centre[0],
                                 "group": group_of(pin["name"], ports)})
    if faults:
        sys.exit(f"pin_order: {faults} pins could not be placed on an edge")

    for edge in edges:
        edge["pins"].sort(key=lambda pin: (pin["along"], bit_key(pin["name"])))

    # Group spans
    spans = defaultdict(list)
    for edge in edges:
        for pin in edge["pins"]:
            spans[(pin["group"], edge["name"])].append(pin)

    lines = []
    title = f"{design} pin order" + (f", {args.revision} revision" if args.revision else "")
    lines.append(f"# {title}")
    lines.append("# Generated by scripts/pin_order.py from the layout's final DEF. Do not edit.")
    lines.append("# Positions are pin centres in um from the die's lower-left corner. Along a")
    lines.append("# vertical edge the pins run from south to north, along a horizontal edge")
    lines.append("# from west to east.")
    lines.append("")
    corners = " ".join(f"({x / um:.3f}, {y / um:.3f})" for x, y in outline)
    lines.append(f"outline  {corners}")
    lines.append(f"pins     {sum(len(edge['pins']) for edge in edges)}")
    lines.append("")
    lines.append("# Groups")
    lines.append(f"{'group':<14} {'edge':<22} {'pins':>5} {'from_um':>10} {'to_um':>10} {'per_um':>7}  layers")
    edge_order = [edge["name"] for edge in edges]
    for (group, edge_name), members in sorted(spans.items(),
                                              key=lambda item: (edge_order.index(item[0][1]),
                                                                min(pin["along"] for pin in item[1]))):
        low = min(pin["along"] for pin in members) / um
        high = max(pin["along"] for pin in members) / um
        density = f"{len(members) / (high - low):.1f}" if high > low else "-"
        layers = ",".join(sorted({pin["layer"] for pin in members}))
        lines.append(f"{group:<14} {edge_name:<22} {len(members):>5} {low:>10.3f} {high:>10.3f} "
                     f"{density:>7}  {layers}")

    for edge in edges:
        if not edge["pins"]:
            continue
        axis, fixed = ("y", "x") if edge["vertical"] else ("x", "y")
        lines.append("")
        lines.append(f"# Edge {edge['name']}: {fixed} = {edge['at'] / um:.3f}, "
                     f"{axis} {edge['low'] / um:.3f} to {edge['high'] / um:.3f}")
        lines.append(f"{'order':>5}  {'pin':<24} {'dir':<6} {'layer':<5} {'x_um':>10} {'y_um':>10}")
        for order, pin in enumerate(edge["pins"], 1):
            lines.append(f"{order:>5}  {pin['name']:<24} {pin['direction']:<6} {pin['layer']:<5} "
                         f"{pin['x'] / um:>10.3f} {pin['y'] / um:>10.3f}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_order: {design}, {sum(len(edge['pins']) for edge in edges)} pins on "
          f"{sum(1 for edge in edges if edge['pins'])} edges, written to {args.out}")


if __name__ == "__main__":
    main()
