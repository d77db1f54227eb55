#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 9
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


def read_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                directions[module] = {}
                continue
            found = re.match(r"\s*(input|output)\b(.*?);", line)
            if module and found:
                for pin in re.sub(r"\[.*?\]|\bwire\b|\breg\b", " ", found.group(2)).split(","):
                    if pin.strip():
                        directions[module][pin.strip()] = found.group(1)
    return directions


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("no module %s in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]

    # Escaped names end at white space and may hold dots and brackets.
    instances = []
    for statement in body.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", found.group(3))}
        instances.append((found.group(1), found.group(2).strip(), pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their lengths as plusargs.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the standard cells")
    parser.add_argument("--top", default="width_gap_checker")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.cells)
    instances = read_netlist(arguments.netlist, arguments.top)

    # LOADS AND SCAN FLOPS
    loads = defaultdict(list)
    scan_flops = {}
    outputs = {}
    for cell, name, pins in instances:
        outputs[name] = [net for pin, net in pins.items() if directions.get(cell, {}).get(pin) == "output"]
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "input":
                loads[net].append((cell, name, pin))
        if SCAN_FLOP.match(cell):
            scan_flops[name] = pins

    # CHAIN TRACE
    # From scan_in[i] through buffers and inverters to the next scan data pin, until scan_out[i].
    def next_stage(net):
        targets = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                targets.append(("port", net, inversions))
            for cell, name, pin in loads.get(net, []):
                if pin == "SCD" and name in scan_flops:
                    targets.append(("flop", name, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    frontier.append((outputs[name][0], inversions + bool(INVERTER.match(cell))))
        return targets

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        length = 0
        inversions = 0
        while True:
            targets = next_stage(net)
            if len(targets) != 1:
                print("chain %d: %d scan loads on %s after %d flops" % (chain, len(targets), net, length))
                length = 0
                break
            kind, target, added = targets[0]
            inversions += added
            if kind == "port":
                if target != "scan_out[%d]" % chain or inversions % 2:
                    print("chain %d: reaches %s after %d flops, %d inversions" % (chain, target, length, inversions))
                    length = 0
                break
            if target in chained:
                print("chain %d: %s is on a chain already" % (chain, target))
                length = 0
                break
            chained.add(target)
            length += 1
            net = scan_flops[target].get("Q", "")
        print("chain %d: %d flops" % (chain, length))
        lengths.append(length)
    print("%d scan flops, %d on the traced chains" % (len(scan_flops), sum(lengths)))

    with open(arguments.output, "w") as output:
        output.write("+scan_flops=%d\n" % len(scan_flops))
        for chain, length in enumerate(lengths):
            output.write("+chain_length%d=%d\n" % (chain, length))


if __name__ == "__main__":
    main()
