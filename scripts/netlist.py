import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


@dataclass
class Netlist:
    cells: dict = field(default_factory=dict)        # instance -> cell name
    connections: dict = field(default_factory=dict)  # instance -> {pin: net}
    pins: dict = field(default_factory=dict)         # net -> [(instance, pin)]
    inputs: list = field(default_factory=list)       # port bits
    outputs: list = field(default_factory=list)
    aliases: list = field(default_factory=list)      # (net, net) from assign statements


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def net_name(words):
    """A net or a bit of a bus; constants, concatenations and empty pins give None."""
    if not words or "'" in words[0] or words[0] == "{":
        return None
    name = plain(words[0])
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{name}[{words[2]}]"
    return name if len(words) == 1 else None


def port_bits(words):
    names = words[1:]
    bits = None
    if names and names[0] == "[":
        high, low = int(names[1]), int(names[3])
        names = names[5:]
        bits = range(min(high, low), max(high, low) + 1)
    result = []
    for name in names:
        if name == ",":
            continue
        if bits is None:
            result.append(plain(name))
        else:
            result.extend(f"{plain(name)}[{bit}]" for bit in bits)
    return result


def read_netlist(path, top):
    with open(path) as handle:
        words = tokens(handle.read())
    netlist = Netlist()
    index = 0
    inside = False
    while index < len(words):
        word = words[index]
        if not inside:
            if word == "module" and plain(words[index + 1]) == top:
                inside = True
            index += 1
            continue
        if word == "endmodule":
            break
        end = words.index(";", index)
        statement = words[index:end]
        index = end + 1
        kind = statement[0]
        if kind == "input":
            netlist.inputs.extend(port_bits(statement))
        elif kind in ("output", "inout"):
            netlist.outputs.extend(port_bits(statement))
        elif kind == "assign":
            equal = statement.index("=")
            netlist.aliases.append((net_name(statement[1:equal]), net_name(statement[equal + 1:])))
        elif kind in ("wire", "reg", "supply0", "supply1", "module"):
            continue
        else:
            instance = plain(statement[1])
            netlist.cells[instance] = kind
            connections = netlist.connections.setdefault(instance, {})
            position = 3
            while position < len(statement):
                if statement[position] != ".":
                    position += 1
                    continue
                pin = statement[position + 1]
                close = position + 3
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    close += 1
                net = net_name(statement[position + 3:close - 1])
                if net:
                    connections[pin] = net
                    netlist.pins.setdefault(net, []).append((instance, pin))
                position = close
    if not inside:
        sys.exit(f"{path}: no module {top}")
    return netlist
