#!/usr/bin/env python3
"""Bad floorplan report for the floorplan check, made from a good one."""

import json
import sys
from pathlib import Path


def main(good_report, out_dir):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    report = json.loads(Path(good_report).read_text())
    by_name = {item["name"]: item for item in report["instances"]}

    # Turn a south reference bank so that its pins face away from the hub
    by_name["u_core/u_ref2/u_macro"]["orient"] = "R0"
    box = by_name["u_core/u_ref2/u_macro"]["box"]
    pins = by_name["u_core/u_ref2/u_macro"]["pins"]
    height = pins[3] - pins[1]
    by_name["u_core/u_ref2/u_macro"]["pins"] = [pins[0], box[1], pins[2], box[1] + height]

    # Swap two west pads
    first, second = by_name["u_pad_smp_data_0/u_cell"], by_name["u_pad_smp_data_1/u_cell"]
    first["box"], second["box"] = second["box"], first["box"]

    # Move one bank-port flop 200 um away from its macro's pins
    port_cell = next(item for item in report["instances"] if item["name"].startswith("u_core/u_xbar/u_port_ref0/"))
    port_cell["box"] = [port_cell["box"][0], port_cell["box"][1] - 200.0, port_cell["box"][2], port_cell["box"][3] - 200.0]

    # Leave one flop without scan
    report["plain_flops"] = 1

    # Stretch the die so that it is no longer square
    report["die"][3] += 50.0

    (out / "floorplan_report.json").write_text(json.dumps(report))

    # End one chain on a synchronizer's first stage and put a falling-edge flop in the middle of another
    chains = json.loads(Path(good_report).with_name("scan_chains.json").read_text())
    first = chains["chains"][0]["cells"]
    meta = next(index for chain in chains["chains"] for index, cell in enumerate(chain["cells"]) if "/meta$" in cell["inst"])
    meta_chain = next(chain for chain in chains["chains"] if any("/meta$" in cell["inst"] for cell in chain["cells"]))
    meta_chain["cells"] = meta_chain["cells"][:meta + 1]
    meta_chain["length"] = sum(cell["kind"] == "flop" for cell in meta_chain["cells"])
    first[len(first) // 2] = dict(first[len(first) // 2], edge="neg")
    (out / "scan_chains.json").write_text(json.dumps(chains))
    # Claim a frozen core that the placed core does not have
    sizing = json.loads(Path(good_report).with_name("floorplan_sizing.json").read_text())
    sizing["frozen_core"] += 30.0
    # Fill the core past its limit
    sizing["cell_area"] += 400000.0
    (out / "floorplan_sizing.json").write_text(json.dumps(sizing))
    print(f"make_bad_report: wrote {out / 'floorplan_report.json'}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
