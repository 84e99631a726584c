#!/usr/bin/env python3
"""Writes a copy of a final DEF in which two pins have traded places."""
import re
import sys

first, second, source, target = sys.argv[1:5]
text = open(source).read()
places = {}
for name in (first, second):
    pattern = rf"(^    - {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \w+)"
    found = list(re.finditer(pattern, text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f"swap_pins: {source} holds {len(found)} pins named {name}")
    places[name] = found[0]

# The later pin is rewritten first, so that the earlier one's offsets still hold
for name, other in sorted(((first, second), (second, first)), key=lambda pair: -places[pair[0]].start(2)):
    match = places[name]
    text = text[:match.start(2)] + places[other].group(2) + text[match.end(2):]
open(target, "w").write(text)
