#!/usr/bin/env python3
"""Pad list and board timing sheet."""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = Path(__file__).resolve().with_name("pad_sheet.tcl")

PADS_PER_SIDE = 16
MODES = ["func", "shift"]
CORNER_ROLES = ["slow", "fast"]
SIDES = ["max", "min"]
SCAN_PINS = re.compile(r"/(SCD|SCE)$")

# Package order: pin 1 at the top of the west side, counter-clockwise seen from above
COUNTING = [("west", "y", True), ("south", "x", False), ("east", "y", False), ("north", "x", True)]

SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "core supply"),
    "sg13g2_IOPadVss": ("VSS", "core ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "I/O supply"),
    "sg13g2_IOPadIOVss": ("IOVSS", "I/O ground"),
}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


SAMPLE = bus("smp_data", 12) + ["smp_mark"]
RECORD = bus("rec_data", 8) + ["rec_parity", "rec_valid", "rec_epoch_irq"]
HOST = ["spi_cs_n", "spi_mosi", "spi_miso"]
SCAN = bus("smp_data", 8) + bus("rec_data", 8) + ["scan_en"]
TESTER = ["smp_data[8]", "smp_data[9]", "smp_data[10]", "smp_data[11]", "smp_mark", "spi_cs_n", "spi_mosi",
          "rec_parity", "rec_valid", "rec_epoch_irq", "spi_miso"]

CLOCK_NOTE = "not timed: clock pin, no data check"
RESET_NOTE = "not timed: asynchronous, the SDC drops hold and removal, release through the synchronizers (crossings)"
TEST_RESET_NOTE = "not timed: the SDC drops hold and removal, the tester changes rst_n only with the shift clock stopped"
STRAP_NOTE = "not timed: held constant by case analysis"

# Board timing rows: label, ports, modes, reference clock, budget kinds, endpoint filter, notes for absent figures
INTERFACES = [
    dict(label="Sample bus", shown="smp_data[11:0], smp_mark", ports={"func": SAMPLE}, clock="clk_smp",
         budget={"delays"}, endpoints="functional", notes={}),
    dict(label="Record bus", shown="rec_data[7:0], rec_parity, rec_valid, rec_epoch_irq", ports={"func": RECORD},
         clock="clk_rec", budget={"delays"}, endpoints=None, notes={}),
    dict(label="SPI", shown="spi_cs_n, spi_mosi, spi_miso", ports={"func": HOST}, clock="clk_spi",
         budget={"delays", "bounds"}, endpoints=None, notes={}),
    dict(label="Core clock", shown="clk_core", ports={"func": ["clk_core"], "shift": ["clk_core"]}, clock=None,
         budget={"period"}, endpoints=None, notes={"max": CLOCK_NOTE, "min": CLOCK_NOTE}),
    dict(label="Sample clock", shown="clk_smp", ports={"func": ["clk_smp"]}, clock=None, budget={"period"},
         endpoints=None, notes={"max": CLOCK_NOTE, "min": CLOCK_NOTE}),
    dict(label="SPI clock", shown="clk_spi", ports={"func": ["clk_spi"]}, clock=None, budget={"period"},
         endpoints=None, notes={"max": CLOCK_NOTE, "min": CLOCK_NOTE}),
    dict(label="Record clock", shown="clk_rec", ports={"func": ["clk_rec"], "shift": ["clk_rec"]}, clock=None,
         budget={"period"}, endpoints=None,
         notes={"max": "not timed: forwarded clock, see the record bus skew",
                "min": "not timed: forwarded clock, see the record bus skew"}),
    dict(label="Reset", shown="rst_n", ports={"func": ["rst_n"]}, clock=None, budget={"bounds"}, endpoints=None,
         notes={"min": RESET_NOTE}),
    dict(label="Sample bus into the chain heads' scan data pins", shown="smp_data[7:0]",
         ports={"func": bus("smp_data", 8)}, clock=None, budget={"bounds"}, endpoints="scan data",
         notes={"min": "not timed: the SDC replaces hold by the bound, the shift mode times these paths"}),
    dict(label="Scan shift and capture", shown="smp_data[7:0], rec_data[7:0], scan_en", ports={"shift": SCAN},
         clock="clk_core", budget={"delays"}, endpoints=None, notes={}),
    dict(label="Other tester pins", shown="smp_data[11:8], smp_mark, spi_cs_n, spi_mosi, rec_parity, rec_valid, "
         "rec_epoch_irq, spi_miso", ports={"shift": TESTER}, clock="clk_core", budget={"delays"}, endpoints=None,
         notes={}),
    dict(label="Reset in test mode", shown="rst_n", ports={"shift": ["rst_n"]}, clock=None, budget={"bounds"},
         endpoints=None, notes={"min": TEST_RESET_NOTE}),
    dict(label="Straps", shown="test_mode, scan_en", ports={"func": ["test_mode", "scan_en"], "shift": ["test_mode"]},
         clock=None, budget={"case"}, endpoints=None, notes={"max": STRAP_NOTE, "min": STRAP_NOTE}),
]


class SheetError(Exception):
    pass


def progress(message):
    print(f"pad_sheet: {message}", flush=True)


def need(path, what):
    if not path.is_file():
        raise SheetError(f"missing {what}: {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SheetError(f"{where}: cannot read '{text}' as a number") from None


def plain(name):
    return name.replace("\\/", "/").replace("\\[", "[").replace("\\]", "]")


def shown_path(path):
    parts = Path(path).resolve().parts
    return "/".join(parts[parts.index("build"):]) if "build" in parts else Path(path).name


def ns(value):
    return f"{value:.3f}"


def short(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def um(value):
    return f"{value:.1f}"


# Database

def read_ring(odb, work):
    ring_file = work / "ring.tsv"
    environment = dict(os.environ, PAD_SHEET_ODB=str(odb), PAD_SHEET_OUT=str(ring_file))
    command = ["openroad", "-no_init", "-threads", "1", "-exit", str(TCL)]
    progress(f"reading {odb} with openroad")
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not ring_file.is_file():
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        raise SheetError(f"openroad could not read {odb} (exit {result.returncode}):\n{tail}")

    die, instances, pins, ports, ended = None, {}, {}, {}, False
    for line_number, line in enumerate(ring_file.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{ring_file}:{line_number}"
        kind = fields[0]
        if kind == "die" and len(fields) == 5:
            die = [number(field, where) for field in fields[1:]]
        elif kind == "inst" and len(fields) == 10:
            name = plain(fields[1])
            instances[name] = dict(master=fields[2], type=fields[3], orient=fields[4], status=fields[5],
                                   box=[number(field, where) for field in fields[6:]])
        elif kind == "pin" and len(fields) == 5:
            pins.setdefault(plain(fields[1]), {})[fields[2]] = (plain(fields[3]), fields[4])
        elif kind == "port" and len(fields) == 5:
            ports[plain(fields[1])] = dict(net=plain(fields[2]), direction=fields[3].lower(), type=fields[4])
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise SheetError(f"{where}: cannot parse '{line}'")
    if not ended or die is None:
        raise SheetError(f"{ring_file} ends early")
    return die, instances, pins, ports


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest_side(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def edge_distance(point, side, die):
    return {"west": point[0] - die[0], "east": die[2] - point[0], "south": point[1] - die[1],
            "north": die[3] - point[1]}[side]


def build_pads(die, instances, pins, ports):
    cells = {name: item for name, item in instances.items() if item["type"] in
             {"PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"}}
    corners = [name for name, item in instances.items() if item["master"] == "sg13g2_Corner"]
    progress(f"found {len(cells)} pad cells and {len(corners)} corner cells")
    if len(cells) != 4 * PADS_PER_SIDE:
        raise SheetError(f"{len(cells)} pad cells in the database, {4 * PADS_PER_SIDE} expected")
    if len(corners) != 4:
        raise SheetError(f"{len(corners)} corner cells in the database, 4 expected")

    by_net = {port["net"]: name for name, port in ports.items() if port["type"] == "SIGNAL"}
    pads = []
    for name, cell in cells.items():
        if not name.endswith("/u_cell"):
            raise SheetError(f"pad cell {name} is not inside a pad wrapper")
        wrapper = name[:-len("/u_cell")]
        bond = instances.get(f"{wrapper}/u_bond")
        if bond is None or bond["master"] != "bondpad_70x70":
            raise SheetError(f"no bondpad_70x70 in pad wrapper {wrapper}")
        for item, label in ((cell, name), (bond, f"{wrapper}/u_bond")):
            if item["status"] not in {"PLACED", "FIRM", "LOCKED", "COVER"}:
                raise SheetError(f"{label} is not placed ({item['status']})")
        bond_net = pins.get(f"{wrapper}/u_bond", {}).get("pad", ("-", "-"))[0]

        if cell["master"] in SUPPLIES:
            net, direction = SUPPLIES[cell["master"]]
            if bond_net != net:
                raise SheetError(f"bond pad of {wrapper} is on {bond_net}, its {cell['master']} needs {net}")
            signal = net
        else:
            pad_net = pins.get(name, {}).get("pad", ("-", "-"))[0]
            signal = by_net.get(pad_net)
            if signal is None:
                raise SheetError(f"pad pin of {name} reaches no port (net {pad_net})")
            if bond_net != pad_net:
                raise SheetError(f"bond pad of {wrapper} is on {bond_net}, not on the pad net {pad_net}")
            direction = {"PAD_INPUT": "in", "PAD_OUTPUT": "out"}.get(cell["type"])
            if direction is None or direction != {"input": "in", "output": "out"}.get(ports[signal]["direction"]):
                raise SheetError(f"{name} ({cell['type']}) does not match the direction of port {signal}")

        side = nearest_side(cell["box"], die)
        cell_x, cell_y = centre(cell["box"])
        bond_x, bond_y = centre(bond["box"])
        # Check that the bond pad overlaps its own pad cell on the die edge side
        overlap = all(bond["box"][axis] < cell["box"][axis + 2] and cell["box"][axis] < bond["box"][axis + 2]
                      for axis in (0, 1))
        outward = edge_distance((bond_x, bond_y), side, die) < edge_distance((cell_x, cell_y), side, die)
        if not overlap or not outward or nearest_side(bond["box"], die) != side:
            raise SheetError(f"bond pad of {wrapper} does not overlap the {side} edge of its pad cell")
        pads.append(dict(wrapper=wrapper, cell=cell["master"], signal=signal, direction=direction, side=side,
                         cell_centre=(cell_x, cell_y), bond=(bond_x, bond_y)))

    missing = sorted(name for name, port in ports.items() if port["type"] == "SIGNAL" and
                     name not in {pad["signal"] for pad in pads})
    if missing:
        raise SheetError(f"ports without a pad: {', '.join(missing)}")
    return pads


def bond_pad_size(instances):
    sizes = {(round(item["box"][2] - item["box"][0], 3), round(item["box"][3] - item["box"][1], 3))
             for item in instances.values() if item["master"] == "bondpad_70x70"}
    if len(sizes) != 1 or len(set(next(iter(sizes)))) != 1:
        raise SheetError(f"bond pads are not all one square size: {sorted(sizes)}")
    return short(next(iter(sizes))[0])


def number_pins(pads, die):
    ordered = []
    for side, axis, descending in COUNTING:
        on_side = [pad for pad in pads if pad["side"] == side]
        if len(on_side) != PADS_PER_SIDE:
            raise SheetError(f"{len(on_side)} pads on the {side} side, {PADS_PER_SIDE} expected")
        index = 0 if axis == "x" else 1
        on_side.sort(key=lambda pad: pad["cell_centre"][index], reverse=descending)
        for position, pad in enumerate(on_side, 1):
            pad["position"] = position
        ordered.extend(on_side)
    for pin, pad in enumerate(ordered, 1):
        pad["pin"] = pin

    # Check the numbering against the positions: angles about the die centre rise within one turn
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    angles = [math.degrees(math.atan2(pad["bond"][1] - middle_y, pad["bond"][0] - middle_x)) for pad in ordered]
    turned = [(angle - angles[0]) % 360.0 for angle in angles]
    if any(later <= earlier for earlier, later in zip(turned, turned[1:])):
        raise SheetError("pin numbers do not run counter-clockwise around the die")
    top_west = max((pad for pad in ordered if pad["side"] == "west"), key=lambda pad: pad["bond"][1])
    if top_west["pin"] != 1:
        raise SheetError("pin 1 is not the top pad of the west side")
    progress(f"numbering checked: pin 1 is {ordered[0]['signal']} at the top of the west side, "
             f"angles rise counter-clockwise over {turned[-1]:.1f} degrees to pin {len(ordered)}")
    return ordered


def read_chains(path, ports):
    progress(f"reading {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
        found = {chain["scan_in"]: chain for chain in chains}
        for chain in chains:
            missing = [key for key in ("name", "scan_out", "length", "cells") if key not in chain]
            if missing or not chain["cells"] or "inst" not in chain["cells"][0] or "inst" not in chain["cells"][-1]:
                raise KeyError(", ".join(missing) or "cells")
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise SheetError(f"{path}: cannot read the scan chains ({error})") from None
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in ports:
                raise SheetError(f"{path}: {chain['name']} names {port}, which is no port of the database")
    return found


# Sign-off report

def corner_names(signoff):
    timing = signoff / "timing"
    if not timing.is_dir():
        raise SheetError(f"missing sign-off timing section: {timing}")
    names = {}
    for mode in MODES:
        folder = timing / mode
        if not folder.is_dir():
            raise SheetError(f"missing sign-off timing section for mode {mode}: {folder}")
        for role in CORNER_ROLES:
            found = sorted(item.name for item in folder.iterdir() if item.is_dir() and item.name.startswith(role + "_"))
            if len(found) != 1:
                raise SheetError(f"{folder}: {len(found)} {role} corners found, one expected")
            if names.setdefault(role, found[0]) != found[0]:
                raise SheetError(f"the {role} corner is {names[role]} in one mode and {found[0]} in another")
    return names


def read_sta(path):
    progress(f"reading {path}")
    table = dict(slacks=[], ports={}, clocks={}, sdc=[], worst={})
    ended = False
    with path.open() as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in {"0", "1"}:
                    raise SheetError(f"{where}: cannot parse slack row '{line.strip()}'")
                table["slacks"].append(dict(side=fields[1], role=fields[2], slack=number(fields[4], where),
                                            end=fields[5], start=fields[6]))
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in {"input", "output", "tristate", "bidirect"}:
                    raise SheetError(f"{where}: cannot parse port row '{line.strip()}'")
                pads = [field.split(" ", 1)[1] for field in fields[6:] if field.startswith("pad ")]
                table["ports"][fields[1]] = dict(direction=fields[2], pads=pads)
            elif kind == "clock":
                if len(fields) < 4:
                    raise SheetError(f"{where}: cannot parse clock row '{line.strip()}'")
                table["clocks"][fields[1]] = number(fields[2], where)
            elif kind == "sdc":
                table["sdc"].append(fields[1:])
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in SIDES:
                    raise SheetError(f"{where}: cannot parse worst row '{line.strip()}'")
                table["worst"][fields[1]] = number(fields[2], where)
            elif kind == "end":
                ended = True
    if not ended:
        raise SheetError(f"{path} ends early, without its end row")
    for key in ("slacks", "ports", "clocks", "sdc"):
        if not table[key]:
            raise SheetError(f"{path} holds no {key} rows")
    if set(table["worst"]) != set(SIDES):
        raise SheetError(f"{path} lacks the worst setup or hold row")
    return table


def port_delays(table, where):
    delays = {}
    for fields in table["sdc"]:
        if fields[0] not in {"set_input_delay", "set_output_delay"}:
            continue
        match = re.fullmatch(r"(set_\w+_delay)\t(-?[\d.]+)\t-clock\tclocks:(\S+)\t-(min|max)\t.*\tports:(\S+)",
                             "\t".join(fields))
        if not match:
            raise SheetError(f"{where}: cannot parse SDC row '{' '.join(fields)}'")
        kind, value, clock, side, port = match.groups()
        delays.setdefault(port, {})[side] = (kind.split("_")[1], clock, float(value))
    return delays


def port_loads(table, where):
    loads, drivers = {}, {}
    for fields in table["sdc"]:
        if fields[0] == "set_load":
            if len(fields) != 4 or not fields[3].startswith("ports:"):
                raise SheetError(f"{where}: cannot parse SDC row '{' '.join(fields)}'")
            loads[fields[3][len("ports:"):]] = number(fields[2], where) / 1000.0
        elif fields[0] == "set_driving_cell":
            if "-lib_cell" not in fields or not fields[-1].startswith("ports:"):
                raise SheetError(f"{where}: cannot parse SDC row '{' '.join(fields)}'")
            drivers[fields[-1][len("ports:"):]] = fields[fields.index("-lib_cell") + 1]
    return loads, drivers


def port_bounds(table, where):
    bounds = []
    for fields in table["sdc"]:
        if fields[0] != "set_max_delay":
            continue
        if "-from" not in fields:
            raise SheetError(f"{where}: cannot parse SDC row '{' '.join(fields)[:200]}'")
        sources = re.findall(r"ports:([^\s{}]+)", fields[fields.index("-from") + 1])
        target = fields[fields.index("-to") + 1] if "-to" in fields else ""
        if sources:
            bounds.append(dict(ports=set(sources), to=target, value=number(fields[-1], where)))
    return bounds


def case_values(table):
    return {fields[2][len("ports:"):]: fields[1] for fields in table["sdc"]
            if fields[0] == "set_case_analysis" and len(fields) == 3 and fields[2].startswith("ports:")}


def split_paths(path):
    text = need(path, "sign-off timing report").read_text()
    blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    if not blocks:
        raise SheetError(f"{path} holds no paths")
    return blocks


LINE = re.compile(r"^\s*(?:\d+\s+)?((?:-?\d+\.\d+\s+)+)(?:[v^]\s+)?(\S.*?)\s*$")


def record_path(block, where):
    header = dict(re.findall(r"^(Endpoint|Path Group|Path Type): (.*)$", block, re.M))
    endpoint = re.match(r"(\S+) \(output port clocked by (\S+)\)", header.get("Endpoint", ""))
    if not endpoint or "Path Type" not in header:
        raise SheetError(f"{where}: cannot read the endpoint of a {header.get('Path Group')} path")
    port, clock = endpoint.groups()
    values, section = {}, "data"
    for line in block.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        numbers = [float(item) for item in match.group(1).split()]
        text = match.group(2)
        if text == "data arrival time":
            values.setdefault("arrival", numbers[-1])
            section = "required"
        elif text == "data required time":
            values.setdefault("required", numbers[-1])
        elif re.fullmatch(r"slack \((MET|VIOLATED)\)", text):
            values["slack"] = numbers[-1]
        elif re.fullmatch(r"clock \S+ \((rise|fall) edge\)", text):
            values.setdefault(f"{section}_edge", numbers[-1])
        elif section == "required" and text == f"{clock} (out)":
            values["clock_arrival"] = numbers[-1]
        elif section == "required" and text in {"clock reconvergence pessimism", "clock uncertainty",
                                                "output external delay"}:
            values[text] = numbers[0]
    for key in ("data_edge", "arrival", "required_edge", "clock_arrival", "clock uncertainty",
                "output external delay", "required", "slack"):
        if key not in values:
            raise SheetError(f"{where}: the path to {port} lacks its {key.replace('_', ' ')} line")
    credit = values.get("clock reconvergence pessimism", 0.0)
    required = values["clock_arrival"] + values["clock uncertainty"] + credit + values["output external delay"]
    setup = header["Path Type"] == "max"
    slack = required - values["arrival"] if setup else values["arrival"] - required
    if abs(required - values["required"]) > 0.0006 or abs(slack - values["slack"]) > 0.0006:
        raise SheetError(f"{where}: the path to {port} does not add up to its required time and slack")
    skew = (values["arrival"] - values["data_edge"]) - (values["clock_arrival"] - values["required_edge"]) - credit
    return dict(port=port, clock=clock, slack=values["slack"], skew=skew, credit=credit,
                data=values["arrival"] - values["data_edge"], clock_delay=values["clock_arrival"] - values["required_edge"])


def record_skew(folder, tables, corner):
    result = {}
    for side, report in (("max", "setup.rpt"), ("min", "hold.rpt")):
        path = folder / report
        paths = []
        for block in split_paths(path):
            if re.search(r"^Path Group: clk_rec$", block, re.M):
                paths.append(record_path(block, path))
        if not paths:
            raise SheetError(f"{path} holds no clk_rec path")
        worst = min(paths, key=lambda item: item["slack"])
        listed = [row for row in tables[("func", corner)]["slacks"] if row["side"] == side and row["end"] in RECORD]
        if not listed or abs(min(row["slack"] for row in listed) - worst["slack"]) > 0.0006:
            raise SheetError(f"{path}: the worst clk_rec path is not the worst record output of sta.tsv")
        result[side] = worst
        progress(f"{report} at {corner}: {worst['port']} data {worst['data']:.4f} ns, clk_rec "
                 f"{worst['clock_delay']:.4f} ns, reconvergence {worst['credit']:+.4f} ns, skew {worst['skew']:+.4f} ns")
    return result


def check_report(report, odb, tables):
    try:
        verdict = report["verdict"]
        inputs = report["inputs"]
        figures = report["figures"]
    except (KeyError, TypeError):
        raise SheetError("report.json lacks its verdict, inputs or figures") from None
    digest = inputs.get("build/flow/final.odb")
    if digest is None:
        raise SheetError("report.json does not list build/flow/final.odb among its inputs")
    progress(f"hashing {odb}")
    hasher = hashlib.sha256()
    with odb.open("rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(chunk)
    if hasher.hexdigest() != digest:
        raise SheetError(f"{odb} is not the database that this sign-off run judged (sha256 differs)")
    for (mode, corner), table in tables.items():
        for side, word in (("max", "setup"), ("min", "hold")):
            key = f"{word}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise SheetError(f"report.json lacks the figure {key}")
            if abs(figures[key] - table["worst"][side]) > 1e-5:
                raise SheetError(f"report.json gives {key} = {figures[key]}, sta.tsv {table['worst'][side]}")
    progress(f"report.json agrees with the timing files, verdict {verdict}")
    return verdict


def check_ports(pads, tables):
    wrappers = {pad["signal"]: pad["wrapper"] for pad in pads if pad["direction"] in {"in", "out"}}
    for (mode, corner), table in tables.items():
        for signal, wrapper in wrappers.items():
            port = table["ports"].get(signal)
            if port is None:
                raise SheetError(f"the sign-off timing of {mode} at {corner} has no port {signal}")
            if f"{wrapper}/u_cell/pad" not in port["pads"]:
                raise SheetError(f"sign-off places port {signal} on {port['pads']}, the database on {wrapper}")
    progress(f"{len(wrappers)} signal ports agree between the database and the sign-off timing")


def check_chains(chains, tables, corners):
    for port, chain in chains.items():
        head, tail = chain["cells"][0]["inst"], chain["cells"][-1]["inst"]
        for corner in corners.values():
            rows = tables[("shift", corner)]["slacks"]
            if not any(row["start"] == port and row["end"].startswith(head + "/") for row in rows):
                raise SheetError(f"no shift path from {port} to the head of {chain['name']} ({head}) at {corner}")
            if not any(row["end"] == chain["scan_out"] and row["start"].startswith(tail + "/") for row in rows):
                raise SheetError(f"no shift path from the end of {chain['name']} ({tail}) to {chain['scan_out']}")
    progress(f"{len(chains)} scan chains agree with the shift-mode paths")


# Sheet

def chain_name(chain):
    return re.sub(r"^chain(\d+)$", r"chain \1", chain["name"])


def test_use(signal, chains):
    by_out = {chain["scan_out"]: chain for chain in chains.values()}
    if signal in chains:
        return f"scan input of {chain_name(chains[signal])} ({chains[signal]['length']:,} flops)"
    if signal in by_out:
        return f"scan output of {chain_name(by_out[signal])}"
    return {"test_mode": "strap, test mode", "scan_en": "strap, scan shift enable", "clk_core": "shift clock",
            "rst_n": "reset, drives every asynchronous reset"}.get(signal, "none")


def drive(pad):
    match = re.search(r"Out(\d+)mA", pad["cell"])
    return f"{match.group(1)} mA" if match else "none"


def slack_cell(interface, tables, corner, side):
    rows = []
    for mode, ports in interface["ports"].items():
        names = set(ports)
        for row in tables[(mode, corner)]["slacks"]:
            if row["side"] != side:
                continue
            if row["start"] not in names and row["end"] not in names:
                continue
            if interface["endpoints"] == "functional" and SCAN_PINS.search(row["end"]):
                continue
            if interface["endpoints"] == "scan data" and not row["end"].endswith("/SCD"):
                continue
            rows.append(row)
    if not rows:
        if side not in interface["notes"]:
            raise SheetError(f"no sign-off {'setup' if side == 'max' else 'hold'} figure at {corner} for "
                             f"{interface['label']} ({interface['shown']})")
        return interface["notes"][side]
    worst = min(rows, key=lambda row: row["slack"])
    names = set().union(*interface["ports"].values())
    port = worst["start"] if worst["start"] in names else worst["end"]
    return f"{ns(worst['slack'])} ({port})"


def budget_cell(interface, tables, corners):
    parts = []
    for mode, ports in interface["ports"].items():
        table = tables[(mode, corners["slow"])]
        where = f"timing/{mode}/{corners['slow']}/sta.tsv"
        suffix = f" ({mode})" if len(interface["ports"]) > 1 else ""
        if "delays" in interface["budget"]:
            delays = port_delays(table, where)
            grouped = {}
            for port in ports:
                if set(delays.get(port, {})) != {"min", "max"}:
                    raise SheetError(f"{where}: port {port} lacks its minimum or maximum delay")
                (kind, clock, high), (_, _, low) = delays[port]["max"], delays[port]["min"]
                if clock != interface["clock"]:
                    raise SheetError(f"{where}: port {port} is timed against {clock}, not {interface['clock']}")
                grouped.setdefault((kind, high, low), []).append(port)
            for (kind, high, low), members in sorted(grouped.items()):
                alike = sum(key[0] == kind for key in grouped) == 1
                label = f"{kind} delay" if alike else f"{kind} delay of {', '.join(members)}"
                parts.append(f"{label} {short(high)} ns max, {short(low)} ns min{suffix}")
        if "bounds" in interface["budget"]:
            for bound in port_bounds(table, where):
                if not bound["ports"] & set(ports):
                    continue
                if interface["endpoints"] == "scan data" and "/SCD" not in bound["to"]:
                    continue
                if interface["endpoints"] != "scan data" and "/SCD" in bound["to"]:
                    continue
                sources = ", ".join(sorted(bound["ports"] & set(ports))) if len(bound["ports"]) < 4 \
                    else "each pin"
                target = " into clk_core" if bound["to"] == "clocks:clk_core" else \
                    " to the scan data pins" if "/SCD" in bound["to"] else ""
                parts.append(f"max delay {short(bound['value'])} ns from {sources}{target}{suffix}")
        if "period" in interface["budget"]:
            for port in ports:
                found = [value for name, value in table["clocks"].items() if name == port]
                if not found:
                    raise SheetError(f"{where}: no clock {port}")
                parts.append(f"period {short(found[0])} ns{suffix}")
        if "case" in interface["budget"]:
            values = case_values(table)
            for port in ports:
                if port not in values:
                    raise SheetError(f"{where}: no case analysis on {port}")
                parts.append(f"{port} held at {values[port]}{suffix}")
    if not parts:
        raise SheetError(f"no budget found in the SDC for {interface['label']}")
    return ", ".join(parts)


def load_cell(interface, tables, corners):
    loads, drivers, outputs = set(), set(), set()
    for mode, ports in interface["ports"].items():
        where = f"timing/{mode}/{corners['slow']}/sta.tsv"
        table = tables[(mode, corners["slow"])]
        port_load, port_driver = port_loads(table, where)
        for port in ports:
            direction = table["ports"][port]["direction"]
            if direction == "output":
                if port not in port_load:
                    raise SheetError(f"{where}: output {port} has no board load")
                loads.add(port_load[port])
                outputs.add(port)
            else:
                if port not in port_driver:
                    raise SheetError(f"{where}: input {port} has no driving cell")
                drivers.add(port_driver[port])
    place = f"on {next(iter(outputs))}" if len(outputs) == 1 else "on every output"
    parts = [f"{short(value)} pF {place}" for value in sorted(loads)]
    parts += [f"inputs driven by {cell}" for cell in sorted(drivers)]
    return ", ".join(parts)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell) if str(cell) else
                         ("   * -" if index == 0 else "     -"))
    return lines


def literal(name):
    return f"``{name}``"


def paragraph(text):
    return textwrap.fill(text, width=110, break_long_words=False, break_on_hyphens=False).split("\n") + [""]


def write_sheet(args, die, ordered, chains, tables, corners, skews, verdict, bond_size):
    database, report = shown_path(args.odb), shown_path(args.signoff)
    counts = {}
    for pad in ordered:
        counts[pad["signal"]] = counts.get(pad["signal"], 0) + 1
    core_pairs = min(counts.get("VDD", 0), counts.get("VSS", 0))
    io_pairs = min(counts.get("IOVDD", 0), counts.get("IOVSS", 0))
    signals = sum(pad["direction"] in {"in", "out"} for pad in ordered)
    slow, fast = corners["slow"], corners["fast"]

    lines = [
        f".. Generated by scripts/pad_sheet.py from {database} and {report}",
        f"   of {args.run} (commit {args.commit}). Do not edit this file by hand, rerun the script instead.",
        "",
        "Mashamo-MET pads and board timing",
        "=================================",
        "",
    ]
    lines += paragraph(
        f"Mashamo-MET is packaged in a {len(ordered)}-pin QFN with {PADS_PER_SIDE} pads per side. Each pad is a kit "
        f"pad cell with a {bond_size} um bond pad over its outer edge. The ring holds {signals} signal pads, "
        f"{core_pairs} core supply pairs (``VDD``, ``VSS``) and {io_pairs} I/O supply pairs (``IOVDD``, ``IOVSS``).")
    lines += paragraph(
        f"This sheet is generated by ``scripts/pad_sheet.py`` from the final database and the sign-off report of "
        f"{args.run} (commit {args.commit}) and is not edited by hand. Every figure in it is from that run, whose "
        f"sign-off ended in SIGNOFF {verdict}.")
    lines += ["Pad list", "--------", ""]
    lines += paragraph(
        "Pins are numbered as usual for a QFN. Pin 1 is the top pad of the west side, and the count runs "
        "counter-clockwise seen from above the die, down the west side, along the south side from west to east, up "
        "the east side and along the north side from east to west. The numbers are derived from the pad positions "
        f"in the database, and the script stops unless every side holds {PADS_PER_SIDE} pads and the bond pads' "
        f"angles about the die centre rise from pin 1 to pin {len(ordered)} within one turn.")
    lines += paragraph(
        f"Bond pad centres are given in um from the lower left corner of the {die[2] - die[0]:,.0f} x "
        f"{die[3] - die[1]:,.0f} um die. The position counts the pads of a side in pin order.")
    rows = []
    for pad in ordered:
        rows.append([pad["pin"], pad["side"], pad["position"], literal(pad["signal"]), literal(pad["cell"]),
                     pad["direction"], drive(pad), test_use(pad["signal"], chains), um(pad["bond"][0]),
                     um(pad["bond"][1])])
    lines += list_table(["Pin", "Side", "Position", "Signal", "Pad cell", "Direction", "Drive", "Test mode",
                         "Bond x", "Bond y"], rows)

    sample = tables[("func", slow)]
    uncertainty = {fields[1]: float(fields[2]) for fields in sample["sdc"]
                   if fields[0] == "set_clock_uncertainty" and len(fields) == 4 and fields[3] == "clk_core"}
    derates = {fields[1]: float(fields[2]) for fields in sample["sdc"]
               if fields[0] == "set_timing_derate" and len(fields) == 3}
    if set(uncertainty) != {"-setup", "-hold"} or set(derates) != {"-early", "-late"}:
        raise SheetError("the functional SDC rows lack the clock uncertainty or the timing derates")
    lines += ["", "Board timing", "------------", ""]
    lines += paragraph(
        "Each row gives the budget of an interface as the mode's SDC sets it, the board load assumed and the worst "
        f"sign-off slack in ns at the slow corner ({literal(slow)}) and at the fast corner ({literal(fast)}). "
        "Sign-off times the extracted layout with a derate of "
        f"{short(derates['-early'])} early and {short(derates['-late'])} late, a setup uncertainty of "
        f"{short(uncertainty['-setup'])} ns and a hold uncertainty of {short(uncertainty['-hold'])} ns. The "
        "functional interfaces are timed in the ``func`` mode and the test pins in the ``shift`` mode.")
    lines += paragraph(
        "A figure is the least slack among the sign-off's endpoints whose worst path starts at one of the row's "
        "inputs or ends at one of its outputs, and the pin in parentheses is that path's. Setup covers every check "
        "that sign-off lists on its setup side (recovery and output setup among them), and hold covers the hold "
        "side (removal and output hold among them). A negative figure is a miss.")
    rows = []
    for interface in INTERFACES:
        modes = ", ".join(literal(mode) for mode in interface["ports"])
        reference = "none"
        if interface["clock"]:
            mode = next(iter(interface["ports"]))
            period = tables[(mode, slow)]["clocks"].get(interface["clock"])
            if period is None:
                raise SheetError(f"no clock {interface['clock']} in the {mode} timing")
            reference = f"{literal(interface['clock'])} at its pin, {short(period)} ns"
        cells = [slack_cell(interface, tables, corners[role], side) for role in CORNER_ROLES for side in SIDES]
        shown = ", ".join(literal(name) for name in interface["shown"].split(", "))
        rows.append([interface["label"], shown, modes, reference, budget_cell(interface, tables, corners),
                     load_cell(interface, tables, corners)] + cells)
    lines += list_table(["Interface", "Ports", "Mode", "Reference", "Budget", "Board load", "Slow setup",
                         "Slow hold", "Fast setup", "Fast hold"], rows)

    lines += ["", "Record bus skew", "~~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        "The skew between ``clk_rec`` and the record outputs at the pins is derived from the worst ``clk_rec`` "
        "paths of the sign-off's functional setup and hold reports. For each path the data's arrival at its pin is "
        "counted from the ``clk_core`` edge that launches it, and the arrival of the rising ``clk_rec`` edge at its "
        "own pin from the ``clk_core`` edge that launches that clock edge. The skew is the data's arrival less the "
        "clock's, less the clock reconvergence pessimism term as the report prints it, which takes out the "
        "pessimism of the shared clock tree. A positive skew means that the data reaches its pin after ``clk_rec`` "
        "reaches its own.")
    lines += paragraph(
        "The setup path gives the latest data (late data against an early clock) and the hold path the earliest "
        "(early data against a late clock). Every other record path has more slack, so every record output lies "
        "between the two figures of a corner. The spread between them comes from the derates and from the output "
        "pad's rising and falling delays, and the data changes on the falling edge of ``clk_rec``, half a period "
        "away from the rising edge that the host samples on.")
    rows = []
    for role in CORNER_ROLES:
        corner = corners[role]
        for side, label in (("max", "latest, setup path"), ("min", "earliest, hold path")):
            path = skews[corner][side]
            rows.append([literal(corner), label, literal(path["port"]), ns(path["data"]), ns(path["clock_delay"]),
                         ns(path["credit"]), ns(path["skew"])])
    lines += list_table(["Corner", "Data", "Port", "Data at its pin (ns)", "clk_rec at its pin (ns)",
                         "Reconvergence (ns)", "Skew (ns)"], rows)
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the pad list and board timing sheet.")
    parser.add_argument("--odb", type=Path, default=ROOT / "build/flow/final.odb", help="final database")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff/mashamo_met",
                        help="sign-off report folder")
    parser.add_argument("--chains", type=Path, help="scan chain file (default: scan_chains.json beside the database)")
    parser.add_argument("--run", required=True, help='name of the run, for example "clean run 10"')
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--output", type=Path, default=ROOT / "doc/pads.rst")
    args = parser.parse_args()
    chains_file = args.chains or args.odb.with_name("scan_chains.json")

    # Check every input before the database is loaded
    need(args.odb, "final database")
    need(chains_file, "scan chain file")
    need(args.signoff / "report.json", "sign-off report")
    corners = corner_names(args.signoff)
    for mode in MODES:
        for corner in corners.values():
            for name in ("sta.tsv", "setup.rpt", "hold.rpt"):
                need(args.signoff / "timing" / mode / corner / name, "sign-off timing section")
    progress(f"corners {corners['slow']} and {corners['fast']}, modes {' and '.join(MODES)}")

    # Read the sign-off report
    try:
        report = json.loads((args.signoff / "report.json").read_text())
    except json.JSONDecodeError as error:
        raise SheetError(f"{args.signoff / 'report.json'}: {error}") from None
    tables = {(mode, corner): read_sta(args.signoff / "timing" / mode / corner / "sta.tsv")
              for mode in MODES for corner in corners.values()}
    verdict = check_report(report, args.odb, tables)
    for mode in MODES:
        if tables[(mode, corners["slow"])]["sdc"] != tables[(mode, corners["fast"])]["sdc"]:
            raise SheetError(f"the {mode} constraints differ between {corners['slow']} and {corners['fast']}")

    # Read the database
    with tempfile.TemporaryDirectory(prefix="pad_sheet_") as work:
        die, instances, pins, ports = read_ring(args.odb, Path(work))
    pads = build_pads(die, instances, pins, ports)
    bond_size = bond_pad_size(instances)
    ordered = number_pins(pads, die)
    chains = read_chains(chains_file, ports)
    check_ports(ordered, tables)
    check_chains(chains, tables, corners)

    # Derive the record bus skew
    skews = {corner: record_skew(args.signoff / "timing" / "func" / corner, tables, corner)
             for corner in corners.values()}

    # Write the sheet
    text = write_sheet(args, die, ordered, chains, tables, corners, skews, verdict, bond_size)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    progress(f"wrote {args.output} ({len(ordered)} pads, {len(INTERFACES)} interfaces)")


if __name__ == "__main__":
    try:
        main()
    except SheetError as error:
        print(f"pad_sheet: FAIL {error}", file=sys.stderr)
        sys.exit(1)
