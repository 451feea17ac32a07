STREAMS = 8
CREDITS = 8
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


# RING NODE
RING_NODE = 3
RING_WRITE = 1 << 27
RING_RESPONSE = 1 << 26
REG_CTRL = 0x00
REG_TRIM = 0x01
REG_CODE = 0x02
REG_ALARM = 0x03
REG_ID = 0x04
IDENTITY = 0x5C02


def ring_word(node, write, address, data, response=False):
    return node << 28 | int(write) << 27 | int(response) << 26 | address << 16 | data


class RingNode:
    """Registers of ring node 3. The caller sets the alarm inputs and the captured code."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.monitor_enable = 0
        self.throttle_enable = 1
        self.trim = 0x80
        self.code = 0
        self.alarm_live = 0
        self.alarm_sticky = 0
        self.trim_refused = 0

    def read(self, address):
        if address == REG_CTRL:
            return self.throttle_enable << 1 | self.monitor_enable
        if address == REG_TRIM:
            return self.trim
        if address == REG_CODE:
            return self.code
        if address == REG_ALARM:
            return self.trim_refused << 2 | self.alarm_sticky << 1 | self.alarm_live
        if address == REG_ID:
            return IDENTITY
        return 0

    def write(self, address, data):
        if address == REG_CTRL:
            self.monitor_enable = data & 1
            self.throttle_enable = data >> 1 & 1
        elif address == REG_TRIM:
            # The trim is locked while the monitor converts.
            if self.monitor_enable:
                self.trim_refused = 1
            else:
                self.trim = data & 0xFF
        elif address == REG_ALARM:
            if data & 2:
                self.alarm_sticky = 0
            if data & 4:
                self.trim_refused = 0

    def forward(self, word):
        """Word that leaves the node one ring cycle after this one arrives."""
        if word >> 28 != RING_NODE or word & RING_RESPONSE:
            return word
        address = word >> 16 & 0xFF
        if word & RING_WRITE:
            self.write(address, word & 0xFFFF)
            return word | RING_RESPONSE
        return (word & ~0xFFFF) | RING_RESPONSE | self.read(address)


# ALARM PATH
HOLDOFF_CYCLES = 8
CORE_RESET_EDGES = 5


class AlarmPath:
    """Core reset and alarm path of the top with a partition's port and credit registers.

    edge() takes the reset port, the alarm and the throttle enable as they stand before a core edge, and
    returns whether a partition may launch a credit at that edge. The tag-window hold is left out. With
    holdoff False it gives release 1.1.
    """

    def __init__(self, holdoff=True):
        self.holdoff = holdoff
        self.reset_line = [1] * (CORE_RESET_EDGES - 1)
        self.clear()

    def clear(self):
        self.alarm_sync = [1, 1]
        self.enable_sync = [1, 1]
        self.alarm_previous = 1
        self.holdoff_count = 7
        self.throttle = 1
        self.port = 1

    def edge(self, reset_n, alarm, enable):
        in_reset = not self.reset_line[-1]
        self.reset_line = [reset_n] + self.reset_line[:-1]
        if in_reset:
            self.clear()
            return False
        launch = not self.port
        holding = self.alarm_sync[1] or (self.holdoff and (self.alarm_previous or self.holdoff_count != 0))
        self.port = self.throttle
        self.throttle = int(holding and self.enable_sync[1])
        if self.alarm_previous:
            self.holdoff_count = 7
        elif self.holdoff_count:
            self.holdoff_count -= 1
        self.alarm_previous = self.alarm_sync[1]
        self.alarm_sync = [alarm, self.alarm_sync[0]]
        self.enable_sync = [enable, self.enable_sync[0]]
        return launch
