#!/usr/bin/env python3
"""Sample-domain reset simulation of clk_rst and smp_if with a delayed clear path."""

import argparse
import shutil
import sys
import time

from sim_four_state import KIT, ROOT, SimulationError, compile_bench, run_bench, say

BENCH = ROOT / "tb" / "smp_reset_tb.sv"
UNITS = ["clk_mux", "clk_buf", "sync_2ff", "reset_sync", "clk_rst", "smp_fifo", "smp_if"]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/smp_reset", help="work directory")
    parser.add_argument("--timeout", type=int, default=120, help="simulation time-out in seconds")
    args = parser.parse_args()

    tag = "sim_smp_reset"
    started = time.time()
    try:
        # Check the tools and every source before compiling
        missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
        if missing:
            raise SimulationError("tool not found: " + ", ".join(missing))
        sources = [BENCH] + [ROOT / "rtl" / f"{unit}.sv" for unit in UNITS]
        sources += [KIT / "sg13g2_stdcell" / "verilog" / name for name in CELL_MODELS]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            raise SimulationError("file missing: " + ", ".join(missing))
        work = ROOT / args.out
        work.mkdir(parents=True, exist_ok=True)
        say(tag, f"work directory {work}")

        # Compile and run, then read the verdict
        image = compile_bench(tag, work, "smp_reset_tb", sources)
        verdict = run_bench(tag, work, image, [], args.timeout, ("smp_reset:",))
        if verdict != "BENCH PASS":
            raise SimulationError("a sample-domain reset broke a check, see above")
    except (SimulationError, OSError) as error:
        print(f"SMP-RESET FAIL: {error} ({time.time() - started:.0f} s)", flush=True)
        return 1
    except Exception as error:
        print(f"SMP-RESET FAIL: the script stopped on {type(error).__name__}: {error} "
              f"({time.time() - started:.0f} s)", flush=True)
        return 1
    print(f"SMP-RESET PASS: every sample-domain reset asserted at a clk_core edge and kept the mark pulses "
          f"paired ({time.time() - started:.0f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
