from edge_extractor import decode_event

TABLE_ENTRIES = 256
KEY_DRIFT_LIMIT = 4


def segment_key(class_code, x16, band_line):
    if class_code == 0:
        return 16 * band_line + (x16 & 0xF)
    if class_code == 1:
        return ((x16 - 16 * band_line + 256) * 181) >> 8
    if class_code == 2:
        return x16
    return ((x16 + 16 * band_line) * 181) >> 8


# SEGMENT WORDS

def contour_segment_word(class_code, polarity, parity, first_line, last_line, first_x16, last_pixel):
    key = segment_key(class_code, first_x16, first_line)
    return ((class_code << 61) | (polarity << 60) | (parity << 59) | (first_line << 55) | (last_line << 51)
            | (first_x16 << 35) | (last_pixel << 23) | (key << 7))


def run_segment_word(polarity, parity, band_line, fraction, first_pixel, last_pixel):
    return ((polarity << 60) | (parity << 59) | (band_line << 55) | (band_line << 51) | (fraction << 47)
            | (first_pixel << 35) | (last_pixel << 23))


def decode_segment(word):
    segment = {
        "class_code": word >> 61 & 3,
        "polarity": word >> 60 & 1,
        "parity": word >> 59 & 1,
        "first_line": word >> 55 & 0xF,
        "last_line": word >> 51 & 0xF,
        "last_pixel": word >> 23 & 0xFFF,
    }
    if segment["class_code"] == 0:
        segment["fraction"] = word >> 47 & 0xF
        segment["first_pixel"] = word >> 35 & 0xFFF
    else:
        segment["x16"] = word >> 35 & 0xFFFF
        segment["first_pixel"] = segment["x16"] >> 4
        segment["key"] = word >> 7 & 0xFFFF
    return segment


# CHAINER OUTPUT ITEMS

class SegmentWrite:
    def __init__(self, word):
        self.word = word


class LineDone:
    def __init__(self, band_line, frame_number, frame_line, events_dropped):
        self.band_line = band_line
        self.frame_number = frame_number
        self.frame_line = frame_line
        self.events_dropped = events_dropped


class BandClose:
    def __init__(self, idle_close, frame_end):
        self.idle_close = idle_close
        self.frame_end = frame_end


class Contour:
    def __init__(self, class_code, first_x16, first_line):
        self.class_code = class_code
        self.first_x16 = first_x16
        self.first_line = first_line
        self.last_column = (first_x16 >> 4) & 0x1F

    def first_key(self):
        return segment_key(self.class_code, self.first_x16, self.first_line)


class ContourChainer:
    def __init__(self):
        self.table = [None] * TABLE_ENTRIES
        self.touched = [False] * TABLE_ENTRIES
        self.current = None         # token of the line whose events are arriving
        self.current_dropped = False
        self.output = []

    # CLOSING

    def close(self, address, last_line, parity):
        contour = self.table[address]
        last_pixel = (address >> 1) << 5 | contour.last_column
        self.output.append(SegmentWrite(contour_segment_word(
            contour.class_code, address & 1, parity, contour.first_line, last_line,
            contour.first_x16, last_pixel)))
        self.table[address] = None

    def closing_scan(self, line, flush):
        parity = line.frame_number & 1
        for address in range(TABLE_ENTRIES):
            if self.table[address] is not None and not self.touched[address]:
                self.close(address, line.band_line - 1, parity)
        if flush:
            for address in range(TABLE_ENTRIES):
                if self.table[address] is not None:
                    self.close(address, line.band_line, parity)

    # TOKENS

    def token(self, token):
        previous = self.current
        if previous is not None:
            frame_end = token.idle_close or token.frame_number != previous.frame_number
            band_end = previous.band_line == 15 or token.idle_close
            self.closing_scan(previous, band_end or frame_end)
            self.output.append(LineDone(previous.band_line, previous.frame_number, previous.frame_line,
                                        self.current_dropped))
            if band_end:
                self.output.append(BandClose(token.idle_close, frame_end))
        self.touched = [False] * TABLE_ENTRIES
        self.current = None if token.idle_close else token
        self.current_dropped = False

    def events_dropped(self):
        self.current_dropped = True

    # EVENTS

    def event(self, word):
        line = self.current
        parity = line.frame_number & 1
        event = decode_event(word)
        if event["run"]:
            self.output.append(SegmentWrite(run_segment_word(
                event["polarity"], parity, line.band_line, event["fraction"],
                event["first_pixel"], event["last_pixel"])))
            return

        class_code = event["class_code"]
        polarity = event["polarity"]
        x16 = event["x16"]
        x = x16 >> 4
        address = (x >> 5) << 1 | polarity
        contour = self.table[address]

        if contour is not None and self.touched[address]:
            self.output.append(SegmentWrite(contour_segment_word(
                class_code, polarity, parity, line.band_line, line.band_line, x16, x)))
            return

        if contour is not None:
            continues = (contour.class_code == class_code
                         and abs(contour.last_column - (x & 0x1F)) <= 1
                         and abs(segment_key(class_code, x16, line.band_line) - contour.first_key())
                         <= KEY_DRIFT_LIMIT)
            if continues:
                contour.last_column = x & 0x1F
                self.touched[address] = True
                return
            self.close(address, line.band_line - 1, parity)

        self.table[address] = Contour(class_code, x16, line.band_line)
        self.touched[address] = True

