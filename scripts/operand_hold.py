import argparse
import json
import re
import sys
from collections import Counter

from netlist import read_netlist

# UNITS
# Each multiplier of the display path with the registers that feed it and
# the stage whose valid says that those registers hold a pixel
UPSAMPLER = "u_display_path.u_upsampler"
DISPLAY_VALID = "u_display_path.valid[{stage}]"
LANE = "u_display_path.g_lane[{lane}].u_division_lane"
LANE_VALID = LANE + ".valid[{stage}]"
INTERPOLATOR = "u_display_path.g_lane[{lane}].u_interpolator"
INTERPOLATOR_VALID = INTERPOLATOR + ".valid{stage}"
STREAM_VALID = "u_stream_timing.pix1_valid"
CHANNELS = ("red", "green", "blue")

# Every seed lies in 514 .. 1016, so bit 9 is one and synthesis drops its flop
CONSTANT_BITS = {"seed8[9]", "seed10[9]"}


def register(module, name, width, low=0):
    return [f"{module}.{name}[{bit}]" for bit in range(low, low + width)]


def units():
    result = [{
        "name": "horizontal products",
        "module": UPSAMPLER,
        "stage": 2,
        "bits": sum((register(UPSAMPLER, name, 10) for name in ("code_a", "code_b", "code_c", "code_d")), [])
        + register(UPSAMPLER, "pair_offset", 3),
    }]
    for lane in range(2):
        interpolator = INTERPOLATOR.format(lane=lane)
        division = LANE.format(lane=lane)
        result.append({
            "name": f"lane {lane} vertical products",
            "module": interpolator,
            "stage": 4,
            "bits": register(interpolator, "top4", 15) + register(interpolator, "bottom4", 15)
            + register(interpolator, "offset_v4", 4),
        })
        result.append({
            "name": f"lane {lane} reciprocal, m y0",
            "module": division,
            "stage": 8,
            "bits": register(division, "mantissa8", 11) + register(division, "seed8", 10),
        })
        result.append({
            "name": f"lane {lane} reciprocal, y0 t",
            "module": division,
            "stage": 10,
            "bits": register(division, "correction10", 16) + register(division, "seed10", 10),
        })
        for channel, colour in enumerate(CHANNELS):
            result.append({
                "name": f"lane {lane} {colour} product",
                "module": division,
                "stage": 12,
                "bits": register(division, "reciprocal12", 16) + register(division, "pixel12", 12, 12 * channel),
            })
    return result


def valid_candidates(module, stage):
    """The valid chains of the display path, the interpolators and the lanes
    are one chain, so synthesis keeps one flop per stage under one of their
    names. The module's own name comes first."""
    names = [DISPLAY_VALID.format(stage=stage)]
    for lane in range(2):
        names.append(LANE_VALID.format(lane=lane, stage=stage))
        names.append(INTERPOLATOR_VALID.format(lane=lane, stage=stage))
    if stage == 1:
        names.append(STREAM_VALID)
    return sorted(names, key=lambda name: not name.startswith(module + "."))


# NETLIST COPY
def copy_netlist(options):
    models = set()
    for path in options.models:
        with open(path) as handle:
            models.update(re.findall(r"^\s*module\s+\\?([A-Za-z0-9_$]+)", handle.read(), re.M))
    if not models:
        sys.exit("operands: FAIL no cell models read")
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    dropped = Counter()
    unknown = Counter()
    with open(options.source) as source, open(options.out, "w") as out:
        for line in source:
            match = instance.match(line)
            if match and match.group(1) not in models and match.group(1) not in ("module", "input", "output", "wire"):
                if line.rstrip().endswith("();"):
                    dropped[match.group(1)] += 1
                    continue
                unknown[match.group(1)] += 1
            out.write(line)
    if unknown:
        for name, count in sorted(unknown.items()):
            print(f"operands: FAIL {count} instances of {name}, which has pins but no model")
        sys.exit(1)
    print(f"operands: {options.out} from {options.source}, without {sum(dropped.values())} "
          f"physical cells of {len(dropped)} kinds")


# PROBES
def flop_index(netlist):
    index = {}
    for name, pins in netlist.connections.items():
        if "CLK" not in pins or "$" not in name:
            continue
        if "QN" in pins:
            index[name.split("$")[0]] = (name, "QN")
        elif "Q" in pins:
            index[name.split("$")[0]] = (name, "Q")
    return index


def reference(instance, pin):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", instance):
        return f"bench.dut.{instance}.{pin}"
    return f"bench.dut.\\{instance} .{pin}"


def find_operands(netlist, path):
    """Every unit with its operand flops and its stage valid flop, and the
    lines that say what is missing."""
    flops = flop_index(netlist)
    found_units = []
    failures = []
    for unit in units():
        found = []
        for bit in unit["bits"]:
            if bit in flops:
                found.append(flops[bit])
            elif bit.rsplit(".", 1)[1] not in CONSTANT_BITS:
                failures.append(f"operands: FAIL operand register {bit} of {unit['name']} not found in {path}")
        candidates = valid_candidates(unit["module"], unit["stage"])
        valid = next((name for name in candidates if name in flops), None)
        if valid is None:
            failures.append(f"operands: FAIL no valid of stage {unit['stage']} for {unit['name']} in {path} "
                            f"(looked for {', '.join(candidates)})")
        elif found:
            found_units.append(dict(unit, flops=found, valid=valid, valid_flop=flops[valid],
                                    constant=len(unit["bits"]) - len(found)))
    return flops, found_units, failures


def write_probes(options):
    netlist = read_netlist(options.netlist, options.top)
    _, found_units, failures = find_operands(netlist, options.netlist)
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    width = max(len(unit["flops"]) for unit in found_units)
    lines = []
    for number, unit in enumerate(found_units):
        operands = ", ".join(reference(*flop) for flop in reversed(unit["flops"]))
        valid_instance, valid_pin = unit["valid_flop"]
        level = reference(valid_instance, valid_pin)
        lines.append(f"assign operands[{number}] = WIDTH'({{{operands}}});")
        lines.append(f"assign stage_valid[{number}] = {'!' if valid_pin == 'QN' else ''}{level};")
        print(f"operands: {unit['name']}: {len(unit['flops'])} operand flops, stage valid {unit['valid']}")
    with open(options.out, "w") as out:
        out.write(f"localparam int UNITS = {len(found_units)};\n")
        out.write(f"localparam int WIDTH = {width};\n\n")
        out.write("logic [WIDTH-1:0] operands [UNITS];\n")
        out.write("logic [UNITS-1:0] stage_valid;\n\n")
        out.write("\n".join(lines) + "\n")
    table = [{"name": unit["name"], "stage": unit["stage"], "bits": len(unit["flops"]), "valid": unit["valid"],
              "constant": unit["constant"]} for unit in found_units]
    with open(options.units, "w") as out:
        json.dump({"netlist": options.source, "units": table}, out, indent=1)
    print(f"operands: {len(table)} units, {sum(unit['bits'] for unit in table)} operand flops in {options.out}")


# GATES
# Every operand flop must be clocked through a clock gate whose enable is
# the valid of the stage before, so that a gate tied open, which no
# activity shows, is still seen
DRIVERS = ("Y", "QN", "Q", "GCLK")


def driver(netlist, net):
    for instance, pin in netlist.pins.get(net, []):
        if pin in DRIVERS:
            return instance, pin
    return None, None


def through_buffers(netlist, net):
    """The first cell ahead of a net that is not a buffer or an inverter,
    with its output pin and the number of inverters passed."""
    inversions = 0
    while True:
        instance, pin = driver(netlist, net)
        if instance is None:
            return None, net, inversions
        cell = netlist.cells[instance]
        if not cell.startswith(("BUF", "INV", "HB")):
            return instance, pin, inversions
        inversions += cell.startswith("INV")
        net = netlist.connections[instance].get("A")


def check_gates(options):
    netlist = read_netlist(options.netlist, options.top)
    flops, found_units, failures = find_operands(netlist, options.netlist)
    traced = set()
    for unit in found_units:
        gates = set()
        for instance, _ in unit["flops"]:
            gate, pin, _ = through_buffers(netlist, netlist.connections[instance].get("CLK"))
            if gate is None or pin != "GCLK":
                failures.append(f"operands: FAIL {instance} of {unit['name']} is not behind a clock gate")
            else:
                gates.add(gate)
        expected = valid_candidates(unit["module"], unit["stage"] - 1)
        valid_flops = {flops[name][0]: name for name in expected if name in flops}
        enables = set()
        for gate in sorted(gates):
            pins = netlist.connections[gate]
            if "SE" not in pins:
                failures.append(f"operands: FAIL the test enable of {gate} ({unit['name']}) is tied to a constant")
            if "ENA" not in pins:
                failures.append(f"operands: FAIL the enable of {gate} ({unit['name']}) is tied to a constant")
                continue
            source, pin, inversions = through_buffers(netlist, pins["ENA"])
            inversions += pin == "QN"
            if source not in valid_flops:
                failures.append(f"operands: FAIL the enable of {gate} ({unit['name']}) comes from {source or pin}, "
                                f"not from the valid of stage {unit['stage'] - 1}")
            elif inversions % 2:
                failures.append(f"operands: FAIL the enable of {gate} ({unit['name']}) is the inverted valid")
            else:
                enables.add(valid_flops[source])
        traced |= gates
        print(f"operands: {unit['name']}: {len(unit['flops'])} flops behind {', '.join(sorted(gates)) or 'no gate'}, "
              f"enabled by {', '.join(sorted(enables)) or 'no valid'}")
    with open(options.out, "w") as out:
        json.dump({"gates": len(traced), "failures": failures}, out, indent=1)
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    print(f"operands: every operand flop of {len(found_units)} units is behind one of {len(traced)} gates "
          f"enabled by the valid of the stage before")


# REPORT
def read_counts(path, count):
    counts = {}
    passed = False
    period = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OPERANDS"] and len(words) == 7:
                counts[int(words[1])] = [int(word) for word in words[2:]]
            elif line.startswith("BENCH PASS"):
                passed = True
            elif line.startswith("case ") and (match := re.search(r"clk_pix (\d+) ps", line)):
                period = int(match.group(1))
    return passed, period, [counts.get(number) for number in range(count)]


def report(options):
    with open(options.units) as handle:
        design = json.load(handle)
    table = design["units"]
    failures = []
    rows = []
    live = Counter()
    periods = []
    for run, log in options.run:
        passed, period, counts = read_counts(log, len(table))
        periods.append(f"{period} ps" if period else "no period")
        if not passed:
            failures.append(f"operands: FAIL the bench does not pass run {run}, see {log}")
        for unit, count in zip(table, counts):
            if count is None:
                failures.append(f"operands: FAIL run {run} reports no counts for {unit['name']}, see {log}")
                continue
            cycles, empty, empty_toggles, pixel_cycles, pixel_toggles = count
            if empty == 0:
                failures.append(f"operands: FAIL run {run} has no cycle without a pixel at stage {unit['stage']}")
            if empty_toggles:
                failures.append(f"operands: FAIL {unit['name']}: {empty_toggles} operand toggles "
                                f"in cycles without a pixel in run {run}")
            live[unit["name"]] += pixel_toggles
            rows.append([run, unit["name"], str(unit["bits"]), str(cycles), str(empty), str(empty_toggles),
                         str(pixel_toggles)])
    for unit in table:
        if live[unit["name"]] == 0:
            failures.append(f"operands: FAIL the operands of {unit['name']} never toggle, so the probes see no activity")

    header = ["run", "unit", "operand bits", "cycles observed", "cycles without a pixel",
              "toggles in those cycles", "toggles with a pixel"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    if len(set(periods)) > 1:
        periods = [f"{period} ({run})" for period, (run, _) in zip(periods, options.run)]
    lines = [f"Operand hold on {design['netlist']}, bench runs {' and '.join(run for run, _ in options.run)} "
             f"at a clk_pix period of {', '.join(sorted(set(periods)))}", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    constant = sum(unit["constant"] for unit in table)
    if constant:
        lines += ["", f"{constant} operand bits (seed bit 9) are constant in the netlist and have no flop."]
    try:
        with open(options.gates) as handle:
            gates = json.load(handle)
    except (OSError, ValueError):
        gates = None
    if gates is None:
        failures.append(f"operands: FAIL no gate trace in {options.gates}")
    elif gates["failures"]:
        failures.append(f"operands: FAIL the gate trace finds {len(gates['failures'])} faults")
        lines += ["", f"The gate trace finds {len(gates['failures'])} faults."]
    else:
        lines += ["", f"Every operand flop is clocked through one of {gates['gates']} clock gates, "
                  "each enabled by the valid of the stage before."]
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("operands:")
    print("\n".join(lines))
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    print(f"operands: PASS no operand toggles without a pixel in {len(table)} units, table in {options.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("netlist", help="copy a netlist without the physical cells that have no model")
    copy.add_argument("source")
    copy.add_argument("out")
    copy.add_argument("--models", nargs="+", required=True)
    probes = commands.add_parser("probes", help="find the operand and valid flops and write their probes")
    probes.add_argument("--netlist", required=True)
    probes.add_argument("--source", required=True, help="the netlist that the record names")
    probes.add_argument("--top", required=True)
    probes.add_argument("--out", required=True)
    probes.add_argument("--units", required=True)
    gates = commands.add_parser("gates", help="trace every operand flop to its clock gate and the gate to its valid")
    gates.add_argument("--netlist", required=True)
    gates.add_argument("--top", required=True)
    gates.add_argument("--out", required=True)
    summary = commands.add_parser("report", help="count the toggles of every run and write the table")
    summary.add_argument("--units", required=True)
    summary.add_argument("--gates", required=True, help="the result of the gate trace")
    summary.add_argument("--run", nargs=2, action="append", metavar=("NAME", "LOG"), required=True)
    summary.add_argument("--out", required=True)
    options = parser.parse_args()
    actions = {"netlist": copy_netlist, "probes": write_probes, "gates": check_gates, "report": report}
    actions[options.command](options)


if __name__ == "__main__":
    main()
