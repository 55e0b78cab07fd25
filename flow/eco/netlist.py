import re
from pathlib import Path

# A flat netlist as synthesis writes it, one module with bus ports and wires,
# escaped names, instances with named connections and assignments of bits.
# Names are kept as the database spells them, an escaped name with its
# brackets escaped, a bit of a bus as NAME[INDEX].

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
CONSTANT = "const"


class NetlistError(Exception):
    pass


def database_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def plain_name(name):
    return name.replace("\\", "")


def register_base(name):
    """The register's name without the cell kind that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_pin_directions(lef_files):
    masters = {}
    for path in lef_files:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "block": False}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS" and words[1] == "BLOCK":
                master["block"] = True
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif master is not None and pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1].rstrip(";").upper()
            elif master is not None and words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                master["pins"].pop(pin, None)
                pin = None
    return masters


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.read(Path(path).read_text())
        self.connect()

    # READING
    def read(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.at = 0
        if "module" not in tokens:
            raise NetlistError(f"{self.path}: no module")
        self.at = tokens.index("module") + 1
        self.module = tokens[self.at]
        self.skip_to(";")
        while self.at < len(tokens):
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(word)
        raise NetlistError(f"{self.path}: no endmodule")

    def next(self):
        if self.at >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise NetlistError(f"{self.path}: expected {token}, found {found} at token {self.at}")

    def skip_to(self, token):
        while self.next() != token:
            pass

    def declaration(self, kind):
        low = high = None
        if self.tokens[self.at] == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
        while True:
            name = database_name(self.next())
            self.widths[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind.upper()
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def bits_of(self, name):
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation")
        match = re.match(r"^(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return [f"{CONSTANT}{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = database_name(token)
        if self.at < len(self.tokens) and self.tokens[self.at] == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.tokens[self.at] == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self.bits_of(name)

    def instance(self, master):
        name = database_name(self.next())
        if name in self.instances:
            raise NetlistError(f"{self.path}: two instances named {name}")
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{self.path}: {name} is not connected by pin names")
            pin = self.next()
            self.expect("(")
            if self.tokens[self.at] == ")":
                self.next()
                continue
            bits = self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.expect(";")
        if master not in self.masters:
            raise NetlistError(f"{self.path}: no view of {master} for {name}")
        self.instances[name] = {"master": master, "pins": pins}

    # CONNECTIVITY
    def resolve(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise NetlistError(f"{self.path}: assignments loop at {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def connect(self):
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            for bit in self.bits_of(name):
                if direction == "INPUT":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
        for name, instance in self.instances.items():
            directions = self.masters[instance["master"]]["pins"]
            resolved = {}
            for pin, bit in instance["pins"].items():
                if pin not in directions:
                    raise NetlistError(f"{self.path}: {instance['master']} has no pin {pin} ({name})")
                bit = self.resolve(bit)
                resolved[pin] = bit
                if directions[pin] == "OUTPUT":
                    if bit in self.driver:
                        raise NetlistError(f"{self.path}: {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
            instance["pins"] = resolved

    def kind(self, name):
        master = self.instances[name]["master"]
        if self.masters[master]["block"]:
            return "block"
        if SEQUENTIAL.match(master):
            return "register"
        if master in TIE:
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "logic"

    def inputs(self, name):
        directions = self.masters[self.instances[name]["master"]]["pins"]
        return sorted((pin, bit) for pin, bit in self.instances[name]["pins"].items() if directions[pin] != "OUTPUT")

    def registers(self):
        return sorted(name for name in self.instances if self.kind(name) == "register")

    def blocks(self):
        return sorted(name for name in self.instances if self.kind(name) == "block")

    def output_bits(self):
        bits = []
        for name, direction in sorted(self.ports.items()):
            if direction == "OUTPUT":
                bits.extend(self.bits_of(name))
        return bits


# CELL FUNCTIONS
# The output functions of the combinational cells, from the Liberty file, as
# Python functions of bit-parallel integers, where bit k of each value is
# pattern k.
def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell is not None and pin is not None:
            functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    tokens = re.findall(r"\w+|[!*+^()]", text)
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else None

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    # Precedence from low to high is or (+), and (* or none), exclusive or (^)
    # and not (!), as in Liberty.
    def parse_or():
        text = parse_and()
        while peek() == "+":
            take()
            text = f"({text} | {parse_and()})"
        return text

    def parse_and():
        text = parse_xor()
        while peek() is not None and peek() not in ("+", ")"):
            if peek() == "*":
                take()
            text = f"({text} & {parse_xor()})"
        return text

    def parse_xor():
        text = parse_unary()
        while peek() == "^":
            take()
            text = f"({text} ^ {parse_unary()})"
        return text

    def parse_unary():
        token = take()
        if token == "!":
            return f"(mask ^ {parse_unary()})"
        if token == "(":
            text = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text}")
            return text
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        return f"values[{token!r}]"

    body = parse_or()
    if at[0] != len(tokens):
        raise NetlistError(f"cannot read the function {text}")
    return eval(f"lambda values, mask: {body}")
