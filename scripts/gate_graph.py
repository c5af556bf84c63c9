# ----------------------------------------------------------------------------
# gate_graph.py : net connectivity of one netlist module
# ----------------------------------------------------------------------------

import re
from collections import defaultdict

from gate_netlist import NetlistError, rvt

KINDS = (
    ("scan_flop", re.compile(r"^SDF[HL]x")),
    ("flop", re.compile(r"^(DFF|ASYNC_DFF)")),
    ("latch", re.compile(r"^D[HL]Lx")),
    ("clock_gate", re.compile(r"^ICGx")),
    ("buffer", re.compile(r"^(BUF|HB)\w*x")),
    ("inverter", re.compile(r"^(INV|CKINVDC)x")),
    ("tie", re.compile(r"^TIE(HI|LO)x")),
)

# The pin that carries a value through each kind of cell, with its inversion.
THROUGH = {"buffer": ("A", "Y", 0), "inverter": ("A", "Y", 1), "clock_gate": ("CLK", "GCLK", 0)}

SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|$)")


def cell_kind(master, partitions):
    if master in partitions:
        return "partition"
    name = rvt(master)
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "logic"


class Graph:
    """Drivers and loads of every net bit of a flat module.

    partitions maps the module name of a lower level to its parsed Module, so
    that the bits of its vector pins get their names.
    """

    def __init__(self, module, directions, partitions=None):
        self.module = module
        self.partitions = partitions or {}
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)

        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        self.pins = []
        self.kinds = []

        for bit in module.port_bits("input"):
            self.driver[self.net(bit)] = ("port", bit)
        for bit in module.port_bits("output"):
            self.port_loads[self.net(bit)].append(bit)

        for index, (master, name, _, connections) in enumerate(module.instances):
            kind = cell_kind(master, self.partitions)
            pins = directions.get(master if kind == "partition" else rvt(master))
            if pins is None:
                raise NetlistError(f"{module.name}: no model for {master} ({name})")
            nets = {}
            for pin, bits in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin} ({name})")
                for pin_bit, bit in zip(self.pin_bits(master, pin, len(bits)), bits):
                    if bit.startswith("1'b"):
                        nets[pin_bit] = bit
                        continue
                    net = self.net(bit)
                    nets[pin_bit] = net
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"{module.name}: net {bit} has two drivers")
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads[net].append((index, pin_bit))
            self.pins.append(nets)
            self.kinds.append(kind)
        self.clock_roots = {}

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------

    def net(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.parent[right] = left

    def pin_bits(self, master, pin, count):
        if master in self.partitions:
            bits = self.partitions[master].bits(pin)
            if len(bits) != count:
                raise NetlistError(f"{self.module.name}: pin {pin} of {master} has {count} bits, not {len(bits)}")
            return bits
        if count == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]

    def name(self, index):
        return self.module.instances[index][1]

    def master(self, index):
        return self.module.instances[index][0]

    def pin_net(self, index, pin):
        return self.pins[index].get(pin)

    def instances_of(self, kind):
        return [index for index, found in enumerate(self.kinds) if found == kind]

    # ------------------------------------------------------------------------
    # Backward through buffers, inverters and clock gates
    # ------------------------------------------------------------------------

    def root(self, net, through_gates=True):
        """Return (port bit or reason, inversion) behind a net."""
        inversion = 0
        seen = set()
        while True:
            if net is None:
                return "unconnected", inversion
            if net.startswith("1'b"):
                return net, inversion
            if net in seen:
                return "loop", inversion
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return "undriven", inversion
            if source[0] == "port":
                return source[1], inversion
            index, pin = source
            kind = self.kinds[index]
            if kind == "clock_gate" and not through_gates:
                return f"clock gate {self.name(index)}", inversion
            if kind in THROUGH and pin == THROUGH[kind][1]:
                net = self.pin_net(index, THROUGH[kind][0])
                inversion ^= THROUGH[kind][2]
                continue
            return f"{self.master(index)} {self.name(index)}.{pin}", inversion

    def clock_root(self, net):
        if net not in self.clock_roots:
            self.clock_roots[net] = self.root(net)
        return self.clock_roots[net]

    # ------------------------------------------------------------------------
    # Forward through buffers and inverters
    # ------------------------------------------------------------------------

    def scan_loads(self, net):
        """Scan inputs that a net reaches, as (kind, reference, inversion)."""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversion = queue.pop()
            for port in self.port_loads.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversion))
            for index, pin in self.loads.get(current, []):
                kind = self.kinds[index]
                if kind in ("buffer", "inverter") and pin == "A":
                    following = self.pin_net(index, "Y")
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inversion ^ THROUGH[kind][2]))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", index, inversion))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", index, inversion))
                elif kind == "partition" and pin.startswith("scan_in["):
                    found.append(("partition", (index, pin), inversion))
        return found
