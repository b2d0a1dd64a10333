#!/usr/bin/env python3
"""Scan chain structure and shift simulation."""

import argparse
import json
import random
import re
import sys
import time
from pathlib import Path

from sim_four_state import (ROOT, SimulationError, compile_bench, delayed_cell_models, kit_sources, physical_only_models,
                            run_bench)

BENCH = ROOT / "tb" / "scan_shift_tb.sv"
CHAINS = 8
TAG = "sim_scan_shift"

# Register-file flops whose set value would reset a domain outside test mode
RESET_BITS = {
    "core datapath reset request": "u_core/u_regs/core_rst_req",
    "sample domain reset request": "u_core/u_regs/smp_rst_req",
}

BLOCKS = ["zeros", "ones", "alternating", "random", "reset bits", "flush"]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def say(message):
    print(f"{TAG}: {message}", flush=True)


def plain(name):
    """An instance or net name without Verilog escapes."""
    return name.lstrip("\\").replace("\\", "").strip()


# Netlist reading

class Netlist:
    def __init__(self):
        self.instances = {}
        self.aliases = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, identifier, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif identifier is not None:
            yield ("name", identifier)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0
        self.widths = {}

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise SimulationError(f"netlist: expected {value or kind}, found {item[1]!r} at token {self.position}")
        self.position += 1
        return item

    def skip_to(self, symbol):
        while self.peek()[1] != symbol:
            if self.peek()[0] == "end":
                raise SimulationError(f"netlist: no {symbol!r} before the end")
            self.position += 1
        self.position += 1

    def range(self):
        """An optional [msb:lsb] or [bit], as a list of bit numbers or None."""
        if self.peek()[1] != "[":
            return None
        self.take()
        first = int(self.take("number")[1])
        if self.peek()[1] == ":":
            self.take()
            second = int(self.take("number")[1])
            self.take("symbol", "]")
            step = 1 if second >= first else -1
            return list(range(first, second + step, step))
        self.take("symbol", "]")
        return [first]

    def expression(self):
        """A connection as a list of bit names, one entry per bit, or None when unconnected."""
        kind, value = self.peek()
        if value == ")":
            return None
        if value == "{":
            self.take()
            bits = []
            while True:
                part = self.expression()
                bits += part or []
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("symbol", "}")
                return bits
        if kind == "constant":
            self.take()
            return [f"'{value}"]
        if kind == "name":
            self.take()
            selected = self.range()
            if selected is None:
                selected = self.widths.get(value)
                if selected is None:
                    return [value]
            return [f"{value}[{bit}]" for bit in selected]
        raise SimulationError(f"netlist: connection {value!r} not read at token {self.position}")


def read_netlist(path, outputs_of):
    """Instances of the flat top module with their pin connections, and every net's driver."""
    say(f"reading netlist {path}")
    parser = Parser(Path(path).read_text())
    netlist = Netlist()
    parser.take("name", "module")
    parser.take("name")
    parser.skip_to(";")
    while True:
        kind, word = parser.peek()
        if word == "endmodule":
            break
        if kind == "end":
            raise SimulationError("netlist: no endmodule")
        if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            parser.take()
            selected = parser.range()
            while True:
                name = parser.take("name")[1]
                if selected is not None:
                    parser.widths[name] = selected
                if word in ("input", "output"):
                    bits = [name] if selected is None else [f"{name}[{bit}]" for bit in selected]
                    (netlist.inputs if word == "input" else netlist.outputs).update(bits)
                if parser.peek()[1] == ",":
                    parser.take()
                    continue
                parser.take("symbol", ";")
                break
            continue
        if word == "assign":
            parser.take()
            left = parser.expression()
            parser.take("symbol", "=")
            right = parser.expression()
            parser.take("symbol", ";")
            if left is None or right is None or len(left) != len(right):
                raise SimulationError(f"netlist: assignment of unequal widths near token {parser.position}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue

        # Read one cell instance
        master = parser.take("name")[1]
        if parser.peek()[1] == "#":
            parser.take()
            parser.take("symbol", "(")
            depth = 1
            while depth:
                symbol = parser.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = parser.take("name")[1]
        parser.take("symbol", "(")
        pins = {}
        while parser.peek()[1] != ")":
            if parser.peek()[1] != ".":
                raise SimulationError(f"netlist: {name} is connected by position, which is not read")
            parser.take()
            pin = parser.take("name")[1]
            parser.take("symbol", "(")
            pins[pin] = parser.expression()
            parser.take("symbol", ")")
            if parser.peek()[1] == ",":
                parser.take()
        parser.take("symbol", ")")
        parser.take("symbol", ";")
        netlist.instances[plain(name)] = (master, pins)

    # Index the driver of every single-bit net
    for name, (master, pins) in netlist.instances.items():
        for pin in outputs_of(master):
            bits = pins.get(pin)
            if bits and len(bits) == 1:
                netlist.drivers[bits[0]] = (name, pin)
    say(f"{len(netlist.instances)} instances, {len(netlist.aliases)} assignments, "
        f"{len(netlist.inputs)} input and {len(netlist.outputs)} output port bits")
    return netlist


def kit_outputs():
    """Output pins of every kit cell, from the kit's own models."""
    outputs = {}
    for path in kit_sources():
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"\boutput\b(?:\s+(?:reg|wire))?\s*(?:\[[^\]]*\])?\s*([^;]+);", match.group(2)):
                names.update(word.strip() for word in declaration.split(",") if word.strip())
            outputs[match.group(1)] = names
    for name in list(outputs):
        # Output pads drive the chip's pin through their inout pad
        if name.startswith("sg13g2_IOPadOut") or name.startswith("sg13g2_IOPadTriOut"):
            outputs[name] = {"pad"}
    if not any(name.startswith("sg13g2_sdfrbpq") for name in outputs):
        raise SimulationError("no scan flop model found in the kit")
    return lambda master: outputs.get(master, set())


# Tracing through buffers, pads and test-mode multiplexers

def single(bits):
    return bits[0] if bits and len(bits) == 1 else None


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.test_mode = {}

    def driver(self, net):
        seen = 0
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
            seen += 1
            if seen > 100:
                return net, None
        return net, self.netlist.drivers.get(net)

    def is_test_mode(self, net):
        """Parity of test_mode on a select net: 0 when equal, 1 when inverted, None otherwise."""
        if net not in self.test_mode:
            source, inversions = self.back(net, through_muxes=False)
            self.test_mode[net] = inversions % 2 if source == ("port", "test_mode") else None
        return self.test_mode[net]

    def back(self, net, through_muxes=True, through_gates=False):
        """Follow a net back to a port or a cell output that is not a buffer, with the count of inversions."""
        inversions = 0
        for _ in range(500):
            net, driver = self.driver(net)
            if driver is None:
                if net in self.netlist.inputs:
                    return ("port", net), inversions
                return ("net", net), inversions
            name, pin = driver
            master, pins = self.netlist.instances[name]
            cell = re.sub(r"_\d+$", "", master)
            if cell in ("sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3", "sg13g2_antennanp"):
                following = single(pins.get("A"))
            elif cell == "sg13g2_inv":
                following = single(pins.get("A"))
                inversions += 1
            elif master == "sg13g2_IOPadIn":
                following = single(pins.get("pad"))
            elif master.startswith("sg13g2_IOPadOut"):
                following = single(pins.get("c2p"))
            elif cell == "sg13g2_mux2" and through_muxes:
                parity = self.is_test_mode(single(pins.get("S")))
                if parity is None:
                    return ("cell", name, pin), inversions
                following = single(pins.get("A0" if parity else "A1"))
            elif cell in ("sg13g2_slgcp", "sg13g2_lgcp") and through_gates:
                if cell == "sg13g2_lgcp":
                    return ("gate without test enable", name, pin), inversions
                enable, enable_inversions = self.back(single(pins.get("SCE")), through_muxes=False)
                if enable != ("port", "scan_en") or enable_inversions % 2:
                    return ("gate test enable not on scan_en", name, pin), inversions
                following = single(pins.get("CLK"))
            else:
                return ("cell", name, pin), inversions
            if following is None:
                return ("open", name, pin), inversions
            net = following
        return ("loop", net), inversions


def describe(source):
    kind, name = source[0], source[1]
    if kind == "port":
        return f"port {name}"
    if kind == "net":
        return f"undriven net {name}"
    if kind == "loop":
        return f"a buffer loop at {name}"
    pin = source[2] if len(source) > 2 else ""
    return f"{name}/{pin}" if kind == "cell" else f"{name}/{pin} ({kind})"


# Chain description and structure

def read_chains(path):
    say(f"reading chain description {path}")
    try:
        description = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise SimulationError(f"chain description {path} not read: {error}")
    chains = description.get("chains") if isinstance(description, dict) else None
    if not isinstance(chains, list) or len(chains) != CHAINS:
        raise SimulationError(f"{path}: {CHAINS} chains expected, found {len(chains) if isinstance(chains, list) else 'none'}")
    ordered = [None] * CHAINS
    for chain in chains:
        for key in ("name", "scan_in", "scan_out", "length", "cells"):
            if key not in chain:
                raise SimulationError(f"{path}: chain {chain.get('name', '?')} has no {key}")
        scan_in = re.fullmatch(r"smp_data\[(\d)\]", chain["scan_in"])
        scan_out = re.fullmatch(r"rec_data\[(\d)\]", chain["scan_out"])
        if not scan_in or not scan_out or scan_in.group(1) != scan_out.group(1) or int(scan_in.group(1)) >= CHAINS:
            raise SimulationError(f"{path}: chain {chain['name']} runs from {chain['scan_in']} to {chain['scan_out']}, "
                                  "not smp_data[k] to rec_data[k]")
        index = int(scan_in.group(1))
        if ordered[index] is not None:
            raise SimulationError(f"{path}: two chains start at smp_data[{index}]")
        for cell in chain["cells"]:
            if cell.get("kind") not in ("flop", "lockup") or not cell.get("inst"):
                raise SimulationError(f"{path}: chain {chain['name']} has a cell that is neither flop nor lockup: {cell}")
            if cell["kind"] == "flop" and cell.get("edge") not in ("pos", "neg"):
                raise SimulationError(f"{path}: flop {cell['inst']} has edge {cell.get('edge')!r}")
        ordered[index] = chain
    return ordered


def check_structure(netlist, chains, is_flop):
    """Hold the netlist to the chain description. Returns the list of faults."""
    tracer = Tracer(netlist)
    faults = []
    chained = set()

    def fault(chain, text):
        faults.append(f"{chain['name']}: {text}")
        if len([entry for entry in faults if entry.startswith(chain["name"] + ":")]) <= 5:
            say(f"FAIL {chain['name']}: {text}")

    for index, chain in enumerate(chains):
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        lockups = len(chain["cells"]) - len(flops)
        falling = sum(1 for cell in flops if cell["edge"] == "neg")
        before = len(faults)
        if len(flops) != chain["length"]:
            fault(chain, f"length {chain['length']} but {len(flops)} flops listed")
        previous = ("port", chain["scan_in"])
        lockup = None
        seen_rising = False
        for position, cell in enumerate(chain["cells"]):
            name = plain(cell["inst"])
            if name in chained:
                fault(chain, f"{name} is listed twice")
            chained.add(name)
            if name not in netlist.instances:
                fault(chain, f"cell {position} {name} is not in the netlist")
                previous = None
                continue
            master, pins = netlist.instances[name]

            # Find the scan input and clock pins of the element
            if cell["kind"] == "flop":
                if not master.startswith("sg13g2_sdf"):
                    fault(chain, f"{name} is a {master}, not a scan flop")
                    previous = None
                    continue
                data_pin, clock_pin = "SCD", "CLK"
                enable, enable_inversions = tracer.back(single(pins.get("SCE")))
                if enable != ("port", "scan_en") or enable_inversions % 2:
                    fault(chain, f"{name} has its scan enable from {describe(enable)}, not from port scan_en")
            else:
                if not re.match(r"sg13g2_dl[lh]", master):
                    fault(chain, f"{name} is a {master}, not a latch")
                    previous = None
                    continue
                data_pin = "D"
                clock_pin = "GATE_N" if master.startswith("sg13g2_dll") else "GATE"

            # Follow the scan input back to the element before it
            source, inversions = tracer.back(single(pins.get(data_pin)))
            if previous is not None:
                wanted = previous if previous[0] == "port" else ("cell", previous[1], "Q")
                if source != wanted or inversions % 2:
                    fault(chain, f"cell {position} {name} takes its scan input from {describe(source)}"
                                 f"{' inverted' if inversions % 2 else ''}, not from {describe(wanted)}")

            # Find the clock edge at clk_core
            clock, clock_inversions = tracer.back(single(pins.get(clock_pin)), through_gates=True)
            if clock != ("port", "clk_core"):
                fault(chain, f"{name} is clocked from {describe(clock)}, not from port clk_core in test mode")
            elif cell["kind"] == "flop":
                edge = "neg" if clock_inversions % 2 else "pos"
                if edge != cell["edge"]:
                    fault(chain, f"{name} is listed as {cell['edge']}-edge but takes the {edge} edge of clk_core")
                if edge == "neg" and seen_rising:
                    fault(chain, f"falling-edge flop {name} follows a rising-edge flop")
                seen_rising = seen_rising or edge == "pos"

                # A lockup latch must be open in the half cycle before the next flop takes its bit, or the bit waits a cycle
                if lockup is not None and lockup[1] != ("low" if edge == "pos" else "high"):
                    fault(chain, f"lockup {lockup[0]} is open while clk_core is {lockup[1]}, before the {edge}-edge flop {name}")
                lockup = None
            else:
                lockup = (name, "high" if (clock_inversions % 2 == 1) == (clock_pin == "GATE_N") else "low")
            previous = ("cell", name)

        if lockup is not None and lockup[1] != "low":
            fault(chain, f"lockup {lockup[0]} at the chain end is open while clk_core is high")

        # Follow the scan output back to the last element
        if previous is not None:
            source, inversions = tracer.back(chain["scan_out"])
            wanted = ("cell", previous[1], "Q")
            if source != wanted or inversions % 2:
                fault(chain, f"{chain['scan_out']} is driven from {describe(source)}, not from {describe(wanted)}")
        status = "ok" if len(faults) == before else f"{len(faults) - before} faults"
        say(f"{chain['name']}: {chain['scan_in']} to {chain['scan_out']}, {len(flops)} flops "
            f"({falling} falling-edge), {lockups} lockup latches: {status}")

    # Every flop of the design must be on a chain
    unchained = sorted(name for name, (master, _) in netlist.instances.items() if is_flop(master) and name not in chained)
    if unchained:
        faults.append(f"{len(unchained)} flops on no chain, such as {', '.join(unchained[:3])}")
        say(f"FAIL {faults[-1]}")
    flops = sum(1 for master, _ in netlist.instances.values() if is_flop(master))
    say(f"{flops} flops in the netlist, {len(chained)} chain elements listed")
    return faults


# Stimulus

def blocks_for(chain, seed):
    """The shift-in bits of one chain, block after block, each block as long as the chain."""
    length = chain["length"]
    generator = random.Random(f"{seed}:{chain['name']}")
    flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]

    # A block bit i ends at chain position length - 1 - i once the block is loaded.
    reset_positions = {}
    for label, register in RESET_BITS.items():
        found = [(position, plain(cell["inst"])) for position, cell in enumerate(flops)
                 if re.fullmatch(re.escape(register) + r"(\$.*|_reg.*)?", plain(cell["inst"]))]
        if len(found) > 1:
            raise SimulationError(f"{chain['name']} holds {len(found)} flops named like {register}")
        if found:
            reset_positions[label] = found[0]
    wanted = [generator.randint(0, 1) for _ in range(length)]
    for position, _ in reset_positions.values():
        wanted[position] = 1
    blocks = {
        "zeros": [0] * length,
        "ones": [1] * length,
        "alternating": [index % 2 for index in range(length)],
        "random": [generator.randint(0, 1) for _ in range(length)],
        "reset bits": [wanted[length - 1 - index] for index in range(length)],
        "flush": [(index + 1) % 2 for index in range(length)],
    }
    return [bit for name in BLOCKS for bit in blocks[name]], reset_positions


def write_stimulus(work, chains, seed):
    streams = []
    probes = []
    for index, chain in enumerate(chains):
        stream, reset_positions = blocks_for(chain, seed)
        streams.append(stream)
        for label, (position, name) in reset_positions.items():
            # Probe the flop at the strobe that follows the last bit of the reset block
            cycle = BLOCKS.index("reset bits") * chain["length"] + chain["length"]
            probes.append((label, name, index, position, cycle))
    found = {label for label, *_ in probes}
    missing = [label for label in RESET_BITS if label not in found]
    if missing:
        raise SimulationError(f"no chain holds the {' or '.join(missing)} flop ({', '.join(RESET_BITS[label] for label in missing)})")
    cycles = max(len(stream) for stream in streams)
    with open(work / "scan_in.mem", "w") as stream_file:
        for cycle in range(cycles):
            bits = "".join(str(streams[index][cycle]) if cycle < len(streams[index]) else "0" for index in reversed(range(CHAINS)))
            stream_file.write(bits + "\n")

    # Write the probes of the reset request flops
    lines = [f"localparam int PROBE_COUNT = {len(probes)};", "",
             "task automatic check_probes(input int cycle);"]
    for label, name, index, position, cycle in probes:
        say(f"{label} flop {name} is at position {position} of chain {index}, set to 1 at cycle {cycle}")
        lines += [f"  if (cycle == {cycle}) begin",
                  f"    probes_seen++;",
                  f"    if (dut.\\{name} .Q !== 1'b1) begin",
                  f"      $display(\"scan_shift: FAIL {label} flop is %b after loading, expected 1\", dut.\\{name} .Q);",
                  f"      errors++;",
                  f"    end else begin",
                  f"      $display(\"scan_shift: {label} flop holds 1 at cycle %0d\", cycle);",
                  f"    end",
                  f"  end"]
    lines += ["endtask", ""]
    (work / "scan_probes.svh").write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched or final netlist, such as build/flow/stitch.v")
    parser.add_argument("chains", help="chain description, such as build/flow/scan_chains.json")
    parser.add_argument("--out", default="build/scan_shift", help="work directory")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random block")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time-out in seconds")
    args = parser.parse_args()

    started = time.time()
    faults = []
    try:
        if not Path(args.netlist).is_file():
            raise SimulationError(f"netlist {args.netlist} not found")
        if not BENCH.is_file():
            raise SimulationError(f"bench {BENCH} not found")
        work = Path(args.out)
        work.mkdir(parents=True, exist_ok=True)

        # Check the netlist against the chain description
        chains = read_chains(args.chains)
        outputs_of = kit_outputs()
        netlist = read_netlist(args.netlist, outputs_of)
        faults = check_structure(netlist, chains, lambda master: re.match(r"sg13g2_s?df", master) is not None)
        say(f"structure: {'ok' if not faults else f'{len(faults)} faults'}")

        # Shift every chain in test mode
        cycles = write_stimulus(work, chains, args.seed)
        say(f"blocks of chain length: {', '.join(BLOCKS)}; random seed {args.seed}")
        sources = [BENCH, Path(args.netlist).resolve(), delayed_cell_models(work, TAG), physical_only_models(work)]
        sources += [path for path in kit_sources() if path.name != "sg13g2_stdcell.v"]
        image = compile_bench(TAG, work, "scan_shift_tb", sources, includes=[work.resolve()])
        plusargs = [f"+stimulus={(work / 'scan_in.mem').resolve()}", f"+cycles={cycles}"]
        plusargs += [f"+length{index}={chain['length']}" for index, chain in enumerate(chains)]
        verdict = run_bench(TAG, work, image, plusargs, args.timeout, ("scan_shift:",))
        if verdict != "BENCH PASS":
            faults.append("the shift simulation failed, see above")
        if faults:
            raise SimulationError(f"{len(faults)} faults: " + "; ".join(faults[:3]))
    except (SimulationError, OSError) as error:
        print(f"SCAN-SHIFT FAIL: {error} ({time.time() - started:.0f} s)", flush=True)
        return 1
    except Exception as error:
        print(f"SCAN-SHIFT FAIL: the script stopped on {type(error).__name__}: {error} ({time.time() - started:.0f} s)", flush=True)
        return 1
    print(f"SCAN-SHIFT PASS: {CHAINS} chains of {', '.join(str(chain['length']) for chain in chains)} flops "
          f"match the netlist and shift {len(BLOCKS) - 1} blocks intact ({time.time() - started:.0f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
