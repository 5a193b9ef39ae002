import re

# Output pins of the standard cells and the SRAM macro, enough to tell drivers from loads.
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
FLOPS = re.compile(r"^sg13g2_s?df\w*$")
GATES = re.compile(r"^sg13g2_slgcp_\d+$")

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def clean(name):
    """A net or instance name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """The top module of a flat structural netlist: instances, their pins and the nets between them."""

    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        body = text[text.index(");") + 2:]
        statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + NAME + r")\s*\((.*?)\);\s*$", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for master, instance, connections in statement.findall(body):
            if master in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            instance = clean(instance)
            self.cells[instance] = master
            pins = {}
            for pin, net in connection.findall(connections):
                if net.startswith("{"):
                    bits = [clean(part) for part in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                elif net:
                    pins[pin] = clean(net)
            self.pins[instance] = pins
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for left, right in re.findall(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", body, re.M):
            self.drivers.setdefault(clean(left), ("assign", clean(right)))

    def kind(self, instance):
        master = self.cells.get(instance, "")
        for label, pattern in (("buffer", BUFFERS), ("inverter", INVERTERS), ("flop", FLOPS), ("gate", GATES)):
            if pattern.match(master):
                return label
        return "macro" if master.startswith("RM_") else "logic"

    def source(self, net):
        """The port or instance pin behind a net, through buffers, inverters and assigns, with the inversions."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, inverted
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            if instance == "port":
                return "port", pin, inverted
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                return instance, pin, inverted
            inverted ^= kind == "inverter"
            net = self.pins[instance]["A"]
        return None, None, inverted

    def fanout(self, net):
        """Every load behind a net through buffers and inverters, each with its inversion."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                kind = "port" if instance == "port" else self.kind(instance)
                if kind in ("buffer", "inverter"):
                    output = self.pins[instance].get("X", self.pins[instance].get("Y"))
                    stack.append((output, inverted ^ (kind == "inverter")))
                else:
                    found.append((instance, pin, inverted))
        return found
