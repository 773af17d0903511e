"""Gate-level netlists of the block, the cell functions of the kit, and
bit-parallel simulation of both."""

import gzip
import random
import re

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
WORD_BITS = 1024


# Kit cells
def read_functions(paths):
    """{cell: {output pin: python expression over input pins}} from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


# Netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){}.,;:\[\]]|\S")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat module: instances with their pin nets, ports and wire aliases."""

    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            self.statement(statement.strip())

    def statement(self, statement):
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            if statement.startswith("module"):
                return
            if not statement or statement == "endmodule":
                return
            statement = statement[len("endmodule"):].strip()
            if not statement:
                return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output"):
            bus = re.match(r"(input|output)\s*\[(\d+):(\d+)\]\s*(.+)", statement, re.S)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                for name in bus.group(4).split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        getattr(self, keyword + "s").append(f"{unescape(name.strip())}[{bit}]")
            else:
                for name in words[1].split(","):
                    getattr(self, keyword + "s").append(unescape(name.strip()))
            return
        if keyword == "wire":
            return
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            self.aliases[unescape(left.strip())] = self.net_name(right.strip())
            return
        tokens = TOKEN.findall(statement)
        cell = tokens[0]
        name = unescape(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            expression = [token for token in tokens[start:end] if token not in "{},"]
            if len(expression) == 1:
                pins[pin] = self.net_name(expression[0])
            elif expression:
                width = len(expression)
                for index, token in enumerate(expression):
                    pins[f"{pin}[{width - 1 - index}]"] = self.net_name(token)
            position = end + 1
        self.instances[name] = (cell, pins)

    @staticmethod
    def net_name(token):
        token = token.strip()
        if token in ("1'b0", "1'h0"):
            return "1'b0"
        if token in ("1'b1", "1'h1"):
            return "1'b1"
        return unescape(token)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def register_key(name):
    """Register name without the synthesis suffix that gives its flop kind."""
    return name.split("$", 1)[0]


class Graph:
    """Drivers and loads of a netlist, with its boundary cells as sources."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            outputs = self.output_pins(cell, pins)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for port in netlist.outputs:
            self.loads.setdefault(netlist.resolve(port), []).append(("port", port))

    def output_pins(self, cell, pins):
        base = cell_base(cell)
        if base.startswith(("DFF", "SDF")):
            return {"QN", "Q"}
        if base.startswith("ICG"):
            return {"GCLK"}
        if base.startswith("fakeram"):
            return {pin for pin in pins if pin.startswith("rd_out")}
        if base.startswith("TIE"):
            return {"H", "L"}
        functions = self.functions.get(cell)
        if functions is None:
            raise ValueError(f"no function known for cell {cell}")
        return set(functions)

    def is_boundary(self, name):
        if name == "port":
            return True
        return bool(BOUNDARY.match(cell_base(self.netlist.instances[name][0])))


class Simulator:
    """Bit-parallel values of nets, from random values at the boundary."""

    def __init__(self, graph, width, leaf_value):
        self.graph = graph
        self.mask = (1 << width) - 1
        self.leaf_value = leaf_value
        self.values = {"1'b0": 0, "1'b1": self.mask}

    def value(self, net):
        net = self.graph.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.graph.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if self.graph.is_boundary(name) or cell_base(self.graph.netlist.instances[name][0]).startswith("TIE"):
                self.values[current] = self.boundary_value(name, pin)
                stack.pop()
                continue
            cell, pins = self.graph.netlist.instances[name]
            inputs = {}
            pending = []
            for input_pin, input_net in pins.items():
                if input_pin == pin or input_pin in self.graph.functions[cell]:
                    continue
                input_net = self.graph.netlist.resolve(input_net)
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            expression = self.graph.functions[cell][pin]
            self.values[current] = eval(expression, {}, inputs) & self.mask
            stack.pop()
        return self.values[net]

    def boundary_value(self, name, pin):
        if name == "port":
            return self.leaf_value(("port", pin))
        cell = self.graph.netlist.instances[name][0]
        if cell_base(cell).startswith("TIEHI"):
            return self.mask
        if cell_base(cell).startswith("TIELO"):
            return 0
        return self.leaf_value((register_key(name), pin))


def leaf_values(width, seed):
    """Random boundary values. A multi-bit register gets word values at many
    scales (a small signed integer shifted left, with random bits below it),
    so that compares against constants and sums change outcome often; single
    bits and ports are uniform."""
    generator = random.Random(seed)
    cache = {}
    words = {}

    def word_pattern(word):
        if word not in words:
            values = []
            for _ in range(width):
                choice = generator.random()
                if choice < 0.2:
                    values.append(generator.getrandbits(WORD_BITS))
                elif choice < 0.6:
                    shift = generator.randint(0, 32)
                    magnitude = generator.randint(0, 10)
                    integer = generator.randint(-(1 << magnitude), 1 << magnitude)
                    values.append((integer << shift) | generator.getrandbits(shift) if shift else integer)
                else:
                    # Runs of ones, such as 127 x 65,536, and their neighbours,
                    # so that compares against such constants see equality
                    value = 0
                    for _ in range(generator.randint(1, 2)):
                        start = generator.randint(0, 31)
                        value |= ((1 << generator.randint(1, 12)) - 1) << start
                    low = generator.choice((0, 0, 0, 1, -1, generator.getrandbits(generator.randint(1, 16))))
                    value += low
                    values.append(-value if generator.random() < 0.3 else value)
            words[word] = [value & ((1 << WORD_BITS) - 1) for value in values]
        return words[word]

    def value(key):
        if key in cache:
            return cache[key]
        name, pin = key
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match and name != "port" and int(match.group(2)) < WORD_BITS:
            word, bit = match.group(1), int(match.group(2))
            values = word_pattern(word)
            result = 0
            for index, entry in enumerate(values):
                if (entry >> bit) & 1:
                    result |= 1 << index
            # QN carries the inverse of the stored bit
            if pin == "QN":
                result ^= (1 << width) - 1
        else:
            result = generator.getrandbits(width)
        cache[key] = result
        return result

    return value
