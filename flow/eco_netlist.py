import re
import hashlib

# gate-level netlists of synthesis: one flat module, escaped hierarchical names, ties as cells

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)


def liberty_pins(paths, functions=None):
    # direction of every pin of every cell, and the function of each combinational output
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    cells[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and functions is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return cells


def split_nets(text):
    text = text.strip()
    if text.startswith('{'):
        return [item.strip() for item in text[1:-1].split(',')]
    return [text]


class Netlist:
    def __init__(self, path, directions):
        source = open(path).read()
        body = source[source.index(');') + 2:]
        self.inputs = []
        self.outputs = []
        for kind, _, high, low, name in PORT.findall(body):
            names = [name] if not high else ['%s[%d]' % (name, bit) for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == 'input' else self.outputs).extend(names)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ('input', 'output', 'wire', 'module'):
                continue
            if master not in directions:
                raise SystemExit('no Liberty view for %s (%s)' % (master, name))
            connections = []
            for pin, text in PIN.findall(pins):
                nets = split_nets(text)
                if len(nets) == 1:
                    connections.append((pin, nets[0]))
                else:
                    # a bus pin lists its nets from the top bit down
                    for bit, net in enumerate(reversed(nets)):
                        connections.append(('%s[%d]' % (pin, bit), net))
            self.cells[name] = (master, connections)
            for pin, net in connections:
                direction = directions[master].get(pin.split('[')[0], directions[master].get(pin))
                if direction is None:
                    raise SystemExit('pin %s of %s has no direction' % (pin, master))
                if direction == 'output':
                    if net in self.driver:
                        raise SystemExit('net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ('<port>', port)


def base_name(cell):
    # registers keep their RTL name; the suffix records the flop type that synthesis inferred
    return cell.split('$')[0]


class Signatures:
    # a net's signature is its function over the design's sources: ports, the outputs of
    # registers, latches, clock gates and macros, and ties; equal signatures compute the same
    # value from the same sources
    def __init__(self, netlist, is_source):
        self.netlist = netlist
        self.is_source = is_source
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = 'undriven'
                stack.pop()
                continue
            cell, pin = driver
            if cell == '<port>':
                self.memo[current] = 'port:' + pin
                stack.pop()
                continue
            master, connections = self.netlist.cells[cell]
            if master.startswith('sg13g2_tie'):
                self.memo[current] = 'constant:' + master
                stack.pop()
                continue
            if self.is_source(master):
                self.memo[current] = 'source:%s:%s' % (base_name(cell), pin)
                stack.pop()
                continue
            inputs = [(p, n) for p, n in connections if p != pin and n not in ('', None)]
            missing = [n for p, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = re.sub(r'_\d+$', '', master)
            text = function + '(' + ','.join('%s=%s' % (p, self.memo[n]) for p, n in sorted(inputs)) + ')'
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Values:
    # a net's value over a set of random patterns of the sources, in 64-bit words; nets with
    # equal values compute the same function of the sources on every pattern
    def __init__(self, netlist, is_source, functions, words=16):
        import numpy
        self.numpy = numpy
        self.netlist = netlist
        self.is_source = is_source
        self.words = words
        self.memo = {}
        self.compiled = {}
        for cell, pins in functions.items():
            for pin, text in pins.items():
                if re.fullmatch(r'[\w!*+^() ]+', text) and 'IQ' not in text:
                    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    self.compiled[(cell, pin)] = compile(expression, cell, 'eval')

    def source(self, key):
        # half the words at a density of one half, the rest at 3/4, 1/4, 7/8, 1/8, 31/32 and
        # 1/32, so that wide decodes and comparisons also see both values
        numpy = self.numpy
        seed = int(hashlib.sha1(key.encode()).hexdigest()[:16], 16)
        draws = numpy.random.default_rng(seed).integers(0, 2 ** 64, (5, self.words), dtype=numpy.uint64,
                                                        endpoint=False)
        value = draws[0].copy()
        densities = [(2, '|'), (2, '&'), (3, '|'), (3, '&'), (5, '|'), (5, '&')]
        for index in range(self.words // 2, self.words):
            count, operation = densities[(index - self.words // 2) % len(densities)]
            word = draws[0][index]
            for row in range(1, count):
                word = word | draws[row][index] if operation == '|' else word & draws[row][index]
            value[index] = word
        return value

    def of(self, net):
        numpy = self.numpy
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise SystemExit('net %s has no driver' % current)
            cell, pin = driver
            if cell == '<port>':
                self.memo[current] = self.source('port:' + pin)
                stack.pop()
                continue
            master, connections = self.netlist.cells[cell]
            if master.startswith('sg13g2_tie'):
                value = ~numpy.uint64(0) if 'hi' in master else numpy.uint64(0)
                self.memo[current] = numpy.full(self.words, value, dtype=numpy.uint64)
                stack.pop()
                continue
            if self.is_source(master):
                self.memo[current] = self.source('source:%s:%s' % (base_name(cell), pin))
                stack.pop()
                continue
            inputs = [(p, n) for p, n in connections if p != pin]
            missing = [n for p, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in self.compiled:
                raise SystemExit('no function for %s of %s' % (pin, master))
            scope = {p: self.memo[n] for p, n in inputs}
            self.memo[current] = eval(self.compiled[(master, pin)], {}, scope)
            stack.pop()
        return self.memo[net]

    def key(self, net):
        return self.of(net).tobytes()


class Supports:
    # the sources that a net depends on, as a bit set over an index that both netlists share;
    # random patterns can miss a dependence behind a rare condition, the support cannot
    def __init__(self, netlist, is_source, index):
        self.netlist = netlist
        self.is_source = is_source
        self.index = index
        self.memo = {}

    def bit(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return 1 << self.index[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise SystemExit('net %s has no driver' % current)
            cell, pin = driver
            if cell == '<port>':
                self.memo[current] = self.bit('port:' + pin)
                stack.pop()
                continue
            master, connections = self.netlist.cells[cell]
            if master.startswith('sg13g2_tie'):
                self.memo[current] = 0
                stack.pop()
                continue
            if self.is_source(master):
                self.memo[current] = self.bit('source:%s:%s' % (base_name(cell), pin))
                stack.pop()
                continue
            inputs = [n for p, n in connections if p != pin]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            value = 0
            for n in inputs:
                value |= self.memo[n]
            self.memo[current] = value
            stack.pop()
        return self.memo[net]
