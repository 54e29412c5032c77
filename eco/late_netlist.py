#!/usr/bin/env python3
# ============================================================================
# late_netlist.py : flat netlists, register cones and their hashes
# ============================================================================
"""Flat gate netlists and the combinational fan-in cones of their registers.

A netlist is read either from Yosys's JSON of a synthesized netlist or from
the dump that eco/netlist_dump.tcl writes of an OpenROAD database. Both give
cells with their pins and nets, and ports by bit.

A cone ends at boundary signals: register and clock-gate outputs, macro
outputs, input ports and constants. Boundaries are named by the register,
macro or port, never by a net, so that cones of two netlists compare by
name. Synthesis appends the mapped type to a register's name
(``x$_SDFF_PN0_``), which is dropped.
"""

import hashlib
import json
import os
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE(HI|LO)")
REPEATER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINVDC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLASS = re.compile(r"^(.*?)x[0-9p]+(_ASAP7_75t_[A-Z]+)?$")


def register_name(cell_name):
    return REGISTER_SUFFIX.sub("", cell_name)


def function_class(cell_type):
    """Cell kind without drive strength and threshold voltage."""
    if REPEATER.match(cell_type):
        return "BUF"
    if INVERTER.match(cell_type):
        return "INV"
    match = CLASS.match(cell_type)
    return match.group(1) if match else cell_type


class Cell:
    __slots__ = ("name", "raw", "type", "pins", "outputs", "x", "y", "status")

    def __init__(self, name, cell_type, raw=None):
        self.name = name
        self.raw = raw or name
        self.type = cell_type
        self.pins = {}
        self.outputs = set()
        self.x = self.y = None
        self.status = None

    @property
    def kind(self):
        if TIE.match(self.type):
            return "tie"
        if MACRO.match(self.type):
            return "macro"
        if CLOCK_GATE.match(self.type):
            return "gate"
        if SEQUENTIAL.match(self.type):
            return "register"
        return "logic"


class Netlist:
    """Cells, nets by driver and loads, and ports by bit."""

    def __init__(self):
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}

    # ------------------------------------------------------------------------
    # Readers
    # ------------------------------------------------------------------------
    @classmethod
    def from_json(cls, path, top="oeiras_iommu"):
        module = json.load(open(path))["modules"][top]
        netlist = cls()

        def net_of(bit):
            if isinstance(bit, str):
                return "const_" + bit
            return bit

        for name, port in module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                bit_name = name if len(bits) == 1 else f"{name}[{index}]"
                target = netlist.inputs if port["direction"] == "input" else netlist.outputs
                target[bit_name] = net_of(bit)
        for name, data in module["cells"].items():
            cell = Cell(name, data["type"])
            directions = data.get("port_directions", {})
            for pin, bits in data["connections"].items():
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    cell.pins[pin_name] = net_of(bit)
                    if directions.get(pin) == "output":
                        cell.outputs.add(pin_name)
            netlist.cells[name] = cell
        netlist.index()
        return netlist

    @classmethod
    def from_verilog(cls, path, json_path, libraries):
        """A synthesized netlist through Yosys's JSON, which is kept."""
        import subprocess
        if not os.path.exists(json_path) or os.path.getmtime(json_path) < os.path.getmtime(path):
            reads = " ".join(f"read_liberty -lib {library};" for library in libraries)
            script = f"{reads} read_verilog {path}; hierarchy -top oeiras_iommu; write_json {json_path}"
            subprocess.run(["yosys", "-q", "-p", script], check=True)
        return cls.from_json(json_path)

    @classmethod
    def from_dump(cls, path):
        netlist = cls()
        masters = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master":
                masters[fields[1]] = {}
                for field in fields[2:]:
                    pin, direction, signal = field.rsplit("=", 2)
                    masters[fields[1]][pin] = (direction, signal)
            elif fields[0] == "inst":
                # The database escapes the brackets of instance names
                raw, master, x, y, status = fields[1:6]
                name = raw.replace("\\[", "[").replace("\\]", "]")
                cell = Cell(name, master, raw)
                cell.x, cell.y, cell.status = int(x), int(y), status
                for field in fields[6:]:
                    pin, net = field.split("=", 1)
                    direction, signal = masters[master][pin]
                    if signal in ("POWER", "GROUND"):
                        continue
                    cell.pins[pin] = net
                    if direction == "OUTPUT":
                        cell.outputs.add(pin)
                netlist.cells[name] = cell
            elif fields[0] == "port":
                name, direction, net = fields[1:4]
                if net:
                    target = netlist.inputs if direction == "INPUT" else netlist.outputs
                    target[name] = net
        netlist.index()
        return netlist

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, net in self.inputs.items():
            self.driver[net] = ("port", name)
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))
        for name, net in self.outputs.items():
            self.loads.setdefault(net, []).append(("port", name))

    # ------------------------------------------------------------------------
    # Registers and sinks
    # ------------------------------------------------------------------------
    def register_key(self, cell_name):
        """A register's name, or the name of its match in another netlist."""
        name = register_name(cell_name)
        return self.alias.get(name, name)

    def registers(self):
        """Register, clock-gate and macro cells by their boundary name."""
        found = {}
        for cell in self.cells.values():
            if cell.kind == "register":
                found[self.register_key(cell.name)] = cell
            elif cell.kind in ("gate", "macro"):
                found[self.alias.get(cell.name, cell.name)] = cell
        return found

    def sinks(self):
        """Cone ends: (key, net). Clock and scan pins are left out."""
        result = []
        for name, cell in self.registers().items():
            if cell.kind == "register":
                if "D" in cell.pins:
                    result.append(("D:" + name, cell.pins["D"]))
            elif cell.kind == "gate":
                result.append(("E:" + name, cell.pins.get("ENA")))
            else:
                for pin, net in cell.pins.items():
                    if pin not in cell.outputs and pin != "clk":
                        result.append((f"I:{name}/{pin}", net))
        for name, net in self.outputs.items():
            if not name.startswith("scan_out"):
                result.append(("O:" + name, net))
        return result

    def boundary(self, net):
        """Boundary name of a net, or None when a logic cell drives it."""
        if isinstance(net, str) and net.startswith("const_"):
            return net
        if net is None:
            return "const_x"
        source = self.driver.get(net)
        if source is None:
            return "undriven"
        cell_name, pin = source
        if cell_name == "port":
            return "P:" + pin
        cell = self.cells[cell_name]
        kind = cell.kind
        if kind == "register":
            return f"Q:{self.register_key(cell_name)}/{pin}"
        if kind == "gate":
            return "G:" + self.alias.get(cell_name, cell_name)
        if kind == "macro":
            return f"M:{cell_name}/{pin}"
        if kind == "tie":
            return "const_0" if cell.type.startswith("TIELO") else "const_1"
        return None

    # ------------------------------------------------------------------------
    # Cone hashes
    # ------------------------------------------------------------------------
    def hashes(self, normalized=False):
        """Hash of every net's cone, by net.

        Exact hashes compare cell types and pins. Normalized ones compare
        function classes, see through buffers and inverter pairs, and
        serve to compare a placed database with a synthesized netlist.
        """
        memo = {}

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                edge = self.boundary(net)
                if edge is not None:
                    memo[net] = edge
                    stack.pop()
                    continue
                cell = self.cells[self.driver[net][0]]
                inputs = [(pin, value) for pin, value in sorted(cell.pins.items())
                          if pin not in cell.outputs]
                pending = [value for _, value in inputs if value not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                if normalized:
                    kind = function_class(cell.type)
                    if kind == "BUF":
                        memo[net] = memo[inputs[0][1]]
                        continue
                    if kind == "INV":
                        inner = memo[inputs[0][1]]
                        if inner.startswith("~"):
                            memo[net] = inner[1:]
                        else:
                            memo[net] = "~" + inner
                        continue
                else:
                    kind = cell.type
                text = kind + "|" + self.driver[net][1] + "(" + ",".join(
                    f"{pin}={memo[value]}" for pin, value in inputs) + ")"
                memo[net] = hashlib.sha1(text.encode()).hexdigest()
            return memo[start]

        for net in list(self.driver):
            visit(net)
        for name, net in self.outputs.items():
            visit(net)
        return memo

    def cone(self, nets):
        """Logic cells in the fan-in cones of some nets, up to boundaries."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.boundary(net) is not None:
                continue
            cell = self.cells[self.driver[net][0]]
            if cell.name in cells:
                continue
            cells.add(cell.name)
            for pin, value in cell.pins.items():
                if pin not in cell.outputs:
                    stack.append(value)
        return cells

    def clock_source(self, cell):
        """Clock gate or port behind a register's clock pin, through buffers."""
        pin = "CLK" if "CLK" in cell.pins else "clk"
        net = cell.pins.get(pin)
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            name, _ = source
            if name == "port":
                return "P:" + source[1]
            driver = self.cells[name]
            if driver.kind == "gate":
                return "G:" + self.alias.get(name, name)
            if function_class(driver.type) not in ("BUF", "INV"):
                return "?" + name
            net = next(value for key, value in driver.pins.items() if key not in driver.outputs)
        return None


# ============================================================================
# Cell functions
# ============================================================================
def liberty_functions(paths):
    """Output function of every single-output logic cell, as Python code."""
    import gzip
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]+)\"", line)
                if match and cell:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


class Simulator:
    """Bit-parallel simulation of a netlist: WIDTH runs side by side.

    Every net value is an integer whose bits are the runs. Registers start
    at zero. A register behind a clock gate loads only in cycles whose
    enable (ENA or SE) is high; both clocks are taken as one, which serves
    to compare two netlists that are simulated alike.
    """

    WIDTH = 256

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.mask = (1 << self.WIDTH) - 1
        compiled = {}
        self.order = []
        pending = {}
        users = {}
        for cell in netlist.cells.values():
            if cell.kind != "logic":
                continue
            outputs = sorted(cell.outputs)
            if not outputs:
                continue
            if len(outputs) != 1:
                raise ValueError(f"{cell.name} ({cell.type}) has {len(outputs)} outputs")
            table = functions.get(cell.type, {})
            if outputs[0] not in table:
                raise ValueError(f"no function for {cell.type} pin {outputs[0]}")
            if cell.type not in compiled:
                inputs = sorted(pin for pin in cell.pins if pin not in cell.outputs)
                code = f"lambda {', '.join(inputs)}: ({table[outputs[0]]})" if inputs else "lambda: 0"
                compiled[cell.type] = (eval(code), inputs)
            function, inputs = compiled[cell.type]
            nets = [cell.pins[pin] for pin in inputs]
            entry = (function, nets, cell.pins[outputs[0]])
            driven = [net for net in nets if netlist.boundary(net) is None]
            pending[id(entry)] = len(set(driven))
            for net in set(driven):
                users.setdefault(net, []).append(entry)
            if not driven:
                self.order.append(entry)
        # Kahn's order over the logic cells
        position = 0
        while position < len(self.order):
            entry = self.order[position]
            position += 1
            for user in users.get(entry[2], []):
                pending[id(user)] -= 1
                if pending[id(user)] == 0:
                    self.order.append(user)
        total = sum(1 for cell in netlist.cells.values() if cell.kind == "logic" and cell.outputs)
        if len(self.order) != total:
            raise ValueError(f"combinational loop: {total - len(self.order)} cells unordered")

    def evaluate(self, values):
        mask = self.mask
        for function, nets, output in self.order:
            values[output] = function(*[values[net] for net in nets]) & mask
        return values

    def boundary_values(self, draw):
        """Values of every boundary net, drawn by boundary name."""
        values = {}
        for net in self.netlist.driver:
            name = self.netlist.boundary(net)
            if name is not None:
                values[net] = self.constant(name) if name.startswith("const_") else draw(name)
        values["const_0"] = 0
        values["const_1"] = self.mask
        values["const_x"] = 0
        return values

    def constant(self, name):
        return self.mask if name == "const_1" else 0

    def run(self, cycles, stimulus):
        """Register values cycle by cycle, from zero, by register name.

        stimulus(cycle, name) gives an input port's or a macro output's
        value in a cycle.
        """
        netlist = self.netlist
        registers = {name: cell for name, cell in netlist.registers().items()
                     if cell.kind == "register"}
        gates = {name: cell for name, cell in netlist.registers().items() if cell.kind == "gate"}
        clocks = {name: netlist.clock_source(cell) for name, cell in registers.items()}
        state = dict.fromkeys(registers, 0)
        traces = {name: [] for name in registers}
        mask = self.mask

        for cycle in range(cycles):
            def draw(name):
                if name.startswith("Q:"):
                    register, pin = name[2:].rsplit("/", 1)
                    value = state[register]
                    return (~value & mask) if pin == "QN" else value
                if name.startswith("G:"):
                    return 0
                return stimulus(cycle, name)

            values = self.evaluate(self.boundary_values(draw))
            enables = {}
            for name, cell in gates.items():
                enables["G:" + name] = values[cell.pins["ENA"]] | values[cell.pins["SE"]]
            for name, cell in registers.items():
                data = values[cell.pins["D"]]
                enable = enables.get(clocks[name], mask)
                state[name] = (data & enable) | (state[name] & ~enable & mask)
                traces[name].append(state[name])
        return traces
