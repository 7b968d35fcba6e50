import argparse
import re
import sys

from netlist import read_netlist

SAIF_ID = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*$")
NET_LINE = re.compile(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$")


# Verilator writes the nets of the netlist's top and no pins of the cells
# that it inlines, while OpenSTA's read_saif annotates pins only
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
    parser.add_argument("--least-share", type=float, default=95.0, help="pins annotated, in percent")
    options = parser.parse_args()

    netlist = read_netlist(options.netlist, options.top)
    pins = netlist.pins
    ports = netlist.inputs + netlist.outputs
    aliases = netlist.aliases
    activity, file_end = read_saif(options.saif, options.scope.split("/"))
    if file_end != options.end_ps:
        sys.exit(f"saif_pins: {options.saif} ends at {file_end} ps, not at the window's end {options.end_ps} ps")

    # WINDOW
    # Verilator counts T0 from time zero whenever the dump opened, so T0 is
    # taken again over the window. A net that is high when the dump opens
    # shows one toggle too many, which is left in over thousands of cycles.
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
    # Every pin on a net takes the net's toggles and high time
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

    # NAMES OUTSIDE THE SAIF SYNTAX
    # OpenSTA's SAIF reader splits a name at '/' and takes no other
    # character outside its identifiers, so such pins are set in Tcl. The
    # divider is escaped there for the flat netlist, and density counts in
    # transitions per user time unit.
    seconds = duration * 1e-12
    with open(options.tcl, "w") as out:
        for path, high, toggles in fallback:
            instance, pin = path.rsplit("/", 1)
            name = re.sub(r"([\[\]/])", r"\\\1", instance) + "/" + pin
            out.write(f"set_power_activity -pins [get_pins {{{name}}}] "
                      f"-density [expr {{{toggles / seconds:.6e} * [sta::time_ui_sta 1.0]}}] "
                      f"-duty {high / duration:.6f}\n")

    share = 100.0 * annotated / max(annotated + missing, 1)
    print(f"saif_pins: {len(activity)} nets traced, {annotated} pins annotated ({share:.1f}%, "
          f"{len(fallback)} by Tcl), {missing} pins on nets without activity, "
          f"{len(top_ports)} ports, window {duration} ps")
    if share < options.least_share:
        sys.exit(f"saif_pins: FAIL only {share:.1f}% of the pins have activity, {options.least_share}% needed")


if __name__ == "__main__":
    main()
