"""Deliberate fault for sign-off's faults check: one signal pin of a DEF moves along its edge by two tracks."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
offset = text.index("\nPINS ")
pattern = r"- (\S+) \+ NET \S+ \+ DIRECTION (?:INPUT|OUTPUT) \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER \S+ \([^)]*\) \([^)]*\)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
match = re.search(pattern, pins)
if not match:
    sys.exit(f"{path}: no placed signal pin found")
start, end = match.span(2)
moved = str(int(match.group(2)) + 288)
text = text[: offset + start] + moved + text[offset + end:]
open(path, "w").write(text)
print(f"moved pin {match.group(1)} by 288 database units along x")
