#!/usr/bin/env python3
import sys

import numpy as np

from contour_chainer import segment_key
from edge_extractor import crossing_fraction, sobel_class
from pixel_input import rule_word
from reference import ModelRun
from rule_check import defect_record
from stimulus import Config, Line
from sweep import Measurement

LINES = 48
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def frame_program(pixel_of, rules=()):
    """A one-frame program whose pixel (x, y) is pixel_of(x, y)."""
    x = np.arange(4096)
    items = [Config(word) for word in rules]
    for y in range(LINES):
        items.append(Line(pixel_of(x, y).astype(np.uint8), start_of_frame=(y == 0)))
    return items


def measurements_of(run, class_code):
    return [(m.kind, m.value, m.x, m.frame_line) for result in run.sweeps for m in result.measurements
            if m.class_code == class_code]


# DIVIDER AND CLASS

@check
def divider_fractions():
    # (a, b, T) and floor(16 |T - a| / |b - a|), limited to 15
    cases = [(0, 255, 128, 8), (128, 0, 128, 0), (100, 140, 128, 11), (127, 128, 128, 15), (30, 220, 128, 8)]
    for a, b, threshold, expected in cases:
        got = int(crossing_fraction(a, b, threshold))
        assert got == expected, "fraction(%d, %d, %d) = %d, expected %d" % (a, b, threshold, got, expected)


@check
def sobel_classes():
    # 3x3 windows as (top, centre, bottom) rows of three pixels, centre pixel classified
    windows = [
        (([0, 0, 9], [0, 0, 9], [0, 0, 9]), 2),      # vertical edge
        (([0, 0, 0], [0, 0, 0], [9, 9, 9]), 0),      # horizontal edge
        (([0, 9, 9], [0, 0, 9], [0, 0, 0]), 1),      # x - y constant, copper upper right
        (([0, 0, 0], [0, 0, 9], [0, 9, 9]), 3),      # x + y constant, copper lower right
    ]
    for (top, centre, bottom), expected in windows:
        got = int(sobel_class(top, centre, bottom)[1])
        assert got == expected, "class of %s is %d, expected %d" % ((top, centre, bottom), got, expected)


@check
def diagonal_keys():
    # 45 degrees: x16 - 16 b constant keeps the key; 135 degrees: x16 + 16 b
    assert segment_key(1, 1000, 0) == segment_key(1, 1000 + 16 * 7, 7) == (1256 * 181) >> 8
    assert segment_key(3, 1000, 7) == segment_key(3, 1000 + 16 * 7, 0) == (1112 * 181) >> 8
    assert segment_key(3, 65535, 15) == 46504


# WHOLE MODEL

@check
def vertical_width_of_ten_and_a_half():
    # Pixels 100..109 at 255, pixel 110 exactly at the threshold, background 0.
    # Left crossing 99 + 8/16, right crossing 110 + 0/16, so the width is 168 sixteenths.
    def pixel(x, y):
        return np.where((x >= 100) & (x <= 109), 255, np.where(x == 110, 128, 0))
    run = ModelRun(frame_program(pixel, [rule_word(0, True, 0, 0x4, 200)]))
    widths = measurements_of(run, 2)
    assert widths, "no class 2 measurement"
    assert set(widths) == {(0, 168, 99, 16), (0, 168, 99, 32), (0, 168, 99, 46)}, widths
    record = run.records()[0]
    assert record >> 45 & 0x3FF == 168 and record >> 29 & 0xFFFF == 99, "%016x" % record


@check
def diagonal_width_of_known_perpendicular():
    # Copper where 20 <= x - y <= 27: crossings at x - y = 19 + 8/16 and 27 + 7/16, 127/16 apart in x,
    # which is 5.61 pixels across the trace. In band 0 (y = b + 1) the keys are
    # (328 + 256) * 181 >> 8 = 412 and (455 + 256) * 181 >> 8 = 502, a difference of 90.
    def pixel(x, y):
        return np.where((x - y >= 20) & (x - y <= 27), 255, 0)
    run = ModelRun(frame_program(pixel))
    widths = [value for kind, value, x, line in measurements_of(run, 1) if kind == 0]
    assert widths and widths[0] == 90, widths
    assert abs(90 / 16 - 127 / 16 / 2 ** 0.5) < 0.05


@check
def horizontal_width_of_eight_rows():
    # Rows 20..27 at 255: top crossing at line 19 + 8/16, bottom at 27 + 7/16, width 127 sixteenths.
    def pixel(x, y):
        return np.where((y >= 20) & (y <= 27) & (x >= 1000) & (x < 1400), 255, 0) + 0 * x
    run = ModelRun(frame_program(pixel))
    widths = [(value, x) for kind, value, x, line in measurements_of(run, 0) if kind == 0]
    assert widths == [(127, 1001)], widths


# RECORD FORMAT

@check
def defect_record_packing():
    measurement = Measurement(2, 1, 1500, 4000, 0x103, 0x1234, 0)
    word = defect_record(measurement, 5, 0x0200)
    # type 0, class 2, gap, rule 5, value 1023, x 4000 + 512, line 0x1234, frame 3
    expected = (2 << 60) | (1 << 59) | (5 << 55) | (1023 << 45) | (4512 << 29) | (0x1234 << 13) | (3 << 5)
    assert word == expected, "%016x != %016x" % (word, expected)


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
        else:
            passed += 1
            print("ok   %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
