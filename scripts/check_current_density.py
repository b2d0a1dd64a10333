#!/usr/bin/env python3
"""Supply current density against the technology's DC limits."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
PAD_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
NETS = ["VDD", "VSS"]
WORST_SHOWN = 3
BIN_UM = 20.0
VIA_REACH_UM = 20.0

# The only layout of the power-grid analysis current file that this check reads
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The LEF's DCCURRENTDENSITY figures are those of the SG13G2 Process Specification (section
# Maximum Current Densities), which hold for 11 years of operation at 105 C. The LEF gives cut
# layers their limit per cut, as that table does, and not per square micron.
LIMIT_TEMPERATURE_C = 105


class CheckError(Exception):
    pass


def say(message):
    print(f"check_current_density: {message}", flush=True)


def read_tech_lef(path):
    """Layers in stack order with their type, minimum width and DC limit, and the fixed vias."""
    if not path.is_file():
        raise CheckError(f"technology LEF {path} not found")
    layers = {}
    order = []
    vias = {}
    current = None
    via = None
    via_layer = None
    skipped = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0].upper()

        # Skip blocks that hold no layer or via of their own
        if skipped is not None:
            if keyword == "END" and len(words) > 1 and words[1] == skipped:
                skipped = None
            continue
        if keyword in ("VIARULE", "PROPERTYDEFINITIONS", "SITE", "MACRO", "NONDEFAULTRULE", "SPACING") and current is None:
            skipped = words[1] if keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") else keyword
            continue

        # Collect the rectangles of a fixed via
        if via is not None:
            if keyword == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif keyword == "LAYER":
                via_layer = words[1]
            elif keyword == "RECT" and via_layer in layers:
                box = tuple(float(value) for value in words[1:5])
                vias[via].setdefault(via_layer, []).append(box)
            continue

        if keyword == "LAYER" and len(words) == 2 and current is None:
            current = words[1]
            layers[current] = {"type": None, "width": None, "limit": None}
            order.append(current)
        elif keyword == "VIA" and len(words) >= 2 and current is None:
            via = words[1]
            vias[via] = {}
            via_layer = None
        elif current and keyword == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current and keyword == "TYPE":
            layers[current]["type"] = words[1].upper()
        elif current and keyword == "WIDTH" and len(words) == 2:
            layers[current]["width"] = float(words[1])
        elif current and keyword == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1].upper() != "AVERAGE":
                raise CheckError(f"{path.name}:{number}: DCCURRENTDENSITY form not read: {raw.strip()}")
            layers[current]["limit"] = float(words[2])
    stack = [name for name in order if layers[name]["type"] in ("ROUTING", "CUT")]
    return layers, stack, vias


def cut_between(stack, layers, lower, upper):
    """The cut layer joining two routing layers, or None when they are not neighbours."""
    if lower not in stack or upper not in stack:
        return None
    low, high = sorted((stack.index(lower), stack.index(upper)))
    if high - low != 2 or layers[stack[low + 1]]["type"] != "CUT":
        return None
    return stack[low + 1]


class ShapeIndex:
    """Rectangles of one layer in coarse bins, for containment queries."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for column in range(math.floor(box[0] / BIN_UM), math.floor(box[2] / BIN_UM) + 1):
            for row in range(math.floor(box[1] / BIN_UM), math.floor(box[3] / BIN_UM) + 1):
                self.bins[(column, row)].append((box, item))

    def containing(self, *points):
        first = points[0]
        found = []
        for box, item in self.bins.get((math.floor(first[0] / BIN_UM), math.floor(first[1] / BIN_UM)), []):
            if all(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3 for x, y in points):
                found.append((box, item))
        return found

    def covering(self, start, end):
        """Rectangles that together cover an axis-aligned segment, such as rails of abutting cells,
        or nothing when some part of it lies outside them."""
        vertical = abs(start[0] - end[0]) < 1e-6
        if not vertical and abs(start[1] - end[1]) > 1e-6:
            return []
        along = 1 if vertical else 0
        low, high = sorted((start[along], end[along]))
        fixed = start[1 - along]
        candidates = {}
        for step in range(math.floor(low / BIN_UM), math.floor(high / BIN_UM) + 1):
            key = (math.floor(fixed / BIN_UM), step) if vertical else (step, math.floor(fixed / BIN_UM))
            for box, item in self.bins.get(key, []):
                if box[1 - along] - 1e-3 <= fixed <= box[3 - along] + 1e-3:
                    candidates[box] = item
        reached = low
        for box in sorted(candidates, key=lambda box: box[along]):
            if box[along] > reached + 1e-3:
                break
            reached = max(reached, box[along + 2])
        return list(candidates.items()) if reached >= high - 1e-3 else []

    def nearest(self, points, reach):
        """The item whose rectangle lies closest to the points, summed over them, within reach."""
        first = points[0]
        span = math.ceil(reach / BIN_UM)
        best = None
        for column in range(math.floor(first[0] / BIN_UM) - span, math.floor(first[0] / BIN_UM) + span + 1):
            for row in range(math.floor(first[1] / BIN_UM) - span, math.floor(first[1] / BIN_UM) + span + 1):
                for box, item in self.bins.get((column, row), []):
                    distance = sum(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) for x, y in points)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, item)
        return best[1] if best else None


def read_pad_pins(path, nets):
    """Supply pin rectangles of each pad cell, by macro and net, with the cell's size."""
    if not path.is_file():
        raise CheckError(f"pad LEF {path} not found")
    macros = {}
    macro = pin = layer = None
    for raw in path.read_text().splitlines():
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "pins": defaultdict(list)}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1].upper() if words[1].upper() in nets else None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and layer:
            macro["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = layer = None
    return {name: macro for name, macro in macros.items() if macro["pins"] and macro["size"]}


def place_box(box, origin, orientation, size):
    """A cell's rectangle in the layout, for a DEF orientation and the cell's placed corner."""
    width, height = size
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in transforms:
        raise CheckError(f"orientation {orientation} is not read")
    corners = [transforms[orientation](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (origin[0] + min(corners[0][0], corners[1][0]), origin[1] + min(corners[0][1], corners[1][1]),
            origin[0] + max(corners[0][0], corners[1][0]), origin[1] + max(corners[0][1], corners[1][1]))


def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in re.split(r";\s*(?=-|\Z)", match.group(1)) if statement.strip()]


def read_def(path, nets, lef_vias, layers):
    """Supply wires as rectangles and supply vias with their cut count, in microns."""
    if not path.is_file():
        raise CheckError(f"layout {path} not found")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # Read the via definitions
    vias = {}
    for name, shapes in lef_vias.items():
        cuts = [layer for layer in shapes if layers[layer]["type"] == "CUT"]
        metals = [layer for layer in shapes if layers[layer]["type"] == "ROUTING"]
        if len(cuts) == 1 and len(metals) == 2:
            vias[name] = {"cut": cuts[0], "count": len(shapes[cuts[0]]),
                          "metal": {layer: shapes[layer] for layer in metals}}
    for statement in def_statements(text, "VIAS"):
        name = statement.split()[1]
        if "+ PATTERN" in statement or "+ POLYGON" in statement:
            raise CheckError(f"{path}: via {name} has a form that this check does not read")
        if "+ VIARULE" in statement:
            fields = {key: [float(value) for value in values.split()]
                      for key, values in re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET) ([-\d\s.]+)", statement)}
            bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement).groups()
            rows, columns = fields["ROWCOL"] if "ROWCOL" in fields else (1, 1)
            width = columns * fields["CUTSIZE"][0] + (columns - 1) * fields["CUTSPACING"][0]
            height = rows * fields["CUTSIZE"][1] + (rows - 1) * fields["CUTSPACING"][1]
            enclosure = fields["ENCLOSURE"]
            origin = fields.get("ORIGIN", [0, 0])
            offset = fields.get("OFFSET", [0, 0, 0, 0])
            metal = {}
            for layer, (dx, dy), (ex, ey) in ((bottom, offset[0:2], enclosure[0:2]), (top, offset[2:4], enclosure[2:4])):
                x, y = origin[0] + dx, origin[1] + dy
                metal[layer] = [((x - width / 2 - ex) / scale, (y - height / 2 - ey) / scale,
                                 (x + width / 2 + ex) / scale, (y + height / 2 + ey) / scale)]
            vias[name] = {"cut": cut, "count": int(rows * columns), "metal": metal}
        else:
            shapes = defaultdict(list)
            for layer, coordinates in re.findall(r"\+ RECT (\S+) ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", statement):
                values = [float(value) / scale for value in re.findall(r"-?\d+", coordinates)]
                shapes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
            cuts = [layer for layer in shapes if layers.get(layer, {}).get("type") == "CUT"]
            if len(cuts) != 1:
                raise CheckError(f"{path}: via {name} is not read")
            vias[name] = {"cut": cuts[0], "count": len(shapes[cuts[0]]),
                          "metal": {layer: boxes for layer, boxes in shapes.items() if layer != cuts[0]}}

    # Read each supply net's wiring
    found = {net: {"wires": defaultdict(ShapeIndex), "vias": defaultdict(ShapeIndex), "placed": [],
                   "wire_count": 0, "via_count": 0} for net in nets}
    for statement in def_statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        if net not in found:
            continue
        grid = found[net]
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", statement)[1:]:
            part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY)\b", part)[0]
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] == "+" and words[1] in ("RECT", "POLYGON"):
                if words[1] == "POLYGON":
                    raise CheckError(f"{path}: {net} has a polygon, which this check does not read")
                layer = words[2]
                values = [float(value) / scale for value in words[3:] if re.fullmatch(r"-?\d+", value)]
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                grid["wires"][layer].add(box, box)
                grid["wire_count"] += 1
                continue
            layer, width = words[0], float(words[1]) / scale
            if "STYLE" in words:
                raise CheckError(f"{path}: {net} uses a wire style, which this check does not read")
            points = []
            index = 2
            via_name = None
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    previous = points[-1] if points else (0.0, 0.0)
                    x = previous[0] if values[0] == "*" else float(values[0]) / scale
                    y = previous[1] if values[1] == "*" else float(values[1]) / scale
                    points.append((x, y))
                    index = close + 1
                elif words[index] == "+":
                    index += 3 if words[index + 1] in ("SHAPE", "MASK") else 2
                elif words[index] in vias:
                    via_name = words[index]
                    index += 1
                    if index < len(words) and words[index] == "DO":
                        raise CheckError(f"{path}: {net} has a via array (DO), which this check does not read")
                else:
                    raise CheckError(f"{path}: {net}: word {words[index]!r} not read in: {part.strip()[:120]}")
            for start, end in zip(points, points[1:]):
                half = width / 2
                box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                       max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                grid["wires"][layer].add(box, box)
                grid["wire_count"] += 1
            if via_name:
                definition = vias[via_name]
                x, y = points[-1]
                placed = {"name": via_name, "at": (x, y), "cut": definition["cut"], "count": definition["count"],
                          "current": 0.0, "rows": 0}
                boxes = [(box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                         for metal in definition["metal"].values() for box in metal]
                for metal, metal_boxes in definition["metal"].items():
                    for box in metal_boxes:
                        moved = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                        grid["wires"][metal].add(moved, moved)
                outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                           max(box[2] for box in boxes), max(box[3] for box in boxes))
                grid["vias"][definition["cut"]].add(outline, placed)
                grid["placed"].append(placed)
                grid["via_count"] += 1
    for net, grid in found.items():
        if grid["wire_count"] == 0:
            raise CheckError(f"{path}: no wiring for {net} in SPECIALNETS")

    # Add the supply rails that run through the pad cells, which the DEF does not draw
    pads = read_pad_pins(PAD_LEF, nets)
    placed_pads = 0
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[2] not in pads:
            continue
        where = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not where:
            raise CheckError(f"{path}: pad {words[1]} is not placed")
        origin = (float(where.group(1)) / scale, float(where.group(2)) / scale)
        macro = pads[words[2]]
        for net, shapes in macro["pins"].items():
            for layer, box in shapes:
                placed = place_box(box, origin, where.group(3), macro["size"])
                found[net]["wires"][layer].add(placed, placed)
        placed_pads += 1
    for grid in found.values():
        grid["pad_count"] = placed_pads
    return found


def read_currents(path):
    if not path.is_file():
        raise CheckError(f"current file {path} not found")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise CheckError(f"{path}: columns {header} are not the ones this check reads ({', '.join(COLUMNS)})")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                yield (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: not a number in {row}")


def check_net(net, path, grid, layers, stack):
    """Judge every wire segment and every via of one supply net."""
    results = defaultdict(list)
    counts = defaultdict(int)
    estimated = defaultdict(int)
    rows = 0
    for layer0, x0, y0, layer1, x1, y1, amperes in read_currents(path):
        rows += 1
        milliamps = abs(amperes) * 1e3
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                raise CheckError(f"{path}: row {rows}: {layer} is not a routing layer of the technology LEF")
        where = f"({x0:.2f}, {y0:.2f})"
        if layer0 == layer1:
            limit = layers[layer0]["limit"]
            if limit is None:
                raise CheckError(f"the technology LEF gives {layer0} no DC current limit")

            # Take the narrowest shape that holds the whole segment
            # The limit is taken as the density times the width at every width, which is stricter than
            # the specification's fixed current for lines narrower than 0.3 to 0.36 um.
            horizontal = abs(y0 - y1) < 1e-6
            vertical = abs(x0 - x1) < 1e-6
            widths = []
            shapes = grid["wires"][layer0].containing((x0, y0), (x1, y1))
            if not shapes:
                shapes = grid["wires"][layer0].covering((x0, y0), (x1, y1))
            for box, _ in shapes:
                across_y, across_x = box[3] - box[1], box[2] - box[0]
                widths.append(across_y if horizontal else across_x if vertical else min(across_x, across_y))
            if widths:
                width = min(widths)
            else:
                # A segment into a cell or macro pin has no shape of the net: judge it at the minimum width.
                width = layers[layer0]["width"]
                if width is None:
                    raise CheckError(f"the technology LEF gives {layer0} no width")
                estimated[layer0] += 1
            counts[layer0] += 1
            results[layer0].append((milliamps / width, limit, f"{where} to ({x1:.2f}, {y1:.2f}), {milliamps:.4g} mA in {width:.3g} um"))
        else:
            cut = cut_between(stack, layers, layer0, layer1)
            if cut is None:
                raise CheckError(f"{path}: row {rows}: {layer0} and {layer1} are not joined by one cut layer")
            vias = [item for _, item in grid["vias"][cut].containing((x0, y0), (x1, y1))]
            if not vias:
                # The solver can join a via to the next node of a stripe, a few microns outside the via.
                near = grid["vias"][cut].nearest(((x0, y0), (x1, y1)), VIA_REACH_UM)
                vias = [near] if near else []
            if vias:
                # Add the current to the via with the fewest cuts that holds both nodes
                chosen = min(vias, key=lambda via: via["count"])
                chosen["current"] += milliamps
                chosen["rows"] += 1
            else:
                # A node pair under no via of the net is judged as a single cut.
                estimated[cut] += 1
                counts[cut] += 1
                results[cut].append((milliamps, layers[cut]["limit"], f"{where}, no via of the net found, taken as one cut"))
    if rows == 0:
        raise CheckError(f"{path} has no rows")
    for placed in grid["placed"]:
        if placed["rows"] == 0:
            continue
        limit = layers[placed["cut"]]["limit"]
        if limit is None:
            raise CheckError(f"the technology LEF gives {placed['cut']} no DC current limit")
        counts[placed["cut"]] += 1
        per_cut = placed["current"] / placed["count"]
        results[placed["cut"]].append((per_cut, limit, f"({placed['at'][0]:.2f}, {placed['at'][1]:.2f}), "
                                       f"{placed['current']:.4g} mA in {placed['count']} cuts of {placed['name']}"))
    return rows, results, counts, estimated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/signoff/mashamo_met",
                        help="sign-off output folder holding ir/NET.current.csv and layout/final.def")
    parser.add_argument("--lef", default=str(TECH_LEF), help="technology LEF")
    parser.add_argument("--def", dest="layout", help="layout DEF (default: FOLDER/layout/final.def)")
    args = parser.parse_args()

    folder = Path(args.folder)
    over = []
    try:
        layers, stack, lef_vias = read_tech_lef(Path(args.lef))
        limited = [name for name in stack if layers[name]["limit"] is not None]
        say(f"technology LEF {args.lef}: DC limits on {len(limited)} layers")
        say(f"limits are DCCURRENTDENSITY AVERAGE, rated for {LIMIT_TEMPERATURE_C} C, "
            "in mA per um of width for wires and mA per cut for vias")
        layout = Path(args.layout) if args.layout else folder / "layout" / "final.def"
        say(f"reading supply wiring from {layout}")
        grids = read_def(layout, NETS, lef_vias, layers)
        for net in NETS:
            grid = grids[net]
            path = folder / "ir" / f"{net}.current.csv"
            say(f"{net}: {grid['wire_count']} wire shapes, {grid['via_count']} vias and the rails of "
                f"{grid['pad_count']} pad cells, reading {path}")
            rows, results, counts, estimated = check_net(net, path, grid, layers, stack)
            say(f"{net}: {rows} current rows")
            print(f"  {'layer':10} {'items':>8} {'worst':>12} {'limit':>8} {'use':>7}  unit")
            for layer in stack:
                if layer not in results:
                    continue
                entries = sorted(results[layer], key=lambda entry: entry[0] / entry[1], reverse=True)
                unit = "mA/cut" if layers[layer]["type"] == "CUT" else "mA/um"
                worst, limit, _ = entries[0]
                print(f"  {layer:10} {counts[layer]:>8} {worst:>12.4g} {limit:>8.3g} {100 * worst / limit:>6.1f}%  {unit}")
                for value, limit, text in entries[:WORST_SHOWN]:
                    print(f"    {value:.4g} {unit}, margin {limit - value:.4g} ({100 * (1 - value / limit):.1f}%) at {text}")
                if estimated[layer]:
                    print(f"    {estimated[layer]} of them judged without a net shape (minimum width or one cut)")
                over += [(net, layer, value, limit, text) for value, limit, text in entries if value > limit]
    except CheckError as error:
        print(f"CURRENT DENSITY FAIL: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"CURRENT DENSITY FAIL: the check stopped on {type(error).__name__}: {error}", flush=True)
        return 1
    if over:
        for net, layer, value, limit, text in over[:20]:
            say(f"over the limit: {net} {layer} {value:.4g} against {limit:.3g} at {text}")
        print(f"CURRENT DENSITY FAIL: {len(over)} segments or vias over the DC limit", flush=True)
        return 1
    print(f"CURRENT DENSITY PASS: every segment and via of {' and '.join(NETS)} within the DC limits at "
          f"{LIMIT_TEMPERATURE_C} C", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
