#!/usr/bin/env python3
# ============================================================================
# eco_def_compare.py : start and ECO'd DEF hold the same cells
# ============================================================================

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL eco_def_compare: no COMPONENTS section in {path}")
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        placement = PLACEMENT.search(rest)
        where = placement.group(2, 3, 4) if placement else None
        cells[name] = (master, where)
    return cells


if len(sys.argv) != 3:
    sys.exit("usage: eco_def_compare.py START.def ECO.def")

start = components(sys.argv[1])
final = components(sys.argv[2])

missing = sorted(set(start) - set(final))
added = sorted(set(final) - set(start))
remastered = sorted(name for name in start if name in final and start[name][0] != final[name][0])
moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])

print(f"start cells       {len(start)}")
print(f"ECO cells         {len(final)}")
print(f"missing           {len(missing)}")
print(f"added             {len(added)}")
print(f"other master      {len(remastered)}")
print(f"moved or turned   {len(moved)}")
for label, names in (("missing", missing), ("added", added), ("other master", remastered), ("moved", moved)):
    for name in names[:10]:
        print(f"  {label}: {name}")

if missing or added or remastered or moved:
    print(f"FAIL eco_def_compare: {sys.argv[2]} differs from {sys.argv[1]} in its cells")
    sys.exit(1)
print(f"PASS eco_def_compare: every start cell stands as it was, and none is new")
