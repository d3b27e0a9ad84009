#!/usr/bin/env python3
"""Sign-off power of one level by class and unit; a logic cell goes to the units of the first registers, clock gates or output ports in its fan-out, split evenly."""
import argparse
import collections
import gzip
import json
import os
import re
import statistics
import sys

CYCLE_HZ = 1.0e9
TOLERANCE = 0.005


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Sign-off inputs

def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(path):
    with open_text(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            fail(f"{path}: not a sign-off report")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{path}: no figure {key}")
    return figures


def library_paths(path):
    """The Liberty files that the power run read, from its script."""
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("set ::so::libs [list "):
                paths = re.findall(r'"([^"]+)"', line)
                if paths:
                    return paths
    fail(f"{path}: no library list")


def clock_ports(path):
    with open_text(path) as handle:
        ports = re.findall(r"^create_clock .*\[get_ports \{?([^}\]]+)\}?\]", handle.read(), re.M)
    if not ports:
        fail(f"{path}: no clock on a port")
    return {name.strip() for name in ports}


def read_activity(path):
    """{pin or port: (transitions per second, duty)} as the power run set them."""
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    tail = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match and not tail:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: activity is not a number")
            elif line.startswith("foreach ") and activity:
                tail = True
            elif not tail:
                fail(f"{path}:{number}: cannot read the line")
    if not activity or not tail:
        fail(f"{path}: no activity, or the block that applies it is missing")
    return activity


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def kind(self):
        if self.macro:
            return "macro"
        if self.gate:
            return "gate"
        if self.sequential:
            return "register"
        if not self.pins:
            return "physical"
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                return "inverter"
        return "logic"


def read_liberty(paths, wanted):
    group = re.compile(r'^\s*(cell|pin|bus|pg_pin|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|clock|function|clock_gating_integrated_cell|is_macro_cell)'
                           r'\s*:\s*"?([^";]*)"?\s*;')
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if opens:
                    match = group.match(line)
                    if match:
                        kind, name = match.groups()
                        if kind == "cell":
                            cell = Cell(name) if name in wanted and name not in cells else None
                        elif cell is not None and kind in ("ff", "latch"):
                            cell.sequential = True
                        stack.append((kind, name))
                        opens -= 1
                    stack.extend([("other", None)] * opens)
                elif cell is not None and ":" in line:
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        owner = [entry for entry in stack if entry[0] in ("pin", "bus", "pg_pin")]
                        if key == "is_macro_cell" and value == "true":
                            cell.macro = True
                        elif key == "clock_gating_integrated_cell":
                            cell.gate = True
                        elif owner and owner[-1][0] == "pin":
                            pin = owner[-1][1]
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(pin)
                            elif key == "function":
                                cell.functions[pin] = value
                for _ in range(closes):
                    if not stack:
                        fail(f"{path}: unbalanced braces")
                    kind, name = stack.pop()
                    if kind == "cell" and cell is not None:
                        cells[cell.name] = cell
                        cell = None
    for cell in cells.values():
        for pin in list(cell.pins):
            if cell.pins[pin] == "internal":
                del cell.pins[pin]
    return cells


# Netlist

def split_connections(text, where):
    """[(pin, [net bits])] of one instance's connection list, MSB first in a concatenation."""
    connections = []
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{where}: cannot read the connections")
            return connections
        pin = match.group(1)
        position = match.end()
        expression = []
        depth = 0
        while position < len(text):
            character = text[position]
            if character == "\\":
                end = position
                while end < len(text) and not text[end].isspace():
                    end += 1
                expression.append(text[position:end + 1])
                position = end + 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                if depth == 0:
                    break
                depth -= 1
            expression.append(character)
            position += 1
        position += 1
        expression = "".join(expression).strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                fail(f"{where}: cannot read the connection of {pin}")
            bits = [net_name(part) for part in expression[1:-1].split(",")]
        else:
            bits = [net_name(expression)] if expression else []
        connections.append((pin, bits))


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return text.replace(" ", "")


def read_netlist(path, cells):
    """Ports {bit: direction} and instances {name: (cell, {pin: net})}."""
    with open_text(path) as handle:
        text = handle.read()
    ports = {}
    instances = {}
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)\s*$", re.S)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    modules = 0
    ends = 0
    for statement in text.split(";"):
        body = statement.strip()
        if body.startswith("endmodule"):
            ends += 1
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        if body.startswith("module "):
            modules += 1
            continue
        match = declaration.match(body)
        if match:
            kind, _, high, low, name = match.groups()
            name = net_name(name)
            if kind in ("input", "output", "inout"):
                if high is None:
                    ports[name] = kind
                else:
                    step = -1 if int(high) > int(low) else 1
                    for bit in range(int(high), int(low) + step, step):
                        ports[f"{name}[{bit}]"] = kind
            continue
        match = instance.match(body)
        if not match:
            fail(f"{path}: cannot read the statement starting '{body[:60]}'")
        cell_name, name, connection_text = match.groups()
        name = net_name(name)
        pins = {}
        for pin, bits in split_connections(connection_text, f"{path}: {name}"):
            if len(bits) == 1:
                pins[pin] = bits[0]
            elif len(bits) > 1:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        cell = cells.get(cell_name)
        if cell is not None:
            for pin in pins:
                if pin not in cell.pins:
                    fail(f"{path}: {name} connects {pin}, which {cell_name} does not have")
        instances[name] = (cell_name, pins)
    if modules != 1 or ends != 1:
        fail(f"{path}: expected one module and its end, found {modules} and {ends}")
    return ports, instances


# Units

LANE = r"g_lane\[(\d+)\]\.u_lane\."

# (pattern, unit, unit of the logic that feeds the register)
TILE_REGISTERS = [
    (LANE + r"anchor\[", "lane {0} anchor", None),
    (LANE + r"(anchor_valid|pair_valid)", "lane {0} valid flags", None),
    (LANE + r"stage3_cosh?\[", "lane {0} stage 3", "lane {0} tables"),
    (LANE + r"stage5_product", "lane {0} stage 5", "lane {0} multiplier"),
    (LANE + r"stage6_mass_wide", "lane {0} stage 6", "lane {0} multiplier"),
    (LANE + r"stage(\d)_", "lane {0} stage {1}", None),
    (r"u_partner_stage\.", "partner stage", None),
    (r"u_window_lists\.(lists\[|g_list\[\d+\]\.held\[)", "window lists", None),
    (r"u_window_lists\.", "window lists stage 8", None),
    (r"u_merge\.bank\[", "merge bank", None),
    (r"u_merge\.", "merge work", None),
    (r"u_cfg_stage\.staging\[", "configuration staging", None),
    (r"u_cfg_stage\.apply_token\[", "apply token", None),
    (r"u_cfg_stage\.", "configuration active", None),
    (r"(cand_r|pair_r|cfg_r|tile_index_r)\[|(first_r|cfg_valid_r|cfg_apply_r)\$", "chain input register", None),
    (r"out_", "chain output register", None),
    (r"(cand_count|tail_count)\[|(cand_running|lists_final|reset_n)\$", "counters and control", None),
]

TOP_REGISTERS = [
    (r"u_cand_buffer\.gen_slot\[", "candidate buffer slots", None),
    (r"u_cand_buffer\.chain_", "chain head", None),
    (r"u_cand_buffer\.", "candidate buffer input", None),
    (r"u_cfg_sender\.", "configuration sender", None),
    (r"u_registers\.", "settings registers", None),
    (r"u_axi_slave\.", "AXI slave", None),
    (r"u_status\.", "status counters", None),
    (r"u_result\.", "result path", None),
    (r"u_(reset|clock_divider)\.", "reset and divider", None),
]

TILE_PORTS = [(r"(out_|scan_out)", "chain output register")]
TOP_PORTS = [(r"res_", "result path"), (r"s_axi_", "AXI slave"), (r"axi_phase", "reset and divider"),
             (r"scan_out", "tile links")]

PORT_BUFFER = re.compile(r"(input|output)\d+$")


def tile_units():
    units = []
    for lane in range(2):
        units += [f"lane {lane} anchor"] + [f"lane {lane} stage {stage}" for stage in range(1, 8)]
        units += [f"lane {lane} valid flags", f"lane {lane} tables", f"lane {lane} multiplier",
                  f"lane {lane} stage 8 logic"]
    return units + ["partner stage", "window lists stage 8", "window lists", "merge work", "merge bank",
                    "configuration staging", "configuration active", "apply token", "chain input register",
                    "chain output register", "counters and control", "I/O buffers", "unloaded logic", "clock tree"]


def top_units():
    return ["candidate buffer input", "candidate buffer slots", "chain head", "configuration sender",
            "settings registers", "AXI slave", "status counters", "result path", "reset and divider",
            "tile links", "I/O buffers", "unloaded logic", "strip clock tree", "clock trunk", "tiles"]


def match_rule(rules, name):
    for rule in rules:
        match = re.match(rule[0], name)
        if match:
            groups = [group for group in match.groups() if group is not None and group.isdigit()]
            unit = rule[1].format(*groups)
            logic = rule[2].format(*groups) if len(rule) > 2 and rule[2] else unit
            return unit, logic
    return None


# Breakdown

class Breakdown:
    def __init__(self, level, instances, report, cells, ports, netlist, activity, clocks, macro_reports):
        self.level = level
        self.rows = instances
        self.report = report
        self.cells = cells
        self.ports = ports
        self.netlist = netlist
        self.activity = activity
        self.register_rules = TILE_REGISTERS if level == "tile" else TOP_REGISTERS
        self.port_rules = TILE_PORTS if level == "tile" else TOP_PORTS
        self.units = tile_units() if level == "tile" else top_units()
        self.macro_reports = macro_reports
        self.connect()
        self.classify()
        self.trace_clocks(clocks)
        self.attribute()

    def kind(self, name):
        cell = self.cells.get(self.netlist[name][0])
        return cell.kind() if cell else "physical"

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for name, (cell_name, pins) in self.netlist.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell.pins[pin] == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def classify(self):
        listed = set(self.rows)
        placed = set(self.netlist)
        if listed != placed:
            missing = sorted(listed ^ placed)
            fail(f"{len(missing)} instances are in only one of the power table and the netlist, e.g. {missing[0]}")
        self.cell_class = {}
        self.power = {}
        for name, (cell_name, internal, switching, leakage, total) in self.rows.items():
            kind = self.kind(name)
            if kind == "physical":
                if total != 0.0:
                    fail(f"{name} ({cell_name}) has no signal pins but draws {total:.3g} W")
                continue
            if kind == "macro":
                report = self.macro_reports.get(cell_name)
                if report is None:
                    fail(f"{name} is a {cell_name} macro, whose report was not given (--macro)")
                total = report["power_mw"] * 1e-3
                internal = report["internal_power_mw"] * 1e-3
                switching = report["switching_power_mw"] * 1e-3
                leakage = report["leakage_power_mw"] * 1e-3
            self.power[name] = (internal, switching, leakage, total)
            self.cell_class[name] = {"register": "registers", "gate": "clock network",
                                     "macro": "tile macros"}.get(kind, "logic")

    def trace_clocks(self, clocks):
        """Clock buffers, inverters and gates reached from the clock ports, and what each one clocks."""
        self.gate_of = {}
        self.clocked = collections.defaultdict(list)
        self.clock_leaves = {}
        self.clock_edge = {}

        def walk(net, gate, path):
            leaves = []
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                cell = self.cells[self.netlist[name][0]]
                if kind in ("buffer", "inverter", "gate") and (kind != "gate" or pin in cell.clock_pins):
                    if name in path:
                        fail(f"the clock network loops through {name}")
                    self.cell_class[name] = "clock network"
                    self.gate_of[name] = gate
                    output = self.netlist[name][1].get(cell.outputs()[0])
                    below = walk(output, name if kind == "gate" else gate, path | {name}) if output else []
                    self.clock_leaves[name] = below
                    leaves += below
                elif kind in ("register", "macro") and pin in cell.clock_pins:
                    self.clocked[gate].append(name)
                    self.clock_edge[name] = pin
                    leaves.append(name)
            return leaves

        for port in clocks:
            if port not in self.ports:
                fail(f"clock port {port} is not a port of the netlist")
            walk(port, None, frozenset())

    def register_unit(self, name):
        if self.cell_class.get(name) == "tile macros":
            return "tiles", "tile links"
        units = match_rule(self.register_rules, name)
        if units is None:
            fail(f"register {name} matches no unit")
        return units

    def port_unit(self, port):
        units = match_rule(self.port_rules, port)
        if units is None:
            fail(f"output port {port} matches no unit")
        return units[0]

    def attribute(self):
        """{instance: {unit: fraction}} for every instance that draws power."""
        self.share = {}
        self.unit_of_register = {}
        for name, power_class in self.cell_class.items():
            if power_class in ("registers", "tile macros"):
                self.unit_of_register[name] = self.register_unit(name)
                self.share[name] = {self.unit_of_register[name][0]: 1.0}

        # Gated branches go to the units they clock, in proportion to clock pins
        self.branch_units = {}
        for name, leaves in self.clock_leaves.items():
            counts = collections.Counter(self.unit_of_register[leaf][0] for leaf in leaves)
            self.branch_units[name] = counts
            if self.gate_of[name] is not None or self.kind(name) == "gate":
                total = sum(counts.values())
                if not total:
                    fail(f"clock gate branch {name} clocks no register")
                self.share[name] = {unit: count / total for unit, count in counts.items()}
            elif "tiles" in counts:
                self.share[name] = {"clock trunk": 1.0}
            else:
                self.share[name] = {"clock tree" if self.level == "tile" else "strip clock tree": 1.0}

        # Logic follows its fan-out
        self.sink_memo = {}
        self.lane_memo = {}
        sys.setrecursionlimit(20000)
        for name, power_class in self.cell_class.items():
            if power_class != "logic":
                continue
            if PORT_BUFFER.match(name):
                self.share[name] = {"I/O buffers": 1.0}
                continue
            # A cell whose fan-out ends nowhere is listed on its own, so that it is seen
            try:
                labels = self.sinks(name, ()) or frozenset(["unloaded logic"])
                lanes = self.lanes(name) if labels == frozenset(["window lists stage 8"]) else ()
            except RecursionError:
                fail(f"the logic around {name} is too deep to follow")

            # Window compares and mass code of one lane are its stage 8, ahead of the lists' registers
            if len(lanes) == 1:
                labels = frozenset([f"lane {next(iter(lanes))} stage 8 logic"])
            share = collections.Counter()
            for label in labels:
                if label.startswith("gate:"):
                    for unit, fraction in self.share[label[5:]].items():
                        share[unit] += fraction / len(labels)
                else:
                    share[label] += 1.0 / len(labels)
            self.share[name] = dict(share)

        for name, share in self.share.items():
            for unit in share:
                if unit not in self.units:
                    fail(f"{name} went to {unit}, which is not a unit of the {self.level}")
        unassigned = [name for name in self.cell_class if name not in self.share]
        if unassigned:
            fail(f"{len(unassigned)} instances get no unit, e.g. {unassigned[0]}")

    def sinks(self, name, path):
        """Units (or gate:NAME) of the first registers, gates, macros or output ports downstream."""
        if name in self.sink_memo:
            return self.sink_memo[name]
        if name in path:
            fail(f"combinational loop through {name}")
        cell_name, pins = self.netlist[name]
        cell = self.cells[cell_name]
        labels = set()
        for pin in cell.outputs():
            net = pins.get(pin)
            if net is None:
                continue
            if self.ports.get(net) == "output":
                labels.add(self.port_unit(net))
            for load, load_pin in self.loads.get(net, []):
                power_class = self.cell_class.get(load)
                if power_class in ("registers", "tile macros"):
                    labels.add(self.unit_of_register[load][1])
                elif power_class == "clock network":
                    if self.kind(load) != "gate":
                        fail(f"logic cell {name} drives the clock buffer {load}")
                    labels.add(f"gate:{load}")
                elif power_class == "logic":
                    labels |= self.sinks(load, path + (name,))
        result = frozenset(labels)
        self.sink_memo[name] = result
        return result

    def lanes(self, name):
        """Lanes whose registers feed a logic cell."""
        if name in self.lane_memo:
            return self.lane_memo[name]
        cell_name, pins = self.netlist[name]
        cell = self.cells[cell_name]
        lanes = set()
        for pin in cell.inputs():
            driver = self.driver.get(pins.get(pin))
            if driver is None or driver[0] is None:
                continue
            source = driver[0]
            power_class = self.cell_class.get(source)
            if power_class == "registers":
                match = re.match(LANE, source)
                if match:
                    lanes.add(int(match.group(1)))
            elif power_class == "logic":
                lanes |= self.lanes(source)
        self.lane_memo[name] = frozenset(lanes)
        return self.lane_memo[name]

    # Figures

    def net_rate(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            fail(f"no activity for {key}")
        return self.activity[key]

    def register_rates(self, name):
        """(clock edges per cycle, Q transitions per cycle, Q duty) of one register."""
        cell = self.cells[self.netlist[name][0]]
        clock_rate, _ = self.net_rate(name, self.clock_edge.get(name, next(iter(cell.clock_pins))))
        output = cell.outputs()[0]
        rate, duty = self.net_rate(name, output)
        if output.startswith("QN"):
            duty = 1.0 - duty
        return clock_rate / (2 * CYCLE_HZ), rate / CYCLE_HZ, duty

    def data_rate(self, name):
        return self.net_rate(name, "D")[0] if "D" in self.cells[self.netlist[name][0]].pins else 0.0

    def totals(self):
        return sum(power[3] for power in self.power.values())

    def check_total(self):
        total_mw = self.totals() * 1e3
        reported = self.report["power_mw"]
        error = abs(total_mw - reported) / reported
        return total_mw, reported, error

    def clock_pin_fit(self):
        """Least-squares fit of register internal power on clock, Q and D rates, by cell."""
        fits = {}
        by_cell = collections.defaultdict(list)
        for name in self.unit_of_register:
            if self.cell_class[name] != "registers":
                continue
            edges, toggles, _ = self.register_rates(name)
            data = self.data_rate(name)
            by_cell[self.netlist[name][0]].append(((edges * CYCLE_HZ, toggles * CYCLE_HZ, data),
                                                   self.power[name][0]))
        # Cells with few flops take the fit over every flop
        by_cell["all flops"] = [sample for samples in list(by_cell.values()) for sample in samples]
        for cell_name, samples in by_cell.items():
            if len(samples) < 20:
                continue
            solution = least_squares([rates for rates, _ in samples], [internal for _, internal in samples])
            if solution is None:
                continue
            error = sum(abs(sum(c * r for c, r in zip(solution, rates)) - internal) for rates, internal in samples)
            fits[cell_name] = (solution, error / sum(internal for _, internal in samples), len(samples))
        return fits


def least_squares(rows, values):
    """Coefficients of values ~ rows (no constant term), by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-30:
            return None
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


# Report

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    align = ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{str(cell):{a}{w}}" for cell, a, w in zip(header, align, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(cell):{a}{w}}" for cell, a, w in zip(row, align, widths)))
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def write_report(breakdown, arguments):
    lines = []
    level = breakdown.level
    report = breakdown.report
    total = breakdown.totals()
    total_mw, reported, error = breakdown.check_total()
    lines.append(f"Power of the {level} at TT on the workload, from {arguments.instances}")
    lines.append(f"netlist {arguments.netlist}, activity {arguments.activity}")
    lines.append(f"total {total_mw:.3f} mW, sign-off power_mw {reported:.3f} mW, "
                 f"difference {100 * error:.3f}% (at most {100 * TOLERANCE:.1f}%)")
    macros = collections.Counter(breakdown.netlist[name][0] for name, power_class in breakdown.cell_class.items()
                                 if power_class == "tile macros")
    for cell_name, count in sorted(macros.items()):
        each = breakdown.macro_reports[cell_name]["power_mw"]
        lines.append(f"{count} x {cell_name} at {each:.3f} mW each from its own report = {count * each:.3f} mW, "
                     f"sign-off macro_power_mw {report['macro_power_mw']:.3f} mW; "
                     f"own cells {total_mw - count * each:.3f} mW")
    lines.append("")

    # At the top the shares are also given of the top's own cells, the tiles aside
    own = total - sum(breakdown.power[name][3] for name, power_class in breakdown.cell_class.items()
                      if power_class == "tile macros")
    lines += class_table(breakdown, total, own)
    lines.append("Sign-off's own grouping (mW): clock {:.3f}, sequential {:.3f}, combinational {:.3f}, "
                 "macro {:.3f}, leakage {:.4f}".format(report["clock_power_mw"], report["sequential_power_mw"],
                                                       report["combinational_power_mw"], report["macro_power_mw"],
                                                       report["leakage_power_mw"]))
    lines.append("")
    lines += prefix_table(breakdown)

    # Units
    per_unit = {unit: collections.Counter() for unit in breakdown.units}
    column_of = {"registers": "registers", "clock network": "clock", "logic": "logic", "tile macros": "macro"}
    for name, share in breakdown.share.items():
        column = column_of[breakdown.cell_class[name]]
        for unit, fraction in share.items():
            per_unit[unit][column] += fraction * breakdown.power[name][3]
            per_unit[unit]["total"] += fraction * breakdown.power[name][3]
            if column == "logic":
                per_unit[unit]["cells"] += fraction
    members = collections.defaultdict(list)
    for name, (unit, _) in breakdown.unit_of_register.items():
        if breakdown.cell_class[name] == "registers":
            members[unit].append(name)
    rates = {name: breakdown.register_rates(name) for names in members.values() for name in names}
    fits = breakdown.clock_pin_fit()
    pin_power = {}
    for name in rates:
        fit = fits.get(breakdown.netlist[name][0], fits.get("all flops"))
        if fit is None:
            fail(f"no fit of flop power for {name}")
        pin_power[name] = (fit[0][0] * rates[name][0] * CYCLE_HZ, fit[0][2] * breakdown.data_rate(name))
    free_power, free_share = free_tree_share(breakdown)

    rows = []
    figures = {}
    for unit in breakdown.units:
        names = members.get(unit, [])
        clock_pins = sum(pin_power[name][0] for name in names)
        data_pins = sum(pin_power[name][1] for name in names)
        edges = sum(rates[name][0] for name in names) * 25 / len(names) if names else None
        changes = sum(rates[name][1] for name in names) * 25 / len(names) if names else None
        tree = free_share.get(unit, 0.0)
        figures[unit] = (names, edges, changes, clock_pins, tree)
        power = per_unit[unit]
        rows.append([unit, len(names) if names else "", f"{power['cells']:.0f}", mw(power["registers"]),
                     mw(power["logic"]), mw(power["clock"]), mw(power["total"]), f"{100 * power['total'] / total:.1f}",
                     f"{100 * power['total'] / own:.1f}" if unit != "tiles" else "",
                     f"{edges:.1f}" if names else "", f"{changes:.2f}" if names else "",
                     mw(clock_pins) if names else "", mw(data_pins) if names else "", mw(tree) if tree else ""])
    unit_sum = sum(per_unit[unit]["total"] for unit in breakdown.units)
    rows.append(["all", sum(len(names) for names in members.values()),
                 f"{sum(per_unit[unit]['cells'] for unit in breakdown.units):.0f}", "", "", "", mw(unit_sum),
                 f"{100 * unit_sum / total:.1f}", f"{100 * (unit_sum - total + own) / own:.1f}", "", "", "", "",
                 mw(free_power)])
    lines.append("Units (mW; clock edges and Q changes per register in 25 cycles)")
    lines += table(["unit", "registers", "logic cells", "registers mW", "logic mW", "gated clock mW", "total mW",
                    "share %", "own %", "edges/25", "Q changes/25", "clock pin mW", "D pin mW", "free tree mW"], rows)
    lines.append("registers mW: the flops' own internal, switching and leakage power. logic mW: the cells that "
                 "feed them. gated clock mW: the unit's share of its clock gate and the buffers behind it.")
    lines.append("clock pin mW, D pin mW: the parts of the flops' internal power that the fit below puts on clock "
                 "cycles and on D transitions. free tree mW: the free tree spread over its clock pins, not in the "
                 "unit's total.")
    unloaded = sorted(name for name, share in breakdown.share.items() if "unloaded logic" in share)
    if unloaded:
        lines.append(f"unloaded logic: {len(unloaded)} cells whose outputs drive nothing, e.g. {unloaded[0]}")
    lines.append("")

    # Registers that hold on the free clock
    holding = [unit for unit, (names, edges, changes, _, _) in figures.items()
               if names and edges > 24.9 and changes < 1.0]
    if holding:
        count = sum(len(figures[unit][0]) for unit in holding)
        lines.append("Free-running registers that change less than once in 25 cycles: " + ", ".join(holding))
        lines.append(f"  {count} flops, {sum(per_unit[unit]['registers'] for unit in holding) * 1e3:.3f} mW in the "
                     f"flops, {sum(figures[unit][3] for unit in holding) * 1e3:.3f} mW of it on clock pins, "
                     f"{sum(figures[unit][4] for unit in holding) * 1e3:.3f} mW of free tree, "
                     f"{sum(per_unit[unit]['total'] for unit in holding) * 1e3:.3f} mW in all with their logic")
        lines.append("")

    if level == "tile":
        lines += lane_tables(breakdown, per_unit, members, rates, total, fits)
    lines += branch_table(breakdown)

    # Toggle rates
    lines.append("Register toggle rates (transitions per cycle at 1 GHz)")
    rows = []
    for unit in breakdown.units:
        names = members.get(unit, [])
        if not names:
            continue
        ordered = sorted(names, key=lambda name: (rates[name][1], natural(name)))
        typical = ordered[len(ordered) // 2]
        values = [rates[name][1] for name in names]
        rows.append([unit, typical, f"{rates[typical][1]:.4f}", f"{statistics.mean(values):.4f}",
                     f"{max(values):.4f}", f"{rates[typical][0]:.3f}"])
    lines += table(["unit", "median Q bit", "its rate", "unit mean", "unit max", "clock cycles/cycle"], rows)
    lines.append("")

    lines += port_table(breakdown, report)

    lines.append("Clock pin power by fit: internal = a * clock cycles + b * Q transitions + c * D transitions")
    rows = []
    for cell_name, ((per_cycle, per_toggle, per_data), residual, count) in sorted(fits.items()):
        rows.append([cell_name, count, f"{per_cycle * 1e15:.2f}", f"{per_toggle * 1e15:.2f}",
                     f"{per_data * 1e15:.2f}", f"{100 * residual:.1f}"])
    lines += table(["cell", "flops", "fJ per clock cycle", "fJ per Q transition", "fJ per D transition",
                    "mean error %"], rows)
    lines.append("")
    return lines, error


def class_table(breakdown, total, own):
    sums = collections.OrderedDict((name, [0.0, 0.0, 0.0, 0.0, 0])
                                   for name in ("clock network", "registers", "logic", "tile macros"))
    for name, power_class in breakdown.cell_class.items():
        entry = sums[power_class]
        for index in range(4):
            entry[index] += breakdown.power[name][index]
        entry[4] += 1
    rows = []
    for name, (internal, switching, leakage, class_total, count) in sums.items():
        if count:
            rows.append([name, count, mw(internal), mw(switching), f"{leakage * 1e6:.1f}", mw(class_total),
                         f"{100 * class_total / total:.1f}",
                         f"{100 * class_total / own:.1f}" if name != "tile macros" else ""])
    overall = [sum(entry[index] for entry in sums.values()) for index in range(4)]
    rows.append(["all", sum(entry[4] for entry in sums.values()), mw(overall[0]), mw(overall[1]),
                 f"{overall[2] * 1e6:.1f}", mw(overall[3]), "100.0", ""])
    return ["Classes (mW, leakage in uW)"] + table(["class", "cells", "internal", "switching", "leakage", "total",
                                                    "share %", "own %"], rows)


def prefix_table(breakdown):
    """Logic by the name that the flow gave its cells: synthesis, repair, hold, port buffers."""
    groups = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, power_class in breakdown.cell_class.items():
        if power_class != "logic":
            continue
        match = re.match(r"[A-Za-z]+", name)
        group = groups[match.group(0) if match else "synthesis (_N_)"]
        group[0] += 1
        group[1] += breakdown.power[name][3]
        for unit, fraction in breakdown.share[name].items():
            group[2][unit] += fraction * breakdown.power[name][3]
    rows = []
    for key, (count, power, units) in sorted(groups.items(), key=lambda item: -item[1][1]):
        largest = units.most_common(2)
        rows.append([key, count, mw(power)] + [f"{unit} {mw(value)}" for unit, value in largest]
                    + [""] * (2 - len(largest)))
    return ["Logic by cell name"] + table(["name", "cells", "mW", "largest unit", "next unit"], rows) + [""]


def free_tree_share(breakdown):
    """Free tree power, and its spread over units by clock pins; a gate's pin goes to the units it clocks."""
    free_cells = [name for name in breakdown.clock_leaves
                  if breakdown.gate_of[name] is None and breakdown.kind(name) != "gate"
                  and "tiles" not in breakdown.branch_units[name]]
    power = sum(breakdown.power[name][3] for name in free_cells)
    pins = collections.Counter()
    for name in breakdown.clocked[None]:
        unit = breakdown.unit_of_register[name][0]
        if unit != "tiles":
            pins[unit] += 1
    for name in breakdown.clock_leaves:
        if breakdown.kind(name) == "gate" and breakdown.gate_of[name] is None:
            for unit, fraction in breakdown.share[name].items():
                pins[unit] += fraction
    count = sum(pins.values())
    return power, {unit: power * pin / count for unit, pin in pins.items()} if count else {}


def lane_tables(breakdown, per_unit, members, rates, total, fits):
    lines = ["Lanes side by side (total mW)"]
    parts = ["anchor"] + [f"stage {stage}" for stage in range(1, 8)] + ["valid flags", "tables", "multiplier",
                                                                        "stage 8 logic"]
    rows = []
    sums = [0.0, 0.0]
    for part in parts:
        values = [per_unit[f"lane {lane} {part}"]["total"] for lane in range(2)]
        sums = [a + b for a, b in zip(sums, values)]
        rows.append([part, mw(values[0]), mw(values[1]), len(members.get(f"lane 0 {part}", []))])
    rows.append(["lane", mw(sums[0]), mw(sums[1]), ""])
    rows.append(["lane, share %", f"{100 * sums[0] / total:.1f}", f"{100 * sums[1] / total:.1f}", ""])
    lines += table(["part", "lane 0", "lane 1", "registers each"], rows)
    lines.append("")

    # Stage s holds a counted pair while pair_valid[s] is high; the anchor changes once a crossing
    if "in_first" not in breakdown.activity:
        fail("no activity for port in_first")
    crossings = breakdown.activity["in_first"][1]
    lines.append("Lane register edges per cycle, all and with a counted pair in the stage (the anchor: a capture)")
    rows = []
    idle = [0.0, 0.0]
    for part in [f"stage {stage}" for stage in range(1, 8)] + ["anchor"]:
        row = [part, len(members[f"lane 0 {part}"])]
        for lane in range(2):
            names = members[f"lane {lane} {part}"]
            edges = sum(rates[name][0] for name in names)
            if part == "anchor":
                useful = len(names) * crossings
            else:
                flag = f"g_lane[{lane}].u_lane.pair_valid[{part.split()[1]}]$_SDFF_PP0_"
                if flag not in rates:
                    fail(f"no register {flag}")
                useful = len(names) * rates[flag][2]
            if part != "anchor":
                idle[lane] += edges - useful
            row += [f"{edges:.1f}", f"{useful:.1f}"]
        if part == "stage 7":
            rows.append(row)
            row = ["stages 1 to 7 without a pair", "", f"{idle[0]:.1f}", "", f"{idle[1]:.1f}", ""]
        rows.append(row)
    lines += table(["registers", "each lane", "lane 0 edges", "with a pair", "lane 1 edges", "with a pair"], rows)
    per_cycle = fits.get(breakdown.netlist[members["lane 0 stage 1"][0]][0], fits.get("all flops"))[0][0]
    lines.append(f"{sum(idle):.1f} edges a cycle without a pair in stages 1 to 7 of both lanes, "
                 f"{sum(idle) * per_cycle * CYCLE_HZ * 1e3:.3f} mW on their clock pins at the fitted energy")
    lines.append("")

    lines.append("Lane valid flags")
    rows = []
    for lane in range(2):
        for name in sorted(members[f"lane {lane} valid flags"], key=natural):
            rows.append([name, f"{rates[name][1]:.4f}", f"{100 * rates[name][2]:.1f}"])
    lines += table(["register", "transitions/cycle", "Q high % of cycles"], rows)
    lines.append("")
    return lines


def branch_table(breakdown):
    branches = collections.defaultdict(lambda: [0, 0.0])
    for name in breakdown.clock_leaves:
        if breakdown.kind(name) == "gate":
            key = name
        elif breakdown.gate_of[name] is not None:
            key = breakdown.gate_of[name]
        elif "tiles" in breakdown.branch_units[name]:
            key = "trunk (to the tiles)"
        else:
            key = "free tree"
        branches[key][0] += 1
        branches[key][1] += breakdown.power[name][3]
    rows = []
    for key, (cells, power) in branches.items():
        if key in ("free tree", "trunk (to the tiles)"):
            to_tiles = key != "free tree"
            pins = sum(1 for leaf in breakdown.clocked[None]
                       if (breakdown.cell_class[leaf] == "tile macros") == to_tiles)
            transitions = 2.0
        else:
            pins = len(breakdown.clocked[key])
            gclk = breakdown.cells[breakdown.netlist[key][0]].outputs()[0]
            transitions = breakdown.net_rate(key, gclk)[0] / CYCLE_HZ
        rows.append([key, cells, mw(power), pins, f"{transitions:.4f}", f"{50 * transitions:.1f}"])
    rows.sort(key=lambda row: (row[0] not in ("trunk (to the tiles)", "free tree"), natural(row[0])))
    return (["Clock branches (a gate's own cell counts in its branch)"]
            + table(["branch", "cells", "mW", "clock pins", "transitions/cycle", "edges % of cycles"], rows)
            + [""])


def port_table(breakdown, report):
    """Control inputs: how often they toggle and for how many cycles of the run they are high."""
    names = {"tile": ["in_first", "in_cfg_valid", "in_cfg_apply", "rst_n", "scan_en"],
             "top": ["cand_first", "s_axi_awvalid", "s_axi_arvalid", "rst_n", "s_axi_aresetn", "scan_en"]}
    if "workload_ns" not in report:
        fail("the report has no workload_ns")
    cycles = report["workload_ns"]
    rows = []
    for port in names[breakdown.level]:
        if port not in breakdown.activity:
            fail(f"no activity for port {port}")
        rate, duty = breakdown.activity[port]
        rows.append([port, f"{rate / CYCLE_HZ:.6f}", f"{100 * duty:.3f}", f"{duty * cycles:.0f}"])
    return ([f"Control inputs over the run of {cycles:.0f} cycles"]
            + table(["port", "transitions/cycle", "high %", "cycles high"], rows) + [""])


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description="Power of one level by class and unit.")
    parser.add_argument("instances", help="instances.tsv of the level's power run")
    parser.add_argument("netlist", help="the level's final Verilog netlist")
    parser.add_argument("activity", help="activity.tcl that the power run read")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("output")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=REPORT",
                        help="sign-off report whose power_mw each instance of CELL draws")
    arguments = parser.parse_args()

    power_folder = os.path.dirname(os.path.abspath(arguments.instances))
    rows = read_instances(arguments.instances)
    report = read_report(os.path.join(power_folder, os.pardir, "report.json"))
    macro_reports = {}
    for entry in arguments.macro:
        cell_name, separator, path = entry.partition("=")
        if not separator:
            fail(f"--macro {entry}: expected CELL=REPORT")
        macro_reports[cell_name] = read_report(path)
    wanted = {row[0] for row in rows.values()}
    cells = read_liberty(library_paths(os.path.join(power_folder, "power.tcl")), wanted)
    ports, netlist = read_netlist(arguments.netlist, cells)
    activity = read_activity(arguments.activity)
    clocks = clock_ports(os.path.join(power_folder, "mode.sdc"))

    breakdown = Breakdown(arguments.level, rows, report, cells, ports, netlist, activity, clocks, macro_reports)
    lines, error = write_report(breakdown, arguments)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if error > TOLERANCE:
        fail(f"the instances add up to {100 * error:.2f}% off sign-off's power_mw")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
