#!/usr/bin/env python3
"""Spread of the kit's LVT delays from TT to SS and FF, for the macro derate of the SDC."""
import glob
import gzip
import os
import re
import sys

LIBRARIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VARIATION = 0.05

# Cells that stand closest to a memory read: the flops' clock to output and the strong buffers
GROUPS = [
    ("SEQ", r"^DFFHQN?x\d_", "CLK"),
    ("INVBUF", r"^BUFx(4|6f|8|10|12f?)_", None),
]

TABLE = re.compile(
    r'cell\s*\(\s*"?(\w+)"?\s*\)|pin\s*\(\s*"?(\w+)"?\s*\)|related_pin\s*:\s*"?(\w+)"?'
    r'|(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(([^;]*)\)')


def delay_tables(family, corner):
    paths = sorted(glob.glob(f"{LIBRARIES}/asap7sc7p5t_{family}_LVT_{corner}_nldm_2*.lib*"))
    if len(paths) != 1:
        sys.exit(f"corner spread: expected one {family} LVT {corner} library, found {len(paths)}")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt") as stream:
        text = stream.read()
    tables = {}
    cell = pin = related = None
    for match in TABLE.finditer(text):
        if match.group(1):
            cell = match.group(1)
        elif match.group(2):
            pin = match.group(2)
        elif match.group(3):
            related = match.group(3)
        else:
            values = [float(value) for value in re.findall(r"[-\d.eE+]+", match.group(5))]
            tables[(cell, pin, related, match.group(4))] = values
    return tables


late = []
early = []
for family, pattern, related in GROUPS:
    typical = delay_tables(family, "TT")
    slow = delay_tables(family, "SS")
    fast = delay_tables(family, "FF")
    for key, values in typical.items():
        if not re.match(pattern, key[0]) or (related and key[2] != related):
            continue
        if key not in slow or key not in fast:
            sys.exit(f"corner spread: {key} is missing at SS or FF")
        for tt, ss, ff in zip(values, slow[key], fast[key]):
            late.append((ss / tt, key))
            early.append((ff / tt, key))

if not late:
    sys.exit("corner spread: no delay table read")
worst_late = max(late)
worst_early = min(early)
print(f"entries {len(late)}")
print(f"SS/TT at most {worst_late[0]:.3f} ({' '.join(worst_late[1])})")
print(f"FF/TT at least {worst_early[0]:.3f} ({' '.join(worst_early[1])})")
print(f"late derate {worst_late[0] * (1 + VARIATION):.3f}, early derate {worst_early[0] * (1 - VARIATION):.3f}")
