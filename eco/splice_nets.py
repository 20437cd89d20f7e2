#!/usr/bin/env python3
"""ECO net splice."""

import argparse
import re
import sys

WIRED = re.compile(r"\+ (ROUTED|FIXED|COVER) ")


def read_nets(text):
    """Return the NETS section's span and its entries by net name."""
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("splice_nets: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return start.end(), end.start(), entries


parser = argparse.ArgumentParser()
parser.add_argument("edited", help="DEF of the edited round, with the round's nets unrouted")
parser.add_argument("routed", help="DEF of the routing session, with the round's nets routed")
parser.add_argument("output")
args = parser.parse_args()

# Read both DEFs
edited = open(args.edited).read()
routed = open(args.routed).read()
begin, end, edited_nets = read_nets(edited)
_, _, routed_nets = read_nets(routed)
print(f"splice_nets: {len(edited_nets)} nets in {args.edited}, {len(routed_nets)} in {args.routed}", flush=True)

# Take each net that the routing session routed and the edit left unrouted
taken = 0
missing = []
for name, entry in edited_nets.items():
    if WIRED.search(entry):
        continue
    routed_entry = routed_nets.get(name)
    if routed_entry is None or not WIRED.search(routed_entry):
        missing.append(name)
        continue
    edited_nets[name] = routed_entry
    taken += 1

# Write the spliced DEF
body = "\n".join(entry.strip("\n") for entry in edited_nets.values())
with open(args.output, "w") as handle:
    handle.write(edited[:begin] + "\n" + body + "\n" + edited[end:])
print(f"splice_nets: {taken} routed nets spliced into {args.output}, {len(missing)} left unrouted", flush=True)
if missing:
    print(f"splice_nets: unrouted {' '.join(missing[:10])}", flush=True)
