import argparse
import bisect
import collections
import math
import re
import statistics
import sys

SPARE_KINDS = ["nor2_1", "xor2_1", "a21oi_1", "nand2_1", "inv_1", "mux2_1", "sdfrbpq_1", "buf_4"]


# ROUTED LENGTHS
def routed_lengths(path):
    lengths = collections.defaultdict(float)
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    units = 1000
    net = None
    in_nets = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                segment = re.search(r"(?:ROUTED|NEW)\s+\S+\s+(.*)", text)
                if segment and net:
                    last = None
                    for x, y in point.findall(segment.group(1)):
                        if last is None:
                            last = (int(x), int(y))
                            continue
                        here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        lengths[net] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
                        last = here
    return lengths


# EXTRACTED NETS
def extracted_nets(path):
    capacitance = {}
    resistance = collections.defaultdict(float)
    names = {}
    farads = 1.0
    net = None
    section = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                farads = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "names"
            elif section == "names" and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1].replace("\\", ""))
                capacitance[net] = float(fields[2]) * farads
                section = None
            elif fields[0] == "*RES":
                section = "resistance"
            elif fields[0] in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "resistance" and net and len(fields) >= 4:
                resistance[net] += float(fields[3])
    return capacitance, resistance


# LIBERTY TABLES
def cell_text(liberty, cell):
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, liberty).start()
    depth = 0
    for index in range(liberty.index("{", start), len(liberty)):
        if liberty[index] == "{":
            depth += 1
        elif liberty[index] == "}":
            depth -= 1
            if depth == 0:
                return liberty[start:index]
    raise ValueError("unterminated cell " + cell)


def template_indices(liberty, name):
    body = re.search(r"lu_table_template\s*\(\s*\"?%s\"?\s*\)\s*\{(.*?)\}" % name, liberty, re.S).group(1)
    return [[float(value) for value in re.search(key + r'\s*\(\s*"([^"]*)"', body).group(1).split(",")]
            for key in ("index_1", "index_2")]


def interpolate(xs, ys, x):
    index = max(1, min(len(xs) - 1, bisect.bisect_left(xs, x)))
    return ys[index - 1] + (ys[index] - ys[index - 1]) * (x - xs[index - 1]) / (xs[index] - xs[index - 1])


def transition_tables(liberty, cell):
    tables = []
    text = cell_text(liberty, cell)
    for kind in ("rise_transition", "fall_transition"):
        for match in re.finditer(kind + r"\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
            body = match.group(2)
            indices = template_indices(liberty, match.group(1))
            for position, key in enumerate(("index_1", "index_2")):
                found = re.search(key + r'\s*\(\s*"([^"]*)"', body)
                if found:
                    indices[position] = [float(value) for value in found.group(1).split(",")]
            values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
            tables.append((indices[0], indices[1], rows))
    return tables


def transition(tables, input_transition, load):
    """Worst output transition of any arc, in ns, at a load in pF."""
    worst = 0.0
    for slews, loads, rows in tables:
        column = [interpolate(slews, [row[j] for row in rows], input_transition) for j in range(len(loads))]
        worst = max(worst, interpolate(loads, column, load))
    return worst


# Far-end transition of a driver on a uniform wire with its loads at the end: the driver's own
# transition combined with ln 9 times the wire's Elmore delay.
def reach(tables, capacitance, resistance, pins, input_transition, limit):
    longest = 0
    for length in range(0, 6000, 10):
        wire = capacitance * length
        near = transition(tables, input_transition, wire + pins)
        elmore = resistance * length * (wire / 2.0 + pins) * 1e-3
        if math.hypot(near, math.log(9.0) * elmore) > limit:
            break
        longest = length
    return longest


def main():
    parser = argparse.ArgumentParser(description="wire per micron in an extraction, and how far each spare kind drives")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--min-length", type=float, default=500.0)
    parser.add_argument("--pins", type=float, default=0.02, help="pin load at the far end, pF")
    parser.add_argument("--input-transition", type=float, default=0.33)
    parser.add_argument("--limits", default="1.2,1.0")
    arguments = parser.parse_args()

    lengths = routed_lengths(arguments.layout)
    capacitance, resistance = extracted_nets(arguments.spef)
    nets = [net for net in capacitance if lengths.get(net, 0.0) > arguments.min_length]
    if len(nets) < 100:
        sys.exit("only %d extracted nets longer than %.0f um" % (len(nets), arguments.min_length))
    per_um_c = sorted(capacitance[net] / lengths[net] * 1e3 for net in nets)
    per_um_r = sorted(resistance[net] / lengths[net] for net in nets)
    tenth = int(0.9 * len(nets))
    print("%d routed nets over %.0f um" % (len(nets), arguments.min_length))
    print("capacitance fF/um: mean %.3f, median %.3f, 90th percentile %.3f"
          % (statistics.mean(per_um_c), statistics.median(per_um_c), per_um_c[tenth]))
    print("resistance ohm/um: mean %.2f, median %.2f, 90th percentile %.2f"
          % (statistics.mean(per_um_r), statistics.median(per_um_r), per_um_r[tenth]))

    liberty = open(arguments.liberty).read()
    limits = [float(limit) for limit in arguments.limits.split(",")]
    print("reach at the 90th percentile, %.2f ns in, %.0f fF of pins:" % (arguments.input_transition, arguments.pins * 1e3))
    print("%-12s %s" % ("kind", "  ".join("%8s" % ("%.1f ns" % limit) for limit in limits)))
    for kind in SPARE_KINDS:
        tables = transition_tables(liberty, "sg13g2_" + kind)
        reaches = [reach(tables, per_um_c[tenth] * 1e-3, per_um_r[tenth], arguments.pins,
                         arguments.input_transition, limit) for limit in limits]
        print("%-12s %s" % (kind, "  ".join("%5d um" % value for value in reaches)))


if __name__ == "__main__":
    main()
