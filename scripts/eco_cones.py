#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : fan-in cones of changed registers as edits
# ----------------------------------------------------------------------------
"""Write the edits that copy changed registers' cones into a routed database.

    eco_cones.py --netlist NEW.v --top NAME --points points.txt --out edits.tcl

The cone of a register is the logic between its D pin and the registers,
macros and ports that feed it, as the patched synthesis built it. Registers
keep their names from synthesis to layout; gate and net names do not, so
every cone gate is copied as a new instance and every cone net as a new net.
A cone's leaves are named by what drives them in the patched netlist, and the
layout script finds the same driver in the database. The edits are Tcl lists
for flow/scripts/eco_netlist.tcl.
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

CELL_SUFFIX = "_ASAP7_75t_"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = gate_netlist.read_netlist(args.netlist)[args.top]
    directions = gate_netlist.model_directions(gate_netlist.kit_models() + gate_netlist.OWN_MODELS)

    # Net aliases of assign statements
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module.assigns:
        if root(left) != root(right):
            alias[root(left)] = root(right)

    # Drivers and instances
    driver = {}
    instances = {}
    for master, name, _, pins in module.instances:
        instances[name] = (master, pins)
        if CELL_SUFFIX in master:
            model = directions.get(gate_netlist.rvt(master))
            if model is None:
                sys.exit(f"eco_cones.py: no model for {master}")
        else:
            model = {pin: "output" if pin.startswith(("rd_out", "dout", "Q")) else "input" for pin in pins}
        for pin, bits in pins.items():
            if model.get(pin) == "output":
                for bit in bits:
                    if bit not in ("1'b0", "1'b1"):
                        driver[root(bit)] = (name, pin)
    ports = {name: spec[0] for name, spec in module.ports.items()}
    port_bits = set()
    for name, direction in ports.items():
        if direction == "input":
            port_bits.update(module.bits(name))

    def is_register(master):
        model = directions.get(gate_netlist.rvt(master), {})
        return CELL_SUFFIX not in master or "CLK" in model

    points = []
    for line in Path(args.points).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, name = line.split(None, 1)
        if kind == "undecided":
            print(f"eco_cones.py: {name} undecided, left as it is")
            continue
        if kind not in ("changed", "added"):
            sys.exit(f"eco_cones.py: a point of kind '{kind}' ({name}) needs an edit by hand")
        if name not in instances:
            sys.exit(f"eco_cones.py: {name} is not in {args.netlist}")
        points.append((kind, name))

    # Walk each cone back to its leaves
    cells = {}
    nets = {}
    leaves = {}
    connections = []
    net_count = [0]

    def new_net(bit):
        bit = root(bit)
        if bit in ("1'b0", "1'b1"):
            return bit
        if bit in nets or bit in leaves:
            return nets.get(bit) or leaves[bit][0]
        if bit in port_bits:
            handle = f"{args.prefix}net_{net_count[0]}"
            net_count[0] += 1
            leaves[bit] = (handle, "port", bit, "")
            return handle
        if bit not in driver:
            sys.exit(f"eco_cones.py: net {bit} has no driver")
        inst, pin = driver[bit]
        master, pins = instances[inst]
        if is_register(master):
            handle = f"{args.prefix}net_{net_count[0]}"
            net_count[0] += 1
            leaves[bit] = (handle, "pin", inst, pin)
            return handle

        # Every output of a copied gate gets its net before the inputs are
        # followed, so that a gate with two outputs is copied once.
        copy = f"{args.prefix}{len(cells)}"
        cells[inst] = (copy, master)
        model = directions[gate_netlist.rvt(master)]
        inputs = []
        for gate_pin, bits in pins.items():
            if not bits:
                continue
            if len(bits) != 1:
                sys.exit(f"eco_cones.py: {inst}/{gate_pin} is not one bit")
            if model.get(gate_pin) == "output":
                handle = f"{args.prefix}net_{net_count[0]}"
                net_count[0] += 1
                nets[root(bits[0])] = handle
                connections.append((copy, gate_pin, handle))
            else:
                inputs.append((gate_pin, bits[0]))
        for gate_pin, input_bit in inputs:
            connections.append((copy, gate_pin, new_net(input_bit)))
        return nets[bit]

    def cone_registers(bit):
        found = []
        seen = set()
        stack = [root(bit)]
        while stack:
            net = root(stack.pop())
            if net in seen or net not in driver:
                continue
            seen.add(net)
            inst, _ = driver[net]
            master, pins = instances[inst]
            if is_register(master):
                found.append(inst)
            else:
                stack.extend(bits[0] for bits in pins.values() if bits)
        return found

    flops = []
    data = []
    for kind, name in points:
        master, pins = instances[name]
        if len(pins.get("D", [])) != 1:
            sys.exit(f"eco_cones.py: {name} has no one-bit D pin")
        handle = new_net(pins["D"][0])
        data.append((name, handle))
        if kind == "added":
            clock = root(pins["CLK"][0])
            siblings = [n for n, (m, p) in instances.items()
                        if n != name and is_register(m) and CELL_SUFFIX in m
                        and root(p.get("CLK", [""])[0]) == clock
                        and n not in {p for _, p in points}]
            # The sibling shares the clock net and is placed beside the new
            # flip-flop: a register of its own cone in the same module if
            # there is one.
            module_name = name.split(".")[0]
            near = [n for n in cone_registers(pins["D"][0]) if n in siblings]
            near.sort(key=lambda n: (n.split(".")[0] != module_name, n))
            same = sorted(n for n in siblings if n.split(".")[0] == module_name)
            sibling = (near or same or sorted(siblings))[0]
            flops.append((name, master, sibling))
            outputs = [(pin, bits[0]) for pin, bits in pins.items()
                       if directions.get(gate_netlist.rvt(master), {}).get(pin) == "output"]
            for pin, bit in outputs:
                if root(bit) in leaves:
                    continue
                handle = f"{args.prefix}net_{net_count[0]}"
                net_count[0] += 1
                leaves[root(bit)] = (handle, "pin", name, pin)

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_cones.py from {Path(args.netlist).name} and "
                  f"{Path(args.points).name}\n\n")
        out.write("set eco_flops {\n")
        for name, master, sibling in flops:
            out.write(f"  {{{tcl_word(name)} {master} {tcl_word(sibling)}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for inst, (copy, master) in sorted(cells.items(), key=lambda item: int(item[1][0][len(args.prefix):])):
            out.write(f"  {{{copy} {master}}}\n")
        out.write("}\n\nset eco_leaves {\n")
        for bit, (handle, kind, what, pin) in sorted(leaves.items(), key=lambda item: item[1][0]):
            out.write(f"  {{{handle} {kind} {tcl_word(what)} {tcl_word(pin)}}}\n")
        out.write("}\n\nset eco_pins {\n")
        for copy, pin, handle in connections:
            out.write(f"  {{{copy} {pin} {tcl_word(handle)}}}\n")
        out.write("}\n\nset eco_data {\n")
        for name, handle in data:
            out.write(f"  {{{tcl_word(name)} {tcl_word(handle)}}}\n")
        out.write("}\n")
    print(f"eco_cones.py: {len(points)} registers ({len(flops)} new), {len(cells)} gates, "
          f"{len(leaves)} leaves")


if __name__ == "__main__":
    main()
