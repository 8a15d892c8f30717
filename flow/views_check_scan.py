#!/usr/bin/env python3
# Scan chain view against the netlist

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

failures = 0


def fail(message):
    global failures
    print(f"views: FAIL, {message}")
    failures += 1


def stop(message):
    print(f"views: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.read(path)
        self.connections = {}
        for instance, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None:
                    self.connections.setdefault(self.find(net), []).append((instance, cell, pin))
        self.port_of = {}
        for port in self.ports:
            self.port_of.setdefault(self.find(port), []).append(port)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        statement = []
        module = None
        for token in tokens:
            if token == "endmodule":
                break
            if token != ";":
                statement.append(token)
                continue
            if module is None:
                if statement[:1] != ["module"]:
                    stop(f"{path} does not begin with a module")
                module = statement[1]
            else:
                self.statement(statement, path)
            statement = []
        if module is None:
            stop(f"{path} holds no module")
        self.module = module

    def expression(self, tokens, path):
        if not tokens:
            return None
        if len(tokens) == 1:
            if re.match(r"^\d+'", tokens[0]):
                return None
            return tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        stop(f"unreadable connection '{' '.join(tokens)}' in {path}")

    def statement(self, tokens, path):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            names = [token for token in tokens[1:] if token != ","]
            width = None
            if names[:1] == ["["]:
                if len(names) < 5 or names[2] != ":" or names[4] != "]":
                    stop(f"unreadable declaration '{' '.join(tokens)}' in {path}")
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            if keyword == "wire":
                return
            for name in names:
                if width is None:
                    self.ports[name] = keyword
                else:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
            return
        if keyword == "assign":
            split = tokens.index("=")
            left = self.expression(tokens[1:split], path)
            right = self.expression(tokens[split + 1:], path)
            if left is None or right is None:
                return
            left, right = self.find(left), self.find(right)
            if left != right:
                self.alias[left] = right
            return

        # instance: cell name ( .pin ( net ) , ... )
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            stop(f"unreadable statement '{' '.join(tokens[:8])}' in {path}")
        cell, name = tokens[0], plain(tokens[1])
        if name in self.cells:
            stop(f"instance {name} stands twice in {path}")
        pins = {}
        body = tokens[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                stop(f"unreadable connection of {name} in {path}")
            pin = body[position + 1]
            end = body.index(")", position + 3)
            value = body[position + 3:end]
            position = end + 1

            # a bus pin takes a concatenation, most significant bit first
            if value[:1] == ["{"] and value[-1:] == ["}"]:
                bits = []
                for item in value[1:-1]:
                    if item == ",":
                        continue
                    bits.append(item)
                if any(not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'.*)$", bit) for bit in bits):
                    stop(f"unreadable bus connection of {name}.{pin} in {path}")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = self.expression([bit], path)
                continue
            pins[pin] = self.expression(value, path)
        self.cells[name] = (cell, pins)

    def net(self, instance, pin):
        net = self.cells[instance][1].get(pin)
        return None if net is None else self.find(net)

    def driver(self, net):
        """Return ("port", name) or (instance, cell, pin) for the net's driver."""
        drivers = [("port", port) for port in self.port_of.get(net, []) if self.ports[port] == "input"]
        drivers += [item for item in self.connections.get(net, []) if item[2] in OUTPUT_PINS]
        return drivers


def read_description(path):
    """Read the scan DEF's chains as {name: {partition, maxbits, start, stop, flops, floating}}."""
    with open(path) as handle:
        lines = [line.split("#", 1)[0] for line in handle]
    tokens = " ".join(lines).split()
    chains = {}
    design = None
    position = 0

    def peek():
        if position >= len(tokens):
            stop(f"{path} ends inside its SCANCHAINS section")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            stop(f"{path} ends inside its SCANCHAINS section")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            stop(f"{path} has '{token}' where '{expected}' belongs (token {position})")
        return token

    # header up to the section
    while peek() != "SCANCHAINS":
        keyword = take()
        if keyword not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
            stop(f"{path} has an unexpected statement {keyword}")
        value = take()
        take(";")
        if keyword == "VERSION" and value != "5.8":
            stop(f"{path} is DEF {value}, not 5.8")
        if keyword == "DESIGN":
            design = value
    take("SCANCHAINS")
    count = int(take())
    take(";")

    while peek() != "END":
        take("-")
        name = take()
        if name in chains:
            stop(f"{path} names {name} twice")
        chain = {"partition": None, "maxbits": None, "start": None, "stop": None, "flops": [], "floating": 0}
        chains[name] = chain
        while True:
            token = take()
            if token == ";":
                break
            if token != "+":
                stop(f"{path} has '{token}' in {name} where a '+' statement belongs")
            statement = take()
            if statement == "PARTITION":
                chain["partition"] = take()
                if peek() == "MAXBITS":
                    take()
                    chain["maxbits"] = int(take())
            elif statement in ("START", "STOP"):
                if take() != "PIN":
                    stop(f"{name} {statement.lower()}s at a cell, not at a port")
                chain[statement.lower()] = take()
            elif statement in ("ORDERED", "FLOATING"):
                while peek() not in ("+", ";"):
                    flop = {"name": plain(take()), "IN": None, "OUT": None}
                    while peek() == "(":
                        take()
                        kind = take()
                        if kind not in ("IN", "OUT", "BITS"):
                            stop(f"{path} has '( {kind}' after {flop['name']}")
                        flop[kind] = take()
                        take(")")
                    if statement == "FLOATING":
                        chain["floating"] += 1
                    chain["flops"].append(flop)
            else:
                stop(f"{path} has an unexpected statement + {statement} in {name}")
    take("END")
    take("SCANCHAINS")
    take("END")
    take("DESIGN")
    if position != len(tokens):
        stop(f"{path} goes on after END DESIGN")
    if count != len(chains):
        fail(f"{path} declares {count} chains and describes {len(chains)}")
    return design, chains


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7 or not fields[4].isdigit() or not fields[5].isdigit():
                stop(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            rows[fields[0]] = {"clock": fields[1], "start": fields[2], "stop": fields[3],
                               "length": int(fields[4]), "inverters": int(fields[5]), "polarity": fields[6]}
    return rows


def clock_source(netlist, net, known):
    """Trace a clock net to its input port; returns (port, inversions) or raises ValueError."""
    path = []
    result = None
    for _ in range(64):
        if net is None:
            raise ValueError("a clock path ends on an unconnected pin")
        if net in known:
            result = known[net]
            break
        path.append(net)
        drivers = netlist.driver(net)
        if len(drivers) != 1:
            raise ValueError(f"clock net {net} has {len(drivers)} drivers")
        if drivers[0][0] == "port":
            result = (drivers[0][1], 0)
            break
        instance, cell, pin = drivers[0]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            net = netlist.net(instance, "CLK")
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
            net = netlist.net(instance, "A")
        else:
            raise ValueError(f"clock net {net} is driven by {instance} ({cell})")
    if result is None:
        raise ValueError(f"no clock port within 64 cells of {path[0]}")
    port, inversions = result
    for item in reversed(path):
        driver = netlist.driver(item)[0]
        if driver[0] != "port" and INVERTER.match(driver[1]):
            inversions += 1
        known[item] = (port, inversions)
    return known[path[0]] if path else result


def scan_loads(netlist, net):
    """Find the SI pins and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        if len(seen) > 256:
            raise ValueError(f"more than 256 buffers after {net}")
        for port in netlist.port_of.get(net, []):
            if port.startswith("scan_out[") and netlist.ports[port] == "output":
                found.append(("port", port, inversions))
        for instance, cell, pin in netlist.connections.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif BUFFER.match(cell) and pin == "A":
                queue.append((netlist.net(instance, "Y"), inversions))
            elif INVERTER.match(cell) and pin == "A":
                queue.append((netlist.net(instance, "Y"), inversions + 1))
    return found


def trace(netlist, start, clocks):
    """Follow a chain from its scan_in port; returns (stop, flops, clock set, inverters)."""
    net = netlist.find(start)
    flops = []
    chain_clocks = set()
    inverters = 0
    members = set()
    while True:
        loads = scan_loads(netlist, net)
        if len(loads) != 1:
            where = f"after {flops[-1]}" if flops else "at its scan_in"
            names = ", ".join(item[1] for item in loads[:3]) or "nothing"
            raise ValueError(f"reaches {len(loads)} scan loads {where} ({names})")
        kind, name, inversions = loads[0]
        inverters += inversions
        if kind == "port":
            return name, flops, chain_clocks, inverters
        if name in members:
            raise ValueError(f"loops back to {name}")
        members.add(name)
        flops.append(name)
        port, edge = clock_source(netlist, netlist.net(name, "CLK"), clocks)
        chain_clocks.add(port if edge % 2 == 0 else f"{port} inverted")
        net = netlist.net(name, "QN")
        if net is None:
            raise ValueError(f"stops at {name}, whose QN is unconnected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="hand-off netlist")
    parser.add_argument("description", help="scan DEF")
    parser.add_argument("table", help="table of the chains")
    args = parser.parse_args()

    # read the netlist and the description
    netlist = Netlist(args.netlist)
    design, described = read_description(args.description)
    table = read_table(args.table)
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    print(f"views: {netlist.module} has {len(scan_flops) - len(spares)} scan flops and {len(spares)} spare flops, "
          f"{args.description} describes {len(described)} chains")
    if design != netlist.module:
        fail(f"{args.description} describes {design}, the netlist holds {netlist.module}")

    # trace every chain of the netlist
    starts = sorted((port for port in netlist.ports if port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
    if not starts:
        stop(f"{args.netlist} has no scan_in port")
    by_start = {chain["start"]: name for name, chain in described.items()}
    clocks = {}
    owner = {}
    for start in starts:
        try:
            end, flops, chain_clocks, inverters = trace(netlist, start, clocks)
        except ValueError as error:
            fail(f"the chain from {start} {error}")
            continue
        for flop in flops:
            if flop in owner:
                fail(f"{flop} is in the chains from {owner[flop]} and {start}")
            owner[flop] = start
            if flop in spares:
                fail(f"spare flop {flop} is stitched into the chain from {start}")
        clock = " ".join(sorted(chain_clocks))
        polarity = "inverted" if (len(flops) + inverters) % 2 else "true"
        if len(chain_clocks) != 1:
            fail(f"the chain from {start} shifts on {clock}")

        # compare it with the description
        if start not in by_start:
            fail(f"the description has no chain from {start}")
            continue
        name = by_start[start]
        chain = described.pop(name)
        listed = [flop["name"] for flop in chain["flops"]]
        faults = failures
        if chain["stop"] != end:
            fail(f"{name} stops at {chain['stop']} in the description and at {end} in the netlist")
        if chain["partition"] != clock:
            fail(f"{name} is in partition {chain['partition']}, and its flops are clocked by {clock}")
        if chain["floating"]:
            fail(f"{name} lists {chain['floating']} floating flops, so the description gives no shift order")
        if len(listed) != len(flops):
            fail(f"{name} has {len(listed)} flops in the description and {len(flops)} in the netlist")
        if chain["maxbits"] != len(flops):
            fail(f"{name} states MAXBITS {chain['maxbits']}, and the netlist chain has {len(flops)} flops")
        for position, (expected, found) in enumerate(zip(listed, flops), 1):
            if expected != found:
                fail(f"{name} differs from the netlist at flop {position} of {len(flops)}: "
                     f"the description has {expected}, the netlist {found}")
                break
        for flop in chain["flops"]:
            if (flop["IN"], flop["OUT"]) != ("SI", "QN"):
                fail(f"{name} gives {flop['name']} pins ( IN {flop['IN']} ) ( OUT {flop['OUT']} ), not SI and QN")
                break
        for flop in set(listed) & spares:
            fail(f"{name} lists spare flop {flop}")
        row = table.pop(name, None)
        expected_row = {"clock": clock, "start": start, "stop": end, "length": len(flops),
                        "inverters": inverters, "polarity": polarity}
        if row != expected_row:
            fail(f"{name} reads {row} in the table, and the netlist gives {expected_row}")
        state = "matches the description" if failures == faults else "does not match"
        print(f"views: {name:9s} {clock:8s} {start} to {end}, {len(flops)} flops, {inverters} inverters, "
              f"scan_out {polarity}, {state}")

    # nothing left over on either side
    for name in described:
        fail(f"{name} of the description starts at {described[name]['start']}, no scan_in of the netlist")
    for name in table:
        fail(f"{name} of the table is no chain of the netlist")
    left_out = sorted(scan_flops - spares - set(owner))
    if left_out:
        fail(f"{len(left_out)} scan flops are in no chain, such as {left_out[0]}")
    print(f"views: {len(owner)} flops in {len(starts)} chains, {len(spares)} spare flops in none")

    if failures:
        print(f"views: FAIL, {failures} faults")
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    main()
