import argparse
import re
import sys

from netlist import read_netlist

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"(INVx|CKINVDCx)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_")


def clock_port(netlist, net, drivers):
    """The input port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in netlist.inputs:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell = netlist.cells[driver]
        if CLOCK_GATE.match(cell):
            net = netlist.connections[driver].get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.connections[driver].get("A")
        else:
            return None
    return None


def next_stage(netlist, net, chain_out):
    """The scan inputs or the chain's output reached from a net, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net == chain_out:
            found.append((None, inversions))
        for instance, pin in netlist.pins.get(net, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((instance, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = netlist.connections[instance].get("Y")
                if output:
                    pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return found


# A chain runs from scan_in[i] through scan flops, SI to QN, and the
# buffers and inverters between them, to scan_out[i]
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlist = read_netlist(options.netlist, options.top)
    drivers = {}
    for instance, connections in netlist.connections.items():
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in connections:
                drivers[connections[pin]] = instance

    # A spare flop whose clock still hangs on its set's tie net holds no
    # state of the design and stays off the chains. An ECO that uses one
    # stitches it into a chain, and it counts from then on.
    spare_flops = {
        instance
        for instance, cell in netlist.cells.items()
        if SCAN_FLOP.match(cell)
        and instance.startswith("spare_")
        and (netlist.connections[instance].get("CLK") or "").startswith("spare_tie_")
    }
    scan_flops = {instance for instance, cell in netlist.cells.items() if SCAN_FLOP.match(cell)} - spare_flops
    visited = set()
    rows = []
    errors = []
    for index in range(options.chains):
        chain_in = f"scan_in[{index}]"
        chain_out = f"scan_out[{index}]"
        if chain_in not in netlist.inputs or chain_out not in netlist.outputs:
            errors.append(f"chain {index}: no port {chain_in} or {chain_out}")
            continue
        net = chain_in
        length = 0
        inversions = 0
        clocks = set()
        while True:
            found = next_stage(netlist, net, chain_out)
            if len(found) != 1:
                where = f"after flop {length}" if length else "at its input"
                errors.append(f"chain {index}: {len(found)} successors {where} (net {net})")
                break
            flop, stage_inversions = found[0]
            inversions += stage_inversions
            if flop is None:
                rows.append((index, length, inversions % 2, ",".join(sorted(clocks))))
                break
            if flop in visited:
                errors.append(f"chain {index}: flop {flop} is on a chain already")
                break
            visited.add(flop)
            length += 1
            inversions += 1
            clocks.add(str(clock_port(netlist, netlist.connections[flop].get("CLK"), drivers)))
            net = netlist.connections[flop].get("QN")
            if net is None:
                errors.append(f"chain {index}: flop {flop} drives nothing")
                break

    with open(options.out, "w") as out:
        for index, length, inverted, clocks in rows:
            out.write(f"{index} {length} {inverted}\n")

    print(f"chain: traced on {options.netlist}")
    print(f"{'chain':>5}  {'flops':>5}  {'inverted':>8}  clock")
    for index, length, inverted, clocks in rows:
        print(f"{index:>5}  {length:>5}  {'yes' if inverted else 'no':>8}  {clocks}")
    left = len(scan_flops - visited)
    print(f"scan flops: {len(scan_flops)}, on chains {len(visited)}, off chains {left}; spare flops apart: {len(spare_flops)}")
    for row in rows:
        if "," in row[3] or row[3] == "None":
            errors.append(f"chain {row[0]}: flops on clocks {row[3]}")
    if left:
        errors.append(f"{left} scan flops on no chain")
    for error in errors:
        print(f"FAIL {error}")
    if errors or len(rows) != options.chains:
        sys.exit(1)


if __name__ == "__main__":
    main()
