# BANNU-GPM four-state reset check

import argparse
import os
import re
import sys
import time

from own_result import record, run

CHECK = "four_state_reset"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_reset_tb.sv")
CONVERTER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rtl_to_verilog.tcl")
TIMEOUT = 900


def simulate(label, sources, work, timeout):
    """Compile and run the bench on one view; return (unknown outputs or None, note)."""
    image = os.path.join(work, label + ".vvp")
    print(f"four_state: compiling the {label} view", flush=True)
    code, text = run(["iverilog", "-g2012", "-o", image, "-s", "own_four_state_tb", BENCH] + sources,
                     os.path.join(work, label + "_compile.log"), timeout)
    if code != 0:
        return None, f"{label} view did not compile (see {work}/{label}_compile.log)"

    print(f"four_state: simulating the {label} view", flush=True)
    code, text = run(["vvp", "-n", image], os.path.join(work, label + "_sim.log"), timeout, echo_prefix="four_state:")
    found = re.search(r"^FOUR_STATE_RESULT unknown_outputs=(\d+) outputs=(\d+) cycles=(\d+)", text, re.M)
    if code != 0 or not found:
        return None, f"{label} simulation did not finish (see {work}/{label}_sim.log)"
    return int(found.group(1)), f"{label} {found.group(1)} of {found.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()
    work = os.path.join(args.out, CHECK)
    os.makedirs(work, exist_ok=True)
    start = time.time()
    notes = []
    unknown = 0

    # Convert the RTL, which this simulator cannot elaborate directly
    print(f"four_state: converting {len(args.rtl)} RTL files with yosys", flush=True)
    rtl_verilog = os.path.join(work, "bannu_gpm_rtl.v")
    environment = dict(os.environ, OWN_RTL_FILES=" ".join(args.rtl), OWN_RTL_VERILOG=rtl_verilog)
    code, text = run(["yosys", "-q", "-c", CONVERTER], os.path.join(work, "rtl_convert.log"), TIMEOUT,
                     echo_prefix="rtl_to_verilog:", env=environment)
    if code != 0:
        return record(args.out, CHECK, False, f"the RTL did not convert (see {work}/rtl_convert.log)")

    # Simulate the RTL, with the kit model of the clock gate cell
    count, note = simulate("rtl", [rtl_verilog, args.models] + args.macros, work, TIMEOUT)
    notes.append(note)
    if count is None:
        return record(args.out, CHECK, False, note)
    unknown += count

    # Simulate the netlist with the kit's cell models
    if not os.path.isfile(args.netlist):
        return record(args.out, CHECK, False, f"{notes[0]}, netlist {args.netlist} is missing")
    count, note = simulate("netlist", [args.netlist, args.models] + args.macros, work, TIMEOUT)
    notes.append(note)
    if count is None:
        return record(args.out, CHECK, False, ", ".join(notes))
    unknown += count

    # Judge
    seconds = time.time() - start
    text = f"unknown control outputs after reset: {', '.join(notes)} (limit 0), {args.netlist}, {seconds:.0f} s"
    return record(args.out, CHECK, unknown == 0, text)


if __name__ == "__main__":
    sys.exit(main())
