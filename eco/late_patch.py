#!/usr/bin/env python3
# ============================================================================
# late_patch.py : netlist patch of the late change for the database
# ============================================================================
"""Usage: late_patch.py LATE MATCH.json START.dump POINTS PATCH.tcl

PATCH.tcl holds Tcl lists for flow/late_change.tcl:

  late_cells    {name master unit {pin reference ...}}
  late_flops    {name master unit clock {pin reference ...}}
  late_gates    {name master unit clock {pin reference ...}}
  late_sinks    {instance pin reference}
  late_ports    {port reference}
  late_summary  counts, as a dictionary

A reference is {net NAME} of the start database, {new ID} for a net that
the patch makes, {flop NAME} for a new flop's output, {tie 0|1}, or
{scan_enable}.
"""

import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from late_cones import LIBERTY, LOGIC_LIBS, draw, prove, read_netlist  # noqa: E402
from late_netlist import Netlist, Simulator, function_class, liberty_functions  # noqa: E402
from late_rectify import Cofactor, Rectifier, Trial, read_points  # noqa: E402


def unit_of(name):
    match = re.match(r"g_port\[(\d)\]\.u_(intake|response)", name)
    if match:
        return f"intake_{match.group(1)}"
    match = re.match(r"g_bank\[(\d)\]\.u_bank", name)
    if match:
        return f"bank_{match.group(1)}"
    if name.startswith("u_regs."):
        return "registers"
    return "other"


def module_of(name):
    match = re.match(r"(g_port\[\d\]\.u_[a-z]+|g_bank\[\d\]\.u_bank|u_regs\.u_[a-z_]+|u_[a-z_]+)", name)
    return match.group(1) if match else "top"


def tcl(value):
    """A Tcl list element for a name with brackets, dollars or backslashes."""
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/=-]+", text):
        return text
    return "{" + text + "}"


def scan_master(master):
    match = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$", master)
    if not match:
        raise ValueError(f"no scan twin for {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def signatures(netlist, simulator,
               salts=("value0", "value1", "value2/and", "value3/and", "value4/or", "value5/or")):
    """Each net's values under a few fixed random draws of the boundaries."""
    words = collections.defaultdict(list)
    for salt in salts:
        values = simulator.evaluate(simulator.boundary_values(lambda name: draw(name, salt)))
        for net, value in values.items():
            words[net].append(value)
    return {net: tuple(value) for net, value in words.items()}


def unit_centres(database):
    """Mean place of each unit's cells in the database."""
    sums = collections.defaultdict(lambda: [0, 0, 0])
    for cell in database.cells.values():
        unit = unit_of(cell.name)
        if unit != "other" and cell.x is not None:
            total = sums[unit]
            total[0] += cell.x
            total[1] += cell.y
            total[2] += 1
    return {unit: (x / count, y / count) for unit, (x, y, count) in sums.items()}


def main(late_path, match_json, start_dump, points_path, out_tcl):
    work = os.path.dirname(os.path.abspath(out_tcl))
    late = read_netlist(late_path, work, "late")
    match = json.load(open(match_json))
    pairs = match["pairs"]
    database = Netlist.from_dump(start_dump)
    database.alias = {old: new for old, new in pairs.items() if old != new}
    functions = liberty_functions(LOGIC_LIBS)
    late_simulator = Simulator(late, functions)
    late_registers = late.registers()
    added = set(match["added"]) | set(match["gates_added"])

    # A new register or clock gate whose name a start register holds (a
    # packed structure's shifted bit) is named apart.
    renames = {}
    for name, cell in late_registers.items():
        if cell.kind != "macro" and cell.name in database.cells and name in added:
            base = re.sub(r"(\$_[A-Z0-9_]+_)?$", "", cell.name, count=1)
            renames[cell.name] = base + "_late" + cell.name[len(base):]

    def new_name(cell_name):
        return renames.get(cell_name, cell_name)

    # ------------------------------------------------------------------------
    # Points
    # ------------------------------------------------------------------------
    late_sinks = dict(late.sinks())
    kept = sorted(set(dict(database.sinks())) & set(late_sinks))
    changed_ends = set(match["changed"])
    registers = database.registers()
    point_rows, cofactor_rows = read_points(points_path)
    rectifier = Rectifier(database, late, new_name)
    late_values = {}

    def trial(netlist, simulator):
        return Trial(netlist, simulator, late, late_simulator, kept, draw, late_values)

    rectifier.run(point_rows, lambda netlist: Simulator(netlist, functions), trial)

    # Cone ends that the points reach are proven against the late netlist
    start_sinks = dict(database.sinks())
    touched = rectifier.touched_ends(start_sinks)
    database_words = signatures(database, Simulator(database, functions))
    late_words = signatures(late, late_simulator)
    candidates = sorted(key for key in (changed_ends | touched) & set(kept)
                        if database_words[start_sinks[key]] == late_words[late_sinks[key]])
    unproven = set()
    for first in range(0, len(candidates), 3000):
        unproven |= prove(database, late, start_sinks, late_sinks, candidates[first:first + 3000],
                          os.path.join(work, "points"), f"points_{first}")
    fixed = set(candidates) - unproven
    broken = touched - changed_ends - fixed
    rectifier.report.append(f"cone ends reached by the points {len(touched)}, of which changed "
                            f"{len(touched & changed_ends)}; changed ends proven equal {len(fixed & changed_ends)} "
                            f"of {len(changed_ends)}, unchanged ends the points broke {len(broken)}")
    remaining = (changed_ends - fixed) | broken

    # Input ports behind their input buffer
    port_nets = {}
    for port, net in database.inputs.items():
        loads = database.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port":
            buffer = database.cells[loads[0][0]]
            if function_class(buffer.type) == "BUF":
                net = buffer.pins[next(iter(buffer.outputs))]
        port_nets[port] = net
    rectifier.port_nets = port_nets

    # Cofactors of what the points left
    cofactor = Cofactor(rectifier, late, late_sinks, draw, lambda netlist: Simulator(netlist, functions),
                        LIBERTY, os.path.join(work, "cofactors"))
    cofactor.run(cofactor_rows, remaining)
    start_sinks = dict(database.sinks())
    keys = sorted(cofactor.ends)
    unproven = prove(database, late, start_sinks, late_sinks, keys, os.path.join(work, "cofactors"),
                     "proof") if keys else set()
    rectifier.report += cofactor.report
    rectifier.report.append(f"cofactor ends proven equal {len(keys) - len(unproven)} of {len(keys)}")
    remaining = sorted(remaining - (set(keys) - unproven))
    for line in rectifier.report:
        print(line, flush=True)

    # ------------------------------------------------------------------------
    # Nets of the rectified start to reuse
    # ------------------------------------------------------------------------
    database_words = signatures(database, Simulator(database, functions))
    database_hash = database.hashes(normalized=True)
    late_hash = late.hashes(normalized=True)
    by_hash = {}
    for net, (cell_name, pin) in database.driver.items():
        if cell_name == "port" or database.boundary(net) is not None:
            continue
        by_hash.setdefault(database_hash[net], net)

    # Nets by value under simulation. A late net with the value of a start
    # net is a candidate to reuse, taken only once ABC proves the two the
    # same function.
    centres = unit_centres(database)
    by_value = {}
    for net, (cell_name, pin) in database.driver.items():
        if cell_name == "port" or database.boundary(net) is not None:
            continue
        cell = database.cells[cell_name]
        x, y = (cell.x, cell.y) if cell.x is not None else centres.get(unit_of(cell_name), (0, 0))
        by_value.setdefault(database_words[net], []).append((net, net, x, y))

    modules = {}

    # The start net nearest the unit that no proof has refused
    def nearest(net, unit):
        x, y = centres.get(unit, (0, 0))
        options = [option for option in by_value[late_words[net]] if (net, option[0]) not in refused]
        if not options:
            return None
        return min(options, key=lambda option: abs(option[2] - x) + abs(option[3] - y))

    def build():
        cells = {}
        candidates = set()
        reused = collections.Counter()
        origins = collections.Counter()
        origin = [""]
        new_nets = {}
        used = set()
        modules.clear()

        def start_net(net):
            used.add(net)
            return rectifier.reference(net)

        def reference(net, unit):
            boundary = late.boundary(net)
            if boundary is not None:
                if boundary.startswith("const_"):
                    reused["tie"] += 1
                    return ("tie", "1" if boundary == "const_1" else "0")
                kind, name = boundary.split(":", 1)
                if kind == "Q":
                    register, pin = name.rsplit("/", 1)
                    if register in added:
                        return ("flop", new_name(late_registers[register].name))
                    reused["register"] += 1
                    return start_net(registers[register].pins[pin])
                if kind == "P":
                    if name == "scan_en":
                        return ("scan_enable",)
                    reused["port"] += 1
                    return start_net(port_nets[name])
                if kind == "M":
                    instance, pin = name.split("/", 1)
                    reused["macro"] += 1
                    return start_net(database.cells[instance].pins[pin])
                raise ValueError(f"clock {boundary} used as data")
            if late_hash[net] in by_hash:
                reused["logic"] += 1
                return start_net(by_hash[late_hash[net]])
            option = None
            if late_words[net] in by_value and net not in copied:
                option = nearest(net, unit)
            if option is not None:
                candidates.add((net, option[0]))
                reused["value"] += 1
                return start_net(option[1])
            driver_name, pin = late.driver[net]
            if driver_name not in cells:
                cells[driver_name] = None
                driver = late.cells[driver_name]
                pins = {}
                for input_pin, value in sorted(driver.pins.items()):
                    if input_pin not in driver.outputs:
                        pins[input_pin] = reference(value, unit)
                for output_pin in driver.outputs:
                    pins[output_pin] = ("new", new_nets.setdefault(driver.pins[output_pin], len(new_nets)))
                cells[driver_name] = (driver.type, unit, pins)
                origins[origin[0]] += 1
                modules["late" + driver_name] = origin[0][0]
            return ("new", new_nets[net])

        sys.setrecursionlimit(100000)

        # Changed cone ends that the points left, and new cone ends
        sinks = []
        ports = []
        flops = []
        gates = []
        for key in remaining + match["new"]:
            kind, name = key.split(":", 1)
            unit = unit_of(name)
            origin[0] = (module_of(name), "changed" if key in changed_ends else "new")
            target = reference(late_sinks[key], unit)
            if kind == "D":
                cell = late_registers[name]
                if name in added:
                    clock = late.clock_source(cell)
                    if clock.startswith("G:"):
                        clock = "G:" + new_name(clock[2:])
                    flops.append((new_name(cell.name), scan_master(cell.type), unit, clock, {"D": target}))
                else:
                    sinks.append((registers[name].raw, "D", target))
            elif kind == "E":
                cell = late_registers[name]
                if name in added:
                    clock = late.clock_source(cell)
                    gates.append((new_name(cell.name), cell.type, unit, clock,
                                  {"ENA": target, "SE": ("scan_enable",)}))
                else:
                    sinks.append((registers[name].raw, "ENA", target))
            elif kind == "I":
                instance, pin = name.split("/", 1)
                sinks.append((database.cells[instance].raw, pin, target))
            elif kind == "O":
                ports.append((name, target))

        return cells, reused, sinks, ports, flops, gates, candidates, origins, used

    # Each candidate pair is proven once. A refused pair is not taken again,
    # and a late net refused twice is copied, which brings its inputs in as
    # candidates, until every pair in use is proven.
    refused = set()
    copied = set()
    proven = set()
    failures = collections.Counter()
    for attempt in range(1, 21):
        cells, reused, sinks, ports, flops, gates, candidates, origins, used = build()
        fresh = sorted(pair for pair in candidates if pair not in proven)
        keys = [f"N:{index}" for index in range(len(fresh))]
        start_nets = {key: pair[1] for key, pair in zip(keys, fresh)}
        late_nets = {key: pair[0] for key, pair in zip(keys, fresh)}
        unproven = set()
        for first in range(0, len(keys), 3000):
            unproven |= prove(database, late, start_nets, late_nets, keys[first:first + 3000],
                              os.path.join(work, "reuse"), f"reuse_{attempt}_{first}")
        print(f"attempt {attempt}: {len(cells)} new cells, {len(candidates)} pairs reused by value, "
              f"{len(fresh)} of them new, {len(unproven)} not proven", flush=True)
        for key, pair in zip(keys, fresh):
            if key in unproven:
                refused.add(pair)
                failures[pair[0]] += 1
            else:
                proven.add(pair)
        if not unproven:
            break
        copied |= {net for net, count in failures.items() if count >= 2}
    else:
        raise RuntimeError("nets reused by value still not proven after twenty attempts")

    # Gates of the points that still serve: those in the cone of a cone end
    # that keeps its start cells, or of a start net that the copy reuses
    copied_pins = {(instance, pin) for instance, pin, _ in sinks}
    copied_keys = set(remaining)
    live = database.cone([start_sinks[key] for key in kept if key not in copied_keys] + sorted(used))
    point_cells = [entry for entry in rectifier.cells if entry[0] in live]
    live_outputs = {entry[3]["Y"][1] for entry in point_cells}
    point_moves = [(instance, pin, target) for instance, pin, target, _ in rectifier.moves
                   if target[1] in live_outputs and (instance, pin) not in copied_pins]
    live_points = {entry[0] for entry in point_cells}
    touched = rectifier.touched_ends(start_sinks, live_points)
    extra_ends = sorted(touched - changed_ends)
    print(f"point gates {len(rectifier.cells)}, still serving {len(point_cells)}, readers moved "
          f"{len(point_moves)}; cone ends copied from the late netlist {len(remaining)}", flush=True)

    # Output
    def reference_text(value):
        return "{" + " ".join(tcl(part) for part in value) + "}"

    def pins_text(pins):
        return "{" + " ".join(f"{pin} {reference_text(value)}" for pin, value in sorted(pins.items())) + "}"

    with open(out_tcl, "w") as handle:
        handle.write("set late_cells {\n")
        for name, master, module, pins in point_cells:
            handle.write(f"  {{{tcl(name)} {master} {unit_of(module)} {pins_text(pins)}}}\n")
        for name, (master, unit, pins) in sorted(cells.items()):
            handle.write(f"  {{{tcl('late' + name)} {master} {unit} {pins_text(pins)}}}\n")
        handle.write("}\n\nset late_flops {\n")
        for name, master, unit, clock, pins in flops:
            handle.write(f"  {{{tcl(name)} {master} {unit} {tcl(clock)} {pins_text(pins)}}}\n")
        handle.write("}\n\nset late_gates {\n")
        for name, master, unit, clock, pins in gates:
            handle.write(f"  {{{tcl(name)} {master} {unit} {tcl(clock)} {pins_text(pins)}}}\n")
        handle.write("}\n\nset late_sinks {\n")
        for instance, pin, target in point_moves + sinks:
            handle.write(f"  {{{tcl(instance)} {pin} {reference_text(target)}}}\n")
        handle.write("}\n\nset late_ports {\n")
        for port, target in ports:
            handle.write(f"  {{{tcl(port)} {reference_text(target)}}}\n")
        handle.write("}\n\nset late_summary {\n")
        by_unit = collections.Counter(unit for _, unit, _ in cells.values())
        by_unit.update(unit_of(module) for _, _, module, _ in point_cells)
        origins.update((module, "changed") for _, _, module, _ in point_cells)
        summary = {
            "logic_cells": len(cells) + len(point_cells),
            "point_cells": len(point_cells),
            "point_readers": len(point_moves),
            "copied_cells": len(cells),
            "changed_ends_at_points": len(fixed & changed_ends),
            "changed_ends_copied": len(remaining),
            "unchanged_ends_reached": len(extra_ends),
            "flops": len(flops),
            "gates": len(gates),
            "sinks": len(sinks),
            "ports": len(ports),
            "reused_logic_nets": reused["logic"],
            "reused_value_nets": reused["value"],
            "reused_register_pins": reused["register"],
            "reused_port_pins": reused["port"],
            "reused_macro_pins": reused["macro"],
            "tie_pins": reused["tie"],
            "renamed_new_cells": len(renames),
        }
        for unit, count in sorted(by_unit.items()):
            summary[f"logic_cells_{unit}"] = count
        for (module, kind), count in sorted(origins.items()):
            summary[f"logic_cells_for_{kind}_{module}"] = count
        for key, value in summary.items():
            handle.write(f"  {key} {value}\n")
        handle.write("}\n")
    for key, value in summary.items():
        print(f"{key:28s} {value}")
    with open(os.path.splitext(out_tcl)[0] + ".renames.json", "w") as handle:
        json.dump(renames, handle, indent=1)
    with open(os.path.splitext(out_tcl)[0] + ".touched.json", "w") as handle:
        json.dump(extra_ends, handle, indent=1)

    # The unit of each new cell, for the counts by unit
    for name, _, module, _ in point_cells:
        modules[name] = module
    for name, *_ in flops + gates:
        modules[name] = module_of(name)
    with open(os.path.splitext(out_tcl)[0] + ".modules.json", "w") as handle:
        json.dump(modules, handle, indent=1)


if __name__ == "__main__":
    if len(sys.argv) != 6:
        print(__doc__)
        sys.exit(2)
    main(*sys.argv[1:])
