# Structural netlist reader
import os
import re
import subprocess
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}:;,.=])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")

# Pins that drive a net, for every cell kind that the flow uses
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
BUFFER_CELL = re.compile(r"(BUF|HB\d|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP_CELL = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
FLOP_CELL = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE_CELL = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

MACRO_MODELS = [os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "macros", name))
                for name in ("fakeram7_64x28.sv", "fakeram7_64x256.sv", "fakeram7_128x64.sv",
                             "fakeregfile_128x64.sv")]


class NetlistError(Exception):
    pass


def progress(message):
    print(message, flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    __slots__ = ("cell", "name", "name_span", "pins")

    def __init__(self, cell, name, name_span):
        self.cell = cell
        self.name = name
        self.name_span = name_span
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.top = None
        self.ports = {}
        self.nets = {}
        self.assigns = []
        self.instances = []
        self._parse()
        self._connect()

    # Tokenize and split into statements
    def _tokens(self):
        text = self.text
        position = 0
        tokens = []
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError("%s: unparsed text at line %d: %r" % (
                    self.path, text.count("\n", 0, position) + 1, text[position:position + 40]))
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                tokens.append((match.group(), match.start(), match.end()))
        if position != len(text):
            raise NetlistError("%s: unparsed text at offset %d" % (self.path, position))
        return tokens

    def _fail(self, token, message):
        line = self.text.count("\n", 0, token[1]) + 1
        raise NetlistError("%s:%d: %s near %r" % (self.path, line, message, token[0]))

    def _parse(self):
        tokens = self._tokens()
        self.tokens = tokens
        index = 0
        count = len(tokens)

        def expect(value):
            nonlocal index
            if index >= count or tokens[index][0] != value:
                self._fail(tokens[min(index, count - 1)], "expected %r" % value)
            index += 1

        def range_at():
            nonlocal index
            if tokens[index][0] != "[":
                return None
            msb = int(tokens[index + 1][0])
            index += 2
            expect(":")
            lsb = int(tokens[index][0])
            index += 1
            expect("]")
            return (msb, lsb)

        def expression():
            # Return the bits of one connection, most significant first
            nonlocal index
            token = tokens[index]
            if token[0] == "{":
                index += 1
                bits = []
                while True:
                    bits.extend(expression())
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    expect("}")
                    return bits
            if token[0][0].isdigit() or token[0][0] == "'":
                index += 1
                return constant_bits(token)
            if token[0][0] == "\\" or token[0][0].isalpha() or token[0][0] == "_":
                name = plain(token[0])
                index += 1
                if tokens[index][0] == "[":
                    index += 1
                    msb = int(tokens[index][0])
                    index += 1
                    if tokens[index][0] == ":":
                        lsb = int(tokens[index + 1][0])
                        index += 2
                    else:
                        lsb = msb
                    expect("]")
                    step = -1 if msb >= lsb else 1
                    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
                return self.bits_of(name, token)
            self._fail(token, "unexpected token in a connection")

        def constant_bits(token):
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token[0])
            if not match:
                self._fail(token, "bare number in a connection")
            width = int(match.group(1) or 32)
            base = match.group(2).lower()
            digits = match.group(3).replace("_", "").lower()
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
            elif base == "o":
                binary = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
            else:
                if not digits.isdigit():
                    self._fail(token, "unknown decimal constant")
                binary = format(int(digits), "b")
            binary = binary.replace("?", "z")
            pad = binary[0] if binary[0] in "xz" else "0"
            binary = (pad * width + binary)[-width:]
            return ["1'b" + bit for bit in binary]

        while index < count:
            token = tokens[index]
            word = token[0]
            if word == "module":
                if self.top is not None:
                    self._fail(token, "a second module")
                self.top = plain(tokens[index + 1][0])
                index += 2
                expect("(")
                while tokens[index][0] != ")":
                    index += 1
                index += 1
                expect(";")
            elif word == "endmodule":
                index += 1
            elif word in DIRECTIONS or word == "wire":
                index += 1
                width = range_at()
                while True:
                    name = plain(tokens[index][0])
                    index += 1
                    if word in DIRECTIONS:
                        self.ports[name] = (word, width)
                    self.nets[name] = width
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    self._fail(token, "assign of unequal widths")
                self.assigns.append((left, right))
            elif re.match(r"[A-Za-z_]", word):
                cell = word
                name_token = tokens[index + 1]
                instance = Instance(cell, plain(name_token[0]), (name_token[1], name_token[2]))
                index += 2
                expect("(")
                while tokens[index][0] != ")":
                    expect(".")
                    pin = tokens[index][0]
                    index += 1
                    expect("(")
                    start = tokens[index][1]
                    if tokens[index][0] == ")":
                        bits = []
                    else:
                        bits = expression()
                    end = tokens[index][1]
                    expect(")")
                    instance.pins[pin] = (bits, (start, end))
                    if tokens[index][0] == ",":
                        index += 1
                index += 1
                expect(";")
                self.instances.append(instance)
            else:
                self._fail(token, "statement not understood")
        if self.top is None:
            raise NetlistError("%s: no module" % self.path)
        progress("netlist: %s, %d instances, %d nets, %d assigns" % (
            self.path, len(self.instances), len(self.nets), len(self.assigns)))

    def bits_of(self, name, token=None):
        if name not in self.nets:
            if token is not None:
                self._fail(token, "undeclared net")
            raise NetlistError("undeclared net %s" % name)
        width = self.nets[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]

    # Join assigned nets and index drivers and loads by bit
    def _connect(self):
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(bit, bit) != root:
                parent[bit], bit = root, parent[bit]
            return root

        for left, right in self.assigns:
            for a, b in zip(left, right):
                ra, rb = find(a), find(b)
                if ra != rb:
                    # Keep a constant as the root so that tied nets read as constants
                    if rb.startswith("1'b"):
                        parent[ra] = rb
                    else:
                        parent[rb] = ra
        self.find = find
        self.drivers = {}
        self.loads = {}
        for port, (direction, width) in self.ports.items():
            for bit in self.bits_of(port):
                root = find(bit)
                if direction == "input":
                    self.drivers.setdefault(root, []).append(("port", bit))
                else:
                    self.loads.setdefault(root, []).append(("port", bit))
        for instance in self.instances:
            for pin, (bits, _span) in instance.pins.items():
                output = pin in OUTPUT_PINS
                for position, bit in enumerate(bits):
                    root = find(bit)
                    entry = (instance, pin, position)
                    if output:
                        self.drivers.setdefault(root, []).append(entry)
                    else:
                        self.loads.setdefault(root, []).append(entry)

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin, ([], None))[0]
        if len(bits) != 1:
            return None
        return self.find(bits[0])

    # Rename instances whose names clash with a net, which Verilog forbids
    def clashing_instances(self):
        names = set(self.nets)
        return [instance for instance in self.instances if instance.name in names]

    def write_copy(self, path, renames=(), edits=()):
        # Apply text edits (span, new text) from the end so that offsets stay valid
        changes = [(instance.name_span, "\\%s_instance " % instance.name) for instance in renames]
        changes.extend(edits)
        changes.sort(key=lambda change: change[0][0], reverse=True)
        text = self.text
        parts = []
        end = len(text)
        for (start, stop), new in changes:
            parts.append(text[stop:end])
            parts.append(new)
            end = start
        parts.append(text[:end])
        with open(path, "w") as out:
            out.write("".join(reversed(parts)))


def escaped(name):
    return "\\%s " % name


def cell_types(netlist):
    return sorted({instance.cell for instance in netlist.instances})


def physical_models(netlist, path):
    # Write empty modules for cells that carry no signal, such as taps and fillers
    cells = sorted({i.cell for i in netlist.instances if PHYSICAL_CELL.match(i.cell)})
    for instance in netlist.instances:
        if PHYSICAL_CELL.match(instance.cell) and instance.pins:
            raise NetlistError("%s %s has signal pins" % (instance.cell, instance.name))
    with open(path, "w") as out:
        for cell in cells:
            out.write("module %s;\nendmodule\n" % cell)
    return cells


def run_tool(command, log_path, accept, label, timeout=None):
    # Run a tool, echo its progress lines, and fail on any line that no pattern accepts
    progress("%s: %s" % (label, " ".join(command)))
    started = time.time()
    unparsed = []
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if any(re.match(pattern, line) for pattern in accept):
                if line.startswith("progress"):
                    print(line, flush=True)
                continue
            unparsed.append(line)
        status = process.wait(timeout=timeout)
    progress("%s: exit %d after %.0f s" % (label, status, time.time() - started))
    for line in unparsed[:20]:
        print("%s: unparsed: %s" % (label, line))
    if unparsed:
        print("%s: %d unparsed lines, see %s" % (label, len(unparsed), log_path))
    return status, lines, unparsed


def fail_exit(message):
    print("FAIL %s" % message)
    sys.exit(1)
