#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = "sg13g2_sdfrbpq_1"
FLOP = re.compile(r"^sg13g2_s?dfr")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def split_bus(text):
    """Nets of a connection, least significant bit last as written."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path, module, blocks):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not found:
            raise ChainError(f"{path}: no module {module}")
        body = found.group(1)
        self.path = path
        self.ports = {}
        self.drivers = {}
        self.instances = {}
        for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", body):
            low, high = 0, 0
            if width:
                high, low = sorted(int(bound) for bound in width[1:-1].split(":"))[::-1]
            for name in names.split(","):
                name = net_name(name)
                if width:
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        # A plain net-to-net assign joins a port to the net of its driver; any
        # other assign is refused.
        self.aliases = {}
        for statement_text in re.findall(r"\bassign\b([^;]*);", body):
            alias = re.fullmatch(r"\s*(" + NAME + r"(?:\s*\[\d+\])?)\s*=\s*(" + NAME + r"(?:\s*\[\d+\])?)\s*", statement_text)
            if not alias:
                raise ChainError(f"{path}: assign statement not read: assign{statement_text};")
            self.aliases[net_name(alias.group(1))] = net_name(alias.group(2))
        statement = re.compile(r"(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\)\s*;", re.S)
        for cell, instance, pins in statement.findall(body):
            if cell in ("input", "output", "wire", "module"):
                continue
            instance = net_name(instance)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                if net:
                    connections[pin] = split_bus(net)
            self.instances[instance] = (cell, connections)
            if cell in blocks:
                for bit, net in enumerate(reversed(connections.get("scan_out", []))):
                    self.drivers[net] = (instance, cell, bit)
            else:
                for pin in ("X", "Y", "Q", "Q_N"):
                    if pin in connections:
                        self.drivers[connections[pin][0]] = (instance, cell, pin)

    def scan_flops(self):
        return [name for name, (cell, _) in self.instances.items() if cell == SCAN_FLOP]

    def other_flops(self):
        return [name for name, (cell, _) in self.instances.items() if FLOP.match(cell) and cell != SCAN_FLOP]

    def trace(self, index, blocks):
        """Flops, inversion, flop names and blocks crossed of chain index."""
        start = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        if self.ports.get(start) != "input" or self.ports.get(net) != "output":
            raise ChainError(f"chain {index}: no ports {start} and {net}")
        length = 0
        invert = 0
        flops = []
        crossed = []
        for _ in range(1000000):
            if net == start:
                return length, invert, flops[::-1], crossed[::-1]
            if self.ports.get(net) == "input":
                raise ChainError(f"chain {index}: reaches input port {net} instead of {start}")
            if net not in self.drivers and net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                raise ChainError(f"chain {index}: net {net} has no driver that a chain can pass")
            instance, cell, pin = self.drivers[net]
            connections = self.instances[instance][1]
            if cell in blocks:
                block_length, block_invert = blocks[cell][pin]
                length += block_length
                invert ^= block_invert
                crossed.append(f"{instance}:{pin}")
                net = list(reversed(connections["scan_in"]))[pin]
            elif BUFFER.match(cell):
                net = connections["A"][0]
            elif INVERTER.match(cell):
                invert ^= 1
                net = connections["A"][0]
            elif cell == SCAN_FLOP and pin in ("Q", "Q_N"):
                length += 1
                invert ^= pin == "Q_N"
                flops.append(instance)
                if "SCD" not in connections:
                    raise ChainError(f"chain {index}: {instance} has no SCD")
                net = connections["SCD"][0]
            else:
                raise ChainError(f"chain {index}: passes {cell} {instance} pin {pin}")
        raise ChainError(f"chain {index}: does not end")


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                lengths[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return lengths


def flow_lengths(log):
    """Chain lengths that the scan stitch printed in the placement log."""
    lengths = {}
    pattern = re.compile(r"^scan_stitch: scan_in\[(\d+)\] -> scan_out\[\d+\] on \S+, (\d+) flops")
    with open(log) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=LENGTHS",
                        help="a block instantiated in the netlist and the lengths file of its chains")
    parser.add_argument("--flow-log", help="placement log whose stitch lines are compared")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        blocks = {}
        for item in args.block:
            module, path = item.split("=", 1)
            blocks[module] = read_lengths(path)
        netlist = Netlist(args.netlist, args.top, blocks)
        chain_ports = sum(1 for port in netlist.ports if port.startswith("scan_in["))
        if chain_ports != args.chains:
            raise ChainError(f"{chain_ports} scan_in ports, {args.chains} chains expected")

        seen = {}
        crossed_all = []
        rows = []
        for index in range(args.chains):
            length, invert, flops, crossed = netlist.trace(index, blocks)
            for flop in flops:
                if flop in seen:
                    raise ChainError(f"{flop} lies on chains {seen[flop]} and {index}")
                seen[flop] = index
            crossed_all += crossed
            rows.append((index, length, invert, len(flops), crossed))

        scan_flops = netlist.scan_flops()
        unchained = [flop for flop in scan_flops if flop not in seen]
        if unchained:
            raise ChainError(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
        if len(crossed_all) != len(set(crossed_all)):
            raise ChainError("a block chain is crossed twice")

        compared = "not compared"
        if args.flow_log:
            stitched = flow_lengths(args.flow_log)
            own = {index: own_flops for index, _, _, own_flops, _ in rows if index in stitched}
            if not stitched:
                raise ChainError(f"{args.flow_log}: no stitch lines")
            for index, count in stitched.items():
                if own.get(index) != count:
                    raise ChainError(f"chain {index}: {own.get(index)} flops traced, {count} stitched")
            compared = f"equal to the {len(stitched)} stitch lines of the placement log"
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"SCAN CHAINS FAIL {args.top}: {error}")
        return 1

    with open(args.out, "w") as handle:
        for index, length, invert, _, _ in rows:
            handle.write(f"{index} {length} {invert}\n")
    print(f"SCAN CHAINS {args.top}: {args.chains} chains, {len(seen)} of {len(scan_flops)} scan flops, "
          f"{len(netlist.other_flops())} other flops; own flops {compared}")
    for index, length, invert, own_flops, crossed in rows:
        through = f" through {', '.join(crossed)}" if crossed else ""
        print(f"SCAN CHAINS {args.top} chain {index}: {length} flops ({own_flops} own), "
              f"{'inverted' if invert else 'not inverted'}{through}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
