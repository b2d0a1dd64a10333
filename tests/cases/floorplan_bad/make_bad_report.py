#!/usr/bin/env python3
"""Bad floorplan report for the floorplan check, made from a good one."""

import json
import shutil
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

    (out / "floorplan_report.json").write_text(json.dumps(report))
    shutil.copy(Path(good_report).with_name("floorplan_sizing.json"), out / "floorplan_sizing.json")
    print(f"make_bad_report: wrote {out / 'floorplan_report.json'}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
