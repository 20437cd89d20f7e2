# Scan chain fault: two scan inputs of chain 3 swapped

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "own"))
from scan_netlist import Netlist

CHAIN = 3
FIRST = 9
SECOND = 11


def written(name):
    """The name as the netlist writes it."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


source, target = sys.argv[1], sys.argv[2]
netlist = Netlist(source)
flops, _, problem = netlist.trace_chain(CHAIN)
if problem or len(flops) <= SECOND:
    sys.exit(f"scan_chain_fault: chain {CHAIN} of {source} cannot take the fault ({problem or len(flops)})")
first, second = flops[FIRST], flops[SECOND]
first_net, second_net = netlist.pins[first]["SI"], netlist.pins[second]["SI"]

# Swap the two SI connections in the text
with open(source) as handle:
    text = handle.read()
for name, old, new in ((first, first_net, second_net), (second, second_net, first_net)):
    start = text.index(" " + written(name) + " (")
    end = text.index(";", start)
    statement = text[start:end]
    pin = re.search(r"\.SI\(([^()]*)\)", statement)
    statement = statement[:pin.start()] + ".SI(" + written(new).rstrip() + " )" + statement[pin.end():]
    text = text[:start] + statement + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"scan_chain_fault: swapped the scan inputs of {first} and {second} (flops {FIRST + 1} and {SECOND + 1} of chain {CHAIN}) into {target}")
