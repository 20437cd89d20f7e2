# BANNU-GPM scan chains from the netlist

import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


def clean(name):
    """Drop the escape and padding of a Verilog name."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement_pattern = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith(("module", "wire", "endmodule")):
                continue

            # Expand port declarations into bits
            declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if declaration:
                direction = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = clean(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    else:
                        self.ports[name] = direction
                continue

            # Join both sides of an assignment into one net
            assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                self.join(clean(assignment.group(1)), clean(assignment.group(2)))
                continue

            # Read an instance and its single-bit connections
            instance = statement_pattern.match(statement)
            if not instance:
                raise ValueError(f"unparsed statement in {path}: {statement[:120]}")
            cell, name = instance.group(1), clean(instance.group(2))
            self.cells[name] = cell
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                net = net.strip()
                if net and not net.startswith("{"):
                    pins[pin] = clean(net)
            self.pins[name] = pins

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def index(self):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_nets = {}
        for port in self.ports:
            self.port_nets.setdefault(self.find(port), []).append(port)

    def net(self, name, pin):
        net = self.pins[name].get(pin)
        return None if net is None else self.find(net)

    def scan_loads(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters, with the inverters passed."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in self.port_nets.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif PASSING.match(cell) and pin == "A":
                    pending.append((self.net(name, "Y"), inversions + bool(INVERTING.match(cell))))
        return found

    def source_port(self, net, through_gates):
        """The input port behind a net, through buffers, inverters and, if asked, clock gates."""
        for _ in range(256):
            if net is None:
                return None
            ports = [port for port in self.port_nets.get(net, []) if self.ports[port] == "input"]
            if ports:
                return ports[0]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, _pin = driver
            cell = self.cells[name]
            if PASSING.match(cell):
                net = self.net(name, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.net(name, "CLK")
            else:
                return None
        return None

    def trace_chain(self, index):
        """Follow chain index from its scan input; return (flops, inversions, problem or None)."""
        flops = []
        inversions = 0
        on_chain = set()
        loads = self.scan_loads(self.find(f"scan_in[{index}]"))
        while True:
            if len(loads) != 1:
                return flops, inversions, f"forks or stops after {len(flops)} flops ({len(loads)} loads)"
            kind, target, passed = loads[0]
            inversions += passed
            if kind == "port":
                if target != f"scan_out[{index}]":
                    return flops, inversions, f"ends on {target}"
                return flops, inversions, None
            if target in on_chain:
                return flops, inversions, f"loops at {target}"
            on_chain.add(target)
            flops.append(target)
            loads = self.scan_loads(self.net(target, "QN"))
