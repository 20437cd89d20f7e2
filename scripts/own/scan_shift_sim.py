# BANNU-GPM scan shift check

import argparse
import os
import random
import re
import sys
import time

from own_result import record, run
from scan_netlist import CLOCK_GATE, SCAN_FLOP, Netlist

CHECK = "scan_shift_sim"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
CHAINS = 9
CLOCKS = ["clk"] * 8 + ["axi_clk"]
MARKER = 128
TAIL = 32
TIMEOUT = 3600


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    args = parser.parse_args()
    work = os.path.join(args.out, CHECK)
    os.makedirs(work, exist_ok=True)
    start = time.time()
    problems = []

    # Read the netlist
    if not os.path.isfile(args.netlist):
        return record(args.out, CHECK, False, f"{args.netlist} is missing")
    print(f"scan_shift: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    gates = [name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell)]
    print(f"scan_shift: {len(netlist.cells)} instances, {len(flops)} scan flops, {len(gates)} clock gates", flush=True)
    if not flops:
        return record(args.out, CHECK, False, f"no scan flops in {args.netlist}")

    # Check that every scan enable and clock gate test enable comes from scan_en
    for name in flops + gates:
        if netlist.source_port(netlist.net(name, "SE"), False) != "scan_en":
            problems.append(f"{name} SE is not driven from scan_en")
    print(f"scan_shift: {len(flops) + len(gates)} SE pins checked against scan_en", flush=True)

    # Trace every chain and its clock
    lengths = []
    parities = []
    chain_of = {}
    for index in range(CHAINS):
        chain, inversions, problem = netlist.trace_chain(index)
        if problem:
            problems.append(f"chain {index} {problem}")
        for name in chain:
            chain_of.setdefault(name, []).append(index)
        clocks = {netlist.source_port(netlist.net(name, "CLK"), True) for name in chain}
        if chain and clocks != {CLOCKS[index]}:
            problems.append(f"chain {index} runs on {sorted(map(str, clocks))}, expected {CLOCKS[index]}")
        lengths.append(len(chain))
        parities.append((len(chain) + inversions) % 2)
        print(f"scan_shift: chain {index} on {CLOCKS[index]}: {len(chain)} flops, {inversions} inverters on the path, "
              f"scan_out {'inverted' if parities[-1] else 'true'}", flush=True)
    unchained = [name for name in flops if name not in chain_of]
    doubled = [name for name, chains in chain_of.items() if len(chains) > 1]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain (first {unchained[0]})")
    if doubled:
        problems.append(f"{len(doubled)} scan flops on more than one chain")
    print(f"scan_shift: {sum(lengths)} of {len(flops)} scan flops on the chains", flush=True)

    # Write a pattern: a random marker into each chain, then zeros
    cycles = max(lengths) + MARKER + TAIL
    generator = random.Random(2024)
    markers = [[generator.randint(0, 1) for _ in range(MARKER)] for _ in range(CHAINS)]
    pattern_path = os.path.join(work, "pattern.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            bits = [markers[index][cycle] if cycle < MARKER else 0 for index in range(CHAINS)]
            handle.write("".join(str(bits[index]) for index in reversed(range(CHAINS))) + "\n")

    # Simulate the shift
    image = os.path.join(work, "scan.vvp")
    trace_path = os.path.join(work, "trace.txt")
    print(f"scan_shift: compiling the netlist with the cell models", flush=True)
    code, _ = run(["iverilog", "-g2012", "-o", image, "-s", "own_scan_shift_tb", BENCH, args.netlist, args.models] + args.macros,
                  os.path.join(work, "compile.log"), TIMEOUT)
    if code != 0:
        return record(args.out, CHECK, False, f"the netlist did not compile (see {work}/compile.log)")
    code, text = run(["vvp", "-n", image, f"+pattern={pattern_path}", f"+trace={trace_path}", f"+cycles={cycles}"],
                     os.path.join(work, "sim.log"), TIMEOUT, echo_prefix="scan_shift:")
    if code != 0 or not re.search(r"^SCAN_SHIFT_DONE", text, re.M):
        return record(args.out, CHECK, False, f"the shift simulation did not finish (see {work}/sim.log)")
    with open(trace_path) as handle:
        observed = [line.strip() for line in handle]
    if len(observed) != cycles or any(len(line) != CHAINS for line in observed):
        return record(args.out, CHECK, False, f"the trace {trace_path} is malformed")

    # Find where each marker leaves its chain and compare with the traced length and parity
    for index in range(CHAINS):
        column = [line[CHAINS - 1 - index] for line in observed]
        found = []
        for delay in range(cycles - MARKER + 1):
            for parity in (0, 1):
                if all(column[delay + k] == str(markers[index][k] ^ parity) for k in range(MARKER)):
                    found.append((delay, parity))
        if len(found) != 1:
            problems.append(f"chain {index} marker seen {len(found)} times at scan_out")
            print(f"scan_shift: chain {index}: marker seen {len(found)} times", flush=True)
            continue
        delay, parity = found[0]
        expected = [markers[index][cycle - delay] if cycle - delay < MARKER else 0 for cycle in range(delay, cycles)]
        wrong = sum(column[cycle] != str(bit ^ parity) for cycle, bit in zip(range(delay, cycles), expected))
        print(f"scan_shift: chain {index}: shifted through in {delay} cycles, "
              f"{'inverted' if parity else 'true'}, {wrong} wrong bits after the marker", flush=True)
        if (delay, parity) != (lengths[index], parities[index]):
            problems.append(f"chain {index} shifts in {delay} cycles with parity {parity}, "
                            f"the netlist gives {lengths[index]} and {parities[index]}")
        if wrong:
            problems.append(f"chain {index} has {wrong} wrong bits")

    # Judge
    seconds = time.time() - start
    text = (f"9 chains of {'/'.join(map(str, lengths))} flops, {sum(lengths)} of {len(flops)} scan flops chained, "
            f"{len(problems)} faults (limit 0), {args.netlist}, {seconds:.0f} s")
    for problem in problems[:10]:
        print(f"scan_shift: FAULT {problem}", flush=True)
    return record(args.out, CHECK, not problems, text)


if __name__ == "__main__":
    sys.exit(main())
