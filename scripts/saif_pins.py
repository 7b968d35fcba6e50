"""Turns Verilator's net activity of a gate-level run into pin activity for OpenSTA.

Verilator writes one entry per net of the netlist's top and none for the pins of
inlined cells, while OpenSTA's read_saif annotates pins only. Every pin on a net
gets that net's toggles and high time. Verilator counts T0 from time zero, so the
window's own duration is set here. Names that OpenSTA's SAIF reader cannot take
(a '/' or other characters outside its identifier syntax) go to a Tcl file of
set_power_activity commands instead.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
SAIF_ID = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*$")
NET_LINE = re.compile(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Returns the pins on each net as {net: [(instance, pin)]}, the top's ports and aliases."""
    with open(path) as handle:
        words = tokens(handle.read())
    pins = {}
    ports = []
    aliases = []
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
        if statement[0] in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                names = names[5:]
                width = abs(high - low) + 1
                bits = range(min(high, low), max(high, low) + 1)
            for name in names:
                if name == ",":
                    continue
                if width == 1:
                    ports.append(plain(name))
                else:
                    ports.extend(f"{plain(name)}[{bit}]" for bit in bits)
        elif statement[0] == "assign":
            equal = statement.index("=")
            aliases.append((net_name(statement[1:equal]), net_name(statement[equal + 1:])))
        elif statement[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        else:
            instance = plain(statement[1])
            position = 3
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    close = position + 3
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(statement[close], 0)
                        close += 1
                    net = net_name(statement[position + 3:close - 1])
                    if net:
                        pins.setdefault(net, []).append((instance, pin))
                    position = close
                else:
                    position += 1
    if not inside:
        sys.exit(f"saif_pins: no module {top} in {path}")
    return pins, ports, aliases


def net_name(words):
    """A net or a bit of a bus; constants, concatenations and empty pins give None."""
    if not words or "'" in words[0] or words[0] == "{":
        return None
    name = plain(words[0])
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{name}[{words[2]}]"
    return name if len(words) == 1 else None


def read_saif(path, scope):
    """Net activity in the scope as {net: (high_time, toggles)}, and the file's duration."""
    activity = {}
    duration = None
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append("(NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] == "(NET" and stack[:-1] == scope:
                match = NET_LINE.match(line)
                if match:
                    activity[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return activity, duration


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist in the run, with '/'")
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--end-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    pins, ports, aliases = read_netlist(options.netlist, options.top)
    activity, file_end = read_saif(options.saif, options.scope.split("/"))
    if file_end != options.end_ps:
        sys.exit(f"saif_pins: {options.saif} ends at {file_end} ps, not at the window's end {options.end_ps} ps")
    duration = options.end_ps - options.start_ps

    # ALIASES
    # An assign joins two names of one net, of which the run traces one
    for left, right in aliases:
        if left and right:
            known = left if left in activity else right
            if known in activity:
                activity.setdefault(left, activity[known])
                activity.setdefault(right, activity[known])
                for name in (left, right):
                    if name != known:
                        pins.setdefault(known, []).extend(pins.pop(name, []))

    # PIN ACTIVITY
    by_instance = {}
    fallback = []
    missing = 0
    annotated = 0
    for net, net_pins in pins.items():
        if net not in activity:
            missing += len(net_pins)
            continue
        high, toggles = activity[net]
        if high > duration:
            sys.exit(f"saif_pins: net {net} is high {high} ps in a window of {duration} ps")
        for instance, pin in net_pins:
            annotated += 1
            if SAIF_ID.match(instance):
                by_instance.setdefault(instance, []).append((pin, high, toggles))
            else:
                fallback.append((f"{instance}/{pin}", high, toggles))
    top_ports = []
    for port in ports:
        if port in activity:
            high, toggles = activity[port]
            top_ports.append((port, high, toggles))

    def entry(name, high, toggles):
        return f"({escaped(name)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))\n"

    with open(options.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write(f'(DESIGN "{options.top}")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n')
        out.write(f"(INSTANCE {options.top}\n(NET\n")
        for port in top_ports:
            out.write(entry(*port))
        out.write(")\n")
        for instance, instance_pins in by_instance.items():
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin in instance_pins:
                out.write(entry(*pin))
            out.write("))\n")
        out.write("))\n")

    # The hierarchy divider in such a name is escaped for the flat netlist
    seconds = duration * 1e-12
    with open(options.tcl, "w") as out:
        for path, high, toggles in fallback:
            instance, pin = path.rsplit("/", 1)
            name = instance.replace("/", "\\/") + "/" + pin
            out.write(f"set_power_activity -pins [get_pins {{{name}}}] -density {toggles / seconds:.6g} "
                      f"-duty {high / duration:.6f}\n")

    print(f"saif_pins: {len(activity)} nets traced, {annotated} pins annotated "
          f"({len(fallback)} by Tcl), {missing} pins on nets without activity, "
          f"{len(top_ports)} ports, window {duration} ps")


if __name__ == "__main__":
    main()
