import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


class Netlist:
    """One flat module with its ports, instances and the loads of every net."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
        self.name = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        for statement in self.statements(text):
            self.read(statement)

    @staticmethod
    def statements(text):
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                yield statement
                statement = []
            elif token == "endmodule" and not statement:
                continue
            else:
                statement.append(token)
        if [token for token in statement if token != "endmodule"]:
            raise ValueError(f"unparsed text at the end: {' '.join(statement[:8])}")

    def read(self, tokens):
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            if self.name is not None:
                raise ValueError(f"a second module {tokens[1]}; one flat module is expected")
            self.name = tokens[1].lstrip("\\")
        elif head in ("input", "output", "inout"):
            width = 1
            text = " ".join(tokens[1:])
            match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", text)
            if match:
                width = abs(int(match.group(1)) - int(match.group(2))) + 1
                text = match.group(3)
            for name in text.split(","):
                self.ports[name.strip()] = (head, width)
        elif head in ("wire", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            equal = tokens.index("=")
            target = "".join(tokens[1:equal])
            source = "".join(tokens[equal + 1:])
            self.aliases[source].append(target)
        else:
            self.instance(tokens)

    def instance(self, tokens):
        cell, name = tokens[0], tokens[1].lstrip("\\")
        if tokens[2] != "(" or tokens[-1] != ")":
            raise ValueError(f"unparsed statement: {' '.join(tokens[:8])}")
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise ValueError(f"unparsed pin in {name}: {' '.join(tokens[index:index + 6])}")
            pin = tokens[index + 1]
            depth = 0
            bits = []
            index += 3
            while not (tokens[index] == ")" and depth == 0):
                token = tokens[index]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token != ",":
                    bits.append(token)
                index += 1
            index += 1
            bits.reverse()
            pins[pin] = bits
            for bit, net in enumerate(bits):
                self.loads[net].append((name, pin, bit))
        self.cells[name] = cell
        self.pins[name] = pins

    def net(self, instance, pin, bit=0):
        bits = self.pins[instance].get(pin, [])
        return bits[bit] if bit < len(bits) else None

    def index_drivers(self, directions):
        """Maps every net to the output pin or input port that drives it, and
        returns the cells that no model describes."""
        self.drivers = {}
        for name, (direction, width) in self.ports.items():
            if direction == "input":
                for bit in range(width):
                    self.drivers[f"{name}[{bit}]" if width > 1 else name] = ("port", name, bit)
        missing = set()
        for instance, cell in self.cells.items():
            pins = directions.get(cell)
            if pins is None:
                missing.add(cell)
                continue
            for pin, bits in self.pins[instance].items():
                if pins.get(pin) == "output":
                    for bit, net in enumerate(bits):
                        self.drivers[net] = (instance, pin, bit)
        for source, targets in self.aliases.items():
            for target in targets:
                self.drivers[target] = ("alias", source, 0)
        return missing


KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "signed", "unsigned", "var", "tri"}


def port_directions(paths):
    """Port directions of every module and primitive in the files, ANSI or not."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\b(module|primitive)\s+(\w+)(.*?)\bend(module|primitive)\b", text, re.S):
            ports = {}
            direction = None
            names = []
            for token in TOKEN.findall(match.group(3)):
                if token in ("input", "output", "inout"):
                    direction = token
                    names = []
                elif token in (",", ";", ")"):
                    if direction and names:
                        ports[names[-1]] = direction
                    names = []
                    if token != ",":
                        direction = None
                elif re.match(r"[A-Za-z_]\w*$", token) and token not in KEYWORDS and direction:
                    names.append(token)
            directions[match.group(2)] = ports
    return directions
