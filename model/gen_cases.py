#!/usr/bin/env python3
"""Mudgee-ROB bench cases"""

import argparse
import random
import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mudgee_rob_model as model
from mudgee_rob_model import Config, Packet, Sync, Session, BLOCK

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "python3 model/gen_cases.py"

# Lane count of the build, set by --lanes
LANES = 1


def cases_folder(lanes):
    """Cases of the one-lane build in tests/cases, of the two-lane build below it."""
    base = ROOT / "tests" / "cases"
    return base if lanes == 1 else base / f"lanes{lanes}"

# Stream record codes
OP_END = 0x00
OP_PACKET = 0x01
OP_GUARD = 0x02
OP_WAIT = 0x03
OP_SYNC = 0x04
OP_PROBE = 0x05
OP_TUNE = 0x06

# Session words
SESSION_BASE = 16
SESSION_WORDS = 48
COUNTER_ORDER = ("ADMITTED", "LATE", "DUPLICATE", "TS_ERROR", "FAR",
                 "MALFORMED", "MISSING")

# Sync points that the top answers
SYNC_NEXT = 1
SYNC_STORAGE_RESET = 2
SYNC_FREEZE = 3
SYNC_PROBED = 4
SYNC_HELD = 5
SYNC_MARK = 6
SYNC_SHORT_START = 7
SYNC_SPLIT = 8
SYNC_COPIED = 9
SYNC_PRIMED = 10

# Session checks that the top makes, in session word 31
CHECK_NO_UNDERFLOW = 1

MASK64 = (1 << 64) - 1
GUARD_SLACK = model.READER_LEAD + model.DECISION_DELAY + BLOCK
TUNE_BASE = model.READER_LEAD + BLOCK
ADMISSION_CYCLES = 33
SHORT_STARTS = 12

# Rate loop time constant in core cycles at the reset gains
LOOP_TIME_CONSTANT = 1685


@dataclass
class SessionCase:
    config: Config
    salt: int
    items: list = field(default_factory=list)
    end_position: int = 0
    exact_pairs: int = 0
    events: list = field(default_factory=list)
    descriptor_slots: list = field(default_factory=list)
    session: Session = None
    expect_offset: int = 0
    expect_count: int = 0
    variant_offset: int = 0
    variant_count: int = 0
    checks: int = 0

    # Stream building
    def guard(self, index):
        position = BLOCK * index - self.config.margin - GUARD_SLACK
        return max(position, 0)

    def packet(self, index, salt=None, **options):
        config = self.config
        return Packet(seq=config.block_seq(index), ts=config.block_ts(index),
                      salt=self.salt if salt is None else salt, **options)

    def send(self, index, **options):
        """A copy that must be decided while its block is still ahead."""
        packet = self.packet(index, **options)
        packet.guard = self.guard(index)
        self.items.append(packet)
        return packet

    def send_far(self, index):
        packet = self.packet(index)
        packet.guard = max(self.guard(index - 128), 0)
        self.items.append(packet)
        return packet

    def send_late(self, index, **options):
        """A copy sent after the stream has passed its block by a window."""
        packet = self.packet(index, **options)
        self.items.append(packet)
        return packet

    def send_bad_ts(self, index, error=1):
        packet = self.packet(index)
        packet.ts = (packet.ts + error) & model.MASK48
        self.items.append(packet)
        return packet

    def wait(self, position):
        """Hold the stream until the port has reached position."""
        self.items.append(Packet(seq=0, ts=0, salt=0, length=0, wait=position,
                                 note="wait"))

    def sync(self, ident):
        self.items.append(Sync(ident))

    def evaluate(self):
        """Attach each wait to the packet after it and run the model."""
        items = []
        pending = None
        for item in self.items:
            if isinstance(item, Packet) and item.note == "wait":
                pending = item.wait if pending is None else max(pending, item.wait)
                continue
            if isinstance(item, Packet) and item.note == "tune":
                continue
            if isinstance(item, Packet) and pending is not None:
                item.wait = pending if item.wait is None else max(item.wait, pending)
                pending = None
            items.append(item)
        self.session = Session(self.config, items, self.end_position).run()
        return self.session


@dataclass
class RunCase:
    name: str
    plusargs: str
    sessions: list
    watchdog_us: int
    gap: int = 16
    seed: int = 1
    words: dict = field(default_factory=dict)
    purpose: str = ""
    preamble: list = field(default_factory=list)
    stream_order: list = None


def session_config(scale_rate=True, **values):
    """Registers of one start, at the reset values of the build's grade.

    A RATE given here is written for two lanes. It is scaled to the grade,
    so that each run keeps its timeline against the DAC port at one lane.
    """
    config = Config(lanes=LANES, rate=model.RATE_RESET[LANES])
    for key, value in values.items():
        if key == "rate" and scale_rate:
            value = value * LANES // 2
        setattr(config, key, value)
    return config


def in_order(first, last, rng=None, shuffle=1):
    """Blocks first to last, shuffled within groups."""
    order = list(range(first, last + 1))
    if rng is not None and shuffle > 1:
        for start in range(0, len(order), shuffle):
            group = order[start:start + shuffle]
            rng.shuffle(group)
            order[start:start + shuffle] = group
    return order


def end_for(last_index, margin=32):
    """A stop position at which every block up to last_index is decided."""
    return BLOCK * (last_index - model.WINDOW_ADMIT) + margin + 4 * BLOCK


# Runs
def workload():
    rng = random.Random(11)
    config = session_config(start_seq=0x0004A000, start_ts=0x00012B000000,
                            prime_cycles=4096)
    case = SessionCase(config, salt=0x31)
    blocks = 640
    order = in_order(0, blocks - 1, rng, shuffle=6)
    missing = set()
    for index in range(4, blocks - 80):
        if rng.random() < 0.03:
            missing.add(index)
    late_due = {}
    sent = []
    for position, index in enumerate(order):
        if index not in missing:
            case.send(index)
            sent.append(index)
            if rng.random() < 0.02 and index < blocks - 80:
                late_due.setdefault(index + 66, []).append(index)
            if rng.random() < 0.03:
                case.send(index, salt=0x77)
        for overdue in late_due.pop(index, []):
            case.send_late(overdue, salt=0x78)
        if index in missing and rng.random() < 0.3:
            late_due.setdefault(index + 70, []).append(index)
    case.end_position = end_for(blocks - 1)
    case.exact_pairs = 24
    return RunCase("workload", "+test=workload", [case], watchdog_us=700, gap=10,
                   seed=3, purpose="sustained traffic at every nominal clock, rate loop on")


def capacity():
    if LANES == 2:
        return capacity_lanes2()
    config = session_config(scale_rate=False, rate=0x2000000, kp=0, ki=0, prime_cycles=2400,
                            start_seq=0x00000100, start_ts=0x000000004000)
    case = SessionCase(config, salt=0x21)
    blocks = 300
    for index in range(blocks):
        case.send(index)
    case.end_position = end_for(blocks - 1)
    window_start = BLOCK * 40
    case.events = [window_start]
    return RunCase("capacity", "+test=capacity +stor_ns=5.0 +dac_ns=6.0", [case],
                   watchdog_us=400, gap=4, seed=5,
                   words={"window_cycles": 4096},
                   purpose="throughput figures with clk_stor and clk_dac raised")


# Blocks of the two-lane capacity run: the lead at the start of playing, the
# first block of the measured interval and the blocks in it
CAPACITY_LEAD = 8
CAPACITY_FIRST = 12
CAPACITY_BLOCKS = 80


def capacity_lanes2():
    """Admission against playback at two lanes, where both take a block per 32 cycles.

    The stream stops after the lead and is let go when playing begins, so the
    window holds exactly the lead when the timeline starts. It sends with no
    idle cycles from then on, so that the ingress FIFO stays full and
    admission alone paces the stream.
    """
    config = session_config(scale_rate=False, rate=0x2000000, kp=0, ki=0, prime_cycles=2400,
                            start_seq=0x00000100, start_ts=0x000000004000)
    case = SessionCase(config, salt=0x21)
    blocks = CAPACITY_FIRST + CAPACITY_BLOCKS + CAPACITY_LEAD
    for index in range(CAPACITY_LEAD):
        case.send(index)
    case.sync(SYNC_PRIMED)
    for index in range(CAPACITY_LEAD, blocks):
        case.send(index)

    # Stop once the stream has surely ended, with every block decided
    case.end_position = BLOCK * (blocks - 4)
    case.events = [CAPACITY_LEAD, CAPACITY_FIRST, CAPACITY_BLOCKS]
    return RunCase("capacity", "+test=capacity +stor_ns=5.0 +dac_ns=6.0", [case],
                   watchdog_us=400, gap=0, seed=5,
                   purpose="throughput figures with clk_stor and clk_dac raised")


# Core resets of the storage port trials: the block whose beats place the
# fall, the trials, and the blocks of the start after each reset
READY_CARRIER = 2
READY_TRIALS = 12
READY_BLOCKS = 16


def ready_sessions():
    """Core resets placed against the beats of a block, each followed by a start.

    The cut start admits its first blocks in priming while the bench drops
    rst_core_n near a beat of block READY_CARRIER. The start after the reset
    must admit and play every block that follows the cut one.
    """
    cut_seq = 0x00F00000
    cut_config = session_config(kp=0, ki=0, prime_cycles=4096, start_seq=cut_seq,
                                start_ts=(BLOCK * cut_seq) & model.MASK48)
    cut = SessionCase(cut_config, salt=0xE5)
    for index in range(12):
        cut.send(index)
    cut.end_position = end_for(11)
    cut.events = [READY_CARRIER, READY_TRIALS]
    cut.sync(SYNC_MARK)

    check_seq = 0x00F80000
    check_config = session_config(kp=0, ki=0, prime_cycles=700, start_seq=check_seq,
                                  start_ts=(BLOCK * check_seq) & model.MASK48)
    check = SessionCase(check_config, salt=0xE6)
    for index in range(READY_BLOCKS):
        check.send(index)
    check.end_position = BLOCK * (READY_BLOCKS - 4)
    check.descriptor_slots = [check_config.block_seq(0) & 63,
                              check_config.block_seq(READY_BLOCKS - 1) & 63]
    return cut, check


def reset_core():
    rng = random.Random(21)
    first = session_config(kp=0, ki=0, rate=0x1700000, setpoint=12, prime_cycles=600,
                           start_seq=0x00ABC000, start_ts=0x0000ABC00000)
    case = SessionCase(first, salt=0x41)

    # Hold back the last blocks, so that a block is in flight at the reset
    for number, index in enumerate(in_order(0, 59, rng, shuffle=4)):
        if number == 40:
            case.wait(BLOCK * 28)
        case.send(index)
    case.end_position = end_for(59)
    case.events = [BLOCK * 30]
    case.sync(SYNC_MARK)

    # After the reset every register is back at its reset value
    second = session_config()
    after = SessionCase(second, salt=0x42)
    for index in in_order(0, 119, rng, shuffle=4):
        if index in (40, 41, 77):
            continue
        after.send(index)
        if index in (10, 52):
            after.send(index, salt=0x43)
    after.send_late(12, salt=0x44)
    after.end_position = end_for(119)
    after.exact_pairs = 24
    after.checks = CHECK_NO_UNDERFLOW

    # Core reset with the output FIFO full, the timeline being faster than the port
    full = session_config(kp=0, ki=0, rate=0x1A00000, prime_cycles=600,
                          start_seq=0x00D00000, start_ts=0x000034000000)
    third = SessionCase(full, salt=0x45)
    for index in range(0, 30):
        third.send(index)
    third.end_position = end_for(29)
    third.events = [BLOCK * 12]
    third.sync(SYNC_MARK)
    third.sync(SYNC_NEXT)

    # Core reset of the least length while UNDERFLOW counts
    slow = session_config(kp=0, ki=0, rate=0x1000000, prime_cycles=600,
                          start_seq=0x00E00000, start_ts=0x000038000000)
    fourth = SessionCase(slow, salt=0x46)
    for index in range(0, 20):
        fourth.send(index)
    fourth.end_position = end_for(19)
    fourth.events = [BLOCK * 6]
    fourth.sync(SYNC_MARK)
    fourth.sync(SYNC_NEXT)

    # Core resets against the beats of a block, each cut start followed by a check start
    cut, check = ready_sessions()
    order = [0, 1, 2, 3] + [4, 5] * READY_TRIALS
    return RunCase("reset_core", "+test=reset_core", [case, after, third, fourth, cut, check],
                   watchdog_us=1400, gap=8, seed=7, stream_order=order,
                   purpose="rst_core_n alone across register accesses, in mid-traffic, with a full "
                           "FIFO, for 8 cycles and against the beats of a block")


def reset_stor():
    rng = random.Random(31)
    config = session_config(kp=0, ki=0, rate=0x1A00000, prime_cycles=600,
                            start_seq=0x10000000, start_ts=0x000400000000)
    case = SessionCase(config, salt=0x51)
    cut_index = 44
    for index in in_order(0, cut_index - 1, rng, shuffle=4):
        case.send(index)
    case.wait(BLOCK * (cut_index - 36))
    packet = case.send(cut_index)
    packet.cut = 16
    for index in range(cut_index + 1, cut_index + 4):
        case.send(index)
    case.send(cut_index, salt=0x52)
    for index in in_order(cut_index + 4, 159, rng, shuffle=4):
        if index != cut_index + 64:
            case.send(index)
    case.end_position = end_for(159)
    case.descriptor_slots = [config.block_seq(cut_index) & 63]
    return RunCase("reset_stor", "+test=reset_stor", [case], watchdog_us=300,
                   gap=8, seed=9, purpose="rst_stor_n alone in mid-traffic")


def reset_dac():
    rng = random.Random(41)
    config = session_config(kp=0, ki=0, ratio=0x1000000, rate=0x1800000,
                            prime_cycles=600, start_seq=0x00200000,
                            start_ts=0x000008000000)
    case = SessionCase(config, salt=0x61)
    for index in in_order(0, 179, rng, shuffle=4):
        case.send(index)
    case.end_position = end_for(179)
    case.events = [BLOCK * 36, BLOCK * 70]

    # RATE at its reset value with the loop off, so the fill never builds up
    matched = session_config(kp=0, ki=0, prime_cycles=600, start_seq=0x00300000,
                             start_ts=0x00000C000000)
    second = SessionCase(matched, salt=0x62)
    for index in in_order(0, 99, rng, shuffle=4):
        second.send(index)
    second.end_position = end_for(99)
    second.events = [BLOCK * 30]
    second.checks = CHECK_NO_UNDERFLOW
    return RunCase("reset_dac", "+test=reset_dac", [case, second], watchdog_us=400,
                   gap=8, seed=11, words={"rate_window_ns": 4000},
                   purpose="rst_dac_n alone in mid-traffic, with the loop on, at the reset RATE")


def reset_reg():
    rng = random.Random(51)
    config = session_config(kp=0, ki=0, rate=0x1A00000, prime_cycles=600,
                            ratio=0x0FC0000, start_seq=0x7FFFFF00,
                            start_ts=0x1FFFFFFFC000)
    case = SessionCase(config, salt=0x71)
    for index in in_order(0, 99, rng, shuffle=4):
        if index == 50:
            continue
        case.send(index)
    case.end_position = end_for(99)
    case.events = [BLOCK * 30]
    return RunCase("reset_reg", "+test=reset_reg", [case], watchdog_us=300,
                   gap=8, seed=13, purpose="rst_reg_n alone in mid-traffic")


def window_full():
    rng = random.Random(61)
    config = session_config(kp=0, ki=0, rate=0x1C00000, ratio=0x0F80000, margin=64,
                            prime_cycles=2000, start_seq=0x00031000,
                            start_ts=0x0000000C4000)
    case = SessionCase(config, salt=0x81)
    blocks = 200
    for index in in_order(0, blocks - 1, rng, shuffle=3):
        if index in (70, 71, 140):
            continue
        case.send(index)
        if index % 17 == 5:
            case.send(index, salt=0x82)
    case.end_position = end_for(blocks - 1, margin=64)

    # DEADLINE_MARGIN at its floor, with blocks missing at several reader phases
    floor = session_config(kp=0, ki=0, rate=0x1C00000, ratio=0x1010000,
                           margin=model.MARGIN_FLOOR, prime_cycles=1200,
                           start_seq=0x00041000, start_ts=0x000001040000)
    second = SessionCase(floor, salt=0x83)
    for index in in_order(0, 119, rng, shuffle=3):
        if index in (20, 33, 47, 48, 61, 75, 90, 104):
            continue
        second.send(index)
    second.end_position = end_for(119, margin=model.MARGIN_FLOOR)
    return RunCase("window_full", "+test=window_full +stor_ns=8.0", [case, second],
                   watchdog_us=400, gap=8, seed=15,
                   purpose="full window, early block held, reader held by a full FIFO, margin floor")


def abandon():
    rng = random.Random(71)
    config = session_config(kp=0, ki=0, rate=0x1C00000, prime_cycles=1200,
                            start_seq=0x00500000, start_ts=0x000014000000)
    case = SessionCase(config, salt=0x91)
    margin = config.margin

    # Abandoned block and its late copy
    abandoned = 30
    for index in range(0, abandoned):
        case.send(index)
    for index in range(abandoned + 1, abandoned + 13):
        case.send(index)
    packet = case.send(abandoned)
    packet.split = 12
    packet.split_wait = BLOCK * (abandoned + 1) + BLOCK
    case.send_late(abandoned, salt=0x92)
    next_block = abandoned + 13

    # Deadline during the last write, tuned by the bench
    for trial in range(10):
        target = next_block + 4
        for index in range(next_block, target):
            case.send(index)
        for index in range(target + 1, target + 7):
            case.send(index)
        case.wait(BLOCK * (target - 4))
        case.items.append(Packet(seq=0, ts=0, salt=0, length=0, note="tune"))
        packet = case.send(target)
        packet.split = 32
        packet.split_wait = BLOCK * target - margin - TUNE_BASE
        next_block = target + 7
    for index in range(next_block, next_block + 70):
        if (index - abandoned) % 64 != 0:
            case.send(index)
    last = next_block + 69
    case.end_position = end_for(last)
    case.descriptor_slots = [config.block_seq(abandoned) & 63]
    run = RunCase("abandon", "+test=abandon +stor_ns=6.0", [case], watchdog_us=400,
                  gap=8, seed=17, purpose="abandoned block, deadline during the last write")
    run.words["tune_base"] = TUNE_BASE
    return run


def seq_wrap():
    rng = random.Random(81)
    start = (1 << 32) - 12
    config = session_config(kp=0, ki=0, ratio=0x0E38E39, rate=0x18F7520,
                            prime_cycles=800, start_seq=start,
                            start_ts=(BLOCK * start) & model.MASK48)
    case = SessionCase(config, salt=0xA1)
    order = in_order(0, 89, rng, shuffle=5)
    for index in order:
        if index in (13, 14, 30):
            continue
        case.send(index)
        if index in (9, 11, 12, 20):
            case.send(index, salt=0xA2)
        if index == 20:
            packet = case.packet(16)
            packet.ts = (BLOCK * config.block_seq(16)) & model.MASK48
            case.items.append(packet)
            case.send_far(20 + 150)
        if index == 80:
            case.send_late(11, salt=0xA3)
            case.send_late(13, salt=0xA4)
    case.end_position = end_for(89)
    case.descriptor_slots = [config.block_seq(13) & 63, config.block_seq(12) & 63]

    # START_SEQ 0xFFFFFFFF, so positions wrap at 2^38 after one block, and the
    # timestamp wraps at 2^48 after two
    last = (1 << 32) - 1
    edge = session_config(kp=0, ki=0, ratio=0x1000000, rate=0x1A00000,
                          prime_cycles=800, start_seq=last,
                          start_ts=(1 << 48) - 2 * BLOCK)
    second = SessionCase(edge, salt=0xA5)
    for index in in_order(0, 69, rng, shuffle=3):
        if index in (1, 25):
            continue
        second.send(index)
    second.end_position = end_for(69)
    second.descriptor_slots = [edge.block_seq(1) & 63]
    return RunCase("seq_wrap", "+test=seq_wrap +stor_ns=10.0", [case, second], watchdog_us=300,
                   gap=16, seed=19, purpose="sequence number, position and timestamp wrap, fractional ratio")


def dac_ppm():
    config = session_config(prime_cycles=1500, start_seq=0x0C000000,
                            start_ts=0x000300000000)
    case = SessionCase(config, salt=0xB1)

    # The fill drifts by one entry in about 54 us at 300 ppm, so each offset
    # is read for 256 reads (about 230 us) to average over the loop's cycle
    blocks = 840 * LANES
    for index in range(blocks):
        case.send(index)
    case.end_position = end_for(blocks - 1)
    case.exact_pairs = 24
    run = RunCase("dac_ppm", "+test=dac_ppm", [case], watchdog_us=1200, gap=10,
                  seed=21, purpose="RATIO 1.0 with clk_dac 300 ppm slow, then fast")
    ppm = 300
    run.words["ppm"] = ppm
    run.words["ppm_reads"] = 256

    # Mean increment from the model of the loop. The start level holds the
    # fill near SETPOINT from the first entry, so the fill no longer shows
    # when the integrator has settled, and the wait is four of the loop's
    # time constants after priming instead.
    for name, factor in (("slow_inc", 1 + ppm * 1e-6), ("fast_inc", 1 - ppm * 1e-6)):
        trace = model.rate_loop(config, 12.698, 16.276 * factor, 40000)
        tail = [inc for _, _, inc in trace[len(trace) // 4:]]
        run.words[name] = round(sum(tail) / len(tail))
    run.words["settle_cycles"] = config.prime_cycles + 4 * LOOP_TIME_CONSTANT
    return run


def packets():
    rng = random.Random(91)
    config = session_config(kp=0, ki=0, ratio=0x1010000, rate=0x1A00000,
                            prime_cycles=1600, start_seq=0x00C0FFEE,
                            start_ts=((1 << 48) - BLOCK * 30))
    case = SessionCase(config, salt=0xC1)
    for index in range(0, 24):
        case.send(index)

    # Malformed packets, each followed by a good copy
    case.send(24, length=20, salt=0xC2)
    case.send(24)
    case.send(25, length=33, salt=0xC3)
    case.send(25)
    case.send(26, length=36, salt=0xC4)
    case.send(26)
    case.send(27, length=2, salt=0xC5)
    case.send(27)
    case.send(28, length=1, salt=0xC6)
    case.send(28)
    case.send(29, length=3, salt=0xC7)
    case.send(29)
    case.send(28, length=20, salt=0xC8)
    case.send(30)
    case.send_bad_ts(31, error=BLOCK)
    case.send(31)
    case.send_far(31 + 128)
    case.send_far(31 + 4000)
    for index in range(32, 60):
        case.send(index)
    case.send(60, length=17, salt=0xC9)

    # Boundaries probed while the DAC reset holds the head
    case.wait(BLOCK * 40)
    case.sync(SYNC_FREEZE)
    for offset, bad in ((-1, False), (0, False), (61, False), (128, False), (1, True)):
        case.items.append(Packet(seq=0, ts=0, salt=case.salt, probe=offset, bad_ts=bad))
    case.sync(SYNC_PROBED)
    case.items.append(Packet(seq=0, ts=0, salt=case.salt, probe=62))
    case.sync(SYNC_HELD)

    # A malformed copy left open while the head passes the slot two below,
    # then a good copy decided while the DAC reset holds the head.
    # Block 100 takes slot 18, one bit away from slot 16 of block 98.
    opened = 100
    for index in range(61, opened):
        case.send(index)
    for index in range(opened + 1, opened + 21):
        case.send(index)
    packet = case.send(opened, length=33, salt=0xCA)
    packet.split = 4
    packet.split_sync = SYNC_SPLIT
    copy = case.packet(opened)
    copy.head_low = opened - 1
    copy.head_high = opened
    case.items.append(copy)
    case.sync(SYNC_COPIED)
    for index in range(opened + 21, 150):
        case.send(index)
    case.events = [config.block_seq(opened)]

    # The stream waits for the head to pass the open copy before its last blocks
    case.end_position = max(end_for(149), BLOCK * (opened + 16))
    case.descriptor_slots = [config.block_seq(60) & 63, config.block_seq(28) & 63,
                             config.block_seq(24) & 63]
    run = RunCase("packets", "+test=packets +stor_ns=8.0", [case], watchdog_us=400,
                  gap=12, seed=23, purpose="malformed, far, timestamp error, admission boundaries")
    return run


def restart_regs():
    rng = random.Random(101)
    first = session_config(kp=0, ki=0, rate=0x1A00000, ratio=0x0F00000, margin=40,
                           prime_cycles=900, start_seq=0x00001000,
                           start_ts=0x000000040000)
    case = SessionCase(first, salt=0xD1)
    for index in in_order(0, 79, rng, shuffle=4):
        if index in (50, 77):
            continue
        case.send(index)
    case.send(77, length=10, salt=0xD2)
    case.end_position = end_for(79, margin=40)
    case.descriptor_slots = [first.block_seq(77) & 63, first.block_seq(50) & 63,
                             first.block_seq(60) & 63]
    case.sync(SYNC_NEXT)

    # Restart inside the old window, with other data
    second = session_config(kp=0, ki=0, rate=0x1A00000, ratio=0x1008000,
                            prime_cycles=700, start_seq=0x00001000 + 58,
                            start_ts=0x000000040000 + BLOCK * 58)
    after = SessionCase(second, salt=0xD3)
    for index in range(0, 250):
        if index in (3, 4):
            continue
        after.send(index)
    after.end_position = end_for(249)

    # Pairs are compared up to block 60, then the loop is turned on
    after.exact_pairs = -(-(BLOCK * 60 << 24) // (2 * second.ratio))
    after.events = [BLOCK * 62]

    # Playback at the lowest and highest stored SETPOINT, written as 0 and 31
    limits = []
    for number, (written, salt) in enumerate(((0, 0xE1), (31, 0xE2))):
        start = 0x0D000000 + 0x100000 * number
        config = session_config(setpoint=model.stored_value("SETPOINT", written),
                                prime_cycles=1500, start_seq=start,
                                start_ts=(BLOCK * start) & model.MASK48)
        playback = SessionCase(config, salt=salt)
        blocks = 320 * LANES
        for index in range(blocks):
            playback.send(index)
        playback.end_position = end_for(blocks - 1)
        playback.exact_pairs = 24
        playback.checks = CHECK_NO_UNDERFLOW

        # INC at which production meets the DAC's rate
        settled = round(config.rate * 78.75 / (LANES * 61.44))
        playback.events = [written, settled]
        limits.append(playback)

    run = RunCase("restart_regs", "+test=restart_regs", [case, after] + limits,
                  watchdog_us=1300, gap=8, seed=25,
                  purpose="register map, short starts, restart with old blocks in the window, "
                          "playback at the lowest and highest SETPOINT")
    run.words["settle_cycles"] = 1500 + 4 * LOOP_TIME_CONSTANT
    run.words["ppm_reads"] = 128

    # Short starts ahead of the first start of the case, one START_SEQ each.
    # Blocks 0 and 1 are left missing, block 2 waits in the ingress FIFO and
    # block 62 is a malformed copy held until the first head advance.
    trial_seq = 0x00002000
    for trial in range(SHORT_STARTS):
        start = trial_seq + trial
        run.preamble.append(Sync(SYNC_SHORT_START))
        for index, length in ((2, 34), (62, 3)):
            seq = start + index
            run.preamble.append(Packet(seq=seq, ts=(BLOCK * seq) & model.MASK48,
                                       salt=0xD5, length=length))
    run.preamble.append(Sync(SYNC_SHORT_START))
    run.words["trial_seq"] = trial_seq
    run.words["short_starts"] = SHORT_STARTS
    return run


# Register map checks, from the model's register table
CHECK_END = 0
CHECK_READ = 1
CHECK_STORE = 2
CHECK_READ_ONLY = 3

STORE_TRIALS = {
    "RATIO": (0xFFFFFFFF, 0x01010001, 0x01010000, 0xFE000005, 0x0100FFFF),
    "RATE": (0xFFFFFFFF, 0x02000001, 0xFC000010, 0x01FFFFFF),
    "KP": (0xFFFF1234,),
    "KI": (0x0001ABCD,),
    "SETPOINT": tuple(range(32)) + (0xFFFFFFE5, 0x2C, 0xFFFFFFFF),
    "DEADLINE_MARGIN": (0x0F, 0x10, 0x11, 0x12, 0x13, 0x30, 0x40, 0x41, 0xFFFFFF85, 0x7F),
    "PRIME_CYCLES": (0xABCD1234,),
    "START_SEQ": (0xDEADBEEF,),
    "START_TS_LO": (0x87654321,),
    "START_TS_HI": (0xFFFF5555,),
    "DESC_SELECT": (0xFFFFFFC7,),
}
UNMAPPED = (0x19, 0x1A, 0x1B, 0x20, 0x80, 0xFF)
READ_ONLY = ("STATUS", "INC", "HEAD_SEQ", "FIFO_FILL", "ADMITTED", "MISSING",
             "OVERFLOW", "DESC_STATUS", "CONTROL")


def register_checks():
    """Reset values, unmapped and read-only addresses, widths and clamps."""
    checks = []
    for name, value in model.reset_values(LANES).items():
        checks.append((CHECK_READ, model.REGISTERS[name], 0, value))
    for address in UNMAPPED:
        checks.append((CHECK_STORE, address, 0xFFFFFFFF, 0))
    for name in READ_ONLY:
        checks.append((CHECK_READ_ONLY, model.REGISTERS[name], 0, 0))
    for name, trials in STORE_TRIALS.items():
        for data in trials:
            checks.append((CHECK_STORE, model.REGISTERS[name], data, model.stored_value(name, data)))
    return checks


RUNS = [workload, capacity, reset_core, reset_stor, reset_dac, reset_reg,
        window_full, abandon, seq_wrap, dac_ppm, packets, restart_regs]

# Lines that the bench reads from registers.hex, and starts from config.hex
REGISTER_CHECKS_MAX = 127
SESSIONS_MAX = 6


# Files
def header(comment_char="//"):
    return f"{comment_char} generated by {COMMAND}, do not edit\n"


def guard_kind(case, item):
    """Guard of a packet as the bench recomputes it from its sequence number."""
    if item.guard is None:
        return 0
    index = case.config.index_of(item.seq)
    if item.guard == case.guard(index):
        return 1
    if item.guard == max(case.guard(index - 128), 0):
        return 2
    raise ValueError(f"guard {item.guard} of block {index} has no code")


def packet_record(item, first, last, guard):
    return (OP_PACKET << 124 | guard << 120 | (item.length & 0xFF) << 112
            | item.salt << 104 | item.ts << 48 | item.seq << 16 | first << 8 | last)


def stream_records(run):
    records = []
    for item in run.preamble:
        if isinstance(item, Sync):
            records.append(OP_SYNC << 124 | item.ident)
        else:
            records.append(packet_record(item, 0, item.length, 0))
    if run.stream_order is None:
        sessions = run.sessions
    else:
        sessions = [run.sessions[number] for number in run.stream_order]
    for number, case in enumerate(sessions):
        for item in case.items:
            if isinstance(item, Sync):
                records.append(OP_SYNC << 124 | item.ident)
            elif item.note == "wait":
                records.append(OP_WAIT << 124 | (item.wait & MASK64))
            elif item.note == "tune":
                records.append(OP_TUNE << 124)
            elif item.probe is not None:
                records.append(OP_PROBE << 124 | item.salt << 104
                               | (1 if item.bad_ts else 0) << 96
                               | (item.probe & model.MASK32) << 16)
            elif item.cut is not None:
                records.append(packet_record(item, 0, item.cut, guard_kind(case, item)))
                records.append(OP_SYNC << 124 | SYNC_STORAGE_RESET)
                records.append(packet_record(item, item.cut, item.length, 0))
            elif item.split is not None:
                records.append(packet_record(item, 0, item.split, guard_kind(case, item)))
                if item.split_sync is not None:
                    records.append(OP_SYNC << 124 | item.split_sync)
                else:
                    records.append(OP_WAIT << 124 | (item.split_wait & MASK64))
                records.append(packet_record(item, item.split, item.length, 0))
            else:
                records.append(packet_record(item, 0, item.length, guard_kind(case, item)))
        if number + 1 < len(sessions):
            last_item = case.items[-1] if case.items else None
            if not isinstance(last_item, Sync):
                records.append(OP_SYNC << 124 | SYNC_NEXT)
    records.append(OP_END << 124)
    return records


PROGRAMMED = ("RATIO", "RATE", "KP", "KI", "SETPOINT", "DEADLINE_MARGIN", "PRIME_CYCLES",
              "START_SEQ", "START_TS_LO", "START_TS_HI")


def session_words(case):
    config = case.config
    session = case.session
    words = [0] * SESSION_WORDS
    words[0:10] = [config.ratio, config.rate, config.kp, config.ki, config.setpoint,
                   config.margin, config.prime_cycles, config.start_seq,
                   config.start_ts & model.MASK32, config.start_ts >> 32]

    # The bench reads each register back as it wrote it
    for name, value in zip(PROGRAMMED, words):
        if model.stored_value(name, value) != value:
            raise ValueError(f"{name} 0x{value:x} reads back as "
                             f"0x{model.stored_value(name, value):x}")
    words[10] = case.expect_offset
    words[11] = case.expect_count
    words[12] = case.exact_pairs
    end = case.end_position
    words[13] = end & model.MASK32
    words[14] = (end >> 32) & model.MASK32
    words[15] = case.variant_offset
    words[16] = case.variant_count
    for position, name in enumerate(COUNTER_ORDER):
        words[17 + position] = session.counters[name] if session else 0
    runs = session.missing_runs(0, session.head_at_stop[0] - 1) if session else []
    words[24] = len(runs)
    words[25] = 1 if session and session.counters["MISSING"] else 0
    for position, value in enumerate(case.events[:5]):
        words[26 + position] = value & model.MASK32
    words[31] = case.checks
    checks = []
    for slot in case.descriptor_slots:
        entry = session.descriptors.get(slot) if session else None
        if entry is None:
            continue
        seq, ts, status = entry
        mask = (1 if seq is not None else 0) | (2 if ts is not None else 0) \
            | (4 if status is not None else 0)
        checks.append([slot | mask << 8, seq or 0, (ts or 0) & model.MASK32,
                       (ts or 0) >> 32, status or 0])
    words[47] = len(checks)
    for position, check in enumerate(checks[:3]):
        words[32 + 5 * position:37 + 5 * position] = check
    return words


RUN_WORDS = {"trial_seq": 2, "short_starts": 3,
             "watchdog_us": 4, "gap": 5, "seed": 6, "window_cycles": 7,
             "rate_window_ns": 8, "tune_base": 9, "ppm": 10, "guard_slack": 11,
             "settle_cycles": 12, "slow_inc": 13, "fast_inc": 14,
             "ppm_reads": 15}


def plusarg(run, name, default):
    for word in run.plusargs.split():
        if word.startswith(f"+{name}="):
            return float(word.split("=", 1)[1])
    return default


def stream_end(run, case):
    """Port position by which the stream has surely sent everything, waits included."""
    core_ns = 12.698
    stor_ns = plusarg(run, "stor_ns", 13.333)
    dac_ns = plusarg(run, "dac_ns", 16.276)
    config = case.config
    rate = min(config.rate, LANES * config.ratio * core_ns / dac_ns) / model.ONE
    beat_cycles = stor_ns * (1 + run.gap / 256) * 1.08 / core_ns
    cycles = 100.0
    for item in case.items:
        if not isinstance(item, Packet) or item.note == "tune":
            continue
        waits = [item.wait] if item.note == "wait" else [item.split_wait]
        for wait in waits:
            if wait is not None:
                cycles = max(cycles, config.prime_cycles + wait / rate)
        if item.note != "wait":
            beats = 34 if item.probe is not None else item.length
            cycles += max(beats * beat_cycles, ADMISSION_CYCLES)
    return int(max(cycles - config.prime_cycles, 0) * rate) + 6 * BLOCK


def build(run):
    if len(run.sessions) > SESSIONS_MAX:
        raise ValueError(f"{run.name} has {len(run.sessions)} starts, the bench reads {SESSIONS_MAX}")
    expect = []
    variants = []
    for case in run.sessions:
        case.end_position = max(case.end_position, stream_end(run, case))
        session = case.evaluate()
        last_position = case.end_position + model.STOP_DELAY + model.READER_LEAD + BLOCK
        decided = 0
        while decided + 1 in session.status:
            decided += 1
        last_position = max(last_position, BLOCK * decided)
        last_position = min(last_position, BLOCK * (decided + 1) - 4)
        count = model.pair_count(session, last_position)
        if case.exact_pairs:
            count = case.exact_pairs
        hashes, alternatives = model.expected_hashes(session, count)
        case.expect_offset = len(expect)
        case.expect_count = count
        case.variant_offset = len(variants)
        case.variant_count = len(alternatives)
        expect.extend(hashes)
        variants.extend(alternatives)
    words = [0] * (SESSION_BASE + SESSION_WORDS * len(run.sessions))
    words[0] = 0x524F4231
    words[1] = len(run.sessions)
    words[4] = run.watchdog_us * 2 // LANES
    words[5] = run.gap
    words[6] = run.seed
    words[11] = GUARD_SLACK
    for key, value in run.words.items():
        words[RUN_WORDS[key]] = value & model.MASK32
    for number, case in enumerate(run.sessions):
        base = SESSION_BASE + SESSION_WORDS * number
        words[base:base + SESSION_WORDS] = session_words(case)
    return words, stream_records(run), expect, variants


def write_run(run, folder):
    words, records, expect, variants = build(run)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "config.hex", "w") as out:
        out.write(header())
        out.writelines(f"{word:08x}\n" for word in words)
    with open(folder / "stream.hex", "w") as out:
        out.write(header())
        out.writelines(f"{record:032x}\n" for record in records)
    with open(folder / "expect.hex", "w") as out:
        out.write(header())
        out.writelines(f"{value:04x}\n" for value in expect)
    if run.name == "restart_regs":
        checks = register_checks()
        if len(checks) > REGISTER_CHECKS_MAX:
            raise ValueError(f"{len(checks)} register checks, the bench reads {REGISTER_CHECKS_MAX}")
        with open(folder / "registers.hex", "w") as out:
            out.write(header())
            out.writelines(f"{kind:x}{address:03x}{data:08x}{value:08x}\n"
                           for kind, address, data, value in checks)
            out.write(f"{CHECK_END:x}{0:019x}\n")
    with open(folder / "variants.hex", "w") as out:
        out.write(header())
        out.writelines(f"{index:08x}{tag:02x}{value:06x}\n"
                       for index, tag, value in variants)
        out.write("ffffffff00000000\n")
    return len(records), len(expect), len(variants)


def dump(run, number, first, count):
    build(run)
    case = run.sessions[number]
    pairs = model.output_pairs(case.session, first + count)
    inc = case.config.ratio
    for k in range(first, first + count):
        sample0, sample1 = pairs[k]
        position = LANES * k * inc
        print(f"pair {k:6d} p0 {position >> 24:8d}.{(position & 0xFFFFFF) * 1000 >> 24:03d} "
              f"{sample0:08x} {sample1:08x} hash {model.pair_hash(sample0, sample1):04x}")


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of Mudgee-ROB.")
    parser.add_argument("--only", nargs="*", help="runs to write")
    parser.add_argument("--dump", nargs=4, metavar=("RUN", "SESSION", "FIRST", "COUNT"),
                        help="print expected pairs instead of writing files")
    parser.add_argument("--list", action="store_true", help="print the plusargs of every run")
    parser.add_argument("--lanes", type=int, choices=(1, 2), action="append",
                        help="lane count of the build (default: both)")
    args = parser.parse_args()
    global LANES
    grades = args.lanes or [1, 2]
    LANES = grades[0]

    runs = {builder.__name__: builder for builder in RUNS}
    if args.dump:
        name, number, first, count = args.dump
        dump(runs[name](), int(number), int(first), int(count))
        return
    if args.list:
        for builder in RUNS:
            run = builder()
            print(f"{run.plusargs:45s} {run.purpose}")
        return

    # Write every case of each grade
    selected = args.only or list(runs)
    grade_folders = {cases_folder(2).name}
    for LANES in grades:
        cases = cases_folder(LANES)
        if not args.only and cases.exists():
            for folder in cases.iterdir():
                if folder.is_dir() and folder.name not in runs and folder.name not in grade_folders:
                    shutil.rmtree(folder)
        for name in selected:
            run = runs[name]()
            records, pairs, variants = write_run(run, cases / name)
            last = run.sessions[-1].session.counters if run.sessions else {}
            counts = " ".join(f"{key.lower()}={value}" for key, value in last.items() if value)
            print(f"gen_cases: {LANES} lane{'s' if LANES > 1 else ' '} {name:13s} {records:5d} records "
                  f"{pairs:6d} entries {variants:5d} variants  {counts}")


if __name__ == "__main__":
    main()
