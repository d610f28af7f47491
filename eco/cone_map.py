"""Maps the new logic of an ECO again for the fewest cells.

The cone is read into a graph of two-input AND and XOR nodes with inverted edges. Each node whose
function depends on two of its nearby inputs only is rebuilt on those two, a sum and a carry of the
same two signals become one half adder, and the rest is covered with the library's cells of up to
five inputs, counting cells.
"""
import itertools
import re
from collections import defaultdict

MAX_LEAVES = 5
HALF_ADDER = "sky130_fd_sc_hd__ha_1"
AVOIDED = re.compile(r"__(probe|lpflow|clk|dly|buf|inv|conb|diode|fill|tap|decap|einv|ebuf|lpflow)")


# EXPRESSIONS
def parse(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^*+()]", text)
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
            return ("not", primary())
        if token == "(":
            inner = expression()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def term():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = ("and", value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = ("xor", value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("|", "+"):
            take()
            value = ("or", value, xor_term())
        return value

    return expression()


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# LIBRARY
def variable_tables(count):
    size = 1 << count
    mask = (1 << size) - 1
    tables = []
    for index in range(count):
        table = 0
        for row in range(size):
            if row >> index & 1:
                table |= 1 << row
        tables.append(table)
    return tables, mask


def library(masters):
    """Truth tables of the single-output cells of up to four inputs, smallest drive first."""
    found = {}
    def drive(name):
        found = re.search(r"_(\d+)$", name)
        size = int(found.group(1)) if found else 1
        return (re.sub(r"_\d+$", "", name), size != 1, size)

    for name in sorted(masters, key=drive):
        master = masters[name]
        if name.startswith("$") or master.sequential or len(master.functions) != 1 or AVOIDED.search(name):
            continue
        output, text = next(iter(master.functions.items()))
        tree = parse(text)
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
        if not pins or len(pins) > MAX_LEAVES:
            continue
        tables, mask = variable_tables(len(pins))
        for order in itertools.permutations(range(len(pins))):
            values = {pins[order[i]]: tables[i] for i in range(len(pins))}
            key = (len(pins), evaluate(tree, values, mask))
            if key not in found:
                found[key] = (name, output, [pins[order[i]] for i in range(len(pins))])
    return found


# GRAPH
class Graph:
    def __init__(self):
        self.nodes = [("const",)]       # node 0 is constant 0; a literal is 2 * node + inverted
        self.table = {}

    def input(self, name):
        self.nodes.append(("input", name))
        return 2 * (len(self.nodes) - 1)

    def make(self, kind, left, right):
        if kind == "and":
            if left > right:
                left, right = right, left
            if left == 0 or left == right ^ 1:
                return 0
            if left == 1:
                return right
            if left == right:
                return left
            inverted = 0
        else:
            inverted = (left & 1) ^ (right & 1)
            left, right = left & ~1, right & ~1
            if left > right:
                left, right = right, left
            if left == right:
                return inverted
            if left == 0:
                return right ^ inverted
        key = (kind, left, right)
        if key not in self.table:
            self.nodes.append(key)
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key] ^ inverted

    def build(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], values) ^ 1
        left, right = self.build(tree[1], values), self.build(tree[2], values)
        if kind == "and":
            return self.simplify(self.make("and", left, right))
        if kind == "or":
            return self.simplify(self.make("and", left ^ 1, right ^ 1)) ^ 1
        return self.make("xor", left, right)

    def children(self, node):
        entry = self.nodes[node]
        return entry[1:] if entry[0] in ("and", "xor") else ()

    def leaves_table(self, literal, leaves):
        tables, mask = variable_tables(len(leaves))
        position = {leaf: tables[i] for i, leaf in enumerate(leaves)}

        def value(lit):
            node = lit >> 1
            if node in position:
                result = position[node]
            elif node == 0:
                result = 0
            else:
                kind, left, right = self.nodes[node]
                a, b = value(left), value(right)
                result = a & b if kind == "and" else a ^ b
            return result ^ (mask if lit & 1 else 0)

        return value(literal), mask

    def simplify(self, literal):
        """Rebuilds an AND node on two leaves where its function over a small cut needs only two."""
        node = literal >> 1
        if node == 0 or self.nodes[node][0] != "and":
            return literal
        leaves = set()
        for child in self.children(node):
            grand = self.children(child >> 1)
            if grand and self.nodes[child >> 1][0] == "and":
                leaves.update(g >> 1 for g in grand)
            else:
                leaves.add(child >> 1)
        leaves.discard(0)
        if len(leaves) != 2:
            return literal
        a, b = sorted(leaves)
        table, mask = self.leaves_table(literal, [a, b])
        xa, xb = 0b1010, 0b1100
        if table in (xa ^ xb, 0b1111 ^ xa ^ xb):
            return self.make("xor", 2 * a, 2 * b) ^ (1 if table != xa ^ xb else 0)
        for ia, ib, io in itertools.product((0, 1), repeat=3):
            va, vb = xa ^ (0b1111 if ia else 0), xb ^ (0b1111 if ib else 0)
            if ((va & vb) ^ (0b1111 if io else 0)) == table:
                return self.make("and", 2 * a + ia, 2 * b + ib) ^ io
        return literal


def remap(masters, cells, inputs, outputs):
    """New cells for a cone given as cells over input and output net names."""
    graph = Graph()
    literal = {net: graph.input(net) for net in inputs}
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in masters[master].functions:
                driver[net] = (name, pin)
    pending = dict(cells)
    while pending:
        progress = False
        for name, (master, pins) in list(pending.items()):
            functions = masters[master].functions
            if any(net not in literal for pin, net in pins.items() if pin not in functions):
                continue
            values = {pin: literal[net] for pin, net in pins.items() if pin not in functions}
            for pin, text in functions.items():
                if pin in pins:
                    literal[pins[pin]] = graph.build(parse(text), values)
            del pending[name]
            progress = True
        if not progress:
            raise SystemExit("the cone has a loop or an undriven net")

    # ROOTS
    # Outputs and the two sides of each half adder are built as cells of their own. Other nodes may be
    # taken into the cells above them, once for each, where that needs fewer cells.
    reached = set()
    stack = [literal[net] >> 1 for net in outputs]
    while stack:
        node = stack.pop()
        if node in reached:
            continue
        reached.add(node)
        stack.extend(child >> 1 for child in graph.children(node))
    graph_inputs = set(literal[net] >> 1 for net in inputs)

    # HALF ADDERS
    sums = {}
    carries = {}
    for node in reached:
        entry = graph.nodes[node]
        if entry[0] == "xor":
            sums[(entry[1], entry[2])] = node
        elif entry[0] == "and" and not entry[1] & 1 and not entry[2] & 1:
            carries[(entry[1], entry[2])] = node
    adders = {}
    roots = set()
    for key, node in sums.items():
        if key in carries:
            adders[node] = (key, carries[key])
            adders[carries[key]] = (key, node)
            roots.update((node, carries[key], key[0] >> 1, key[1] >> 1))

    # COVER
    # A cut of a node is a set of up to five nodes below it that one cell can take as inputs. Inputs and
    # roots end a cut, and a node inside a cut costs nothing more; one left as a leaf costs its own cell.
    library_cells = library(masters)
    node_cuts = {}
    leaf_cuts = {}
    best = {}

    def inner_cuts(node):
        if node not in node_cuts:
            left, right = graph.children(node)
            found = set()
            for a in child_cuts(left >> 1):
                for b in child_cuts(right >> 1):
                    merged = a | b
                    if len(merged) <= MAX_LEAVES:
                        found.add(merged)
            node_cuts[node] = sorted(found, key=lambda cut: (len(cut), sorted(cut)))[:96]
        return node_cuts[node]

    def child_cuts(node):
        if node not in leaf_cuts:
            if node in roots or node in graph_inputs or node == 0:
                leaf_cuts[node] = [frozenset([node])]
            else:
                leaf_cuts[node] = [frozenset([node])] + inner_cuts(node)
        return leaf_cuts[node]

    def cover(lit):
        """Fewest cells for a literal, as (count, leaves, library match)."""
        if lit in best:
            return best[lit]
        node = lit >> 1
        options = []
        for cut in inner_cuts(node):
            leaves = sorted(cut)
            table, mask = graph.leaves_table(lit, leaves)
            match = library_cells.get((len(leaves), table))
            if match is None:
                continue
            total = 1 + sum(cover(2 * leaf)[0] for leaf in leaves
                            if leaf not in roots and leaf not in graph_inputs and leaf != 0)
            options.append((total, leaves, match))
        if not options:
            raise SystemExit(f"no cell covers node {node}")
        best[lit] = min(options, key=lambda option: option[0])
        return best[lit]

    # CELLS
    result = {}
    net_of = {}
    count = [0]

    def node_net(node):
        if node not in net_of:
            entry = graph.nodes[node]
            net_of[node] = entry[1] if entry[0] == "input" else f"remap_{node}"
        return net_of[node]

    def add(master, pins):
        count[0] += 1
        result[f"remap_cell{count[0]}"] = (master, pins)

    done = set()

    def emit(node):
        """Builds a node in its own polarity on its own net."""
        if node in done or node in graph_inputs or node == 0:
            return
        done.add(node)
        if node in adders:
            (left, right), partner = adders[node]
            done.add(partner)
            emit(left >> 1)
            emit(right >> 1)
            sum_node, carry_node = (node, partner) if graph.nodes[node][0] == "xor" else (partner, node)
            add(HALF_ADDER, {"A": node_net(left >> 1), "B": node_net(right >> 1),
                             "COUT": node_net(carry_node), "SUM": node_net(sum_node)})
            return
        place(2 * node, node_net(node))

    def place(lit, net):
        _, leaves, (master, output, pins) = cover(lit)
        for leaf in leaves:
            emit(leaf)
        connections = {pin: node_net(leaf) for pin, leaf in zip(pins, leaves)}
        connections[output] = net
        add(master, connections)

    # An output is built in the polarity that it needs, by a cell of its own unless its node is a half
    # adder's side or an input; then a buffer or an inverter follows.
    direct = set()
    for net in outputs:
        lit = literal[net]
        if lit >> 1 == 0:
            raise SystemExit(f"cone output {net} is constant")
        if not lit & 1 and (lit >> 1) not in graph_inputs and (lit >> 1) not in net_of:
            net_of[lit >> 1] = net
            direct.add(net)
    claimed = set()
    for net in outputs:
        lit = literal[net]
        node = lit >> 1
        if net in direct:
            emit(node)
            continue
        if node in graph_inputs or node in adders or not lit & 1 or lit in claimed:
            emit(node)
            add("sky130_fd_sc_hd__inv_1" if lit & 1 else "sky130_fd_sc_hd__buf_1",
                {"A": node_net(node), ("Y" if lit & 1 else "X"): net})
            continue
        claimed.add(lit)
        place(lit, net)
    check(masters, cells, result, inputs, outputs)
    half_adders = sum(1 for master, _ in result.values() if master == HALF_ADDER)
    return result, half_adders


# CHECK
def simulate(masters, cells, values, mask):
    values = dict(values)
    pending = dict(cells)
    while pending:
        progress = False
        for name, (master, pins) in list(pending.items()):
            functions = masters[master].functions
            if any(net not in values for pin, net in pins.items() if pin not in functions):
                continue
            inputs = {pin: values[net] for pin, net in pins.items() if pin not in functions}
            for pin, text in functions.items():
                if pin in pins:
                    values[pins[pin]] = evaluate(parse(text), inputs, mask)
            del pending[name]
            progress = True
        if not progress:
            raise SystemExit("a mapped cone has a loop or an undriven net")
    return values


def values_of(masters, before, after, inputs):
    """Values of every net of two cones over the same random inputs."""
    import random
    generator = random.Random(11)
    bits = 4096
    mask = (1 << bits) - 1
    values = {net: generator.getrandbits(bits) for net in inputs}
    return simulate(masters, before, values, mask), simulate(masters, after, values, mask)


def check(masters, before, after, inputs, outputs):
    """The mapped cone must give every output as the copies do, on random and all-ones inputs."""
    import random
    generator = random.Random(7)
    bits = 4096
    mask = (1 << bits) - 1
    values = {}
    for index, net in enumerate(inputs):
        # Rows 64 on have every input high but one, which carries, compares and ANDs need.
        word = generator.getrandbits(bits) | (((1 << len(inputs)) - 1) << 64)
        values[net] = word & ~(1 << (64 + index))
    first = simulate(masters, before, values, mask)
    second = simulate(masters, after, values, mask)
    wrong = [net for net in outputs if first[net] != second[net]]
    if wrong:
        raise SystemExit(f"the mapped cone differs from the copies at {len(wrong)} outputs, such as {wrong[0]}")
