#!/usr/bin/env python3
"""Fan-in cones of the new and changed registers of a patched netlist, as a
list of edits on the layout's netlist. Both netlists are flat, written with
the layout's instance names; registers pair by name."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
TIE = {"sg13g2_tiehi": "hi", "sg13g2_tielo": "lo"}
# Synthesis marks a register's kind after its name; the pair is made on the name.
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


class EcoError(Exception):
    pass


def read_lef_directions(paths):
    """Direction of every pin of every macro, and the macros that are blocks."""
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def connections(body):
    """(pin, net) of an instance's connections, a bus split into its bits."""
    found = []
    for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
        value = value.strip()
        if value.startswith("{"):
            items = [unescape(item) for item in value[1:-1].split(",")]
            for bit, net in enumerate(reversed(items)):
                found.append((f"{pin}[{bit}]", net))
        elif value:
            found.append((pin, unescape(value)))
    return found


class Netlist:
    def __init__(self, path, directions, blocks):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]*);", text, re.M):
            for name in names.split(","):
                name = unescape(name)
                if width:
                    high, low = (int(bound) for bound in width[1:-1].split(":"))
                    for bit in range(min(low, high), max(low, high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            aliases[unescape(left)] = unescape(right)
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in instance.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = unescape(name)
            if master not in directions:
                raise EcoError(f"{path}: {name} is a {master}, which no LEF holds")
            self.cells[name] = master
            self.pins[name] = {}
            for pin, net in connections(body):
                self.pins[name][pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    raise EcoError(f"{path}: {name} ({master}) has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise EcoError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # A port joined to a net by an assign: the port's net is that net.
        for port, net in aliases.items():
            if self.ports.get(port) == "output":
                self.loads[net].append((None, port))
            elif self.ports.get(port) == "input":
                self.drivers[net] = (None, port)
        for port, direction in self.ports.items():
            if direction == "input" and port not in self.drivers:
                self.drivers[port] = (None, port)
        self.directions = directions
        self.blocks = blocks

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name]))

    def is_block(self, name):
        return self.cells[name] in self.blocks

    def inputs(self, name):
        master = self.cells[name]
        return [(pin, net) for pin, net in self.pins[name].items() if self.directions[master].get(pin) != "OUTPUT"]

    def registers(self):
        found = {}
        for name, master in self.cells.items():
            if REGISTER.match(master):
                base = SUFFIX.sub("", name)
                if base in found:
                    raise EcoError(f"two registers named {base}")
                found[base] = name
        return found


def source_of(netlist, net, anchors):
    """What drives a net, as a leaf of a cone, or None for a gate to pass."""
    if net in ("1'b0", "1'b1"):
        return ("const", net)
    if net in anchors:
        return ("anchor", net)
    driver = netlist.drivers.get(net)
    if driver is None:
        raise EcoError(f"net {net} has no driver")
    inst, pin = driver
    if inst is None:
        return ("port", pin)
    master = netlist.cells[inst]
    if netlist.is_register(inst):
        return ("register", SUFFIX.sub("", inst))
    if netlist.is_block(inst):
        return ("block", f"{inst}/{pin}")
    if master in TIE:
        return ("tie", TIE[master])
    return None


def leaves(netlist, net, anchors, memo):
    """Leaves of the cone behind a net, as a frozen set of sources."""
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        source = source_of(netlist, top, anchors)
        if source is not None:
            memo[top] = frozenset([source])
            stack.pop()
            continue
        inst, _ = netlist.drivers[top]
        pending = [input_net for _, input_net in netlist.inputs(inst) if input_net not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[top] = frozenset().union(*(memo[input_net] for _, input_net in netlist.inputs(inst)))
        stack.pop()
    return memo[net]


def cone_cells(netlist, nets, anchors):
    """Gates and ties behind the nets, up to the leaves."""
    cells = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = source_of(netlist, net, anchors)
        if source is not None:
            if source[0] == "tie":
                cells.add(netlist.drivers[net][0])
            continue
        inst, _ = netlist.drivers[net]
        cells.add(inst)
        stack.extend(input_net for _, input_net in netlist.inputs(inst))
    return cells


def clock_port(netlist, net):
    """The clock port behind a register's clock pin, through buffers only."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst is None:
            return pin
        if not re.match(r"^sg13g2_(buf|inv)_\d+$", netlist.cells[inst]):
            return None
        net = netlist.inputs(inst)[0][1]
    return None


def behind_port_buffers(netlist, port):
    """The net that logic reads from an input port. Where the layout put
    buffers or delay cells at the port, it is a net behind them (the first by
    name at a fork), since sign-off wants a buffer between a port and its
    logic; a test or reset port whose own net already feeds logic is taken
    as it is."""
    net = port
    for _ in range(16):
        loads = [load for load in netlist.loads.get(net, [])
                 if load[0] is None or not netlist.cells[load[0]].startswith("sg13g2_antenna")]
        passing = sorted(inst for inst, _ in loads
                         if inst is not None and re.match(r"^sg13g2_(buf|dlygate\w*)_\d+$", netlist.cells[inst]))
        if not loads or len(passing) != len(loads):
            break
        inst = passing[0]
        net = [value for pin, value in netlist.pins[inst].items()
               if netlist.directions[netlist.cells[inst]][pin] == "OUTPUT"][0]
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="flat netlist of the patched synthesis")
    parser.add_argument("--old", required=True, help="flat netlist of the start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[], help="registers whose function changes, by pattern")
    parser.add_argument("--anchor", action="append", default=[], help="net that both netlists share")
    parser.add_argument("--out", required=True, help="edits, read by the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef_directions(args.lef)
    new = Netlist(args.new, directions, blocks)
    old = Netlist(args.old, directions, blocks)
    anchors = set(args.anchor)
    for anchor in anchors:
        for netlist, side in ((new, "patched"), (old, "start")):
            if anchor not in netlist.drivers:
                raise EcoError(f"anchor net {anchor} is not in the {side} netlist")
    new_registers = new.registers()
    old_registers = old.registers()
    gone = sorted(set(old_registers) - set(new_registers))
    if gone:
        raise EcoError(f"{len(gone)} registers of the start layout are not in the patched netlist: {gone[:5]}")

    # REGISTERS TO BRING IN
    # New ones, those named as changed, and those whose data cone reads a
    # new register. Synthesis also drops or finds other redundant inputs of
    # unchanged cones, so a register whose leaves differ otherwise is only
    # reported: the equivalence proofs judge the result.
    added = sorted(set(new_registers) - set(old_registers))
    declared = set()
    for pattern in args.changed:
        matched = [base for base in old_registers if fnmatch.fnmatchcase(base, pattern)]
        if not matched:
            raise EcoError(f"--changed {pattern} matches no register of the start layout")
        declared.update(matched)
    new_memo = {}
    old_memo = {}
    moved = set()
    differ = set()
    added_set = set(added)
    for base in sorted(set(old_registers) & set(new_registers)):
        new_leaves = leaves(new, new.pins[new_registers[base]]["D"], anchors, new_memo)
        old_leaves = leaves(old, old.pins[old_registers[base]]["D"], anchors, old_memo)
        if any(kind == "register" and name in added_set for kind, name in new_leaves):
            moved.add(base)
        elif new_leaves != old_leaves:
            differ.add(base)
    changed = sorted(declared | moved)
    targets = added + changed

    # CONES in the patched netlist
    start_nets = []
    for base in targets:
        inst = new_registers[base]
        start_nets.extend(net for pin, net in new.inputs(inst) if pin != "CLK")
    cells = cone_cells(new, start_nets, anchors)

    # Leaves of the cones, each mapped to a net of the start layout.
    def old_net(source):
        kind, name = source
        if kind == "register":
            if name in old_registers:
                return ("old", old.pins[old_registers[name]]["Q"])
            return ("new", new.pins[new_registers[name]]["Q"])
        if kind == "port":
            return ("old", behind_port_buffers(old, name))
        if kind == "block":
            inst, pin = name.rsplit("/", 1)
            if inst not in old.cells:
                raise EcoError(f"block pin {name} is not in the start layout")
            return ("old", old.pins[inst][pin])
        if kind == "anchor":
            return ("old", name)
        if kind == "tie":
            return ("tie", name)
        raise EcoError(f"constant {name} in a cone")

    edits = []
    for inst in sorted(cells):
        edits.append(f"cell {{{inst}}} {new.cells[inst]}")
    for base in added:
        inst = new_registers[base]
        domain = clock_port(new, new.pins[inst]["CLK"])
        if domain is None:
            raise EcoError(f"register {base} has no plain clock from a port")
        edits.append(f"register {{{inst}}} {new.cells[inst]} {domain}")
    for inst in sorted(cells) + [new_registers[base] for base in added]:
        for pin, net in new.pins[inst].items():
            if pin == "CLK" and new.is_register(inst):
                continue
            source = None if new.directions[new.cells[inst]][pin] == "OUTPUT" else source_of(new, net, anchors)
            if source is None or source[0] == "tie" or source[0] == "register" and source[1] in added:
                target = ("new", net)
            else:
                target = old_net(source)
            edits.append(f"pin {{{inst}}} {pin} {target[0]} {{{target[1]}}}")
    for base in changed:
        inst = old_registers[base]
        edits.append(f"rewire {{{inst}}} D {{{new.pins[new_registers[base]]['D']}}}")

    # Gates of the start layout that only the changed registers read; the
    # ECO removes those left driving nothing.
    old_cone = cone_cells(old, [old.pins[old_registers[base]]["D"] for base in changed], anchors)
    for inst in sorted(old_cone):
        if old.cells[inst] not in TIE:
            edits.append(f"dead {{{inst}}}")

    with open(args.out, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(args.report, "w") as out:
        out.write(f"registers added: {len(added)}\n")
        out.write(f"registers changed: {len(changed)} ({len(declared)} named, {len(moved)} reading new registers)\n")
        out.write(f"registers left whose leaves differ: {len(differ)}\n")
        out.write(f"cone cells: {len(cells)}\n")
        out.write(f"start gates that only changed registers read: {len(old_cone)}\n")
        for base in changed:
            why = "named" if base in declared else ""
            why += (", " if why else "") + "reads new registers" if base in moved else ""
            out.write(f"changed {base} ({why})\n")
        for base in added:
            out.write(f"added {base}\n")
        for base in sorted(differ):
            out.write(f"leaves differ {base}\n")
    print("".join(open(args.report).readlines()[:5]).strip())


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
