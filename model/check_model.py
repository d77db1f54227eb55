#!/usr/bin/env python3
import sys

import numpy as np

from contour_chainer import segment_key
from edge_extractor import crossing_classes, crossing_fraction, event_pixel, line_events, sobel_class
from pixel_input import rule_word
from reference import ModelRun
from rule_check import defect_record
from stimulus import Config, Line, short_line_pixels
from sweep import Measurement, sweep_band

LINES = 48
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def frame_program(pixel_of, rules=(), short=None):
    """A one-frame program whose pixel (x, y) is pixel_of(x, y); short maps a line to its beats."""
    x = np.arange(4096)
    items = [Config(word) for word in rules]
    previous = None
    for y in range(LINES):
        beats = (short or {}).get(y, 1024)
        pixels = short_line_pixels(pixel_of(x, y).astype(np.uint8), beats, previous)
        items.append(Line(pixels, start_of_frame=(y == 0), beats=beats))
        previous = pixels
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
def crossing_classes_of_thin_lines():
    # Rows of five pixels as (top, centre, bottom), threshold 5.
    # Ridge of a 45 degree line on pixel 2: H(1) takes the class of pixel 1 and H(2) that of pixel 3, both 1.
    # Pixel 2 has gx = gy = 0 and its row neighbours are dark, so V(2) joins no run.
    horizontal_class, joins_run = crossing_classes([0, 9, 0, 0, 0], [0, 0, 9, 0, 0], [0, 0, 0, 9, 0], 5)
    assert list(horizontal_class[1:3]) == [1, 1], "H(1), H(2) on a thin diagonal: %s" % horizontal_class[1:3]
    assert not joins_run[2], "V(2) on the ridge of a thin diagonal joins a run"
    # Lower edge of a line one pixel high: gx = gy = 0 and the row is copper throughout, so V(2) joins a run.
    _, joins_run = crossing_classes([0] * 5, [9] * 5, [0] * 5, 5)
    assert joins_run[2], "V(2) below a line one pixel high joins no run"
    # Pixel 2 alone in its row under a copper row: V(2) is class 0 and joins a run, H(2) takes class 3 from pixel 3
    # and is dropped, since a pixel sends one event. H(1) stays.
    events = line_events([9] * 5, [0, 0, 9, 0, 0], [0] * 5, 5)
    pixels = [event_pixel(word) for word in events]
    assert pixels == [1, 2] and events[1] >> 31, "events of a stub: %s" % ["%08x" % word for word in events]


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


@check
def short_line_keeps_band_lines():
    # Pixels 1000..1005 at 255 on every line but line 22, which is one beat of background. Crossings at 999 + 8/16
    # and 1005 + 7/16 give 95. Every line counts as processed, so the bands start on lines 1, 17 and 33 and the
    # widths come on their last lines 16, 32 and 46.
    def pixel(x, y):
        return np.where((x >= 1000) & (x <= 1005) & (y != 22), 255, 0)
    run = ModelRun(frame_program(pixel, [rule_word(0, True, 0, 0x4, 200)], short={22: 1}))
    assert [band.base_line for band in run.bands] == [1, 17, 33], [band.base_line for band in run.bands]
    widths = [(value, x, line) for kind, value, x, line in measurements_of(run, 2) if kind == 0]
    assert sorted(set(widths)) == [(95, 999, 16), (95, 999, 32), (95, 999, 46)], widths


@check
def horizontal_width_of_one_row():
    # Row 20 alone at 255: top crossing at line 19 + 8/16, bottom at 20 + 7/16, width 15 sixteenths.
    def pixel(x, y):
        return np.where((y == 20) & (x >= 1000) & (x < 1400), 255, 0) + 0 * x
    run = ModelRun(frame_program(pixel))
    widths = [(value, line) for kind, value, x, line in measurements_of(run, 0) if kind == 0 and 1000 <= x <= 1002]
    assert widths == [(15, 19)], widths


@check
def horizontal_gap_of_one_row():
    # Rows 14..19 and 21..26 at 255: falling crossing at line 19 + 7/16, rising at 20 + 8/16, gap 17 sixteenths.
    def pixel(x, y):
        return np.where((y >= 14) & (y <= 26) & (y != 20) & (x >= 1000) & (x < 1400), 255, 0) + 0 * x
    run = ModelRun(frame_program(pixel))
    gaps = [(value, line) for kind, value, x, line in measurements_of(run, 0) if kind == 1 and 1000 <= x <= 1002]
    assert gaps == [(17, 19)], gaps


@check
def diagonal_width_of_one_pixel():
    # Copper where x - y = 20: crossings at x - y = 19 + 8/16 and 20 + 7/16. In a band from line y0 the keys
    # are (16 (19 + y0) + 8 + 256) * 181 >> 8 and (16 (20 + y0) + 7 + 256) * 181 >> 8, 412 and 423 in the band
    # from line 1, 593 and 604 from line 17, 774 and 785 from line 33: 11 sixteenths in each band.
    def pixel(x, y):
        return np.where(x - y == 20, 255, 0)
    run = ModelRun(frame_program(pixel))
    lines = {line for kind, value, x, line in measurements_of(run, 1) if kind == 0 and value == 11}
    for first, last in ((1, 16), (17, 32), (33, 46)):
        assert any(first <= line <= last for line in lines), "no width of 11 in lines %d to %d: %s" % (
            first, last, measurements_of(run, 1))


@check
def diagonal_widths_once():
    # The conductor of diagonal_width_of_known_perpendicular at 45 degrees, and its mirror at 135 degrees: each
    # edge continues across both band boundaries, and no measurement may come twice.
    conductors = [(1, lambda x, y: np.where((x - y >= 20) & (x - y <= 27), 255, 0)),
                  (3, lambda x, y: np.where((x + y >= 1020) & (x + y <= 1027), 255, 0))]
    for class_code, pixel in conductors:
        measurements = measurements_of(ModelRun(frame_program(pixel)), class_code)
        repeated = sorted({m for m in measurements if measurements.count(m) > 1})
        assert not repeated, "class %d measured more than once: %s" % (class_code, repeated)



@check
def diagonal_width_across_band_boundary():
    # Copper where 1020 <= x + y <= 1027 on rows 14 to 19, three lines in the band from line 1 and three in the band
    # from line 17. Three lines of the two edges do not face each other, since R(3) = 67 is below the 90 of
    # diagonal_width_of_known_perpendicular, but six do. The width comes once, reported on line 16 by the second
    # band from the 135 degree entries carried from the first, and not at all without them.
    def pixel(x, y):
        return np.where((x + y >= 1020) & (x + y <= 1027) & (y >= 14) & (y <= 19), 255, 0)
    run = ModelRun(frame_program(pixel))
    assert [band.base_line for band in run.bands[:2]] == [1, 17], [band.base_line for band in run.bands]
    widths = [(value, x, line) for kind, value, x, line in measurements_of(run, 3) if kind == 0]
    assert widths == [(90, 1005, 16)], widths
    assert any(m.class_code == 3 for m in run.sweeps[1].measurements), "the width is not the second band's"
    alone = sweep_band(run.bands[1], run.sweeps[0].carry_out)
    assert not any(m.class_code == 3 for m in alone.measurements), "measured without the carry"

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
