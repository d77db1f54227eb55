RECORD_DEFECT = 0
RECORD_FLAG = 1
RECORD_SUMMARY = 2
RECORD_END = 0xFFFFFFFFFFFFFFFF

CAUSE_EVENTS = 0
CAUSE_BAND = 1
CAUSE_LIST = 2
CAUSE_OVERRUN = 4
CAUSE_FOLDED = 5

COUNT_LIMIT = 0xFFFF


def broken_rule(measurement, rules):
    """Lowest index of a rule the measurement breaks, or None."""
    for index, rule in enumerate(rules):
        if (rule.enable and rule.kind == measurement.kind and rule.class_mask >> measurement.class_code & 1
                and measurement.value < rule.minimum):
            return index
    return None


def defect_record(measurement, rule_index, origin):
    value = min(measurement.value, 1023)
    x = (measurement.x + origin) & 0xFFFF
    return ((RECORD_DEFECT << 62) | (measurement.class_code << 60) | (measurement.kind << 59)
            | (rule_index << 55) | (value << 45) | (x << 29) | (measurement.frame_line << 13)
            | ((measurement.frame_number & 0xFF) << 5))


def flag_record(causes, strips, lines, base_line, base_frame):
    return ((RECORD_FLAG << 62) | (causes << 56) | (strips << 48) | (lines << 32) | (base_line << 16)
            | ((base_frame & 0xFF) << 8))


def summary_record(frame_number, written, dropped, flags):
    return ((RECORD_SUMMARY << 62) | ((frame_number & 0xFF) << 48) | (min(written, COUNT_LIMIT) << 32)
            | (min(dropped, COUNT_LIMIT) << 16) | min(flags, COUNT_LIMIT))


class BandRecords:
    def __init__(self):
        self.defects = []
        self.flag = None
        self.summaries = []

    def words(self):
        return self.defects + ([self.flag] if self.flag is not None else []) + self.summaries


class RuleCheck:
    def __init__(self, frame_sets):
        self.frame_sets = frame_sets
        self.written = {}
        self.flag_records = {}

    def band(self, band, result):
        records = BandRecords()
        for measurement in result.measurements:
            rules = self.frame_sets[measurement.frame_number]
            index = broken_rule(measurement, rules.rules)
            if index is None:
                continue
            records.defects.append(defect_record(measurement, index, rules.origin))
            self.written[measurement.frame_number] = self.written.get(measurement.frame_number, 0) + 1

        causes = ((int(band.flag_events) << CAUSE_EVENTS) | (int(band.flag_band) << CAUSE_BAND)
                  | (int(result.flag_list) << CAUSE_LIST))
        if causes:
            lines = band.flag_lines | result.flag_lines
            records.flag = flag_record(causes, result.flag_strips, lines, band.base_line, band.base_frame)
            frames = [band.base_frame] + ([band.change_frame] if band.change_valid else [])
            for frame in frames:
                self.flag_records[frame] = self.flag_records.get(frame, 0) + 1

        ended = []
        if band.change_valid:
            ended.append(band.base_frame)
        if band.frame_end:
            ended.append(band.last_frame())
        for frame in ended:
            records.summaries.append(summary_record(frame, self.written.pop(frame, 0), 0,
                                                    self.flag_records.pop(frame, 0)))
        return records
