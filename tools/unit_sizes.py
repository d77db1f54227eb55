"""Table of cells, logic cells, registers and area for each unit of the synthesis report."""
import re
import sys


def sections(text):
    for match in re.finditer(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
        yield match.group(1), match.group(2)


def figures(body):
    cells = area = registers = buffers = 0
    for line in body.splitlines():
        total = re.match(r"\s*(\d+)\s+([\d.]+) cells$", line)
        if total:
            cells, area = int(total.group(1)), float(total.group(2))
            continue
        usage = re.match(r"\s*(\d+)\s+[\d.]+\s+(sg13g2_\S+)$", line)
        if not usage:
            continue
        count, cell = int(usage.group(1)), usage.group(2)
        if cell.startswith("sg13g2_dfrbp"):
            registers += count
        elif cell.startswith(("sg13g2_buf_", "sg13g2_tie")):
            buffers += count
    return cells, cells - buffers, registers, area


def main():
    text = open(sys.argv[1]).read()
    print("%-26s %8s %8s %9s %12s" % ("unit", "cells", "logic", "registers", "area (um2)"))
    for name, body in sections(text):
        if name == "design hierarchy":
            continue
        print("%-26s %8d %8d %9d %12.0f" % ((name,) + figures(body)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
