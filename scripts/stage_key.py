#!/usr/bin/env python3
"""Stage input key."""

import hashlib
import pathlib
import re
import sys

# Usage: stage_key.py KEY_FILE "SECTION|SECTION" FILE...
# The key file is rewritten only when the content of the inputs changes, so a fresh checkout with new file dates reruns nothing.
key_path = pathlib.Path(sys.argv[1])
sections = [name for name in sys.argv[2].split("|") if name]
files = sys.argv[3:]

digest = hashlib.sha256()
config = pathlib.Path("flow/config.mk").read_text().split("\n")
found = set()
current = None
previous = ""
for line in config:
    match = re.match(r"^# (.+)$", line)
    if match and not previous.strip():
        current = match.group(1)
        if current in sections:
            found.add(current)
    if current in sections:
        digest.update(line.encode() + b"\n")
    previous = line
missing = set(sections) - found
if missing:
    sys.exit(f"stage_key: no section {', '.join(sorted(missing))} in flow/config.mk")
for name in files:
    digest.update(name.encode() + b"\0" + pathlib.Path(name).read_bytes())

key = digest.hexdigest() + "\n"
if not key_path.exists() or key_path.read_text() != key:
    key_path.parent.mkdir(parents=True, exist_ok=True)
    key_path.write_text(key)
    print(f"stage_key: {key_path.name} changed")
