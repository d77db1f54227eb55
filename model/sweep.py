import bisect

from contour_chainer import decode_segment

STRIPS = 8
STRIP_PIXELS = 512
STRIP_MARGIN = 16
DEFAULT_LIST_ENTRIES = 24
DIAGONAL_LINGER = 12            # lines: facing points under a 16-pixel rule lie up to 11.3 lines apart
DIAGONAL_MARGIN = 48            # pixels: a diagonal pair's reference pixels lie up to 43 pixels apart
DIAGONAL_CARRY_LINE = 16 - DIAGONAL_LINGER
CARRY_KEY_SHIFT = 181           # 16 lines of a diagonal key
CONTINUE_KEY = 4                # sixteenths, the chainer's key drift limit

KIND_WIDTH = 0
KIND_GAP = 1


class Measurement:
    def __init__(self, class_code, kind, value, x, frame_number, frame_line, strip):
        self.class_code = class_code
        self.kind = kind
        self.value = value
        self.x = x
        self.frame_number = frame_number
        self.frame_line = frame_line
        self.strip = strip

    def word(self):
        return ((self.class_code << 53) | (self.kind << 52) | ((self.value & 0xFFFF) << 36) | (self.x << 24)
                | (self.frame_line << 8) | (self.frame_number & 0xFF))


class CarriedEdge:
    def __init__(self, first_pixel, last_pixel, y16, polarity, parity):
        self.first_pixel = first_pixel
        self.last_pixel = last_pixel
        self.y16 = y16
        self.polarity = polarity
        self.parity = parity

    def word(self, strip, slot):
        return ((strip << 41) | (slot << 35) | (self.polarity << 34) | (self.parity << 33)
                | ((self.y16 & 0x1FF) << 24) | (self.first_pixel << 12) | self.last_pixel)


class SweepResult:
    def __init__(self):
        self.measurements = []
        self.carry_out = {strip: [] for strip in range(STRIPS)}
        self.diagonal_carry_out = {strip: [] for strip in range(STRIPS)}
        self.flag_lines = 0
        self.flag_strips = 0
        self.flag_list = False
        self.list_peak = [0, 0, 0, 0]
        self.strip_load = []        # per strip: segments taken by each list


# DIAGONAL AND VERTICAL LISTS

class ListEntry:
    def __init__(self, key, polarity, first_line, parity, core, reference, last_line=None):
        self.key = key
        self.polarity = polarity
        self.first_line = first_line
        self.parity = parity
        self.core = core
        self.reference = reference
        self.last_line = last_line


def root_two(lines):
    """sqrt(2) times a line count, in sixteenths of a pixel."""
    return (362 * lines) >> 4


def diagonal_overlap(class_code, low, high):
    """True when two parallel diagonal segments overlap along their direction."""
    distance = high.key - low.key
    if class_code == 1:
        lower = low.first_line - high.last_line - 1
        upper = low.last_line - high.first_line + 1
    else:
        lower = high.first_line - low.last_line - 1
        upper = high.last_line - low.first_line + 1
    return root_two(lower) <= distance <= root_two(upper)


def line_part(entry, first_line, last_line):
    """The lines of a diagonal entry between first_line and last_line, or None."""
    first = max(entry.first_line, first_line)
    last = min(entry.last_line, last_line)
    if first > last:
        return None
    return ListEntry(entry.key, entry.polarity, first, entry.parity, entry.core, entry.reference, last)


def parts_overlap(class_code, low, high, first_line, last_line):
    low_part = line_part(low, first_line, last_line)
    high_part = line_part(high, first_line, last_line)
    return low_part is not None and high_part is not None and diagonal_overlap(class_code, low_part, high_part)


class SortedList:
    def __init__(self, class_code, capacity, strip, band, result):
        self.class_code = class_code
        self.capacity = capacity
        self.strip = strip
        self.band = band
        self.result = result
        self.entries = []
        self.sweep_line = 15
        self.diagonal = class_code in (1, 3)
        self.linger = DIAGONAL_LINGER if self.diagonal else 0

    def pair(self, low, high, band_line):
        if low.polarity == high.polarity or low.parity != high.parity or not low.core:
            return
        if self.diagonal:
            if not diagonal_overlap(self.class_code, low, high):
                return
            # below line 0 only edges that face each other across the band boundary alone are reported
            if band_line < 0 and (parts_overlap(self.class_code, low, high, -16, -1)
                                  or parts_overlap(self.class_code, low, high, 0, 15)):
                return
        kind = KIND_WIDTH if low.polarity == 1 else KIND_GAP
        frame_number, frame_line = self.band.position(band_line)
        self.result.measurements.append(Measurement(
            self.class_code, kind, high.key - low.key, low.reference, frame_number, frame_line, self.strip))

    def skipped(self, low, high):
        """A diagonal neighbour that faces no part of the new segment, or lies in the other frame, is looked past."""
        return self.diagonal and (low.parity != high.parity or not diagonal_overlap(self.class_code, low, high))

    def continues(self, entry, segment):
        """A diagonal segment continues an entry of the same edge that starts on the line below it."""
        return (self.diagonal and entry.polarity == segment.polarity and entry.parity == segment.parity
                and abs(entry.key - segment.key) <= CONTINUE_KEY and entry.first_line == segment.last_line + 1)

    def retire_above(self, target, segment=None):
        while True:
            due = [index for index, entry in enumerate(self.entries)
                   if entry.first_line - target > self.linger or (segment and self.continues(entry, segment))]
            if not due:
                return
            index = min(due, key=lambda position: (self.entries[position].key, position))
            retired = self.entries.pop(index)
            if segment and self.continues(retired, segment):
                # the segment takes the continued entry's place, so its neighbours do not meet
                segment.extend_to = retired.last_line
                continue
            if 0 < index < len(self.entries):
                self.pair(self.entries[index - 1], self.entries[index], self.sweep_line)

    def segment(self, entry, last_line):
        target = min(self.sweep_line, last_line)
        entry.extend_to = None
        self.retire_above(target, entry)
        if entry.extend_to is not None:
            entry.last_line = entry.extend_to
        self.sweep_line = target

        if len(self.entries) >= self.capacity:
            self.result.flag_list = True
            self.result.flag_lines |= 1 << max(target, 0)
            self.result.flag_strips |= 1 << self.strip
            return

        keys = [existing.key for existing in self.entries]
        position = bisect.bisect_right(keys, entry.key)
        self.entries.insert(position, entry)
        left = position - 1
        if left >= 0 and self.skipped(self.entries[left], entry) and left >= 1:
            left -= 1
        if left >= 0:
            self.pair(self.entries[left], entry, target)
        right = position + 1
        if right < len(self.entries) and self.skipped(entry, self.entries[right]) and right + 1 < len(self.entries):
            right += 1
        if right < len(self.entries):
            self.pair(entry, self.entries[right], target)
        peak = self.result.list_peak
        peak[self.class_code] = max(peak[self.class_code], len(self.entries))


# HORIZONTAL LIST

class HorizontalList:
    def __init__(self, capacity, strip, band, result):
        self.capacity = capacity
        self.strip = strip
        self.band = band
        self.result = result
        self.entries = []           # CarriedEdge objects in order of x, disjoint ranges
        self.core_first = STRIP_PIXELS * strip
        self.core_last = self.core_first + STRIP_PIXELS - 1

    def load(self, carried):
        self.entries = [CarriedEdge(edge.first_pixel, edge.last_pixel, edge.y16, edge.polarity, edge.parity)
                        for edge in carried]

    def pair(self, upper, lower, start):
        if upper.polarity == lower.polarity or upper.parity != lower.parity:
            return
        if not self.core_first <= start <= self.core_last:
            return
        kind = KIND_WIDTH if upper.polarity == 1 else KIND_GAP
        frame_number, frame_line = self.band.position(upper.y16 >> 4)
        self.result.measurements.append(Measurement(
            0, kind, lower.y16 - upper.y16, start, frame_number, frame_line, self.strip))

    def edge(self, new):
        if len(self.entries) >= self.capacity - 1:
            self.result.flag_list = True
            self.result.flag_lines |= 1 << (new.y16 >> 4)
            self.result.flag_strips |= 1 << self.strip
            return

        kept = []
        for entry in self.entries:
            if entry.last_pixel < new.first_pixel or entry.first_pixel > new.last_pixel:
                kept.append(entry)
                continue
            self.pair(entry, new, max(entry.first_pixel, new.first_pixel))
            if entry.first_pixel < new.first_pixel:
                kept.append(CarriedEdge(entry.first_pixel, new.first_pixel - 1, entry.y16,
                                        entry.polarity, entry.parity))
            if entry.last_pixel > new.last_pixel:
                kept.append(CarriedEdge(new.last_pixel + 1, entry.last_pixel, entry.y16,
                                        entry.polarity, entry.parity))
        kept.append(new)
        kept.sort(key=lambda entry: entry.first_pixel)
        self.entries = kept
        self.result.list_peak[0] = max(self.result.list_peak[0], len(self.entries))


# DIAGONAL CARRY

class DiagonalSlot:
    def __init__(self, class_code, entry):
        shift = CARRY_KEY_SHIFT if class_code == 1 else -CARRY_KEY_SHIFT
        self.class_code = class_code
        self.key = entry.key + shift
        self.polarity = entry.polarity
        self.parity = entry.parity
        self.first_line = entry.first_line
        self.last_line = entry.last_line
        self.reference = entry.reference


def carry_diagonal(sorted_list, band, strip, result):
    """A diagonal list writes its entries to its own slots of the strip, in order of key, the 135 degree list
    from the highest key down."""
    if band.idle_closed:
        return
    entries = sorted_list.entries if sorted_list.class_code == 1 else list(reversed(sorted_list.entries))
    for entry in entries:
        assert entry.first_line >= 0
        if entry.last_line >= DIAGONAL_CARRY_LINE:
            result.diagonal_carry_out[strip].append(DiagonalSlot(sorted_list.class_code, entry))


# ONE BAND

def sweep_band(band, carried_in, list_entries=DEFAULT_LIST_ENTRIES, diagonal_in=None):
    """Sweep one closed band.

    carried_in maps a strip to its carried horizontal edges (already at -256..-1), diagonal_in to its diagonal
    carry slots (with the band lines of the band before)."""
    result = SweepResult()
    segments = [decode_segment(word) for word in band.segments]
    diagonal_in = diagonal_in or {}

    for strip in range(STRIPS):
        window_first = STRIP_PIXELS * strip - STRIP_MARGIN
        window_last = STRIP_PIXELS * strip + STRIP_PIXELS + STRIP_MARGIN - 1
        diagonal_first = STRIP_PIXELS * strip - DIAGONAL_MARGIN
        diagonal_last = STRIP_PIXELS * strip + STRIP_PIXELS + DIAGONAL_MARGIN - 1
        core_first = STRIP_PIXELS * strip
        core_last = core_first + STRIP_PIXELS - 1
        load = [0, 0, 0, 0]

        # backward pass
        lists = {class_code: SortedList(class_code, list_entries, strip, band, result) for class_code in (1, 2, 3)}
        carried_out = {1: False, 3: False}
        for segment in reversed(segments):
            if segment["class_code"] == 0:
                continue
            reference = segment["first_pixel"]
            if segment["class_code"] == 2 and not window_first <= reference <= window_last:
                continue
            if segment["class_code"] != 2 and not diagonal_first <= reference <= diagonal_last:
                continue
            # segments of one line can follow segments that close one line higher, so the carry waits for line 2
            if segment["class_code"] != 2 and segment["last_line"] < DIAGONAL_CARRY_LINE - 1:
                if not carried_out[segment["class_code"]]:
                    carry_diagonal(lists[segment["class_code"]], band, strip, result)
                    carried_out[segment["class_code"]] = True
            load[segment["class_code"]] += 1
            key = segment["key"] + (CARRY_KEY_SHIFT if segment["class_code"] == 3 else 0)
            entry = ListEntry(key, segment["polarity"], segment["first_line"], segment["parity"],
                              core_first <= reference <= core_last, reference, segment["last_line"])
            lists[segment["class_code"]].segment(entry, segment["last_line"])
        for class_code in (1, 3):
            if not carried_out[class_code]:
                carry_diagonal(lists[class_code], band, strip, result)

        # carried diagonal entries continue the sweep above line 0, in order of last line
        carried = diagonal_in.get(strip, [])
        for last_line in range(15, DIAGONAL_CARRY_LINE - 1, -1):
            for slot in carried:
                if slot.last_line != last_line:
                    continue
                entry = ListEntry(slot.key, slot.polarity, slot.first_line - 16, slot.parity,
                                  core_first <= slot.reference <= core_last, slot.reference, slot.last_line - 16)
                lists[slot.class_code].segment(entry, slot.last_line - 16)

        # forward pass
        horizontal = HorizontalList(list_entries, strip, band, result)
        horizontal.load(carried_in.get(strip, []))
        for segment in segments:
            if segment["class_code"] != 0:
                continue
            if segment["last_pixel"] < window_first or segment["first_pixel"] > window_last:
                continue
            load[0] += 1
            horizontal.edge(CarriedEdge(max(segment["first_pixel"], window_first),
                                        min(segment["last_pixel"], window_last),
                                        16 * segment["first_line"] + segment["fraction"],
                                        segment["polarity"], segment["parity"]))
        result.strip_load.append(load)

        # carry slots, one for each list entry
        if not band.idle_closed:
            remaining = [entry for entry in horizontal.entries if entry.y16 >= 0]
            assert len(remaining) <= list_entries
            for entry in remaining:
                result.carry_out[strip].append(CarriedEdge(entry.first_pixel, entry.last_pixel, entry.y16 - 256,
                                                           entry.polarity, entry.parity))
    return result


def sweep_bands(bands, list_entries=DEFAULT_LIST_ENTRIES):
    """Sweep every band in turn, handing each band's carry slots to the next."""
    results = []
    carried = {}
    diagonal = {}
    for band in bands:
        result = sweep_band(band, carried, list_entries, diagonal)
        results.append(result)
        carried = result.carry_out
        diagonal = result.diagonal_carry_out
    return results
