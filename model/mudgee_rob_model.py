"""Mudgee-ROB reference model"""

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
ONE = 1 << 24

BLOCK = 64
WINDOW_ADMIT = 61
WINDOW_HOLD = 127
FADE = 8

# DEADLINE_MARGIN clamp floor, in samples
MARGIN_FLOOR = 18

# SETPOINT clamp, in entries, applied to bits 4:0 of the write
SETPOINT_LOW = 8
SETPOINT_HIGH = 12

# Output FIFO fill at which the DAC side starts presenting, in entries
START_LEVEL = 8

# Register map
REGISTERS = {
    "CONTROL": 0x00, "STATUS": 0x01, "RATIO": 0x02, "RATE": 0x03,
    "KP": 0x04, "KI": 0x05, "SETPOINT": 0x06, "DEADLINE_MARGIN": 0x07,
    "PRIME_CYCLES": 0x08, "START_SEQ": 0x09, "START_TS_LO": 0x0A,
    "START_TS_HI": 0x0B, "INC": 0x0C, "HEAD_SEQ": 0x0D, "DESC_SELECT": 0x0E,
    "FIFO_FILL": 0x0F, "ADMITTED": 0x10, "LATE": 0x11, "DUPLICATE": 0x12,
    "TS_ERROR": 0x13, "FAR": 0x14, "MALFORMED": 0x15, "MISSING": 0x16,
    "UNDERFLOW": 0x17, "OVERFLOW": 0x18, "DESC_SEQ": 0x1C, "DESC_TS_LO": 0x1D,
    "DESC_TS_HI": 0x1E, "DESC_STATUS": 0x1F,
}
RESET_VALUES = {
    "CONTROL": 0, "STATUS": 0, "RATIO": 0x1000000, "RATE": 0x0C7BA90,
    "KP": 0x6000, "KI": 0x0400, "SETPOINT": 8, "DEADLINE_MARGIN": 32,
    "PRIME_CYCLES": 4096, "START_SEQ": 0, "START_TS_LO": 0, "START_TS_HI": 0,
    "INC": 0x1000000, "HEAD_SEQ": 0, "DESC_SELECT": 0, "FIFO_FILL": 0,
    "ADMITTED": 0, "LATE": 0, "DUPLICATE": 0, "TS_ERROR": 0, "FAR": 0,
    "MALFORMED": 0, "MISSING": 0, "UNDERFLOW": 0, "OVERFLOW": 0,
}
# Timeline rate at RATIO 1.0, LANES x 61.44 / 78.75 in Q2.24
RATE_RESET = {1: 0x0C7BA90, 2: 0x18F7520}


def reset_values(lanes):
    """Register reset values of a build with the given lane count."""
    values = dict(RESET_VALUES)
    values["RATE"] = RATE_RESET[lanes]
    return values


WIDTHS = {
    "CONTROL": 1, "RATIO": 25, "RATE": 26, "KP": 16, "KI": 16, "SETPOINT": 5,
    "DEADLINE_MARGIN": 7, "PRIME_CYCLES": 16, "START_SEQ": 32,
    "START_TS_LO": 32, "START_TS_HI": 16, "DESC_SELECT": 6,
}
COUNTERS = ("ADMITTED", "LATE", "DUPLICATE", "TS_ERROR", "FAR", "MALFORMED",
            "MISSING", "UNDERFLOW", "OVERFLOW")

# Bench timing bounds, in input samples
READER_LEAD = 96
DECISION_DELAY = 48
STOP_DELAY = 32


def stored_value(name, data):
    """Value that a register holds after a write of data."""
    value = data & ((1 << WIDTHS[name]) - 1)
    if name == "RATIO":
        value = min(value, 0x1010000)
    elif name == "RATE":
        value = min(value, 0x2000000)
    elif name == "DEADLINE_MARGIN":
        value = max(MARGIN_FLOOR, min(value, 64))
    elif name == "SETPOINT":
        value = max(SETPOINT_LOW, min(value, SETPOINT_HIGH))
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Test data shared with the bench
def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def sample_value(salt, seq, n):
    """Recorded sample n of block seq, {I, Q} in 32 bits."""
    x = (seq * 0x9E3779B1 + n * 0x85EBCA77 + salt * 0xC2B2AE3D + 0x27D4EB2F)
    return mix32(x)


def beat_data(seq, ts, salt, beat):
    """64-bit stream data of one beat of a packet."""
    if beat == 0:
        return ((ts & MASK32) << 32) | (seq & MASK32)
    if beat == 1:
        junk_high = sample_value(salt, seq, 1000)
        junk_low = sample_value(salt, seq, 1001) & 0xFFFF0000
        return (junk_high << 32) | junk_low | ((ts >> 32) & 0xFFFF)
    n = 2 * (beat - 2)
    return (sample_value(salt, seq, n + 1) << 32) | sample_value(salt, seq, n)


def pair_hash(sample0, sample1):
    h = mix32(sample0 ^ mix32(sample1 ^ 0x5BD1E995))
    return (h >> 16) ^ (h & 0xFFFF)


# Register configuration of one start
@dataclass
class Config:
    ratio: int = 0x1000000
    rate: int = 0x0C7BA90
    kp: int = 0x6000
    ki: int = 0x0400
    setpoint: int = 8
    margin: int = 32
    prime_cycles: int = 4096
    start_seq: int = 0
    start_ts: int = 0
    lanes: int = 1

    def block_seq(self, index):
        return (self.start_seq + index) & MASK32

    def block_ts(self, index):
        return (self.start_ts + BLOCK * index) & MASK48

    def index_of(self, seq):
        """Block index relative to START_SEQ, taken as signed."""
        return signed(seq - self.start_seq, 32)


# Stream items
@dataclass
class Packet:
    seq: int
    ts: int
    salt: int
    length: int = 34
    guard: int = None
    wait: int = None
    split: int = None
    split_wait: int = None
    split_guard: int = None
    split_sync: int = None
    head_low: int = None
    head_high: int = None
    cut: int = None
    probe: int = None
    bad_ts: bool = False
    note: str = ""

    @property
    def wellformed(self):
        return self.length == 34


@dataclass
class Sync:
    ident: int
    note: str = ""


@dataclass
class Outcome:
    rule: str
    index: int = None
    held: bool = False


class ModelError(Exception):
    pass


@dataclass
class Session:
    """Window decisions, counters and descriptors of one start."""

    config: Config
    items: list
    end_position: int
    counters: dict = field(default_factory=dict)
    status: dict = field(default_factory=dict)
    data_salt: dict = field(default_factory=dict)
    either: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)
    descriptors: dict = field(default_factory=dict)
    head_at_stop: tuple = None

    def head_after(self, position):
        """Lowest head once the reader has reached position."""
        if position <= 0:
            return 0
        return (position + self.config.margin) // BLOCK + 1

    def head_before(self, position):
        """Highest head while the port has not yet passed position."""
        if position <= 0:
            return 0
        reach = position + READER_LEAD + DECISION_DELAY + self.config.margin
        return max(0, reach // BLOCK + 1)

    def classify(self, seq, ts, head, occupied):
        config = self.config
        offset = signed(seq - config.block_seq(head), 32)
        expected = (config.block_ts(head) + BLOCK * offset) & MASK48
        if ts != expected:
            return "TS_ERROR"
        if offset < 0:
            return "LATE"
        if offset <= WINDOW_ADMIT:
            return "DUPLICATE" if occupied else "ADMITTED"
        if offset <= WINDOW_HOLD:
            return "HELD"
        return "FAR"

    def decide(self, packet, low, high, occupied):
        """Outcome of a header for every head from low to high."""
        if high is None:
            high = max(low, self.config.index_of(packet.seq)) + 2
            unbounded = True
        else:
            unbounded = False
        rules = {self.classify(packet.seq, packet.ts, head, occupied)
                 for head in range(low, high + 1)}
        if unbounded and rules - {"TS_ERROR", "LATE"}:
            raise ModelError(f"packet {packet.note or hex(packet.seq)} needs a guard: {rules}")
        held = "HELD" in rules
        if held:
            rules.discard("HELD")
            rules.add("DUPLICATE" if occupied else "ADMITTED")
        if len(rules) != 1:
            raise ModelError(f"packet {packet.note or hex(packet.seq)} decided by timing: "
                             f"heads {low}..{high} give {sorted(rules)}")
        return Outcome(rules.pop(), held=held)

    def run(self):
        config = self.config
        counters = {name: 0 for name in COUNTERS}
        occupant = {}
        events = []
        low = 0
        release = None
        for item in self.items:
            if isinstance(item, Sync):
                continue
            packet = item
            if packet.wait is not None:
                low = max(low, self.head_after(packet.wait))
            if packet.probe is not None:
                self.outcomes.append(Outcome("PROBE"))
                counters[PROBE_COUNTER[probe_kind(packet)]] += 1
                continue
            high = None
            if packet.guard is not None:
                high = self.head_before(packet.guard)
                if release is not None:
                    high = max(high, release + 1)
                high = max(high, low)

            # Head range that the bench holds while the header is decided
            if packet.head_low is not None:
                low = max(low, packet.head_low)
            if packet.head_high is not None:
                high = max(packet.head_high, low)

            # Packet that ends before its header is complete
            index = config.index_of(packet.seq)
            sent = packet.cut if packet.cut is not None else packet.length
            if sent < 2:
                counters["MALFORMED"] += 1
                self.outcomes.append(Outcome("NONE", index))
                continue

            # Header
            occupied = occupant.get(index) is not None
            outcome = self.decide(packet, low, high, occupied)
            outcome.index = index
            if outcome.held and packet.cut is not None:
                raise ModelError(f"block {index} may wait as early when the storage reset cuts it")
            self.outcomes.append(outcome)
            counters[outcome.rule] += 1
            release = None
            if outcome.rule in ("ADMITTED", "DUPLICATE"):
                low = max(low, index - WINDOW_ADMIT)
                if outcome.held:
                    release = index - WINDOW_ADMIT
            slot = packet.seq & 63
            admitted_at = index - WINDOW_ADMIT

            # Body
            if outcome.rule == "ADMITTED":
                events.append((admitted_at, slot, [packet.seq, packet.ts, 1]))
                if packet.cut is not None:
                    occupant[index] = "missing"
                    self.status[index] = "missing"
                    counters["MISSING"] += 1
                    events.append((admitted_at + 0.5, slot, [None, None, 3]))
                elif not packet.wellformed:
                    counters["MALFORMED"] += 1
                    events.append((admitted_at + 0.5, slot, [None, None, 0]))
                elif packet.split is not None:
                    occupant[index] = "copy"
                    state = self.split_outcome(packet, index, counters)
                    code = {"valid": 2, "missing": 3, "either": None}[state]
                    events.append((index + 0.5, slot, [None, None, code]))
                else:
                    occupant[index] = "copy"
                    self.status[index] = "valid"
                    self.data_salt[index] = packet.salt
                    events.append((admitted_at + 0.5, slot, [None, None, 2]))
            elif packet.cut is None and not packet.wellformed:
                counters["MALFORMED"] += 1
            if packet.split_wait is not None:
                low = max(low, self.head_after(packet.split_wait))

            # Rest of a block cut by a storage reset
            if packet.cut is not None and packet.length > packet.cut:
                self.decide_remainder(packet, low, high, counters)

        self.close(counters, events)
        self.counters = counters
        return self

    def split_outcome(self, packet, index, counters):
        """State of a block whose last beats wait for a playback position."""
        low = self.head_after(packet.split_wait)
        high = None
        if packet.split_guard is not None:
            high = self.head_before(packet.split_guard)
        if low > index:
            state = "missing"
            counters["MISSING"] += 1
        elif high is not None and high <= index:
            state = "valid"
            self.data_salt[index] = packet.salt
        else:
            state = "either"
            self.data_salt[index] = packet.salt
            self.either.append(index)
        self.status[index] = state
        return state

    def decide_remainder(self, packet, low, high, counters):
        remain = packet.length - packet.cut
        if remain < 2:
            counters["MALFORMED"] += 1
            return
        beat0 = beat_data(packet.seq, packet.ts, packet.salt, packet.cut)
        beat1 = beat_data(packet.seq, packet.ts, packet.salt, packet.cut + 1)
        seq = beat0 & MASK32
        ts = ((beat0 >> 32) & MASK32) | ((beat1 & 0xFFFF) << 32)
        last = high if high is not None else low + 4
        rules = {self.classify(seq, ts, head, False) for head in range(low, last + 1)}
        if rules != {"TS_ERROR"}:
            raise ModelError(f"remainder of a cut block decided by chance: {rules}")
        counters["TS_ERROR"] += 1
        if remain != 34:
            counters["MALFORMED"] += 1

    def close(self, counters, events):
        """Blocks decided by the stop, the head range then and the descriptors."""
        end = self.end_position
        head_low = self.head_after(end)
        head_high = (end + STOP_DELAY + READER_LEAD + self.config.margin) // BLOCK + 1

        self.head_at_stop = (head_low, head_high)
        for outcome in self.outcomes:
            if outcome.held and outcome.index - WINDOW_ADMIT > head_low:
                raise ModelError(f"block {outcome.index} may still be held at the stop")
        for index in range(0, head_high):
            if index in self.status:
                continue
            if index >= head_low:
                raise ModelError(f"block {index} is neither sent nor surely missing at the stop")
            self.status[index] = "missing"
            counters["MISSING"] += 1
            slot = self.config.block_seq(index) & 63
            events.append((index + 0.5, slot, [None, None, 3]))
        descriptors = {}
        for _, slot, words in sorted(events, key=lambda event: event[0]):
            entry = descriptors.setdefault(slot, [None, None, None])
            for position, word in enumerate(words):
                if word is not None or position == 2:
                    entry[position] = word
        self.descriptors = descriptors

    def missing_runs(self, first, last):
        """Runs of missing blocks between two block indexes."""
        runs = []
        start = None
        for index in range(first, last + 1):
            if self.status.get(index) == "missing":
                if start is None:
                    start = index
            elif start is not None:
                runs.append((start, index - 1))
                start = None
        if start is not None:
            runs.append((start, last))
        return runs


PROBE_COUNTER = {"late": "LATE", "duplicate": "DUPLICATE", "far": "FAR",
                 "ts": "TS_ERROR"}


def probe_kind(packet):
    if packet.bad_ts:
        return "ts"
    if packet.probe < 0:
        return "late"
    if packet.probe >= 128:
        return "far"
    return "duplicate"


# Playback: reader, fill and fade
class Playback:
    def __init__(self, session, missing=()):
        self.session = session
        self.config = session.config
        self.missing = set(missing)

    def state(self, index):
        if index < 0:
            return "before"
        state = self.session.status.get(index, "unknown")
        if state == "either":
            return "missing" if index in self.missing else "valid"
        return state

    def sample(self, position):
        """Input sample at a position relative to the start, after the fade."""
        if position < 0:
            return 0
        index, n = divmod(position, BLOCK)
        state = self.state(index)
        if state == "unknown":
            raise ModelError(f"sample {position} of undecided block {index}")
        if state != "valid":
            return 0
        value = sample_value(self.session.data_salt[index],
                             self.config.block_seq(index), n)
        gain = 8
        if n >= BLOCK - FADE and self.state(index + 1) == "missing":
            gain = BLOCK - 1 - n
        if n < FADE and index > 0 and self.state(index - 1) == "missing":
            gain = n + 1
        if gain == 8:
            return value
        lane_i = (signed(value >> 16, 16) * gain) >> 3
        lane_q = (signed(value, 16) * gain) >> 3
        return ((lane_i & 0xFFFF) << 16) | (lane_q & 0xFFFF)


def farrow_lane(a, b, c, d, mu):
    h3 = -a + 3 * b - 3 * c + d
    h2 = 3 * a - 6 * b + 3 * c + ((h3 * mu) >> 16)
    h1 = -2 * a - 3 * b + 6 * c - d + ((h2 * mu) >> 16)
    t = (h1 * mu) >> 16
    y = b + ((t * 10923 + 32768) >> 16)
    return max(-32768, min(32767, y))


def interpolate(playback, position):
    """Output sample at a Q.24 position relative to the start."""
    k = position >> 24
    mu = (position & 0xFFFFFF) >> 8
    taps = [playback.sample(k + j) for j in (-1, 0, 1, 2)]
    lane_i = farrow_lane(*[signed(t >> 16, 16) for t in taps], mu)
    lane_q = farrow_lane(*[signed(t, 16) for t in taps], mu)
    return ((lane_i & 0xFFFF) << 16) | (lane_q & 0xFFFF)


def output_pairs(session, count, missing=()):
    """The first count FIFO entries of a start, at a constant increment.

    An entry is the pair on dac_sample0 and dac_sample1. With one lane the
    second sample is always 0.
    """
    playback = Playback(session, missing)
    inc = session.config.ratio
    lanes = session.config.lanes
    pairs = []
    for k in range(count):
        p0 = lanes * k * inc
        second = interpolate(playback, p0 + inc) if lanes == 2 else 0
        pairs.append((interpolate(playback, p0), second))
    return pairs


def pair_count(session, position):
    """Entries whose first sample lies below a position."""
    inc = session.config.ratio
    return -(-(position << 24) // (session.config.lanes * inc))


def expected_hashes(session, count):
    """Pair hashes, with the other outcome of each block decided by timing."""
    base = output_pairs(session, count)
    hashes = [pair_hash(*pair) for pair in base]
    variants = []
    for tag, index in enumerate(session.either, start=1):
        other = output_pairs(session, count, missing=[index])
        for k, (pair, alternative) in enumerate(zip(base, other)):
            if pair != alternative:
                variants.append((k, tag, pair_hash(*alternative)))
    return hashes, variants


# Rate loop
def rate_loop(config, core_ns, dac_ns, cycles, start_fill=0):
    """Cycle-level estimate of the FIFO fill and the increment under the loop."""
    position = 0
    timeline = 0
    inc = config.ratio
    acc = 0
    fill = start_fill
    steps = 0
    dac_time = 0.0
    started = False
    setpoint = stored_value("SETPOINT", config.setpoint)
    trace = []
    for cycle in range(cycles):
        timeline += config.rate
        steps += 1
        last = position + (config.lanes - 1) * inc
        if (last >> 24) + 2 < (timeline >> 24) and fill < 16:
            position += config.lanes * inc
            fill += 1
        now = (cycle + 1) * core_ns
        while dac_time + dac_ns <= now:
            dac_time += dac_ns

            # Hold the port until the fill reaches the start level
            started = started or fill >= START_LEVEL
            if started and fill:
                fill -= 1
        if steps % 64 == 0:
            error = fill - setpoint
            following = acc + config.ki * error
            update = config.ratio + config.kp * error + following
            if 0 <= update <= 0x1010000:
                inc = update
                acc = following
            else:
                inc = 0 if update < 0 else 0x1010000
            trace.append((cycle, fill, inc))
    return trace
