"""The library's combinational cells that no spare group holds, for a synthesis of patch cones in spare
cells alone. Registers, latches, clock gates and tie cells stay allowed."""

import re
import sys

library, keep = sys.argv[1], set(sys.argv[2:])
text = open(library).read()
names = []
for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
    name = match.group(1)
    end = text.find('\n    cell (', match.end())
    body = text[match.end():end if end > 0 else len(text)]
    if name in keep or re.search(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body, re.M) \
            or "clock_gating_integrated_cell" in body or name.endswith("__conb_1"):
        continue
    names.append(name)
missing = keep - {match.group(1) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)}
if missing:
    sys.exit(f"spare cells not in {library}: {' '.join(sorted(missing))}")
print(" ".join(names))
