#!/usr/bin/env python3
import argparse
import re
import sys


def read_layer_widths(lef_path):
    widths = {}
    text = open(lef_path).read()
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING", match.group(2)):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
        if width:
            widths[match.group(1)] = width.group(1)
    return widths


# The text before NETS, the net statements, and the text after END NETS.
def split_sections(text):
    start = text.index("\nNETS ")
    header_end = text.index(";", start) + 1
    end = text.index("\nEND NETS\n", header_end)
    body = text[header_end:end]
    statements = [statement.strip() for statement in body.split(";")]
    return text[:start + 1], [statement for statement in statements if statement], text[end + len("\nEND NETS\n"):]


def net_name(statement):
    return statement.split()[1]


# Widths of each non-default rule, by layer, in database units.
def read_rules(text, dbu):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if not section:
        return rules
    for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
        rules[rule.group(1)] = {layer: int(width) for layer, width in
                                re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    return rules


# The net's regular wiring as special wiring of the same shapes. A regular wire ends half its
# width past its last points, so the special wire gets that extension written out.
def special_wiring(statement, widths, rules, dbu):
    head, _, wiring = statement.partition("+ ROUTED")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
    if not wiring:
        return head.rstrip()
    paths = []
    rectangles = []
    for segment in re.split(r"\bNEW\b", wiring):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        taper = False
        if position < len(tokens) and tokens[position] == "TAPER":
            taper = True
            position += 1
        elif position < len(tokens) and tokens[position] == "TAPERRULE":
            taper = True
            position += 2
        if layer in rule_widths and not taper:
            width = rule_widths[layer]
        else:
            width = int(round(float(widths[layer]) * dbu))
        points = []
        via = None
        last_x = last_y = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last_x if values[0] == "*" else int(values[0])
                y = last_y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append([x, y, extension])
                last_x, last_y = x, y
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
                x, y = points[-1][0], points[-1][1]
                # A special rectangle needs one even side; the held copy may grow by one unit.
                if (dx2 - dx1) % 2 and (dy2 - dy1) % 2:
                    dx2 += 1
                rectangles.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                position = close + 1
            elif token in ("VIRTUAL", "MASK"):
                raise SystemExit(f"{net_name(statement)}: {token} in its wiring is not handled")
            else:
                via = token
                position += 1
        if len(points) >= 2:
            half = width // 2
            for point in (points[0], points[-1]):
                if point[2] is None:
                    point[2] = half
            text = " ".join(f"( {x} {y} {extension} )" if extension is not None else f"( {x} {y} )"
                            for x, y, extension in points)
            paths.append(f"{layer} {width} {text}")
        if via is not None:
            x, y = points[-1][0], points[-1][1]
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
    wiring_text = ""
    if paths:
        wiring_text = "\n      + ROUTED " + "\n      NEW ".join(paths)
    if rectangles:
        wiring_text += "\n      " + "\n      ".join(rectangles)
    return head.rstrip() + wiring_text


# The wiring of a regular net as pieces: layer, absolute points with their extensions, and the rest
# of the piece (a via or a rectangle) as text.
def wiring_pieces(statement):
    _, _, wiring = statement.partition("+ ROUTED")
    pieces = []
    for segment in re.split(r"\bNEW\b", wiring):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        points = []
        rest = []
        last_x = last_y = None
        position = 1
        while position < len(tokens):
            if tokens[position] == "(" and not rest:
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last_x if values[0] == "*" else int(values[0])
                y = last_y if values[1] == "*" else int(values[1])
                points.append((x, y, values[2] if len(values) > 2 else None))
                last_x, last_y = x, y
                position = close + 1
            else:
                rest.append(tokens[position])
                position += 1
        pieces.append((tokens[0], points, " ".join(rest)))
    return pieces


def piece_text(layer, points, rest):
    text = " ".join(f"( {x} {y} {extension} )" if extension is not None else f"( {x} {y} )" for x, y, extension in points)
    return f"{layer} {text} {rest}".strip()


def on_grid(value, grid=10):
    return int(round(value / grid)) * grid


# The point of the net's wire on Metal2 to Metal5 nearest the target, at least a micron from the
# ends of its straight run, with the run's piece and index.
def tap_point(pieces, target, dbu):
    best = None
    margin = dbu
    for number, (layer, points, rest) in enumerate(pieces):
        if layer not in ("Metal2", "Metal3", "Metal4", "Metal5") or rest:
            continue
        for index in range(len(points) - 1):
            (x1, y1, _), (x2, y2, _) = points[index], points[index + 1]
            if x1 != x2 and y1 != y2:
                continue
            if abs(x2 - x1) + abs(y2 - y1) < 4 * margin:
                continue
            if x1 == x2:
                low, high = sorted((y1, y2))
                point = (x1, on_grid(min(max(target[1], low + 2 * margin), high - 2 * margin)))
            else:
                low, high = sorted((x1, x2))
                point = (on_grid(min(max(target[0], low + 2 * margin), high - 2 * margin)), y1)
            distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best is None or distance < best[0]:
                best = (distance, number, index, point, x1 == x2)
    return best


def hold_with_tap(statement, target, widths, rules, dbu):
    """The net's base wiring as a held net with a gap at the tap, the net to route from a pin in
    that gap to its new loads, and the pin."""
    name = net_name(statement)
    pieces = wiring_pieces(statement)
    found = tap_point(pieces, target, dbu)
    if found is None:
        return None
    _, number, index, (x, y), vertical = found
    layer, points, rest = pieces[number]
    half = dbu // 2
    gap = dbu * 6 // 5

    # The held copy is cut a little wider than the pin, so that the two do not touch.
    if vertical:
        first, second = (x, y - gap), (x, y + gap)
        if points[index][1] > points[index + 1][1]:
            first, second = second, first
    else:
        first, second = (x - gap, y), (x + gap, y)
        if points[index][0] > points[index + 1][0]:
            first, second = second, first
    cut = [(layer, points[:index + 1] + [(first[0], first[1], None)], ""),
           (layer, [(second[0], second[1], None)] + points[index + 1:], "")]
    held_pieces = pieces[:number] + cut + pieces[number + 1:]
    held = special_wiring(f"- held_{name} + USE SIGNAL + ROUTED "
                          + "\n      NEW ".join(piece_text(*piece) for piece in held_pieces), widths, rules, dbu)

    new_pins = re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", statement.partition("+")[0])
    routed = (f"- {name} ( PIN {name}_tap ) " + " ".join(f"( {instance} {pin} )" for instance, pin in new_pins)
              + " + USE SIGNAL")
    width = int(round(float(widths[layer]) * dbu)) // 2
    shape = f"( {-width} {-half} ) ( {width} {half} )" if vertical else f"( {-half} {-width} ) ( {half} {width} )"
    pin = (f"- {name}_tap + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
           f"        + LAYER {layer} {shape}\n        + FIXED ( {x} {y} ) N")
    return held, routed, pin


def hold(arguments):
    text = open(arguments.def_file).read()
    changed = set(open(arguments.changed).read().split())
    widths = read_layer_widths(arguments.lef)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = read_rules(text, dbu)
    before, statements, after = split_sections(text)
    routed = [statement for statement in statements if net_name(statement) in changed]
    held = [special_wiring(statement, widths, rules, dbu) for statement in statements
            if net_name(statement) not in changed]
    missing = changed - {net_name(statement) for statement in routed}
    if missing:
        raise SystemExit(f"changed nets not in the DEF: {sorted(missing)[:5]}")

    # A base net that only gains loads keeps its wires, held, and the router joins the new loads to
    # a pin in a gap cut into them; where the wires offer no run for the pin, the net is routed anew.
    targets = {}
    if arguments.extended:
        for line in open(arguments.extended):
            if line.strip():
                name, x, y = line.split()
                targets[name] = (int(round(float(x) * dbu)), int(round(float(y) * dbu)))
    pins = []
    for number, statement in enumerate(routed):
        name = net_name(statement)
        tapped = hold_with_tap(statement, targets[name], widths, rules, dbu) if name in targets else None
        if tapped:
            held_statement, routed[number], pin = tapped
            held.append(held_statement)
            pins.append(pin)
            print(f"{name}: base wires held, new loads joined at {pin.split('FIXED')[1].strip()}")
        else:
            routed[number] = statement.partition("+ ROUTED")[0].rstrip()
    if pins:
        pin_section = re.search(r"^PINS (\d+) ;\n", before, re.M)
        end_pins = before.index("END PINS", pin_section.end())
        before = (before[:pin_section.start()] + f"PINS {int(pin_section.group(1)) + len(pins)} ;\n"
                  + before[pin_section.end():end_pins] + "".join(f"    {pin} ;\n" for pin in pins) + before[end_pins:])

    # Held nets join the special nets, which the router takes as they are.
    nets = f"NETS {len(routed)} ;\n" + "".join(f"    {statement} ;\n" for statement in routed) + "END NETS\n"
    text = before + nets + after
    special = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    if not special:
        raise SystemExit("no SPECIALNETS section")
    end_special = text.index("END SPECIALNETS", special.end())
    text = (text[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n"
            + text[special.end():end_special] + "".join(f"    {statement} ;\n" for statement in held)
            + text[end_special:])
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"held {len(held)} nets as special wiring, {len(routed)} nets left to route")


def splice(arguments):
    base = open(arguments.def_file).read()
    routed_text = open(arguments.routed).read()
    before, statements, after = split_sections(base)
    _, routed, _ = split_sections(routed_text)
    routed_by_name = {net_name(statement): statement for statement in routed}
    changed = set(open(arguments.changed).read().split())
    if set(routed_by_name) != changed:
        raise SystemExit("the routed DEF holds other nets than the changed ones")
    result = []
    for statement in statements:
        name = net_name(statement)
        if name not in routed_by_name:
            result.append(statement)
        elif f"( PIN {name}_tap )" in routed_by_name[name]:
            branch = routed_by_name[name].partition("+ ROUTED")[2].strip()
            result.append(statement + ("\n      NEW " + branch if branch else ""))
        else:
            result.append(routed_by_name[name])
    nets = f"NETS {len(result)} ;\n" + "".join(f"    {statement} ;\n" for statement in result) + "END NETS\n"
    with open(arguments.output, "w") as output:
        output.write(before + nets + after)
    print(f"spliced {len(routed_by_name)} routed nets into {len(result)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="write the scratch DEF with every other net held")
    hold_parser.add_argument("def_file")
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--lef", required=True)
    hold_parser.add_argument("--extended", help="lines of a base net that only gains loads and the point, in um, "
                                                "nearest which its new loads join it")
    hold_parser.add_argument("-o", "--output", required=True)
    splice_parser = commands.add_parser("splice", help="put the changed nets' routing into the DEF")
    splice_parser.add_argument("def_file")
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
