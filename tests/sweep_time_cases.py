#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from generate_cases import ALL_CLASSES, CLASS_0, GAP, MIDDLE_THRESHOLD, WIDTH, configure, diagonal_bus, exactness_problems, frame_items, sweep_bounds  # noqa: E402
from reference import ModelRun  # noqa: E402
from shapes import Rectangle  # noqa: E402
from stimulus import program_words  # noqa: E402

CASE_DIRECTORY = os.path.join(HERE, "cases", "sweep_time")

STRIP_PIXELS = 512
LINES = 48
TALL = (-8.0, 200.0)


def upright(left, width):
    return Rectangle(left, TALL[0], left + width, TALL[1])


def trace_pair(left):
    """Two traces in one 32-pixel bin. The chainer keeps one contour for each polarity of a bin, so the second
    trace's two edges become segments of one line on every line."""
    return [upright(left, 3.0), upright(left + 8.0, 3.0)]


def pattern(left, count):
    """Traces 2 pixels wide at a 4-pixel pitch, which load the 90 degree list of their strip."""
    return [upright(left + 4.0 * index, 2.0) for index in range(count)]


def teeth(left):
    """Two teeth 5 pixels wide at an 8-pixel pitch in one 32-pixel bin, hanging from above the frame and ending on
    the first processed line."""
    return [Rectangle(left + 8.0 * index, -8.0, left + 8.0 * index + 5.0, 1.5) for index in range(2)]


# CASES

def split_pairs():
    """A trace pair in each strip gives two 90 degree segments of one line per strip and line. One more segment of
    one line at each swath edge puts every strip's two segments on either side of a read pair's boundary, where the
    first word of the later pair finds its list's queue still holding the earlier one. Strips 3 and 5 also carry
    three traces at a 4-pixel pitch, and a bar 5 pixels high in strip 7 fails the only rule in each band, so that
    each band's last record leaves at the end of its sweep."""
    shapes = []
    for strip in range(8):
        shapes += trace_pair(STRIP_PIXELS * strip + 100.0)
    shapes += [upright(4.0, 3.0), upright(28.0, 8.0)]
    shapes += [upright(4004.0, 3.0), upright(4028.0, 8.0)]
    shapes += pattern(STRIP_PIXELS * 3 + 300.0, 3)
    shapes += pattern(STRIP_PIXELS * 5 + 300.0, 3)
    shapes += timing_bars()

    items = configure(threshold=128, origin=0, rules=[(0, True, WIDTH, CLASS_0, 96)])
    items += frame_items(shapes, LINES)
    return items


def timing_bars():
    """A bar 5 pixels high in strip 7 of each band, which fails the 6-pixel width rule of the 0 degree class, so that
    each band's last record leaves at the end of its sweep."""
    return [Rectangle(3800.0, top, 3900.0, top + 5.0) for top in (8.0, 24.0, 40.0)]


def fine_pitch():
    """Two groups of seven traces 2 pixels wide at a 4-pixel pitch, at x = 1,000 and 1,100. A contour table entry
    serves one polarity in a 32-pixel bin, so most of their edges become segments of one line, which load the 90
    degree lists of strips 1 and 2 on every line. The only rule is a 6-pixel width rule of the 0 degree class, which a
    bar 5 pixels high in strip 7 fails once in each band"""
    shapes = pattern(1000.0, 7) + pattern(1100.0, 7) + timing_bars()
    items = configure(threshold=128, origin=0, rules=[(0, True, WIDTH, CLASS_0, 96)])
    items += frame_items(shapes, LINES)
    return items


def fine_pitch_bus():
    """Two groups of six traces 2 pixels wide at a 4-pixel pitch, at x = 1,000 and 1,100, and a 135 degree bus of
    six traces 5 pixels wide with 5-pixel gaps from x = 1,200 at line -10 to line 70. Strip 2 then loads its 90 and
    its 135 degree lists in the same reads. The only rule is a 6-pixel width rule of the 0 degree class, which a bar 5
    pixels high in strip 7 fails once in each band"""
    shapes = pattern(1000.0, 6) + pattern(1100.0, 6) + diagonal_bus(1200.0, -1, 6) + timing_bars()
    items = configure(threshold=128, origin=0, rules=[(0, True, WIDTH, CLASS_0, 96)])
    items += frame_items(shapes, LINES)
    return items


def thin_bars():
    """A bar in strip 7 of each band whose two copper lines measure 26 sixteenths at the threshold of 125, so that it
    fails a 2-pixel width rule of the 0 degree class while traces 2 pixels high pass it."""
    return [Rectangle(3800.0, top + 0.3, 3900.0, top + 2.0) for top in (8.0, 24.0, 40.0)]


def rows(left, width, columns, pitch):
    """Columns of horizontal traces 2 pixels high at a 4-line pitch from line 0.5, one column every pitch pixels."""
    return [Rectangle(left + pitch * column, top, left + pitch * column + width, top + 2.0)
            for column in range(columns) for top in [0.5 + 4.0 * row for row in range(12)]]


def fine_pitch_strips():
    """Four traces 2 pixels wide at a 4-pixel pitch centred on each of the strip boundaries at x = 1,024 to 3,072,
    and three at x = 512 and 3,584. The window margins take every group into the strips on both sides, so strips 2
    to 5 each load 136 segments into their 90 degree lists and the band holds 418 segments, within the 448 that fit.
    The only rule is a 6-pixel width rule of the 0 degree class, which a bar 5 pixels high in strip 7 fails once in
    each band"""
    shapes = []
    for boundary in range(1, 8):
        shapes += pattern(STRIP_PIXELS * boundary - 8.0, 3 if boundary in (1, 7) else 4)
    shapes += timing_bars()
    items = configure(threshold=128, origin=0, rules=[(0, True, WIDTH, CLASS_0, 96)])
    items += frame_items(shapes, LINES)
    return items


def tooth_rows():
    """Pairs of teeth end on the first line of the first band, in seven bins of every strip and in the two bins at
    each strip boundary, whose teeth lie in the windows of both strips. The first tooth of a bin opens the bin's two
    contours, so the second tooth's edges become segments of one line, and the line's writes alternate between a
    tooth's bottom edge and a vertical or 135 degree corner. In its forward pass each strip's 0 degree list takes a
    bottom edge from every read pair, and in its backward pass the 90 degree list takes a vertical contour from every
    pair of the closing scan. These are inserts that retire nothing, one a clock, so each word arrives while its list's
    queue still holds the one before. A bar across the swath from line 3.5 to line 10.5 covers every bottom edge, so
    that no strip carries horizontal edges into the next band, and a bar 5 pixels high in strip 7 fails the only
    rule in each band"""
    shapes = []
    for strip in range(8):
        for column in range(3, 10):
            shapes += teeth(STRIP_PIXELS * strip + 32.0 * column + 4.5)
    for strip in range(1, 8):
        shapes += teeth(STRIP_PIXELS * strip - 15.5) + teeth(STRIP_PIXELS * strip + 0.5)
    shapes.append(Rectangle(-8.0, 3.5, 4200.0, 10.5))
    shapes += [Rectangle(3800.0, top, 3900.0, top + 5.0) for top in (12.0, 24.0, 40.0)]
    items = configure(threshold=128, origin=0, rules=[(0, True, WIDTH, CLASS_0, 96)])
    items += frame_items(shapes, LINES)
    return items


def fine_pitch_shared():
    """Fifteen traces 2 pixels wide at a 4-pixel pitch from x = 992, across the boundary of strips 1 and 2. Both
    strips take most of the group, so each 90 degree list holds 24 entries on every line and loads 322 or 324
    segments of the band's 426. A sixteenth trace would fill the chainer queue past its exact limit and the band past
    448 segments. The only rule is a 6-pixel width rule of the 0 degree class, which a bar 5 pixels high in strip 7
    fails once in each band"""
    shapes = pattern(992.0, 15) + timing_bars()
    items = configure(threshold=128, origin=0, rules=[(0, True, WIDTH, CLASS_0, 96)])
    items += frame_items(shapes, LINES)
    return items


def fine_pitch_buses():
    """Six traces 2 pixels wide at a 4-pixel pitch at x = 1,056, a 45 degree bus of six traces 3 pixels wide with
    3-pixel gaps from x = 1,100 and a 135 degree bus of the same six traces from x = 1,400, all in strip 2. The band
    holds about 425 segments, split between the 45, 90 and 135 degree lists of one strip (125, 162 and 135 in the
    first band), so the three lists that share the backward pass's reads are loaded together. The only rule is a
    6-pixel width rule of the 0 degree class, which a bar 5 pixels high in strip 7 fails once in each band"""
    shapes = pattern(1056.0, 6) + diagonal_bus(1100.0, 1, 6, width=3.0, gap=3.0)
    shapes += diagonal_bus(1400.0, -1, 6, width=3.0, gap=3.0) + timing_bars()
    items = configure(threshold=128, origin=0, rules=[(0, True, WIDTH, CLASS_0, 96)])
    items += frame_items(shapes, LINES)
    return items


def fine_pitch_rows():
    """Eight traces 2 pixels wide at a 4-pixel pitch at x = 1,056 and six columns of horizontal traces 2 pixels high
    at a 4-line pitch from x = 1,140, all in strip 2. The 0 degree list then takes 48 segments a band in the forward
    pass while the 90 degree list takes 235 in the backward pass. The corners of each column linger in the diagonal
    lists, which reach 24 entries at six columns. The only rule is a 2-pixel width rule of the 0 degree class at a
    threshold of 125, which the rows pass and a bar under 2 pixels high in strip 7 fails once in each band"""
    shapes = pattern(1056.0, 8) + rows(1140.0, 40.0, 6, 60.0) + thin_bars()
    items = configure(threshold=MIDDLE_THRESHOLD, origin=0, rules=[(0, True, WIDTH, CLASS_0, 32)])
    items += frame_items(shapes, LINES)
    return items


def four_lists():
    """Seven traces 2 pixels wide at a 4-pixel pitch at x = 1,056, a 45 degree bus of five traces 3 pixels wide with
    3-pixel gaps from x = 1,120, a 135 degree bus of four from x = 1,440 and three columns of horizontal traces 2
    pixels high at a 4-line pitch from x = 1,250, all in strip 2. Every list of that strip is busy in the same band
    (24, 115, 195 and 84 segments in the first), with 423 segments in the band. The only rule is a 2-pixel width rule
    of the 0 degree class at a threshold of 125, which the rows pass and a bar under 2 pixels high in strip 7 fails
    once in each band"""
    shapes = pattern(1056.0, 7) + diagonal_bus(1120.0, 1, 5, width=3.0, gap=3.0)
    shapes += diagonal_bus(1440.0, -1, 4, width=3.0, gap=3.0) + rows(1250.0, 16.0, 3, 26.0) + thin_bars()
    items = configure(threshold=MIDDLE_THRESHOLD, origin=0, rules=[(0, True, WIDTH, CLASS_0, 32)])
    items += frame_items(shapes, LINES)
    return items


def defect_records():
    """The fifteen traces of fine_pitch_shared under an 8-pixel width rule and an 8-pixel gap rule of every class, so
    that every width and gap between them is a defect record, about 500 in each band. The records add 1.2 cycles each
    to the sweep estimate and keep the defect FIFO full for most of the sweep. The estimate stays below 7,000 cycles,
    so no record should be dropped for lack of room. The bar 5 pixels high in strip 7 also fails the width rule"""
    shapes = pattern(992.0, 15) + timing_bars()
    items = configure(threshold=128, origin=0,
                      rules=[(0, True, WIDTH, ALL_CLASSES, 128), (1, True, GAP, ALL_CLASSES, 128)])
    items += frame_items(shapes, LINES)
    return items


def fine_pitch_buses_records():
    """The traces and both buses of fine_pitch_buses under an 8-pixel width rule and an 8-pixel gap rule of every
    class, so that the 45, 90 and 135 degree lists of strip 2 each report every width and gap they make while they
    restart on each other's full queues. A word lost or taken twice at a restart changes the records"""
    shapes = pattern(1056.0, 6) + diagonal_bus(1100.0, 1, 6, width=3.0, gap=3.0)
    shapes += diagonal_bus(1400.0, -1, 6, width=3.0, gap=3.0) + timing_bars()
    items = configure(threshold=128, origin=0,
                      rules=[(0, True, WIDTH, ALL_CLASSES, 128), (1, True, GAP, ALL_CLASSES, 128)])
    items += frame_items(shapes, LINES)
    return items


def four_lists_records():
    """The shapes of four_lists under a 4-pixel width rule and a 4-pixel gap rule of every class at a threshold of
    125, so that all four lists of strip 2 report every width and gap below 4 pixels that they make"""
    shapes = pattern(1056.0, 7) + diagonal_bus(1120.0, 1, 5, width=3.0, gap=3.0)
    shapes += diagonal_bus(1440.0, -1, 4, width=3.0, gap=3.0) + rows(1250.0, 16.0, 3, 26.0) + thin_bars()
    items = configure(threshold=MIDDLE_THRESHOLD, origin=0,
                      rules=[(0, True, WIDTH, ALL_CLASSES, 64), (1, True, GAP, ALL_CLASSES, 64)])
    items += frame_items(shapes, LINES)
    return items


CASES = {"split_pairs": split_pairs, "fine_pitch": fine_pitch, "fine_pitch_bus": fine_pitch_bus,
         "fine_pitch_strips": fine_pitch_strips, "fine_pitch_shared": fine_pitch_shared,
         "fine_pitch_buses": fine_pitch_buses, "fine_pitch_rows": fine_pitch_rows, "four_lists": four_lists,
         "defect_records": defect_records, "tooth_rows": tooth_rows,
         "fine_pitch_buses_records": fine_pitch_buses_records, "four_lists_records": four_lists_records}


# WRITING

def write_case(name, directory):
    function = CASES[name]
    items = function()
    run = ModelRun(items)
    records = run.records()
    problems = exactness_problems(run, True)
    if any(band.flag_band or band.flag_events for band in run.bands) or any(word >> 62 == 1 for word in records):
        problems.append("a band is flagged")
    bounds = sweep_bounds(run)
    if not bounds:
        problems.append("no band is timed")
    if problems:
        raise SystemExit("%s: %s" % (name, "; ".join(problems)))

    stem = os.path.join(directory, name)
    with open(stem + ".stim.hex", "w") as handle:
        handle.write("// generated by tests/sweep_time_cases.py\n")
        for sentence in " ".join(function.__doc__.split()).split(". "):
            handle.write("// %s\n" % sentence.rstrip("."))
        for word in program_words(items):
            handle.write("%08x\n" % word)
    with open(stem + ".expect.hex", "w") as handle:
        handle.write("// generated by tests/sweep_time_cases.py\n")
        for line in run.record_lines():
            handle.write(line + "\n")
    with open(stem + ".info", "w") as handle:
        handle.write("// generated by tests/sweep_time_cases.py\n")
        handle.write("exact 1\n")
        handle.write("lines %d\n" % len(run.stream.lines))
        handle.write("bands %d\n" % len(run.bands))
        handle.write("segments %s\n" % " ".join(str(len(band.segments)) for band in run.bands))
        handle.write("records %d\n" % len(records))
        for line, cycles, first, count in bounds:
            handle.write("sweep %d %d %d %d\n" % (line, cycles, first, count))
    return run, bounds


def main():
    parser = argparse.ArgumentParser(description="Writes the sweep time cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--directory", default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    os.makedirs(arguments.directory, exist_ok=True)
    for name in arguments.names or sorted(CASES):
        run, bounds = write_case(name, arguments.directory)
        print("%s: %d lines, %d records, sweep estimates %s, bounds %s" % (
            name, len(run.stream.lines), len(run.records()), run.sweep_cycles(),
            [cycles for _, cycles, _, _ in bounds]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
