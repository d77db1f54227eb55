import bisect

from contour_chainer import decode_segment

STRIPS = 8
STRIP_PIXELS = 512
STRIP_MARGIN = 16
DEFAULT_LIST_ENTRIES = 24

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
        self.flag_lines = 0
        self.flag_strips = 0
        self.flag_list = False
        self.list_peak = [0, 0, 0, 0]
        self.strip_load = []        # per strip: segments taken by each list


# DIAGONAL AND VERTICAL LISTS

class ListEntry:
    def __init__(self, key, polarity, first_line, parity, core, reference):
        self.key = key
        self.polarity = polarity
        self.first_line = first_line
        self.parity = parity
        self.core = core
        self.reference = reference


class SortedList:
    def __init__(self, class_code, capacity, strip, band, result):
        self.class_code = class_code
        self.capacity = capacity
        self.strip = strip
        self.band = band
        self.result = result
        self.entries = []
        self.sweep_line = 15

    def pair(self, low, high, band_line):
        if low.polarity == high.polarity or low.parity != high.parity or not low.core:
            return
        kind = KIND_WIDTH if low.polarity == 1 else KIND_GAP
        frame_number, frame_line = self.band.position(band_line)
        self.result.measurements.append(Measurement(
            self.class_code, kind, high.key - low.key, low.reference, frame_number, frame_line, self.strip))

    def retire_above(self, target):
        while True:
            due = [index for index, entry in enumerate(self.entries) if entry.first_line > target]
            if not due:
                return
            index = min(due, key=lambda position: (self.entries[position].key, position))
            del self.entries[index]
            if 0 < index < len(self.entries):
                self.pair(self.entries[index - 1], self.entries[index], self.sweep_line)

    def segment(self, entry, last_line):
        target = min(self.sweep_line, last_line)
        self.retire_above(target)
        self.sweep_line = target

        if len(self.entries) >= self.capacity:
            self.result.flag_list = True
            self.result.flag_lines |= 1 << target
            self.result.flag_strips |= 1 << self.strip
            return

        keys = [existing.key for existing in self.entries]
        position = bisect.bisect_right(keys, entry.key)
        self.entries.insert(position, entry)
        if position > 0:
            self.pair(self.entries[position - 1], entry, target)
        if position + 1 < len(self.entries):
            self.pair(entry, self.entries[position + 1], target)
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


# ONE BAND

def sweep_band(band, carried_in, list_entries=DEFAULT_LIST_ENTRIES):
    """Sweep one closed band; carried_in maps a strip to its carried edges (already at -256..-1)."""
    result = SweepResult()
    segments = [decode_segment(word) for word in band.segments]

    for strip in range(STRIPS):
        window_first = STRIP_PIXELS * strip - STRIP_MARGIN
        window_last = STRIP_PIXELS * strip + STRIP_PIXELS + STRIP_MARGIN - 1
        core_first = STRIP_PIXELS * strip
        core_last = core_first + STRIP_PIXELS - 1
        load = [0, 0, 0, 0]

        # backward pass
        lists = {class_code: SortedList(class_code, list_entries, strip, band, result) for class_code in (1, 2, 3)}
        for segment in reversed(segments):
            if segment["class_code"] == 0:
                continue
            reference = segment["first_pixel"]
            if not window_first <= reference <= window_last:
                continue
            load[segment["class_code"]] += 1
            entry = ListEntry(segment["key"], segment["polarity"], segment["first_line"], segment["parity"],
                              core_first <= reference <= core_last, reference)
            lists[segment["class_code"]].segment(entry, segment["last_line"])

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
    for band in bands:
        result = sweep_band(band, carried, list_entries)
        results.append(result)
        carried = result.carry_out
    return results
