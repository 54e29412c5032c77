#!/usr/bin/env python3
# ============================================================================
# late_rectify.py : late change applied at a few start nets
# ============================================================================
"""Late change applied to the start database at a few nets.

eco/late_points.txt names them. A point is a start register whose readers,
or those of its readers that lead only to one unit's cone ends, take a new
two-input gate of the register and a register of the late netlist. The
gate's function is not written down: every two-input function is
simulated, the rows together, and the one under which most cone ends equal
the late netlist's is kept. A cofactor row keeps the start cone of a cone
end and ORs or ANDs it with the late cone whose old select registers are
held at 0. ABC proves the result end by end afterwards, and what it does
not prove is copied from the late netlist as before.
"""

import collections
import itertools
import re

from late_netlist import Cell, function_class, register_name

SALTS = ("point0", "point1/and", "point2/or")
SCAN_PINS = ("SI", "SE", "CLK", "clk")

# Truth tables over (point, other input), bit 2 * point + other
GATES = {
    0b1000: "AND2x2_ASAP7_75t_L",
    0b1110: "OR2x2_ASAP7_75t_L",
    0b0111: "NAND2x1_ASAP7_75t_L",
    0b0001: "NOR2x1_ASAP7_75t_L",
    0b0110: "XOR2x1_ASAP7_75t_L",
    0b1001: "XNOR2x1_ASAP7_75t_L",
}
INVERTER = "INVx1_ASAP7_75t_L"


def table_bit(table, point, other):
    return (table >> (2 * point + other)) & 1


def options():
    """Every function of (point, signal) that a gate gives, with or without
    an inverter on the signal, the cheaper first."""
    found = {}
    for inverted in (False, True):
        for table, cell in GATES.items():
            function = 0
            for point in (0, 1):
                for signal in (0, 1):
                    other = 1 - signal if inverted else signal
                    function |= table_bit(table, point, other) << (2 * point + signal)
            found.setdefault(function, (cell, inverted))
    return found


OPTIONS = options()


def apply(function, point, signal, mask):
    result = 0
    for a in (0, 1):
        for b in (0, 1):
            if table_bit(function, a, b):
                result |= (point if a else ~point) & (signal if b else ~signal)
    return result & mask


def complement_input(function):
    """The function of (~point, signal) whose output is inverted: what a
    reader behind an odd number of inverters must see."""
    result = 0
    for a in (0, 1):
        for b in (0, 1):
            result |= (1 - table_bit(function, 1 - a, b)) << (2 * a + b)
    return result


# ============================================================================
# Points
# ============================================================================
def read_points(path):
    """Point rows (register pattern, pin, readers, signal pattern) and
    cofactor rows (cone end pattern, held registers). P stands for each
    port and [A:B] for each bit."""
    points = []
    cofactors = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        kind, *fields = line.split()
        if kind == "point" and len(fields) == 4:
            points.append(tuple(fields))
        elif kind == "cofactor" and len(fields) == 2:
            cofactors.append(tuple(fields))
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    return points, cofactors


def expand(pattern, port):
    text = pattern.replace("P", str(port)) if port is not None else pattern
    match = re.search(r"\[(\d+):(\d+)\]$", text)
    if not match:
        return [text]
    low, high = sorted((int(match.group(1)), int(match.group(2))))
    return [text[:match.start()] + f"[{bit}]" for bit in range(low, high + 1)]


def module_of(name):
    match = re.match(r"(g_port\[\d\]\.u_[a-z]+|g_bank\[\d\]\.u_bank|u_regs\.u_[a-z_]+|u_[a-z_]+)", name)
    return match.group(1) if match else "top"


# ============================================================================
# Readers of a net
# ============================================================================
def end_units(netlist):
    """The units whose cone ends each net reaches, through logic cells."""
    reach = {}
    order = []
    seen = set()

    def walk(start):
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            for cell_name, pin in netlist.loads.get(net, []):
                if cell_name == "port" or pin in SCAN_PINS:
                    continue
                cell = netlist.cells[cell_name]
                if cell.kind == "logic":
                    for output in cell.outputs:
                        stack.append((cell.pins[output], False))

    for net in list(netlist.driver):
        walk(net)
    for net in order:
        units = set()
        for cell_name, pin in netlist.loads.get(net, []):
            if cell_name == "port":
                units.add("top")
                continue
            if pin in SCAN_PINS:
                continue
            cell = netlist.cells[cell_name]
            if cell.kind == "logic":
                for output in cell.outputs:
                    units |= reach.get(cell.pins[output], frozenset())
            elif cell.kind == "register":
                units.add(module_of(netlist.register_key(cell_name)))
            else:
                units.add(module_of(cell_name))
        reach[net] = frozenset(units)
    return reach


def readers(netlist, net):
    """Functional readers of a net behind its repeaters and inverters, with
    the number of inversions on the way, modulo 2."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell_name, pin in netlist.loads.get(current, []):
            if cell_name == "port":
                found.append(("port", pin, parity))
                continue
            if pin in SCAN_PINS:
                continue
            cell = netlist.cells[cell_name]
            kind = function_class(cell.type)
            if cell.kind == "logic" and kind in ("BUF", "INV") and len(cell.outputs) == 1:
                output = cell.pins[next(iter(cell.outputs))]
                stack.append((output, parity ^ (kind == "INV")))
            else:
                found.append((cell_name, pin, parity))
    return found


# ============================================================================
# Trial simulation
# ============================================================================
class Trial:
    """Cone ends of the start database, with some readers moved to new
    values, against the late netlist under the same boundary draws."""

    def __init__(self, netlist, simulator, late, late_simulator, ends, draw, late_values):
        self.netlist = netlist
        self.simulator = simulator
        self.ends = ends
        self.mask = simulator.mask
        self.position = {entry[2]: index for index, entry in enumerate(simulator.order)}
        sinks = dict(netlist.sinks())
        late_sinks = dict(late.sinks())
        self.sinks = {key: sinks[key] for key in ends}
        registers = netlist.registers()
        self.end_pins = {}
        for key in ends:
            kind, name = key.split(":", 1)
            if kind in ("D", "E") and name in registers:
                self.end_pins[key] = (registers[name].name, "D" if kind == "D" else "ENA")
        self.base = {}
        for salt in SALTS:
            self.base[salt] = simulator.boundary_values(lambda name: draw(name, salt))
            if salt not in late_values:
                values = late_simulator.evaluate(late_simulator.boundary_values(lambda name: draw(name, salt)))
                late_values[salt] = {key: values[late_sinks[key]] for key in ends}
        self.late = late_values

    def score(self, moves):
        """Cone ends equal to the late netlist's in every draw.

        moves maps (cell, pin) of a reader to a function of the boundary
        values that gives its new value.
        """
        order = list(self.simulator.order)
        overrides = {}
        extra = {}
        for (cell_name, pin), value in moves.items():
            cell = self.netlist.cells[cell_name]
            name = f"trial:{cell_name}/{pin}"
            extra[name] = value
            if cell.kind == "logic":
                output = cell.pins[next(iter(cell.outputs))]
                index = self.position[output]
                function, nets, out = order[index]
                inputs = sorted(p for p in cell.pins if p not in cell.outputs)
                nets = list(nets)
                nets[inputs.index(pin)] = name
                order[index] = (function, nets, out)
            else:
                overrides[(cell_name, pin)] = name
        end_nets = {}
        for key in self.ends:
            pin = self.end_pins.get(key)
            end_nets[key] = overrides.get(pin, self.sinks[key]) if pin else self.sinks[key]
        equal = set(self.ends)
        mask = self.mask
        for salt in SALTS:
            values = dict(self.base[salt])
            for name, value in extra.items():
                values[name] = value(values) & mask
            for function, nets, output in order:
                values[output] = function(*[values[net] for net in nets]) & mask
            late = self.late[salt]
            equal = {key for key in equal if values[end_nets[key]] == late[key]}
        return equal


# ============================================================================
# Rectification
# ============================================================================
class Rectifier:
    """Points applied to a copy of the start database's netlist.

    cells and moves describe the patch: new gates with their pins as patch
    references, and the readers moved to their outputs.
    """

    def __init__(self, netlist, late, new_name):
        self.netlist = netlist
        self.late = late
        self.new_name = new_name
        self.cells = []
        self.moves = []
        self.signals = {}
        self.inverters = {}
        self.count = 0
        self.report = []
        self.late_registers = late.registers()

    def new_net(self):
        self.count += 1
        return f"late_rect_net_{self.count}"

    def signal(self, key):
        """The late register's output in the netlist, through a stand-in
        register cell that names the boundary as the late netlist does."""
        if key in self.signals:
            return self.signals[key]
        cell = self.late_registers[key]
        pin = sorted(cell.outputs)[0]
        stand_in = Cell("late$" + cell.name, cell.type)
        net = f"late_rect_q_{len(self.signals)}"
        stand_in.pins[pin] = net
        stand_in.outputs.add(pin)
        self.netlist.cells[stand_in.name] = stand_in
        self.netlist.alias[register_name(stand_in.name)] = key
        self.netlist.driver[net] = (stand_in.name, pin)
        self.signals[key] = (net, pin, self.new_name(cell.name))
        return self.signals[key]

    def inverter(self, key, unit):
        if key in self.inverters:
            return self.inverters[key]
        net, _, late_cell = self.signals[key]
        output = self.new_net()
        name = f"late_rect_{len(self.cells)}"
        self.add_cell(name, INVERTER, unit, {"A": net}, {"A": ("flop", late_cell)}, "Y", output)
        self.inverters[key] = output
        return output

    def add_cell(self, name, cell_type, unit, pins, references, output_pin, output):
        cell = Cell(name, cell_type)
        cell.pins.update(pins)
        cell.pins[output_pin] = output
        cell.outputs.add(output_pin)
        self.netlist.cells[name] = cell
        self.netlist.driver[output] = (name, output_pin)
        for pin, net in pins.items():
            self.netlist.loads.setdefault(net, []).append((name, pin))
        references = dict(references)
        references[output_pin] = ("new", output)
        self.cells.append((name, cell_type, unit, references))

    def reference(self, net):
        """Patch reference of a net of the rectified netlist."""
        for key, (signal_net, _, late_cell) in self.signals.items():
            if net == signal_net:
                return ("flop", late_cell)
        if net in ("const_0", "const_1"):
            return ("tie", net[-1])
        if net.startswith("late_rect_net_") or net.startswith("late_cof_"):
            return ("new", net)
        return ("net", net)

    def run(self, rows, simulator_factory, trial_factory, ports=range(4)):
        reach = end_units(self.netlist)
        plans = []
        for point_pattern, pin, loads, signal_pattern in rows:
            per_port = [None] if "P" not in point_pattern else list(ports)
            instances = []
            for port in per_port:
                signal_key = expand(signal_pattern, port)[0]
                scope = None if loads == "all" else expand(loads, port)[0]
                for point in expand(point_pattern, port):
                    instances.append((point, signal_key, scope))
            plans.append(self.plan_row(pin, instances, reach))
        simulator = simulator_factory(self.netlist)
        trial = trial_factory(self.netlist, simulator)

        # Rows act together (a gated bit can matter only once its valid bit
        # is gated too), so their functions are chosen together: all at
        # once for up to three rows, else one row at a time until none
        # changes. None leaves a row out.
        choices = [None] + sorted(OPTIONS)

        def score(functions):
            moves = {}
            for function, (row_plans, _) in zip(functions, plans):
                if function is not None:
                    moves.update(self.trial_moves(row_plans, function, trial.mask))
            return len(trial.score(moves))

        baseline = score([None] * len(rows))
        if len(choices) ** len(rows) <= len(choices) ** 3:
            best = max(itertools.product(choices, repeat=len(rows)),
                       key=lambda functions: (score(functions), [f is None for f in functions]))
        else:
            best = [None] * len(rows)
            changed = True
            while changed:
                changed = False
                for index in range(len(rows)):
                    current = score(best)
                    for function in choices:
                        trial_functions = list(best)
                        trial_functions[index] = function
                        if score(trial_functions) > current:
                            best = trial_functions
                            current = score(best)
                            changed = True
        best_score = score(best)
        self.report.append(f"cone ends equal to the late netlist under simulation: {baseline} of "
                           f"{len(trial.ends)} before the points, {best_score} with them")

        for (point_pattern, *_), function, (row_plans, shared) in zip(rows, best, plans):
            readers_moved = sum(len(chosen) for *_, chosen in row_plans)
            if function is None:
                self.report.append(f"point {point_pattern}: left out, since no function gains")
                continue
            self.report.append(f"point {point_pattern}: {len(row_plans)} registers, {readers_moved} readers, "
                               f"function {function:04b} over (point, signal), {shared} readers shared "
                               "with other units left")
            self.insert(row_plans, function)

    def plan_row(self, pin, instances, reach):
        # Points are named as the start database names its registers
        registers = {register_name(cell.name): cell for cell in self.netlist.cells.values()
                     if cell.kind == "register"}
        plans = []
        shared = 0
        for point, signal_key, scope in instances:
            cell = registers.get(point)
            if cell is None or pin not in cell.pins:
                raise ValueError(f"no start register {point} with pin {pin}")
            if signal_key not in self.late_registers:
                raise ValueError(f"no late register {signal_key}")
            net = cell.pins[pin]
            chosen = []
            for reader in readers(self.netlist, net):
                cell_name, reader_pin, parity = reader
                if cell_name == "port":
                    units = {"top"}
                else:
                    reader_cell = self.netlist.cells[cell_name]
                    if reader_cell.kind == "logic":
                        units = set(reach.get(reader_cell.pins[next(iter(reader_cell.outputs))], ()))
                    elif reader_cell.kind == "register":
                        units = {module_of(self.netlist.register_key(cell_name))}
                    else:
                        units = {module_of(cell_name)}
                if not units:
                    continue
                if scope is None or units <= {scope}:
                    chosen.append(reader)
                elif scope in units:
                    shared += 1
            self.signal(signal_key)
            plans.append((point, net, signal_key, scope, chosen))
        return plans, shared

    def trial_moves(self, plans, function, mask):
        moves = {}
        for point, net, signal_key, scope, chosen in plans:
            signal_net = self.signals[signal_key][0]
            for cell_name, reader_pin, parity in chosen:
                if cell_name == "port":
                    continue
                moves[(cell_name, reader_pin)] = (
                    lambda values, net=net, signal_net=signal_net, parity=parity:
                    apply(function, values[net], values[signal_net], mask) ^ (mask if parity else 0))
        return moves

    def insert(self, plans, function):
        for point, net, signal_key, scope, chosen in plans:
            if not chosen:
                continue
            unit = module_of(scope or point)
            by_parity = collections.defaultdict(list)
            for reader in chosen:
                by_parity[reader[2]].append(reader)
            for parity, group in sorted(by_parity.items()):
                wanted = complement_input(function) if parity else function
                gate, inverted = OPTIONS[wanted]
                signal_net = self.signals[signal_key][0]
                other = self.inverter(signal_key, unit) if inverted else signal_net
                source = net
                output = self.new_net()
                name = f"late_rect_{len(self.cells)}"
                # A reader behind inverters keeps its own polarity, so its
                # gate reads the inverted point from the same inverters.
                if parity:
                    source = self.reader_net(group[0])
                self.add_cell(name, gate, unit, {"A": source, "B": other},
                              {"A": self.reference(source), "B": self.reference(other)}, "Y", output)
                for cell_name, reader_pin, _ in group:
                    if cell_name == "port":
                        continue
                    reader_cell = self.netlist.cells[cell_name]
                    old = reader_cell.pins[reader_pin]
                    self.netlist.loads[old].remove((cell_name, reader_pin))
                    reader_cell.pins[reader_pin] = output
                    self.netlist.loads.setdefault(output, []).append((cell_name, reader_pin))
                    self.moves.append((reader_cell.raw, reader_pin, ("new", output), cell_name))

    def reader_net(self, reader):
        cell_name, pin, _ = reader
        return self.netlist.cells[cell_name].pins[pin]

    def touched_ends(self, sinks, cells=None):
        """Cone ends whose cone holds one of the new gates."""
        names = {entry[0] for entry in self.cells} if cells is None else set(cells)
        by_net = collections.defaultdict(list)
        for key, net in sinks.items():
            by_net[net].append(key)
        stack = [self.netlist.cells[name].pins[next(iter(self.netlist.cells[name].outputs))] for name in names]
        seen = set()
        found = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found.update(by_net.get(net, ()))
            for cell_name, pin in self.netlist.loads.get(net, []):
                if cell_name == "port" or pin in SCAN_PINS:
                    continue
                cell = self.netlist.cells[cell_name]
                if cell.kind == "logic":
                    stack.extend(cell.pins[output] for output in cell.outputs)
        return found


# ============================================================================
# Cofactors
# ============================================================================
# A cone end whose late function is its start function ORed or ANDed with
# a new term (a read-out multiplexer that gains selects) keeps its start
# cone. The new term is the late cone with the start's own select
# registers held at 0, synthesized again with Yosys and ABC.
COFACTOR_LIBS = ("SIMPLE", "AO", "OA", "INVBUF")
COFACTOR_DONT_USE = ("*x1p*_ASAP7*", "*xp*_ASAP7*")


def cofactor_netlist(late, keys, late_sinks, tied, work, label, liberty_dir):
    """Late cones of some cone ends with registers held at 0, mapped again.

    Returns the netlist, its port of each boundary name, and its output
    net of each key."""
    import os
    import subprocess
    from late_cones import cone_module
    from late_netlist import Netlist

    os.makedirs(work, exist_ok=True)
    inputs = {}
    outputs = {key: f"s{index}" for index, key in enumerate(keys)}
    text = cone_module(late, "cone", [(key, late_sinks[key]) for key in keys], inputs, outputs)
    ports = list(inputs.values()) + list(outputs.values())
    declarations = "\n".join([f"  input {name};" for name in inputs.values()]
                             + [f"  output {name};" for name in outputs.values()])
    text = text.replace("PORTS", ", ".join(ports)).replace("DECLARATIONS", declarations)

    def held(boundary):
        if not boundary.startswith("Q:"):
            return None
        register, pin = boundary[2:].rsplit("/", 1)
        if register not in tied:
            return None
        return "1'b1" if pin == "QN" else "1'b0"

    free = {name: port for name, port in inputs.items() if held(name) is None}
    wrapper = [f"module top ({', '.join(list(free.values()) + list(outputs.values()))});"]
    wrapper += [f"  input {port};" for port in free.values()]
    wrapper += [f"  output {port};" for port in outputs.values()]
    connections = [f".{port}({held(name) or port})" for name, port in inputs.items()]
    connections += [f".{port}({port})" for port in outputs.values()]
    wrapper.append(f"  cone u_cone ({', '.join(connections)});")
    wrapper.append("endmodule")
    verilog = os.path.join(work, f"{label}.v")
    with open(verilog, "w") as handle:
        handle.write(text + "\n\n" + "\n".join(wrapper) + "\n")

    from late_cones import LOGIC_LIBS
    libraries = sorted(os.path.join(liberty_dir, name) for name in os.listdir(liberty_dir)
                       if re.match(rf"asap7sc7p5t_({'|'.join(COFACTOR_LIBS)})_LVT_SS_nldm_2.*\.lib", name))
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in LOGIC_LIBS)
    mapping = " ".join(f"-liberty {path}" for path in libraries)
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in COFACTOR_DONT_USE)
    result = os.path.join(work, f"{label}.json")
    script = (f"{reads} read_verilog {verilog}; hierarchy -top top; flatten; techmap; opt -full; "
              f"abc {mapping} {dont_use}; opt_clean -purge; hierarchy -top top; "
              f"{reads.replace('-ignore_miss_func', '-lib -ignore_redef')} write_json {result}")
    with open(os.path.join(work, f"{label}.log"), "w") as handle:
        subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT, check=True)
    netlist = Netlist.from_json(result, top="top")
    return netlist, free, {key: netlist.outputs[outputs[key]] for key in keys}


class Cofactor:
    """Cofactor rows applied to the rectified netlist of a Rectifier."""

    def __init__(self, rectifier, late, late_sinks, draw, simulator_factory, liberty_dir, work):
        self.rectifier = rectifier
        self.late = late
        self.late_sinks = late_sinks
        self.draw = draw
        self.simulator_factory = simulator_factory
        self.liberty_dir = liberty_dir
        self.work = work
        self.report = []
        self.ends = set()

    def run(self, rows, remaining, ports=range(4)):
        netlist = self.rectifier.netlist
        late_values = {}
        late_simulator = self.simulator_factory(self.late)
        for salt in SALTS:
            late_values[salt] = late_simulator.evaluate(
                late_simulator.boundary_values(lambda name: self.draw(name, salt)))
        for index, (pattern, ties) in enumerate(rows):
            wanted = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
            keys = sorted(key for key in remaining if wanted.match(key))
            if not keys:
                self.report.append(f"cofactor {pattern}: no cone end left to rewrite")
                continue
            tied = set()
            for port in ([None] if "P" not in ties else ports):
                tied.update(expand(ties, port))
            cone, free, outputs = cofactor_netlist(self.late, keys, self.late_sinks, tied, self.work,
                                                   f"cofactor_{index}", self.liberty_dir)
            names = {net: name for name, net in ((n, cone.inputs[p]) for n, p in free.items())}

            # The combining gate, from simulation
            simulator = self.simulator_factory(cone)
            sinks = dict(netlist.sinks())
            start_simulator = self.simulator_factory(netlist)
            operations = {}
            for key in keys:
                operations[key] = {"OR", "AND"}
            for salt in SALTS:
                values = simulator.evaluate(simulator.boundary_values(
                    lambda name: self.draw(names[cone.inputs[name[2:]]], salt) if name.startswith("P:")
                    else self.draw(name, salt)))
                start = start_simulator.evaluate(start_simulator.boundary_values(
                    lambda name: self.draw(name, salt)))
                for key in keys:
                    term = values[outputs[key]]
                    before = start[sinks[key]]
                    after = late_values[salt][self.late_sinks[key]]
                    if (before | term) != after:
                        operations[key].discard("OR")
                    if (before & term) != after:
                        operations[key].discard("AND")
            usable = [key for key in keys if operations[key]]
            self.report.append(f"cofactor {pattern}: {len(keys)} cone ends, {len(cone.cells)} cells "
                               f"with {len(tied)} registers held at 0, {len(usable)} ends combine")
            if usable:
                self.insert(cone, names, outputs, usable, operations, sinks, index)

    def insert(self, cone, names, outputs, keys, operations, sinks, index):
        rectifier = self.rectifier
        netlist = rectifier.netlist
        registers = netlist.registers()
        late_registers = rectifier.late_registers

        def start_net(net):
            if net in ("const_0", "const_1", "const_x"):
                return net
            if net in names:
                boundary = names[net]
                kind, name = boundary.split(":", 1)
                if kind == "Q":
                    register, pin = name.rsplit("/", 1)
                    cell = registers.get(register)
                    if cell is not None and not cell.name.startswith("late$"):
                        return cell.pins[pin]
                    if register in late_registers:
                        return rectifier.signal(register)[0]
                if kind == "P":
                    return rectifier.port_nets[name]
                if kind == "M":
                    instance, pin = name.split("/", 1)
                    return netlist.cells[instance].pins[pin]
                raise ValueError(f"cofactor input {boundary} has no start net")
            return f"late_cof_{index}_{net}"

        unit = module_of(keys[0].split(":", 1)[1])
        needed = cone.cone([outputs[key] for key in keys])
        for name in sorted(needed):
            cell = cone.cells[name]
            output_pin = next(iter(cell.outputs))
            pins = {pin: start_net(net) for pin, net in cell.pins.items() if pin not in cell.outputs}
            output = start_net(cell.pins[output_pin])
            rectifier.add_cell(f"late_cof_{index}_{len(rectifier.cells)}", cell.type, unit,
                               pins, {pin: rectifier.reference(net) for pin, net in pins.items()},
                               output_pin, output)
        for key in keys:
            kind, name = key.split(":", 1)
            cell = registers[name]
            pin = "D" if kind == "D" else "ENA"
            operation = "OR" if "OR" in operations[key] else "AND"
            gate = GATES[0b1110 if operation == "OR" else 0b1000]
            before = cell.pins[pin]
            term = start_net(outputs[key])
            output = rectifier.new_net()
            rectifier.add_cell(f"late_cof_{index}_{len(rectifier.cells)}", gate, module_of(name),
                               {"A": before, "B": term},
                               {"A": rectifier.reference(before), "B": rectifier.reference(term)}, "Y", output)
            netlist.loads[before].remove((cell.name, pin))
            cell.pins[pin] = output
            netlist.loads.setdefault(output, []).append((cell.name, pin))
            rectifier.moves.append((cell.raw, pin, ("new", output), cell.name))
            self.ends.add(key)
