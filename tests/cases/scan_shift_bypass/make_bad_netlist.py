#!/usr/bin/env python3
"""Netlist with one scan flop left out of its chain."""

import json
import re
import sys
from pathlib import Path

CHAIN = 3
POSITION = 100


def statement(text, name):
    """Start and end of the instance statement of a cell, found by its escaped name."""
    match = re.search(r"\s\\" + re.escape(name) + r"\s", text)
    if not match:
        sys.exit(f"make_bad_netlist: {name} not found in the netlist")
    return match.start(), text.index(";", match.start())


def main(netlist_path, chains_path, output_path):
    text = Path(netlist_path).read_text()
    chain = json.loads(Path(chains_path).read_text())["chains"][CHAIN]

    # Pick a flop whose element before it is a flop as well
    cells = chain["cells"]
    position = next(index for index in range(POSITION, len(cells))
                    if cells[index]["kind"] == "flop" and cells[index - 1]["kind"] == "flop")
    skipped, target = cells[position - 1]["inst"], cells[position]["inst"]

    # Give the target the scan input of the flop before it, so that flop drops out of the chain
    start, end = statement(text, skipped)
    source = re.search(r"\.SCD\(\s*([^()]*?)\s*\)", text[start:end]).group(1)
    start, end = statement(text, target)
    edited = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: f".SCD({source} )", text[start:end], count=1)
    Path(output_path).write_text(text[:start] + edited + text[end:])
    print(f"make_bad_netlist: {chain['name']} cell {position} {target} now takes its scan input from {source.strip()}, "
          f"so {skipped} is left out and the chain is one flop short")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: make_bad_netlist.py NETLIST CHAINS_JSON OUTPUT")
    main(*sys.argv[1:])
