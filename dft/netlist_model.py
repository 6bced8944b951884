# ---------------------------------------------------------------------------
# netlist_model.py   Gate model, scan chains and faults of the netlist
# ---------------------------------------------------------------------------

import collections
import re

CONST0, CONST1, XSRC, INPUT, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX = range(13)
TYPE_NAMES = "CONST0 CONST1 XSRC INPUT BUF NOT AND NAND OR NOR XOR XNOR MUX".split()

SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
CLOCK_GATE = "sg13g2_slgcp_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"
HIGH_LATCH = "sg13g2_dlhrq_1"
TIE_CELLS = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
PAD_IN = "sg13g2_IOPadIn"
PAD_OUT = "sg13g2_IOPadOut16mA"
MACRO_OUTPUTS = {"A_DOUT"}
MACRO_CLOCKS = {"A_CLK", "A_BIST_CLK"}
CLOCK_PORTS = ("core_clk", "echo_clk", "spi_clk")
CLOCK_PASS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_mux2_")


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(path):
    """Pin directions and functions of every cell, by cell name."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), {})
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', text)
            if match and cell is not None and pin is None:
                pin = cell.setdefault(match.group(1), {"direction": None, "function": None})
                pin_depth = depth
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"\s*;', text)
                if match:
                    pin["function"] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def parse_function(text):
    """Liberty function string into a nested tuple expression."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*+^&|]", text)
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
            value = expr()
            if take() != ")":
                raise ModelError("unbalanced function: " + text)
            node = value
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ModelError("unexpected %r in function %s" % (token, text))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expr():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    result = expr()
    if position != len(tokens):
        raise ModelError("function not fully read: " + text)
    return result


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate_function(tree[1], values)
    left = evaluate_function(tree[1], values)
    right = evaluate_function(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

Instance = collections.namedtuple("Instance", "name cell pins")


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ModelError("unreadable concatenation " + text[:60])
        return [clean_name(part) for part in text[1:-1].split(",")]
    return [clean_name(text)]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise ModelError("module %s not in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    statements = body.split(";")
    ports = {}
    instances = []
    header = statements[0]
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            if match.group(1) in ("input", "output", "inout"):
                names = [clean_name(name) for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports["%s[%d]" % (name, bit)] = match.group(1)
                    else:
                        ports[name] = match.group(1)
            continue
        if statement.startswith("assign"):
            raise ModelError("assign statements are not expected in the layout netlist")
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ModelError("unparsed statement: " + statement[:80])
        pins = {}
        for pin, connection in re.findall(r"\.([\w$]+)\s*\(([^()]*)\)", match.group(3)):
            pins[pin] = split_connection(connection)
        instances.append(Instance(clean_name(match.group(2)), match.group(1), pins))
    if "module" in header and not ports:
        raise ModelError("no ports read")
    return ports, instances


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class Model:
    """Combinational frame of the netlist, with one input a scan flop state."""

    def __init__(self):
        self.types = []
        self.fanins = []
        self.input_names = []
        self.input_of = {}
        self.names = []

    def add(self, kind, fanins=(), name=""):
        self.types.append(kind)
        self.fanins.append(list(fanins))
        self.names.append(name)
        return len(self.types) - 1

    def add_input(self, name):
        node = self.add(INPUT, (), name)
        self.input_of[node] = len(self.input_names)
        self.input_names.append(name)
        return node


class Design:
    def __init__(self, netlist, liberty, top="beigel_flp"):
        self.ports, self.instances = read_netlist(netlist, top)
        self.library = read_liberty(liberty)
        self.by_name = {instance.name: instance for instance in self.instances}
        self.model = Model()
        self.net_node = {}
        self.pin_node = {}
        self.faults = []
        self.fault_sites = {}
        self.observe = []
        self.observe_names = []
        self.flop_state = {}
        self.flop_next = {}
        self.tie_nets = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.cell_functions = {}
        self._index_nets()

    # -----------------------------------------------------------------------
    # Nets
    # -----------------------------------------------------------------------

    def is_standard_cell(self, instance):
        return instance.cell.startswith("sg13g2_") and not instance.cell.startswith("sg13g2_IOPad")

    def direction(self, instance, pin):
        if instance.cell in self.library and pin in self.library[instance.cell]:
            return self.library[instance.cell][pin]["direction"]
        if instance.cell.startswith("RM_IHPSG13"):
            return "output" if pin in MACRO_OUTPUTS else "input"
        if instance.cell == PAD_IN:
            return "output" if pin == "p2c" else "input"
        if instance.cell == PAD_OUT:
            return "input" if pin == "c2p" else "output"
        raise ModelError("no direction for %s/%s (%s)" % (instance.name, pin, instance.cell))

    def _index_nets(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
        for instance in self.instances:
            if instance.cell.startswith("sg13g2_IOPad") and instance.cell not in (PAD_IN, PAD_OUT):
                continue
            for pin, nets in instance.pins.items():
                direction = self.direction(instance, pin)
                for bit, net in enumerate(nets):
                    if direction == "output":
                        if instance.cell == PAD_OUT:
                            continue
                        if net in self.drivers:
                            raise ModelError("net %s has two drivers" % net)
                        self.drivers[net] = (instance.name, pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - bit))
                    else:
                        self.loads[net].append((instance.name, pin))
                if instance.cell in TIE_CELLS and nets:
                    self.tie_nets[nets[0]] = TIE_CELLS[instance.cell]

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1:
            return None
        return nets[0]

    # -----------------------------------------------------------------------
    # Clock network
    # -----------------------------------------------------------------------

    def trace_clocks(self):
        """Nets that carry a clock pulse, from the clock ports forward."""
        clock_nets = set()
        pending = []
        for instance in self.instances:
            if instance.cell == PAD_IN and self.net_of(instance, "pad") in CLOCK_PORTS:
                pending.append(self.net_of(instance, "p2c"))
        self.clock_cells = set()
        self.clock_sinks = []
        while pending:
            net = pending.pop()
            if net is None or net in clock_nets:
                continue
            clock_nets.add(net)
            for name, pin in self.loads[net]:
                instance = self.by_name[name]
                cell = instance.cell
                if cell.startswith(CLOCK_PASS) and pin in ("A", "A0", "A1"):
                    if cell.startswith("sg13g2_inv_"):
                        raise ModelError("inverter %s in the clock network" % name)
                    self.clock_cells.add(name)
                    output = "X" if not cell.startswith("sg13g2_inv_") else "Y"
                    pending.append(self.net_of(instance, output))
                elif cell == CLOCK_GATE and pin == "CLK":
                    self.clock_cells.add(name)
                    pending.append(self.net_of(instance, "GCLK"))
                elif (cell in SCAN_FLOPS and pin == "CLK") or (cell in (LOCKUP_LATCH,) and pin == "GATE_N") \
                        or (cell == HIGH_LATCH and pin == "GATE") or (cell.startswith("RM_IHPSG13") and pin in MACRO_CLOCKS) \
                        or (cell == PAD_OUT and pin == "c2p"):
                    self.clock_sinks.append((name, pin))
                else:
                    raise ModelError("clock net %s reaches %s/%s (%s)" % (net, name, pin, cell))
        self.clock_nets = clock_nets
        return clock_nets

    # -----------------------------------------------------------------------
    # Scan chains
    # -----------------------------------------------------------------------

    def trace_chains(self, chain_count):
        """Flops of each chain from scan_in to scan_out, with path inversions."""
        pad_in_of = {}
        pad_out_of = {}
        for instance in self.instances:
            if instance.cell == PAD_IN:
                pad_in_of[self.net_of(instance, "p2c")] = self.net_of(instance, "pad")
            elif instance.cell == PAD_OUT:
                pad_out_of[self.net_of(instance, "pad")] = self.net_of(instance, "c2p")
        self.scan_path_pins = set()
        self.scan_path_nets = set()
        chains = []
        for chain in range(chain_count):
            scan_in = "echo_data[%d]" % chain
            scan_out = "law_data[%d]" % chain
            net = pad_out_of.get(scan_out)
            if net is None:
                raise ModelError("no output pad on %s" % scan_out)
            flops = []
            inverted = 0
            while True:
                self.scan_path_nets.add(net)
                driver = self.drivers.get(net)
                if driver is None:
                    raise ModelError("chain %d: net %s has no driver" % (chain, net))
                if driver[0] == "port":
                    raise ModelError("chain %d reaches port %s" % (chain, driver[1]))
                instance = self.by_name[driver[0]]
                cell = instance.cell
                self.scan_path_pins.add((instance.name, driver[1]))
                if cell in SCAN_FLOPS:
                    flops.append([instance.name, inverted])
                    inverted = 0
                    self.scan_path_pins.add((instance.name, "SCD"))
                    net = self.net_of(instance, "SCD")
                elif cell == PAD_IN:
                    if pad_in_of.get(net) != scan_in:
                        raise ModelError("chain %d starts at %s, not %s" % (chain, pad_in_of.get(net), scan_in))
                    break
                elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    self.scan_path_pins.add((instance.name, "A"))
                    net = self.net_of(instance, "A")
                elif cell.startswith("sg13g2_inv_"):
                    self.scan_path_pins.add((instance.name, "A"))
                    inverted ^= 1
                    net = self.net_of(instance, "A")
                elif cell == LOCKUP_LATCH:
                    self.scan_path_pins.add((instance.name, "D"))
                    net = self.net_of(instance, "D")
                elif cell.startswith("sg13g2_mux2_") and not flops:
                    self.scan_path_pins.add((instance.name, "A1"))
                    self.scan_path_pins.add((instance.name, "S"))
                    net = self.net_of(instance, "A1")
                else:
                    raise ModelError("chain %d passes %s (%s)" % (chain, instance.name, cell))
            flops.reverse()
            chains.append({"flops": [entry[0] for entry in flops], "segments": [entry[1] for entry in flops],
                           "head": inverted})
        self.chains = chains
        for chain in chains:
            flops = chain["flops"]
            # segment[k] is the parity between flop k's Q and the next stage
            # (flop k+1's SCD or scan_out); head the parity from scan_in to
            # the first flop.
            into = []
            parity = chain["head"]
            for k in range(len(flops)):
                into.append(parity)
                parity ^= chain["segments"][k]
            out = []
            parity = 0
            for k in reversed(range(len(flops))):
                parity ^= chain["segments"][k]
                out.append(parity)
            out.reverse()
            chain["into"] = into
            chain["out"] = out
        return chains

    # -----------------------------------------------------------------------
    # Build
    # -----------------------------------------------------------------------

    def compile_function(self, instance, pin_nodes, tree):
        model = self.model
        kind = tree[0]
        if kind == "const":
            return model.add(CONST1 if tree[1] else CONST0)
        if kind == "pin":
            return pin_nodes[tree[1]]
        if kind == "not":
            return model.add(NOT, [self.compile_function(instance, pin_nodes, tree[1])])
        operands = []

        def flatten(node):
            if node[0] == kind:
                flatten(node[1])
                flatten(node[2])
            else:
                operands.append(self.compile_function(instance, pin_nodes, node))

        flatten(tree)
        return model.add({"and": AND, "or": OR, "xor": XOR}[kind], operands)

    def build(self, chain_count, spare_prefix="spare_"):
        model = self.model
        self.trace_clocks()
        chains = self.trace_chains(chain_count)
        self.scan_flops = [name for chain in chains for name in chain["flops"]]
        scan_set = set(self.scan_flops)
        self.spare_prefix = spare_prefix

        # Inputs: flop states, then pins, then mode pins
        for name in self.scan_flops:
            self.flop_state[name] = model.add_input("state:" + name)
        data_inputs = [name for name in sorted(self.ports, key=port_order)
                       if self.ports[name] == "input"]
        self.pin_inputs = {}
        for name in data_inputs:
            self.pin_inputs[name] = model.add_input(name)

        # Net nodes are made on first use, as placeholders filled later
        placeholders = {}

        def net(name):
            if name not in placeholders:
                placeholders[name] = model.add(BUF, [], "net:" + name)
            return placeholders[name]

        def pin_node(instance, pin, source):
            node = model.add(BUF, [source], "pin:%s/%s" % (instance.name, pin))
            self.pin_node[(instance.name, pin)] = node
            return node

        unknown = []
        for instance in self.instances:
            cell = instance.cell
            if cell.startswith("sg13g2_IOPad") and cell not in (PAD_IN, PAD_OUT):
                continue
            if cell == PAD_IN:
                target = self.net_of(instance, "p2c")
                model.fanins[net(target)] = [self.pin_inputs[self.net_of(instance, "pad")]]
                continue
            if cell == PAD_OUT:
                continue
            if cell.startswith("RM_IHPSG13"):
                for pin, nets in instance.pins.items():
                    if pin in MACRO_OUTPUTS:
                        for bit in nets:
                            if bit:
                                model.types[net(bit)] = XSRC
                continue
            pins = {}
            for pin, nets in instance.pins.items():
                if self.direction(instance, pin) == "input" and nets:
                    pins[pin] = pin_node(instance, pin, net(nets[0]))
            clock_cell = instance.name in self.clock_cells
            if cell in SCAN_FLOPS:
                if instance.name in scan_set:
                    state = self.flop_state[instance.name]
                else:
                    state = model.add(XSRC, [], "state:" + instance.name)
                q_net = self.net_of(instance, "Q")
                current = model.add(AND, [state, pins["RESET_B"]], "q:" + instance.name)
                selected = model.add(MUX, [pins["SCE"], pins["D"], pins["SCD"]])
                clocked = model.add(MUX, [pins["CLK"], current, selected])
                following = model.add(AND, [pins["RESET_B"], clocked], "next:" + instance.name)
                self.flop_next[instance.name] = following
                if q_net:
                    model.fanins[net(q_net)] = [current]
                    self.output_node(instance, "Q", net(q_net))
                continue
            if cell == CLOCK_GATE:
                enable = model.add(OR, [pins["GATE"], pins["SCE"]])
                pulse = model.add(AND, [pins["CLK"], enable])
                model.fanins[net(self.net_of(instance, "GCLK"))] = [pulse]
                self.output_node(instance, "GCLK", net(self.net_of(instance, "GCLK")))
                continue
            if cell == LOCKUP_LATCH:
                value = model.add(AND, [pins["D"], pins["RESET_B"]])
                model.fanins[net(self.net_of(instance, "Q"))] = [value]
                self.output_node(instance, "Q", net(self.net_of(instance, "Q")))
                continue
            if cell == HIGH_LATCH:
                q_net = self.net_of(instance, "Q")
                model.types[net(q_net)] = XSRC
                self.output_node(instance, "Q", net(q_net))
                continue
            if cell in TIE_CELLS:
                for pin, nets in instance.pins.items():
                    if nets:
                        model.types[net(nets[0])] = CONST1 if TIE_CELLS[cell] else CONST0
                        self.output_node(instance, pin, net(nets[0]))
                continue
            functions = self.library.get(cell)
            if not functions:
                unknown.append(cell)
                continue
            for pin, data in functions.items():
                if data["direction"] != "output":
                    continue
                if data["function"] is None:
                    raise ModelError("no function for %s/%s" % (cell, pin))
                if cell.startswith("sg13g2_mux2_") and clock_cell:
                    value = model.add(MUX, [pins["S"], pins["A0"], pins["A1"]])
                    # A data net on a clock mux input gives no pulse in a frame
                    for data_pin in ("A0", "A1"):
                        if self.net_of(instance, data_pin) not in self.clock_nets:
                            model.fanins[pins[data_pin]] = []
                            model.types[pins[data_pin]] = CONST0
                            self.data_into_clock = getattr(self, "data_into_clock", []) + [(instance.name, data_pin)]
                else:
                    tree = parse_function(data["function"])
                    self.cell_functions[cell] = self.cell_functions.get(cell) or tree
                    value = self.compile_function(instance, pins, tree)
                target = self.net_of(instance, pin)
                if target is None:
                    continue
                model.fanins[net(target)] = [value]
                self.output_node(instance, pin, net(target))
        if unknown:
            raise ModelError("cells without a model: " + ", ".join(sorted(set(unknown))))

        # Nets with no driver are unknown
        for name, node in placeholders.items():
            if model.types[node] == BUF and not model.fanins[node]:
                model.types[node] = XSRC
        self.placeholders = placeholders

        # Observation points: flop next states, then output pins
        for name in self.scan_flops:
            self.observe.append(self.flop_next[name])
            self.observe_names.append("next:" + name)
        pad_out_nets = {}
        for instance in self.instances:
            if instance.cell == PAD_OUT:
                pad_out_nets[self.net_of(instance, "pad")] = self.net_of(instance, "c2p")
        self.output_ports = []
        for name in sorted(self.ports, key=port_order):
            if self.ports[name] != "output" or name == "law_clk":
                continue
            node = placeholders.get(pad_out_nets.get(name))
            if node is None:
                raise ModelError("output %s has no pad" % name)
            self.observe.append(node)
            self.observe_names.append("port:" + name)
            self.output_ports.append(name)
        self.order()

    def output_node(self, instance, pin, node):
        self.pin_node[(instance.name, pin)] = node

    # -----------------------------------------------------------------------
    # Topological order
    # -----------------------------------------------------------------------

    def order(self):
        model = self.model
        count = len(model.types)
        fanouts = [[] for _ in range(count)]
        waiting = [0] * count
        for node in range(count):
            for source in model.fanins[node]:
                fanouts[source].append(node)
            waiting[node] = len(model.fanins[node])
        ready = collections.deque(node for node in range(count) if waiting[node] == 0)
        order = []
        while ready:
            node = ready.popleft()
            order.append(node)
            for target in fanouts[node]:
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        if len(order) != count:
            stuck = [model.names[node] for node in range(count) if waiting[node] > 0 and model.names[node]][:10]
            raise ModelError("combinational loop in the capture frame near " + ", ".join(stuck))
        position = [0] * count
        for index, node in enumerate(order):
            position[node] = index
        self.position = position
        self.order_list = order

    def write(self, path, observe=None):
        model = self.model
        observe = self.observe if observe is None else observe
        with open(path, "w") as handle:
            handle.write("model %d %d\n" % (len(model.types), len(model.input_names)))
            for index, node in enumerate(self.order_list):
                fanins = [self.position[source] for source in model.fanins[node]]
                if model.types[node] == INPUT:
                    handle.write("%d %d %d %d %s\n" % (index, INPUT, 0, model.input_of[node], ""))
                else:
                    handle.write("%d %d %d %s\n" % (index, model.types[node], len(fanins),
                                                    " ".join(map(str, fanins))))
            handle.write("observe %d\n" % len(observe))
            handle.write(" ".join(str(self.position[node]) for node in observe) + "\n")
            handle.write("end\n")


def port_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), -int(match.group(2)))
    return (name, 0)
