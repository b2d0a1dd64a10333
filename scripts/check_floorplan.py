#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import json
import math
import re
import sys
from pathlib import Path

# Pad order, first to last: north and south west to east, west and east north to south
PAD_ORDER = {
    "west": "smp_data_11 smp_data_10 smp_data_9 smp_data_8 smp_data_7 smp_data_6 vdd_w0 clk_smp vss_w0 smp_mark "
            "smp_data_5 smp_data_4 smp_data_3 smp_data_2 smp_data_1 smp_data_0",
    "east": "rec_data_7 rec_data_6 rec_data_5 rec_data_4 iovdd_e0 rec_valid vdd_e0 clk_rec vss_e0 rec_parity "
            "iovss_e0 rec_data_3 rec_data_2 rec_data_1 rec_data_0 rec_epoch_irq",
    "north": "vdd_n0 vss_n0 iovdd_n0 spi_cs_n clk_spi spi_mosi spi_miso iovss_n0 vdd_n1 clk_core vss_n1 rst_n "
             "iovdd_n1 iovss_n1 vdd_n2 vss_n2",
    "south": "vdd_s0 vss_s0 iovdd_s0 iovss_s0 vdd_s1 iovdd_s1 scan_en test_mode iovss_s1 vss_s1 iovdd_s2 iovss_s2 "
             "vdd_s2 vss_s2 iovdd_s3 iovss_s3",
}

# Macro arrangement: column, band slice from north, orientation
MACROS = {
    "shape_l1": ("west", 0, "R0"), "shape_l2": ("west", 1, "R0"), "shape_l5": ("west", 2, "R0"),
    "ref0": ("east", 0, "R0"), "ref1": ("east", 0, "R0"), "ref2": ("east", 2, "MX"), "ref3": ("east", 2, "MX"),
    "resid": ("east", 1, "R0"),
}

UTILIZATION = 0.53
FILL_LIMIT = 0.66
HALO = 20.0
CHANNEL = 40.0
CORRIDOR = 60.0
PORT_REACH = 60.0
ROW_HEIGHT = 3.78
TOP_SIGNAL_LAYER = "Metal5"
CHAINS = 8
POWER_LAYERS = {"TopMetal1", "TopMetal2"}

failures = []


def check(condition, message):
    print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def main(report_path, flow_dir):
    print(f"check_floorplan: reading {report_path}")
    report = json.loads(Path(report_path).read_text())
    sizing = json.loads(Path(report_path).with_name("floorplan_sizing.json").read_text())
    die, core = report["die"], report["core"]
    instances = report["instances"]
    macros = {item["name"]: item for item in instances if item["kind"] == "macro"}
    pads = {item["name"]: item for item in instances if item["kind"] == "pad" and item["master"].startswith("sg13g2_IOPad")}

    # Die and core sizes
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check(abs(die_width - die_height) < 1.0, f"die is square ({die_width:.1f} x {die_height:.1f} um)")
    check(abs(core_width - core_height) < 2 * ROW_HEIGHT, f"core is square ({core_width:.1f} x {core_height:.1f} um)")
    check(sizing["utilization"] == UTILIZATION, f"flow sizes the core for {sizing['utilization']:.0%} utilization")
    area_side = math.sqrt((sizing["cell_area"] + sizing["macro_area"]) / UTILIZATION)
    check(abs(core_width - sizing["frozen_core"]) < 1.0, f"core side {core_width:.1f} um is the frozen {sizing['frozen_core']:.1f} um")
    check(sizing["frozen_core"] >= sizing["core_for_macros"],
          f"the frozen core holds the macro columns ({sizing['core_for_macros']:.1f} um)")
    utilization = (sizing["cell_area"] + sizing["macro_area"]) / (core_width * core_height)
    check(utilization <= FILL_LIMIT and abs(sizing["fill_limit"] - 100 * FILL_LIMIT) < 1e-6,
          f"cells and SRAMs fill {utilization:.1%} of the frozen core, at most {FILL_LIMIT:.0%}")
    print(f"check_floorplan: starting utilization {utilization:.1%}, placed cell area {report['cell_area']:.0f} um2")
    if area_side < sizing["core_for_macros"]:
        print("check_floorplan: note: the macro columns set the core, so utilization is below the target")

    # Macros: all eight, orientation, column, slice, halo, pin channel, corridor
    check(len(macros) == 8, f"{len(macros)} SRAMs placed")
    west_edge = core[0] + sizing["west_column"]
    for bank, (column, slice_index, orient) in MACROS.items():
        name = f"u_core/u_{bank}/u_macro"
        if name not in macros:
            check(False, f"{name} is placed")
            continue
        macro = macros[name]
        box, pins = macro["box"], macro["pins"]
        check(macro["orient"] == orient, f"{name} orientation {macro['orient']} (want {orient})")
        in_column = box[2] <= west_edge if column == "west" else box[0] >= west_edge + CORRIDOR
        check(in_column, f"{name} lies in the {column} column")
        centre = (box[1] + box[3]) / 2
        check(int((core[3] - centre) // (core_height / 3)) == slice_index, f"{name} lies in slice {slice_index} from the north")
        facing_down = abs(pins[1] - box[1]) < abs(box[3] - pins[3])
        check(facing_down == (orient == "R0"), f"{name} pins face {'down' if facing_down else 'up'}")
        channel = [box[0], box[1] - HALO - CHANNEL, box[2], box[1]] if facing_down else [box[0], box[3], box[2], box[3] + HALO + CHANNEL]
        blockers = [other for other, item in macros.items() if other != name and overlaps(grown(item["box"], HALO), channel)]
        check(not blockers and channel[1] >= core[1] and channel[3] <= core[3], f"{name} pins face a clear {HALO + CHANNEL:.0f} um channel")
        rows = [row for row in report["rows"] if overlaps(row, grown(box, HALO - 0.01))]
        check(not rows, f"{name} has no cell rows within its {HALO:.0f} um halo")
        strangers = [other for other, item in macros.items() if other != name and overlaps(item["box"], grown(box, HALO - 0.01))]
        check(not strangers, f"{name} halo is clear of other macros")

    # Corridor: a north to south strip of the east column free of macros
    spans = sorted((item["box"][0], item["box"][2]) for item in macros.values() if item["box"][0] >= west_edge)
    edge, widest = max([item["box"][2] for item in macros.values() if item["box"][2] <= west_edge] + [core[0]]), 0.0
    for left, right in spans:
        widest = max(widest, left - edge)
        edge = max(edge, right)
    widest = max(widest, core[2] - edge)
    check(widest >= CORRIDOR, f"east column keeps a {widest:.1f} um corridor free of macros (at least {CORRIDOR:.0f})")

    # Bank ports near their macros' pins
    for bank in MACROS:
        members = [item for item in instances if item["kind"] == "cell" and item["name"].startswith(f"u_core/u_xbar/u_port_{bank}/")]
        macro = macros.get(f"u_core/u_{bank}/u_macro")
        if not members or not macro:
            check(False, f"u_port_{bank} has cells and a macro")
            continue
        pins = macro["pins"]
        far = [item["name"] for item in members
               if max(pins[0] - item["box"][2], item["box"][0] - pins[2], pins[1] - item["box"][3], item["box"][1] - pins[3], 0) > PORT_REACH]
        check(not far, f"u_port_{bank}: {len(members) - len(far)} of {len(members)} cells within {PORT_REACH:.0f} um of the pins")

    # Pads: side and order
    for side, order in PAD_ORDER.items():
        names = [f"u_pad_{pad}/u_cell" for pad in order.split()]
        missing = [name for name in names if name not in pads]
        if missing:
            check(False, f"{side} pads present ({len(missing)} missing, first {missing[0]})")
            continue
        boxes = [pads[name]["box"] for name in names]
        centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes]
        if side == "north":
            on_side = all(c[1] > core[3] for c in centres)
            ordered = all(a[0] < b[0] for a, b in zip(centres, centres[1:]))
        elif side == "south":
            on_side = all(c[1] < core[1] for c in centres)
            ordered = all(a[0] < b[0] for a, b in zip(centres, centres[1:]))
        elif side == "west":
            on_side = all(c[0] < core[0] for c in centres)
            ordered = all(a[1] > b[1] for a, b in zip(centres, centres[1:]))
        else:
            on_side = all(c[0] > core[2] for c in centres)
            ordered = all(a[1] > b[1] for a, b in zip(centres, centres[1:]))
        check(on_side and ordered, f"{side} side holds its {len(names)} pads in order")
    check(len(pads) == 64, f"{len(pads)} pad cells in the ring")
    covers = [item for item in instances if item["kind"] == "cover" and item["master"].startswith("bondpad")]
    check(len(covers) == 64, f"{len(covers)} bond pads")

    # Scan flops and chains
    check(report["scan_flops"] > 0 and report["plain_flops"] == 0,
          f"{report['scan_flops']} scan flops, {report['plain_flops']} flops without scan")
    chains = json.loads(Path(report_path).with_name("scan_chains.json").read_text())["chains"]
    check(len(chains) == CHAINS, f"{len(chains)} scan chains (want {CHAINS})")
    ports = all(chain["scan_in"] == f"smp_data[{index}]" and chain["scan_out"] == f"rec_data[{index}]"
                for index, chain in enumerate(chains))
    check(ports, "chain k runs from smp_data[k] to rec_data[k]")
    flops = [cell["inst"] for chain in chains for cell in chain["cells"] if cell["kind"] == "flop"]
    check(len(flops) == len(set(flops)) == report["scan_flops"],
          f"{len(set(flops))} flops in the chains, each once, of {report['scan_flops']} scan flops")
    lengths = [chain["length"] for chain in chains]
    counted = [sum(cell["kind"] == "flop" for cell in chain["cells"]) for chain in chains]
    check(lengths == counted, "chain lengths count their flops")
    check(max(lengths) <= 1.1 * min(lengths), f"chain lengths {min(lengths)} to {max(lengths)} within 10%")
    for chain in chains:
        cells = chain["cells"]
        edges = [cell["edge"] for cell in cells if cell["kind"] == "flop"]
        heads = len(edges) - len(edges[edges.index("pos"):]) if "pos" in edges else len(edges)
        check("neg" not in edges[heads:], f"{chain['name']}: {heads} falling-edge flops, all at the head")
        check(cells[0]["kind"] == "flop" and cells[-1]["kind"] == "flop", f"{chain['name']}: starts and ends on a flop")
        stages = [index for index, cell in enumerate(cells) if "/meta$" in cell["inst"]]
        paired = all(index + 1 < len(cells) and cells[index + 1]["kind"] == "flop"
                     and cells[index + 1]["inst"].startswith(cells[index]["inst"].split("/meta$")[0] + "/")
                     for index in stages)
        check(paired, f"{chain['name']}: each of {len(stages)} synchronizer first stages feeds its second stage next")
    lockups = sum(cell["kind"] == "lockup" for chain in chains for cell in chain["cells"])
    print(f"check_floorplan: {lockups} lockup latches in the chains")

    # Routing layers in the database and in the flow's settings
    check(report["routing_layers"][1] == TOP_SIGNAL_LAYER, f"signal routing ends on {report['routing_layers'][1]}")
    settings = "\n".join(path.read_text() for path in sorted(Path(flow_dir).glob("*.tcl")))
    routed = re.findall(r"set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", settings)
    check(bool(routed) and all(span.split("-")[-1] == TOP_SIGNAL_LAYER for pair in routed for span in pair),
          f"flow routes signals and clocks up to {TOP_SIGNAL_LAYER} ({len(routed)} settings)")
    rings = re.findall(r"add_pdn_(?:ring|stripe)\s.*?-layers?\s+\{?([\w ]+)\}?", settings)
    core_layers = {layer for ring in rings for layer in ring.split() if layer not in ("Metal1", "Metal5")}
    check(core_layers == POWER_LAYERS, f"core ring and straps on {', '.join(sorted(core_layers))}")

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py REPORT.json FLOW_DIR")
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: FAIL cannot check: {error!r}")
        sys.exit(1)
