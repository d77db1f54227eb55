#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from spare_reach import transition, transition_tables  # noqa: E402


# Far-end transition of a base net with a branch of the given length, joined at the net's far end:
# the driver's own transition at the added load, with the base wire's measured degradation, the
# branch behind all of the base wire's resistance, and the branch's own Elmore delay.
def far_transition(tables, net, branch, arguments):
    ratio = arguments.capacitance_ratio
    branch_capacitance = arguments.capacitance * branch * 1e-3 + arguments.pins
    near = transition(tables, net["input"], net["load"] * ratio + branch_capacitance)
    base_near = transition(tables, net["input"], net["load"])
    degradation = math.sqrt(max(0.0, net["worst"] ** 2 - base_near ** 2)) * ratio
    base_resistance = arguments.resistance * net["length"]
    branch_resistance = arguments.resistance * branch
    elmore = (base_resistance * branch_capacitance
              + branch_resistance * (arguments.capacitance * branch * 1e-3 / 2.0 + arguments.pins)) * 1e-3
    return math.hypot(near, degradation + math.log(9.0) * elmore)


def main():
    parser = argparse.ArgumentParser(description="wire that each base net's driver has to spare under a transition limit")
    parser.add_argument("drivers", help="lines of net, driver cell, input transition (ns), load (pF), "
                                        "worst pin transition (ns), routed length (um)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--limit", type=float, default=1.1)
    parser.add_argument("--capacitance-ratio", type=float, default=1.12,
                        help="sign-off's extracted capacitance over the flow's")
    parser.add_argument("--capacitance", type=float, default=0.209, help="fF/um of a new branch")
    parser.add_argument("--resistance", type=float, default=1.40, help="ohm/um")
    parser.add_argument("--pins", type=float, default=0.005, help="pin load of the new reads, pF")
    arguments = parser.parse_args()

    liberty = open(arguments.liberty).read()
    tables = {}
    with open(arguments.drivers) as lines:
        for line in lines:
            if not line.strip():
                continue
            name, cell, input_transition, load, worst, length = line.split()
            if cell == "port":
                print(name, "-")
                continue
            if cell not in tables:
                tables[cell] = transition_tables(liberty, cell)
            net = {"input": float(input_transition), "load": float(load), "worst": float(worst), "length": float(length)}
            branch = 0
            while branch < 2000 and far_transition(tables[cell], net, branch + 5, arguments) <= arguments.limit:
                branch += 5
            print(name, branch)


if __name__ == "__main__":
    main()
