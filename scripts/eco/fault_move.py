"""Deliberate fault for sign-off's faults check: one placed cell of the ECO's DEF moves by one site."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^(\s*- (\S+) (\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$", text, flags=re.M)
if not match or "FILLER" in match.group(3) or "TAP" in match.group(3):
    for match in re.finditer(r"^(\s*- (\S+) (\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$", text, flags=re.M):
        if not re.match(r"(FILLER|TAP|DECAP)", match.group(3)):
            break
moved = f"{match.group(1)}{int(match.group(4)) + 54} {match.group(5)}{match.group(6)}"
text = text[: match.start()] + moved + text[match.end():]
open(path, "w").write(text)
print(f"moved {match.group(2)} ({match.group(3)}) by one site")
