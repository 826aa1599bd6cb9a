#!/usr/bin/env python3
"""Fan-in cones of a functional ECO, from the released and the new netlist."""

import argparse
import random
import re
import sys
import threading
from collections import Counter, defaultdict

TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate)")
REGISTER = re.compile(r"sg13g2_s?dfr")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SCAN_MASTER = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
               "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
ANONYMOUS = re.compile(r"_[0-9]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[{}\[\],]")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_directions(paths, functions):
    """Output pins of every cell in the Liberty files, and their functions"""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    if not outputs:
        fail("no output pins found in the Liberty files")
    return outputs


def db_name(token):
    """A netlist identifier in the database's spelling"""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
    number = int(value[1:].replace("_", ""), base)
    return [("const", (number >> bit) & 1) for bit in reversed(range(int(width)))]


def parse_expression(text):
    """Bits of a connection, most significant first: net names or constants"""
    tokens = TOKEN.findall(text)
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            bits.extend(constant_bits(token))
            index += 1
            continue
        name = db_name(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            name = f"{name}[{tokens[index + 2]}]"
            index += 4
        else:
            index += 1
        bits.append(name)
    return bits


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.cells = {}        # name -> (master, {pin: net})
        self.driver = {}       # net -> (cell, pin)
        self.inputs = set()
        self.outputs = []
        self.widths = {}
        self.read(path, outputs)

    def read(self, path, outputs):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                name = db_name(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if match.group(1) == "input":
                    self.inputs.update(bits)
                else:
                    self.outputs.extend(bits)
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                fail(f"{path}: cannot read statement: {statement[:80]}")
            master, name, connections = match.group(1), db_name(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, flags=re.S):
                bits = parse_expression(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            if master not in outputs:
                fail(f"{path}: cell {master} of {name} is not in the Liberty files")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master] and not isinstance(net, tuple):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.pin_outputs = outputs

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.pin_outputs[master]


class Keys:
    """Structural keys, shared by both netlists: equal key means equal logic"""

    def __init__(self):
        self.table = {}
        self.kind = {}
        self.constant = {}
        self.canonical = {}

    def intern(self, item):
        number = self.table.setdefault(item, len(self.table))
        self.kind[number] = item[0]
        if item[0] == "const":
            self.constant[number] = item[1]
        return number


def function_name(master):
    return re.sub(r"_\d+$", "", master)


def symmetric_groups(function, pins):
    """Input pins in groups whose order does not matter"""
    base = function.replace("sg13g2_", "")
    if re.fullmatch(r"(n?and|n?or|xn?or)\d", base):
        return [sorted(pins)]
    if re.fullmatch(r"[ao]\d+(oi|ai|o|a)?", base):
        groups = defaultdict(list)
        for pin in pins:
            groups[pin[0]].append(pin)
        return [sorted(group) for _, group in sorted(groups.items())]
    return [[pin] for pin in sorted(pins)]


class Design:
    def __init__(self, netlist, keys):
        self.netlist = netlist
        self.keys = keys
        self.memo = {}
        self.kind = keys.kind
        self.constant = keys.constant
        self.identity = {}
        self.registers = {}
        for name, (master, pins) in netlist.cells.items():
            if REGISTER.match(master):
                self.identity[name] = self.register_identity(name, pins)
                if self.identity[name] in self.registers:
                    fail(f"{netlist.path}: two registers named {self.identity[name]}")
                self.registers[self.identity[name]] = name

    def by_canonical(self):
        return {self.keys.canonical.get(identity, identity): cell for identity, cell in self.registers.items()}

    def register_identity(self, name, pins):
        if not ANONYMOUS.match(name):
            return name.split("$")[0]
        # Yosys names a register after its output, so a named output stands
        # for the register's name.
        net = pins.get("Q")
        if isinstance(net, str) and not ANONYMOUS.match(net):
            return net
        net = pins.get("D")
        if isinstance(net, str) and not ANONYMOUS.match(net):
            return f"D:{net}"
        fail(f"{self.netlist.path}: register {name} has no name to match it by")

    def source(self, net):
        """The net behind buffers and delay cells"""
        while True:
            if isinstance(net, tuple) or net not in self.netlist.driver:
                return net
            cell, _ = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if not TRANSPARENT.match(master):
                return net
            net = pins["A"]

    def key(self, net):
        net = self.source(net)
        if isinstance(net, tuple):
            return self.keys.intern(("const", net[1]))
        if net in self.memo:
            if self.memo[net] is None:
                fail(f"{self.netlist.path}: combinational loop through {net}")
            return self.memo[net]
        self.memo[net] = None
        if net in self.netlist.inputs:
            item = ("port", net)
        elif net not in self.netlist.driver:
            item = ("undriven", net)
        else:
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if REGISTER.match(master):
                identity = self.identity[cell]
                item = ("register", self.keys.canonical.get(identity, identity), pin)
            elif master in TIE:
                item = ("const", TIE[master])
            elif CLOCK_GATE.match(master) or not master.startswith("sg13g2_"):
                item = ("cell", cell, pin)
            else:
                inputs = [p for p in pins if not self.netlist.is_output(master, p)]
                groups = symmetric_groups(function_name(master), inputs)
                parts = []
                for group in groups:
                    parts.append(tuple(sorted(self.key(pins[p]) for p in group)))
                if any(len(g) > 1 for g in groups) and len({len(g) for g in groups}) == 1 \
                        and function_name(master).endswith(("22oi", "22ai")):
                    parts.sort()
                item = ("gate", function_name(master), pin, tuple(parts))
        self.memo[net] = self.keys.intern(item)
        return self.memo[net]

    def sinks(self):
        """Every input pin that ends a cone, with the key of its net"""
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            if REGISTER.match(master):
                identity = self.identity[name]
                owner = ("register", self.keys.canonical.get(identity, identity))
            elif CLOCK_GATE.match(master) or not master.startswith("sg13g2_"):
                owner = ("cell", name)
            else:
                continue
            for pin, net in pins.items():
                if not self.netlist.is_output(master, pin):
                    found[owner + (pin,)] = self.key(net)
        for port in self.netlist.outputs:
            found[("port", port)] = self.key(port)
        return found

class Simulation:
    """Random words through one netlist's logic, the same word on equal leaves"""

    WIDTH = 4096

    def __init__(self, design, functions, leaf_words, overrides=None):
        self.design = design
        self.functions = functions
        self.leaf_words = leaf_words
        self.overrides = overrides or {}
        self.memo = {}
        self.compiled = {}
        self.mask = (1 << self.WIDTH) - 1

    def leaf(self, key):
        if key in self.overrides:
            return self.overrides[key]
        if key not in self.leaf_words:
            generator = random.Random(key * 7919 + 17)
            self.leaf_words[key] = generator.getrandbits(self.WIDTH)
        return self.leaf_words[key]

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            text = self.functions.get((master, pin))
            if text is None:
                fail(f"cell {master} has no function for {pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
            code = compile(expression, f"{master}/{pin}", "eval")
            self.compiled[(master, pin)] = (code, names)
        return self.compiled[(master, pin)]

    def value(self, net):
        design = self.design
        net = design.source(net)
        if isinstance(net, tuple):
            return self.mask if net[1] else 0
        if net in self.memo:
            return self.memo[net]
        key = design.key(net)
        item_kind = design.kind[key]
        if item_kind == "const":
            word = self.mask if design.constant[key] else 0
        elif item_kind != "gate":
            word = self.leaf(key)
        else:
            cell, pin = design.netlist.driver[net]
            master, pins = design.netlist.cells[cell]
            code, names = self.function(master, pin)
            values = {name: self.value(pins[name]) for name in names}
            word = eval(code, {}, values) & self.mask
        self.memo[net] = word
        return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the released synthesized netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--db-cells", required=True, help="the database's cells, one 'name master' a line")
    parser.add_argument("--patch", required=True, help="edits to write, one a line")
    parser.add_argument("--registers", help="registers whose next state changes, one a line "
                        "(instance path, a bus name for all its bits)")
    arguments = parser.parse_args()

    functions = {}
    outputs = read_directions(arguments.liberty, functions)
    keys = Keys()
    old = Design(Netlist(arguments.old, outputs), keys)
    new = Design(Netlist(arguments.new, outputs), keys)
    db_cells = {}
    with open(arguments.db_cells) as stream:
        for line in stream:
            name, master = line.split()
            db_cells[name] = master
    if not db_cells:
        fail("the database's cell list is empty")

    # Registers that Yosys merged differently
    # Equal registers are merged into one of them, and which one survives can
    # change with the netlist (lane 1's BIST flags in the released netlist,
    # lane 0's in a new one). A register of one netlist only that has the
    # same clock and the same reset and next-state functions, in random
    # simulation with its own output on a shared word, as a register of the
    # other netlist only is taken as that register, so that it is neither
    # copied nor removed. Rounds repeat while pairs are found, since one
    # pair's outputs can feed the next pair.
    leaf_words = {}
    added = [identity for identity in new.registers if identity not in old.registers]
    removed = [identity for identity in old.registers if identity not in new.registers]
    self_word = random.Random(1).getrandbits(Simulation.WIDTH)

    def register_signature(design, identity):
        cell = design.registers[identity]
        pins = design.netlist.cells[cell][1]
        own = design.keys.intern(("register", design.keys.canonical.get(identity, identity), "Q"))
        simulation = Simulation(design, functions, leaf_words, {own: self_word})
        return (simulation.value(pins["D"]), simulation.value(pins["RESET_B"]), design.key(pins["CLK"]))

    taken = set()
    for _ in range(10):
        old.memo.clear()
        new.memo.clear()
        by_signature = {}
        for identity in removed:
            if identity not in taken:
                by_signature.setdefault(register_signature(old, identity), identity)
        found = 0
        for identity in added:
            if identity in keys.canonical:
                continue
            partner = by_signature.get(register_signature(new, identity))
            if partner and partner not in taken:
                keys.canonical[identity] = partner
                taken.add(partner)
                found += 1
        if not found:
            break
    old.memo.clear()
    new.memo.clear()
    for identity, partner in sorted(keys.canonical.items()):
        print(f"eco_cones.py: register {identity} of the new netlist is {partner} of the released one")

    old_sinks = old.sinks()
    new_sinks = new.sinks()

    # Logic that the database still holds, by key
    available = {}
    for net, (cell, pin) in old.netlist.driver.items():
        master, _ = old.netlist.cells[cell]
        if TRANSPARENT.match(master) or REGISTER.match(master) or master in TIE:
            continue
        if cell in db_cells:
            available.setdefault(old.key(net), (cell, pin))

    added_registers = [identity for identity in added if identity not in keys.canonical]
    removed_registers = [identity for identity in removed if identity not in taken]
    new_registers = new.by_canonical()
    for identity in added_registers + removed_registers:
        if ":" in identity:
            fail(f"unnamed register {identity} is in one netlist only")
    for identity in removed_registers:
        if old.registers[identity] not in db_cells:
            fail(f"removed register {old.registers[identity]} is not in the database")
    missing = [sink for sink in old_sinks if sink not in new_sinks
               and not (sink[0] == "register" and sink[1] in removed_registers)]
    if missing:
        fail(f"sinks of the released netlist without a counterpart: {missing[:5]}")

    # Changed sinks
    # ABC maps the whole partition at once, so a small change moves the
    # structure of cones far from it: a sink whose key differs is changed only
    # if it belongs to a new register or a listed one, reads a new register or
    # one that is gone, or differs in random simulation. The others keep the
    # released logic, and the equivalence check proves them.
    listed = set()
    if arguments.registers:
        with open(arguments.registers) as stream:
            names = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
        if not names:
            fail(f"{arguments.registers} lists no register")
        plain = {identity.replace("\\", ""): identity for identity in new.registers}
        for name in names:
            # A name stands for itself and every bit of it; * matches any text.
            pattern = re.compile(re.escape(name).replace("\\*", ".*") + r"(\[.*)?")
            matches = [identity for text, identity in plain.items() if pattern.fullmatch(text)]
            if not matches:
                fail(f"listed register {name} is not in the new netlist")
            listed.update(keys.canonical.get(identity, identity) for identity in matches)
    old_simulation = Simulation(old, functions, leaf_words)
    new_simulation = Simulation(new, functions, leaf_words)
    new_leaves = {new.keys.intern(("register", identity, "Q")) for identity in added_registers}
    gone_leaves = {old.keys.intern(("register", identity, "Q")) for identity in removed_registers}

    def reads(design, net, leaves, seen):
        net = design.source(net)
        if isinstance(net, tuple) or net in seen:
            return False
        seen.add(net)
        key = design.key(net)
        if key in leaves:
            return True
        if design.kind[key] != "gate":
            return False
        cell, _ = design.netlist.driver[net]
        master, pins = design.netlist.cells[cell]
        return any(reads(design, pins[pin], leaves, seen) for pin in pins
                   if not design.netlist.is_output(master, pin))

    def sink_net(design, sink):
        if sink[0] == "port":
            return sink[1]
        if sink[0] == "register":
            cell = (new_registers if design is new else design.registers)[sink[1]]
        else:
            cell = sink[1]
        return design.netlist.cells[cell][1][sink[2]]

    changed = []
    reasons = Counter()
    structural = 0
    for sink, key in new_sinks.items():
        if sink[0] == "register" and sink[1] in added_registers:
            changed.append(sink)
            reasons["new register"] += 1
            continue
        if old_sinks[sink] == key:
            continue
        structural += 1
        if sink[0] == "register" and sink[1] in listed:
            reason = "listed"
        elif new_leaves and reads(new, sink_net(new, sink), new_leaves, set()):
            reason = "reads a new register"
        elif gone_leaves and reads(old, sink_net(old, sink), gone_leaves, set()):
            reason = "read a removed register"
        elif old_simulation.value(sink_net(old, sink)) != new_simulation.value(sink_net(new, sink)):
            reason = "differs in simulation"
        else:
            continue
        changed.append(sink)
        reasons[reason] += 1
    unlisted = [sink for sink in changed if sink[0] == "register" and listed
                and sink[1] not in listed and sink[1] not in added_registers]
    for identity in sorted(listed):
        if not any(sink[0] == "register" and sink[1] == identity for sink in changed):
            print(f"eco_cones.py: listed register {identity} has the released structure, nothing to copy")

    lines = []
    refs = {}
    created = Counter()
    new_count = [0]

    def reference(net, owner):
        net = new.source(net)
        if isinstance(net, tuple):
            return f"const {net[1]}"
        key = new.key(net)
        if key in refs:
            return refs[key]
        if net in new.netlist.inputs:
            ref = f"port {net}"
        elif net not in new.netlist.driver:
            fail(f"{new.netlist.path}: net {net} has no driver")
        else:
            cell, pin = new.netlist.driver[net]
            master, pins = new.netlist.cells[cell]
            if master in TIE:
                ref = f"const {TIE[master]}"
            elif REGISTER.match(master):
                identity = new.identity[cell]
                identity = keys.canonical.get(identity, identity)
                if identity in old.registers:
                    if old.registers[identity] not in db_cells:
                        fail(f"register {old.registers[identity]} is not in the database")
                    ref = f"old {old.registers[identity]} {pin}"
                else:
                    ref = f"new {net}"
            elif CLOCK_GATE.match(master) or not master.startswith("sg13g2_"):
                if cell not in db_cells:
                    fail(f"cell {cell} of the new netlist is not in the database")
                ref = f"old {cell} {pin}"
            elif key in available:
                ref = "old {} {}".format(*available[key])
            else:
                new_count[0] += 1
                name = f"eco_cell_{new_count[0]}"
                output = f"eco_net_{new_count[0]}"
                created[owner] += 1
                connections = []
                for input_pin, input_net in sorted(pins.items()):
                    if new.netlist.is_output(master, input_pin):
                        continue
                    connections.append(f"pin {name} {input_pin} {reference(input_net, owner)}")
                lines.append(f"cell {name} {master}")
                lines.append(f"net {output}")
                lines.append(f"pin {name} {pin} new {output}")
                lines.extend(connections)
                ref = f"new {output}"
        refs[key] = ref
        return ref

    # New registers first, so that cones can read their outputs
    for identity in added_registers:
        cell = new.registers[identity]
        master, pins = new.netlist.cells[cell]
        if master not in SCAN_MASTER:
            fail(f"new register {cell} is a {master}, which has no scan flop here")
        clock = new.source(pins["CLK"])
        if clock in new.netlist.inputs:
            gate = f"port:{clock}"
        elif clock in new.netlist.driver and CLOCK_GATE.match(new.netlist.cells[new.netlist.driver[clock][0]][0]):
            gate = f"gate:{new.netlist.driver[clock][0]}"
            if gate[5:] not in db_cells:
                fail(f"new register {cell} is clocked by {gate[5:]}, a clock gate that the database lacks")
        else:
            fail(f"new register {cell} is clocked from {clock}, neither a port nor a clock gate")
        lines.append(f"register {cell} {SCAN_MASTER[master]} {gate}")
        lines.append(f"net {pins['Q']}")
        lines.append(f"pin {cell} Q new {pins['Q']}")
        refs[new.key(pins["Q"])] = f"new {pins['Q']}"

    rewires = 0
    for sink in sorted(changed, key=str):
        owner = sink[1]
        if sink[0] == "register":
            cell = new_registers[sink[1]]
            pin = sink[2]
            if pin == "CLK":
                if sink[1] in added_registers:
                    continue
                fail(f"register {cell} changes its clock, which this ECO does not handle")
            ref = reference(new.netlist.cells[cell][1][pin], owner)
            if sink[1] in added_registers:
                lines.append(f"pin {cell} {pin} {ref}")
            else:
                lines.append(f"rewire {old.registers[sink[1]]} {pin} {ref}")
                rewires += 1
        elif sink[0] == "cell":
            cell, pin = sink[1], sink[2]
            ref = reference(new.netlist.cells[cell][1][pin], owner)
            kind = "rewire_gate" if CLOCK_GATE.match(new.netlist.cells[cell][0]) else "rewire"
            lines.append(f"{kind} {cell} {pin} {ref}")
            rewires += 1
        else:
            ref = reference(sink[1], owner)
            lines.append(f"rewire_port {sink[1]} {ref}")
            rewires += 1
    for identity in removed_registers:
        lines.append(f"remove {old.registers[identity]}")

    with open(arguments.patch, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"eco_cones.py: {len(old.netlist.cells)} cells in the released netlist, "
          f"{len(new.netlist.cells)} in the new one")
    print(f"eco_cones.py: {structural} sinks differ in structure, {structural - len(changed) + reasons['new register']} "
          f"of them keep the released logic")
    for reason, count in sorted(reasons.items()):
        print(f"eco_cones.py: {count} changed sinks: {reason}")
    for sink in unlisted:
        print(f"eco_cones.py: warning: {' '.join(map(str, sink))} changes but its register is not listed")
    print(f"eco_cones.py: {len(changed)} changed sinks, {len(added_registers)} new registers, "
          f"{len(removed_registers)} removed registers, {rewires} pins moved to new cones")
    print(f"eco_cones.py: {new_count[0]} new cells in the cones, {len(refs) - new_count[0]} "
          f"boundary nets taken from the database")
    for owner, count in sorted(created.items(), key=lambda item: -item[1]):
        print(f"eco_cones.py: cone of {owner}: {count} new cells")
    for sink in sorted(changed, key=str):
        print(f"eco_cones.py: changed {' '.join(map(str, sink))}")
    for identity in removed_registers:
        print(f"eco_cones.py: removed register {identity}")


def run(status):
    try:
        main()
        status.append(0)
    except Failure as error:
        print(f"eco_cones.py: {error}", file=sys.stderr)
        status.append(1)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"eco_cones.py: cannot read the netlists: {error!r}", file=sys.stderr)
        status.append(1)


if __name__ == "__main__":
    # The keys recurse through the whole depth of the logic.
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    status = []
    worker = threading.Thread(target=run, args=(status,))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
