#!/usr/bin/env python3
# ============================================================================
# late_counts.py : late-change patch counted by unit
# ============================================================================
"""Usage: late_counts.py START.dump PATCHED.dump TOUCHED.txt MODULES.json

TOUCHED.txt is the list that flow/late_change.tcl writes (added cells,
removed cells, changed nets) and MODULES.json the unit of each new cell
from eco/late_patch.py. A removed cell counts for the unit whose cone ends
it served in the start database, and a changed net for the unit of a new
cell on it, else for that of the ends it reaches.
"""

import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from late_netlist import Netlist  # noqa: E402
from late_rectify import end_units, module_of  # noqa: E402

ORDER = ["port 0 intake", "port 0 response", "port 1 intake", "port 1 response",
         "port 2 intake", "port 2 response", "port 3 intake", "port 3 response",
         "bank 0", "bank 1", "register block", "scan enable", "shared", "other"]


def unit(module):
    match = re.match(r"g_port\[(\d)\]\.u_(intake|response)", module)
    if match:
        return f"port {match.group(1)} {match.group(2)}"
    match = re.match(r"g_bank\[(\d)\]\.u_bank", module)
    if match:
        return f"bank {match.group(1)}"
    if module.startswith("u_regs"):
        return "register block"
    return "other"


def unit_of_new(name, modules):
    if name in modules:
        return unit(modules[name])
    match = re.match(r"late_tie_intake_(\d)_", name)
    if match:
        return f"port {match.group(1)} intake"
    if name.startswith("late_tie_registers"):
        return "register block"
    if name.startswith("late_scan_enable_"):
        return "scan enable"
    return unit(module_of(name))


def reach_unit(units):
    names = {unit(module) for module in units}
    if len(names) == 1:
        return names.pop()
    return "shared" if names else "other"


def main(start_dump, patched_dump, touched_path, modules_path):
    start = Netlist.from_dump(start_dump)
    patched = Netlist.from_dump(patched_dump)
    modules = json.load(open(modules_path))
    section = None
    added, removed, nets = [], [], []
    for line in open(touched_path):
        line = line.strip()
        if line.startswith("# "):
            section = line[2:]
            continue
        if not line:
            continue
        fields = line.split()
        # Instance names are read unescaped, net names as the database holds them
        name = fields[0] if section == "nets" else fields[0].replace("\\[", "[").replace("\\]", "]")
        {"added": added, "removed": removed, "nets": nets}[section].append((name, fields[1:]))

    counts = collections.defaultdict(collections.Counter)
    for name, (master,) in added:
        kind = "flops" if master.startswith(("SDF", "DFF")) else \
            "clock gates" if master.startswith("ICG") else "logic cells"
        counts[unit_of_new(name, modules)][kind] += 1

    reach = end_units(start)
    for name, _ in removed:
        cell = start.cells[name]
        output = next(iter(cell.outputs), None)
        counts[reach_unit(reach.get(cell.pins.get(output), ()))]["cells removed"] += 1

    new_cells = {name for name, _ in added}
    for name, _ in nets:
        pins = [cell for cell, _ in patched.loads.get(name, [])]
        if name in patched.driver:
            pins.append(patched.driver[name][0])
        owners = [unit_of_new(cell, modules) for cell in pins if cell in new_cells]
        if owners:
            owner = collections.Counter(owners).most_common(1)[0][0]
        else:
            owner = reach_unit(reach.get(name, ()))
        counts[owner]["nets changed"] += 1

    columns = ["logic cells", "flops", "clock gates", "cells removed", "nets changed"]
    print(f"{'unit':18s}" + "".join(f"{column:>15s}" for column in columns))
    totals = collections.Counter()
    for name in ORDER:
        if name not in counts:
            continue
        totals.update(counts[name])
        print(f"{name:18s}" + "".join(f"{counts[name][column]:15d}" for column in columns))
    print(f"{'all':18s}" + "".join(f"{totals[column]:15d}" for column in columns))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    main(*sys.argv[1:])
