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
    result = [routed_by_name.get(net_name(statement), statement) for statement in statements]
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
