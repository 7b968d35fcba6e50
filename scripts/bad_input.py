import argparse
import re
import sys


def tie_pin(options):
    with open(options.source) as handle:
        text = handle.read()
    escaped = re.escape(options.instance)
    instance = re.search(r"(?:^|\s)\\?" + escaped + r"\s*\(", text)
    if not instance:
        sys.exit(f"bad_input: no instance {options.instance} in {options.source}")
    end = text.index(";", instance.end())
    body = text[instance.end():end]
    pin = re.compile(r"\.\s*" + options.pin + r"\s*\(([^()]*)\)")
    if not pin.search(body):
        sys.exit(f"bad_input: {options.instance} has no pin {options.pin}")
    body = pin.sub(f".{options.pin}({options.value})", body, count=1)
    with open(options.out, "w") as handle:
        handle.write(text[:instance.end()] + body + text[end:])
    print(f"bad_input: {options.instance}/{options.pin} tied to {options.value} in {options.out}")


def stimulus_bit(options):
    count = 0
    with open(options.source) as source, open(options.out, "w") as out:
        for line in source:
            time, vector = line.split()
            value = int(vector, 16)
            if options.value:
                value |= 1 << options.bit
            else:
                value &= ~(1 << options.bit)
            out.write(f"{time} {value:0{len(vector)}x}\n")
            count += 1
    print(f"bad_input: bit {options.bit} held at {options.value} in {count} vectors of {options.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tie = commands.add_parser("tie-pin", help="tie one pin of one instance of a structural netlist to a constant")
    tie.add_argument("source")
    tie.add_argument("out")
    tie.add_argument("instance")
    tie.add_argument("pin")
    tie.add_argument("value")
    bit = commands.add_parser("stimulus-bit", help="hold one bit of every recorded input vector")
    bit.add_argument("source")
    bit.add_argument("out")
    bit.add_argument("bit", type=int)
    bit.add_argument("value", type=int)
    options = parser.parse_args()
    if options.command == "tie-pin":
        tie_pin(options)
    else:
        stimulus_bit(options)


if __name__ == "__main__":
    main()
