#!/usr/bin/env python3
# ============================================================================
# late_cones.py : register cones of the frozen and the late netlist
# ============================================================================
"""Usage:
  late_cones.py measure FROZEN LATE OUT_DIR
  late_cones.py check LATE START.dump PATCHED.dump MATCH.json OUT_DIR

FROZEN and LATE are synthesized netlists, as Verilog or Yosys JSON. The
dumps come from flow/late_dump.tcl.
"""

import collections
import glob
import hashlib
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from late_netlist import Netlist, Simulator, liberty_functions, register_name  # noqa: E402

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LOGIC_LIBS = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")))
NETLIST_LIBS = LOGIC_LIBS + [os.path.join(LIBERTY, "fakeram_256x64.lib"),
                             os.path.join(LIBERTY, "fakeram7_64x256.lib")]
WIDTH = Simulator.WIDTH
MASK = (1 << WIDTH) - 1


def draw(name, salt=""):
    """A fixed random word for a boundary name.

    A salt ending in /and or /or gives ones with a probability of 1/8 or
    7/8, so that wide ANDs and ORs also take both values.
    """
    seed = int.from_bytes(hashlib.sha1(f"{salt}/{name}".encode()).digest()[:8], "little")
    generator = random.Random(seed)
    word = generator.getrandbits(WIDTH)
    if salt.endswith("/and"):
        word &= generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
    elif salt.endswith("/or"):
        word |= generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
    return word


def unit(name):
    match = re.match(r"(g_port\[\d\]\.u_intake|g_port\[\d\]\.u_response|g_bank\[\d\]\.u_bank"
                     r"|u_regs\.u_core|u_regs\.u_axi_front|u_regs|u_walker|u_flush|u_[a-z_]+)", name)
    return match.group(1) if match else "top"


# ============================================================================
# Register pairs
# ============================================================================
def next_state(netlist, simulator, registers, known, salt):
    """Next-state words of registers, with unpaired registers' outputs alike.

    known maps a register name to the name that both netlists share for it.
    Every other register reads one common word, so that a register whose
    only difference is its name (a queue entry that holds its own value)
    gives the same word in both netlists.
    """
    def value(name):
        if name.startswith("Q:"):
            register, pin = name[2:].rsplit("/", 1)
            word = draw("R:" + known[register], salt) if register in known else draw("unpaired", salt)
            return (~word & MASK) if pin == "QN" else word
        return draw(name, salt)

    values = simulator.evaluate(simulator.boundary_values(value))
    return {name: values[cell.pins["D"]] for name, cell in registers.items()}


# A packed structure that gains a field moves the bit index in every
# register name after it, and synthesis names a register after any wire it
# drives, so a name can move to another register. Name pairs are therefore
# checked by their next state, and registers left over are paired by it.
def pair_registers(frozen, late, frozen_sim, late_sim):
    frozen_registers = {n: c for n, c in frozen.registers().items() if c.kind == "register"}
    late_registers = {n: c for n, c in late.registers().items() if c.kind == "register"}
    pairs = {name: name for name in frozen_registers if name in late_registers}
    dropped = collections.Counter()
    rounds = 0
    while True:
        rounds += 1
        reverse = {new: old for old, new in pairs.items()}
        frozen_words = next_state(frozen, frozen_sim, frozen_registers,
                                  {old: new for old, new in pairs.items()}, "pair")
        late_words = next_state(late, late_sim, late_registers,
                                {new: new for new in reverse}, "pair")
        broken = [old for old, new in pairs.items() if frozen_words[old] != late_words[new]]
        for old in broken:
            del pairs[old]
            dropped[old] += 1
        reverse = {new: old for old, new in pairs.items()}
        frozen_left = collections.defaultdict(list)
        late_left = collections.defaultdict(list)
        # A register that was paired by its word and dropped again would
        # go round for ever, so it is paired by word once at most.
        for name in frozen_registers:
            if name not in pairs and dropped[name] < 2:
                frozen_left[frozen_words[name]].append(name)
        for name in late_registers:
            if name not in reverse:
                late_left[late_words[name]].append(name)
        found = 0
        for word, names in frozen_left.items():
            if len(names) == 1 and len(late_left.get(word, [])) == 1:
                pairs[names[0]] = late_left[word][0]
                found += 1
        if not broken and not found:
            break

    # Registers whose next state changed keep their name
    reverse = {new: old for old, new in pairs.items()}
    changed = []
    for name in frozen_registers:
        if name not in pairs and name in late_registers and name not in reverse:
            pairs[name] = name
            reverse[name] = name
            changed.append(name)
    removed = sorted(n for n in frozen_registers if n not in pairs)
    added = sorted(n for n in late_registers if n not in reverse)
    renamed = sorted((old, new) for old, new in pairs.items() if old != new)
    return pairs, removed, added, renamed, rounds


# ============================================================================
# Proofs
# ============================================================================
def cone_module(netlist, module, sinks, inputs, outputs):
    """Verilog of the logic cones of some sinks, ends named by boundary."""
    lines = []
    nets = {}

    def wire(net):
        boundary = netlist.boundary(net)
        if boundary is not None:
            if boundary.startswith("const_"):
                return "1'b1" if boundary == "const_1" else "1'b0"
            return inputs.setdefault(boundary, f"b{len(inputs)}")
        return nets.setdefault(net, f"{module}_n{len(nets)}")

    cells = netlist.cone([net for _, net in sinks])
    body = []
    for name in sorted(cells):
        cell = netlist.cells[name]
        pins = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(cell.pins.items()))
        body.append(f"  {cell.type} {module}_c{len(body)} ({pins});")
    for key, net in sinks:
        body.append(f"  assign {outputs[key]} = {wire(net)};")
    lines.append(f"module {module} (PORTS);")
    lines.append("DECLARATIONS")
    lines.extend(f"  wire {name};" for name in nets.values())
    lines.extend(body)
    lines.append("endmodule")
    return "\n".join(lines)


def prove(first, second, first_sinks, second_sinks, keys, work, label):
    """Proof with ABC that each key's cone is the same function in both.

    Both cone sets go into one miter whose outputs are the pairwise XORs.
    ABC's FRAIG sweep turns every output that it proves into constant 0.
    Returns the keys that are not proven, either different or left open at
    the sweep's conflict limit.
    """
    os.makedirs(work, exist_ok=True)
    inputs = {}
    outputs = {key: f"s{index}" for index, key in enumerate(keys)}
    gold = cone_module(first, "gold", [(k, first_sinks[k]) for k in keys], inputs, outputs)
    gate = cone_module(second, "gate", [(k, second_sinks[k]) for k in keys], inputs, outputs)
    ports = list(inputs.values()) + list(outputs.values())
    declarations = "\n".join([f"  input {name};" for name in inputs.values()]
                             + [f"  output {name};" for name in outputs.values()])
    modules = [module.replace("PORTS", ", ".join(ports)).replace("DECLARATIONS", declarations)
               for module in (gold, gate)]
    differences = [f"d{index}" for index in range(len(keys))]
    miter = [f"module miter ({', '.join(list(inputs.values()) + differences)});"]
    miter += [f"  input {name};" for name in inputs.values()]
    miter += [f"  output {name};" for name in differences]
    for side in ("gold", "gate"):
        miter += [f"  wire {side}_{name};" for name in outputs.values()]
        connections = [f".{name}({name})" for name in inputs.values()]
        connections += [f".{name}({side}_{name})" for name in outputs.values()]
        miter.append(f"  {side} u_{side} ({', '.join(connections)});")
    miter += [f"  assign d{index} = gold_s{index} ^ gate_s{index};" for index in range(len(keys))]
    miter.append("endmodule")
    verilog = os.path.join(work, f"{label}.v")
    with open(verilog, "w") as handle:
        handle.write("\n\n".join(modules + ["\n".join(miter)]) + "\n")

    blif = os.path.join(work, f"{label}.blif")
    swept = os.path.join(work, f"{label}.swept.blif")
    libraries = " ".join(f"read_liberty -ignore_miss_func {path};" for path in LOGIC_LIBS)
    log = os.path.join(work, f"{label}.log")
    with open(log, "w") as handle:
        status = subprocess.run(
            ["yosys", "-p", f"{libraries} read_verilog {verilog}; hierarchy -top miter; flatten; "
             f"techmap; aigmap; opt_clean; write_blif {blif}"],
            stdout=handle, stderr=subprocess.STDOUT)
        if status.returncode == 0:
            status = subprocess.run(
                ["yosys-abc", "-c", f"read_blif {blif}; strash; fraig -C 100000; write_blif {swept}"],
                stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.exists(swept):
        raise RuntimeError(f"proof {label} failed, see {log}")

    # An output that the sweep proved is a .names block without inputs and
    # with no on-set row
    proven = set()
    text = open(swept).read().replace("\\\n", " ")
    blocks = text.split(".names")[1:]
    for block in blocks:
        lines = [line for line in block.strip().split("\n") if line.strip()]
        header = lines[0].split()
        rows = [line.strip() for line in lines[1:] if not line.startswith(".")]
        if len(header) == 1 and header[0] in differences and rows in ([], ["0"]):
            proven.add(header[0])
    # Outputs left open are XOR trees for the most part (SEC-DED syndromes),
    # which the sweep does not decide and XOR balancing does, one at a time.
    order = next(line.split()[1:] for line in text.split("\n") if line.startswith(".outputs"))
    open_outputs = [name for name in differences if name not in proven and name in order]
    if not open_outputs:
        return {key for index, key in enumerate(keys) if f"d{index}" not in proven}
    remaining = os.path.join(work, f"{label}.open.blif")
    numbers = ",".join(str(order.index(name)) for name in open_outputs)
    with open(log, "a") as handle:
        subprocess.run(["yosys-abc", "-c", f"read_blif {swept}; cone -N {numbers}; write_blif {remaining}"],
                       stdout=handle, stderr=subprocess.STDOUT, check=True)
    text = open(remaining).read().replace("\\\n", " ")
    order = next(line.split()[1:] for line in text.split("\n") if line.startswith(".outputs"))
    with open(log, "a") as handle:
        for name in open_outputs:
            try:
                result = subprocess.run(
                    ["yosys-abc", "-c", f"read_blif {remaining}; cone -O {order.index(name)}; &get -n; &cec -m"],
                    capture_output=True, text=True, timeout=120)
            except subprocess.TimeoutExpired:
                handle.write(f"{name}: &cec timed out\n")
                continue
            handle.write(result.stdout)
            if "Networks are equivalent" in result.stdout:
                proven.add(name)
    return {key for index, key in enumerate(keys) if f"d{index}" not in proven}


# ============================================================================
# Measure
# ============================================================================
def read_netlist(path, out, label):
    if path.endswith(".json"):
        return Netlist.from_json(path)
    if path.endswith(".dump"):
        return Netlist.from_dump(path)
    return Netlist.from_verilog(path, os.path.join(out, f"{label}.json"), NETLIST_LIBS)


def measure(frozen_path, late_path, out):
    os.makedirs(out, exist_ok=True)
    functions = liberty_functions(LOGIC_LIBS)
    frozen = read_netlist(frozen_path, out, "frozen")
    late = read_netlist(late_path, out, "late")
    frozen_sim = Simulator(frozen, functions)
    late_sim = Simulator(late, functions)
    report = []

    def say(text):
        report.append(text)
        print(text, flush=True)

    # Registers
    by_name = {n for n, c in frozen.registers().items() if c.kind == "register"} & \
              {n for n, c in late.registers().items() if c.kind == "register"}
    pairs, removed, added, renamed, rounds = pair_registers(frozen, late, frozen_sim, late_sim)
    frozen.alias = {old: new for old, new in pairs.items() if old != new}
    moved_names = sum(1 for name in by_name if pairs.get(name) != name)
    say(f"registers: frozen {len(frozen.registers())}, late {len(late.registers())} "
        "(flops, clock gates and macros)")
    say(f"flops paired by name {len(by_name)}, of which {moved_names} belong to another "
        f"register; pairs after {rounds} rounds {len(pairs)}, renamed {len(renamed)}, "
        f"removed {len(removed)}, added {len(added)}")
    frozen_gates = {n for n, c in frozen.registers().items() if c.kind != "register"}
    late_gates = {n for n, c in late.registers().items() if c.kind != "register"}
    gates_added = sorted(late_gates - frozen_gates)
    gates_removed = sorted(frozen_gates - late_gates)
    say(f"clock gates and macros: added {len(gates_added)}, removed {len(gates_removed)}")
    for name, count in sorted(collections.Counter(unit(n) for n in added).items()):
        say(f"  added flops   {name:24s} {count}")
    for name, count in sorted(collections.Counter(unit(n) for n in removed).items()):
        say(f"  removed flops {name:24s} {count}")

    # Cone ends
    frozen_sinks = dict(frozen.sinks())
    late_sinks = dict(late.sinks())
    kept = sorted(set(frozen_sinks) & set(late_sinks))
    frozen_hash = frozen.hashes()
    late_hash = late.hashes()
    same = [k for k in kept if frozen_hash[frozen_sinks[k]] == late_hash[late_sinks[k]]]
    differ = [k for k in kept if frozen_hash[frozen_sinks[k]] != late_hash[late_sinks[k]]]
    say(f"kept cone ends {len(kept)}: structurally the same {len(same)}, different {len(differ)}")

    # Simulation splits the different ones
    changed = set()
    for salt in ("cone0", "cone1", "cone2/and", "cone3/and", "cone4/or", "cone5/or"):
        frozen_values = frozen_sim.evaluate(frozen_sim.boundary_values(lambda n: draw(n, salt)))
        late_values = late_sim.evaluate(late_sim.boundary_values(lambda n: draw(n, salt)))
        for key in differ:
            if frozen_values[frozen_sinks[key]] != late_values[late_sinks[key]]:
                changed.add(key)
    candidates = [k for k in differ if k not in changed]
    say(f"  of the different: {len(changed)} change under simulation, {len(candidates)} to prove")

    # Proofs, a unit at a time
    unproven = set()
    by_unit = collections.defaultdict(list)
    for key in candidates:
        by_unit[unit(key[2:])].append(key)
    for name, keys in sorted(by_unit.items()):
        for start in range(0, len(keys), 3000):
            batch = keys[start:start + 3000]
            label = f"prove_{name}_{start}".replace("[", "").replace("]", "").replace(".", "_")
            missed = prove(frozen, late, frozen_sinks, late_sinks, batch, os.path.join(out, "proofs"), label)
            unproven |= missed
            say(f"  proof {label}: {len(batch)} cone ends, {len(missed)} not proven")
    changed |= unproven

    for name, count in sorted(collections.Counter(unit(k[2:]) for k in differ).items()):
        say(f"  different {name:24s} {count:6d}, changed "
            f"{sum(1 for k in changed if unit(k[2:]) == name)}")

    new_sinks = sorted(set(late_sinks) - set(frozen_sinks))
    gone_sinks = sorted(set(frozen_sinks) - set(late_sinks))
    say(f"changed cone ends {len(changed)}, new {len(new_sinks)}, gone {len(gone_sinks)}")

    # Clock sources of paired flops
    clock_changes = []
    late_registers = late.registers()
    for old_name, cell in frozen.registers().items():
        if cell.kind != "register" or old_name not in late_registers:
            continue
        if frozen.clock_source(cell) != late.clock_source(late_registers[old_name]):
            clock_changes.append(old_name)
    say(f"paired flops on another clock source: {len(clock_changes)}")

    match = {
        "pairs": {old: new for old, new in pairs.items()},
        "renamed": renamed,
        "removed": removed,
        "added": added,
        "gates_added": gates_added,
        "gates_removed": gates_removed,
        "changed": sorted(changed),
        "new": new_sinks,
        "gone": gone_sinks,
        "clock_changes": clock_changes,
    }
    with open(os.path.join(out, "match.json"), "w") as handle:
        json.dump(match, handle, indent=1)
    with open(os.path.join(out, "measure.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")


# ============================================================================
# Check of the patched database
# ============================================================================
def check(late_path, start_dump, patched_dump, match_json, out):
    """The patched database against the late netlist and the start.

    A cone end that the patch changed or added must be the late netlist's
    function, proven with ABC. Every other cone end must be exactly as in
    the start database, which measure proved to be the late function.
    """
    os.makedirs(out, exist_ok=True)
    late = read_netlist(late_path, out, "late")
    start = Netlist.from_dump(start_dump)
    patched = Netlist.from_dump(patched_dump)
    match = json.load(open(match_json))
    alias = {old: new for old, new in match["pairs"].items() if old != new}
    start.alias = alias
    patched.alias = dict(alias)
    renames = os.path.join(os.path.dirname(os.path.abspath(match_json)), "patch.renames.json")
    if os.path.exists(renames):
        for late_name, patched_name in json.load(open(renames)).items():
            patched.alias[register_name(patched_name)] = register_name(late_name)
            patched.alias[patched_name] = late_name
    report = []

    def say(text):
        report.append(text)
        print(text, flush=True)

    late_sinks = dict(late.sinks())
    start_sinks = dict(start.sinks())
    patched_sinks = dict(patched.sinks())
    missing = sorted(set(late_sinks) - set(patched_sinks))
    say(f"cone ends: late {len(late_sinks)}, start {len(start_sinks)}, patched {len(patched_sinks)}, "
        f"late ones missing in the patched database {len(missing)}")
    for key in missing[:20]:
        say(f"  missing {key}")

    # Untouched cone ends, structurally. The patch lists the unchanged cone
    # ends whose cone its gates reach, and those are proven instead.
    patched_set = set(match["changed"]) | set(match["new"])
    touched = os.path.join(os.path.dirname(os.path.abspath(match_json)), "patch.touched.json")
    if os.path.exists(touched):
        patched_set |= set(json.load(open(touched)))
    start_hash = start.hashes()
    patched_hash = patched.hashes()
    kept = [k for k in late_sinks if k in start_sinks and k in patched_sinks and k not in patched_set]
    altered = [k for k in kept if start_hash[start_sinks[k]] != patched_hash[patched_sinks[k]]]
    say(f"untouched cone ends {len(kept)}: {len(altered)} differ from the start database")
    for key in altered[:20]:
        say(f"  altered {key}")

    # Patched cone ends, by proof
    keys = sorted(k for k in patched_set if k in patched_sinks and k in late_sinks)
    unproven = set()
    for start_index in range(0, len(keys), 3000):
        batch = keys[start_index:start_index + 3000]
        missed = prove(patched, late, patched_sinks, late_sinks, batch,
                       os.path.join(out, "proofs"), f"patched_{start_index}")
        unproven |= missed
        say(f"  proof patched_{start_index}: {len(batch)} cone ends, {len(missed)} not proven")
    say(f"patched cone ends {len(keys)}: {len(keys) - len(unproven)} proven equal to the late netlist, "
        f"{len(unproven)} not proven")
    for key in sorted(unproven)[:20]:
        say(f"  not proven {key}")

    # Clock sources
    late_registers = late.registers()
    patched_registers = patched.registers()
    clocks = 0
    for name, cell in late_registers.items():
        if cell.kind == "macro" or name not in patched_registers:
            continue
        if late.clock_source(cell) != patched.clock_source(patched_registers[name]):
            clocks += 1
            if clocks <= 20:
                say(f"  clock {name}: late {late.clock_source(cell)}, "
                    f"patched {patched.clock_source(patched_registers[name])}")
    say(f"registers on another clock source than in the late netlist: {clocks}")

    with open(os.path.join(out, "check.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 0 if not missing and not altered and not unproven and not clocks else 1


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "measure":
        measure(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "check":
        sys.exit(check(*sys.argv[2:]))
    else:
        print(__doc__)
        sys.exit(2)
