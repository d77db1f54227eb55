#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

from pixel_input import origin_word, rule_word, threshold_word
from reference import ModelRun
from shapes import Disc, Polygon, Rectangle, render, trace
from stimulus import Blank, Config, Idle, Line, Mark, write_program

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

WIDTH = 0
GAP = 1
CLASS_0 = 0x1
CLASSES_123 = 0xE
ALL_CLASSES = 0xF

# An exact case must not depend on LIST_ENTRIES (24 to 40), the event queue or drop mode.
EXACT_LIST_PEAK = 20
EXACT_QUEUE_PEAK = 16
EXACT_SWEEP_CYCLES = 7000
EXACT_LATE_DEFECTS = 6

STRIPS = 8
STRIP_PIXELS = 512
STRIP_MARGIN = 16

# dense: the 4-pixel pattern, where the event queue drops events
PATTERN_FIRST_X = 1000.3
PATTERN_PITCH = 4.0
PATTERN_COUNT = 150


# PROGRAM HELPERS

def configure(threshold=None, origin=None, rules=()):
    items = []
    if threshold is not None:
        items.append(Config(threshold_word(threshold)))
    if origin is not None:
        items.append(Config(origin_word(origin)))
    for index, enable, kind, class_mask, minimum in rules:
        items.append(Config(rule_word(index, enable, kind, class_mask, minimum)))
    return items


STANDARD_RULES = [
    (0, True, WIDTH, CLASSES_123, 128),
    (1, True, WIDTH, CLASS_0, 128),
    (2, True, GAP, ALL_CLASSES, 128),
    (3, True, WIDTH, ALL_CLASSES, 160),
]


def frame_items(shapes, lines, inserts=None):
    """Lines of one frame; inserts maps a frame line to items sent just before it."""
    pixels = render(shapes, lines)
    items = []
    for line in range(lines):
        if inserts and line in inserts:
            items.extend(inserts[line])
        items.append(Line(pixels[line], start_of_frame=(line == 0)))
    return items


def vertical_traces(first_x, count, pitch, width, top=-8.0, bottom=200.0, width_step=0.0):
    return [Rectangle(first_x + index * pitch, top, first_x + index * pitch + width + index * width_step, bottom)
            for index in range(count)]


def strips_clear_of(first_x, last_x):
    """Mask of the strips whose window, margins included, lies clear of pixels first_x to last_x."""
    mask = 0
    for strip in range(STRIPS):
        window_first = STRIP_PIXELS * strip - STRIP_MARGIN
        window_last = STRIP_PIXELS * (strip + 1) + STRIP_MARGIN - 1
        if window_last < math.floor(first_x) or window_first > math.ceil(last_x):
            mask |= 1 << strip
    return mask


def diagonal_bus(first_x, direction, count, top=-10.0, bottom=70.0, width=5.0, gap=5.0, widening=0.0):
    """Parallel traces at 45 degrees (direction 1) or 135 degrees (direction -1) from line top to line bottom,
    placed to the right of first_x, with widths and gaps measured across the traces."""
    traces = []
    offset = 0.0
    for index in range(count):
        trace_width = width + widening * index
        start_x = first_x + (offset + trace_width / 2.0) * math.sqrt(2.0)
        traces.append(trace(start_x, top, start_x + direction * (bottom - top), bottom, trace_width))
        offset += trace_width + gap + widening * index
    return traces


# CASES

CASES = {}


def case(exact):
    def register(function):
        CASES[function.__name__] = (function, exact)
        return function
    return register


@case(exact=True)
def geometry():
    """Vertical traces across the band, pad beside a trace, converging edges, diagonals at both swath edges,
    fine-pitch diagonal buses, two offset horizontal conductors and small pads at the left swath edge."""
    lines = 64

    first = []
    first += vertical_traces(1000.0, 20, 100.0, 5.0, width_step=0.2)
    first.append(trace(-30.0, -20.0, 80.0, 90.0, 5.0))
    first.append(trace(220.0, -20.0, 110.0, 90.0, 6.0))
    first.append(trace(3930.0, -20.0, 4040.0, 90.0, 6.0))
    first.append(trace(4122.0, -20.0, 4012.0, 90.0, 5.0))
    first.append(Disc(3300.0, 32.0, 20.0))
    first.append(Rectangle(3327.0, -8.0, 3335.0, 80.0))
    first.append(Rectangle(3500.0, -8.0, 3510.0, 80.0))
    first.append(trace(3528.0, -5.0, 3518.0, 70.0, 10.0))
    first += diagonal_bus(560.0, 1, 5, widening=0.25)
    first += diagonal_bus(830.0, -1, 5, widening=0.25)

    second = []
    second.append(Rectangle(0.0, 20.0, 1000.0, 30.0))
    second.append(Rectangle(2000.0, 25.0, 3000.0, 32.0))
    second.append(Rectangle(1200.0, 31.5, 1800.0, 37.5))
    second.append(Rectangle(3200.0, 10.0, 3600.0, 16.0))
    second.append(Rectangle(3300.0, 21.0, 3500.0, 40.0))
    pads = [(17.0, 11.0, 4.25), (32.0, 9.0, 4.5), (9.0, 47.0, 5.25), (25.0, 56.5, 3.25), (35.0, 58.0, 4.0)]
    second += [Disc(centre_x, centre_y, radius) for centre_x, centre_y, radius in pads]

    items = configure(threshold=128, origin=0, rules=STANDARD_RULES)
    items += frame_items(first, lines)
    items += frame_items(second, lines)
    return items


@case(exact=True)
def workload():
    """A board swath: buses at several pitches and widths, pads, diagonals, a plane and a few violations."""
    lines = 56
    random = np.random.default_rng(20240601)
    items = [Blank(66)]
    items += configure(threshold=128, origin=0x0400, rules=STANDARD_RULES)
    for frame in range(3):
        shift = float(random.integers(0, 6)) + 0.25 * frame
        drop = float(random.integers(0, 4))
        shapes = []

        # buses
        shapes += vertical_traces(200.0 + shift, 8, 24.0, 10.5)
        shapes += vertical_traces(700.0 - shift, 6, 40.0, 16.0)
        shapes.append(Rectangle(950.0 + shift, -8.0, 957.0 + shift, 200.0))

        # horizontal traces, 6-pixel gaps
        for index in range(3):
            top = 6.0 + 14.0 * index + drop
            shapes.append(Rectangle(1200.0, top, 1500.0 - 40.0 * index, top + 8.0))

        # pads with traces leaving them
        for index in range(5):
            centre_x = 1700.0 + 60.0 * index + shift
            shapes.append(Disc(centre_x, 26.0 + drop, 12.0))
            shapes.append(Rectangle(centre_x - 4.0, 26.0 + drop, centre_x + 4.0, 200.0))

        # diagonal traces
        shapes.append(trace(2100.0 + shift, -10.0, 2180.0 + shift, 70.0, 9.0))
        shapes.append(trace(2420.0 - shift, -10.0, 2340.0 - shift, 70.0, 7.0))
        shapes.append(trace(2200.0, 60.0, 2280.0, -20.0, 12.0))

        # trace with a neck
        shapes.append(Rectangle(2480.0, -8.0, 2492.0, 18.0 + drop))
        shapes.append(Rectangle(2483.5, 18.0 + drop, 2489.0, 28.0 + drop))
        shapes.append(Rectangle(2480.0, 28.0 + drop, 2492.0, 200.0))

        # square pads and a close pair
        for index in range(4):
            shapes.append(Rectangle(2800.0 + 50.0 * index, 15.0 + drop, 2830.0 + 50.0 * index, 45.0 + drop))
        shapes.append(Rectangle(3100.0 + shift, -8.0, 3110.5 + shift, 200.0))
        shapes.append(Rectangle(3116.5 + shift, -8.0, 3127.0 + shift, 200.0))

        # an L-shaped trace and a plane
        shapes.append(Rectangle(3300.0, 30.0 + drop, 3500.0, 39.0 + drop))
        shapes.append(Rectangle(3491.0, 30.0 + drop, 3500.0, 200.0))
        shapes.append(Rectangle(3600.0, 10.0, 3900.0, 50.0 + drop))
        shapes.append(Rectangle(3950.0, -8.0, 3962.5, 200.0))
        items += frame_items(shapes, lines)
    return items


@case(exact=True)
def frames():
    """Back-to-back frames of 49 lines, each ending one line into a band; the stream then stops. The first frame
    ends its second band with ten short bars in strip 5 and its third with ten in strip 6, more than the carry
    slots hold, so both bands are flagged and the third band's flag and summary follow each other."""
    lines = 49
    items = configure(threshold=128, origin=0, rules=STANDARD_RULES)
    for frame in range(3):
        offset = 7.0 * frame
        shapes = vertical_traces(300.0 + offset, 6, 80.0, 6.5, width_step=0.5)
        shapes += vertical_traces(1500.0, 4, 40.0, 12.5 - frame)
        shapes.append(Rectangle(2000.0, 12.0 + frame, 2600.0, 19.0 + frame))
        shapes.append(Rectangle(2100.0, 42.0, 2500.0, 48.5))
        shapes.append(Rectangle(2100.0, -8.0, 2500.0, 4.5 + frame))
        shapes.append(trace(3000.0 + offset, -10.0, 3070.0 + offset, 60.0, 6.0 + frame))
        shapes.append(trace(3600.0 - offset, -10.0, 3530.0 - offset, 60.0, 7.5))
        if frame == 0:
            for first_left, top, bottom in ((2600.5, 24.5, 30.5), (3110.5, 38.5, 43.5)):
                shapes += [Polygon([(left + 2.0, top), (left + 18.0, top), (left + 20.0, bottom), (left, bottom)])
                           for left in (first_left + 40.0 * index for index in range(10))]
        items += frame_items(shapes, lines)
    return items


@case(exact=True)
def config():
    """Consecutive frames with their own threshold, origin and rules; a packet early in the second frame
    applies to the third, which follows an idle close."""
    lines = 48
    shapes = vertical_traces(400.0, 8, 30.0, 5.0, width_step=1.0)
    shapes += [Rectangle(1200.0, 8.0 + 10.0 * index, 1600.0, 13.0 + 11.0 * index) for index in range(3)]
    shapes.append(trace(2000.0, -10.0, 2070.0, 60.0, 6.0))
    shapes.append(trace(2300.0, -10.0, 2230.0, 60.0, 9.0))
    shapes.append(Rectangle(2600.0, -8.0, 2607.0, 80.0))
    shapes.append(Rectangle(2615.0, -8.0, 2630.0, 80.0))

    items = configure(threshold=128, origin=0, rules=[
        (0, True, WIDTH, ALL_CLASSES, 128),
    ])
    items += frame_items(shapes, lines)

    second = configure(threshold=100, origin=1000, rules=[
        (0, True, WIDTH, ALL_CLASSES, 96),
        (1, True, GAP, ALL_CLASSES, 160),
    ])
    third = configure(threshold=150, origin=0xFF00, rules=[
        (0, False, WIDTH, ALL_CLASSES, 96),
        (5, True, WIDTH, 0x4, 192),
        (7, True, GAP, CLASS_0, 300),
        (9, True, WIDTH, 0xB, 140),
    ])
    items += second
    items += frame_items(shapes, lines, inserts={3: third})

    # a pause long enough for an idle close before the third frame
    items.append(Idle(10000))
    items += frame_items(shapes, lines)
    return items


@case(exact=False)
def dense():
    """A pattern at a 4-pixel pitch over part of the lines, more vertical edges in one strip than a list holds,
    and more 135 degree edges than a list holds in the next strip."""
    lines = 48
    pattern = [PATTERN_FIRST_X + PATTERN_PITCH * index for index in range(PATTERN_COUNT)]
    shapes = [Rectangle(left, 10.0, left + 2.0, 40.0) for left in pattern]
    shapes += vertical_traces(2600.0, 30, 12.0, 6.0)
    shapes += vertical_traces(300.0, 5, 50.0, 7.0)
    shapes.append(Rectangle(3500.0, 20.0, 3900.0, 27.0))
    shapes += diagonal_bus(3160.0, -1, 17, top=-10.0, bottom=9.0)
    items = configure(threshold=128, origin=0, rules=STANDARD_RULES)
    items += frame_items(shapes, lines)
    return items


@case(exact=True)
def overflow():
    """More than 832 segments in the first band, and ten horizontal edges at the end of the second band in
    strip 7, which are carried and find their partners in the third. Short bars hang from the partner
    conductor on the line that is chained while those slots are written, so the chainer writes the same banks."""
    lines = 48
    shapes = []
    for index in range(58):
        left = 40.0 + 60.0 * index
        shapes.append(Polygon([(left, -8.0), (left + 12.0, -8.0), (left + 12.0 + 0.35 * 28.0, 20.0),
                               (left + 6.0 + 0.35 * 34.0, 26.0), (left + 0.35 * 28.0, 20.0)]))
    for index in range(10):
        left = 3600.5 + 48.0 * index
        shapes.append(Polygon([(left + 2.0, 18.5), (left + 18.0, 18.5), (left + 20.0, 29.5), (left, 29.5)]))
    shapes.append(Rectangle(3590.0, 34.5, 4090.0, 38.5))
    shapes += [Rectangle(3852.0 + 8.0 * index, 38.0, 3856.0 + 8.0 * index, 41.5) for index in range(4)]
    items = configure(threshold=128, origin=0, rules=STANDARD_RULES)
    items += frame_items(shapes, lines)
    return items


@case(exact=True)
def burst():
    """A quiet frame, then a frame of narrow traces across the swath, each width failing in every band."""
    lines = 48
    quiet = vertical_traces(500.0, 4, 100.0, 10.5)
    quiet.append(Rectangle(1500.0, -8.0, 1506.0, 80.0))
    busy = [Rectangle(20.0 + 64.0 * index, -8.0, 24.0 + 64.0 * index + 0.125 * (index % 16), 80.0)
            for index in range(64)]
    items = configure(threshold=128, origin=0, rules=STANDARD_RULES)
    items += frame_items(quiet, lines)
    items.append(Mark(1))
    items += frame_items(busy, lines)
    items.append(Mark(2))
    return items


# Strips that the dense pattern's lost events cannot reach, so their flags match the model's.
PATTERN_LAST_X = PATTERN_FIRST_X + PATTERN_PITCH * PATTERN_COUNT
CASE_FACTS = {
    "dense": [("stable_strips", strips_clear_of(PATTERN_FIRST_X, PATTERN_LAST_X))],
}

CASE_ORDER = ["workload", "geometry", "frames", "config", "dense", "overflow", "burst"]


# WRITING

def exactness_problems(run, exact):
    problems = []
    if exact:
        peaks = [max((result.list_peak[k] for result in run.sweeps), default=0) for k in range(4)]
        if max(peaks) > EXACT_LIST_PEAK:
            problems.append("list peak %s above %d" % (peaks, EXACT_LIST_PEAK))
        if run.queue_peak() > EXACT_QUEUE_PEAK:
            problems.append("queue peak %d above %d" % (run.queue_peak(), EXACT_QUEUE_PEAK))
        for cycles, records in zip(run.sweep_cycles(), run.band_records):
            if cycles > EXACT_SWEEP_CYCLES and len(records.defects) > EXACT_LATE_DEFECTS:
                problems.append("sweep of %d cycles with %d defects" % (cycles, len(records.defects)))
    return problems


def write_case(name, items, exact, description, directory):
    run = ModelRun(items)
    records = run.records()
    # The band's segment limit follows LIST_ENTRIES, so a case that fills a band is exact at 24 entries only.
    if exact and not any(band.flag_band for band in run.bands):
        for entries in (24, 40):
            if ModelRun(items, entries).records() != records:
                raise SystemExit("%s: records depend on LIST_ENTRIES (%d)" % (name, entries))
    problems = exactness_problems(run, exact)
    if problems:
        raise SystemExit("%s: %s" % (name, "; ".join(problems)))

    stem = os.path.join(directory, name)
    write_program(stem + ".stim.hex", items, " ".join(description.split()).split(". "))
    with open(stem + ".expect.hex", "w") as handle:
        handle.write("// generated by model/generate_cases.py\n")
        for line in run.record_lines():
            handle.write(line + "\n")

    defects = sum(1 for word in records if word >> 62 == 0)
    flags = sum(1 for word in records if word >> 62 == 1)
    summaries = sum(1 for word in records if word >> 62 == 2)
    facts = [
        ("exact", int(exact)),
        ("frames", len(run.stream.frame_sets)),
        ("lines", len(run.stream.lines)),
        ("bands", len(run.bands)),
        ("segments", sum(len(band.segments) for band in run.bands)),
        ("defects", defects),
        ("flags", flags),
        ("summaries", summaries),
        ("cycles", run.total_cycles()),
        ("queue_peak", run.queue_peak()),
        ("list_peak", max(max(result.list_peak) for result in run.sweeps)),
        ("sweep_cycles", max(run.sweep_cycles(), default=0)),
    ] + CASE_FACTS.get(name, [])
    with open(stem + ".info", "w") as handle:
        handle.write("// generated by model/generate_cases.py\n")
        for key, value in facts:
            handle.write("%s %s\n" % (key, value))
    return dict(facts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--directory", default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    os.makedirs(arguments.directory, exist_ok=True)
    names = arguments.names or CASE_ORDER
    print("%-10s %5s %6s %6s %6s %8s %6s" % ("case", "exact", "defect", "flags", "summ", "cycles", "queue"))
    for name in names:
        function, exact = CASES[name]
        facts = write_case(name, function(), exact, function.__doc__, arguments.directory)
        print("%-10s %5d %6d %6d %6d %8d %6d" % (name, facts["exact"], facts["defects"], facts["flags"],
                                               facts["summaries"], facts["cycles"], facts["queue_peak"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
