#!/usr/bin/env python3
# ============================================================================
# spef_join.py  Top and partition parasitics joined into one SPEF
# ============================================================================

import argparse
import os
import re
import sys


class JoinError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ============================================================================
# Netlist: nets, ports, instances and the nets that a pin uses
# ============================================================================
VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}
UNSUPPORTED = {"reg", "tri", "wand", "wor", "supply0", "supply1", "parameter",
               "localparam", "generate", "always", "initial", "function", "task"}


def identifier(token):
    if token.startswith("\\"):
        return token[1:]
    if re.match(r"[A-Za-z_]", token):
        return token
    return None


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.nets = set()
        self.ports = {}
        self.instances = {}
        self.used_bits = set()
        self.used_whole = set()
        with open(path) as source:
            text = source.read()
        tokens = [token for token in VERILOG_TOKEN.findall(text)
                  if not token.startswith("//") and not token.startswith("/*")]

        found = False
        inside = False
        statement = []
        for token in tokens:
            if token == "endmodule":
                if statement:
                    raise JoinError(f"{path}: statement without ';' before endmodule: {' '.join(statement[:6])}")
                inside = False
                continue
            if token != ";":
                statement.append(token)
                continue
            if not statement:
                continue
            if statement[0] == "module":
                inside = len(statement) > 1 and identifier(statement[1]) == module
                found = found or inside
            elif inside:
                self.statement(statement)
            statement = []
        if not found:
            raise JoinError(f"{path}: no module {module}")

    def statement(self, words):
        head = words[0]
        if head in UNSUPPORTED:
            raise JoinError(f"{self.path}: unparsed statement: {' '.join(words[:6])}")
        if head in DECLARATIONS:
            self.declaration(words)
        elif head == "assign":
            self.uses(words[1:])
        else:
            if len(words) < 3 or words[2] != "(" or identifier(words[1]) is None:
                raise JoinError(f"{self.path}: unparsed statement: {' '.join(words[:6])}")
            self.instances[identifier(words[1])] = identifier(head)
            self.uses(words[3:], pins=True)

    def declaration(self, words):
        names = words[1:]
        bits = None
        if names and names[0] == "[":
            if len(names) < 5 or names[2] != ":" or names[4] != "]":
                raise JoinError(f"{self.path}: unparsed range: {' '.join(words[:8])}")
            first, last = int(names[1]), int(names[3])
            bits = range(min(first, last), max(first, last) + 1)
            names = names[5:]
        for word in names:
            if word == ",":
                continue
            name = identifier(word)
            if name is None:
                raise JoinError(f"{self.path}: unparsed declaration: {' '.join(words[:8])}")
            members = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            self.nets.update(members)
            if words[0] != "wire":
                for member in members:
                    self.ports[member] = words[0]

    # Names on the right of a pin or an assign, as bits or whole buses
    def uses(self, words, pins=False):
        for index, word in enumerate(words):
            name = identifier(word)
            if name is None or (pins and index > 0 and words[index - 1] == "."):
                continue
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                self.used_bits.add(f"{name}[{words[index + 2]}]")
            else:
                self.used_whole.add(name)
                self.used_bits.add(name)

    def port_used(self, port):
        return port in self.used_bits or re.sub(r"\[\d+\]$", "", port) in self.used_whole


# ============================================================================
# SPEF of one level
# ============================================================================
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
UNITS = {"NS": 1e-9, "PS": 1e-12, "FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
NODE = re.compile(r"^((?:\\.|[^:\\])+):((?:\\.|[^:\\])+)$")
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class Net:
    __slots__ = ("token", "total", "line", "conns", "caps", "res")

    def __init__(self, token, total, line):
        self.token = token
        self.total = total
        self.line = line
        self.conns = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = {}
        self.nets = []
        self.by_token = {}
        self.read()
        self.design = self.header.get("*DESIGN", "").strip('"')
        for keyword, value in (("*DIVIDER", "/"), ("*DELIMITER", ":"), ("*BUS_DELIMITER", "[]")):
            if self.header.get(keyword) != value:
                raise JoinError(f"{path}: {keyword} is '{self.header.get(keyword)}', expected '{value}'")
        self.time = self.unit("*T_UNIT")
        self.capacitance = self.unit("*C_UNIT")
        self.resistance = self.unit("*R_UNIT")
        self.net_names = {unescape(self.name(net.token, net.line)): net for net in self.nets}

    def unit(self, keyword):
        words = self.header.get(keyword, "").split()
        if len(words) != 2 or words[1] not in UNITS or not NUMBER.match(words[0]):
            raise JoinError(f"{self.path}: {keyword} '{self.header.get(keyword)}' not understood")
        return float(words[0]) * UNITS[words[1]]

    def fail(self, number, message):
        raise JoinError(f"{self.path}:{number}: {message}")

    def read(self):
        section = "header"
        net = None
        with open(self.path) as source:
            for number, text in enumerate(source, 1):
                words = text.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]

                # Sections
                if keyword in ("*NAME_MAP", "*PORTS") and len(words) == 1 and net is None:
                    section = keyword
                    continue
                if keyword == "*D_NET":
                    if net is not None or len(words) != 3 or not NUMBER.match(words[2]):
                        self.fail(number, f"unparsed line: {text.rstrip()}")
                    net = Net(words[1], words[2], number)
                    if net.token in self.by_token:
                        self.fail(number, f"net {words[1]} given twice")
                    section = "net"
                    continue
                if net is not None and keyword in ("*CONN", "*CAP", "*RES") and len(words) == 1:
                    order = ["net", "*CONN", "*CAP", "*RES"]
                    if order.index(keyword) <= order.index(section):
                        self.fail(number, f"{keyword} out of order in net {net.token}")
                    section = keyword
                    continue
                if net is not None and keyword == "*END" and len(words) == 1:
                    self.nets.append(net)
                    self.by_token[net.token] = net
                    net = None
                    section = "nets"
                    continue

                # Entries
                if section == "header" and keyword in HEADER and keyword not in self.header:
                    self.header[keyword] = " ".join(words[1:])
                elif section == "*NAME_MAP" and len(words) == 2 and re.match(r"^\*\d+$", keyword):
                    if keyword in self.names:
                        self.fail(number, f"{keyword} mapped twice")
                    self.names[keyword] = words[1]
                elif section == "*PORTS" and len(words) == 2 and words[1] in ("I", "O", "B"):
                    self.ports[unescape(self.name(keyword, number))] = words[1]
                elif section == "*CONN" and keyword in ("*P", "*I") and (
                        (len(words) == 3 and words[2] in ("I", "O", "B"))
                        or (len(words) == 5 and words[2] in ("I", "O", "B") and words[3] == "*D")):
                    net.conns.append(words)
                elif section == "*CAP" and len(words) in (3, 4) and words[0].isdigit() and NUMBER.match(words[-1]):
                    net.caps.append(words[1:])
                elif section == "*RES" and len(words) == 4 and words[0].isdigit() and NUMBER.match(words[-1]):
                    net.res.append(words[1:])
                else:
                    self.fail(number, f"unparsed line: {text.rstrip()}")
        if net is not None:
            self.fail(net.line, f"net {net.token} has no *END")
        if section not in ("nets", "*PORTS", "*NAME_MAP"):
            raise JoinError(f"{self.path}: no net")

    # Name of a token, through the name map
    def name(self, token, number=None):
        if token.startswith("*"):
            if token not in self.names:
                if number is None:
                    raise JoinError(f"{self.path}: {token} is not in the name map")
                self.fail(number, f"{token} is not in the name map")
            return self.names[token]
        return token

    # ('port', name), ('internal', net, suffix) or ('pin', instance, pin)
    def node(self, token, net):
        match = NODE.match(token)
        if not match:
            port = unescape(self.name(token, net.line))
            if port not in self.ports:
                raise JoinError(f"{self.path}: net {net.token} (line {net.line}): {token} is no port")
            return ("port", port)
        owner, suffix = match.groups()
        if suffix.isdigit():
            if owner not in self.by_token:
                raise JoinError(f"{self.path}: net {net.token} (line {net.line}): {token} is a node of no net")
            return ("internal", self.by_token[owner], suffix)
        return ("pin", owner, suffix)


# ============================================================================
# Join
# ============================================================================
class Join:
    def __init__(self, top, top_netlist, partition, partition_netlist, instances):
        self.top = top
        self.partition = partition
        self.instances = instances
        self.scale = partition.capacitance / top.capacitance
        for unit in ("time", "resistance"):
            if abs(getattr(partition, unit) / getattr(top, unit) - 1) > 1e-9:
                raise JoinError(f"{partition.path}: {unit} unit differs from {top.path}")

        self.check_names(top, top_netlist)
        self.check_names(partition, partition_netlist)

        # Partition instances in the top
        self.copies = {}
        for copy, instance in enumerate(instances):
            cell = top_netlist.instances.get(instance)
            if cell != partition.design:
                raise JoinError(f"{top_netlist.path}: instance {instance} is {cell or 'missing'}, "
                                f"not {partition.design}")
            self.copies[instance] = copy
        for name, cell in top_netlist.instances.items():
            if cell == partition.design and name not in self.copies:
                raise JoinError(f"{top_netlist.path}: {partition.design} instance {name} is not joined")

        # Partition net at each port
        self.port_nets = {}
        for net in partition.nets:
            ports = [conn for conn in net.conns if conn[0] == "*P"]
            if len(ports) > 1:
                raise JoinError(f"{partition.path}:{net.line}: net {net.token} reaches {len(ports)} ports, "
                                "and a net through the partition is not joined")
            if ports:
                port = unescape(partition.name(ports[0][1]))
                if port not in partition.ports:
                    raise JoinError(f"{partition.path}:{net.line}: *P {ports[0][1]} is no port")
                self.port_nets[port] = net

        # Partition pins of each top net
        span = max([int(token[1:]) for token in list(top.names) + list(partition.names)] + [0]) + 1
        self.offset = 10 ** len(str(span))
        self.owner = {}
        self.nodes = {}
        self.next_node = {}
        self.joined = {}
        self.unloaded = 0
        for net in top.nets:
            parts = []
            for conn in net.conns:
                copy, port = self.partition_pin(conn[1], net)
                if copy is None:
                    continue
                if conn[0] != "*I":
                    raise JoinError(f"{top.path}:{net.line}: {conn[1]} is not an instance pin")
                if len(conn) == 5 and conn[4] != partition.design:
                    raise JoinError(f"{top.path}:{net.line}: {conn[1]} names cell {conn[4]}, not {partition.design}")
                if net.token not in self.next_node:
                    self.next_node[net.token] = self.largest_suffix(net) + 1
                self.nodes[(copy, "port", port)] = self.allocate(net.token)
                inner = self.port_nets.get(port)
                if inner is None:
                    if partition_netlist.port_used(port):
                        raise JoinError(f"{top.path}:{net.line}: net {top.name(net.token)} reaches "
                                        f"{instances[copy]}:{port}, where the partition SPEF has no net, "
                                        f"though {partition_netlist.path} uses the port")
                    self.unloaded += 1
                    continue
                if (copy, inner.token) in self.owner:
                    raise JoinError(f"{top.path}:{net.line}: {instances[copy]}:{port} joined twice")
                self.owner[(copy, inner.token)] = net.token
                parts.append((copy, inner))
            if parts:
                self.joined[net.token] = parts

        for copy, instance in enumerate(instances):
            for port, inner in self.port_nets.items():
                if (copy, inner.token) not in self.owner:
                    raise JoinError(f"{partition.path}:{inner.line}: net {partition.name(inner.token)} "
                                    f"reaches port {port}, but no top net reaches {instance}:{port}")

    # Every net and instance of a SPEF must be in the level's netlist
    def check_names(self, spef, netlist):
        for name in spef.net_names:
            if name not in netlist.nets:
                raise JoinError(f"{spef.path}: net {name} is not in {netlist.path}")
        for port in spef.ports:
            if port not in netlist.ports:
                raise JoinError(f"{spef.path}: port {port} is not in {netlist.path}")
        for net in spef.nets:
            for conn in net.conns:
                if conn[0] != "*I":
                    continue
                kind, owner, pin = spef.node(conn[1], net)
                if kind != "pin" or unescape(spef.name(owner)) not in netlist.instances:
                    raise JoinError(f"{spef.path}:{net.line}: {conn[1]} of net {spef.name(net.token)} "
                                    f"is no instance pin of {netlist.path}")

    def partition_pin(self, token, net):
        node = self.top.node(token, net)
        if node[0] != "pin":
            return None, None
        owner, pin = node[1], node[2]
        copy = self.copies.get(unescape(self.top.name(owner, net.line)))
        if copy is None:
            return None, None
        if unescape(pin) not in self.partition.ports:
            raise JoinError(f"{self.top.path}:{net.line}: {token}: {self.instances[copy]} has no port {pin}")
        return copy, unescape(pin)

    def largest_suffix(self, net):
        largest = 0
        prefix = net.token + ":"
        for entry in net.caps + net.res:
            for token in entry[:-1]:
                if token.startswith(prefix) and token[len(prefix):].isdigit():
                    largest = max(largest, int(token[len(prefix):]))
        return largest

    def allocate(self, top_net):
        suffix = self.next_node[top_net]
        self.next_node[top_net] = suffix + 1
        return f"{top_net}:{suffix}"

    # ------------------------------------------------------------------------
    # Names in the output
    # ------------------------------------------------------------------------
    def prefixed(self, copy, token):
        if token.startswith("*"):
            return f"*{int(token[1:]) + (copy + 1) * self.offset}"
        return f"{self.instances[copy]}/{token}"

    def top_node(self, token, net):
        copy, port = self.partition_pin(token, net)
        if copy is None:
            return token
        return self.nodes[(copy, "port", port)]

    def partition_node(self, copy, token, net):
        node = self.partition.node(token, net)
        if node[0] == "port":
            key = (copy, "port", node[1])
            if key not in self.nodes:
                raise JoinError(f"{self.partition.path}:{net.line}: port {node[1]} of {self.instances[copy]} "
                                "has no top net")
            return self.nodes[key]
        if node[0] == "internal":
            top_net = self.owner.get((copy, node[1].token))
            if top_net is None:
                return f"{self.prefixed(copy, node[1].token)}:{node[2]}"
            key = (copy, node[1].token, node[2])
            if key not in self.nodes:
                self.nodes[key] = self.allocate(top_net)
            return self.nodes[key]
        return f"{self.prefixed(copy, node[1])}:{node[2]}"

    def value(self, text):
        if self.scale == 1.0:
            return text
        return f"{float(text) * self.scale:.6g}"

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    def write(self, path):
        temporary = f"{path}.partial"
        try:
            with open(temporary, "w") as out:
                self.write_header(out)
                for net in self.top.nets:
                    self.write_net(out, net)
                for copy in range(len(self.instances)):
                    for net in self.partition.nets:
                        if (copy, net.token) not in self.owner:
                            self.write_partition_net(out, copy, net)
        except BaseException:
            if os.path.exists(temporary):
                os.remove(temporary)
            raise
        os.replace(temporary, path)

    def write_header(self, out):
        # The standard asks for every header line, in this order.
        header = dict(self.top.header)
        header["*PROGRAM"] = '"spef_join.py"'
        for keyword in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                        "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            out.write(f"{keyword} {header.get(keyword, chr(34) * 2)}\n")
        out.write("\n*NAME_MAP\n")
        for token, name in self.top.names.items():
            out.write(f"{token} {name}\n")
        for copy, instance in enumerate(self.instances):
            for token, name in self.partition.names.items():
                out.write(f"{self.prefixed(copy, token)} {instance}/{name}\n")
        out.write("\n*PORTS\n")
        for port, direction in self.top.ports.items():
            out.write(f"{port} {direction}\n")
        out.write("\n")

    def write_entries(self, out, conns, caps, res, token, total):
        out.write(f"*D_NET {token} {total}\n*CONN\n")
        out.write("".join(" ".join(conn) + "\n" for conn in conns))
        out.write("*CAP\n")
        out.write("".join(f"{index} {' '.join(entry)}\n" for index, entry in enumerate(caps, 1)))
        out.write("*RES\n")
        out.write("".join(f"{index} {' '.join(entry)}\n" for index, entry in enumerate(res, 1)))
        out.write("*END\n\n")

    def write_net(self, out, net):
        conns = []
        for conn in net.conns:
            if self.partition_pin(conn[1], net)[0] is None:
                conns.append(conn)
        caps = [[self.top_node(token, net) for token in entry[:-1]] + entry[-1:] for entry in net.caps]
        res = [[self.top_node(token, net) for token in entry[:-1]] + entry[-1:] for entry in net.res]
        total = net.total
        parts = self.joined.get(net.token, [])
        for copy, inner in parts:
            for conn in inner.conns:
                if conn[0] == "*I":
                    conns.append([conn[0], self.partition_node(copy, conn[1], inner)] + conn[2:])
            caps += [[self.partition_node(copy, token, inner) for token in entry[:-1]]
                     + [self.value(entry[-1])] for entry in inner.caps]
            res += [[self.partition_node(copy, token, inner) for token in entry[:-1]] + entry[-1:]
                    for entry in inner.res]
        if parts:
            total = f"{float(net.total) + sum(float(inner.total) for copy, inner in parts) * self.scale:.6g}"
        self.write_entries(out, conns, caps, res, net.token, total)

    def write_partition_net(self, out, copy, net):
        conns = [[conn[0], self.partition_node(copy, conn[1], net)] + conn[2:] for conn in net.conns]
        caps = [[self.partition_node(copy, token, net) for token in entry[:-1]] + [self.value(entry[-1])]
                for entry in net.caps]
        res = [[self.partition_node(copy, token, net) for token in entry[:-1]] + entry[-1:] for entry in net.res]
        total = self.value(net.total)
        self.write_entries(out, conns, caps, res, self.prefixed(copy, net.token), total)


# ============================================================================
# Command
# ============================================================================
def main():
    parser = argparse.ArgumentParser(
        description="Join the top's SPEF and a partition's SPEF at the partition pins of each "
                    "instance into one SPEF of the flat design.")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--instance", action="append", required=True,
                        help="partition instance of the top, once for each")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        top = Spef(arguments.top_spef)
        partition = Spef(arguments.partition_spef)
        top_netlist = Netlist(arguments.top_netlist, top.design)
        partition_netlist = Netlist(arguments.partition_netlist, partition.design)
        join = Join(top, top_netlist, partition, partition_netlist, arguments.instance)
        join.write(arguments.out)
    except (JoinError, OSError, ValueError) as error:
        print(f"spef_join: ERROR {error}", file=sys.stderr)
        return 1

    pins = sum(len(parts) for parts in join.joined.values())
    print(f"spef_join: {len(join.joined)} top nets joined with {pins} partition nets, "
          f"{join.unloaded} partition pins without a load inside")
    print(f"spef_join: {len(top.nets)} top nets and {len(partition.nets)} partition nets in each of "
          f"{len(arguments.instance)} instances, capacitance of the partition scaled by {join.scale:.6g}")
    print(f"spef_join: {len(top.nets) + len(arguments.instance) * len(partition.nets) - pins} nets "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
