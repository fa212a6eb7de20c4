"""Flat gate-level Verilog and LEF pin directions, as synthesis and layout write them."""

import re
from collections import defaultdict

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word


def constant_bits(word):
    """Bits of a sized constant, most significant first, as 'const0' or 'const1'."""
    size, _, rest = word.partition("'")
    base = rest[0].lower()
    if base == "s":
        rest = rest[1:]
        base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = "".join(
            digit * bits_per_digit if digit in "xXzZ" else format(int(digit, 16), f"0{bits_per_digit}b")
            for digit in digits
        )
    width = int(size) if size else len(value)
    value = value.rjust(width, "0")[-width:]
    return ["const" + bit.lower() for bit in value]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        with open(path) as handle:
            self._parse(list(tokens(handle.read())))
        self._join_aliases()

    # Parser
    def _parse(self, words):
        position = 0
        count = len(words)

        def expect(word):
            nonlocal position
            if words[position] != word:
                raise ValueError(f"{self.path}: expected '{word}' near token {position}, found '{words[position]}'")
            position += 1

        def name_at():
            nonlocal position
            word = words[position]
            position += 1
            return word.rstrip() if word.startswith("\\") else word

        def reference():
            """Bits of one expression, most significant first."""
            nonlocal position
            word = words[position]
            if word == "{":
                position += 1
                bits = []
                while words[position] != "}":
                    bits += reference()
                    if words[position] == ",":
                        position += 1
                position += 1
                return bits
            if "'" in word:
                position += 1
                return constant_bits(word)
            name = name_at()
            if words[position] == "[":
                position += 1
                high = int(words[position])
                position += 1
                low = high
                if words[position] == ":":
                    low = int(words[position + 1])
                    position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        while position < count:
            word = words[position]
            if word == "module":
                position += 1
                self.module = name_at()
                while words[position] != ";":
                    position += 1
                position += 1
            elif word == "endmodule":
                position += 1
                if position < count:
                    raise ValueError(f"{self.path}: more than one module; a flat netlist is expected")
            elif word in DECLARATIONS:
                position += 1
                span = None
                if words[position] == "[":
                    span = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = name_at()
                    if span:
                        self.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        self.ports[name] = word
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = reference()
                expect("=")
                right = reference()
                expect(";")
                if len(left) != len(right):
                    raise ValueError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases += zip(left, right)
            else:
                master = name_at()
                if words[position] == "#":
                    raise ValueError(f"{self.path}: parameters on instance of {master} are not supported")
                # Instance names are kept without the escape, as the timer prints them.
                name = name_at().lstrip("\\")
                expect("(")
                pins = {}
                while words[position] != ")":
                    expect(".")
                    pin = name_at()
                    expect("(")
                    pins[pin] = reference() if words[position] != ")" else []
                    expect(")")
                    if words[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.instances[name] = (master, pins)

    # Assigned nets are joined, so that every bit has one name
    def _join_aliases(self):
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in self.aliases:
            first, second = root(left), root(right)
            if first == second:
                continue
            # Port bits and constants keep their names.
            if self._is_port_bit(first) or first.startswith("const"):
                first, second = second, first
            parent[first] = second
        self.canonical = {bit: root(bit) for bit in parent}

    def _is_port_bit(self, bit):
        return bit.split("[")[0] in self.ports

    def net(self, bit):
        return self.canonical.get(bit, bit)

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def connections(self, directions):
        """Drivers and loads of each net: {net: [(instance, pin)]}, port bits as ('', port bit)."""
        drivers = defaultdict(list)
        loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise KeyError(f"no pin directions for {master} (instance {name})")
            for pin, bits in pins.items():
                direction = pin_directions.get(pin) or pin_directions.get(f"{pin}[0]")
                if direction is None:
                    raise KeyError(f"{master} has no pin {pin} (instance {name})")
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    target = drivers if direction == "OUTPUT" else loads
                    target[self.net(bit)].append((name, pin_bit))
        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                target = drivers if direction == "input" else loads
                target[self.net(bit)].append(("", bit))
        return drivers, loads


def read_lef(lef_paths):
    """Pin directions {master: {pin: 'INPUT' | 'OUTPUT' | 'INOUT'}} and classes {master: 'CORE' | 'BLOCK' ...}."""
    directions = {}
    classes = {}
    for path in lef_paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    directions[master] = {}
                elif fields[0] == "CLASS" and master and not pin:
                    classes[master] = fields[1].rstrip(";")
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                    directions[master].setdefault(pin, "INPUT")
                elif fields[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = fields[1].rstrip(";")
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == master:
                        master = None
    return directions, classes
