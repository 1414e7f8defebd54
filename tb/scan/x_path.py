#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

from netlist import Netlist, port_directions

UNKNOWN = re.compile(r"four_state: (\w+) is ([xXzZ]) at (\d+) ps")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
HOPS = 24
BACKSLASH = "\\"
PICOSECONDS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}


class Waves:
    """Value changes of a VCD, looked up by full name and time in ps."""

    def __init__(self, path):
        self.vars = {}
        self.changes = defaultdict(list)
        scopes = []
        time = 0
        header = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("$enddefinitions"):
                    break
                header.append(line)
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                    msb, lsb = width - 1, 0
                    if len(words) > 6 and words[5].startswith("["):
                        numbers = re.findall(r"-?\d+", words[5])
                        msb, lsb = int(numbers[0]), int(numbers[-1])
                    self.vars[".".join(scopes + [name])] = (code, width, msb, lsb)
            match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(header))
            if match is None:
                raise ValueError(f"{path} has no timescale")
            scale = int(match.group(1)) * PICOSECONDS[match.group(2)]
            for line in handle:
                line = line.strip()
                if not line or line.startswith("$"):
                    continue
                if line[0] == "#":
                    time = round(int(line[1:]) * scale)
                elif line[0] in "bB":
                    value, code = line[1:].split()
                    self.changes[code].append((time, value.lower()))
                elif line[0] in "01xXzZ":
                    self.changes[line[1:]].append((time, line[0].lower()))
        self.times = {code: [time for time, _ in changes] for code, changes in self.changes.items()}

    def locate(self, name, bit=None):
        """The code of the variable that holds name, and the offset of the
        bit in its values, or None."""
        entry = self.vars.get(name)
        if entry is None:
            match = BIT.match(name)
            if match is None or bit is not None:
                return None
            return self.locate(match.group(1), int(match.group(2)))
        code, width, msb, lsb = entry
        if bit is None:
            bit = lsb
        offset = (msb - bit) if msb >= lsb else (bit - msb)
        if offset < 0 or offset >= width or code not in self.changes:
            return None
        return code, width, offset

    @staticmethod
    def bit_of(text, width, offset):
        if len(text) < width:
            text = (text[0] if text[0] in "xz" else "0") * (width - len(text)) + text
        return text[offset]

    def value(self, name, time, bit=None):
        """The bit's value at time, or None when the waves do not hold it."""
        place = self.locate(name, bit)
        if place is None:
            return None
        code, width, offset = place
        index = bisect.bisect_right(self.times[code], time) - 1
        if index < 0:
            return "x"
        return self.bit_of(self.changes[code][index][1], width, offset)

    def never_known(self, name, time):
        """True when the bit has been unknown from time 0 up to time."""
        place = self.locate(name)
        if place is None:
            return False
        code, width, offset = place
        return all(self.bit_of(text, width, offset) in "xz"
                   for stamp, text in self.changes[code] if stamp <= time)

    def rising_edges(self, name):
        entry = self.vars.get(name)
        if entry is None:
            return []
        return [time for time, value in self.changes[entry[0]] if value == "1"]


class Tracer:
    def __init__(self, netlist, directions, waves, scope, registers):
        self.netlist = netlist
        self.directions = directions
        self.waves = waves
        self.scope = scope
        self.registers = registers
        self.edges = {}

    # VALUES
    def wave_name(self, node):
        """Where the waves hold the node's value."""
        kind = node[0]
        if kind == "flop" and self.registers == "rtl":
            # A register of the map is named after its RTL register up to
            # the first "$".
            return f"{self.scope}.{node[1].split('$')[0]}"
        if kind == "flop":
            pins = self.netlist.pins[node[1]]
            return f"{self.scope}.{pins['QN' if 'QN' in pins else 'Q'][0].lstrip(BACKSLASH)}"
        if kind == "pin" and self.registers == "rtl":
            instance, pin, bit = node[1:4]
            width = len(self.netlist.pins[instance][pin])
            return f"{self.scope}.{instance}.{pin}" + (f"[{bit}]" if width > 1 else "")
        return f"{self.scope}.{node[-1].lstrip(BACKSLASH)}"

    def node_value(self, node, time):
        if node[0] == "const":
            return "0"
        return self.waves.value(self.wave_name(node), time)

    def net_value(self, net, time):
        return self.waves.value(f"{self.scope}.{net.lstrip(BACKSLASH)}", time)

    # CONE
    def cone(self, net):
        """Flops, ports, box outputs and constants that reach net through
        combinational cells."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"\d+'b", net):
                found.append(("const", net))
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                found.append(("undriven", net))
                continue
            instance, pin, bit = driver
            if instance == "port":
                found.append(("port", pin, net))
                continue
            if instance == "alias":
                stack.append(pin)
                continue
            cell = self.netlist.cells[instance]
            if FLOP.match(cell):
                found.append(("flop", instance, net))
            elif cell.startswith("TIE"):
                found.append(("const", net))
            elif CLOCK_GATE.match(cell) or not STANDARD_CELL.search(cell) or cell not in self.directions:
                found.append(("pin", instance, pin, bit, net))
            else:
                for input_pin, bits in self.netlist.pins[instance].items():
                    if self.directions[cell].get(input_pin) == "input":
                        stack.extend(bits)
        return found

    def clock_port(self, instance):
        net = self.netlist.pins[instance]["CLK"][0]
        gates = []
        for _ in range(32):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, gates
            if driver[0] == "port":
                return driver[1], gates
            cell = self.netlist.cells.get(driver[0], "")
            if CLOCK_GATE.match(cell):
                gates.append(driver[0])
                net = self.netlist.pins[driver[0]]["CLK"][0]
            elif PASSING.match(cell):
                net = self.netlist.pins[driver[0]]["A"][0]
            else:
                return None, gates
        return None, gates

    def last_edge(self, clock, time):
        if clock not in self.edges:
            self.edges[clock] = self.waves.rising_edges(f"{self.scope}.{clock}")
        edges = self.edges[clock]
        index = bisect.bisect_left(edges, time) - 1
        return edges[index] if index >= 0 else None

    def describe(self, node):
        kind = node[0]
        if kind == "flop":
            return f"register {node[1].split('$')[0]}"
        if kind == "port":
            return f"input {node[2]}"
        if kind == "pin":
            cell = self.netlist.cells[node[1]]
            width = len(self.netlist.pins[node[1]][node[2]])
            bit = f"[{node[3]}]" if width > 1 else ""
            return f"{cell} {node[1]} output {node[2]}{bit}"
        return f"{kind} {node[-1]}"

    # PATH
    def trace(self, output, time):
        lines = [f"{output} unknown at {time} ps"]
        net = output
        visited = set()
        for _ in range(HOPS):
            sources = self.cone(net)
            values = [(node, self.node_value(node, time)) for node in sources]
            unknown = [node for node, value in values if value is not None and value in "xz"]
            missing = [node for node, value in values if value is None]
            if not unknown:
                note = f", {len(missing)} of them not in the waves" if missing else ""
                lines.append(f"  no source of the cone is unknown at {time} ps ({len(sources)} sources{note})")
                return lines
            unknown.sort(key=lambda node: (node[0] != "flop", node not in visited, self.describe(node)))
            node = unknown[0]
            others = ", ".join(self.describe(other) for other in unknown[1:4])
            more = f" (also {others}{', ...' if len(unknown) > 4 else ''})" if others else ""
            lines.append(f"  <- {self.describe(node)} at {time} ps{more}")
            if node[0] != "flop":
                return lines
            if node in visited:
                lines.append("  the register feeds back its own unknown value, which no reset had cleared by then")
                return lines
            visited.add(node)
            clock, gates = self.clock_port(node[1])
            edge = self.last_edge(clock, time) if clock else None
            if edge is None:
                lines.append(f"  no edge of its clock ({clock}) before {time} ps")
                return lines
            if self.waves.never_known(self.wave_name(node), time):
                lines.append("     unknown since time 0")
            for gate in gates:
                enable = self.netlist.pins[gate]["ENA"][0]
                if self.net_value(enable, edge - 1) in ("x", "z"):
                    lines.append(f"     its clock gate {gate} has an unknown enable before the edge at {edge} ps")
            net = self.netlist.pins[node[1]]["D"][0]
            time = edge - 1
        lines.append(f"  stopped after {HOPS} registers")
        return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the four-state run")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True, help="gate netlist of the top, the map of the trace")
    parser.add_argument("--scope", required=True, help="instance of the top in the waves")
    parser.add_argument("--registers", choices=("rtl", "gates"), required=True,
                        help="whether the waves come from the RTL or from the netlist itself")
    parser.add_argument("models", nargs="+", help="sources of the cells, macros and boxes in the netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            unknown = [(match.group(1), int(match.group(3))) for match in UNKNOWN.finditer(handle.read())]
        if not unknown:
            print("x_path: no unknown output in the log")
            return 0
        netlist = Netlist(arguments.netlist)
        directions = port_directions(arguments.models)
        missing = netlist.index_drivers(directions)
        if missing:
            print(f"x_path: no model of {', '.join(sorted(missing)[:4])}; those cells end the trace")
        waves = Waves(arguments.vcd)
    except (OSError, ValueError) as error:
        print(f"x_path: FAIL {error}")
        return 1

    tracer = Tracer(netlist, directions, waves, arguments.scope, arguments.registers)
    for output, time in unknown:
        for line in tracer.trace(output, time):
            print(f"x_path: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
