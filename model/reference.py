from contour_chainer import BandClose, LineDone, SegmentWrite, ContourChainer
from edge_extractor import IDLE_CLOSE_CYCLES, event_pixel, extract
from pixel_input import accept_stream
from rule_check import RECORD_END, RuleCheck
from segment_store import store
from sweep import DEFAULT_LIST_ENTRIES, STRIPS, sweep_bands

STAGES = ("events", "segments", "measurements", "records")

class ModelRun:
    def __init__(self, items, list_entries=DEFAULT_LIST_ENTRIES):
        self.list_entries = list_entries
        self.stream = accept_stream(items)
        self.processed = extract(self.stream)
        chainer = ContourChainer()
        self.token_closes = []
        for processed in self.processed:
            written = len(chainer.output)
            chainer.token(processed.token)
            self.token_closes.append(len(chainer.output) - written)
            if processed.dropped:
                chainer.events_dropped()
            for word in processed.events:
                chainer.event(word)
        self.chainer_output = chainer.output
        self.bands = store(self.chainer_output, list_entries)
        self.sweeps = sweep_bands(self.bands, list_entries)
        rule_check = RuleCheck(self.stream.frame_sets)
        self.band_records = [rule_check.band(band, result) for band, result in zip(self.bands, self.sweeps)]

    def records(self):
        words = []
        for records in self.band_records:
            words.extend(records.words())
        return words

    # HEX OUTPUT

    def event_lines(self):
        lines = []
        for processed in self.processed:
            token = processed.token
            if token.idle_close:
                lines.append("1%09x" % (1 << 32))
                continue
            lines.append("1%09x" % (((token.frame_number & 0xFF) << 24) | (token.frame_line << 8) | token.band_line))
            lines.extend("0%09x" % word for word in processed.events)
            if processed.dropped:
                lines.append("2%09x" % processed.dropped)
        return lines

    def segment_lines(self):
        lines = []
        bands = iter(self.bands)
        for item in self.chainer_output:
            if isinstance(item, SegmentWrite):
                lines.append("0%016x" % item.word)
            elif isinstance(item, LineDone):
                lines.append("1%016x" % ((int(item.events_dropped) << 28) | (item.band_line << 24)
                                         | ((item.frame_number & 0xFF) << 16) | item.frame_line))
            elif isinstance(item, BandClose):
                lines.append("2%016x" % ((int(item.frame_end) << 1) | int(item.idle_close)))
                first, second = next(bands).descriptor_words()
                lines.append("3%016x" % first)
                lines.append("4%016x" % second)
        return lines

    def measurement_lines(self):
        lines = []
        for band, result in zip(self.bands, self.sweeps):
            lines.extend("%x%016x" % (measurement.class_code, measurement.word())
                         for measurement in result.measurements)
            for strip in range(STRIPS):
                lines.extend("a%016x" % edge.word(strip, slot) for slot, edge in enumerate(result.carry_out[strip]))
            flags = ((int(result.flag_list) << 2) | (int(band.flag_band) << 1)
                     | int(band.flag_events))
            lines.append("8%016x" % ((result.flag_strips << 48) | ((band.flag_lines | result.flag_lines) << 32)
                                     | (band.base_line << 16) | ((band.base_frame & 0xFF) << 8) | flags))
            first = band.base_frame if band.change_valid else 0
            second = band.last_frame() if band.frame_end else 0
            lines.append("9%016x" % ((int(band.change_valid) << 17) | (int(band.frame_end) << 16)
                                     | ((first & 0xFF) << 8) | (second & 0xFF)))
        return lines

    def record_lines(self):
        return ["%016x" % word for word in self.records()] + ["%016x" % RECORD_END]

    def stage_lines(self, stage):
        return {
            "events": self.event_lines,
            "segments": self.segment_lines,
            "measurements": self.measurement_lines,
            "records": self.record_lines,
        }[stage]()

    # ESTIMATES

    def queue_peak(self):
        """Rough peak of the chainer queue: one event served a clock, one clock per contour closed at a token."""
        peak = 0
        free = 0
        closes = iter(self.token_closes)
        for processed in self.processed:
            closed = next(closes)
            if processed.token.idle_close:
                continue
            start = processed.token.cycle
            free = max(free, start) + closed + 2
            finished = []
            oldest = 0
            for word in processed.events:
                arrival = start + 8 + (event_pixel(word) >> 2)
                free = max(free, arrival) + 1
                finished.append(free)
                while finished[oldest] <= arrival:
                    oldest += 1
                peak = max(peak, len(finished) - oldest)
        return peak

    def sweep_cycles(self):
        """Rough sweep time of each band: two reads a clock, one list operation a clock per list."""
        estimates = []
        for band, result, records in zip(self.bands, self.sweeps, self.band_records):
            reads = (len(band.segments) + 1) // 2
            cycles = 0
            for load in result.strip_load:
                cycles += max(reads, 2 * max(load[1:])) + 8
                cycles += max(reads + 8, 2 * load[0]) + 8
            cycles += len(records.defects) * 6 // 5
            estimates.append(cycles)
        return estimates

    def total_cycles(self):
        drain = IDLE_CLOSE_CYCLES + 1090 + (self.sweep_cycles()[-1] if self.bands else 0) + 200
        return self.stream.end_cycle + drain
