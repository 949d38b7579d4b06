#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ofd_model import (  # noqa: E402
    MASK32, ID, CTRL, STATUS, FEED_STATUS, STAGE, COMMIT, TYPE_ENABLE, SCALE,
    DECODED, DROPPED, MALFORMED, RECORDS, CORRECTED, POISONED, TWIN_ADDR,
    TWIN_WDATA_LO, TWIN_WDATA_HI, TWIN_CMD, TWIN_RDATA_LO, TWIN_RDATA_HI, LAYOUT,
    ERR_POISONED, ERR_CORRECTED, LAST_DROPPED, SEEN_SHIFT, CLEAR_COUNTERS, CLEAR_LOGS,
    ROLE_SERIES, ROLE_CODE, ROLE_BID, ROLE_ASK, ROLE_BID_SIZE, ROLE_ASK_SIZE,
    ROLE_ABSOLUTE, ID_VALUE, OfdModel, apply_update, check_interleaving, descriptor, encode,
    layout_word, log_entry, read_events, unpack_descriptor,
)

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases")

# Command words, as tb/tb_mazurka_ofd.sv decodes them
OP_WRITE, OP_READ, OP_SEND, OP_DRAIN, OP_WAIT, OP_READY, OP_RESET = 1, 2, 3, 4, 5, 6, 7
OP_LATENCY, OP_MEASURE, OP_BLOCKED, OP_SWEEP, OP_RANDOM, OP_ORDER = 8, 9, 10, 11, 12, 13
OP_VERSIONS, OP_END, OP_IDLE, OP_OVERTAKEN = 14, 15, 16, 17
OP_AWAIT, OP_RACE, OP_RACE_CHECK = 18, 19, 20
OP_SAME_EDGE, OP_DROP_RACE, OP_DROP_RACE_CHECK = 21, 22, 23
OP_IDENTITY, OP_BURST, OP_BEAT = 24, 25, 26
OP_RATE, OP_LANE_READY = 27, 28

F_ERROR, F_NOCHECK, F_OBSERVE_LO, F_OBSERVE_HI, F_RANGE = 0x08, 0x10, 0x20, 0x40, 0x80

# Burst beats: HTRANS in flags bits 1:0, and the master's cancel and the zero-wait check
BUSY, NONSEQ, SEQ = 1, 2, 3
BEAT_IDLE_ON_ERROR, BEAT_ZERO_WAIT = 0x04, 0x20

RESET_FEED, RESET_FABRIC, RESET_BOTH = 1, 2, 3
LOSSY, CLEARING, ALIGN = 1, 2, 8
SWEEP_EARLY = 4

READY_ALWAYS, READY_NEVER, READY_RANDOM = 0, 1, 2

# Message types of the cases
T_QUOTE, T_QUOTE16, T_BID, T_ASK, T_ABS, T_STATUS, T_SIZES, T_WIDE = 1, 2, 3, 4, 5, 6, 7, 8
T_DISABLED = 9

LAYOUTS = {
    T_QUOTE: [descriptor(16, 14, ROLE_SERIES), descriptor(30, 2, ROLE_CODE),
              descriptor(32, 8, ROLE_BID, True), descriptor(40, 8, ROLE_ASK, True),
              descriptor(48, 8, ROLE_BID_SIZE), descriptor(56, 8, ROLE_ASK_SIZE)],
    T_QUOTE16: [descriptor(16, 14, ROLE_SERIES), descriptor(30, 2, ROLE_CODE),
                descriptor(32, 24, ROLE_BID, True), descriptor(56, 24, ROLE_ASK, True),
                descriptor(80, 20, ROLE_BID_SIZE), descriptor(100, 20, ROLE_ASK_SIZE),
                descriptor(12, 1, ROLE_ABSOLUTE)],
    T_BID: [descriptor(16, 14, ROLE_SERIES), descriptor(30, 2, ROLE_CODE),
            descriptor(32, 16, ROLE_BID, True)],
    T_ASK: [descriptor(32, 16, ROLE_ASK, True), descriptor(16, 14, ROLE_SERIES),
            descriptor(30, 2, ROLE_CODE)],
    T_ABS: [descriptor(16, 14, ROLE_SERIES), descriptor(30, 2, ROLE_CODE),
            descriptor(32, 32, ROLE_BID), descriptor(64, 32, ROLE_ASK),
            descriptor(12, 1, ROLE_ABSOLUTE)],
    T_STATUS: [descriptor(16, 14, ROLE_SERIES)],
    T_SIZES: [descriptor(16, 14, ROLE_SERIES, True), descriptor(32, 20, ROLE_BID_SIZE, True),
              descriptor(52, 12, ROLE_ASK_SIZE), descriptor(64, 16, ROLE_BID),
              descriptor(76, 4, ROLE_CODE)],
    T_WIDE: [descriptor(127, 32, 0, True), descriptor(13, 1, ROLE_ABSOLUTE),
             descriptor(40, 20, ROLE_ASK, True), descriptor(18, 14, ROLE_SERIES),
             descriptor(0, 1, 0), descriptor(60, 20, ROLE_BID_SIZE),
             descriptor(80, 32, ROLE_BID, True), descriptor(112, 4, ROLE_CODE)],
}
LENGTHS = {T_QUOTE: 8, T_QUOTE16: 16, T_BID: 6, T_ASK: 6, T_ABS: 12, T_STATUS: 4,
           T_SIZES: 10, T_WIDE: 16}
ENABLED = sum(1 << t for t in LAYOUTS)


def layout_of(mtype):
    return layout_word(LAYOUTS[mtype])


def hex_line(value, digits):
    return "%0*x" % (digits, value)


class Case:
    """One run: its command script, lane beats and expected records."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = OfdModel()
        self.cmds = []
        self.beats = []
        self.recs = []
        self.phase = 0
        self.order_free = False
        self.scales = [0] * 16
        self.cmd(OP_IDENTITY, 0, 0, ID_VALUE)

    def cmd(self, op, flags=0, a=0, d=0, m=0):
        self.cmds.append((op << 88) | (flags << 80) | ((a & 0xFFFF) << 64)
                         | ((d & MASK32) << 32) | (m & MASK32))

    # Register port

    def write(self, addr, data, size=2, check=True):
        error, _ = self.model.ahb(addr, True, data, size)
        flags = size | (F_ERROR if error else 0) | (0 if check else F_NOCHECK)
        self.cmd(OP_WRITE, flags, addr, data)
        return error

    def read_range(self, addr, low, high):
        """A read whose value the model cannot know, checked against low and high."""
        self.cmd(OP_READ, 2 | F_RANGE, addr, low, high)

    def read(self, addr, size=2, mask=MASK32, check=True, value=None):
        error, modelled = self.model.ahb(addr, False, 0, size)
        value = modelled if value is None else value
        flags = size | (F_ERROR if error else 0) | (0 if check else F_NOCHECK)
        if self.order_free and addr in (TWIN_RDATA_LO, TWIN_RDATA_HI):
            flags |= F_OBSERVE_LO if addr == TWIN_RDATA_LO else F_OBSERVE_HI
        self.cmd(OP_READ, flags, addr, value, mask)
        return value

    def burst(self, write, beats):
        """One burst of (address, HTRANS, write data, cancel) beats in bus order.

        NONSEQ and SEQ beats are transfers and BUSY beats a cycle of pause. A beat with
        cancel set has the master drive IDLE in the second cycle of its ERROR, so the next
        beat is presented after the response.
        """
        self.cmd(OP_BURST, int(write), len(beats))
        for addr, htrans, wdata, cancel in beats:
            flags = htrans | (BEAT_IDLE_ON_ERROR if cancel else 0)
            value = 0
            if htrans in (NONSEQ, SEQ):
                error, value = self.model.ahb(addr, write, wdata)
                flags |= (F_ERROR if error else 0) | (BEAT_ZERO_WAIT if addr == STATUS and not error else 0)
            else:
                flags |= BEAT_ZERO_WAIT
            self.cmd(OP_BEAT, flags, addr, wdata if write else value, MASK32)

    def idle(self, addr, write, busy=False):
        self.cmd(OP_IDLE, int(busy) | (2 if write else 0), addr, 0x5A5A5A5A)

    def set_layout(self, mtype, word, check=True):
        for w in range(4):
            self.write(STAGE + 4 * w, (word >> (32 * w)) & MASK32)
        return self.write(COMMIT, mtype, check=check)

    def set_scale(self, code, value):
        self.scales[code] = value & 0xFFFF
        self.write(SCALE + 4 * code, value)

    def window_write(self, table, word, raw):
        self.write(TWIN_ADDR, (table << 11) | word)
        self.write(TWIN_WDATA_LO, raw & MASK32)
        self.write(TWIN_WDATA_HI, raw >> 32)
        self.write(TWIN_CMD, 2)

    def window_read(self, table, word):
        self.write(TWIN_ADDR, (table << 11) | word)
        self.write(TWIN_CMD, 1)
        self.read(TWIN_RDATA_LO)
        self.read(TWIN_RDATA_HI)

    def read_counters(self):
        for addr in range(DECODED, POISONED + 4, 4):
            self.read(addr)
        self.read(LAST_DROPPED)
        self.read_logs()

    def read_logs(self):
        self.read(ERR_POISONED)
        self.read(ERR_CORRECTED)

    def read_all_registers(self):
        for addr in [ID, CTRL, STATUS, FEED_STATUS, COMMIT, TYPE_ENABLE]:
            self.read(addr)
        for addr in range(STAGE, STAGE + 16, 4):
            self.read(addr)
        for addr in range(SCALE, SCALE + 64, 4):
            self.read(addr)
        self.read_counters()
        for addr in range(TWIN_ADDR, TWIN_RDATA_HI + 4, 4):
            self.read(addr)
        self.read_logs()
        for addr in range(LAYOUT, LAYOUT + 256, 4):
            self.read(addr)

    # Control

    def reset(self, which, options=CLEARING, extra=0):
        if which & RESET_FEED:
            self.model.feed_reset()
        if which & RESET_FABRIC:
            self.model.fabric_reset()
        self.cmd(OP_RESET, which, options, extra)

    def drain(self, timeout=20000, idle=8):
        self.cmd(OP_DRAIN, 0, idle, timeout)

    def wait(self, cycles):
        self.cmd(OP_WAIT, 0, 0, cycles)

    def ready(self, ports, mode, percent=50):
        self.cmd(OP_READY, 0, ports, mode | (percent << 8))

    def latency(self, bound, lanes=0xF, one_per_cycle=False):
        self.cmd(OP_LATENCY, 0, lanes | (0x10 if one_per_cycle else 0), bound)

    def rate(self, lanes, first, last, minimum=0):
        """Records per cycle of the lanes from their record first to last in the phase just sent.

        minimum is in thousandths of a record per cycle; 0 only prints the figure.
        """
        self.cmd(OP_RATE, lanes, minimum, first, last)

    def await_ready(self, lanes, timeout=1000):
        self.cmd(OP_LANE_READY, 0, lanes, timeout)

    def set_order_free(self, on):
        self.order_free = on
        self.cmd(OP_ORDER, 0, int(on))

    def end(self):
        self.cmd(OP_END)

    # Lanes

    def send(self, lanes, versions=None, order=None, slots=None):
        """Releases one phase of lane traffic: lanes maps a lane to (gap, start, end, byte_valid, data).

        versions maps a type to a list of layout words that may be in force
        while the phase runs; each message then expects one record per version.
        order lists the lanes in the order in which the model applies their
        updates, which is lane number order unless given.

        slots maps a lane to the grant cycle of each of its messages. An update
        of a series that its lane had granted one or two cycles before is then
        forwarded, and the error logs take the events cycle by cycle. Without
        slots every update reads its table in a cycle of its own, in the order
        applied, so the events of one log may come from one lane only while
        that log is empty.
        """
        self.phase += 1
        for lane in sorted(lanes):
            for gap, start, end, byte_valid, data in lanes[lane]:
                self.beats.append((self.phase << 96) | (min(gap, 255) << 88)
                                  | ((byte_valid & 0xFF) << 80) | (lane << 78)
                                  | (int(start) << 77) | (int(end) << 76) | (data & ((1 << 64) - 1)))
        results = {}
        model = self.model
        tables_before = dict(model.tables)
        events = []
        for lane in order or sorted(lanes):
            out = []
            granted = {}
            for _, start, end, byte_valid, data in lanes[lane]:
                for message, last_beat in model.lane_beat(lane, start, end, byte_valid, data):
                    mtype = message[1] & 15
                    if versions and mtype in versions:
                        choices = [model.decode_message(lane, message, last_beat, layout=w)
                                   for w in versions[mtype]]
                    else:
                        choices = [model.decode_message(lane, message, last_beat)]
                    cycle = len(events) if slots is None else slots[lane][len(out)]
                    if slots is not None:
                        earlier = granted.setdefault(choices[0].series, [])
                        choices[0].forwarded = any(1 <= cycle - c <= 2 for c in earlier)
                        earlier.append(cycle)
                    events.append((cycle, lane, read_events(model.tables, choices[0])))
                    records = [apply_update(model.tables, u) for u in choices]
                    model.transfer(records[0])
                    out.append((choices[0], records[0]))
                    for version, record in enumerate(records):
                        self.recs.append((0 << 156) | (lane << 154) | (version << 152)
                                         | (self.phase << 144) | ((choices[0].last_beat & 0xFFFF) << 128)
                                         | record)
                    if self.order_free:
                        u = choices[0]
                        info = (int(u.absolute) << 64) | (u.bid << 32) | u.ask
                        self.recs.append((2 << 156) | (lane << 154) | (self.phase << 144)
                                         | ((u.last_beat & 0xFFFF) << 128) | info)
            results[lane] = out
        if self.order_free:
            ok, reason = check_interleaving({l: [u for u, _ in results[l]] for l in results},
                                            {l: [r for _, r in results[l]] for l in results}, tables_before)
            assert ok, reason

        # Error logs, cycle by cycle
        if slots is None:
            for address, entry in model.logs.items():
                sources = {lane for _, lane, found in events for kind, _, _ in found if kind == address}
                assert entry or len(sources) <= 1, "log %03x depends on the order of lanes %s" % (address, sources)
        for cycle in sorted({c for c, _, _ in events}):
            model.log_cycle([e for c, _, found in events if c == cycle for e in found])
        self.cmd(OP_SEND, 0, self.phase)
        return results

    # Output

    def write_files(self):
        files = [("cmd", self.cmds, 24), ("beat", self.beats, 26), ("rec", self.recs, 40)]
        sizes = 0
        for kind, words, digits in files:
            path = os.path.join(OUT, "%s_%s.hex" % (self.name, kind))
            with open(path, "w") as f:
                f.write("// Generated by %s; do not edit.\n" % COMMAND)
                f.write("// Run %s, %s words; the first word is the count.\n" % (self.name, kind))
                f.write(hex_line(len(words), digits) + "\n")
                for word in words:
                    f.write(hex_line(word, digits) + "\n")
            sizes += os.path.getsize(path)
        return sizes


# Messages and packets

def build_message(rng, mtype, values, length=None, header_bits=None):
    """A message of type mtype whose fields carry values (by role); other bits are random."""
    length = LENGTHS[mtype] if length is None else length
    window = rng.getrandbits(128)
    for d in LAYOUTS.get(mtype, []):
        offset, width, _, role = unpack_descriptor(d)
        if role == 0:
            continue
        field_mask = (1 << width) - 1
        window &= ~(field_mask << offset)
        window |= (values.get(role, 0) & field_mask) << offset
    byte1 = (window >> 8) & 0xF0 if header_bits is None else (header_bits << 4) & 0xF0
    window = (window & ~0xFFFF) | (length & 0xFF) | ((byte1 | mtype) << 8)
    return window.to_bytes(16, "little")[:max(length, 2)]


def random_message(rng, mtype, series, absolute=None, code=None):
    values = {ROLE_SERIES: series, ROLE_CODE: rng.randrange(4) if code is None else code,
              ROLE_BID: rng.getrandbits(32), ROLE_ASK: rng.getrandbits(32),
              ROLE_BID_SIZE: rng.getrandbits(20), ROLE_ASK_SIZE: rng.getrandbits(20)}
    if mtype in (T_QUOTE16, T_WIDE):
        values[ROLE_ABSOLUTE] = int(rng.random() < 0.1) if absolute is None else int(absolute)
    if mtype == T_ABS:
        values[ROLE_ABSOLUTE] = 1
    return build_message(rng, mtype, values)


def packets_of(rng, messages, beats=(1, 8)):
    """Groups messages into packets of a random number of beats."""
    packets = []
    current = b""
    limit = 8 * rng.randint(*beats)
    for message in messages:
        if current and len(current) + len(message) > limit:
            packets.append(current)
            current = b""
            limit = 8 * rng.randint(*beats)
        current += message
    if current:
        packets.append(current)
    return packets


def beats_of(rng, packets, gap=lambda: 0):
    """Cuts packets into beats; byte_valid carries junk on all but the last beat."""
    beats = []
    for packet in packets:
        chunks = [packet[i:i + 8] for i in range(0, len(packet), 8)] or [b""]
        for k, chunk in enumerate(chunks):
            last = k == len(chunks) - 1
            byte_valid = (1 << len(chunk)) - 1 if last else rng.getrandbits(8)
            data = int.from_bytes(chunk + bytes(rng.getrandbits(8) for _ in range(8 - len(chunk))), "little")
            beats.append((gap(), k == 0, last, byte_valid, data))
    return beats


def one_per_beat(rng, messages, packet_beats=16, gap=lambda: 0):
    """One 8-byte message per beat, packet_beats beats a packet."""
    packets = [b"".join(messages[i:i + packet_beats]) for i in range(0, len(messages), packet_beats)]
    return beats_of(rng, packets, gap)


# Common set-up

def startup(case, scales=None):
    case.reset(RESET_BOTH, CLEARING)
    case.read(STATUS)
    case.write(STATUS, 1)
    case.read(STATUS)
    for mtype in sorted(LAYOUTS):
        case.set_layout(mtype, layout_of(mtype))
    case.write(TYPE_ENABLE, ENABLED)
    for code in range(16):
        value = case.rng.getrandbits(16) | 1 if scales is None else scales[code]
        case.set_scale(code, value)
    case.ready(3, READY_ALWAYS)


def bank_series(bank, word):
    return ((word & 0x7FF) << 3) | (bank & 7)


# Runs

def run_workload():
    case = Case("workload", 101)
    startup(case)
    rng = case.rng
    mix = [(T_QUOTE, 70), (T_BID, 5), (T_ASK, 5), (T_QUOTE16, 10), (T_ABS, 5), (T_STATUS, 5)]
    types = [t for t, weight in mix for _ in range(weight)]
    lanes = {}
    for lane in range(4):
        messages = [random_message(rng, rng.choice(types), (lane << 12) | rng.getrandbits(12))
                    for _ in range(250)]
        lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 8)))
    case.send(lanes)
    case.cmd(OP_MEASURE, 0, 0, 100, 850)
    case.drain()
    case.read_counters()

    # The same mix with planted errors, corrected ones on lane 1 and poisoned ones on lane 3.
    # Each log is read in the first cycle in which the record of its first event is valid,
    # while all four lanes still run at full rate.
    plant = Planter(case)
    plans = {1: [12, 40, 75], 3: [25, 50, 90]}
    lanes = {}
    first = {}
    for lane in range(4):
        kinds = [rng.choice(types) for _ in range(120)]
        series = [(lane << 12) | rng.getrandbits(12) for _ in range(120)]
        for index in plans.get(lane, []):
            kinds[index] = T_QUOTE
            series[index] = (lane << 12) | (plant.free.pop() << 3 | rng.randrange(8)) & 0xFFF
            assert series[index] not in series[:index]
            table = (series[index] & 7) + 8 * rng.randrange(2)
            (plant.single if lane == 1 else plant.double)(table, series[index])
            first.setdefault(lane, index)
        messages = [random_message(rng, kind, number) for kind, number in zip(kinds, series)]
        lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 8)))
    results = case.send(lanes)
    assert results[1][first[1]][1] >> 2 & 1 and results[3][first[3]][1] >> 3 & 1
    case.cmd(OP_AWAIT, 0, 1, first[1] + 1)
    case.read(ERR_CORRECTED)
    case.cmd(OP_AWAIT, 0, 3, first[3] + 1)
    case.read(ERR_POISONED)
    case.drain()
    case.read_counters()
    case.end()
    return case


def grant_orders(tables, results):
    """Counts the merges of the lanes' updates that give exactly their records."""
    lanes = sorted(results)
    sequence = [lane for lane in lanes for _ in results[lane]]
    count = 0
    for order in set(itertools.permutations(sequence)):
        trial = dict(tables)
        position = dict.fromkeys(lanes, 0)
        for lane in order:
            update, record = results[lane][position[lane]]
            position[lane] += 1
            if apply_update(trial, update) != record:
                break
        else:
            count += 1
    return count


def held_port_phases(case):
    """One series from two lanes of different ports, with the older lane's port held."""
    rng = case.rng

    def quote(series):
        values = {ROLE_SERIES: series, ROLE_CODE: rng.randrange(4), ROLE_BID: rng.randrange(1, 256),
                  ROLE_ASK: rng.randrange(1, 256), ROLE_BID_SIZE: rng.getrandbits(20),
                  ROLE_ASK_SIZE: rng.getrandbits(20)}
        return build_message(rng, T_QUOTE, values)

    # The older lane's records wait on their held port while the newer lane's leave on the
    # other one. The newer lane starts 60 cycles later, past the 31-cycle bound of a record,
    # so every older update is granted first.
    for older, newer, series in ((0, 2, bank_series(5, 0x2C9)), (3, 1, bank_series(2, 0x613))):
        held = 1 << (older >> 1)
        gaps = iter([60, 0, 0])
        tables = dict(case.model.tables)
        case.set_order_free(True)
        case.ready(held, READY_NEVER)
        results = case.send({older: one_per_beat(rng, [quote(series) for _ in range(3)], 3),
                             newer: one_per_beat(rng, [quote(series) for _ in range(3)], 3, lambda: next(gaps))},
                            order=[older, newer])
        case.wait(150)
        case.ready(held, READY_ALWAYS)
        case.drain()
        case.cmd(OP_OVERTAKEN, 0, len(results[older]) * len(results[newer]))
        assert grant_orders(tables, results) == 1

        # The tables hold the prices of the newer lane's last record
        newest = results[newer][-1][1]
        assert case.model.tables[(series & 7, series >> 3)] & MASK32 == (newest >> 24) & MASK32
        assert case.model.tables[(8 + (series & 7), series >> 3)] & MASK32 == (newest >> 56) & MASK32
        case.set_order_free(False)
        case.window_read(series & 7, series >> 3)
        case.window_read(8 + (series & 7), series >> 3)


def run_r1():
    case = Case("r1", 202)
    startup(case)
    case.set_order_free(True)
    rng = case.rng
    common = bank_series(5, 0x155)
    other = bank_series(5, 0x2AA)
    kinds = [T_QUOTE] * 6 + [T_BID] * 2 + [T_ASK] * 2 + [T_ABS]

    def lane_traffic(count, series_list, gap_max):
        messages = [random_message(rng, rng.choice(kinds), rng.choice(series_list)) for _ in range(count)]
        return beats_of(rng, packets_of(rng, messages, (1, 3)), lambda: rng.choice([0] * 3 + list(range(gap_max + 1))))

    case.send({0: lane_traffic(30, [common], 2), 1: lane_traffic(30, [common], 2)})
    case.drain()
    case.send({0: lane_traffic(30, [common, other], 1), 1: lane_traffic(30, [common], 1),
               2: lane_traffic(30, [common, other], 1)})
    case.drain()
    case.send({lane: lane_traffic(20, [common], 0) for lane in range(3)})
    case.drain()
    for series in (common, other):
        case.window_read(series & 7, series >> 3)
        case.window_read(8 + (series & 7), series >> 3)
    case.drain()
    held_port_phases(case)
    case.read_counters()
    case.end()
    return case


def run_r2():
    case = Case("r2", 303)
    startup(case)
    rng = case.rng
    series = bank_series(3, 0x123)
    case.latency(14, 0x1, one_per_cycle=True)
    case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, series) for _ in range(64)], 16)})
    case.drain()
    series = bank_series(6, 0x7F1)
    case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, series) for _ in range(48)], 1)})
    case.drain()
    case.latency(14, 0x1)
    isolated = [random_message(rng, rng.choice([T_QUOTE, T_BID, T_ABS]), rng.getrandbits(14)) for _ in range(12)]
    case.send({0: beats_of(rng, [m for m in isolated], lambda: 20)})
    case.drain()
    case.latency(0)
    case.read_counters()

    # The lone-lane streams of the rate runs, with their one-record-per-cycle checks
    lone_startup(case)
    lone_streams(case)
    for lane, table in enumerate((0, 13, 6, 11)):
        lone_queue_streams(case, lane, table)
    case.read_counters()
    case.end()
    return case


def run_r3():
    case = Case("r3", 404)
    startup(case)
    rng = case.rng
    patterns = []
    for k in range(6):
        a = bank_series(2, rng.getrandbits(11))
        b = bank_series(2, (a >> 3) ^ (1 + rng.getrandbits(10)))
        patterns.append([a, b, a] if k % 2 == 0 else [a, a, b, a])
    for pattern in patterns:
        messages = [random_message(rng, T_QUOTE, s) for s in pattern]
        case.send({0: one_per_beat(rng, messages, 8)})
        case.drain(idle=4)
    sequence = [s for pattern in patterns for s in pattern]
    case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, s) for s in sequence], 8)})
    case.drain()
    sequence = [s for pattern in patterns[::-1] for s in pattern]
    kinds = [T_QUOTE, T_BID, T_ASK]
    case.send({0: one_per_beat(rng, [random_message(rng, kinds[i % 3], s)
                                     for i, s in enumerate(sequence)], 4)})
    case.drain()
    for series in sorted(set(sequence)):
        case.window_read(series & 7, series >> 3)

    # Updates one, two and three cycles after a cycle with no grant on their pair, to word 0
    # and to another word, each just after a window write of both. No update here may take
    # its value from a cycle without a grant or from the window.
    for pair in range(8):
        zero = bank_series(pair, 0)
        other = bank_series(pair, rng.randrange(1, 0x800))
        beats = []
        for gap in (1, 2, 3):
            for first, second in ((other, zero), (zero, zero), (zero, other), (other, other)):
                beats += beats_of(rng, [random_message(rng, T_QUOTE, first)], lambda: 6)
                beats += beats_of(rng, [random_message(rng, T_QUOTE, second)], lambda: gap)
        for series in (zero, other):
            case.window_write(pair, series >> 3, encode(rng.getrandbits(32)))
            case.window_write(8 + pair, series >> 3, encode(rng.getrandbits(32)))
        case.send({0: beats})
        case.drain(idle=4)
        for series in (zero, other):
            case.window_read(pair, series >> 3)
            case.window_read(8 + pair, series >> 3)
    case.read_counters()
    queue_phases(case)
    case.read_counters()
    case.end()
    return case


# Write-back queue

QUEUE_KINDS = [T_QUOTE] * 4 + [T_BID, T_ASK] * 2 + [T_ABS, T_QUOTE16]


def queue_series(rng, pair, fresh, count, share=0.45):
    """One lane's series on one bank pair, back to back: new words, and returns to words whose last
    update was 3 to 10 messages before, so that their write-backs may still be queued.

    No word comes back sooner, so every update reads its table.
    """
    series = []
    last = {}
    for k in range(count):
        back = [word for word, at in last.items() if 3 <= k - at <= 10]
        word = rng.choice(back) if back and rng.random() < share else fresh.pop()
        last[word] = k
        series.append(bank_series(pair, word))
    return series


def queue_messages(rng, series, kinds=QUEUE_KINDS):
    messages = [random_message(rng, rng.choice(kinds), number) for number in series]
    return beats_of(rng, packets_of(rng, messages, (4, 8)))


def read_back(case, lane, series):
    """One two-sided quote to every word of the series, back to back, so that every stored word is read."""
    rng = case.rng
    words = sorted(set(series))
    rng.shuffle(words)
    case.send({lane: queue_messages(rng, words, [T_QUOTE])})
    case.drain()


def queue_phases(case):
    rng = case.rng
    fresh = {pair: rng.sample(range(0x100, 0x800), 700) for pair in range(8)}

    # One lane returns to words that are still queued, with every message type
    for pair in (5, 3):
        series = queue_series(rng, pair, fresh[pair], 160)
        case.send({0: queue_messages(rng, series)})
        case.drain()
        read_back(case, 0, series)

    # Four lanes share one pair's queues, each on words of its own
    lanes = {lane: queue_series(rng, 6, fresh[6], 80) for lane in range(3)}
    lanes[3] = queue_series(rng, 6, fresh[6], 40, share=0.3)
    case.send({lane: queue_messages(rng, series, QUEUE_KINDS if lane < 3 else [T_BID, T_ASK])
               for lane, series in lanes.items()})
    case.drain()
    case.send({lane: queue_messages(rng, sorted(set(series)), [T_QUOTE]) for lane, series in lanes.items()})
    case.drain()

    # Window accesses while the queues still hold the words of a burst, with one lane on each
    # pair and then with three
    for pair in (4, 1, 0, 2, 3, 5, 6, 7):
        queued_window_phase(case, pair, [0], fresh[pair])
    queued_window_phase(case, 7, [0, 1, 2], fresh[7])
    window_write_after_run(case, 0, fresh[0])


def window_write_after_run(case, pair, fresh, run=40):
    """Window writes of a queued word granted where a run of updates on its pair ends.

    Lane 0 sends four new words and then a run of quotes to one more word, which is forwarded
    and so needs no table read. The write-backs of the first two words meet reads and stay
    queued while the run writes back in every cycle. Then the lane goes on with another pair.
    The window write of the first word, the oldest queued word, waits for three cycles
    without a grant on its table, after the run or, once it has waited eight cycles, in the
    run. Each trial sends the command three records later than the one before, so that some
    trials have it granted just after the run's end, where the table is idle in the cycle
    after the write. The word must then read as written, and not as its queued copy.
    """
    rng = case.rng
    for trial, offset in enumerate(range(16, run + 10, 3)):
        table = pair + 8 * (trial % 2)
        group = [bank_series(pair, fresh.pop()) for _ in range(4)]
        repeated = bank_series(pair, fresh.pop())
        after = [bank_series((pair + 1 + k % 7) % 8, 0x7C0 + trial) for k in range(28)]
        messages = [random_message(rng, T_QUOTE, series) for series in group + [repeated] * run + after]
        raw = encode(rng.getrandbits(32))
        case.write(TWIN_ADDR, table << 11 | group[0] >> 3)
        case.write(TWIN_WDATA_LO, raw & MASK32)
        case.write(TWIN_WDATA_HI, raw >> 32)
        case.send({0: one_per_beat(rng, messages, 16)})
        case.cmd(OP_AWAIT, 0, 0, offset)
        case.write(TWIN_CMD, 2)
        case.drain()
        case.window_read(table, group[0] >> 3)


def queued_window_phase(case, pair, lanes, fresh, tail=240):
    """Window reads and writes of words that a burst on one pair has just queued.

    Each lane sends a head of returns and new words, waits until the pair is idle and its
    queues are empty, then sends two-sided quotes to new words G0 to G3 and a tail of more
    new words. The write-backs of G0 to G3 meet reads and fill both queues in that order, and
    the tail keeps them full. The window commands follow the records of G0 to G3, so they
    reach the pair during the tail, after every update of their words, and are granted in a
    gap of three cycles without a grant on their table. In that cycle the other table has
    neither a read nor a write-back and writes its oldest queued word, so the commands take
    the words in an order that finds each of them still queued: a write of G1 to one table,
    while G0 waits to be written, and a read of it, a read of G2 and a write and read of G3
    in the other table, and a read of G2 in the first. A window write must drop the queued
    copy of its word and must not lose the other queued words. Every word of the phase is
    then updated once more.
    """
    rng = case.rng
    model = case.model
    heads = {lane: queue_series(rng, pair, fresh, 24) for lane in lanes}
    groups = {lane: [bank_series(pair, fresh.pop()) for _ in range(4 if len(lanes) == 1 else 2)] for lane in lanes}
    tails = {lane: [bank_series(pair, fresh.pop()) for _ in range(tail // len(lanes))] for lane in lanes}
    words = [series >> 3 for lane in lanes for series in groups[lane]]
    first, second = rng.sample([pair, pair + 8], 2)

    lane_beats = {}
    for lane in lanes:
        heads_beats = queue_messages(rng, heads[lane])
        gaps = iter([60 * len(lanes)])
        messages = [random_message(rng, T_QUOTE, series) for series in groups[lane] + tails[lane]]
        lane_beats[lane] = heads_beats + beats_of(rng, packets_of(rng, messages, (4, 8)), lambda: next(gaps, 0))
    written = [encode(rng.getrandbits(32)) for _ in range(2)]
    case.write(TWIN_ADDR, first << 11 | words[1])
    case.write(TWIN_WDATA_LO, written[0] & MASK32)
    case.write(TWIN_WDATA_HI, written[0] >> 32)
    results = case.send(lane_beats)
    for lane in lanes:
        count = len(heads[lane]) + len(groups[lane])
        assert [u.series for u, _ in results[lane][:count]] == heads[lane] + groups[lane]
        case.cmd(OP_AWAIT, 0, lane, count)
    case.write(TWIN_CMD, 2)
    case.write(TWIN_CMD, 1)
    case.read(TWIN_RDATA_LO)
    case.read(TWIN_RDATA_HI)
    case.window_read(second, words[2])
    case.window_write(second, words[3], written[1])
    case.write(TWIN_CMD, 1)
    case.read(TWIN_RDATA_LO)
    case.read(TWIN_RDATA_HI)
    case.window_read(first, words[2])
    case.drain()
    case.window_read(first, words[1])
    case.window_read(second, words[3])
    assert model.tables[(first, words[1])] == written[0] and model.tables[(second, words[3])] == written[1]
    for lane in lanes:
        read_back(case, lane, heads[lane] + groups[lane] + tails[lane])


def run_r4():
    case = Case("r4", 505)
    startup(case)
    rng = case.rng

    # Refused commits leave the layout and the decoding as they were
    refused = [
        [descriptor(16, 15, ROLE_SERIES)],
        [descriptor(16, 14, ROLE_SERIES), descriptor(30, 5, ROLE_CODE)],
        [descriptor(16, 14, ROLE_SERIES), descriptor(32, 21, ROLE_BID_SIZE)],
        [descriptor(16, 14, ROLE_SERIES), descriptor(60, 21, ROLE_ASK_SIZE)],
        [descriptor(12, 2, ROLE_ABSOLUTE)],
        [descriptor(16, 14, ROLE_SERIES), descriptor(32, 16, ROLE_BID), descriptor(48, 16, ROLE_BID)],
        [descriptor(16, 14, ROLE_SERIES), descriptor(16, 14, ROLE_SERIES)],
        [descriptor(0, 1, 0), descriptor(120, 16, ROLE_ASK)],
        [descriptor(127, 2, ROLE_ABSOLUTE)],
        [descriptor(115, 14, ROLE_SERIES)],
        [descriptor(16, 14, ROLE_SERIES), descriptor(30, 4, ROLE_CODE), descriptor(34, 16, ROLE_BID, True),
         descriptor(50, 16, ROLE_ASK, True), descriptor(66, 32, ROLE_BID_SIZE), descriptor(98, 30, ROLE_ASK_SIZE)],
    ]
    for k, descriptors in enumerate(refused):
        mtype = [T_QUOTE, T_BID, T_ASK, T_STATUS][k % 4]
        assert case.set_layout(mtype, layout_word(descriptors))
        for w in range(4):
            case.read(LAYOUT + 16 * mtype + 4 * w)
    accepted = [descriptor(16, 14, ROLE_SERIES), descriptor(96, 32, ROLE_ASK), descriptor(127, 32, 0),
                descriptor(127, 1, ROLE_ABSOLUTE)]
    assert not case.set_layout(11, layout_word(accepted))
    for w in range(4):
        case.read(STAGE + 4 * w)

    # Fields that end at bit 127 or 128 at every descriptor index: offset + width of 125
    # and 128 are accepted, 129 and 133 refused. The unused descriptors hold fields that
    # would be refused.
    edges = [(120, 5, True), (96, 32, True), (127, 1, True), (97, 32, False), (127, 2, False), (101, 32, False)]
    for j in range(8):
        for offset, width, fits in edges:
            descriptors = [descriptor(rng.randrange(100, 128), 32, 0) for _ in range(8)]
            descriptors[j] = descriptor(offset, width, ROLE_BID, signed=rng.random() < 0.5)
            assert case.set_layout(13, layout_word(descriptors)) != fits
            case.read(LAYOUT + 16 * 13 + 4 * (j // 2))

    # A commit writes only its own type's layout
    for addr in range(LAYOUT, LAYOUT + 256, 4):
        case.read(addr)
    messages = [random_message(rng, t, (lane << 12) | rng.getrandbits(12))
                for lane in range(4) for t in (T_QUOTE, T_BID, T_ASK, T_STATUS)]
    case.send({lane: beats_of(rng, packets_of(rng, messages[4 * lane:4 * lane + 4], (1, 2)))
               for lane in range(4)})
    case.drain()

    # Byte, halfword and doubleword transfers, and unaligned addresses
    for addr in [SCALE + 8, STAGE, TYPE_ENABLE, TWIN_ADDR, ID, STATUS, CTRL, ERR_POISONED, ERR_CORRECTED,
                 LAST_DROPPED]:
        for size in (0, 1, 3):
            case.write(addr, 0xFFFFFFFF, size)
            case.read(addr, size)
        for offset in (1, 2, 3):
            case.write(addr + offset, 0xFFFFFFFF)
            case.read(addr + offset)
        case.read(addr)
    case.write(CTRL + 1, 1)
    case.write(TWIN_CMD, 1, size=1)
    case.write(COMMIT, T_QUOTE, size=0)
    case.read_counters()

    # Unmapped addresses
    for addr in [0x028, 0x02C, 0x03C, 0x0E4, 0x0E8, 0x0F0, 0x0FC, 0x200, 0x204, 0x7FC, 0x800, 0xFFC]:
        case.write(addr, 0x12345678)
        case.read(addr)

    # Read-only, write-only and unnamed bits
    for addr in [ID, FEED_STATUS, DECODED, DROPPED + 4, MALFORMED + 8, RECORDS, CORRECTED,
                 POISONED, TWIN_RDATA_LO, TWIN_RDATA_HI, ERR_POISONED, ERR_CORRECTED, LAST_DROPPED, LAYOUT,
                 LAYOUT + 0xFC]:
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    for addr in [CTRL, COMMIT, TWIN_CMD]:
        case.read(addr)
    for addr in [TYPE_ENABLE, SCALE + 0x3C, TWIN_ADDR, TWIN_WDATA_HI, TWIN_WDATA_LO, STAGE + 12]:
        original = case.model.ahb(addr, False)[1]
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
        case.write(addr, original)
    case.write(TWIN_CMD, 0)
    case.write(TWIN_CMD, 3)
    case.write(TWIN_CMD, 7)

    # Idle and busy transfers answer at once and change nothing
    case.idle(SCALE + 4, True)
    case.idle(SCALE + 4, True, busy=True)
    case.idle(0x300, False)
    case.idle(TYPE_ENABLE, True, busy=True)
    case.read(SCALE + 4)
    case.read(TYPE_ENABLE)

    # Counter clear
    case.read_counters()
    case.write(CTRL, 0)
    case.read_counters()
    case.write(CTRL, 1)
    case.read_counters()
    case.send({0: beats_of(rng, [random_message(rng, T_QUOTE, rng.getrandbits(14))])})
    case.drain()
    case.read_counters()
    burst_phases(case)
    case.end()
    return case


def incrementing(start, count, data=lambda addr: 0):
    """The beats of an incrementing burst of words."""
    return [(start + 4 * k, SEQ if k else NONSEQ, data(start + 4 * k), False) for k in range(count)]


def wrapping(start, count, data=lambda addr: 0):
    """The beats of a wrapping burst of count words, which wraps at count * 4 bytes."""
    size = 4 * count
    base = start & ~(size - 1)
    addresses = [base + (start - base + 4 * k) % size for k in range(count)]
    return [(addr, SEQ if k else NONSEQ, data(addr), False) for k, addr in enumerate(addresses)]


def burst_phases(case):
    """Bursts over LAST_DROPPED and the words around it, reads and writes, while every read-only
    word there holds a known value that is not zero."""
    rng = case.rng
    model = case.model

    def random_data(addr):
        return rng.getrandbits(32)

    # Both error logs full, a poisoned word in the window read registers and a layout for type 0
    plant = Planter(case)
    corrected, poisoned = plant.series(2), plant.series(5)
    plant.single(2, corrected)
    plant.double(8 + 5, poisoned)
    case.send({0: beats_of(rng, [random_message(rng, T_QUOTE, corrected), random_message(rng, T_QUOTE, poisoned)],
                           lambda: 8)})
    case.drain()
    assert model.logs[ERR_POISONED] and model.logs[ERR_CORRECTED]
    case.window_read(8 + 5, poisoned >> 3)
    assert model.twin_rdata & MASK32 and model.twin_rdata >> 32
    assert not case.set_layout(0, layout_of(T_WIDE))

    # A type in LAST_DROPPED for every lane, type 0 on lane 3
    drops = {0: 12, 1: 9, 2: 15, 3: 0}
    case.send({lane: beats_of(rng, packets_of(rng, [typed_message(rng, lane, T_QUOTE), typed_message(rng, lane, mtype),
                                                    typed_message(rng, lane, T_STATUS)], (1, 2)))
               for lane, mtype in drops.items()})
    case.drain(idle=DROP_IDLE)
    known = last_dropped_value(drops)
    assert model.last_dropped() == known == 0x000F0F9C
    case.read(LAST_DROPPED)

    # Reads: from the window registers over LAST_DROPPED and the unmapped words to LAYOUT[0],
    # wrapping bursts that leave the unmapped words for LAST_DROPPED and come back, BUSY
    # cycles, the master cancelling after an ERROR, and the map's first words with STATUS
    case.burst(False, incrementing(TWIN_ADDR, 20))
    case.burst(False, wrapping(0x0E8, 4))
    case.burst(False, wrapping(0x0F8, 8))
    case.burst(False, wrapping(ERR_CORRECTED, 4))
    case.burst(False, incrementing(ERR_CORRECTED, 4))
    case.burst(False, [(ERR_POISONED, NONSEQ, 0, False), (ERR_CORRECTED, SEQ, 0, False), (LAST_DROPPED, BUSY, 0, False),
                       (LAST_DROPPED, SEQ, 0, False), (0x0E4, BUSY, 0, False), (0x0E4, BUSY, 0, False),
                       (0x0E4, SEQ, 0, False), (0x0E8, SEQ, 0, False)])
    case.burst(False, [(ERR_CORRECTED, NONSEQ, 0, False), (LAST_DROPPED, SEQ, 0, False), (0x0E4, SEQ, 0, True),
                       (0x0E8, NONSEQ, 0, True), (LAST_DROPPED, NONSEQ, 0, False), (0x0E4, SEQ, 0, False),
                       (0x0E8, SEQ, 0, False), (0x0EC, SEQ, 0, False)])
    case.burst(False, incrementing(ID, 18))

    # Single reads back to back: the word that follows a read of LAST_DROPPED must not carry it
    case.burst(False, [(addr, NONSEQ, 0, False) for addr in
                       (LAST_DROPPED, LAST_DROPPED, LAYOUT, LAST_DROPPED, LAYOUT + 16 * 14, LAST_DROPPED,
                        ERR_CORRECTED, LAST_DROPPED, 0x0E4, LAST_DROPPED, TWIN_ADDR)])

    # Writes over the same words: the read-only ones answer OKAY and keep their values, and
    # the unmapped ones answer ERROR
    case.burst(True, incrementing(TWIN_RDATA_LO, 16, random_data))
    case.burst(True, wrapping(0x0E8, 4, lambda addr: MASK32))
    case.burst(True, wrapping(0x0F8, 8, random_data))
    case.burst(True, [(ERR_POISONED, NONSEQ, MASK32, False), (LAST_DROPPED, BUSY, 0, False),
                      (LAST_DROPPED, SEQ, MASK32, False), (0x0E4, SEQ, MASK32, True), (0x0E8, NONSEQ, 0, False),
                      (0x0EC, SEQ, 0, True), (LAST_DROPPED, NONSEQ, 0, False), (0x0E4, SEQ, 0, False)])
    case.read(LAST_DROPPED)
    case.burst(False, incrementing(TWIN_ADDR, 20))

    # A window write and then a window read, each inside a burst that goes on over the read-only
    # and unmapped words. The read's data must be the written word, not the write data of the
    # second burst or the writes to TWIN_RDATA after its command.
    table, word = 6, plant.free.pop()
    raw = encode(rng.getrandbits(32))
    window = {TWIN_ADDR: table << 11 | word, TWIN_WDATA_LO: raw & MASK32, TWIN_WDATA_HI: raw >> 32, TWIN_CMD: 2}
    case.burst(True, incrementing(TWIN_ADDR, 11, lambda addr: window.get(addr, rng.getrandbits(32))))
    case.burst(False, incrementing(TWIN_ADDR, 11))
    window = {TWIN_WDATA_LO: ~raw & MASK32, TWIN_WDATA_HI: ~raw >> 32 & 0x7F, TWIN_CMD: 1}
    case.burst(True, incrementing(TWIN_WDATA_LO, 10, lambda addr: window.get(addr, rng.getrandbits(32))))
    assert model.twin_rdata == raw
    case.burst(False, incrementing(TWIN_ADDR, 11))

    # Writes from ID to SCALE[1]: unnamed CTRL bits, a STATUS write of 0, a layout that its
    # COMMIT refuses with ERROR after the bridge's wait, and then one that it takes
    refused = layout_word([descriptor(16, 14, ROLE_SERIES), descriptor(32, 8, ROLE_BID), descriptor(40, 8, ROLE_BID)])
    for mtype, layout in ((3, refused), (10, layout_of(T_QUOTE16))):
        values = {ID: MASK32, CTRL: MASK32 & ~(CLEAR_COUNTERS | CLEAR_LOGS), STATUS: 0, FEED_STATUS: MASK32,
                  COMMIT: mtype, TYPE_ENABLE: ENABLED}
        values.update({STAGE + 4 * w: layout >> 32 * w & MASK32 for w in range(4)})
        case.burst(True, incrementing(ID, 18, lambda addr: values.get(addr, rng.getrandbits(32))))
        case.burst(False, incrementing(LAYOUT + 16 * mtype, 4))
    assert model.layouts[3] == layout_of(T_BID) and model.layouts[10] == layout_of(T_QUOTE16)

    # Nothing else changed, and the lanes decode with the new scales
    assert model.last_dropped() == known
    case.read_all_registers()
    case.send({lane: beats_of(rng, packets_of(rng, [random_message(rng, T_QUOTE, (lane << 12) | rng.getrandbits(12))
                                                    for _ in range(4)], (1, 2)))
               for lane in range(4)})
    case.drain()
    case.read_counters()


def run_r10():
    case = Case("r10", 606)
    startup(case)
    rng = case.rng
    case.latency(14, 0x1)

    def series_at(bank):
        return bank_series(bank, rng.getrandbits(11))

    single_data, single_check, double_data, double_mixed, double_bid, absolute_single = (
        series_at(b) for b in (1, 2, 3, 4, 5, 6))
    clean = series_at(7)
    plants = {}

    def plant(table, word, raw):
        plants[(table, word)] = raw
        case.window_write(table, word, raw)

    value = rng.getrandbits(32)
    plant(single_data & 7, single_data >> 3, encode(value) ^ (1 << 13))
    plant(8 + (single_data & 7), single_data >> 3, encode(rng.getrandbits(32)) ^ (1 << 0))
    plant(single_check & 7, single_check >> 3, encode(rng.getrandbits(32)) ^ (1 << 36))
    plant(8 + (single_check & 7), single_check >> 3, encode(rng.getrandbits(32)) ^ (1 << 38))
    plant(double_data & 7, double_data >> 3, encode(rng.getrandbits(32)) ^ (1 << 3) ^ (1 << 30))
    plant(8 + (double_data & 7), double_data >> 3, encode(rng.getrandbits(32)) ^ (1 << 31) ^ (1 << 5))
    plant(double_mixed & 7, double_mixed >> 3, encode(rng.getrandbits(32)) ^ (1 << 9) ^ (1 << 33))
    plant(8 + (double_mixed & 7), double_mixed >> 3, encode(rng.getrandbits(32)))
    plant(double_bid & 7, double_bid >> 3, encode(rng.getrandbits(32)) ^ (3 << 35))
    plant(absolute_single & 7, absolute_single >> 3, encode(rng.getrandbits(32)) ^ (1 << 20))
    plant(8 + (absolute_single & 7), absolute_single >> 3, encode(rng.getrandbits(32)) ^ (3 << 6))
    plant(8 + (clean & 7), clean >> 3, encode(rng.getrandbits(32)))
    for (table, word) in sorted(plants):
        case.window_read(table, word)

    spaced = lambda: 6

    def burst(series, count, mtype=T_QUOTE):
        return [random_message(rng, mtype, series) for _ in range(count)]

    # Single errors: the first update corrects, the forwarded ones see clean values
    case.send({0: one_per_beat(rng, burst(single_data, 3), 3, spaced)
               + one_per_beat(rng, burst(single_check, 1) + burst(single_check, 2, T_BID), 3, spaced)})
    case.drain()

    # Double errors: poisoned through forwarding, and after the write-back
    case.send({0: one_per_beat(rng, burst(double_data, 4), 4, spaced)
               + one_per_beat(rng, burst(double_mixed, 2), 2, spaced)
               + beats_of(rng, [random_message(rng, T_ASK, double_mixed)], lambda: 12)
               + beats_of(rng, [random_message(rng, T_ASK, double_bid), random_message(rng, T_BID, double_bid)],
                          lambda: 12)})
    case.drain()
    for key in sorted(plants):
        case.window_read(*key)
    case.send({0: beats_of(rng, [random_message(rng, T_QUOTE, s) for s in (double_data, double_mixed, double_bid)],
                           lambda: 10)})
    case.drain()

    # Absolute prices clear the poison; the next deltas are clean
    case.send({0: beats_of(rng, [random_message(rng, T_ABS, double_data),
                                 random_message(rng, T_QUOTE16, double_mixed, absolute=True),
                                 random_message(rng, T_ABS, absolute_single)], lambda: 10)
               + one_per_beat(rng, burst(double_data, 3) + burst(double_mixed, 3), 3, spaced)
               + beats_of(rng, [random_message(rng, T_QUOTE, clean)], lambda: 10)})
    case.drain()
    for key in sorted(plants):
        case.window_read(*key)
    case.read_counters()
    case.latency(0)

    # Every table gets a single error on one side of a word and a double error on the
    # other, so that a table that loses its read flags changes the record.
    used = {word for _, word in plants}
    words = [w for w in rng.sample(range(0x400, 0x800), 40) if w not in used][:6]
    singles = {}
    for pair in range(8):
        for k in range(4):
            series = bank_series(pair, words[k])
            single, double = (pair, 8 + pair) if k % 2 == 0 else (8 + pair, pair)
            bit = rng.randrange(32) if k < 2 else 32 + rng.randrange(7)
            first, second = rng.sample(range(39), 2)
            case.window_write(single, series >> 3, encode(rng.getrandbits(32)) ^ (1 << bit))
            case.window_write(double, series >> 3, encode(rng.getrandbits(32)) ^ (1 << first) ^ (1 << second))
            singles[(pair, k)] = series
    for series in singles.values():
        case.window_read(series & 7, series >> 3)
        case.window_read(8 + (series & 7), series >> 3)

    # Each planted word is granted three cycles before a forwarded update of another word,
    # so the forwarded update meets the planted word's write-back. The bank pairs take turns
    # to keep every table read clear of a write-back slot.
    messages = []
    for k in range(4):
        for pair in range(8):
            near = bank_series(pair, words[4])
            hot = bank_series(pair, words[5])
            order = [singles[(pair, k)], near, hot, hot] if k < 2 else [singles[(pair, k)], hot, near, hot]
            messages += [random_message(rng, T_QUOTE, series) for series in order]
    case.send({0: one_per_beat(rng, messages, 16)})
    case.drain()
    for series in singles.values():
        case.window_read(series & 7, series >> 3)
        case.window_read(8 + (series & 7), series >> 3)
    case.read_counters()
    error_log_phases(case, used | set(words))
    case.read_counters()
    error_log_words(case)
    case.read_counters()
    for pair in range(8):
        queued_error_phase(case, pair)
    case.read_counters()
    case.end()
    return case


def queued_error_phase(case, pair):
    """Planted errors through the write-back queue, one lane on one bank pair.

    Four words carry errors: S a single error on each side, D a double error on each side,
    E a single error on the bid side and a double one on the ask side, and A a double error on
    both sides. The burst opens with S, D, A, S, D, A, E, a new word and A, so that the second
    update of S and of D reads the write-back of the first from the queue, and the last
    update of A reads the write-back of an absolute quote from the queue while the table
    still holds A poisoned. Then it returns to each of them 3 to 10 messages after its last
    update, between new words. A poisoned word must stay poisoned and a corrected word must
    read clean. The second part returns only to D among the poisoned words, and both logs are
    cleared once the first part has left, so ERR_POISONED must name D again and ERR_CORRECTED
    must stay empty.
    """
    rng = case.rng
    model = case.model
    words = [w for w in rng.sample(range(0x800), 600)
             if (pair, w) not in model.tables and (8 + pair, w) not in model.tables]
    single, double, mixed, absolute = (bank_series(pair, words.pop()) for _ in range(4))
    for table, series, flips in ((pair, single, 1 << rng.randrange(32)),
                                 (8 + pair, single, 1 << (32 + rng.randrange(7))),
                                 (pair, double, 1 << 4 | 1 << 21),
                                 (8 + pair, double, 1 << 12 | 1 << 38),
                                 (pair, mixed, 1 << rng.randrange(32)),
                                 (8 + pair, mixed, 1 << 9 | 1 << 35),
                                 (pair, absolute, 1 << 0 | 1 << 31),
                                 (8 + pair, absolute, 1 << 33 | 1 << 34)):
        case.window_write(table, series >> 3, encode(rng.getrandbits(32)) ^ flips)

    def extend(series, count, returns):
        for _ in range(count):
            k = len(series)
            last = {number: at for at, number in enumerate(series)}
            back = [number for number in returns if 3 <= k - last[number] <= 10]
            if k - last[double] >= 8:
                number = double
            elif back and rng.random() < 0.6:
                number = rng.choice(back)
            else:
                number = bank_series(pair, words.pop())
            series.append(number)
        return series

    opening = [(T_QUOTE, single), (T_QUOTE, double), (T_QUOTE, absolute), (T_QUOTE, single), (T_QUOTE, double),
               (T_ABS, absolute), (T_QUOTE, mixed), (T_QUOTE, bank_series(pair, words.pop())), (T_QUOTE, absolute)]
    first = extend([number for _, number in opening], 21, [single, double, mixed, absolute])
    second = extend(list(first), 40, [single, double, absolute])[len(first):]
    assert double in second[-8:]
    kinds = {double: [T_QUOTE, T_QUOTE, T_BID], mixed: [T_QUOTE, T_BID, T_ASK], single: [T_QUOTE, T_BID, T_ASK]}
    messages = []
    for number in first[len(opening):] + second:
        if number in kinds:
            messages.append(random_message(rng, rng.choice(kinds[number]), number))
        else:
            messages.append(random_message(rng, rng.choice([T_QUOTE, T_QUOTE, T_QUOTE16]), number, absolute=False))
    packet = b"".join(random_message(rng, mtype, number) for mtype, number in opening)

    tables = dict(model.tables)
    results = case.send({0: beats_of(rng, [packet] + packets_of(rng, messages, (4, 8)))})
    for k, (update, _) in enumerate(results[0]):
        events = read_events(tables, update)
        if k >= len(first):
            assert all(event in ((ERR_POISONED, pair, double >> 3), (ERR_POISONED, 8 + pair, double >> 3))
                       for event in events), (k, events)
        apply_update(tables, update)

    # The second part reads no corrected word and reads D to its end. Every update of D reads
    # its bid side, whose table wins over the ask side in one cycle.
    case.cmd(OP_AWAIT, 0, 0, len(first))
    case.write(CTRL, CLEAR_LOGS)
    case.drain()
    model.logs[ERR_POISONED] = log_entry(pair, double >> 3)
    case.read_logs()
    for series in (single, double, mixed, absolute):
        case.window_read(pair, series >> 3)
        case.window_read(8 + pair, series >> 3)


class Planter:
    """Plants errors through the window at fresh words of a run."""

    def __init__(self, case, used=()):
        self.case = case
        self.rng = case.rng
        self.free = [w for w in self.rng.sample(range(0x800), 400) if w not in set(used)]

    def series(self, bank):
        return bank_series(bank, self.free.pop())

    def single(self, table, series, bit=None):
        bit = self.rng.randrange(39) if bit is None else bit
        self.case.window_write(table, series >> 3, encode(self.rng.getrandbits(32)) ^ (1 << bit))

    def double(self, table, series):
        first, second = self.rng.sample(range(39), 2)
        self.case.window_write(table, series >> 3, encode(self.rng.getrandbits(32)) ^ (1 << first) ^ (1 << second))


def error_log_phases(case, used):
    rng = case.rng
    model = case.model
    plant = Planter(case, used)

    def spaced(messages, lane=0):
        return {lane: beats_of(rng, [random_message(rng, mtype, series) for mtype, series in messages], lambda: 8)}

    def logs():
        return model.logs[ERR_POISONED], model.logs[ERR_CORRECTED]

    # Both logs hold the first events of the phases above. Reads and writes leave them,
    # and bit 1 alone clears them but not the counters.
    assert all(logs()) and model.corrected and model.poisoned
    case.read_logs()
    case.read_logs()
    case.write(ERR_POISONED, 0xFFFFFFFF)
    case.write(ERR_CORRECTED, 0)
    case.read_logs()
    case.write(CTRL, CLEAR_LOGS)
    case.read_counters()

    # Window reads are not logged
    hidden = plant.series(2)
    plant.single(2, hidden, 5)
    plant.double(10, hidden)
    case.window_read(2, hidden >> 3)
    case.window_read(10, hidden >> 3)
    case.read_logs()

    # The first event stays: a check bit on the ask side, then lower tables later
    ask_check, late_data, ask_double, late_double = (plant.series(b) for b in (5, 1, 6, 0))
    plant.single(8 + 5, ask_check, 32 + 3)
    plant.single(1, late_data, 17)
    plant.double(8 + 6, ask_double)
    plant.double(0, late_double)
    case.send(spaced([(T_QUOTE, ask_check), (T_QUOTE, late_data), (T_ASK, ask_double),
                      (T_QUOTE, late_double), (T_QUOTE, hidden)]))
    case.drain()
    assert logs() == (log_entry(14, ask_double >> 3), log_entry(13, ask_check >> 3))
    case.read_logs()

    # Bit 0 alone clears the counters only
    case.write(CTRL, CLEAR_COUNTERS)
    case.read_counters()

    # A poisoned series is read again after its write-back; a corrected one is clean
    case.write(CTRL, CLEAR_LOGS)
    case.read_logs()
    case.send(spaced([(T_BID, late_data), (T_QUOTE, late_double), (T_ASK, ask_double)]))
    case.drain()
    assert logs() == (log_entry(0, late_double >> 3), 0)
    case.read_logs()

    # An absolute update reads and logs its sides, and leaves the word clean
    case.write(CTRL, CLEAR_LOGS)
    case.send(spaced([(T_ABS, ask_double)]))
    case.drain()
    assert logs() == (log_entry(14, ask_double >> 3), 0)
    case.read_logs()
    case.write(CTRL, CLEAR_LOGS)
    case.send(spaced([(T_QUOTE, ask_double)]))
    case.drain()
    case.read_logs()

    # A run of one poisoned series: only its first update reads the table. The logs are
    # cleared in mid-run, so a forwarded update or a write-back that reached them would show.
    run = plant.series(3)
    plant.double(3, run)
    count = 64
    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
    case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, run) for _ in range(count)], 16)},
              slots={0: list(range(count))})
    case.wait(24)
    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
    case.drain()
    case.read_range(POISONED, 1, count - 1)
    case.read_logs()
    case.write(CTRL, CLEAR_COUNTERS)

    # One update on each lane at the same edge, every lane on its own bank pair. Each log
    # takes the lowest table number: all eight sides corrected, a mix, all eight poisoned.
    rounds = [
        ([(6, "ss"), (3, "ss"), (1, "ss"), (5, "ss")], None, (2, 1)),
        ([(1, "-s"), (7, "sd"), (4, "ds"), (2, "sd")], (2, 4), (3, 2)),
        ([(5, "dd"), (7, "dd"), (3, "dd"), (0, "dd")], (3, 0), None),
    ]
    for lanes, poisoned, corrected in rounds:
        case.write(CTRL, CLEAR_LOGS)
        messages = {}
        chosen = []
        for lane, (pair, kinds) in enumerate(lanes):
            series = plant.series(pair)
            chosen.append(series)
            for table, kind in zip((pair, 8 + pair), kinds):
                if kind == "s":
                    plant.single(table, series)
                elif kind == "d":
                    plant.double(table, series)
            messages[lane] = beats_of(rng, [random_message(rng, T_QUOTE, series)])
        case.send(messages, slots={lane: [0] for lane in messages})
        case.drain()
        expected = tuple(0 if w is None else log_entry(w[1], chosen[w[0]] >> 3) for w in (poisoned, corrected))
        assert logs() == expected, (logs(), expected)
        case.read_logs()

    # Both bits clear counters and logs in one write
    both = plant.series(4)
    plant.single(8 + 4, both)
    case.send(spaced([(T_QUOTE, both)]))
    case.drain()
    assert all(logs()) and model.corrected
    case.read_counters()
    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
    case.read_counters()


# Word bit i is set in the words whose index is a bit of i + 1, so every bit is seen at 0
# and at 1 and no two bits follow the same pattern, and a swap of two bits shows as well.
LOG_WORDS = tuple(sum(((bit + 1) >> index & 1) << bit for bit in range(11)) for index in range(4))
assert LOG_WORDS == (0x555, 0x666, 0x078, 0x780)


def error_log_words(case):
    """One event in each log from every table, at each of the words of LOG_WORDS.

    The other side of the word is written clean, so the case has exactly one event
    whatever earlier phases left there, and the log is cleared after every case.
    """
    rng = case.rng
    model = case.model
    for table in range(16):
        for address in (ERR_POISONED, ERR_CORRECTED):
            for word in LOG_WORDS:
                series = bank_series(table, word)
                other = table ^ 8
                first, second = rng.sample(range(39), 2)
                flips = 1 << first if address == ERR_CORRECTED else 1 << first | 1 << second
                case.window_write(table, word, encode(rng.getrandbits(32)) ^ flips)
                case.window_write(other, word, encode(rng.getrandbits(32)))
                case.send({0: beats_of(rng, [random_message(rng, T_QUOTE, series)])})
                case.drain()
                expected = {ERR_POISONED: 0, ERR_CORRECTED: 0}
                expected[address] = log_entry(table, word)
                assert dict(model.logs) == expected, (table, word, model.logs)
                case.read_logs()
                case.write(CTRL, CLEAR_LOGS)


def run_malformed():
    case = Case("malformed", 707)
    startup(case)
    rng = case.rng

    # Formats: every type, short lengths, fields past the end
    lanes = {}
    for lane in range(4):
        messages = []
        for mtype in sorted(LAYOUTS):
            for length in sorted({LENGTHS[mtype], max(2, LENGTHS[mtype] - 3), 2, 16}):
                values = {ROLE_SERIES: (lane << 12) | rng.getrandbits(12), ROLE_CODE: rng.randrange(16),
                          ROLE_BID: rng.getrandbits(32), ROLE_ASK: rng.getrandbits(32),
                          ROLE_BID_SIZE: rng.getrandbits(20), ROLE_ASK_SIZE: rng.getrandbits(20),
                          ROLE_ABSOLUTE: rng.getrandbits(1)}
                messages.append(build_message(rng, mtype, values, length))
        messages.append(build_message(rng, 0, {}, 5))
        lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 16)), lambda: rng.choice([0, 0, 1, 3]))
    case.send(lanes)
    case.drain()

    def quotes(lane, count):
        return [random_message(rng, T_QUOTE, (lane << 12) | rng.getrandbits(12)) for _ in range(count)]

    # Malformed packets, one lane each
    good = quotes(0, 2)
    inside = b"".join(good) + build_message(rng, T_QUOTE16, {}, 16)[:9]
    past = b"".join(quotes(0, 1)) + bytes([12, T_QUOTE]) + bytes(5)
    zero = b"".join(quotes(0, 1)) + bytes([0, T_QUOTE]) + b"".join(quotes(0, 2))
    one = bytes([1, T_QUOTE]) + b"".join(quotes(0, 1))
    seventeen = b"".join(quotes(0, 1)) + bytes([17, T_QUOTE]) + bytes(15) + b"".join(quotes(0, 1))
    single = b"".join(quotes(0, 2)) + bytes([8])
    disabled = (b"".join(quotes(0, 1)) + build_message(rng, T_DISABLED, {}, 8)
                + b"".join(quotes(0, 1)) + build_message(rng, 12, {}, 3) + b"".join(quotes(0, 1)))
    disabled_bad = b"".join(quotes(0, 1)) + bytes([18, T_DISABLED]) + bytes(6)
    case.send({0: beats_of(rng, [inside, past, zero, one, seventeen, single, disabled, disabled_bad],
                           lambda: rng.choice([0, 2]))})
    case.drain()

    # One byte left at the end of a packet, after messages that leave it at every byte of
    # a beat, on every lane. The byte takes lengths that would be legal, too short and too long.
    def message_of(lane, length):
        mtype = rng.choice(sorted(LAYOUTS) + [T_DISABLED])
        values = {ROLE_SERIES: (lane << 12) | rng.getrandbits(12), ROLE_CODE: rng.randrange(16),
                  ROLE_BID: rng.getrandbits(32), ROLE_ASK: rng.getrandbits(32),
                  ROLE_BID_SIZE: rng.getrandbits(20), ROLE_ASK_SIZE: rng.getrandbits(20)}
        return build_message(rng, mtype, values, length)

    def one_left(lane, byte, last):
        lengths = [rng.randint(2, 16) for _ in range(rng.randint(0, 2))]
        short = (last - sum(lengths)) % 8
        if short:
            lengths.append(short + 8 if short < 2 else short)
        return b"".join(message_of(lane, length) for length in lengths) + bytes([byte])

    lanes = {}
    for lane in range(4):
        packets = [one_left(lane, byte, last) for last in range(8) for byte in (0, 1, 2, 3, 8, 16, 17, 255)]
        rng.shuffle(packets)
        lanes[lane] = beats_of(rng, packets, lambda: rng.choice([0, 0, 1, 3]))
    case.send(lanes)
    case.drain()
    case.read_counters()

    # Packets closed after all their messages have left the framer, by an empty last beat
    # or by the next start
    lanes = {}
    for lane in range(4):
        stream = []
        for k in range(8):
            beats = beats_of(rng, [b"".join(quotes(lane, rng.randint(1, 3)))])
            gap, start, _, byte_valid, data = beats[-1]
            beats[-1] = (gap, start, False, byte_valid, data)
            stream += beats
            if k % 2 == 0:
                stream.append((30, False, True, 0x00, rng.getrandbits(64)))
            else:
                stream += [(30,) + beat[1:] for beat in beats_of(rng, [b"".join(quotes(lane, 1))])]
        lanes[lane] = stream
    case.send(lanes)
    case.drain()
    case.read_counters()

    # Framing errors on lane 1: stray beats and stray starts
    stream = []
    stream += [(0, False, False, 0xFF, rng.getrandbits(64)), (1, False, True, 0x0F, rng.getrandbits(64))]
    first = b"".join(quotes(1, 3))
    stream += beats_of(rng, [first])[:-1]
    stream += beats_of(rng, [b"".join(quotes(1, 2))])
    second = b"".join(quotes(1, 1)) + build_message(rng, T_QUOTE16, {}, 16)
    stream += beats_of(rng, [second])[:2]
    stream += beats_of(rng, [b"".join(quotes(1, 3))])
    stream += [(2, False, False, 0x00, rng.getrandbits(64))]
    stream += beats_of(rng, [b""])
    stream += beats_of(rng, [b"".join(quotes(1, 1))])
    stream += [(0, True, True, 0x00, rng.getrandbits(64))]
    stream += beats_of(rng, [b"".join(quotes(1, 2)) + bytes(0)])
    case.send({1: stream})
    case.drain()
    case.read_counters()

    # Ring full: both record ports held not ready for a long time
    case.ready(3, READY_NEVER)
    case.send({lane: beats_of(rng, packets_of(rng, quotes(lane, 170), (2, 6))) for lane in (0, 3)})
    case.wait(600)
    case.cmd(OP_BLOCKED, 0, 0x9)
    case.ready(3, READY_ALWAYS)
    case.drain()

    # One record port held not ready
    case.ready(1, READY_NEVER)
    case.send({lane: beats_of(rng, packets_of(rng, quotes(lane, 40), (1, 4))) for lane in range(4)})
    case.wait(300)
    case.cmd(OP_BLOCKED, 0, 0x3)
    case.ready(1, READY_ALWAYS)
    case.drain()

    # Random ready on both ports
    case.ready(3, READY_RANDOM, 40)
    case.send({lane: beats_of(rng, packets_of(rng, quotes(lane, 40), (1, 4)), lambda: rng.choice([0, 0, 0, 1]))
               for lane in range(4)})
    case.drain()
    case.ready(3, READY_ALWAYS)
    case.read_counters()

    # Malformed messages met with a full buffer: two lanes share each port, so every lane
    # is held half the time, and the rest of the packet is several words long.
    def spoiled(lane):
        bad = bytes([rng.choice([0, 1, rng.randint(17, 255)]), T_QUOTE])
        tail = bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 48)))
        return b"".join(quotes(lane, rng.randint(1, 6))) + bad + tail

    for percent in (100, 60):
        case.ready(3, READY_RANDOM, percent)
        case.send({lane: beats_of(rng, [spoiled(lane) if k % 2 == 0 else b"".join(quotes(lane, 3))
                                        for k in range(16)]) for lane in range(4)})
        case.drain()
    case.ready(3, READY_ALWAYS)
    case.read_counters()
    last_dropped_phases(case)
    case.read_counters()
    case.end()
    return case


# Last dropped type

DISABLED_TYPES = [t for t in range(16) if not ENABLED >> t & 1]
assert DISABLED_TYPES == [0, 9, 10, 11, 12, 13, 14, 15]

# A drain ends once the last beat is taken and the last record has left, but the framer
# drops at most one message a cycle, so phases that end in short dropped messages wait longer.
DROP_IDLE = 64


def typed_message(rng, lane, mtype, length=None):
    """A message of any type. Types without a layout here take a random length unless one is given."""
    if mtype in LAYOUTS and length is None:
        return random_message(rng, mtype, (lane << 12) | rng.getrandbits(12))
    values = {ROLE_SERIES: (lane << 12) | rng.getrandbits(12), ROLE_CODE: rng.randrange(4),
              ROLE_BID: rng.getrandbits(32), ROLE_ASK: rng.getrandbits(32)}
    return build_message(rng, mtype, values, rng.randint(2, 16) if length is None else length)


def last_dropped_value(fields):
    """LAST_DROPPED with TYPE[i] and SEEN[i] set for each lane i of fields."""
    return sum(mtype << 4 * lane | 1 << SEEN_SHIFT + lane for lane, mtype in fields.items())


def last_dropped_phases(case):
    """LAST_DROPPED for every lane and type, beside enabled and malformed messages, and its clears."""
    rng = case.rng
    model = case.model

    def expect(fields):
        assert model.last_dropped() == last_dropped_value(fields), (hex(model.last_dropped()), fields)
        case.read(LAST_DROPPED)

    # SEEN one lane at a time, with type 0, which only SEEN tells from none
    case.write(CTRL, CLEAR_COUNTERS)
    expect({})
    fields = {}
    for lane in (2, 0, 3, 1):
        messages = [typed_message(rng, lane, T_QUOTE), typed_message(rng, lane, 0), typed_message(rng, lane, T_STATUS)]
        case.send({lane: beats_of(rng, packets_of(rng, messages, (1, 2)))})
        case.drain(idle=DROP_IDLE)
        fields[lane] = 0
        expect(fields)

    # Every type on every lane, the four lanes on different types. Each lane first drops
    # another lane's type, and enabled messages come before and right after its own drop.
    for step in range(16):
        types = [(7 * step + 4 * lane) % 16 for lane in range(4)]
        enabled = 0xFFFF & ~sum(1 << t for t in types)
        case.write(TYPE_ENABLE, enabled)
        others = [t for t in range(16) if enabled >> t & 1]
        lanes = {}
        for lane in range(4):
            messages = [typed_message(rng, lane, rng.choice(others)) for _ in range(rng.randint(0, 2))]
            messages.append(typed_message(rng, lane, types[(lane + 1) % 4]))
            messages += [typed_message(rng, lane, rng.choice(others)) for _ in range(rng.randint(0, 2))]
            messages.append(typed_message(rng, lane, types[lane]))
            messages.append(typed_message(rng, lane, rng.choice(others)))
            lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 3)))
        case.send(lanes)
        case.drain(idle=DROP_IDLE)
        expect(dict(enumerate(types)))
    case.write(TYPE_ENABLE, ENABLED)
    case.read_counters()

    # All four lanes in step, so that they drop in the same cycles, each lane on its own
    # types. The last round ends every beat with a status message, which is enabled.
    rounds = [(0, 8), (3, 8), (5, 4), (1, 2), (6, 4)]
    for shift, length in rounds:
        lanes = {}
        for lane in range(4):
            packet = b""
            for k in range(64 // length):
                mtype = DISABLED_TYPES[(k + 2 * lane + shift) % 8]
                packet += typed_message(rng, lane, mtype, length)
            if shift == 6:
                packet = b"".join(packet[i:i + 4] + typed_message(rng, lane, T_STATUS) for i in range(0, 64, 8))
            lanes[lane] = beats_of(rng, [packet])
        case.send(lanes)
        case.drain(idle=DROP_IDLE)
        case.cmd(OP_SAME_EDGE, 0, 0xF)
        last = {lane: DISABLED_TYPES[(64 // length - (2 if shift == 6 else 1) + 2 * lane + shift) % 8]
                for lane in range(4)}
        expect(last)
    case.read_counters()

    # Malformed messages of disabled types, stray beats and trailing bytes leave the register.
    # Each lane holds a type that none of these messages carries.
    kept = {lane: DISABLED_TYPES[1 + lane] for lane in range(4)}
    case.send({lane: beats_of(rng, [typed_message(rng, lane, kept[lane])]) for lane in range(4)})
    case.drain(idle=DROP_IDLE)
    expect(kept)
    lanes = {}
    for lane in range(4):
        other = rng.choice([t for t in DISABLED_TYPES if t != kept[lane]])
        quote = typed_message(rng, lane, T_QUOTE)
        packets = [
            quote + bytes([0, other]) + typed_message(rng, lane, other, 8),
            bytes([1, other | 0xF0]) + typed_message(rng, lane, other, 4),
            quote + bytes([17, other]) + bytes(15),
            quote + bytes([12, other]) + bytes(5),
            typed_message(rng, lane, T_ABS) + bytes([other]),
            quote + bytes([255, other]) + bytes(6),
        ]
        rng.shuffle(packets)
        stray = int.from_bytes(typed_message(rng, lane, other, 8), "little")
        lanes[lane] = [beat for k, packet in enumerate(packets)
                       for beat in beats_of(rng, [packet]) + [(1, False, True, 0xFF, stray)] * (k == lane)]
    case.send(lanes)
    case.drain(idle=DROP_IDLE)
    expect(kept)

    # Every other register reads as before while this one is full
    case.read_all_registers()

    # Only bit 0 of CTRL clears the register, and writes to it change nothing
    for value in (CLEAR_LOGS, MASK32 & ~(CLEAR_COUNTERS | CLEAR_LOGS)):
        case.write(CTRL, value)
        expect(kept)
    for value in (MASK32, 0):
        case.write(LAST_DROPPED, value)
        expect(kept)
    case.write(CTRL, CLEAR_COUNTERS)
    expect({})
    case.send({lane: beats_of(rng, [typed_message(rng, lane, kept[3 - lane])]) for lane in range(4)})
    case.drain(idle=DROP_IDLE)
    expect({lane: kept[3 - lane] for lane in range(4)})
    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
    expect({})


def run_resets():
    case = Case("resets", 808)
    rng = case.rng

    # Random start, then both resets at their minimum length
    case.cmd(OP_RANDOM, 0, 0, 300)
    case.model.feed_reset()
    case.model.fabric_reset()
    case.read_all_registers()
    check_identity(case)
    case.window_read(3, 0x10)
    case.window_read(12, 0x7FF)
    startup(case)

    def traffic(count):
        return {lane: beats_of(rng, packets_of(rng, [random_message(rng, T_QUOTE, (lane << 12) | rng.getrandbits(12))
                                                    for _ in range(count)], (1, 6)))
                for lane in range(4)}

    # Full error logs, which the fabric reset must leave and the feed reset clear
    plant = Planter(case)
    case.send(error_traffic(case, plant, 20))
    case.drain()
    assert all(case.model.logs.values())
    case.read_logs()

    # Fabric reset alone in mid-traffic: the feed domain carries on
    case.send(traffic(30))
    case.wait(20)
    case.reset(RESET_FABRIC, ALIGN)
    case.write(SCALE + 4 * 14, 0x3C3C)
    case.read(SCALE + 4 * 14)
    case.read(STATUS)
    check_identity(case)
    case.drain()
    for addr in [TYPE_ENABLE, SCALE, SCALE + 4, LAYOUT + 16 * T_QUOTE, LAYOUT + 16 * T_QUOTE + 4]:
        case.read(addr)
    case.read_counters()
    case.write(STATUS, 1)
    case.read(STATUS)

    # Feed reset alone in mid-traffic: everything in the feed domain restarts
    case.send(traffic(30))
    case.wait(30)
    case.reset(RESET_FEED, LOSSY | ALIGN)
    case.write(SCALE + 4 * 9, 0x0909)
    case.read(SCALE + 4 * 9)
    case.read(STATUS)
    case.read(FEED_STATUS, value=0)
    case.window_read(1, 0x20)
    case.read_all_registers()
    check_identity(case)
    case.write(STATUS, 1)
    case.read(STATUS)
    startup_feed(case)
    case.send(traffic(12))
    case.drain()
    case.read_counters()

    # Both resets together in mid-traffic
    case.send(traffic(30))
    case.wait(25)
    case.reset(RESET_BOTH, LOSSY | ALIGN)
    case.read(ID)
    case.read(STATUS)
    case.read(FEED_STATUS, value=0)
    case.cmd(OP_WAIT, 0, 0, 2200)
    case.read_all_registers()
    check_identity(case)
    startup_feed(case)
    case.send(traffic(12))
    case.drain()
    case.read_counters()

    # Feed reset alone while events reach the logs; they are read at the first allowed edge
    plant = Planter(case)
    case.send(error_traffic(case, plant, 40))
    case.wait(40)
    case.reset(RESET_FEED, LOSSY | ALIGN)
    case.read(ERR_POISONED)
    case.read(ERR_CORRECTED)
    case.cmd(OP_WAIT, 0, 0, 2200)
    startup_feed(case)
    case.send(error_traffic(case, plant, 20))
    case.drain()
    assert all(case.model.logs.values())
    case.read_counters()
    last_dropped_resets(case)
    case.end()
    return case


def last_dropped_resets(case):
    """Each reset in mid-traffic, and LAST_DROPPED and ID read first once it has ended.

    Before a fabric reset, lanes 0 and 1 drop only at the start of their traffic, so the
    register is settled when it is read, and lanes 2 and 3 drop throughout, each lane one
    type. Before a feed reset every lane drops random types throughout.
    """
    rng = case.rng
    model = case.model

    def traffic(types, spread, vary=False):
        lanes = {}
        for lane in range(4):
            messages = [typed_message(rng, lane, types[lane])]
            for _ in range(30):
                if lane in spread and rng.random() < 0.2:
                    messages.append(typed_message(rng, lane, rng.choice(DISABLED_TYPES) if vary else types[lane]))
                else:
                    messages.append(random_message(rng, T_QUOTE, (lane << 12) | rng.getrandbits(12)))
            lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 6)))
        return lanes

    for first, second in ((LAST_DROPPED, ID), (ID, LAST_DROPPED)):
        types = rng.sample(DISABLED_TYPES, 4)
        case.send(traffic(types, (2, 3)))
        case.wait(20)
        assert model.last_dropped() == last_dropped_value(dict(enumerate(types)))
        case.reset(RESET_FABRIC, ALIGN)
        case.read(first)
        case.read(second)
        case.drain()
        case.read_counters()
        for which in (RESET_FEED, RESET_BOTH):
            case.send(traffic([rng.choice(DISABLED_TYPES) for _ in range(4)], range(4), vary=True))
            case.wait(25)
            assert model.last_dropped() >> SEEN_SHIFT == 0xF
            case.reset(which, LOSSY | ALIGN)
            case.read(first)
            case.read(second)
            case.read(STATUS)
            startup_feed(case)
            case.send(traffic(rng.sample(DISABLED_TYPES, 4), ()))
            case.drain()
            case.read_counters()


def error_traffic(case, plant, count):
    """Quotes on all four lanes, with single errors planted on lane 0 and double errors on lane 2."""
    rng = case.rng
    plans = {0: [2, 9, 17], 2: [4, 13]}
    lanes = {}
    for lane in range(4):
        series = [(lane << 12) | rng.getrandbits(12) for _ in range(count)]
        for index in plans.get(lane, []):
            series[index] = (lane << 12) | (plant.free.pop() << 3 | rng.randrange(8)) & 0xFFF
            table = (series[index] & 7) + 8 * rng.randrange(2)
            (plant.single if lane == 0 else plant.double)(table, series[index])
        messages = [random_message(rng, T_QUOTE, number) for number in series]
        lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 6)))
    return lanes


def startup_feed(case):
    """Configuration again after a feed reset, without resetting."""
    for mtype in sorted(LAYOUTS):
        case.set_layout(mtype, layout_of(mtype))
    case.write(TYPE_ENABLE, ENABLED)
    for code in range(16):
        case.set_scale(code, case.rng.getrandbits(16) | 1)


def check_identity(case):
    """ID reads its constant value, and writes to it end OKAY and change nothing."""
    case.read(ID)
    for value in (ID_VALUE ^ 1, ~ID_VALUE & MASK32, 0, MASK32):
        assert not case.write(ID, value)
        case.read(ID)


def run_sweep():
    case = Case("sweep", 909)
    startup(case)
    case.model.ahb(SCALE + 4 * 5, True, 0)
    case.write(SCALE + 4 * 5, 0)
    for which in (RESET_FABRIC, RESET_FEED, RESET_BOTH):
        for write in (False, True):
            case.cmd(OP_SWEEP, which, int(write), 10, SCALE + 4 * 5)
            if which & RESET_FEED:
                case.model.feed_reset()
            if which & RESET_FABRIC:
                case.model.fabric_reset()

    # A feed reset that reaches the fabric side as the address phase is taken
    for write in (False, True):
        case.cmd(OP_SWEEP, RESET_FEED | SWEEP_EARLY, int(write), 33, SCALE + 4 * 5)
        case.model.feed_reset()
    case.cmd(OP_WAIT, 0, 0, 2200)
    case.read_all_registers()
    startup_feed(case)
    rng = case.rng
    case.send({lane: beats_of(rng, [random_message(rng, T_QUOTE, (lane << 12) | rng.getrandbits(12))
                                    for _ in range(8)]) for lane in range(4)})
    case.drain()
    case.read_counters()
    clear_race(case)
    case.read_counters()
    drop_race(case)
    case.read_counters()
    case.end()
    return case


DROP_RUN = 8
DROP_TRIALS = [(lead, wait) for wait in range(2, 8) for lead in range(3)]


def drop_race(case):
    """CTRL bit 0 swept over runs of drops, so that the clear meets the last drop of a lane.

    Every lane drops one message a beat for DROP_RUN beats, lane by lane one beat apart,
    first in lane order and then in the reverse order. A trial starts the runs 0 to 2 beats
    late, because the clear moves in whole fabric cycles. The bench clears with bit 0 alone,
    reads DROPPED and LAST_DROPPED after the drain and clears again; the command carries
    the register as it would be without the clear. Then bit 1 alone is swept over the
    same runs and leaves the register.
    """
    rng = case.rng
    model = case.model

    def runs(offsets, turn, lead=0):
        lanes = {}
        for lane in range(4):
            gaps = iter([lead + offsets[lane]] + [0] * (DROP_RUN - 1))
            messages = [typed_message(rng, lane, DISABLED_TYPES[(k + 2 * lane + turn) % 8], 8)
                        for k in range(DROP_RUN)]
            lanes[lane] = one_per_beat(rng, messages, DROP_RUN, lambda: next(gaps))
        return lanes

    case.write(CTRL, CLEAR_COUNTERS)
    for group, offsets in enumerate(((0, 1, 2, 3), (3, 2, 1, 0))):
        for turn, (lead, wait) in enumerate(DROP_TRIALS):
            case.send(runs(offsets, turn, lead))
            case.cmd(OP_DROP_RACE, group, 0, wait, model.last_dropped())
            model.ahb(CTRL, True, CLEAR_COUNTERS)
    case.cmd(OP_DROP_RACE_CHECK)

    for turn, wait in enumerate((2, 5, 8, 11)):
        case.send(runs((0, 1, 2, 3), turn))
        case.wait(wait)
        case.write(CTRL, CLEAR_LOGS)
        case.drain()
        assert model.last_dropped() >> SEEN_SHIFT == 0xF
        case.read(LAST_DROPPED)
        case.read_counters()
        case.write(CTRL, CLEAR_COUNTERS)


RACE_COUNTER, RACE_LOG, RACE_CLEAR = 0, 1, 2
RACE_LENGTH = 8


def clear_race(case):
    """A log clear swept over a run of uncorrectable reads, one a cycle.

    Lane 0 sends one quote a beat to eight words whose bid is stored poisoned, so every
    update reads an uncorrectable word and its record is poisoned. The bench moves one
    transfer over the run in each trial: a read of POISONED, a read of ERR_POISONED, or a
    write of CTRL with both bits. It reads the outcome itself and clears both again.
    """
    rng = case.rng
    plant = Planter(case)
    series = [plant.series(bank) for bank in range(RACE_LENGTH)]
    for number in series:
        plant.double(number & 7, number)
    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
    waits = {RACE_COUNTER: list(range(2, 17)) * 2, RACE_LOG: list(range(10)) * 4, RACE_CLEAR: list(range(2, 14)) * 3}
    for kind in (RACE_COUNTER, RACE_LOG, RACE_CLEAR):
        for wait in waits[kind]:
            case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, number) for number in series], RACE_LENGTH)})
            case.cmd(OP_RACE, kind, 0, wait)
            case.model.ahb(CTRL, True, CLEAR_COUNTERS | CLEAR_LOGS)
    case.cmd(OP_RACE_CHECK)


def width_sweep(rng):
    """Layouts that between them put every field width at every descriptor index.

    A field that fills a gap is unsigned, because its top bit then differs from its
    extension. Every layout carries all seven roles, and its absolute field sits past
    the header, where the messages set it, so that no record depends on the grant order.
    """
    roles = [ROLE_SERIES, ROLE_CODE, ROLE_BID, ROLE_ASK, ROLE_BID_SIZE, ROLE_ASK_SIZE, ROLE_ABSOLUTE, 0]
    widest = {ROLE_SERIES: 14, ROLE_CODE: 4, ROLE_BID: 32, ROLE_ASK: 32, ROLE_BID_SIZE: 20,
              ROLE_ASK_SIZE: 20, ROLE_ABSOLUTE: 1, 0: 32}
    unsigned_missing = {(j, width) for j in range(8) for width in range(1, 33)}
    signed_missing = set(unsigned_missing)
    layouts = []
    while unsigned_missing:
        n = len(layouts)
        descriptors = []
        absolute_bit = None
        for j in range(8):
            role = roles[(j + n) % 8]
            fits = range(1, widest[role] + 1)
            gaps = [width for width in fits if (j, width) in unsigned_missing]
            signed_gaps = [width for width in fits if (j, width) in signed_missing]
            if role and gaps:
                width, signed = max(gaps), False
            elif role and signed_gaps and role != ROLE_ABSOLUTE:
                width, signed = max(signed_gaps), True
            else:
                width, signed = rng.choice(fits), role != ROLE_ABSOLUTE and rng.random() < 0.5
            if role == ROLE_ABSOLUTE:
                offset = absolute_bit = rng.randrange(12, 128)
            else:
                offset = rng.randrange(0, 129 - width)
            if role:
                (signed_missing if signed else unsigned_missing).discard((j, width))
            descriptors.append(descriptor(offset, width, role, signed))
        layouts.append((layout_word(descriptors), absolute_bit))
    return layouts


def sweep_messages(rng, mtype, absolute_bit):
    """A random message and its complement, so that every field bit is seen at 0 and at 1."""
    window = rng.getrandbits(128)
    messages = []
    for bits in (window, ~window):
        bits = (bits | (1 << absolute_bit)) & ((1 << 128) - 1)
        bits = (bits & ~0xFFF) | 16 | (mtype << 8)
        messages.append(bits.to_bytes(16, "little"))
    return messages


def run_r9():
    case = Case("r9", 1010)
    startup(case)
    rng = case.rng

    # Every field width at every descriptor index, on every lane
    case.write(TYPE_ENABLE, 0xFFFF)
    layouts = width_sweep(rng)
    for first in range(0, len(layouts), 16):
        chosen = layouts[first:first + 16]
        for mtype, (word, _) in enumerate(chosen):
            case.set_layout(mtype, word)
        lanes = {}
        for lane in range(4):
            messages = [m for mtype, (_, bit) in enumerate(chosen) for m in sweep_messages(rng, mtype, bit)]
            rng.shuffle(messages)
            lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 8)))
        case.send(lanes)
        case.drain()
    case.read_counters()

    # Layout commits while messages are in flight
    versions = [
        [descriptor(16, 14, ROLE_SERIES), descriptor(30, 2, ROLE_CODE), descriptor(32, 16, ROLE_BID),
         descriptor(48, 16, ROLE_ASK), descriptor(12, 1, ROLE_ABSOLUTE)],
        [descriptor(20, 14, ROLE_SERIES), descriptor(48, 16, ROLE_BID), descriptor(32, 16, ROLE_ASK),
         descriptor(12, 1, ROLE_ABSOLUTE), descriptor(34, 20, ROLE_BID_SIZE)],
        [descriptor(12, 1, ROLE_ABSOLUTE), descriptor(44, 20, ROLE_ASK_SIZE), descriptor(40, 16, ROLE_BID, True),
         descriptor(24, 16, ROLE_ASK, True), descriptor(50, 14, ROLE_SERIES), descriptor(60, 4, ROLE_CODE),
         descriptor(16, 8, ROLE_BID_SIZE)],
    ]
    words = [layout_word(v) for v in versions]
    mtype = 10
    case.set_layout(mtype, words[0])
    case.write(TYPE_ENABLE, ENABLED | (1 << mtype))
    for w in range(4):
        case.write(STAGE + 4 * w, (words[1] >> (32 * w)) & MASK32)
    lanes = {}
    for lane in (0, 2):
        messages = []
        for _ in range(150):
            window = rng.getrandbits(64) | (1 << 12)
            window = (window & ~0xFFFF) | 8 | ((0x10 | mtype | (rng.getrandbits(3) << 5)) << 8)
            messages.append(window.to_bytes(8, "little"))
        lanes[lane] = one_per_beat(rng, messages, 8)
    case.send(lanes, versions={mtype: words})

    # Only the commit writes run while the messages are in flight
    case.wait(30)
    case.write(COMMIT, mtype)
    for w in range(4):
        case.write(STAGE + 4 * w, (words[2] >> (32 * w)) & MASK32)
    case.write(COMMIT, mtype)
    case.drain()
    case.cmd(OP_VERSIONS, 0, 0x7)
    for w in range(4):
        case.read(LAYOUT + 16 * mtype + 4 * w)
    case.read_counters()
    case.end()
    return case


def run_starvation():
    case = Case("starvation", 1111)
    startup(case)
    rng = case.rng
    hot = bank_series(3, 0x0F0)
    cold = [bank_series(3, 0x100 + k) for k in range(12)]
    case.latency(31, 0x2)
    case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, hot) for _ in range(160)], 16),
               1: beats_of(rng, [random_message(rng, T_QUOTE, s) for s in cold], lambda: 9)})
    case.drain()
    case.latency(31, 0x2)
    case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, hot) for _ in range(80)], 1),
               1: beats_of(rng, [random_message(rng, rng.choice([T_BID, T_ASK]), s) for s in cold[:6]],
                           lambda: 5)})
    case.drain()
    case.latency(0)
    case.window_read(3, 0x0F0)
    case.window_read(11, 0x0F0)
    case.read_counters()
    case.end()
    return case


def run_window():
    case = Case("window", 1212)
    startup(case)
    case.set_order_free(True)
    rng = case.rng
    busy = bank_series(4, 0x321)
    near = bank_series(4, 0x322)

    # Window writes and reads while updates run on the same word
    case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, busy) for _ in range(120)], 8),
               2: one_per_beat(rng, [random_message(rng, T_QUOTE, near) for _ in range(40)], 4, lambda: 2)})
    case.wait(20)
    case.window_write(4, busy >> 3, encode(0x11110000))
    case.window_read(12, busy >> 3)
    case.window_write(12, busy >> 3, encode(0x22220000))
    case.window_read(4, busy >> 3)
    case.drain()
    case.window_read(4, busy >> 3)
    case.window_read(12, busy >> 3)
    case.window_read(4, near >> 3)
    case.drain()
    case.read_counters()
    shared_queue_window(case)
    case.read_counters()
    case.set_order_free(False)

    # Window commands right after a feed reset wait for the clearing
    case.reset(RESET_FEED, ALIGN)
    case.window_read(4, busy >> 3)
    case.window_write(5, 0x055, 0x5A5A5A5A5A)
    case.read(FEED_STATUS)
    case.window_read(5, 0x055)
    case.window_read(12, busy >> 3)
    case.reset(RESET_FEED, ALIGN)
    case.window_write(6, 0x066, encode(0x66))
    case.window_read(6, 0x066)
    case.read_all_registers()
    case.end()
    return case


def shared_queue_window(case, pair=6):
    """Window accesses to queued words that several lanes update, checked by the order search.

    Three lanes on one pair return to queued words, lanes 0 and 1 also to two shared words
    and lane 2 to a word of its own. After a pause each lane sends one of those three words
    and a new word, which fill both queues, and then a tail of new words that keeps them
    full. The window writes and reads the three words once their records have left, and the
    tails come back to them at their ends, so an update after a window write must start from
    the written word. The reads after the drain must give the words that the found order
    leaves.
    """
    rng = case.rng
    fresh = rng.sample(range(0x100, 0x800), 500)
    shared = [bank_series(pair, fresh.pop()) for _ in range(2)]
    own = bank_series(pair, fresh.pop())
    heads = {lane: queue_series(rng, pair, fresh, 40) for lane in range(3)}
    for lane in range(2):
        for k in range(2 + lane, 40, 5):
            heads[lane][k] = shared[k % 2]
    for k in range(4, 40, 6):
        heads[2][k] = own
    chosen = {0: shared[0], 1: shared[1], 2: own}
    returns = {0: shared[1], 1: shared[0], 2: own}
    lane_beats = {}
    for lane in range(3):
        tail = [chosen[lane], bank_series(pair, fresh.pop())] + [bank_series(pair, fresh.pop()) for _ in range(70)]
        tail[-9] = tail[-2] = returns[lane]
        gaps = iter([200])
        messages = [random_message(rng, T_QUOTE, series) for series in tail]
        lane_beats[lane] = queue_messages(rng, heads[lane]) + beats_of(rng, packets_of(rng, messages, (4, 8)),
                                                                       lambda: next(gaps, 0))
    case.send(lane_beats)
    for lane in range(3):
        case.cmd(OP_AWAIT, 0, lane, len(heads[lane]) + 2)
    case.window_write(pair, shared[0] >> 3, encode(rng.getrandbits(32)))
    case.window_read(8 + pair, shared[1] >> 3)
    case.window_write(8 + pair, own >> 3, encode(rng.getrandbits(32)))
    case.window_read(pair, shared[0] >> 3)
    case.drain()
    for series in shared + [own]:
        case.window_read(pair, series >> 3)
        case.window_read(8 + pair, series >> 3)
    case.drain()


# Lane rates

# One 8-byte message a beat on lane 0: series at bit 16, 16-bit deltas at 32 (bid) and 48 (ask)
LONE_LAYOUTS = {
    T_QUOTE: [descriptor(16, 14, ROLE_SERIES), descriptor(32, 16, ROLE_BID, True),
              descriptor(48, 16, ROLE_ASK, True)],
    T_BID: [descriptor(16, 14, ROLE_SERIES), descriptor(32, 16, ROLE_BID, True)],
    T_ASK: [descriptor(16, 14, ROLE_SERIES), descriptor(48, 16, ROLE_ASK, True)],
}
LONE_PACKET = 128

# Series 8, 16, 24 and on: bank pair 0, a new word for every message
BANK_PAIR_STREAM = [8 * (k + 1) for k in range(4 * LONE_PACKET)]


def lone_message(rng, mtype, series):
    data = rng.getrandbits(64)
    data &= ~(0x3FFF << 16 | 0xFFFF)
    return (data | series << 16 | mtype << 8 | 8).to_bytes(8, "little")


def lone_startup(case):
    case.reset(RESET_BOTH, CLEARING)
    case.await_ready(0x1)
    words = [layout_word(LONE_LAYOUTS[T_QUOTE]) >> (32 * w) & MASK32 for w in range(4)]
    assert words == [0x77A02690, 0x000097B0, 0, 0]
    case.set_layout(T_QUOTE, layout_word(LONE_LAYOUTS[T_QUOTE]))
    case.set_scale(0, 7)
    case.write(TYPE_ENABLE, 1 << T_QUOTE)
    case.ready(3, READY_ALWAYS)


def lone_stream(case, mtype, series, minimum=0, one_per_cycle=True, lane=0):
    """One lane alone, one message a beat in packets of 128 beats, with the rate of records 16 to the end."""
    rng = case.rng
    messages = [lone_message(rng, mtype, s) for s in series]
    case.latency(0, 1 << lane, one_per_cycle=one_per_cycle)
    case.send({lane: one_per_beat(rng, messages, LONE_PACKET)})
    case.rate(1 << lane, 16, len(messages), minimum)
    case.drain()
    case.latency(0)


def lone_streams(case):
    rng = case.rng

    # Stream b: random series, so consecutive messages often read new words of one bank
    lone_stream(case, T_QUOTE, [rng.randrange(0x4000) for _ in range(8 * LONE_PACKET)])

    # The eight banks in turn, a new word each time
    lone_stream(case, T_QUOTE, [bank_series(k % 8, 0x400 + k // 8) for k in range(2 * LONE_PACKET)])

    # One side at a time, on every bank
    for mtype in (T_BID, T_ASK):
        case.set_layout(mtype, layout_word(LONE_LAYOUTS[mtype]))
    case.write(TYPE_ENABLE, 1 << T_QUOTE | 1 << T_BID | 1 << T_ASK)
    for mtype in (T_BID, T_ASK):
        series = [rng.randrange(0x4000) for _ in range(2 * LONE_PACKET)]
        assert len({s & 7 for s in series}) == 8
        lone_stream(case, mtype, series)

    # Stream a: every message reads and writes back a new word of bank pair 0
    # Three grants in every six cycles; the ends of the measured records cut that pattern.
    lone_stream(case, T_QUOTE, BANK_PAIR_STREAM, minimum=495, one_per_cycle=False)


def lone_queue_streams(case, lane, table):
    """Lone-lane streams in which only a refusal that the specification does not allow breaks the
    one record per cycle. A window write to the table comes first, and it must leave that
    table's queue free to drain."""
    rng = case.rng
    case.window_read(table, 0x7FF)
    case.window_write(table, 0x7FF, encode(rng.getrandbits(32)))

    # Blocks of a, b, c, d, d, d, d, e on each pair in turn. The last three d are forwarded,
    # so the write-backs of b, c and the first d meet no read, and the queues hold two words
    # when e is read.
    series = []
    for block in range(32):
        words = [bank_series(block % 8, 0x100 + 5 * block + k) for k in range(5)]
        series += words[:3] + [words[3]] * 4 + words[4:]
    lone_stream(case, T_QUOTE, series, lane=lane)

    # Seven new words fill the queues of pair 5. Then three messages on other pairs and three
    # new words of pair 5 take turns, so the reads of pair 5 never meet a due write-back and
    # are granted although its queues stay full.
    series = [bank_series(5, 0x200 + k) for k in range(7)]
    others = itertools.cycle([pair for pair in range(8) if pair != 5])
    for k in range(40):
        series += [bank_series(next(others), 0x300 + 3 * k + j) for j in range(3)]
        series += [bank_series(5, 0x207 + 3 * k + j) for j in range(3)]
    lone_stream(case, T_QUOTE, series, lane=lane)


def run_lone():
    case = Case("lone", 1313)
    lone_startup(case)
    lone_streams(case)
    case.read_counters()
    case.end()
    return case


def run_lone_bank():
    case = Case("lone_bank", 1414)
    lone_startup(case)
    lone_stream(case, T_QUOTE, BANK_PAIR_STREAM)
    case.read_counters()
    case.end()
    return case


def run_workload6():
    case = Case("workload6", 1515)
    startup(case)
    rng = case.rng
    count = 320
    lanes = {}
    for lane in range(4):
        messages = [random_message(rng, T_QUOTE, lane << 12 | rng.getrandbits(12)) for _ in range(count)]
        lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 8)))
    case.send(lanes)
    case.rate(0xF, 100, 4 * count - 100, 2000)
    case.drain()
    case.read_counters()
    case.end()
    return case


RUNS = [run_workload, run_r1, run_r2, run_r3, run_r4, run_r10, run_malformed, run_resets,
        run_r9, run_starvation, run_window, run_sweep, run_lone, run_lone_bank, run_workload6]


def main():
    os.makedirs(OUT, exist_ok=True)
    for name in os.listdir(OUT):
        if name.endswith(("_cmd.hex", "_beat.hex", "_rec.hex")):
            os.remove(os.path.join(OUT, name))
    total = 0
    for run in RUNS:
        case = run()
        size = case.write_files()
        total += size
        print("%-12s %5d commands %5d beats %5d record words %7d bytes"
              % (case.name, len(case.cmds), len(case.beats), len(case.recs), size))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
