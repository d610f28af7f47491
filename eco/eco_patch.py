#!/usr/bin/env python3
import argparse
import copy
import math
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import cone_map

SEQUENTIAL_GROUPS = {"ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"}
SCAN_PINS = {"SCD", "SCE"}
CONSTANT_FREE = ("scan_en", "scan_mode")   # random in the simulation, so test logic is compared too
PATTERN_BITS = 1024
BIASES = [(1, 1), (1, 1), (1, 4), (3, 4), (1, 16), (15, 16), (1, 64), (63, 64)]
SEED = 20261


# LIBERTY
class Master:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    masters = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
    for path in paths:
        stack = []
        master = pin = None
        for line in Path(path).open():
            found = group.match(line)
            if found:
                kind, name = found.group(1), found.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    master = masters.setdefault(name, Master(name))
                elif kind == "pin" and master is not None:
                    pin = name
                elif kind in SEQUENTIAL_GROUPS and master is not None:
                    master.sequential = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            found = attribute.match(line)
            if found and master is not None and pin is not None:
                key, value = found.groups()
                if key == "function":
                    master.functions[pin] = value
                elif key == "clock" and value == "true":
                    master.clocks.add(pin)
                elif key in ("state_function", "internal_node"):
                    master.sequential = True
                elif key == "direction" and value == "internal":
                    master.sequential = True
            for _ in range(line.count("}")):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "cell":
                    master = None
    return masters


# BOOLEAN FUNCTIONS
def compile_function(text, mask_name="M"):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&|^*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"({mask_name}^{primary()})"
        if token == "(":
            inner = expression()
            take()
            value = f"({inner})"
        elif token == "1":
            value = mask_name
        elif token == "0":
            value = "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"({mask_name}^{value})"
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value}&{primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value}^{term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("|", "+"):
            take()
            value = f"({value}|{xor_term()})"
        return value

    code = expression()
    return eval(f"lambda v, {mask_name}: {code}")


# NETLIST
class Netlist:
    def __init__(self, path, masters, renamed=None):
        renamed = renamed or {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        for line in Path(path).open():
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                name, master, x, y, status, orient = fields[1:7]
                self.cells[renamed.get(name, name)] = (master, int(x), int(y), status, orient)
            elif fields[0] == "pin":
                inst, pin, net, direction = fields[1:5]
                self.pins[renamed.get(inst, inst)][pin] = (net, direction)
            elif fields[0] == "port":
                name, net, direction = fields[1:4]
                self.ports[name] = (net, direction)
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, (net, direction) in pins.items():
                if not net:
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for name, (net, direction) in self.ports.items():
            if not net:
                continue
            if direction == "INPUT":
                self.driver[net] = ("", name)
            else:
                self.loads[net].append(("", name))

        self.logic = {}
        for inst in self.cells:
            master = self.master(inst)
            outputs = [pin for pin, (_, direction) in self.pins[inst].items() if direction == "OUTPUT"]
            self.logic[inst] = (master is not None and not master.sequential and bool(outputs)
                                and all(pin in master.functions for pin in outputs))

    def master(self, inst):
        return self.masters.get(self.cells[inst][0])

    def is_logic(self, inst):
        return self.logic.get(inst, False)

    def is_register(self, inst):
        master = self.master(inst)
        return master is not None and master.sequential and "CLK" in master.clocks and "Q" in self.pins[inst]

    def source_key(self, net):
        """Name of the free variable that drives a net, or None behind logic."""
        inst, pin = self.driver.get(net, (None, None))
        if inst is None:
            return None
        if inst == "":
            return f"port:{pin}"
        if self.is_logic(inst):
            return None
        return f"{inst}/{pin}"

    def sinks(self):
        found = {}
        for inst, pins in self.pins.items():
            if self.is_logic(inst):
                continue
            master = self.master(inst)
            if master is None:
                continue
            for pin, (net, direction) in pins.items():
                if direction != "INPUT" or pin in master.clocks or pin in SCAN_PINS:
                    continue
                if not master.functions and not master.sequential and not self.macro(inst):
                    continue
                found[f"{inst}/{pin}"] = net
        for name, (net, direction) in self.ports.items():
            if direction == "OUTPUT" and not name.startswith("scan_out"):
                found[f"port:{name}"] = net
        return found

    def macro(self, inst):
        master = self.master(inst)
        return master is not None and master.sequential and not self.is_register(inst)

    def order(self):
        """Logic cells in an order in which every input is known before it is read."""
        pending = {}
        ready = []
        for inst in self.cells:
            if not self.is_logic(inst):
                continue
            count = 0
            for pin, (net, direction) in self.pins[inst].items():
                if direction == "INPUT" and net and net in self.driver and self.is_logic(self.driver[net][0]):
                    count += 1
            pending[inst] = count
            if count == 0:
                ready.append(inst)
        ordered = []
        while ready:
            inst = ready.pop()
            ordered.append(inst)
            for pin, (net, direction) in self.pins[inst].items():
                if direction != "OUTPUT" or not net:
                    continue
                for load, _ in self.loads[net]:
                    if load in pending and pending[load] > 0:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(ordered) != len(pending):
            raise SystemExit(f"combinational loop: {len(pending) - len(ordered)} cells are not ordered")
        return ordered


# REGISTER NAMES
# Synthesis names a register after its RTL name and the kind of flop that it inferred ($_DFFE_PP0P_,
# $_DFF_PP0_). A register whose enable is now formed ahead of its data pin keeps its RTL name but
# not its suffix, and is the start's register all the same.
FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[PN01]*_$")


def cell_names(path):
    return [line.split("\t", 2)[1] for line in Path(path).open() if line.startswith("cell\t")]


def register_renames(old_path, new_path):
    old_names = set(cell_names(old_path))
    new_names = set(cell_names(new_path))
    by_base = defaultdict(list)
    for name in old_names - new_names:
        if FLOP_SUFFIX.search(name):
            by_base[FLOP_SUFFIX.sub("", name)].append(name)
    renamed = {}
    for name in sorted(new_names - old_names):
        if not FLOP_SUFFIX.search(name):
            continue
        found = by_base.get(FLOP_SUFFIX.sub("", name), [])
        if len(found) == 1:
            renamed[name] = found[0]
    return renamed


# SIMULATION
def source_values(keys):
    """The same random word for a source in both netlists, from its name alone."""
    values = {}
    for key in keys:
        generator = random.Random(f"{SEED}:{key}")
        word = 0
        for numerator, denominator in BIASES:
            if (numerator, denominator) == (1, 1):
                part = generator.getrandbits(PATTERN_BITS)
            else:
                count = int(round(math.log2(denominator)))
                part = (1 << PATTERN_BITS) - 1
                for _ in range(count):
                    part &= generator.getrandbits(PATTERN_BITS)
                if numerator != 1:
                    part ^= (1 << PATTERN_BITS) - 1
            word = (word << PATTERN_BITS) | part
        values[key] = word
    return values


def simulate(netlist, compiled):
    mask = (1 << (PATTERN_BITS * len(BIASES))) - 1
    keys = set()
    for net in netlist.driver:
        key = netlist.source_key(net)
        if key is not None:
            keys.add(key.replace("/Q_N", "/Q"))
    values = source_values(keys)
    signature = {}
    for net in netlist.driver:
        key = netlist.source_key(net)
        if key is None:
            continue
        if key.endswith("/Q_N"):
            signature[net] = mask ^ values[key[:-2]]
        else:
            signature[net] = values[key]
    for inst in netlist.order():
        master = netlist.cells[inst][0]
        inputs = {}
        for pin, (net, direction) in netlist.pins[inst].items():
            if direction == "INPUT":
                inputs[pin] = signature.get(net, 0) if net else 0
        for pin, (net, direction) in netlist.pins[inst].items():
            if direction == "OUTPUT" and net:
                signature[net] = compiled[(master, pin)](inputs, mask) & mask
    return signature, mask


def compile_masters(netlist, cache):
    for inst in netlist.cells:
        if not netlist.is_logic(inst):
            continue
        master = netlist.master(inst)
        for pin in netlist.pins[inst]:
            if pin in master.functions and (master.name, pin) not in cache:
                cache[(master.name, pin)] = compile_function(master.functions[pin])


def support(netlist, net, memo):
    """Sources in the cone of a net, as a frozen set."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = netlist.source_key(current)
        if key is not None or current not in netlist.driver:
            memo[current] = frozenset([key.replace("/Q_N", "/Q")] if key else [])
            stack.pop()
            continue
        inst = netlist.driver[current][0]
        inputs = [n for p, (n, d) in netlist.pins[inst].items() if d == "INPUT" and n]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        merged = set()
        for n in inputs:
            merged |= memo[n]
        memo[current] = frozenset(merged)
        stack.pop()
    return memo[net]


# CLOCKS
def clock_nets(netlist):
    """Nets of the clock network: from every clock pin back through logic and clock gates."""
    found = set()
    stack = []
    for inst, pins in netlist.pins.items():
        master = netlist.master(inst)
        if master is None:
            continue
        for pin, (net, direction) in pins.items():
            if pin in master.clocks and net:
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        inst, pin = netlist.driver.get(net, ("", ""))
        if not inst:
            continue
        master = netlist.master(inst)
        if netlist.is_logic(inst):
            stack.extend(n for p, (n, d) in netlist.pins[inst].items() if d == "INPUT" and n)
        elif master is not None and master.clocks and not netlist.is_register(inst):
            stack.extend(netlist.pins[inst][p][0] for p in master.clocks if netlist.pins[inst].get(p, ("",))[0])
    return found


def clock_root(netlist, net):
    """The port or clock gate output at the root of a clock net, with its inversion count."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        inst, pin = netlist.driver.get(net, (None, None))
        if inst is None:
            return None, inversions
        if inst == "":
            return f"port:{pin}", inversions % 2
        if not netlist.is_logic(inst):
            return f"{inst}/{pin}", inversions % 2
        inputs = [n for p, (n, d) in netlist.pins[inst].items() if d == "INPUT" and n]
        if len(inputs) != 1:
            return f"{inst}/{pin}", inversions % 2
        function = netlist.master(inst).functions[pin].replace(" ", "")
        if function.startswith("!") or function.endswith("'"):
            inversions += 1
        net = inputs[0]
    return None, inversions


def domain_of(netlist, net):
    """The clock port behind a clock net, through clock gates."""
    for _ in range(64):
        root, _ = clock_root(netlist, net)
        if root is None or root.startswith("port:"):
            return root
        inst = root.split("/")[0]
        master = netlist.master(inst)
        clock_pins = [p for p in master.clocks if netlist.pins[inst].get(p, ("",))[0]]
        if not clock_pins:
            return None
        net = netlist.pins[inst][clock_pins[0]][0]
    return None


# DELAYS
def read_delays(paths):
    """A delay for each cell: the slowest arc at 0.22 ns of input slew and 18 fF of load."""
    delays = defaultdict(float)
    cell = None
    reading = False
    rows = []
    for path in paths:
        for line in Path(path).open():
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            if re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
                reading, rows = True, []
                continue
            if reading and "values" in line or (reading and rows and line.strip().startswith('"')):
                rows += re.findall(r'"([^"]+)"', line)
                if ");" in line:
                    reading = False
                    if len(rows) > 3:
                        numbers = [float(value) for value in rows[3].split(",")]
                        if len(numbers) > 3:
                            delays[cell] = max(delays[cell], numbers[3])
    return delays


def cone_delay(cells, masters, delays):
    """Longest path through the cells, from their inputs at time 0, by the delay of each cell."""
    arrival = {}
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in masters[master].functions:
                driver[net] = name
    finished = {}

    def finish(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in finished:
                stack.pop()
                continue
            master, pins = cells[current]
            functions = masters[master].functions
            inputs = [driver[net] for pin, net in pins.items() if pin not in functions and net in driver]
            waiting = [item for item in inputs if item not in finished]
            if waiting:
                stack.extend(waiting)
                continue
            finished[current] = max([finished[item] for item in inputs], default=0.0) + delays.get(master, 0.5)
            stack.pop()
        return finished[name]

    return max([finish(name) for name in cells], default=0.0)


# CONE SYNTHESIS
class ConeSynthesis:
    """Builds a cone again for speed: written as assignments, synthesized within a delay budget by the
    command given, and read back."""

    def __init__(self, command, work, budget, masters):
        self.command = command
        self.work = Path(work)
        self.budget = budget
        self.masters = masters
        self.count = 0

    def __call__(self, made, inputs, outputs):
        self.count += 1
        folder = self.work / f"cone{self.count}"
        folder.mkdir(parents=True, exist_ok=True)
        names = {net: f"i{index}" for index, net in enumerate(inputs)}
        names.update({net: f"o{index}" for index, net in enumerate(outputs)})
        lines = []
        for name, (master, pins) in made.items():
            functions = self.masters[master].functions
            for pin, net in pins.items():
                if pin not in functions:
                    continue
                names.setdefault(net, f"w{len(names)}")
                text = re.sub(r"[A-Za-z_]\w*", lambda found: "%" + found.group(0) + "%", functions[pin])
                lines.append((names[net], text, pins))
        body = []
        for target, text, pins in lines:
            text = re.sub(r"%([^%]+)%", lambda found: names[pins[found.group(1)]] if found.group(1) in pins else "1'b0", text)
            body.append(f"  assign {target} = {text.replace('!', '~')};")
        wires = sorted(set(names.values()) - {f"i{i}" for i in range(len(inputs))} - {f"o{i}" for i in range(len(outputs))})
        ports = [f"i{i}" for i in range(len(inputs))] + [f"o{i}" for i in range(len(outputs))]
        text = [f"module eco_cone ({', '.join(ports)});"]
        text += [f"  input i{i};" for i in range(len(inputs))] + [f"  output o{i};" for i in range(len(outputs))]
        text += [f"  wire {wire};" for wire in wires] + body + ["endmodule"]
        (folder / "cone.v").write_text("\n".join(text) + "\n")
        (folder / "budget.sdc").write_text(
            f"create_clock -name budget -period {self.budget}\n"
            "set_input_delay 0 -clock budget [all_inputs]\nset_output_delay 0 -clock budget [all_outputs]\n")
        command = self.command.format(rtl=folder / "cone.v", sdc=folder / "budget.sdc",
                                      netlist=folder / "netlist.v", top="eco_cone")
        with open(folder / "synthesis.log", "w") as log:
            if subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise SystemExit(f"cone synthesis failed, see {folder / 'synthesis.log'}")
        ports = {f"i{i}": net for i, net in enumerate(inputs)}
        ports.update({f"o{i}": net for i, net in enumerate(outputs)})
        netlist = (folder / "netlist.v").read_text()
        aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist, re.M))
        if any(left in ports and right in ports for left, right in aliases.items()):
            return None

        def net_of(name):
            name = name.strip()
            if name in ports:
                return ports[name]
            if name in aliases:
                return net_of(aliases[name])
            return f"cone{self.count}_{name}"

        cells = {}
        pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
        for master, name, body in pattern.findall(netlist):
            pins = {pin: net_of(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
            cells[name.strip()] = (master, pins)
        cone_map.check(self.masters, made, cells, inputs, outputs)
        return cells


# STRUCTURAL GATES
def add_gate_masters(masters):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from structure_dump import GATES
    for name, function in list(GATES.items()) + [("$_CONST0_", "0"), ("$_CONST1_", "1")]:
        master = masters.setdefault(name, Master(name))
        master.functions["Y"] = function
    for name in ("$_DFF_P_", "$_DFF_N_", "$_ALDFF_PN_", "$_ALDFF_PP_", "$_DFF_PN0_", "$_DFF_PN1_", "$_DFF_PP0_", "$_DFF_PP1_"):
        master = masters.setdefault(name, Master(name))
        master.sequential = True
        master.clocks.add("CLK")


# PATCH
def scan_twin(master):
    found = re.match(r"^(sky130_fd_sc_hd__)(df[a-z]+)_(\d+)$", master)
    if not found:
        return master
    return f"{found.group(1)}s{found.group(2)}_{found.group(3)}"


def kind_of(master):
    found = re.match(r"^sky130_fd_sc_hd__s?(df[a-z]+)_\d+$", master)
    return found.group(1) if found else master


class Patch:
    def __init__(self, old, new, old_signature, new_signature, prefix):
        self.old = old
        self.new = new
        self.old_signature = old_signature
        self.new_signature = new_signature
        self.prefix = prefix
        self.by_signature = defaultdict(list)
        self.old_clock = clock_nets(old)
        for net, signature in old_signature.items():
            if net in self.old_clock:
                continue
            self.by_signature[signature].append(net)
        self.mask = None
        self.old_support = {}
        self.new_support = {}
        self.memo = {}
        self.cells = {}         # new cell name: (master, {pin: net}), in creation order
        self.nets = []
        self.connects = []      # (inst, pin, net) on existing cells
        self.copied = {}        # cell of the new netlist: name given to its copy
        self.count = 0
        self.new_registers = set(r for r in new.cells if new.is_register(r) and r not in old.cells)
        self.rewired = []
        self.structure = None
        self.structure_memo = {}
        self.use_twins = True
        self.delays = {}
        self.budget = None
        self.synthesize_cone = None
        self.choices = []

    def fresh(self, kind, like):
        self.count += 1
        path = like.rsplit(".", 1)[0] + "." if "." in like else ""
        return f"{path}{self.prefix}_{kind}{self.count}"

    def match(self, net, netlist=None, signatures=None, supports=None):
        netlist = netlist or self.new
        signatures = signatures if signatures is not None else self.new_signature
        supports = supports if supports is not None else self.new_support
        signature = signatures.get(net)
        if signature is None:
            return None, False
        wanted = support(netlist, net, supports)
        for candidate in self.by_signature.get(signature, []):
            if support(self.old, candidate, self.old_support) == wanted:
                return candidate, False
        for candidate in self.by_signature.get(self.mask ^ signature, []):
            if support(self.old, candidate, self.old_support) == wanted:
                return candidate, True
        return None, False

    STATE = ("cells", "nets", "memo", "structure_memo", "copied", "count", "connects")

    def snapshot(self):
        return copy.deepcopy({name: getattr(self, name) for name in self.STATE})

    def restore(self, state):
        for name, value in state.items():
            setattr(self, name, value)

    def made_since(self, before):
        return {name: self.cells[name] for name in self.cells if name not in before["cells"]
                and name not in self.new_registers}

    def boundary(self, made, targets):
        """Nets that the logic made since a snapshot reads, and those that others read from it."""
        driven, read = set(), set()
        for name, (master, pins) in made.items():
            functions = self.new.masters[master].functions
            for pin, net in pins.items():
                (driven if pin in functions else read).add(net)
        used = set(targets)
        for name, (master, pins) in self.cells.items():
            if name not in made:
                used.update(pins.values())
        return sorted(read - driven), sorted(driven & used)

    def variants(self, before, targets, label, raw):
        """Ways to build the logic made since a snapshot, as (cells, delay, label, mapped cells or None)."""
        made = self.made_since(before)
        inputs, outputs = self.boundary(made, targets)
        found = []
        if raw:
            found.append((len(made), cone_delay(made, self.new.masters, self.delays), f"{label} as copied", None))
        try:
            cells, merged = cone_map.remap(self.new.masters, made, inputs, outputs)
            found.append((len(cells), cone_delay(cells, self.new.masters, self.delays), f"{label} mapped again", cells))
        except SystemExit:
            pass
        if self.synthesize_cone is not None and made and raw:
            cells = self.synthesize_cone(made, inputs, outputs)
            if cells is not None:
                found.append((len(cells), cone_delay(cells, self.new.masters, self.delays),
                              f"{label} synthesized for speed", cells))
        return found

    def swap(self, made, cells, boundary):
        """Puts mapped cells in place of the made ones; each takes the unit path of a cell it replaces."""
        path_of = {}
        for name in made:
            unit = name.rsplit(".", 1)[0] if "." in name else ""
            for net in made[name][1].values():
                if unit:
                    path_of.setdefault(net, unit)
        for name in made:
            for net in made[name][1].values():
                if net not in boundary and net in self.nets:
                    self.nets.remove(net)
            del self.cells[name]
        renamed = {}
        for name, (master, pins) in sorted(cells.items()):
            paths = [path_of[net] for net in pins.values() if net in path_of]
            like = f"{paths[0]}.cell" if paths else "cell"
            for net in pins.values():
                if net not in boundary and net not in renamed:
                    renamed[net] = self.fresh("net", like)
                    self.nets.append(renamed[net])
            self.cells[self.fresh("cell", like)] = (master, {pin: renamed.get(net, net) for pin, net in pins.items()})
        # Nets of the copies that later cones may still read are found again among the new cells by
        # their values on random inputs; the others are forgotten.
        inputs = sorted(boundary - set(net for _, pins in cells.values() for pin, net in pins.items()
                                       if pin in self.new.masters[_].functions))
        before_values, after_values = cone_map.values_of(self.new.masters, made, cells, inputs)
        by_value = {}
        for net, value in after_values.items():
            by_value.setdefault(value, renamed.get(net, net))
        valid = set(self.nets) | set(self.old.driver) | set(self.old.loads)
        for memo in (self.memo, self.structure_memo):
            for key, value in list(memo.items()):
                if value in valid:
                    continue
                found = by_value.get(before_values.get(value))
                if found is not None and found in valid:
                    memo[key] = found
                else:
                    del memo[key]

    def choose(self, keys, build):
        """Builds a group of cones from the synthesized netlist (as copied, mapped again for the fewest
        cells, or synthesized again for speed) and from the structure (mapped again). The fewest cells
        win among the ways within the delay budget; where none is, the fastest wins."""
        before = self.snapshot()
        options = []
        for twins, label in ((False, "synthesis"), (True, "structure")):
            if twins and self.structure is None:
                continue
            self.restore(copy.deepcopy(before))
            self.use_twins = twins
            results = build()
            state = self.snapshot()
            for count, delay, name, cells in self.variants(before, results, label, not twins):
                options.append((count, delay, name, state, results, cells))
        self.use_twins = True
        within = [option for option in options if self.budget is None or option[1] <= self.budget]
        if within:
            chosen = min(within, key=lambda option: (option[0], option[1]))
        else:
            chosen = min(options, key=lambda option: (option[1], option[0]))
        count, delay, label, state, results, cells = chosen
        self.choices.append((keys[0], label, ", ".join(f"{option[2]} {option[0]} cells {option[1]:.2f} ns"
                                                       for option in options)))
        self.restore(copy.deepcopy(state))
        if cells is not None:
            made = self.made_since(before)
            inputs, outputs = self.boundary(made, results)
            self.swap(made, cells, set(inputs) | set(outputs))
            valid = set(self.nets) | set(self.old.driver) | set(self.old.loads)
            if any(value not in valid for value in results if value):
                raise SystemExit(f"a mapped cone lost a result net of {keys[0]}")
        return results

    def use_structure(self, structure, signatures):
        """A structural netlist of the same RTL, whose cones are copied in place of the synthesized ones."""
        self.structure = structure
        self.structure_signature = signatures
        self.structure_support = {}
        self.structure_memo = {}
        self.structure_nets = defaultdict(list)
        for net, signature in signatures.items():
            inst = structure.driver.get(net, ("", ""))[0]
            if inst and structure.is_logic(inst):
                self.structure_nets[signature].append(net)

    def twin(self, net):
        if self.structure is None:
            return None
        wanted = support(self.new, net, self.new_support)
        # The structure may read signals that do not change its value, as a half-even decision does
        # on some bits, so its support only has to hold that of the synthesized net.
        for candidate in self.structure_nets.get(self.new_signature.get(net), []):
            if wanted <= support(self.structure, candidate, self.structure_support):
                return candidate
        return None

    def resolve(self, net, netlist=None):
        """The database net that carries a net of the new netlist (or of the structure), made if needed."""
        netlist = netlist or self.new
        structural = netlist is not self.new
        memo = self.structure_memo if structural else self.memo
        signatures = self.structure_signature if structural else self.new_signature
        supports = self.structure_support if structural else self.new_support
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            inst, pin = netlist.driver.get(current, (None, None))
            if inst is None:
                raise SystemExit(f"net {current} has no driver")
            if not netlist.is_logic(inst):
                memo[current] = self.source_net(current, inst, pin)
                stack.pop()
                continue
            found, inverted = self.match(current, netlist, signatures, supports)
            if found is not None and not inverted:
                memo[current] = found
                stack.pop()
                continue
            if found is not None:
                name = self.fresh("inv", inst)
                output = self.fresh("net", inst)
                self.nets.append(output)
                self.cells[name] = ("sky130_fd_sc_hd__inv_2", {"A": found, "Y": output})
                memo[current] = output
                stack.pop()
                continue
            if not structural and self.use_twins:
                twin = self.twin(current)
                if twin is not None:
                    memo[current] = self.resolve(twin, self.structure)
                    stack.pop()
                    continue
            inputs = [n for p, (n, d) in netlist.pins[inst].items() if d == "INPUT" and n]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            self.copy(inst, netlist, memo)
            stack.pop()
        return memo[net]

    def copy(self, inst, netlist, memo):
        name = self.fresh("cell", inst if not inst.startswith("$") else "cell")
        self.copied[inst] = name
        pins = {}
        for pin, (net, direction) in netlist.pins[inst].items():
            if not net:
                continue
            if direction == "INPUT":
                pins[pin] = memo[net]
            else:
                output = self.fresh("net", inst if not inst.startswith("$") else "net")
                self.nets.append(output)
                memo[net] = output
                pins[pin] = output
        self.cells[name] = (netlist.cells[inst][0], pins)

    def source_net(self, net, inst, pin):
        if inst == "":
            found = self.old.ports.get(pin)
            if not found or not found[0]:
                raise SystemExit(f"input {pin} of the new netlist has no net in the start")
            return found[0]
        if inst in self.new_registers:
            return self.register_output(inst, pin)
        pins = self.old.pins.get(inst)
        if pins is None or pin not in pins:
            raise SystemExit(f"{inst}/{pin} drives logic in the new netlist but is not in the start")
        if not pins[pin][0]:
            output = self.fresh("net", inst)
            self.nets.append(output)
            self.connects.append((inst, pin, output))
            self.old.pins[inst][pin] = (output, "OUTPUT")
            return output
        return pins[pin][0]

    def register_output(self, inst, pin):
        master, pins = self.cells.setdefault(inst, (scan_twin(self.new.cells[inst][0]), {}))
        if pin not in pins:
            output = self.fresh("net", inst)
            self.nets.append(output)
            pins[pin] = output
        return pins[pin]


def grouped(keys):
    """Keys by register word: the name without its bit index."""
    groups = defaultdict(list)
    for key in keys:
        groups[re.sub(r"\\\[\d+\\\](?=\$_|/|$)", "", key.rsplit("/", 1)[0])].append(key)
    return [groups[name] for name in sorted(groups)]


def nearest(items, x, y):
    return min(items, key=lambda item: abs(item[1] - x) + abs(item[2] - y))


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed database from a new synthesis")
    parser.add_argument("--start", required=True, help="connectivity dump of the start database")
    parser.add_argument("--new", required=True, help="connectivity dump of the new synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="patch file for the layout script")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--structure", help="dump of a structural netlist of the new RTL, whose cones are copied")
    parser.add_argument("--cone-delay", type=float, help="delay budget of a cone in ns, by the cells' own delays")
    parser.add_argument("--cone-synthesis", help="command that synthesizes a cone for speed: {rtl} {sdc} {netlist} {top}")
    parser.add_argument("--work", help="folder for the cones synthesized again")
    args = parser.parse_args()

    masters = read_liberty(args.liberty)
    old = Netlist(args.start, masters)
    renamed = register_renames(args.start, args.new)
    new = Netlist(args.new, masters, renamed)
    cache = {}
    compile_masters(old, cache)
    compile_masters(new, cache)
    old_signature, mask = simulate(old, cache)
    new_signature, _ = simulate(new, cache)
    structure = None
    if args.structure:
        add_gate_masters(masters)
        structure = Netlist(args.structure, masters)
        compile_masters(structure, cache)
        structure_signature, _ = simulate(structure, cache)

    # CHANGED SINKS
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    lines = []
    changed = []
    old_registers = set(r for r in old.cells if old.is_register(r))
    new_registers = set(r for r in new.cells if new.is_register(r))
    # A sink that reads a register new to this revision has changed, even where the random values
    # never reach the condition under which it does (a compare of wide words, say).
    new_keys = set(f"{register}/{pin}" for register in new_registers - old_registers for pin in ("Q", "Q_N"))
    supports = {}
    for key, net in sorted(new_sinks.items()):
        if key in old_sinks:
            before = old_signature.get(old_sinks[key], 0) if old_sinks[key] else 0
            after = new_signature.get(net, 0) if net else 0
            if before != after or (net and support(new, net, supports) & new_keys):
                changed.append(key)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for register in sorted(new_registers & old_registers):
        if kind_of(old.cells[register][0]) != kind_of(new.cells[register][0]):
            raise SystemExit(f"{register} changes from {old.cells[register][0]} to {new.cells[register][0]}")
    missing_macros = [m for m in new.cells if new.macro(m) and m not in old.cells]
    if missing_macros:
        raise SystemExit(f"new macros or clock gates cannot be patched: {' '.join(missing_macros[:5])}")

    # CONES
    patch = Patch(old, new, old_signature, new_signature, args.prefix)
    patch.mask = mask
    if structure is not None:
        patch.use_structure(structure, structure_signature)
    patch.delays = read_delays(args.liberty)
    patch.budget = args.cone_delay
    if args.cone_synthesis:
        # Synthesis times a cone faster than the cells' own delays at this slew and load do, so it gets
        # 0.6 of the budget as its period.
        patch.synthesize_cone = ConeSynthesis(args.cone_synthesis, args.work, round(0.6 * args.cone_delay, 3), masters)
    # Sinks are taken in groups of one register word or port bus. Where a structural netlist is given,
    # each group is built both from it and from the synthesized netlist, and the way that needs fewer
    # cells once mapped again is kept.
    rewired = []
    for group in grouped(changed):
        results = patch.choose(group, lambda: [patch.resolve(new_sinks[key]) if new_sinks[key] else "" for key in group])
        for key, target in zip(group, results):
            inst, pin = key.rsplit("/", 1) if not key.startswith("port:") else ("", key[5:])
            rewired.append((inst, pin, target))
        patch.rewired = rewired
    # A register of the new netlist that the start lacks is added only once a changed cone reads it.
    # The others have no load that matters (the layout had swept them as dead or merged them), so they
    # stay out.
    done = set()
    while True:
        needed = [r for r in patch.cells if r in patch.new_registers and r not in done]
        if not needed:
            break
        for group in grouped(needed):
            done.update(group)
            requests = [(register, pin, net) for register in group
                        for pin, (net, direction) in new.pins[register].items()
                        if direction == "INPUT" and net and pin != "CLK"]
            results = patch.choose([f"{r}/{p}" for r, p, _ in requests],
                                   lambda: [patch.resolve(net) for _, _, net in requests])
            for (register, pin, _), target in zip(requests, results):
                patch.cells[register][1][pin] = target
    left_out = sorted(set(added) - done)
    added = sorted(done)

    # SWEEP
    # Cells that lose their last load are taken out, back to the registers.
    loads = {net: set(items) for net, items in old.loads.items()}
    orphans = []
    for inst, pin, target in rewired:
        net = old.ports[pin][0] if inst == "" else old.pins[inst][pin][0]
        if net:
            loads[net].discard((inst, pin))
            orphans.append(net)
    for inst, (_, pins) in patch.cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, set()).add((inst, pin))
    swept = []
    swept_set = set()
    while orphans:
        net = orphans.pop()
        real = [item for item in loads.get(net, ()) if item[0] not in swept_set and not
                (item[0] in old.cells and old.cells[item[0]][0].endswith("diode_2"))]
        if real:
            continue
        inst, pin = old.driver.get(net, (None, None))
        if not inst or not old.is_logic(inst) or inst in swept_set:
            continue
        outputs = [n for p, (n, d) in old.pins[inst].items() if d == "OUTPUT" and n]
        busy = False
        for output in outputs:
            for item in loads.get(output, ()):
                if item[0] in swept_set:
                    continue
                if item[0] in old.cells and old.cells[item[0]][0].endswith("diode_2"):
                    continue
                busy = True
        if busy:
            continue
        swept.append(inst)
        swept_set.add(inst)
        for output in outputs:
            for item in loads.get(output, ()):
                if item[0] in old.cells and old.cells[item[0]][0].endswith("diode_2") and item[0] not in swept_set:
                    swept.append(item[0])
                    swept_set.add(item[0])
        for p, (n, d) in old.pins[inst].items():
            if d == "INPUT" and n:
                loads[n].discard((inst, p))
                orphans.append(n)
    for register in removed:
        raise SystemExit(f"register {register} is not in the new netlist; removing registers is not supported")

    # CLOCK LEAVES AND CHAINS
    # A new flop takes the clock leaf net whose driver is nearest among those of its own clock root, and
    # is placed beside the nearest flop on that leaf, so that the leaf wire grows by little. It goes
    # into the chain of the nearest start flop of its clock domain, just ahead of that flop, with that
    # flop's scan enable net.
    places = place_new(patch, old)
    leaves = defaultdict(set)
    leaf_sinks = defaultdict(list)
    flops_by_domain = defaultdict(list)
    scan_data = {}
    scan_enable = {}
    for inst in old_registers:
        if "SCD" not in old.pins[inst]:
            continue
        clock = old.pins[inst]["CLK"][0]
        leaves[clock_root(old, clock)].add(clock)
        leaf_sinks[clock].append((inst, old.cells[inst][1], old.cells[inst][2]))
        flops_by_domain[domain_of(old, clock)].append((inst, old.cells[inst][1], old.cells[inst][2]))
        scan_data[inst] = old.pins[inst]["SCD"][0]
        scan_enable[inst] = old.pins[inst]["SCE"][0]
    relinked = {}
    chains = []
    for register in added:
        clock = new.pins[register]["CLK"][0]
        root = clock_root(new, clock)
        domain = domain_of(new, clock)
        if not leaves.get(root) or not flops_by_domain.get(domain):
            raise SystemExit(f"{register}: no flop of the start is clocked from {root[0]}")
        x, y = places[register]
        drivers = []
        for leaf in leaves[root]:
            driver = old.driver.get(leaf, ("", ""))[0]
            if driver:
                drivers.append((leaf, old.cells[driver][1], old.cells[driver][2]))
        leaf, _, _ = nearest(drivers, x, y)
        _, x, y = nearest(leaf_sinks[leaf], x, y)
        places[register] = (x, y)
        neighbour, _, _ = nearest(flops_by_domain[domain], x, y)
        pins = patch.cells[register][1]
        if "Q" not in pins:
            patch.register_output(register, "Q")
        pins["CLK"] = leaf
        pins["SCE"] = scan_enable[neighbour]
        pins["SCD"] = scan_data[neighbour]
        scan_data[neighbour] = pins["Q"]
        scan_data[register] = pins["SCD"]
        scan_enable[register] = pins["SCE"]
        relinked[neighbour] = pins["Q"]
        if neighbour in patch.cells:
            patch.cells[neighbour][1]["SCD"] = pins["Q"]
        chains.append((register, neighbour, leaf))
        flops_by_domain[domain].append((register, x, y))

    # WRITE
    with open(args.out, "w") as out:
        for net in patch.nets:
            out.write(f"net\t{net}\n")
        for inst, (master, pins) in patch.cells.items():
            x, y = places[inst]
            out.write(f"cell\t{inst}\t{master}\t{x}\t{y}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for inst, pin, net in patch.connects:
            out.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for inst, pin, net in rewired:
            out.write(f"{'port' if inst == '' else 'connect'}\t{inst or pin}\t{pin if inst else ''}\t{net}\n")
        for inst, net in relinked.items():
            if inst in old.cells:
                out.write(f"connect\t{inst}\tSCD\t{net}\n")
        for inst in swept:
            out.write(f"remove\t{inst}\n")

    with open(args.summary, "w") as out:
        out.write(f"sinks compared\t{len(new_sinks)}\n")
        out.write(f"sinks changed\t{len(changed)}\n")
        out.write(f"registers added\t{len(added)}\n")
        out.write(f"registers renamed\t{len(renamed)}\n")
        out.write(f"cells copied\t{len(patch.copied)}\n")
        out.write(f"half adders\t{sum(1 for master, _ in patch.cells.values() if master.endswith('__ha_1'))}\n")
        out.write(f"inverters added\t{sum(1 for name in patch.cells if '_inv' in name.rsplit('.', 1)[-1])}\n")
        out.write(f"cells added\t{len(patch.cells)}\n")
        out.write(f"cells swept\t{len(swept)}\n")
        out.write(f"registers left out\t{len(left_out)}\n")
        for key in changed:
            out.write(f"changed\t{key}\n")
        for register in added:
            out.write(f"added\t{register}\n")
        for key, label, options in patch.choices:
            out.write(f"choice\t{key}\t{label} ({options})\n")
        for register in left_out:
            out.write(f"left out\t{register}\n")
        for register, neighbour, leaf in chains:
            out.write(f"chain\t{register}\tahead of {neighbour}\tclock {leaf}\n")
    print("".join(line for line in open(args.summary) if not line.startswith(("changed", "added", "chain", "left out"))), end="")


def place_new(patch, old):
    """A first place for each new cell: the mean of the cells that it connects to."""
    neighbours = defaultdict(list)
    nets = defaultdict(list)
    for inst, (_, pins) in patch.cells.items():
        for pin, net in pins.items():
            nets[net].append(inst)
    for net, insts in nets.items():
        members = set(insts)
        inst, _ = old.driver.get(net, (None, None))
        if inst:
            members.add(inst)
        for item, _ in old.loads.get(net, ()):
            if item:
                members.add(item)
        for inst in insts:
            neighbours[inst].extend(member for member in members if member != inst)
    places = {}
    for inst in patch.cells:
        fixed = [old.cells[m][1:3] for m in neighbours[inst] if m in old.cells and m not in patch.cells]
        if fixed:
            places[inst] = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
    for _ in range(50):
        for inst in patch.cells:
            points = []
            for member in neighbours[inst]:
                if member in patch.cells:
                    if member in places:
                        points.append(places[member])
                elif member in old.cells:
                    points.append(old.cells[member][1:3])
            if points:
                places[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for inst in patch.cells:
        if inst not in places:
            raise SystemExit(f"{inst} connects to no placed cell")
    return {inst: (int(x), int(y)) for inst, (x, y) in places.items()}


if __name__ == "__main__":
    sys.exit(main())
