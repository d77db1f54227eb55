import copy

from stimulus import Blank, Config, DEFAULT_BLANK, Idle, Line, LINE_BEATS, Mark, Stall

ADDRESS_THRESHOLD = 0x00
ADDRESS_ORIGIN = 0x01
ADDRESS_RULE0 = 0x10


class Rule:
    def __init__(self, enable=False, kind=0, class_mask=0, minimum=0):
        self.enable = enable
        self.kind = kind
        self.class_mask = class_mask
        self.minimum = min(minimum, 256)

    def packed(self):
        return (int(self.enable) << 14) | (self.kind << 13) | (self.class_mask << 9) | self.minimum


class ConfigurationSet:
    def __init__(self):
        self.threshold = 128
        self.origin = 0
        self.rules = [Rule() for _ in range(16)]

    def write(self, word):
        address = (word >> 24) & 0xFF
        data = word & 0xFFFFFF
        if address == ADDRESS_THRESHOLD:
            self.threshold = data & 0xFF
        elif address == ADDRESS_ORIGIN:
            self.origin = data & 0xFFFF
        elif ADDRESS_RULE0 <= address < ADDRESS_RULE0 + 16:
            self.rules[address - ADDRESS_RULE0] = Rule(
                enable=bool(data >> 23 & 1),
                kind=data >> 22 & 1,
                class_mask=data >> 18 & 0xF,
                minimum=data & 0x1FF,
            )


def threshold_word(threshold):
    return (ADDRESS_THRESHOLD << 24) | (threshold & 0xFF)


def origin_word(origin):
    return (ADDRESS_ORIGIN << 24) | (origin & 0xFFFF)


def rule_word(index, enable, kind, class_mask, minimum):
    data = (int(enable) << 23) | (kind << 22) | (class_mask << 18) | (minimum & 0x1FF)
    return ((ADDRESS_RULE0 + index) << 24) | data


class PixelLine:
    """One accepted line with the cycles of its first and last beat."""

    def __init__(self, pixels, frame_number, frame_line, first_cycle):
        self.pixels = pixels
        self.frame_number = frame_number
        self.frame_line = frame_line
        self.first_cycle = first_cycle
        self.last_cycle = first_cycle + LINE_BEATS - 1


class AcceptedStream:
    def __init__(self):
        self.lines = []
        self.frame_sets = {}        # frame number (unwrapped) -> ConfigurationSet
        self.end_cycle = 0
        self.marks = []             # (marker number, cycle)
        self.stalls = []            # (cycle, cycles) of rpt_tready held low


def accept_stream(items):
    """Walk the program on the clock of the bench and apply the configuration words."""
    stream = AcceptedStream()
    shadow = ConfigurationSet()
    frame_number = -1
    frame_line = 0
    cycle = 0
    blank = DEFAULT_BLANK

    for item in items:
        if isinstance(item, Config):
            shadow.write(item.word)
            cycle += 1
        elif isinstance(item, Idle):
            cycle += item.cycles
        elif isinstance(item, Blank):
            blank = item.cycles
        elif isinstance(item, Mark):
            stream.marks.append((item.number, cycle))
        elif isinstance(item, Stall):
            stream.stalls.append((cycle, item.cycles))
        elif isinstance(item, Line):
            if item.start_of_frame:
                frame_number += 1
                frame_line = 0
                stream.frame_sets[frame_number] = copy.deepcopy(shadow)
            elif frame_number < 0:
                raise ValueError("a line before the first start of frame")
            stream.lines.append(PixelLine(item.pixels, frame_number, frame_line, cycle))
            frame_line += 1
            cycle += LINE_BEATS + blank
    stream.end_cycle = cycle
    return stream
