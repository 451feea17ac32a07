STREAMS = 8
BEAT_LANES = 16
WAVE_LANES = 32
TAG_MODULUS = 4096
MASK32 = 0xFFFFFFFF


def lane_payload(stream, tag, lane):
    """Mixing function that the testbench repeats to drive and check lanes."""
    value = ((stream << 20) ^ (tag << 4) ^ lane) & MASK32
    value = (value * 0x9E3779B1) & MASK32
    value ^= value >> 15
    value = (value * 0x85EBCA77) & MASK32
    value ^= value >> 13
    return value


class Wave:
    def __init__(self, stream, closing_beat, order, tag, lanes):
        self.stream = stream
        self.closing_beat = closing_beat  # global beat index of the closing beat
        self.order = order                # 0 dense, 1 partial
        self.tag = tag
        self.lanes = lanes                # list of (beat index, lane)

    def output_beats(self):
        """Yield (stream, tag, count, last, first source) for each output beat."""
        count = len(self.lanes)
        halves = [self.lanes[:BEAT_LANES]]
        if count > BEAT_LANES:
            halves.append(self.lanes[BEAT_LANES:])
        for position, half in enumerate(halves):
            yield (self.stream, self.tag, len(half), position == len(halves) - 1, half[0])


class CompactionModel:
    """Open waves of the eight streams; one call per beat, in tag order."""

    def __init__(self):
        self.open_lanes = [[] for _ in range(STREAMS)]

    def reset(self):
        self.open_lanes = [[] for _ in range(STREAMS)]

    def open_count(self, stream):
        return len(self.open_lanes[stream])

    def beat(self, index, tag, stream, alive, end):
        closed = []
        lanes = self.open_lanes[stream]
        for lane in range(BEAT_LANES):
            if alive >> lane & 1:
                lanes.append((index, lane))
                if len(lanes) == WAVE_LANES:
                    closed.append(Wave(stream, index, 0, tag, lanes))
                    lanes = []
        if end and lanes:
            closed.append(Wave(stream, index, 1, tag, lanes))
            lanes = []
        self.open_lanes[stream] = lanes
        return closed


def retirement_order(waves):
    """Tags are issued from one counter, so the closing index gives the tag order."""
    return sorted(waves, key=lambda wave: (wave.closing_beat, wave.order))


def expected_beats(waves):
    beats = []
    for wave in retirement_order(waves):
        beats.extend(wave.output_beats())
    return beats
