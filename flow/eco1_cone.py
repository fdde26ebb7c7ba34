#!/usr/bin/env python3
"""Changed cones of a functional ECO.

Compares the patched synthesized netlist with the routed netlist register by
register and writes the cells to add, the pins to reconnect and the cells
that fall dead, as a Tcl file for the layout session.

Every net of both netlists is simulated on the same random patterns, with
registers, macros, pads, kept clock gates and ports as free inputs that
match by name. Synthesis restructures logic around a change, so nets are
compared by their values rather than their gates. A register whose D input
differs on any pattern, or that the routed netlist lacks, is changed. Its
new cone is copied down to the first nets whose values the routed netlist
already carries, or their complements. The equivalence checks prove the
result afterwards.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

CELL_RE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SYMMETRIC = re.compile(r"^sg13g2_(and|or|nand|nor|xor|xnor)\d$")
GROUPS_SWAP = re.compile(r"^sg13g2_(a22oi|a221oi)$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    directions = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return directions, functions


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = set()
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                for name in re.findall(r"(\\\S+|\w+)\s*$", statement):
                    self.ports.add(clean(name))
                rest = statement.split(None, 1)[1]
                bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest)
                if bus:
                    high, low, name = int(bus.group(1)), int(bus.group(2)), clean(bus.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add("%s[%d]" % (name, bit))
                continue
            if head == "wire":
                continue
            match = CELL_RE.match(statement)
            if not match:
                raise SystemExit("eco: cannot parse: %s" % statement[:120])
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master not in directions:
                raise SystemExit("eco: no Liberty view of %s" % master)
            connections = {}
            for pin, net in PIN_RE.findall(pins):
                if net:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    continue
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def base(master):
    return re.sub(r"_\d+$", "", master)


def is_register(master):
    return bool(re.match(r"sg13g2_s?df|sg13g2_dll", master))


def is_leaf(master):
    return master.startswith(("RM_", "sg13g2_IOPad", "bondpad")) or "lgcp" in master


class Simulated:
    """Values of every net on WIDTH random patterns, one bit a pattern."""

    WIDTH = 1 << 16

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.compiled = {}

    def leaf(self, name):
        return random.Random("%s/%s" % (self.seed, name)).getrandbits(self.WIDTH)

    def expression(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions[master][pin]
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(text, key[0], "eval")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.match(r"^\d+'b[01]$", current):
                self.values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = self.leaf("port:" + current)
                stack.pop()
                continue
            inst, pin = driver
            master, connections = self.netlist.cells[inst]
            if is_register(master) or is_leaf(master) or pin not in self.functions.get(master, {}):
                self.values[current] = self.leaf("%s:%s" % (inst, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if self.netlist.directions[master].get(p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > 4 * len(self.netlist.cells):
                    raise SystemExit("eco: combinational loop through %s" % inst)
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.expression(master, pin), {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def read_locations(path):
    locations = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for locations")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", default="eco1")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions, functions = read_liberty(arguments.liberty)
    patched = Netlist(arguments.patched, directions)
    routed = Netlist(arguments.routed, directions)
    new = Simulated(patched, functions, arguments.seed)
    old = Simulated(routed, functions, arguments.seed)

    # registers whose next state changed
    changed = []
    added = []
    for name, (master, connections) in sorted(patched.cells.items()):
        if is_leaf(master) and name not in routed.cells:
            raise SystemExit("eco: %s is a new macro, pad or clock gate; out of scope" % name)
        if not is_register(master):
            continue
        if name not in routed.cells:
            added.append(name)
            continue
        if new.value(connections["D"]) != old.value(routed.cells[name][1]["D"]):
            changed.append(name)
        for pin in ("CLK", "RESET_B"):
            if pin in connections and new.value(connections[pin]) != old.value(routed.cells[name][1][pin]):
                raise SystemExit("eco: the %s of %s differs; out of scope" % (pin, name))

    # routed nets by value, and by the value of their complement
    locations = read_locations(arguments.def_file)
    by_value = defaultdict(list)
    for net in sorted(set(routed.drivers) | set(routed.loads)):
        if re.match(r"^\d+'b", net):
            continue
        by_value[old.value(net)].append(net)

    def place_of(net):
        driver = routed.drivers.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        for inst, _ in routed.loads.get(net, []):
            if inst in locations:
                return locations[inst]
        return None

    # loads a net may take, from the libraries' fanout limit
    fanout = defaultdict(int)
    for net, loads in routed.loads.items():
        fanout[net] = len(loads)

    def distance(place, anchor):
        if place is None or anchor is None:
            return 1 << 60
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    def nearest(candidates, anchor):
        open_nets = [net for net in candidates if fanout[net] < arguments.max_fanout]
        if open_nets:
            chosen = min(open_nets, key=lambda net: (distance(place_of(net), anchor), net))
            fanout[chosen] += 1
            return chosen

        # every copy is full: a new buffer takes the nearest copy's nearest load and the new one
        full = min(candidates, key=lambda net: (distance(place_of(net), anchor), net))
        loads = [load for load in routed.loads[full] if load not in moved_loads]
        load = min(loads, key=lambda load: (distance(locations.get(load[0]), anchor), load))
        net_name = create_net()
        create("sg13g2_buf_1", [("A", full), ("X", net_name)], None)
        moved_loads[load] = (full, net_name)
        fanout[net_name] = 2
        return net_name

    new_cells = []
    new_nets = []
    mapped = {}
    moved_loads = {}

    def create(master, pins, source):
        name = source if source else "%s_cell_%d" % (arguments.prefix, len(new_cells) + 1)
        new_cells.append((name, master, pins, source or ""))

    def create_net():
        name = "%s_net_%d" % (arguments.prefix, len(new_nets) + 1)
        new_nets.append(name)
        return name

    def shared_pin(inst, pin):
        # clock and reset pins join the net of a routed register of the same module and source
        value = new.value(patched.cells[inst][1][pin])
        module = inst.rsplit(".", 1)[0]
        candidates = []
        for name, (master, connections) in sorted(routed.cells.items()):
            if is_register(master) and pin in connections and old.value(connections[pin]) == value:
                candidates.append((not name.startswith(module + "."), name, connections[pin]))
        for _, name, net in sorted(candidates):
            if fanout[net] < arguments.max_fanout:
                fanout[net] += 1
                return net
        raise SystemExit("eco: no routed register with room shares the %s of %s" % (pin, inst))

    def need(net, anchor):
        if net in mapped:
            return mapped[net]
        if re.match(r"^\d+'b[01]$", net):
            mapped[net] = net
            return net
        value = new.value(net)
        if value in by_value:
            mapped[net] = nearest(by_value[value], anchor)
            return mapped[net]
        complement = new.mask ^ value
        if complement in by_value and not value in (0, new.mask):
            net_name = create_net()
            mapped[net] = net_name
            create("sg13g2_inv_1", [("A", nearest(by_value[complement], anchor)), ("Y", net_name)], None)
            return net_name
        driver = patched.drivers.get(net)
        if driver is None:
            raise SystemExit("eco: net %s has no driver and no routed equal" % net)
        inst, out_pin = driver
        master, connections = patched.cells[inst]
        if is_register(master) and inst not in added:
            raise SystemExit("eco: register output %s differs from the routed one" % net)
        net_name = create_net()
        mapped[net] = net_name
        pins = []
        for pin, other in sorted(connections.items()):
            direction = directions[master].get(pin)
            if direction == "output":
                if other == net:
                    pins.append((pin, net_name))
                elif patched.loads.get(other):
                    raise SystemExit("eco: %s drives a second used output %s" % (inst, pin))
            elif is_register(master) and pin in ("CLK", "RESET_B"):
                pins.append((pin, shared_pin(inst, pin)))
            else:
                pins.append((pin, need(other, anchor)))
        create(master, pins, inst if is_register(master) else None)
        return net_name

    reconnect = []
    for name in changed:
        target = need(patched.cells[name][1]["D"], locations.get(name))
        reconnect.append((name, "D", routed.cells[name][1]["D"], target))
    for name in added:
        if name not in [cell[0] for cell in new_cells]:
            need(patched.cells[name][1]["Q"], None)

    # cells of the routed netlist that fall dead once the D pins move
    moved = {(name, pin) for name, pin, _, _ in reconnect}
    used_new = {net for _, _, pins, _ in new_cells for _, net in pins}
    dead = []
    dead_set = set()
    queue = [net for _, _, net, _ in reconnect]
    while queue:
        net = queue.pop()
        if net in routed.ports or net in used_new:
            continue
        remaining = [load for load in routed.loads.get(net, []) if load[0] not in dead_set and load not in moved]
        if remaining:
            continue
        driver = routed.drivers.get(net)
        if driver is None:
            continue
        inst = driver[0]
        master, connections = routed.cells[inst]
        if is_register(master) or is_leaf(master) or inst in dead_set:
            continue
        outputs = [n for p, n in connections.items() if directions[master].get(p) == "output"]
        if any(n != net and routed.loads.get(n) for n in outputs):
            continue
        dead_set.add(inst)
        dead.append(inst)
        for pin, other in connections.items():
            if directions[master].get(pin) != "output" and not re.match(r"^\d+'b", other):
                queue.append(other)

    with open(arguments.out, "w") as file:
        file.write("# generated by flow/eco1_cone.py from %s and %s\n" % (arguments.patched, arguments.routed))
        file.write("set eco_changed_registers {%s}\n" % " ".join(tcl_word(n) for n in changed))
        file.write("set eco_added_registers {%s}\n" % " ".join(tcl_word(n) for n in added))
        file.write("set eco_new_nets {%s}\n" % " ".join(tcl_word(n) for n in new_nets))
        file.write("set eco_new_cells {\n")
        for cell_name, master, pins, source in new_cells:
            file.write("  {%s %s {%s} %s}\n" % (tcl_word(cell_name), master,
                                                " ".join("%s %s" % (p, tcl_word(n)) for p, n in pins), tcl_word(source)))
        file.write("}\n")
        file.write("set eco_reconnect {\n")
        for name, pin, old_net, new_net in reconnect:
            file.write("  {%s %s %s %s}\n" % (tcl_word(name), pin, tcl_word(old_net), tcl_word(new_net)))
        file.write("}\n")
        file.write("set eco_moved_loads {\n")
        for (inst, pin), (old_net, new_net) in sorted(moved_loads.items()):
            file.write("  {%s %s %s %s}\n" % (tcl_word(inst), pin, tcl_word(old_net), tcl_word(new_net)))
        file.write("}\n")
        file.write("set eco_dead_cells {%s}\n" % " ".join(tcl_word(n) for n in dead))

    print("eco: %d registers changed, %d added" % (len(changed), len(added)))
    for name in changed:
        print("  changed %s" % name)
    for name in added:
        print("  added   %s" % name)
    print("eco: %d cells to add, %d nets to create, %d loads moved to new buffers, %d cells fall dead"
          % (len(new_cells), len(new_nets), len(moved_loads), len(dead)))


if __name__ == "__main__":
    main()
