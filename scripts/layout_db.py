# ============================================================================
# layout_db.py : LEF and DEF reader for the project's checks
# ============================================================================

import glob
import os
import re
import sys


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = []


def kit_lef_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
    if not files:
        raise CheckError(f"no ASAP7 LEF under {flow_home}/platforms/asap7/lef")
    return files


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF not found: {path}")
        master = None
        site = None
        pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[0] == "END":
                    site = None
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    master.pins[pin]["use"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] == "RECT" and master.pins[pin]["use"] == "SIGNAL":
                    master.pin_rects.append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif in_port and words[0] == "END":
                    in_port = False
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.instances = {}
        self.ports = {}
        self.nets = {}
        self.blockages = []


def sections(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
    if not found:
        return []
    return [item.strip() for item in found.group(1).split(";") if item.strip()]


def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF not found: {path}")
    with open(path) as handle:
        text = handle.read()
    design = Design()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    design.units = float(units.group(1))
    scale = 1.0 / design.units

    die = re.search(r"DIEAREA(.*?);", text, re.S)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    corners = [(x * scale, y * scale) for x, y in points(die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design.die = corners

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in row.groups()[1:])
        design.rows.append((site, x * scale, y * scale, count_x, count_y, step_x * scale, step_y * scale))

    for item in sections(text, "COMPONENTS"):
        words = item.split()
        if words[0] != "-":
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        design.instances[words[1]] = {
            "master": words[2],
            "placed": bool(placed),
            "x": float(placed.group(2)) * scale if placed else 0.0,
            "y": float(placed.group(3)) * scale if placed else 0.0,
            "orient": placed.group(4) if placed else "",
            "halo": tuple(float(value) * scale for value in halo.groups()) if halo else None,
        }

    for item in sections(text, "PINS"):
        words = item.split()
        if words[0] != "-":
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        design.ports[words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "net": net.group(1) if net else words[1],
            "x": float(placed.group(2)) * scale if placed else None,
            "y": float(placed.group(3)) * scale if placed else None,
        }

    for item in sections(text, "NETS"):
        words = item.split()
        if words[0] != "-":
            continue
        body = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)", item)[0]
        design.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    for item in sections(text, "BLOCKAGES"):
        if "PLACEMENT" in item and "PARTIAL" not in item and "SOFT" not in item:
            for match in re.finditer(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", item):
                (x0, y0), (x1, y1) = points(match.group(1))
                design.blockages.append((x0 * scale, y0 * scale, x1 * scale, y1 * scale))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def footprint(instance, master):
    width, height = master.width, master.height
    if instance["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (instance["x"], instance["y"], instance["x"] + width, instance["y"] + height)


def row_boxes(design, sites):
    if not design.rows:
        raise CheckError("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF")
        width, height = sites[site]
        boxes.append((x, y, x + count_x * width, y + count_y * height))
    return boxes


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def report(results):
    failed = 0
    for name, figure, verdict in results:
        print(f"{name:<28} {figure:<44} {'PASS' if verdict else 'FAIL'}")
        failed += 0 if verdict else 1
    return failed


def run(main):
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
