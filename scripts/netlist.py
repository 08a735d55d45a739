import os
import re

# cells of the kit that pass a signal on unchanged, or inverted
BUFFER = re.compile(r'^sg13g2_(buf_\d+|dlygate\w+)$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')
SCAN_FLOP = re.compile(r'^sg13g2_sdf\w+$')
FLOP = re.compile(r'^sg13g2_s?df\w+$')

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,|\(|\)|\.|;|#|=")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith('\\') else token


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace('_', '')
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(format(int(digit, 16), '04b') if digit not in 'xXzZ' else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), 'b')
    bits = bits.rjust(int(size), '0')[-int(size):]
    return ["1'b" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError('unexpected end of netlist')
        token = self.items[self.at]
        if expected is not None and token != expected:
            raise NetlistError(f'expected {expected!r} at {token!r} near {" ".join(self.items[self.at - 5:self.at + 5])}')
        self.at += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def range(self):
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    # a connection as a list of single bits, most significant first
    def expression(self, module):
        token = self.peek()
        if token == '{':
            self.take()
            bits = []
            while True:
                if self.peek() == '}':
                    break
                bits.extend(self.expression(module))
                if self.peek() == ',':
                    self.take()
            self.take('}')
            return bits
        if token == ')':
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == '[':
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ':':
                self.take()
                low = int(self.take())
            self.take(']')
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        width = module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def module(self):
        module = Module(name_of(self.take()))
        if self.peek() == '#':
            raise NetlistError(f'module {module.name} has parameters')
        self.take('(')
        while self.peek() != ')':
            token = self.take()
            if token != ',':
                module.ports.append(name_of(token))
        self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
                width = self.range() if self.peek() == '[' else None
                while True:
                    name = name_of(self.take())
                    if width is not None:
                        module.widths[name] = width
                    if token in ('input', 'output', 'inout'):
                        module.directions[name] = token
                    if self.take() == ';':
                        break
            elif token == 'assign':
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    raise NetlistError(f'assign of {len(right)} bits to {len(left)} in {module.name}')
                module.assigns.extend(zip(left, right))
            else:
                master = name_of(token)
                if self.peek() == '#':
                    raise NetlistError(f'instance of {master} with parameters in {module.name}')
                name = name_of(self.take())
                self.take('(')
                pins = {}
                while self.peek() != ')':
                    if self.take() == ',':
                        continue
                    pin = name_of(self.take())
                    self.take('(')
                    pins[pin] = self.expression(module)
                    self.take(')')
                self.take(')')
                self.take(';')
                module.instances.append((master, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f'{path} does not exist')
        parser = Parser(tokens(open(path).read()))
        while parser.peek() is not None:
            token = parser.take()
            if token == 'module':
                module = parser.module()
                modules[module.name] = module
    return modules


# output pins of the kit's cells and macros, from their simulation models
def cell_outputs(model_paths):
    outputs = {}
    for path in model_paths:
        text = open(path).read()
        for match in re.finditer(r'^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule', text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r'^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);', body, re.M):
                pins.update(part.strip() for part in declaration.group(1).split(',') if part.strip())
            outputs[name] = pins
    return outputs


def bus_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f'{name}[{index}]' for index in range(high, low + step, step)]


class Design:
    """A flat view of one top module: cells named by hierarchical path, nets as single bits."""

    def __init__(self, modules, top, outputs):
        if top not in modules:
            raise NetlistError(f'no module {top}')
        self.top = modules[top]
        self.outputs = outputs
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.ports = {}
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            if direction is None:
                raise NetlistError(f'port {port} of {top} has no direction')
            for bit in bus_bits(port, self.top.widths.get(port)):
                self.ports[bit] = direction
        self.flatten(modules, self.top, '', {})
        for path, (master, connections) in self.cells.items():
            for pin, bit in connections.items():
                bit = self.find(bit)
                connections[pin] = bit
                if pin.split('[')[0] in outputs[master]:
                    self.drive(bit, (path, pin))
                else:
                    self.loads.setdefault(bit, []).append((path, pin))
        for bit, direction in self.ports.items():
            net = self.find(bit)
            if direction == 'input':
                self.drive(net, ('port', bit))
            else:
                self.loads.setdefault(net, []).append(('port', bit))

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net in self.alias and self.alias[net] != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        if second.startswith("1'b"):
            raise NetlistError(f'constants {first} and {second} joined')
        self.alias[second] = first

    def drive(self, net, source):
        if net.startswith("1'b"):
            raise NetlistError(f'{source} drives a constant')
        if net in self.drivers and self.drivers[net] != source:
            raise NetlistError(f'net {net} has two drivers: {self.drivers[net]} and {source}')
        self.drivers[net] = source

    def flatten(self, modules, module, prefix, bound):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(net(right), net(left))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, bits in pins.items():
                    names = bus_bits(pin, child.widths.get(pin))
                    if len(bits) != len(names):
                        raise NetlistError(f'{path}.{pin}: {len(bits)} bits for {len(names)}')
                    for inner_name, bit in zip(names, bits):
                        inner[inner_name] = net(bit)
                self.flatten(modules, child, path + '/', inner)
                continue
            if master not in self.outputs:
                raise NetlistError(f'no model of {master} (instance {path})')
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = net(bit)
            self.cells[path] = (master, connections)

    def driver(self, net):
        net = self.find(net)
        if net.startswith("1'b"):
            return ('constant', net)
        return self.drivers.get(net)

    def input_pin(self, cell):
        master, connections = self.cells[cell]
        if 'A' not in connections:
            raise NetlistError(f'{cell} ({master}) has no input A')
        return connections['A']

    # back through buffers and inverters: the source (cell and pin, port or constant) and the inversions on the way
    def source(self, net):
        inversions = 0
        while True:
            found = self.driver(net)
            if found is None:
                return None, inversions
            cell, pin = found
            if cell in ('port', 'constant'):
                return found, inversions
            master = self.cells[cell][0]
            if BUFFER.match(master):
                net = self.input_pin(cell)
            elif INVERTER.match(master):
                inversions += 1
                net = self.input_pin(cell)
            else:
                return found, inversions


def instance_block(text, name):
    if re.fullmatch(r'[A-Za-z_]\w*', name):
        pattern = r'(?<=\s)' + re.escape(name) + r'\s*\('
    else:
        pattern = re.escape('\\' + name) + r'\s+\('
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise NetlistError(f'{len(matches)} instances named {name} in the netlist text')
    end = text.index(';', matches[0].end())
    return matches[0].start(), end


def read_case(path):
    edits = []
    for line in open(path):
        words = line.split('#')[0].split()
        if words:
            edits.append(words)
    return edits


def model_files():
    root = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref')
    return [os.path.join(root, 'sg13g2_stdcell', 'verilog', 'sg13g2_stdcell.v'),
            os.path.join(root, 'sg13g2_stdcell', 'verilog', 'sg13g2_udp.v'),
            os.path.join(root, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_512x64_c2_bm_bist.v'),
            os.path.join(root, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v')]
