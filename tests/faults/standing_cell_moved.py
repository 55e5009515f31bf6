"""Deliberate test bug: the first standing logic cell of a DEF moved one site east, written in place or
to a second path."""

import re
import sys

def_path = sys.argv[1]
output_path = sys.argv[2] if len(sys.argv) > 2 else def_path
text = open(def_path).read()
pattern = re.compile(r"^(\s*- (?!spare_|FILLER_|TAP_|ANTENNA_|PHY_)\S+ sky130_fd_sc_hd__\S+ \+ PLACED \( )(\d+)( \d+ \))", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"standing cell moved: no placed logic cell in {def_path}")
moved = int(match.group(2)) + 460
text = text[:match.start()] + match.group(1) + str(moved) + match.group(3) + text[match.end():]
open(output_path, "w").write(text)
print(f"standing cell moved: {match.group(0).split()[1]} to x {moved}")
