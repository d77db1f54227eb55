#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

from pixel_input import origin_word, rule_word, threshold_word
from reference import ModelRun
import sweep
from sweep import DEFAULT_LIST_ENTRIES, sweep_band, sweep_bands
from shapes import Disc, Polygon, Rectangle, render, trace
from stimulus import (DEFAULT_BLANK, LINE_BEATS, LINE_PIXELS, Blank, Config, Idle, Line, Mark, Repeat, Stall,
                      expand_repeats, short_line_pixels, write_program)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

WIDTH = 0
GAP = 1
CLASS_0 = 0x1
CLASSES_123 = 0xE
ALL_CLASSES = 0xF

# An exact case must not depend on LIST_ENTRIES, the event queue or drop mode. A list that fills without
# dropping a segment gives the same records at any larger size.
EXACT_LIST_PEAK = 24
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
    ends its second band with ten short bars in strip 5 and its third with ten in strip 6, so that ten horizontal
    edges of one strip are carried into the next band."""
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


# REVIEW CASES
# Each review case also states what the geometry demands, as windows of defect records. The windows are
# checked here against the model's records and written into NAME.info for the bench.

FLAG_EVENTS = 0x1
FLAG_BAND = 0x2
FLAG_LIST = 0x4
ANY_LOSS = FLAG_EVENTS | FLAG_BAND | FLAG_LIST

# Halfway between background and copper, so that rising and falling crossings of whole-pixel edges get
# the same fraction and a distance of n pixels reads exactly 16 n.
MIDDLE_THRESHOLD = 125


class Window:
    """Defect records of one kind in a box of frame lines, x and value, expected between least and most.
    A flag record of the band with one of the excusing causes stands in for missing records."""

    def __init__(self, label, kind, frame, lines, xs, values, least, most, excuses=0):
        self.label = label
        self.kind = kind
        self.frame = frame
        self.first_line, self.last_line = lines
        self.first_x, self.last_x = xs
        self.low, self.high = values
        self.least = least
        self.most = most
        self.excuses = excuses

    def holds(self, record):
        return (record >> 62 == 0 and (record >> 59 & 1) == self.kind and (record >> 5 & 0xFF) == self.frame
                and self.first_line <= (record >> 13 & 0xFFFF) <= self.last_line
                and self.first_x <= (record >> 29 & 0xFFFF) <= self.last_x
                and self.low <= (record >> 45 & 0x3FF) <= self.high)

    def excused(self, records):
        for record in records:
            if (record >> 62 == 1 and (record >> 8 & 0xFF) == self.frame
                    and (record >> 16 & 0xFFFF) <= self.last_line and (record >> 16 & 0xFFFF) + 15 >= self.first_line
                    and (record >> 56) & self.excuses):
                return True
        return False

    def problem(self, records):
        count = sum(1 for record in records if self.holds(record))
        if count > self.most:
            return "%s: %d records, at most %d" % (self.label, count, self.most)
        if count < self.least and not self.excused(records):
            return "%s: %d records, at least %d" % (self.label, count, self.least)
        return None

    def info_line(self):
        return "window %s %d %d %d %d %d %d %d %d %d %d %d" % (
            self.label, self.kind, self.frame, self.first_line, self.last_line, self.first_x, self.last_x,
            self.low, self.high, self.least, self.most, self.excuses)


WINDOWS = {}
KNOWN_MISSES = set()


def expectation(name, known_miss=False):
    def register(function):
        WINDOWS[name] = function
        if known_miss:
            KNOWN_MISSES.add(name)
        return function
    return register


def band_of(run, frame, line):
    """Index of the band that holds a frame line."""
    for index, band in enumerate(run.bands):
        for band_line in range(band.lines):
            if band.position(band_line) == (frame, line):
                return index
    raise AssertionError("frame %d line %d lies in no band" % (frame, line))


def band_line_of(run, frame, line):
    band = run.bands[band_of(run, frame, line)]
    return next(band_line for band_line in range(band.lines) if band.position(band_line) == (frame, line))


def measurements_at(run, kind, x, frame, line):
    return [measurement for result in run.sweeps for measurement in result.measurements
            if (measurement.kind, measurement.x, measurement.frame_number, measurement.frame_line)
            == (kind, x, frame, line)]


# short edge facing a long one
EDGE_ORIGIN = 0x0100
EDGE_BARS = ((2000, 2040), (2540, 2580))     # within strip 3, and across the boundary of strips 4 and 5
EDGE_LONG_LINES = (19, 16)                   # the long edge in one band, then one band above the short edges
EDGE_GAP = 5


@case(exact=True)
def review_edges():
    """A copper plane across the swath whose lower edge faces two short bars 5 pixels below, one within strip 3
    and one across the boundary of strips 4 and 5. In the second frame the plane's edge lies in the band
    above the bars' edges."""
    items = configure(threshold=MIDDLE_THRESHOLD, origin=EDGE_ORIGIN, rules=[
        (0, True, WIDTH, ALL_CLASSES, 128),
        (1, True, GAP, ALL_CLASSES, 128),
    ])
    for long_line in EDGE_LONG_LINES:
        short_line = long_line + EDGE_GAP
        shapes = [Rectangle(-8.0, -8.0, 4104.0, long_line + 0.5)]
        shapes += [Rectangle(first - 0.5, short_line + 0.5, last + 0.5, short_line + 20.5)
                   for first, last in EDGE_BARS]
        items += frame_items(shapes, 48)
    return items


@expectation("review_edges")
def review_edges_windows(run):
    assert not any(word >> 62 == 1 for word in run.records()), "a flag record"
    windows = []
    for frame, long_line in enumerate(EDGE_LONG_LINES):
        short_line = long_line + EDGE_GAP
        same_band = band_of(run, frame, long_line) == band_of(run, frame, short_line)
        assert same_band == (frame == 0), "frame %d: the edges lie in the wrong bands" % frame
        for first, last in EDGE_BARS:
            strips = {measurement.strip for measurement in measurements_at(run, GAP, first, frame, long_line)}
            assert strips == {first // STRIP_PIXELS}, "gap at x %d measured by strips %s" % (first, strips)
            windows.append(Window("edge_%d_%d" % (frame, first), GAP, frame, (long_line, long_line),
                                  (first + EDGE_ORIGIN, first + EDGE_ORIGIN), (16 * EDGE_GAP, 16 * EDGE_GAP), 1, 1))
        windows.append(Window("edge_%d_gaps" % frame, GAP, frame, (0, 0xFFFF), (0, 0xFFFF), (0, 1023),
                              len(EDGE_BARS), len(EDGE_BARS)))
    return windows


# chamfers facing each other on no common line
CHAMFER_SHIFTS = ((0, 8), (1000, 17))       # in band 1, then across bands 1 and 2
CHAMFER_DISTANCE = 14 / math.sqrt(2.0)


@case(exact=True)
def review_chamfer():
    """Two pads whose 45 degree chamfers, from (100, 10) to (105, 15) and from (93, 17) to (98, 22), face each
    other 9.9 pixels apart on no common line, once within a band and once across two bands, against a 12-pixel
    gap rule."""
    shapes = []
    for shift_x, shift_y in CHAMFER_SHIFTS:
        upper = [(100, -2), (130, -2), (130, 15), (105, 15), (100, 10)]
        lower = [(70, 17), (93, 17), (98, 22), (98, 34), (70, 34)]
        shapes += [Polygon([(x + shift_x, y + shift_y) for x, y in outline]) for outline in (upper, lower)]
    items = configure(threshold=MIDDLE_THRESHOLD, origin=0, rules=[
        (0, True, WIDTH, ALL_CLASSES, 128),
        (1, True, GAP, ALL_CLASSES, 192),
    ])
    items += frame_items(shapes, 48)
    return items


@expectation("review_chamfer")
def review_chamfer_windows(run):
    (_, within), (_, across) = CHAMFER_SHIFTS
    assert band_of(run, 0, 10 + within) == band_of(run, 0, 22 + within), "the first pair crosses bands"
    assert band_of(run, 0, 15 + across) != band_of(run, 0, 17 + across), "the second pair lies in one band"
    value = round(16 * CHAMFER_DISTANCE)
    return [Window("chamfer_%d" % shift_x, GAP, 0, (10 + shift_y, 22 + shift_y), (89 + shift_x, 109 + shift_x),
                   (value - 16, value + 16), 1, 99)
            for shift_x, shift_y in CHAMFER_SHIFTS]


# chamfer pairs across a band boundary
# The upper pad's chamfer ends on line END and the lower pad's starts two lines below it, so facing points lie
# seven lines apart. Bands 1 and 2 meet between lines 32 and 33, and each pair has a strip of its own.
CHAMFER_BAND_ENDS = (27, 31, 32, 35)
CHAMFER_BAND_CORNER = 200                   # the upper chamfer's first column, in each strip
CHAMFER_BAND_ORIGIN = 0x0020
CHAMFER_UPPER = [(0, -17), (30, -17), (30, 0), (5, 0), (0, -5)]
CHAMFER_LOWER = [(-30, 2), (-7, 2), (-2, 7), (-2, 19), (-30, 19)]


def chamfer_band_pairs():
    """(strip, direction, last line of the upper chamfer) of every pair, 45 degree pairs first."""
    layout = [(1, end) for end in CHAMFER_BAND_ENDS] + [(-1, end) for end in CHAMFER_BAND_ENDS]
    return [(strip, direction, end) for strip, (direction, end) in enumerate(layout)]


@case(exact=True)
def review_chamfer_band():
    """Eight pairs of pads, one in each strip, whose chamfers face each other 9.9 pixels apart on no common line
    against a 12-pixel gap rule. Four pairs are chamfered at 45 degrees and four at 135 degrees. Each pair spans
    the boundary of bands 1 and 2: the upper chamfer ends on line 27, 31, 32 or 35 and the lower starts two lines
    below it, so one chamfer or both cross into the other band."""
    shapes = []
    for strip, direction, end in chamfer_band_pairs():
        corner = STRIP_PIXELS * strip + CHAMFER_BAND_CORNER
        for outline in (CHAMFER_UPPER, CHAMFER_LOWER):
            shapes.append(Polygon([(corner + direction * x, end + y) for x, y in outline]))
    items = configure(threshold=MIDDLE_THRESHOLD, origin=CHAMFER_BAND_ORIGIN, rules=[
        (0, True, WIDTH, ALL_CLASSES, 128),
        (1, True, GAP, ALL_CLASSES, 192),
    ])
    items += frame_items(shapes, 48)
    return items


@expectation("review_chamfer_band")
def review_chamfer_band_windows(run):
    value = round(16 * CHAMFER_DISTANCE)
    windows = []
    for strip, direction, end in chamfer_band_pairs():
        assert band_of(run, 0, end - 5) != band_of(run, 0, end + 7), "pair %d lies in one band" % strip
        corner = STRIP_PIXELS * strip + CHAMFER_BAND_CORNER + CHAMFER_BAND_ORIGIN
        xs = (corner - 11, corner + 9) if direction == 1 else (corner - 9, corner + 11)
        windows.append(Window("chamfer_%d_%s" % (end, "45" if direction == 1 else "135"), GAP, 0,
                              (end - 5, end + 7), xs, (value - 16, value + 16), 1, 99))
    return windows


# a third diagonal edge lingering between two facing chamfers
# Outlines are drawn for 45 degrees, in band lines of band 1, and mirrored for 135. The notch is part of the lower
# pad, so it faces no other copper. The upper pad starts above the frame, since the corner segments of its top
# edge would be carried into band 1 and retire the notch's entry, which pairs the chamfers without the insert.
LINGER_PAIRS = ((0, -1), (1, 1))            # (strip, direction): 135 degrees in strip 0, 45 in strip 1
LINGER_CORNER = 240                         # the upper chamfer's top end, in each strip
LINGER_BASE = 17                            # frame line of band 1's line 0
LINGER_ORIGIN = 0x0080
LINGER_UPPER = [(31.5, -30.0), (0.0, -30.0), (0.0, 0.5), (3.0, 3.5), (31.5, 3.5)]
LINGER_LOWER = [(-8.0, 6.5), (-38.5, 6.5), (-38.5, 26.0), (-5.0, 26.0), (-5.0, 9.5)]
LINGER_NOTCH = [(1.0, 11.5), (-28.5, 11.5), (-28.5, 26.0), (5.0, 26.0), (5.0, 15.5)]


@case(exact=True)
def review_lingering():
    """Two pairs of pads whose chamfers face each other 9.9 pixels apart on no common line against a 12-pixel gap
    rule, at 135 degrees in strip 0 and at 45 degrees in strip 1. The upper chamfer lies on band lines 1 to 3 of
    band 1 and the lower on lines 7 to 9. A notch of the lower pad has a third chamfer on lines 12 to 15 whose key
    lies between theirs and which faces neither, so its entry lingers between them at the upper chamfer's insert
    and outlives both in the band."""
    shapes = []
    for strip, direction in LINGER_PAIRS:
        corner = STRIP_PIXELS * strip + LINGER_CORNER
        for outline in (LINGER_UPPER, LINGER_LOWER, LINGER_NOTCH):
            shapes.append(Polygon([(corner + direction * x, LINGER_BASE + y) for x, y in outline]))
    items = configure(threshold=MIDDLE_THRESHOLD, origin=LINGER_ORIGIN, rules=[
        (0, True, WIDTH, ALL_CLASSES, 128),
        (1, True, GAP, ALL_CLASSES, 192),
    ])
    items += frame_items(shapes, 48)
    return items


@expectation("review_lingering")
def review_lingering_windows(run):
    assert band_line_of(run, 0, LINGER_BASE) == 0, "band 1 starts on frame line %d" % run.bands[1].base_line
    value = round(16 * CHAMFER_DISTANCE)
    windows = []
    for strip, direction in LINGER_PAIRS:
        corner = STRIP_PIXELS * strip + LINGER_CORNER + LINGER_ORIGIN
        windows.append(Window("lingering_%s" % ("45" if direction == 1 else "135"), GAP, 0,
                              (LINGER_BASE + 1, LINGER_BASE + 9), (corner - 12, corner + 12),
                              (value - 16, value + 16), 1, 99))
    return windows


# parallel diagonal edges offset along their direction
# Each pair has a strip of its own. A partial pair faces along part of its length, so its gap is the distance
# across. A passing pair shares five lines, but the lower conductor starts beyond the end of the upper one along
# their direction, so its edges never face and the distance between their lines must not be reported. Their
# corners lie 10.4 pixels apart, which no list measures.
PARTIAL_WIDTH = 6.0
PARTIAL_GAP = 6.0
PASSING_GAP = 10.0
PARTIAL_START = 150                         # the upper conductor's left edge on line 0, in each strip
PARTIAL_ORIGIN = 0x0300
PARTIAL_PAIRS = [
    # (kind, direction, upper conductor's lines, lower conductor's lines)
    ("partial", 1, (4.5, 30.5), (18.5, 44.5)),
    ("partial", -1, (4.5, 30.5), (18.5, 44.5)),
    ("passing", 1, (4.5, 27.5), (22.5, 44.5)),
    ("passing", -1, (4.5, 27.5), (22.5, 44.5)),
    ("partial", 1, (24.5, 38.5), (30.5, 46.5)),
    ("passing", -1, (12.5, 36.5), (31.5, 46.5)),
]


def diagonal_conductor(left, direction, width, top, bottom):
    """A conductor at 45 degrees (direction 1) or 135 degrees (direction -1), cut square to the lines, whose left
    edge lies at x = left on line 0 and which is width pixels wide across its direction."""
    span = width * math.sqrt(2.0)
    return Polygon([(left + direction * top, top), (left + span + direction * top, top),
                    (left + span + direction * bottom, bottom), (left + direction * bottom, bottom)])


def partial_layout():
    """(label, kind, direction, upper lines, lower lines, upper and lower left columns, gap) of every pair."""
    layout = []
    for strip, (kind, direction, upper, lower) in enumerate(PARTIAL_PAIRS):
        gap = PARTIAL_GAP if kind == "partial" else PASSING_GAP
        shift = (PARTIAL_WIDTH + gap) * math.sqrt(2.0)
        upper_left = STRIP_PIXELS * strip + PARTIAL_START
        lower_left = upper_left + direction * shift
        label = "%s_%d_%s" % (kind, strip, "45" if direction == 1 else "135")
        layout.append((label, kind, direction, upper, lower, upper_left, lower_left, gap))
    return layout


@case(exact=True)
def review_partial():
    """Six pairs of parallel diagonal conductors 6 pixels wide, one pair in each of strips 0 to 5, against a
    12-pixel gap rule. In a partial pair the lower conductor starts 14 lines below the upper one and lies 6
    pixels beside it, so the two face along part of their length. In a passing pair the lower conductor lies 10
    pixels beside the upper one and starts five lines before its end, but beyond that end along their direction,
    so no part of them faces. The pairs in strips 4 and 5 span the boundary of bands 1 and 2."""
    shapes = []
    for label, kind, direction, upper, lower, upper_left, lower_left, gap in partial_layout():
        shapes.append(diagonal_conductor(upper_left, direction, PARTIAL_WIDTH, *upper))
        shapes.append(diagonal_conductor(lower_left, direction, PARTIAL_WIDTH, *lower))
    items = configure(threshold=MIDDLE_THRESHOLD, origin=PARTIAL_ORIGIN, rules=[
        (0, True, GAP, ALL_CLASSES, 192),
    ])
    items += frame_items(shapes, 48)
    return items


@expectation("review_partial")
def review_partial_windows(run):
    windows = []
    for label, kind, direction, upper, lower, upper_left, lower_left, gap in partial_layout():
        value = round(16 * gap)
        # the facing edges' columns at the ends of both conductors
        span = PARTIAL_WIDTH * math.sqrt(2.0)
        upper_edge, lower_edge = (upper_left + span, lower_left) if direction == 1 else (upper_left, lower_left + span)
        edge_columns = [upper_edge + direction * line for line in upper]
        edge_columns += [lower_edge + direction * line for line in lower]
        xs = (int(min(edge_columns)) - 16 + PARTIAL_ORIGIN, int(max(edge_columns)) + 16 + PARTIAL_ORIGIN)
        lines = (int(upper[0]) - 1, int(lower[1]) + 1)
        if kind == "partial":
            windows.append(Window(label, GAP, 0, lines, xs, (value - 8, value + 8), 1, 99))
        else:
            windows.append(Window(label, GAP, 0, lines, xs, (value - 16, value + 8), 0, 0))
    return windows


# a passing pair behind a 45 degree bus
# Five conductors to the left fill entries 0 to 9 of strip 1's 45 degree list and the ending conductor's left edge
# entry 10, so its right edge is entry 11 when the entry carried from band 0 continues it on band line 0.
CONTINUED_BUS_X = 560.0
CONTINUED_BUS_COUNT = 5
CONTINUED_BUS_PITCH = 20.0
CONTINUED_WIDTH = 6.0
CONTINUED_GAP = 8.0
CONTINUED_END = 22.5                          # band 1 line 6, so the continued segment ends on an even line
CONTINUED_LEAD = 6.75                         # one line short of facing, and one line past it if the end moves
CONTINUED_LINES = 36


@case(exact=True)
def continued_diagonal():
    """A bus of five 45 degree conductors 6 pixels wide in strip 1, then a conductor that crosses into the second
    band and ends on its line 6, and a conductor 8 pixels to its right that starts 6.75 lines before that end.
    The last two pass without facing, so the 12-pixel gap rule gives no record, and the ending conductor's
    right edge is the twelfth entry of the list when the carried entry continues it."""
    step = CONTINUED_BUS_PITCH * math.sqrt(2.0)
    bottom = CONTINUED_LINES + 10.0
    shapes = [diagonal_conductor(CONTINUED_BUS_X + step * index, 1, CONTINUED_WIDTH, -10.0, bottom)
              for index in range(CONTINUED_BUS_COUNT)]
    ending_left = CONTINUED_BUS_X + step * CONTINUED_BUS_COUNT
    starting_left = ending_left + (CONTINUED_WIDTH + CONTINUED_GAP) * math.sqrt(2.0)
    shapes.append(diagonal_conductor(ending_left, 1, CONTINUED_WIDTH, -10.0, CONTINUED_END))
    shapes.append(diagonal_conductor(starting_left, 1, CONTINUED_WIDTH, CONTINUED_END - CONTINUED_LEAD, bottom))
    items = configure(threshold=MIDDLE_THRESHOLD, origin=0, rules=[
        (0, True, GAP, ALL_CLASSES, 192),
    ])
    items += frame_items(shapes, CONTINUED_LINES)
    return items


# a 45 degree bus at two pitches
# A strip's 45 degree list holds every edge whose segments start in the strip's window of 608 pixels, about 11
# conductors at the first pitch and 13 at the second, together with the entries carried from the band before.
BUS_PITCHES = (38.0, 32.0)                  # across the traces: the first fills the lists, the second overflows
BUS_WIDTH = 6.0
BUS_FIRST_X = 400.0
BUS_LAST_X = 2200.0
BUS_LINES = 50                             # 48 processed lines, three whole bands


def bus_shapes(pitch):
    count = int((BUS_LAST_X - BUS_FIRST_X) / (pitch * math.sqrt(2.0)))
    return diagonal_bus(BUS_FIRST_X, 1, count, top=-10.0, bottom=BUS_LINES + 10.0, width=BUS_WIDTH,
                        gap=pitch - BUS_WIDTH)


@case(exact=False)
def review_diagonal_bus():
    """A bus of 45 degree traces 6 pixels wide from x 400 to 2200 against an 8-pixel width rule, at a pitch of 38
    pixels across the traces in the first frame and 32 in the second, each frame three whole bands. At 38 pixels
    the 45 degree list of a strip holds up to 24 entries, and at 32 it would need 28, so the second frame's lines
    and strips 1 to 3 are flagged (cause list)."""
    items = configure(threshold=MIDDLE_THRESHOLD, origin=0, rules=[
        (0, True, WIDTH, ALL_CLASSES, 128),
    ])
    for pitch in BUS_PITCHES:
        items += frame_items(bus_shapes(pitch), BUS_LINES)
    return items


@expectation("review_diagonal_bus")
def review_diagonal_bus_windows(run):
    # The entries each band would need with lists of twice the size. The second frame's first band also holds
    # the entries carried from the first frame, so its later bands give the bus's own need.
    wide = sweep_bands(run.bands, 2 * DEFAULT_LIST_ENTRIES)
    peaks = {0: [], 1: []}
    for band, result, demand in zip(run.bands, run.sweeps, wide):
        frame = band.position(0)[0]
        peaks[frame].append((result.list_peak[1], demand.list_peak[1]))
        assert result.flag_list == (frame == 1), "frame %d: list flag %d" % (frame, result.flag_list)
    fit_peak = max(peak for peak, _ in peaks[0])
    fit_need = max(need for _, need in peaks[0])
    over_peak = max(peak for peak, _ in peaks[1])
    over_need = min(need for _, need in peaks[1][1:])
    assert fit_need <= DEFAULT_LIST_ENTRIES < over_need
    # list overflows do not depend on timing, so every strip's flags must match
    CASE_FACTS["review_diagonal_bus"] = [
        ("stable_strips", 0xFF),
        ("fit_pitch", BUS_PITCHES[0]), ("fit_list_peak", fit_peak),
        ("overflow_pitch", BUS_PITCHES[1]), ("overflow_list_peak", over_peak), ("overflow_list_needed", over_need),
    ]

    # every trace of the first frame is measured in each band it crosses
    windows = []
    for band in run.bands:
        lines = [band.position(band_line)[1] for band_line in range(band.lines) if band.position(band_line)[0] == 0]
        if not lines:
            continue
        windows.append(Window("fit_band_%d" % band.index, WIDTH, 0, (lines[0], lines[-1]), (0, 0xFFFF),
                              (16 * BUS_WIDTH - 16, 16 * BUS_WIDTH + 16), 1, 999))
    return windows


# a row of pads across a band boundary
# The band-end flush closes the 204 open pad edges one a clock while the next line's events queue up, and
# the design drops some of them, which the model leaves out, so the case is inexact. At 24 list entries a
# strip also holds 26 to 28 vertical pad edges, and every measured pad leaves two one-pixel remnants of its
# top edge (the bottom corners classify as diagonal), so both lists overflow and most widths go missing
# under a list flag.
PAD_COUNT = 102
PAD_PITCH = 40
PAD_WIDTH = 20
PAD_FIRST = 10
PAD_TOP_LINE = 27                           # band line 10
PAD_BOTTOM_LINE = 37                        # band line 4 of the next band
PAD_ORIGIN = 0x0040


@case(exact=False)
def review_pads():
    """A row of 102 pads 20 pixels wide at a 40-pixel pitch, whose top edges lie on band line 10 of one band and
    bottom edges on band line 4 of the next, so each is 10 pixels high against a 12-pixel width rule."""
    shapes = [Rectangle(PAD_FIRST + PAD_PITCH * index - 0.5, PAD_TOP_LINE + 0.5,
                        PAD_FIRST + PAD_PITCH * index + PAD_WIDTH - 0.5, PAD_BOTTOM_LINE + 0.5)
              for index in range(PAD_COUNT)]
    items = configure(threshold=MIDDLE_THRESHOLD, origin=PAD_ORIGIN, rules=[
        (0, True, WIDTH, ALL_CLASSES, 192),
        (1, True, GAP, ALL_CLASSES, 128),
    ])
    items += frame_items(shapes, 48)
    return items


@expectation("review_pads")
def review_pads_windows(run):
    assert band_line_of(run, 0, PAD_TOP_LINE) == 10
    assert band_line_of(run, 0, PAD_BOTTOM_LINE) == 4
    assert band_of(run, 0, PAD_BOTTOM_LINE) == band_of(run, 0, PAD_TOP_LINE) + 1
    height = 16 * (PAD_BOTTOM_LINE - PAD_TOP_LINE)
    windows = []
    for index in range(PAD_COUNT):
        first = PAD_FIRST + PAD_PITCH * index + PAD_ORIGIN
        windows.append(Window("pad_%d" % index, WIDTH, 0, (PAD_TOP_LINE, PAD_TOP_LINE),
                              (first, first + PAD_WIDTH - 1), (height, height), 1, 1, ANY_LOSS))
    return windows


# more open edges a line than the contour table holds
# Inexact for the same band-end flush as the pads. Bands 0 and 1 overflow the segment limit.
CONDUCTOR_VERTICAL_PITCH = 32               # one bin each, so the vertical edges alone chain fully
CONDUCTOR_DIAGONAL_PITCH = 18
CONDUCTOR_WIDTH = 9.0
CONDUCTOR_NARROW = 6.0
CONDUCTOR_DIAGONAL_END = 33.0               # diagonals stop at the end of band 1
CONDUCTOR_ORIGIN = 0x0200


def conductors():
    """(kind, x at line 0, width) of 75 vertical and 75 diagonal conductors, nine or ten of each in a strip."""
    layout = []
    for strip in range(STRIPS):
        verticals = 10 if strip % 2 == 0 else 9
        diagonals = 19 - verticals - (1 if strip == STRIPS - 1 else 0)
        base = STRIP_PIXELS * strip + 8
        for index in range(verticals - (1 if strip == STRIPS - 1 else 0)):
            layout.append(("vertical", base + CONDUCTOR_VERTICAL_PITCH * index, index % 4 == 1))
        base += CONDUCTOR_VERTICAL_PITCH * verticals + 14
        for index in range(diagonals):
            layout.append(("diagonal", base + CONDUCTOR_DIAGONAL_PITCH * index, index % 4 == 2))
    return [(kind, x, CONDUCTOR_NARROW if narrow else CONDUCTOR_WIDTH) for kind, x, narrow in layout]


@case(exact=False)
def review_conductors():
    """150 conductors across the swath, nine or ten vertical and nine or ten at 45 degrees in every strip, 300
    edges a line, with every fourth conductor of each kind 6 pixels wide against an 8-pixel rule. The
    diagonals end with band 1, so the last two bands hold the vertical conductors alone, one in each bin."""
    shapes = []
    for kind, x, width in conductors():
        if kind == "vertical":
            shapes.append(Rectangle(x - 0.5, -8.0, x + width - 0.5, 200.0))
        else:
            # cut square to the lines, so that the ends are short horizontal edges
            span = width * math.sqrt(2.0)
            top, bottom = -10.0, CONDUCTOR_DIAGONAL_END
            shapes.append(Polygon([(x + top, top), (x + span + top, top), (x + span + bottom, bottom),
                                   (x + bottom, bottom)]))
    items = configure(threshold=MIDDLE_THRESHOLD, origin=CONDUCTOR_ORIGIN, rules=[
        (0, True, WIDTH, ALL_CLASSES, 128),
    ])
    items += frame_items(shapes, 64)
    return items


@expectation("review_conductors")
def review_conductors_windows(run):
    edges = max(processed.raw_count for processed in run.processed)
    assert edges > 256, "only %d crossings on the busiest line" % edges
    windows = []
    for band in run.bands:
        lines = [band.position(band_line)[1] for band_line in range(band.lines)]
        for number, (kind, x, width) in enumerate(conductors()):
            if width == CONDUCTOR_WIDTH:
                continue
            if kind == "vertical":
                xs = (x - 1, x + 1)
            elif lines[0] < CONDUCTOR_DIAGONAL_END - 8:
                xs = (x + lines[0] - 12, x + min(lines[-1], int(CONDUCTOR_DIAGONAL_END)) + 12)
            else:
                continue
            value = 16 * width
            windows.append(Window("narrow_%d_band_%d" % (number, band.index), WIDTH, 0, (lines[0], lines[-1]),
                                  (xs[0] + CONDUCTOR_ORIGIN, xs[1] + CONDUCTOR_ORIGIN),
                                  (value - 16, value + 16), 1, 99, ANY_LOSS))
    return windows


# a frame change inside a band
FRAME_CHANGE_LINES = 58                     # the second frame starts on band line 8
FRAME_CHANGE_CONDUCTOR = 2000
FRAME_CHANGE_ORIGIN = 0x0010


@case(exact=True)
def review_frames():
    """A frame of 58 lines with a 6-pixel width rule, then a frame of 48 lines with a 4-pixel rule, sent inside
    the first, so that the second frame starts on band line 8. A vertical conductor 5 pixels wide runs through
    both."""
    shapes = [Rectangle(FRAME_CHANGE_CONDUCTOR - 0.5, -8.0, FRAME_CHANGE_CONDUCTOR + 4.5, 200.0)]
    items = configure(threshold=MIDDLE_THRESHOLD, origin=FRAME_CHANGE_ORIGIN, rules=[
        (0, True, WIDTH, ALL_CLASSES, 96),
    ])
    second = configure(rules=[(0, True, WIDTH, ALL_CLASSES, 64)])
    items += frame_items(shapes, FRAME_CHANGE_LINES, inserts={30: second})
    items += frame_items(shapes, 48)
    return items


@expectation("review_frames")
def review_frames_windows(run):
    change = run.bands[band_of(run, 1, 1)]
    assert change.change_valid and change.change_line == 8, "the second frame starts on band line %d" % (
        change.change_line)
    x = FRAME_CHANGE_CONDUCTOR - 1 + FRAME_CHANGE_ORIGIN
    windows = []
    for band in run.bands:
        lines = [band.position(band_line)[1] for band_line in range(band.lines) if band.position(band_line)[0] == 0]
        if lines:
            windows.append(Window("frame_0_band_%d" % band.index, WIDTH, 0, (lines[0], lines[-1]), (x, x + 2),
                                  (80, 80), 1, 99))
    windows.append(Window("frame_1", WIDTH, 1, (0, 0xFFFF), (0, 0xFFFF), (0, 1023), 0, 0))
    return windows


# an idle pause while back-pressure holds a sweep
STALL_TRACES = 64
STALL_LINE = 34                             # carries band 2's first line
STALL_PAUSE = 9900
STALL_CYCLES = 1090 + STALL_PAUSE + 1500


@case(exact=True)
def review_stall():
    """Narrow traces failing in every band. rpt_tready is held low from the line that closes band 1, band 2 gets
    that one line, and the stream pauses for 9,900 cycles, longer than the idle limit, and resumes before
    rpt_tready rises again."""
    shapes = [Rectangle(20.0 + 64.0 * index, -8.0, 24.0 + 64.0 * index, 80.0) for index in range(STALL_TRACES)]
    items = configure(threshold=128, origin=0, rules=STANDARD_RULES)
    items += frame_items(shapes, 48, inserts={STALL_LINE: [Stall(STALL_CYCLES)],
                                              STALL_LINE + 1: [Idle(STALL_PAUSE)]})
    return items


@expectation("review_stall")
def review_stall_windows(run):
    assert band_line_of(run, 0, STALL_LINE - 1) == 0, "the stall does not start with band 2"
    assert not any(band.idle_closed for band in run.bands[:-1]), "the pause closed a band"
    first = run.bands[band_of(run, 0, STALL_LINE - 2)]
    lines = (first.base_line, first.base_line + 15)
    return [Window("trace_%d" % index, WIDTH, 0, lines, (19 + 64 * index, 21 + 64 * index), (0, 127), 1, 99)
            for index in range(STALL_TRACES)]


# nine short frames, so that frame numbers reach bit 3
# Only horizontal widths are checked, so that the bursts of narrow bars flag their lines without a defect record.
NUMBERED_FRAMES = 9
NUMBERED_LINES = 48
NUMBERED_RULES = [(0, True, WIDTH, CLASS_0, 128)]
STUB_LINES = (8.0, 24.0, 40.0)
BURSTS = {6: [(16.0, 26.0)], 7: [(18.0, 28.0), (33.0, 43.0)]}
BURST_FIRST_X = 1800.0
BURST_BARS = 8
HELD_FRAME = 7
HELD_STUB_LINE = 17.0                       # frame 7, in the band of lines 15 to 30
# Eight defect records and a flag record fill the FIFO and the report port. One more defect record would be
# dropped, and one fewer would leave room for the next flag record, which must be held.
HELD_STUBS = 8
HELD_STALL_LINE = 24                        # frame 7, after band 20's records have left
HELD_STALL_LINES = 45                       # to frame 8 line 21, after band 23's sweep has started


def stub(left, top):
    return Rectangle(left, top, left + 30.0, top + 5.0)


@case(exact=True)
def frame_numbers():
    """Nine frames of 48 lines sent back to back, so the last is frame 8, with stubs 5 pixels high failing a
    horizontal width rule. In frames 6 and 7, bars one pixel wide at a 2-pixel pitch give four crossings in each
    four-pixel group, which flags three bands that lie wholly in those frames without a defect record, so the
    summaries of frames 7 and 8 count two flags and none. rpt_tready is low from frame 7 line 24 to frame 8
    line 21. Eight defect records and the flag record of the band of frame 7 lines 15 to 30 fill the FIFO and the
    report port, so the flag record of lines 31 to 46 is held while the sweep of frame 8's first band starts."""
    items = [Blank(0)]
    items += configure(threshold=128, origin=0, rules=NUMBERED_RULES)
    for frame in range(NUMBERED_FRAMES):
        left = 600.0 + 40.0 * frame
        if frame == HELD_FRAME:
            shapes = [stub(left, STUB_LINES[0])]
            shapes += [stub(left + 40.0 * index, HELD_STUB_LINE) for index in range(HELD_STUBS)]
        else:
            shapes = [stub(left, top) for top in STUB_LINES]
        for top, bottom in BURSTS.get(frame, []):
            shapes += [Rectangle(BURST_FIRST_X + 2.0 * index - 0.5, top, BURST_FIRST_X + 2.0 * index + 0.5, bottom)
                       for index in range(BURST_BARS)]
        # lines of LINE_BEATS cycles, without blanking
        stall = {HELD_STALL_LINE: [Stall(HELD_STALL_LINES * LINE_BEATS)]} if frame == HELD_FRAME else None
        items += frame_items(shapes, NUMBERED_LINES, inserts=stall)
    return items


@expectation("frame_numbers")
def frame_numbers_windows(run):
    flagged = [band for band in run.bands if band.flag_events]
    assert len(flagged) == sum(len(bursts) for bursts in BURSTS.values()), "%d flagged bands" % len(flagged)
    for band in flagged:
        frames = {band.position(band_line)[0] for band_line in range(band.lines)}
        assert len(frames) == 1 and frames <= set(BURSTS), "a flagged band holds lines of frames %s" % sorted(frames)

    # the held flag record
    full = band_of(run, HELD_FRAME, int(HELD_STUB_LINE))
    full_records, held_records = run.band_records[full], run.band_records[full + 1]
    assert len(full_records.defects) == HELD_STUBS and full_records.flag and not full_records.summaries
    assert not held_records.defects and held_records.flag and len(held_records.summaries) == 1
    after = run.bands[full + 2]
    assert after.position(0) == (HELD_FRAME + 1, 1), "frame 8 does not start band %d" % after.index
    assert run.band_records[full + 2].defects, "no defect record in frame 8's first band"
    before = run.bands[full - 1]
    assert before.position(before.lines - 1)[1] + 4 < HELD_STALL_LINE, "the stall starts as band %d closes" % (
        before.index)
    return []


# BOARD CASES
# Boards of dark 40 on copper 210 at the reset threshold of 128. Bands start at frame line 1 of the first frame
# and hold 16 processed lines each, so with lines of any length the band ends are fixed by counting lines.

BOARD_DARK = 40
BOARD_COPPER = 210


def board_items(shapes, lines, short=None, back_to_back=()):
    """Lines of one frame; short maps a frame line to its beats, and the start of line after a line in
    back_to_back comes on the next clock."""
    pixels = render(shapes, lines, background=BOARD_DARK, copper=BOARD_COPPER)
    items = []
    gapless = False
    for line in range(lines):
        if (line in back_to_back) != gapless:
            gapless = not gapless
            items.append(Blank(0 if gapless else DEFAULT_BLANK))
        beats = (short or {}).get(line, LINE_BEATS)
        items.append(Line(pixels[line], start_of_frame=(line == 0), beats=beats))
    if gapless:
        items.append(Blank(DEFAULT_BLANK))
    return items


def held_lines(items):
    """Short lines as the line buffers hold them, and as the stimulus file reads back."""
    previous = None
    for item in items:
        if isinstance(item, Line):
            item.pixels = short_line_pixels(item.pixels, item.beats, previous)
            previous = item.pixels
    return items


def band_ends(first_line, last_line):
    """(first, last) frame lines of the bands of a frame whose processed lines start a band at first_line."""
    return [(start, min(start + 15, last_line)) for start in range(first_line, last_line + 1, 16)]


def assert_bands(run, frame, expected):
    """The model's bands of one frame are those counted by hand."""
    found = []
    for band in run.bands:
        lines = [band.position(band_line) for band_line in range(band.lines)]
        lines = [line for number, line in lines if number == frame]
        if lines:
            found.append((lines[0], lines[-1]))
    assert found == expected, "frame %d bands %s, expected %s" % (frame, found, expected)


class Once:
    """No defect record of the case repeats an earlier one, so no measurement is reported twice."""

    label = "once"

    def problem(self, records):
        defects = [record for record in records if record >> 62 == 0]
        repeats = len(defects) - len(set(defects))
        if repeats:
            return "once: %d of %d defect records repeat an earlier one" % (repeats, len(defects))
        return None

    def info_line(self):
        return "unique_defects 1"


class Unflagged:
    """No flag record for the band whose line 0 is a given frame line, or with lines, none that names a line
    outside them (a mask of band lines)."""

    def __init__(self, frame, base_line, lines=None):
        self.label = "unflagged_%d_%d" % (frame, base_line)
        self.frame = frame
        self.base_line = base_line
        self.lines = lines

    def problem(self, records):
        for record in records:
            if (record >> 62 == 1 and (record >> 8 & 0xFF) == self.frame and (record >> 16 & 0xFFFF) == self.base_line
                    and (self.lines is None or record >> 32 & 0xFFFF & ~self.lines)):
                return "%s: flag record %016x" % (self.label, record)
        return None

    def info_line(self):
        if self.lines is None:
            return "unflagged %d %d" % (self.frame, self.base_line)
        return "flag_lines %d %d %d" % (self.frame, self.base_line, self.lines)


# a line of one beat inside a band
# Copper rows 0 to 18 and 26 to 47 leave a gap of 113 sixteenths, from line 18 + 7/16 to line 25 + 8/16, against
# a gap rule of 100. Lines 19 to 25 are dark, so no edge lies in a line whose window reads line 22.
TOKEN_SHORT_LINE = 22
TOKEN_CONDUCTOR = (1000, 1005)
TOKEN_COPPER_ROWS = ((0, 18), (26, 47))
TOKEN_LINES = 48


@case(exact=True)
def short_line_token():
    """An upright conductor at columns 1000 to 1005 with copper on rows 0 to 18 and 26 to 47, against a width rule
    of 200 and a gap rule of 100. Line 22 is its start-of-line beat alone, then 66 clocks without a beat. Every
    line before it is processed, so the gap between rows 18 and 26, 113 sixteenths, is not reported, and the
    widths of each band come on the band's last line."""
    first, last = TOKEN_CONDUCTOR
    shapes = [Rectangle(first - 0.5, top - 0.5, last + 0.5, bottom + 0.5) for top, bottom in TOKEN_COPPER_ROWS]
    items = configure(rules=[(0, True, WIDTH, ALL_CLASSES, 200), (1, True, GAP, ALL_CLASSES, 100)])
    items += board_items(shapes, TOKEN_LINES, short={TOKEN_SHORT_LINE: 1})
    return items


@expectation("short_line_token")
def short_line_token_windows(run):
    ends = band_ends(1, TOKEN_LINES - 2)
    assert_bands(run, 0, ends)
    x = TOKEN_CONDUCTOR[0] - 1
    value = 16 * (TOKEN_CONDUCTOR[1] - TOKEN_CONDUCTOR[0] + 1)
    windows = [Window("no_gap", GAP, 0, (0, 0xFFFF), (0, 0xFFFF), (0, 1023), 0, 0)]
    windows += [Window("width_%d" % last, WIDTH, 0, (last, last), (x, x + 1), (value - 8, value + 8), 1, 1)
                for first, last in ends]
    return windows


# two beats, then the next line at once
# Upright conductors 8 pixels wide, one every 64 pixels. Each band measures every conductor once, on its last line.
IDENTITY_CONDUCTORS = 64
IDENTITY_PITCH = 64
IDENTITY_FIRST = 10
IDENTITY_WIDTH = 8
IDENTITY_RULES = [(0, True, WIDTH, ALL_CLASSES, 200)]


def identity_conductors():
    return [Rectangle(IDENTITY_FIRST + IDENTITY_PITCH * index - 0.5, -8.0,
                      IDENTITY_FIRST + IDENTITY_PITCH * index + IDENTITY_WIDTH - 0.5, 300.0)
            for index in range(IDENTITY_CONDUCTORS)]


def conductor_windows(label, frame, first, last, count=IDENTITY_CONDUCTORS):
    """Every conductor measured once on line last, and on none of the band's lines from first before it."""
    value = 16 * IDENTITY_WIDTH
    xs = (IDENTITY_FIRST - 1, IDENTITY_FIRST + IDENTITY_PITCH * (IDENTITY_CONDUCTORS - 1))
    windows = [Window(label, WIDTH, frame, (last, last), xs, (value - 8, value + 8), count, count)]
    if first < last:
        windows.append(Window(label + "_before", WIDTH, frame, (first, last - 1), xs, (value - 8, value + 8), 0, 0))
    return windows


IDENTITY_SHORT_LINE = 18
IDENTITY_LINES = 64


@case(exact=True)
def short_line_identity():
    """Upright conductors 8 pixels wide at columns 10 + 64k in a frame of 64 lines, against a width rule of 200.
    Line 18 has two beats, and the start of line 19 comes on the next clock. The band from line 17 holds lines 17
    to 32, so its widths come on line 32."""
    items = configure(rules=IDENTITY_RULES)
    items += board_items(identity_conductors(), IDENTITY_LINES, short={IDENTITY_SHORT_LINE: 2},
                         back_to_back=(IDENTITY_SHORT_LINE,))
    return items


@expectation("short_line_identity")
def short_line_identity_windows(run):
    ends = band_ends(1, IDENTITY_LINES - 2)
    assert_bands(run, 0, ends)
    windows = []
    for first, last in ends:
        windows += conductor_windows("band_%d" % first, 0, first, last)
    return windows


# a short last line, and the next frame at once
# The band from frame 0 line 33 holds lines 33 to 46 and frame 1 lines 1 and 2. Line 46 reads the short line 47,
# so frame 0's widths in that band may come on line 45 as well.
FRAME_END_LINES = 48


@case(exact=False)
def short_line_frame_end():
    """The conductors of short_line_identity in two frames of 48 lines. Line 47 of frame 0 has two beats, and frame
    1's first beat, with start of frame and start of line, comes on the next clock. The band from frame 0 line 33
    holds frame 1's lines 1 and 2, so frame 1's widths in it come on its line 2."""
    items = configure(rules=IDENTITY_RULES)
    items += board_items(identity_conductors(), FRAME_END_LINES, short={FRAME_END_LINES - 1: 2},
                         back_to_back=(FRAME_END_LINES - 1,))
    items += board_items(identity_conductors(), FRAME_END_LINES)
    return items


@expectation("short_line_frame_end")
def short_line_frame_end_windows(run):
    last = FRAME_END_LINES - 2
    assert_bands(run, 0, band_ends(1, last))
    assert_bands(run, 1, [(1, 2)] + band_ends(3, last))
    windows = []
    for first, end in band_ends(1, 32):
        windows += conductor_windows("frame_0_band_%d" % first, 0, first, end)
    windows.append(Window("frame_0_band_33", WIDTH, 0, (33, last), (0, 0xFFFF), (0, 1023), IDENTITY_CONDUCTORS,
                          IDENTITY_CONDUCTORS))
    for first, end in [(1, 2)] + band_ends(3, last):
        windows += conductor_windows("frame_1_band_%d" % first, 1, first, end)
    return windows


# forty short lines back to back
# The lines whose windows read a short line, 40 to 82 by either reading of the interface, have undefined
# measurements and may be flagged. The bands' last lines 48, 64 and 80 are among them, so only the bands before
# line 40 and from line 81 on are measured, and only lines 81 and 82 of them may be flagged. The bars fall on band
# lines 2, 9, 0 and 7.
BURST_LINES = 200
BURST_SHORT = range(41, 81)
BURST_OPEN = (40, 82)
BURST_BAR_TOPS = (100, 123, 146, 169)
BURST_BAR_COLUMNS = (40, 60)
BURST_BAR_ROWS = 6


@case(exact=False)
def short_line_burst():
    """The conductors of short_line_identity in a frame of 200 lines, with four bars at columns 40 to 60 on rows
    t to t + 5 for t = 100, 123, 146 and 169. Lines 41 to 80 have two beats each, back to back. The bands go on
    from line 1 every 16 lines, so each band after line 81 measures the conductors on its last line, and each bar
    is measured on line t - 1."""
    first, last = BURST_BAR_COLUMNS
    shapes = identity_conductors()
    shapes += [Rectangle(first - 0.5, top - 0.5, last + 0.5, top + BURST_BAR_ROWS - 0.5) for top in BURST_BAR_TOPS]
    items = configure(rules=IDENTITY_RULES)
    items += board_items(shapes, BURST_LINES, short={line: 2 for line in BURST_SHORT}, back_to_back=BURST_SHORT)
    return items


@expectation("short_line_burst")
def short_line_burst_windows(run):
    ends = band_ends(1, BURST_LINES - 2)
    assert_bands(run, 0, ends)
    windows = []
    for first, last in ends:
        if last < BURST_OPEN[0] or last > BURST_OPEN[1]:
            windows += conductor_windows("band_%d" % first, 0, max(first, BURST_OPEN[1] + 1), last)

    # flags only for lines left open
    for first, last in ends:
        mask = sum(1 << (line - first) for line in range(first, last + 1)
                   if BURST_OPEN[0] <= line <= BURST_OPEN[1])
        windows.append(Unflagged(0, first, mask if mask else None))
    value = 16 * BURST_BAR_ROWS
    for top in BURST_BAR_TOPS:
        windows.append(Window("bar_%d" % top, WIDTH, 0, (top - 1, top - 1), (BURST_BAR_COLUMNS[0] - 1,
                              BURST_BAR_COLUMNS[0] + 1), (value - 8, value + 8), 1, 1))
    return windows


# one-pixel features
# A width or gap of one pixel reads 15 to 17 sixteenths.
THIN_RULES = [(0, True, WIDTH, ALL_CLASSES, 64), (1, True, GAP, ALL_CLASSES, 64)]
THIN_VALUES = (1, 40)
THIN_HORIZONTAL = (2000, 2099, 20)          # first and last column, row
THIN_HORIZONTAL_GAP = (2500, 2599, 30)      # between copper rows 24 to 29 and 31 to 35
THIN_UPRIGHT = 3000
THIN_UPRIGHT_GAP = 3520                     # between copper columns 3512 to 3519 and 3521 to 3528
THIN_LINES = 48


@case(exact=True)
def thin_features():
    """A frame of 48 lines against width and gap rules of 64: a horizontal conductor on row 20 alone, columns 2000
    to 2099, and a horizontal gap on row 30 between copper rows 24 to 29 and 31 to 35, columns 2500 to 2599. For
    comparison, an upright conductor of column 3000 alone, and an upright gap of column 3520 alone."""
    first, last, row = THIN_HORIZONTAL
    shapes = [Rectangle(first - 0.5, row - 0.5, last + 0.5, row + 0.5)]
    first, last, row = THIN_HORIZONTAL_GAP
    shapes += [Rectangle(first - 0.5, row - 6.5, last + 0.5, row - 0.5),
               Rectangle(first - 0.5, row + 0.5, last + 0.5, row + 5.5)]
    shapes.append(Rectangle(THIN_UPRIGHT - 0.5, -8.0, THIN_UPRIGHT + 0.5, 60.0))
    shapes += [Rectangle(THIN_UPRIGHT_GAP - 8.5, -8.0, THIN_UPRIGHT_GAP - 0.5, 60.0),
               Rectangle(THIN_UPRIGHT_GAP + 0.5, -8.0, THIN_UPRIGHT_GAP + 8.5, 60.0)]
    items = configure(rules=THIN_RULES)
    items += board_items(shapes, THIN_LINES)
    return items


@expectation("thin_features")
def thin_features_windows(run):
    ends = band_ends(1, THIN_LINES - 2)
    assert_bands(run, 0, ends)
    first, last, row = THIN_HORIZONTAL
    windows = [Window("horizontal_conductor", WIDTH, 0, (row - 1, row), (first - 2, first + 8), THIN_VALUES, 1, 99)]
    first, last, row = THIN_HORIZONTAL_GAP
    windows.append(Window("horizontal_gap", GAP, 0, (row - 1, row), (first - 2, first + 8), THIN_VALUES, 1, 99))
    for first, last in ends:
        windows.append(Window("upright_conductor_%d" % first, WIDTH, 0, (first, last),
                              (THIN_UPRIGHT - 1, THIN_UPRIGHT), THIN_VALUES, 1, 99))
        windows.append(Window("upright_gap_%d" % first, GAP, 0, (first, last),
                              (THIN_UPRIGHT_GAP - 1, THIN_UPRIGHT_GAP), THIN_VALUES, 1, 99))
    return windows


# one-pixel diagonals
# (label, direction, start column on line -5, width across the trace); the 1.5-pixel trace is the comparison.
THIN_DIAGONALS = [("diagonal_45", 1, 500, 1.0), ("diagonal_135", -1, 1600, 1.0), ("diagonal_45_wide", 1, 1000, 1.5)]
THIN_DIAGONAL_TOP = -5
THIN_DIAGONAL_LINES = 64


@case(exact=True)
def thin_diagonals():
    """A frame of 64 lines against width and gap rules of 64: a 45 degree conductor 1.0 pixel across the trace
    from (500, -5) running down and right, a 135 degree conductor 1.0 pixel across from (1600, -5) running down
    and left, and for comparison a 45 degree conductor 1.5 pixels across from (1000, -5)."""
    length = THIN_DIAGONAL_LINES + 20
    shapes = [trace(start, THIN_DIAGONAL_TOP, start + direction * length, THIN_DIAGONAL_TOP + length, width)
              for label, direction, start, width in THIN_DIAGONALS]
    items = configure(rules=THIN_RULES)
    items += board_items(shapes, THIN_DIAGONAL_LINES)
    return items


@expectation("thin_diagonals")
def thin_diagonals_windows(run):
    ends = band_ends(1, THIN_DIAGONAL_LINES - 2)
    assert_bands(run, 0, ends)
    windows = []
    for label, direction, start, width in THIN_DIAGONALS:
        # centre column on a line, and the conductor's columns over a band with a margin for the reference pixel
        centre = [start + direction * (line - THIN_DIAGONAL_TOP) for line in range(THIN_DIAGONAL_LINES)]
        for first, last in ends:
            xs = (min(centre[first], centre[last]) - 12, max(centre[first], centre[last]) + 12)
            windows.append(Window("%s_%d" % (label, first), WIDTH, 0, (first, last), xs, THIN_VALUES, 1, 99))
    return windows


# diagonal conductors across several bands
# Each band measures each conductor once along its lines. One measurement twice is one defect record twice.
ONCE_CONDUCTORS = [(1200, -1), (1000, 1)]  # start column on line -5 and direction, one conductor a frame
ONCE_TOP = -5
ONCE_LENGTH = 150
ONCE_WIDTH = 6.0
ONCE_LINES = 96


@case(exact=True)
def diagonal_pairs_once():
    """A conductor 6 pixels across against a width rule of 200 in each of two frames of 96 lines: at 135 degrees
    from (1200, -5) running down and left for 150 pixels, then at 45 degrees from (1000, -5) running down and
    right. Both edges of each continue across every band boundary, and each measurement must come once."""
    span = ONCE_LENGTH / math.sqrt(2.0)
    items = configure(rules=[(0, True, WIDTH, ALL_CLASSES, 200)])
    for start, direction in ONCE_CONDUCTORS:
        shapes = [trace(start, ONCE_TOP, start + direction * span, ONCE_TOP + span, ONCE_WIDTH)]
        items += board_items(shapes, ONCE_LINES)
    return items


@expectation("diagonal_pairs_once")
def diagonal_pairs_once_windows(run):
    assert_bands(run, 0, band_ends(1, ONCE_LINES - 2))
    windows = [Once()]
    value = round(16 * ONCE_WIDTH)
    for frame, (start, direction) in enumerate(ONCE_CONDUCTORS):
        for band in run.bands:
            lines = [line for number, line in (band.position(band_line) for band_line in range(band.lines))
                     if number == frame]
            if len(lines) < 8:
                continue
            first, last = lines[0], lines[-1]
            centre = [start + direction * (line - ONCE_TOP) for line in (first, last)]
            windows.append(Window("frame_%d_band_%d" % (frame, first), WIDTH, frame, (first, last),
                                  (min(centre) - 16, max(centre) + 16), (value - 16, value + 16), 1, 99))
    return windows


# a band's horizontal carry filled
# Bars with teeth every 8 lines leave 23 or 24 horizontal edges in every strip's 0 degree list: the remnants of each
# bar's lower edge between the teeth and the teeth's lower edges. The next bar's upper edge finds 23 or more and is
# dropped (cause list). The last bar lies in the band from line 33, whose strips 2 and 5 carry 24 edges into the
# band from line 49, which holds no edge.
CARRY_BARS = range(2, 35, 8)
CARRY_BAR_COLUMNS = (4.0, 4090.0)
CARRY_BAR_HEIGHT = 2.5
CARRY_TOOTH_FIRST = 8.0
CARRY_TOOTH_PITCH = 48.0
CARRY_TOOTH_WIDTH = 12.0
CARRY_TOOTH_HEIGHT = 4.0
CARRY_LINES = 58
CARRY_EMPTY_BAND = 49
CARRY_FULL_STRIPS = (2, 5)


@case(exact=False)
def full_horizontal_carry():
    """A frame of 58 lines against width and gap rules of 256. Every 8 lines from line 2 to line 34, a bar on rows
    y to y + 2.5, columns 4 to 4090, with teeth 12 pixels wide every 48 pixels on rows y + 2.5 to y + 6.5. Strips 2
    and 5 carry 24 horizontal edges, as many as their slots hold, out of the band from line 33 into the band
    from line 49, which holds no edge and must send no flag record."""
    left, right = CARRY_BAR_COLUMNS
    shapes = []
    for top in CARRY_BARS:
        shapes.append(Rectangle(left, top, right, top + CARRY_BAR_HEIGHT))
        tooth = CARRY_TOOTH_FIRST
        while tooth + CARRY_TOOTH_WIDTH <= right:
            shapes.append(Rectangle(tooth, top + CARRY_BAR_HEIGHT, tooth + CARRY_TOOTH_WIDTH,
                                    top + CARRY_BAR_HEIGHT + CARRY_TOOTH_HEIGHT))
            tooth += CARRY_TOOTH_PITCH
    items = configure(rules=[(0, True, WIDTH, ALL_CLASSES, 256), (1, True, GAP, ALL_CLASSES, 256)])
    items += board_items(shapes, CARRY_LINES)
    return items


@expectation("full_horizontal_carry")
def full_horizontal_carry_windows(run):
    empty = band_of(run, 0, CARRY_EMPTY_BAND)
    assert run.bands[empty].base_line == CARRY_EMPTY_BAND and not run.bands[empty].segments
    carried = run.sweeps[empty - 1].carry_out
    full = tuple(strip for strip in range(STRIPS) if len(carried[strip]) == DEFAULT_LIST_ENTRIES)
    assert full == CARRY_FULL_STRIPS, "strips %s carry %d edges" % (full, DEFAULT_LIST_ENTRIES)
    # list overflows do not depend on timing, so every strip's flags must match
    CASE_FACTS["full_horizontal_carry"] = [("stable_strips", 0xFF)]
    return [Unflagged(0, CARRY_EMPTY_BAND)]


# a band's 135 degree list full at its carry
# Eleven conductors 6 pixels across at 135 degrees, cut square to the lines, stand on rows 14 to 19, so three lines
# of each edge lie in the band from line 1 and three in the band from line 17. Three lines of a 6-pixel conductor
# do not face each other, six do, so each width is measured only in the second band, between the entries carried
# from the first and the second band's own. A chamfered pad to their right adds the 23rd edge of strip 2's 135
# degree list. Its chamfer lies inside the strip's diagonal window and its top and bottom edges beyond the 0 degree
# window, which the conductors' ends fill to 22 entries in the second band, one below a drop.
FULL_DIAGONAL_STRIP = 2
FULL_DIAGONAL_COUNT = 11
FULL_DIAGONAL_FIRST = 60.0                  # the first conductor's left edge on the top row, in the strip
FULL_DIAGONAL_PITCH = 40.0
FULL_DIAGONAL_WIDTH = 6.0
FULL_DIAGONAL_ROWS = (13.5, 19.5)
FULL_DIAGONAL_CHAMFER = 541.0               # the pad's chamfer on the top row, past the 0 degree window
FULL_DIAGONAL_PAD_RIGHT = 700.0
FULL_DIAGONAL_ENTRIES = 23
FULL_DIAGONAL_LINES = 36
FULL_DIAGONAL_BAND = 17


def full_diagonal_lefts():
    """The conductors' left edges on the top row."""
    return [STRIP_PIXELS * FULL_DIAGONAL_STRIP + FULL_DIAGONAL_FIRST + FULL_DIAGONAL_PITCH * index
            for index in range(FULL_DIAGONAL_COUNT)]


def carry_sizes(run, class_code):
    """(band, strip, entries) of every carry of one diagonal class, as the model's sweep writes them."""
    sizes = []
    write_carry = sweep.carry_diagonal

    def counted(sorted_list, band, strip, result):
        if sorted_list.class_code == class_code:
            sizes.append((band.index, strip, len(sorted_list.entries)))
        write_carry(sorted_list, band, strip, result)

    sweep.carry_diagonal = counted
    try:
        sweep_bands(run.bands)
    finally:
        sweep.carry_diagonal = write_carry
    return sizes


@case(exact=True)
def full_diagonal_carry():
    """A frame of 36 lines against a width rule of 8 pixels for the diagonal classes. Eleven conductors 6 pixels
    across at 135 degrees on rows 14 to 19, their left edges 40 pixels apart on the top row from x 1084, and a pad
    from x 1565 to 1724 on the same rows whose left side is chamfered at 135 degrees. The boundary of the bands
    from lines 1 and 17 cuts each conductor in half, so its width is measured only across it. Strip 2's 135 degree
    list holds 23 entries when it writes its carry slots."""
    top, bottom = FULL_DIAGONAL_ROWS
    height = bottom - top
    shapes = [diagonal_conductor(left + top, -1, FULL_DIAGONAL_WIDTH, top, bottom) for left in full_diagonal_lefts()]
    chamfer = STRIP_PIXELS * FULL_DIAGONAL_STRIP + FULL_DIAGONAL_CHAMFER
    pad_right = STRIP_PIXELS * FULL_DIAGONAL_STRIP + FULL_DIAGONAL_PAD_RIGHT
    shapes.append(Polygon([(chamfer, top), (pad_right, top), (pad_right, bottom), (chamfer - height, bottom)]))
    items = configure(threshold=MIDDLE_THRESHOLD, origin=0, rules=[(0, True, WIDTH, CLASSES_123, 128)])
    items += frame_items(shapes, FULL_DIAGONAL_LINES)
    return items


@expectation("full_diagonal_carry")
def full_diagonal_carry_windows(run):
    first = band_of(run, 0, FULL_DIAGONAL_BAND - 1)
    second = band_of(run, 0, FULL_DIAGONAL_BAND)
    assert second == first + 1 and run.bands[second].base_line == FULL_DIAGONAL_BAND
    full = [(band, strip) for band, strip, entries in carry_sizes(run, 3) if entries == FULL_DIAGONAL_ENTRIES]
    assert full == [(first, FULL_DIAGONAL_STRIP)], "135 degree lists of %d entries at a carry: %s" % (
        FULL_DIAGONAL_ENTRIES, full)
    slots = [slot for slot in run.sweeps[first].diagonal_carry_out[FULL_DIAGONAL_STRIP] if slot.class_code == 3]
    assert len(slots) == FULL_DIAGONAL_ENTRIES, "strip %d carries %d entries" % (FULL_DIAGONAL_STRIP, len(slots))

    # the second band's widths come from the carried entries alone
    carried = dict(run.sweeps[first].diagonal_carry_out)
    carried[FULL_DIAGONAL_STRIP] = [slot for slot in carried[FULL_DIAGONAL_STRIP] if slot.class_code != 3]
    alone = sweep_band(run.bands[second], run.sweeps[first].carry_out, DEFAULT_LIST_ENTRIES, carried)
    widths = [measurement for measurement in run.sweeps[second].measurements
              if measurement.class_code == 3 and measurement.kind == WIDTH]
    assert len(widths) == FULL_DIAGONAL_COUNT and not any(
        measurement.class_code == 3 and measurement.kind == WIDTH for measurement in alone.measurements), \
        "widths %d with the carry, %d without" % (len(widths), len(alone.measurements))
    CASE_FACTS["full_diagonal_carry"] = [("carry_strip", FULL_DIAGONAL_STRIP), ("carry_entries", len(slots))]

    # reported on the first band's last line, one for each conductor
    lefts = full_diagonal_lefts()
    value = round(16 * FULL_DIAGONAL_WIDTH)
    return [Window("widths", WIDTH, 0, (FULL_DIAGONAL_BAND - 1, FULL_DIAGONAL_BAND - 1),
                   (int(lefts[0]) - 16, int(lefts[-1]) + 16), (value - 16, value + 16),
                   FULL_DIAGONAL_COUNT, FULL_DIAGONAL_COUNT)]


# a long run of short lines, back to back
# Every line of one or two beats brings its token on the next clock, so the chainer must keep up with a token a
# clock for as long as the stream lasts. All measurements are undefined, and the bands close faster than they can
# be swept, so only the band of each flag record and the records of each frame are judged.
BACKLOG_LONG_FRAMES = 2
BACKLOG_LONG_LINES = 50000
BACKLOG_PERIOD = 107                        # every 107th line of a long frame has two beats
BACKLOG_SHORT_FRAMES = 120
BACKLOG_SHORT_LINES = 48
BACKLOG_CHECKED_FRAME = 41
BACKLOG_RULES = [(0, True, WIDTH, ALL_CLASSES, 24), (1, True, GAP, ALL_CLASSES, 24)]


def backlog_pixels():
    pixels = np.full(LINE_PIXELS, BOARD_DARK, dtype=np.uint8)
    pixels[1:3] = BOARD_COPPER
    return pixels


def repeated_frame(pixels, beats):
    """A frame with the given beats on each line, where runs of equal lines share one repeat item."""
    items = [Line(pixels, start_of_frame=True, beats=beats[0])]
    line = 1
    while line < len(beats):
        count = 1
        while line + count < len(beats) and beats[line + count] == beats[line]:
            count += 1
        if count == 1:
            items.append(Line(pixels, beats=beats[line]))
        else:
            items.append(Repeat(Line(pixels, beats=beats[line]), count))
        line += count
    return items


@case(exact=False)
def short_line_backlog():
    """Two frames of 50,000 lines, then 120 frames of 48 lines, all back to back. Every line has one beat with
    pixels 40, 210, 210 and 40, except every 107th line of a long frame, lines 106, 213 and so on, which has a
    second beat of dark pixels. Every flag record must name a band's first line, and every frame must have a flag
    record and a summary."""
    pixels = backlog_pixels()
    items = configure(rules=BACKLOG_RULES)
    items.append(Blank(0))
    for _ in range(BACKLOG_LONG_FRAMES):
        beats = [2 if line % BACKLOG_PERIOD == BACKLOG_PERIOD - 1 else 1 for line in range(BACKLOG_LONG_LINES)]
        items += repeated_frame(pixels, beats)
    for _ in range(BACKLOG_SHORT_FRAMES):
        items += repeated_frame(pixels, [1] * BACKLOG_SHORT_LINES)
    items.append(Blank(DEFAULT_BLANK))
    return items


class BandBases:
    """Every flag record names the first line of one of the case's bands, by frame and frame line."""

    label = "band_bases"

    def __init__(self, bases):
        self.bases = sorted(set(bases))

    def problem(self, records):
        known = set(self.bases)
        for record in records:
            if record >> 62 == 1 and ((record >> 8 & 0xFF), (record >> 16 & 0xFFFF)) not in known:
                return "band_bases: flag record %016x names no band's first line" % record
        return None

    def info_line(self):
        return "\n".join("band_base %d %d" % base for base in self.bases)


class FlaggedFrames:
    """Every frame from first to last has a flag record for a band whose line 0 lies in it. A folded flag record
    stands for the frames since the flag record before it."""

    def __init__(self, first, last):
        self.label = "flagged_frames_%d_%d" % (first, last)
        self.first = first
        self.last = last

    def problem(self, records):
        flagged = set()
        previous = None
        for record in records:
            if record >> 62 != 1:
                continue
            frame = record >> 8 & 0xFF
            if record >> 61 & 1 and previous is not None:
                flagged.update(range(previous + 1, frame))
            flagged.add(frame)
            previous = frame
        missing = [frame for frame in range(self.first, self.last + 1) if frame not in flagged]
        if missing:
            return "%s: %d frames without a flag record, from frame %d" % (self.label, len(missing), missing[0])
        return None

    def info_line(self):
        return "flagged_frames %d %d" % (self.first, self.last)


# The model leaves out overrun, which flags these bands, so it raises no flag record and misses every frame.
@expectation("short_line_backlog", known_miss=True)
def short_line_backlog_windows(run):
    last = BACKLOG_SHORT_LINES - 2
    assert_bands(run, BACKLOG_CHECKED_FRAME, [(1, 2)] + band_ends(3, last))
    bases = [band.position(0) for band in run.bands if band.lines]
    frames = BACKLOG_LONG_FRAMES + BACKLOG_SHORT_FRAMES
    return [BandBases(bases), FlaggedFrames(0, frames - 1)]


# one-pixel slivers under pixel noise
# Each pixel gets its own offset of up to 3 grey levels, which keeps every pixel on its side of the threshold and
# moves only the fractions. A row one pixel high must still give one run on each side and one record.
SLIVER_LINES = 64
SLIVER_ROWS = (10, 26, 42)
SLIVER_LENGTH = 12
SLIVER_BAR_ROWS = 6
SLIVER_NOISE = 3
SLIVER_SEED = 20
SLIVER_VALUES = (15, 17)


def sliver_columns(row_index, strip):
    first = STRIP_PIXELS * strip + 100 + 21 * strip + 63 * row_index
    return first, first + SLIVER_LENGTH - 1


@case(exact=False)
def noisy_slivers():
    """A frame of 64 lines against width and gap rules of 64, every pixel offset by a seeded noise of -3 to +3
    grey levels. On each of rows 10, 26 and 42, a sliver 12 pixels long in every strip, 100 to 373 pixels into it:
    a copper row alone in the even strips, and a dark row between copper bars on the six rows above and below in
    the odd strips. Each sliver must give one record of about one pixel, and no band may be flagged."""
    shapes = []
    for index, row in enumerate(SLIVER_ROWS):
        for strip in range(STRIPS):
            first, last = sliver_columns(index, strip)
            if strip % 2 == 0:
                shapes.append(Rectangle(first - 0.5, row - 0.5, last + 0.5, row + 0.5))
            else:
                shapes.append(Rectangle(first - 0.5, row - SLIVER_BAR_ROWS - 0.5, last + 0.5, row - 0.5))
                shapes.append(Rectangle(first - 0.5, row + 0.5, last + 0.5, row + SLIVER_BAR_ROWS + 0.5))
    pixels = render(shapes, SLIVER_LINES, background=BOARD_DARK, copper=BOARD_COPPER).astype(int)
    noise = np.random.default_rng(SLIVER_SEED).integers(-SLIVER_NOISE, SLIVER_NOISE + 1, size=pixels.shape)
    pixels = np.clip(pixels + noise, 0, 255).astype(np.uint8)
    items = configure(rules=THIN_RULES)
    items += [Line(pixels[line], start_of_frame=(line == 0)) for line in range(SLIVER_LINES)]
    return items


@expectation("noisy_slivers")
def noisy_slivers_windows(run):
    ends = band_ends(1, SLIVER_LINES - 2)
    assert_bands(run, 0, ends)
    windows = []
    for index, row in enumerate(SLIVER_ROWS):
        for strip in range(STRIPS):
            first, last = sliver_columns(index, strip)
            kind = WIDTH if strip % 2 == 0 else GAP
            label = "%s_%d_%d" % ("conductor" if kind == WIDTH else "gap", row, strip)
            windows.append(Window(label, kind, 0, (row - 1, row), (first - 1, last), SLIVER_VALUES, 1, 1))
            windows.append(Window(label + "_around", kind, 0, (row - 2, row + 2), (first - 16, last + 16),
                                  (0, 1023), 1, 1))
    windows += [Unflagged(0, first) for first, last in ends]
    windows.append(Once())
    return windows



# steps at the swath edges
# Where the window's missing column repeats the edge pixel, the class of pixel 0 and of pixel 4095 reads that pixel
# three times. A conductor or gap whose edge lies between pixels 0 and 1 and reaches part of the way into pixel 0 on a
# few lines has a class at pixel 0 near the limit of 2/5 on the lines next to each step, and so has the edge column at
# pixel 4095 beside a gap one pixel wide, whose crossing takes that column's class. A window that took the column of
# pixel 1 or 4094 in any row instead would class those crossings otherwise and move or split the records.
EDGE_STEP_LINES = 64
EDGE_STEPS = [(0.2, 6, 10), (0.3, 22, 26), (0.4, 38, 42), (0.3, 53, 57)]     # depth into pixel 0, first, last line
EDGE_COLUMN_SHORT = 0.3
EDGE_COLUMN_LINES = [(5, 12), (20, 30), (40, 58)]
EDGE_STEP_WIDTH = 6.0
EDGE_STEP_VALUES = (88, 104)
EDGE_GAP_VALUES = (16, 24)


def stepped_column(x0, x1, steps, cut_low):
    """Copper from x0 to x1 on every line, cut by each step's depth on its lines from x0 or, without cut_low, x1."""
    shapes = []
    top = -8.0
    for depth, first, last in steps:
        shapes.append(Rectangle(x0, top, x1, first - 0.5))
        if cut_low:
            shapes.append(Rectangle(x0 + depth, first - 0.5, x1, last + 0.5))
        else:
            shapes.append(Rectangle(x0, first - 0.5, x1 - depth, last + 0.5))
        top = last + 0.5
    shapes.append(Rectangle(x0, top, x1, 200.0))
    return shapes


@case(exact=True)
def swath_edge_steps():
    """Two frames of 64 lines against the standard rules. In the first, a conductor 6 pixels wide whose left edge
    lies between pixels 0 and 1 and reaches 0.2, 0.3, 0.4 and 0.3 pixels into pixel 0 on lines 6 to 10, 22 to 26, 38
    to 42 and 53 to 57, and at the right swath edge a gap one pixel wide on pixel 4094 beside a copper column on
    pixel 4095 that is 0.3 pixels short of the edge pixel on lines 5 to 12, 20 to 30 and 40 to 58. In the second, a
    gap 6 pixels wide beside copper on pixel 0 that leaves the same parts of pixel 0 dark on the same lines. The
    classes at pixels 0 and 4095 read the repeated edge column, and the records must be the model's."""
    first = [Rectangle(0.5, -8.0, 0.5 + EDGE_STEP_WIDTH, 200.0)]
    first += [Rectangle(0.5 - depth, line - 0.5, 0.5, last + 0.5) for depth, line, last in EDGE_STEPS]
    first.append(Rectangle(4080.5, -8.0, 4093.5, 200.0))
    first += stepped_column(4094.5, 4096.0, [(EDGE_COLUMN_SHORT, line, last) for line, last in EDGE_COLUMN_LINES],
                            True)
    second = stepped_column(-1.0, 0.5, EDGE_STEPS, False)
    second.append(Rectangle(0.5 + EDGE_STEP_WIDTH, -8.0, 20.5, 200.0))
    items = configure(threshold=128, origin=0, rules=STANDARD_RULES)
    items += frame_items(first, EDGE_STEP_LINES)
    items += frame_items(second, EDGE_STEP_LINES)
    return items


@expectation("swath_edge_steps")
def swath_edge_steps_windows(run):
    # the first frame's last band takes the second frame's first two lines
    ends = [band_ends(1, EDGE_STEP_LINES - 2), [(1, 2)] + band_ends(3, EDGE_STEP_LINES - 2)]
    for frame in range(2):
        assert_bands(run, frame, ends[frame])
    windows = []
    for first, last in ends[0]:
        windows.append(Window("conductor_%d" % first, WIDTH, 0, (first, last), (0, 1), EDGE_STEP_VALUES, 1, 3))
        windows.append(Window("edge_gap_%d" % first, GAP, 0, (first, last), (4093, 4094), EDGE_GAP_VALUES,
                              last - first + 1, last - first + 1))
    for first, last in ends[1]:
        windows.append(Window("gap_%d" % first, GAP, 1, (first, last), (0, 1), EDGE_STEP_VALUES, 1, 3))
    windows += [Unflagged(frame, first) for frame in range(2) for first, last in ends[frame]]
    windows.append(Once())
    return windows

# Strips that the dense pattern's lost events cannot reach, so their flags match the model's.
PATTERN_LAST_X = PATTERN_FIRST_X + PATTERN_PITCH * PATTERN_COUNT
CASE_FACTS = {
    "dense": [("stable_strips", strips_clear_of(PATTERN_FIRST_X, PATTERN_LAST_X))],
}

# Lines whose measurements are undefined, as (frame, first line, last line), left out of the bands compared.
OPEN_LINES = {
    "short_line_burst": [(0,) + BURST_OPEN],
}

CASE_ORDER = ["workload", "geometry", "frames", "frame_numbers", "config", "dense", "overflow", "burst",
              "review_edges", "review_chamfer", "review_chamfer_band", "review_lingering", "review_partial",
              "review_diagonal_bus", "review_pads", "review_conductors", "review_frames", "review_stall",
              "continued_diagonal", "short_line_token", "short_line_identity", "short_line_frame_end",
              "short_line_burst", "thin_features", "thin_diagonals", "diagonal_pairs_once", "full_horizontal_carry",
              "full_diagonal_carry", "short_line_backlog", "noisy_slivers",
              "swath_edge_steps"]


# SWEEP TIME
# Without back-pressure a band's last record must leave within a bound of the start of the second line after the
# band's last line, when the band has closed. The bound follows the read and list cycles of the specification's
# throughput estimate, with 12 reads of each strip's carried diagonal slots. A flagged band is left out, since a
# full band or list costs the sweep more than the estimate.
SWEEP_FACTOR = 1.25
SWEEP_SLACK = 450
DIAGONAL_CARRY_READS = 12


def sweep_bounds(run):
    """(stream line, bound in cycles, first record, records) of each band with records and a line after it."""
    estimates = run.sweep_cycles()
    index_of = {(line.frame_number, line.frame_line): index for index, line in enumerate(run.stream.lines)}
    bounds = []
    first = 0
    for number, (band, records) in enumerate(zip(run.bands, run.band_records)):
        count = len(records.words())
        if band.lines and count and not records.flag:
            frame, line = band.position(band.lines - 1)
            closing = index_of[(frame, line)] + 2
            carried = 0
            if number > 0:
                slots = run.sweeps[number - 1].diagonal_carry_out
                carried = sum(DIAGONAL_CARRY_READS * ((len(slots[strip]) + 1) // 2) for strip in slots)
            cycles = int(SWEEP_FACTOR * (estimates[number] + carried)) + SWEEP_SLACK
            if closing < len(run.stream.lines):
                bounds.append((closing + 1, cycles, first, count))
        first += count
    return bounds


# WRITING

def reads_open_lines(name, band):
    """Whether a band holds a line whose measurements the case leaves open."""
    frame, first = band.position(0)
    last = band.position(band.lines - 1)[1]
    return any(frame == open_frame and first <= open_last and last >= open_first
               for open_frame, open_first, open_last in OPEN_LINES.get(name, []))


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
    program = items
    items = held_lines(expand_repeats(program))
    run = ModelRun(items)
    records = run.records()
    # The band's segment limit falls as LIST_ENTRIES grows, so a size at which a band fills is not compared.
    if exact and not any(band.flag_band for band in run.bands):
        for entries in (28, 32):
            other = ModelRun(items, entries)
            if any(band.flag_band for band in other.bands):
                continue
            if other.records() != records:
                raise SystemExit("%s: records depend on LIST_ENTRIES (%d)" % (name, entries))
    problems = exactness_problems(run, exact)
    if problems:
        raise SystemExit("%s: %s" % (name, "; ".join(problems)))

    # A known miss keeps its windows for the bench, where they fail as they do here.
    windows = WINDOWS[name](run) if name in WINDOWS else []
    misses = [problem for problem in (window.problem(records) for window in windows) if problem]
    if misses and name not in KNOWN_MISSES:
        raise SystemExit("%s: the model misses the geometry: %s" % (name, "; ".join(misses)))
    for miss in misses:
        print("%s: known miss, %s" % (name, miss))

    stem = os.path.join(directory, name)
    write_program(stem + ".stim.hex", program, " ".join(description.split()).split(". "))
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
        for window in windows:
            handle.write(window.info_line() + "\n")
        if exact:
            for line, cycles, first, count in sweep_bounds(run):
                handle.write("sweep %d %d %d %d\n" % (line, cycles, first, count))
        # An inexact review case names its bands, so that the bench compares those that nothing flags. A model
        # that misses the case's geometry is no reference for them.
        if not exact and name in WINDOWS and name not in KNOWN_MISSES:
            for band in run.bands:
                if band.lines and not band.change_valid and not reads_open_lines(name, band):
                    frame, first = band.position(0)
                    handle.write("band %d %d %d\n" % (frame, first, band.position(band.lines - 1)[1]))
    return dict(facts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--directory", default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    os.makedirs(arguments.directory, exist_ok=True)
    names = arguments.names or CASE_ORDER
    print("%-19s %5s %6s %6s %6s %8s %6s" % ("case", "exact", "defect", "flags", "summ", "cycles", "queue"))
    for name in names:
        function, exact = CASES[name]
        facts = write_case(name, function(), exact, function.__doc__, arguments.directory)
        print("%-19s %5d %6d %6d %6d %8d %6d" % (name, facts["exact"], facts["defects"], facts["flags"],
                                               facts["summaries"], facts["cycles"], facts["queue_peak"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
