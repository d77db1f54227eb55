import numpy as np

IDLE_CLOSE_CYCLES = 8720
EVENTS_PER_GROUP = 2


# EVENT WORDS

def crossing_word(class_code, polarity, x16):
    return (class_code << 29) | (polarity << 28) | x16


def run_word(polarity, fraction, first_pixel, last_pixel):
    return (1 << 31) | (polarity << 28) | (fraction << 24) | (first_pixel << 12) | last_pixel


def decode_event(word):
    if word >> 31:
        return {
            "run": True,
            "polarity": word >> 28 & 1,
            "fraction": word >> 24 & 0xF,
            "first_pixel": word >> 12 & 0xFFF,
            "last_pixel": word & 0xFFF,
        }
    return {
        "run": False,
        "class_code": word >> 29 & 3,
        "polarity": word >> 28 & 1,
        "x16": word & 0xFFFF,
    }


def event_pixel(word):
    if word >> 31:
        return word & 0xFFF
    return (word & 0xFFFF) >> 4


# WINDOW ARITHMETIC

def sobel_class(top, centre, bottom):
    """Class code per pixel, with the edge columns repeated."""
    top = np.pad(np.asarray(top, dtype=np.int32), 1, mode="edge")
    centre = np.pad(np.asarray(centre, dtype=np.int32), 1, mode="edge")
    bottom = np.pad(np.asarray(bottom, dtype=np.int32), 1, mode="edge")
    gx = (top[2:] + 2 * centre[2:] + bottom[2:]) - (top[:-2] + 2 * centre[:-2] + bottom[:-2])
    gy = (bottom[:-2] + 2 * bottom[1:-1] + bottom[2:]) - (top[:-2] + 2 * top[1:-1] + top[2:])
    ax = np.abs(gx)
    ay = np.abs(gy)
    upright = 5 * ay <= 2 * ax
    level = 5 * ax <= 2 * ay
    same_sign = (gx >= 0) == (gy >= 0)
    return np.where(upright, 2, np.where(level, 0, np.where(same_sign, 3, 1))).astype(np.int32)


def crossing_classes(top, centre, bottom, threshold):
    """Class of each horizontal crossing H(x), and whether a vertical crossing V(x) may join a run."""
    class_code = sobel_class(top, centre, bottom)
    copper = np.pad(np.asarray(centre, dtype=np.int32) >= threshold, 1, mode="edge")
    left_differs = copper[:-2] != copper[1:-1]
    right_differs = copper[2:] != copper[1:-1]
    thin = left_differs & right_differs
    between_rows = (np.asarray(top, dtype=np.int32) >= threshold) == (np.asarray(bottom, dtype=np.int32) >= threshold)

    horizontal_class = class_code.copy()
    horizontal_class[:-1] = np.where(thin[:-1], class_code[1:], class_code[:-1])
    joins_run = (class_code == 0) | (between_rows & ~left_differs & ~right_differs)
    return horizontal_class, joins_run


def crossing_fraction(a, b, threshold):
    """floor(16 |T - a| / |b - a|) limited to 15, as the four-bit restoring divider gives it."""
    a = np.asarray(a, dtype=np.int32)
    b = np.asarray(b, dtype=np.int32)
    numerator = np.abs(threshold - a)
    denominator = np.maximum(np.abs(b - a), 1)
    return np.minimum((16 * numerator) // denominator, 15)


# ONE CENTRE LINE

def line_events(top, centre, bottom, threshold):
    """Events of one centre line in order of x, before the group limit."""
    centre = np.asarray(centre, dtype=np.int32)
    bottom = np.asarray(bottom, dtype=np.int32)
    class_code, joins_run = crossing_classes(top, centre, bottom, threshold)
    copper = centre >= threshold
    copper_below = bottom >= threshold

    horizontal = np.zeros(len(centre), dtype=bool)
    horizontal[:-1] = copper[:-1] != copper[1:]
    horizontal_fraction = np.zeros(len(centre), dtype=np.int32)
    horizontal_fraction[:-1] = crossing_fraction(centre[:-1], centre[1:], threshold)
    vertical = copper != copper_below
    vertical_fraction = crossing_fraction(centre, bottom, threshold)

    # one event a pixel, and a run takes the place of a crossing
    run_at = vertical & joins_run
    crossing_at = horizontal & (class_code != 0) & ~run_at

    events = []
    run_start = None
    run_last = None
    run_polarity = 0
    for x in np.flatnonzero(crossing_at | run_at):
        x = int(x)
        if run_start is not None:
            continues = run_at[x] and int(copper_below[x]) == run_polarity and x == run_last + 1
            if not continues:
                events.append(run_word(run_polarity, int(vertical_fraction[run_start]), run_start, run_last))
                run_start = None
        if run_at[x]:
            if run_start is None:
                run_start = x
                run_polarity = int(copper_below[x])
            run_last = x
        if crossing_at[x]:
            polarity = int(copper[x + 1])
            events.append(crossing_word(int(class_code[x]), polarity, 16 * x + int(horizontal_fraction[x])))
    if run_start is not None:
        events.append(run_word(run_polarity, int(vertical_fraction[run_start]), run_start, run_last))
    return events


def group_limit(events):
    """Keep the first two events of every four-pixel group; return (kept, dropped count)."""
    kept = []
    counts = {}
    dropped = 0
    for word in events:
        group = event_pixel(word) >> 2
        counts[group] = counts.get(group, 0) + 1
        if counts[group] <= EVENTS_PER_GROUP:
            kept.append(word)
        else:
            dropped += 1
    return kept, dropped


# TOKENS AND THE LINE STREAM

class Token:
    def __init__(self, idle_close, frame_number, frame_line, band_line, cycle):
        self.idle_close = idle_close
        self.frame_number = frame_number
        self.frame_line = frame_line
        self.band_line = band_line
        self.cycle = cycle


class ProcessedLine:
    """A line token with the events that follow it."""

    def __init__(self, token, events=(), dropped=0, raw_count=0):
        self.token = token
        self.events = list(events)
        self.dropped = dropped
        self.raw_count = raw_count


def extract(stream):
    """Run the extractor over an accepted stream; returns ProcessedLine items in token order."""
    output = []
    band_line = 0
    band_open = False
    previous = None
    before = None

    # A report stall holds the other pair's sweep, and the idle close waits for it to end.
    stalls = getattr(stream, "stalls", [])

    def idle_check(gap_start, gap_end):
        nonlocal band_line, band_open
        close = gap_start + IDLE_CLOSE_CYCLES
        for stall_start, stall_cycles in stalls:
            if stall_start <= close < stall_start + stall_cycles:
                close = stall_start + stall_cycles
        if band_open and close <= gap_end:
            output.append(ProcessedLine(Token(True, None, None, None, close)))
            band_open = False
            band_line = 0

    for line in stream.lines:
        if previous is not None:
            idle_check(previous.last_cycle + 1, line.first_cycle)
        if line.frame_line >= 2:
            threshold = stream.frame_sets[line.frame_number].threshold
            events = line_events(before.pixels, previous.pixels, line.pixels, threshold)
            kept, dropped = group_limit(events)
            token = Token(False, previous.frame_number, previous.frame_line, band_line, line.first_cycle)
            output.append(ProcessedLine(token, kept, dropped, len(events)))
            band_line = (band_line + 1) % 16
            band_open = True
        before, previous = previous, line

    if previous is not None:
        idle_check(previous.last_cycle + 1, float("inf"))
    return output
