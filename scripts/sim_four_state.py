#!/usr/bin/env python3
"""Four-state simulation of a gate netlist after reset."""

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "four_state_tb.sv"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
Q_DELAY_NS = 0.1

# Cells of the layout that have no function: the bond pads drawn over the pad cells
PHYSICAL_ONLY = {"bondpad_70x70": ["pad"]}

# Compiler messages that the kit's models always give
KNOWN_COMPILE_MESSAGES = [
    re.compile(r"sg13g2_stdcell(_q_delay)?\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]


class SimulationError(Exception):
    pass


def say(tag, message):
    print(f"{tag}: {message}", flush=True)


def kit_sources():
    sources = [
        KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        KIT / "sg13g2_io/verilog/sg13g2_io.v",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    sources += [KIT / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise SimulationError("kit model missing: " + ", ".join(missing))
    return sources


def delayed_cell_models(work, tag):
    """Write the kit's cell models with a small clock-to-output delay on every flip-flop.

    The kit's models have zero delay, so a flop behind a deeper clock buffer would take the new
    value of a flop on a shallower branch. A delay on Q alone removes that race and leaves the
    clock gates' latches and all other cells as they are.
    """
    source = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    text = source.read_text()
    modules = re.split(r"(?m)^(?=module )", text)
    changed = 0
    for index, module in enumerate(modules):
        if not re.search(r"\bihp_dff\w*\s*\(", module):
            continue
        module, count = re.subn(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,", rf"\1 #({Q_DELAY_NS}) (\2,", module)
        if count == 0:
            raise SimulationError("flip-flop model without a Q driver to delay: " + module.split("(")[0])
        modules[index] = module
        changed += 1
    if changed == 0:
        raise SimulationError(f"no flip-flop model found in {source}")
    target = work / "sg13g2_stdcell_q_delay.v"
    target.write_text("".join(modules))
    say(tag, f"{changed} flip-flop models given a {Q_DELAY_NS} ns clock-to-output delay")
    return target


def physical_only_models(work):
    """Empty modules for the layout's cells without function, which the netlist written from the layout lists."""
    target = work / "physical_only.v"
    lines = []
    for name, pins in PHYSICAL_ONLY.items():
        lines += [f"module {name} ({', '.join(pins)});", f"  inout {', '.join(pins)};", "endmodule", ""]
    target.write_text("\n".join(lines))
    return target


def compile_bench(tag, work, top, sources, defines=(), includes=()):
    """Compile with Icarus and fail on any message that is not known to be harmless."""
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image)]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{path}" for path in includes]
    command += [str(path) for path in sources]
    say(tag, "compiling " + " ".join(Path(str(path)).name for path in sources))
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (work / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    unknown = []
    known = 0
    for line in (result.stdout + result.stderr).splitlines():
        if not line.strip():
            continue
        if any(pattern.search(line) for pattern in KNOWN_COMPILE_MESSAGES):
            known += 1
        else:
            unknown.append(line)
    for line in unknown[:20]:
        say(tag, "compiler: " + line)
    if result.returncode != 0 or not image.is_file():
        raise SimulationError(f"iverilog stopped with status {result.returncode}, see {work / 'compile.log'}")
    if unknown:
        raise SimulationError(f"{len(unknown)} unexpected compiler messages, see {work / 'compile.log'}")
    say(tag, f"compiled in {time.time() - started:.0f} s ({known} known messages from the kit's timing blocks)")
    return image


def run_bench(tag, work, image, plusargs, timeout, expected_prefixes):
    """Run vvp, echo the bench's lines, and return its verdict line."""
    command = ["vvp", "-n", str(image)] + list(plusargs)
    say(tag, "running " + " ".join(command[2:]))
    started = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    verdicts = []
    unknown = []
    with open(work / "run.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(line)
            elif line.strip() and not line.startswith(expected_prefixes) and not re.search(r"\$finish called at", line):
                unknown.append(line)
                print(f"{tag}: unexpected: {line}", flush=True)
                continue
            print(line, flush=True)
        process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    say(tag, f"simulation took {time.time() - started:.0f} s")
    if timed_out:
        raise SimulationError(f"simulation stopped at its time-out of {timeout} s")
    if process.returncode != 0:
        raise SimulationError(f"vvp stopped with status {process.returncode}")
    if unknown:
        raise SimulationError(f"{len(unknown)} unexpected lines from the simulation")
    if len(verdicts) != 1:
        raise SimulationError(f"the bench gave {len(verdicts)} verdict lines, expected one")
    return verdicts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist of mashamo_met, such as build/flow/final.v")
    parser.add_argument("--out", default="build/four_state", help="work directory")
    parser.add_argument("--cycles", type=int, default=10000, help="core cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=600, help="simulation time-out in seconds")
    args = parser.parse_args()

    tag = "sim_four_state"
    started = time.time()
    try:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            raise SimulationError(f"netlist {netlist} not found")
        if not BENCH.is_file():
            raise SimulationError(f"bench {BENCH} not found")
        work = Path(args.out)
        work.mkdir(parents=True, exist_ok=True)
        say(tag, f"netlist {netlist}, work directory {work}")

        sources = [BENCH, netlist.resolve(), delayed_cell_models(work, tag), physical_only_models(work)]
        sources += [path for path in kit_sources() if path.name != "sg13g2_stdcell.v"]
        image = compile_bench(tag, work, "four_state_tb", sources)
        verdict = run_bench(tag, work, image, [f"+cycles={args.cycles}"], args.timeout, ("four_state:",))
        if verdict != "BENCH PASS":
            raise SimulationError("the bench found unknown outputs or a wrong response, see above")
    except (SimulationError, OSError) as error:
        print(f"FOUR-STATE FAIL: {error} ({time.time() - started:.0f} s)", flush=True)
        return 1
    except Exception as error:
        print(f"FOUR-STATE FAIL: the script stopped on {type(error).__name__}: {error} ({time.time() - started:.0f} s)", flush=True)
        return 1
    print(f"FOUR-STATE PASS: no control output unknown for {args.cycles} core cycles after reset "
          f"on {args.netlist} ({time.time() - started:.0f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
