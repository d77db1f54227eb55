from contour_chainer import BandClose, LineDone, SegmentWrite

ADDRESSES = 1024


class Band:
    def __init__(self, index):
        self.index = index
        self.segments = []
        self.base_line = None
        self.base_frame = None
        self.change_valid = False
        self.change_line = 0
        self.change_base_line = 0
        self.change_frame = 0
        self.frame_end = False
        self.idle_closed = False
        self.flag_lines = 0
        self.flag_events = False
        self.flag_band = False
        self.dropped_segments = 0
        self.lines = 0

    def position(self, band_line):
        """(frame number, frame line) of a band line; negative lines lie in the band before."""
        if self.change_valid and band_line >= self.change_line:
            return self.change_frame, (self.change_base_line + band_line - self.change_line) & 0xFFFF
        return self.base_frame, (self.base_line + band_line) & 0xFFFF

    def last_frame(self):
        return self.change_frame if self.change_valid else self.base_frame

    def descriptor_words(self):
        """Two 64-bit words: counts, lines and frames, then the end state and flags."""
        first = ((len(self.segments) << 54) | (self.base_line << 38) | ((self.base_frame & 0xFF) << 30)
                 | (int(self.change_valid) << 29) | (self.change_line << 25) | (self.change_base_line << 9)
                 | ((self.change_frame & 0xFF) << 1) | int(self.frame_end))
        second = ((int(self.idle_closed) << 19) | (int(self.flag_events) << 18) | (int(self.flag_band) << 17)
                  | self.flag_lines)
        return first, second


def band_segments(list_entries):
    """Addresses below the carry region, which holds one slot per list entry in each of the eight strips."""
    return ADDRESSES - 24 * list_entries


def store(chainer_output, list_entries):
    """Split the chainer's output into closed bands."""
    limit = band_segments(list_entries)
    bands = []
    band = Band(0)
    line_overflow = False

    for item in chainer_output:
        if isinstance(item, SegmentWrite):
            if len(band.segments) < limit:
                band.segments.append(item.word)
            else:
                band.dropped_segments += 1
                band.flag_band = True
                line_overflow = True
        elif isinstance(item, LineDone):
            if item.band_line == 0:
                band.base_line = item.frame_line
                band.base_frame = item.frame_number
            elif item.frame_number != band.base_frame and not band.change_valid:
                band.change_valid = True
                band.change_line = item.band_line
                band.change_base_line = item.frame_line
                band.change_frame = item.frame_number
            if item.events_dropped:
                band.flag_events = True
                band.flag_lines |= 1 << item.band_line
            if line_overflow:
                band.flag_lines |= 1 << item.band_line
            line_overflow = False
            band.lines += 1
        elif isinstance(item, BandClose):
            band.idle_closed = item.idle_close
            band.frame_end = item.frame_end
            bands.append(band)
            band = Band(band.index + 1)
    return bands
