diff --git a/model/gen_cases.py b/model/gen_cases.py
index 345b63f..4e1233e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,9 +12,10 @@ from ofd_model import (  # noqa: E402
     MASK32, ID, CTRL, STATUS, FEED_STATUS, STAGE, COMMIT, TYPE_ENABLE, SCALE,
     DECODED, DROPPED, MALFORMED, RECORDS, CORRECTED, POISONED, TWIN_ADDR,
     TWIN_WDATA_LO, TWIN_WDATA_HI, TWIN_CMD, TWIN_RDATA_LO, TWIN_RDATA_HI, LAYOUT,
+    ERR_POISONED, ERR_CORRECTED, CLEAR_COUNTERS, CLEAR_LOGS,
     ROLE_SERIES, ROLE_CODE, ROLE_BID, ROLE_ASK, ROLE_BID_SIZE, ROLE_ASK_SIZE,
     ROLE_ABSOLUTE, OfdModel, apply_update, check_interleaving, descriptor, encode,
-    layout_word, unpack_descriptor,
+    layout_word, log_entry, read_events, unpack_descriptor,
 )
 
 COMMAND = "python3 model/gen_cases.py"
@@ -25,8 +26,9 @@ OUT = os.path.join(ROOT, "tests", "cases")
 OP_WRITE, OP_READ, OP_SEND, OP_DRAIN, OP_WAIT, OP_READY, OP_RESET = 1, 2, 3, 4, 5, 6, 7
 OP_LATENCY, OP_MEASURE, OP_BLOCKED, OP_SWEEP, OP_RANDOM, OP_ORDER = 8, 9, 10, 11, 12, 13
 OP_VERSIONS, OP_END, OP_IDLE, OP_OVERTAKEN = 14, 15, 16, 17
+OP_AWAIT, OP_RACE, OP_RACE_CHECK = 18, 19, 20
 
-F_ERROR, F_NOCHECK, F_OBSERVE_LO, F_OBSERVE_HI = 0x08, 0x10, 0x20, 0x40
+F_ERROR, F_NOCHECK, F_OBSERVE_LO, F_OBSERVE_HI, F_RANGE = 0x08, 0x10, 0x20, 0x40, 0x80
 
 RESET_FEED, RESET_FABRIC, RESET_BOTH = 1, 2, 3
 LOSSY, CLEARING, ALIGN = 1, 2, 8
@@ -100,6 +102,10 @@ class Case:
         self.cmd(OP_WRITE, flags, addr, data)
         return error
 
+    def read_range(self, addr, low, high):
+        """A read whose value the model cannot know, checked against low and high."""
+        self.cmd(OP_READ, 2 | F_RANGE, addr, low, high)
+
     def read(self, addr, size=2, mask=MASK32, check=True, value=None):
         error, modelled = self.model.ahb(addr, False, 0, size)
         value = modelled if value is None else value
@@ -136,6 +142,11 @@ class Case:
     def read_counters(self):
         for addr in range(DECODED, POISONED + 4, 4):
             self.read(addr)
+        self.read_logs()
+
+    def read_logs(self):
+        self.read(ERR_POISONED)
+        self.read(ERR_CORRECTED)
 
     def read_all_registers(self):
         for addr in [ID, CTRL, STATUS, FEED_STATUS, COMMIT, TYPE_ENABLE]:
@@ -147,6 +158,7 @@ class Case:
         self.read_counters()
         for addr in range(TWIN_ADDR, TWIN_RDATA_HI + 4, 4):
             self.read(addr)
+        self.read_logs()
         for addr in range(LAYOUT, LAYOUT + 256, 4):
             self.read(addr)
 
@@ -180,13 +192,20 @@ class Case:
 
     # Lanes
 
-    def send(self, lanes, versions=None, order=None):
+    def send(self, lanes, versions=None, order=None, slots=None):
         """Releases one phase of lane traffic: lanes maps a lane to (gap, start, end, byte_valid, data).
 
         versions maps a type to a list of layout words that may be in force
         while the phase runs; each message then expects one record per version.
         order lists the lanes in the order in which the model applies their
         updates, which is lane number order unless given.
+
+        slots maps a lane to the grant cycle of each of its messages. An update
+        of a series that its lane had granted one or two cycles before is then
+        forwarded, and the error logs take the events cycle by cycle. Without
+        slots every update reads its table in a cycle of its own, in the order
+        applied, so the events of one log may come from one lane only while
+        that log is empty.
         """
         self.phase += 1
         for lane in sorted(lanes):
@@ -197,8 +216,10 @@ class Case:
         results = {}
         model = self.model
         tables_before = dict(model.tables)
+        events = []
         for lane in order or sorted(lanes):
             out = []
+            granted = {}
             for _, start, end, byte_valid, data in lanes[lane]:
                 for message, last_beat in model.lane_beat(lane, start, end, byte_valid, data):
                     mtype = message[1] & 15
@@ -207,6 +228,12 @@ class Case:
                                    for w in versions[mtype]]
                     else:
                         choices = [model.decode_message(lane, message, last_beat)]
+                    cycle = len(events) if slots is None else slots[lane][len(out)]
+                    if slots is not None:
+                        earlier = granted.setdefault(choices[0].series, [])
+                        choices[0].forwarded = any(1 <= cycle - c <= 2 for c in earlier)
+                        earlier.append(cycle)
+                    events.append((cycle, lane, read_events(model.tables, choices[0])))
                     records = [apply_update(model.tables, u) for u in choices]
                     model.transfer(records[0])
                     out.append((choices[0], records[0]))
@@ -224,6 +251,14 @@ class Case:
             ok, reason = check_interleaving({l: [u for u, _ in results[l]] for l in results},
                                             {l: [r for _, r in results[l]] for l in results}, tables_before)
             assert ok, reason
+
+        # Error logs, cycle by cycle
+        if slots is None:
+            for address, entry in model.logs.items():
+                sources = {lane for _, lane, found in events for kind, _, _ in found if kind == address}
+                assert entry or len(sources) <= 1, "log %03x depends on the order of lanes %s" % (address, sources)
+        for cycle in sorted({c for c, _, _ in events}):
+            model.log_cycle([e for c, _, found in events if c == cycle for e in found])
         self.cmd(OP_SEND, 0, self.phase)
         return results
 
@@ -345,6 +380,34 @@ def run_workload():
     case.cmd(OP_MEASURE, 0, 0, 100, 850)
     case.drain()
     case.read_counters()
+
+    # The same mix with planted errors, corrected ones on lane 1 and poisoned ones on lane 3.
+    # Each log is read in the first cycle in which the record of its first event is valid,
+    # while all four lanes still run at full rate.
+    plant = Planter(case)
+    plans = {1: [12, 40, 75], 3: [25, 50, 90]}
+    lanes = {}
+    first = {}
+    for lane in range(4):
+        kinds = [rng.choice(types) for _ in range(120)]
+        series = [(lane << 12) | rng.getrandbits(12) for _ in range(120)]
+        for index in plans.get(lane, []):
+            kinds[index] = T_QUOTE
+            series[index] = (lane << 12) | (plant.free.pop() << 3 | rng.randrange(8)) & 0xFFF
+            assert series[index] not in series[:index]
+            table = (series[index] & 7) + 8 * rng.randrange(2)
+            (plant.single if lane == 1 else plant.double)(table, series[index])
+            first.setdefault(lane, index)
+        messages = [random_message(rng, kind, number) for kind, number in zip(kinds, series)]
+        lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 8)))
+    results = case.send(lanes)
+    assert results[1][first[1]][1] >> 2 & 1 and results[3][first[3]][1] >> 3 & 1
+    case.cmd(OP_AWAIT, 0, 1, first[1] + 1)
+    case.read(ERR_CORRECTED)
+    case.cmd(OP_AWAIT, 0, 3, first[3] + 1)
+    case.read(ERR_POISONED)
+    case.drain()
+    case.read_counters()
     case.end()
     return case
 
@@ -524,7 +587,7 @@ def run_r4():
     case.drain()
 
     # Byte, halfword and doubleword transfers, and unaligned addresses
-    for addr in [SCALE + 8, STAGE, TYPE_ENABLE, TWIN_ADDR, ID, STATUS, CTRL]:
+    for addr in [SCALE + 8, STAGE, TYPE_ENABLE, TWIN_ADDR, ID, STATUS, CTRL, ERR_POISONED, ERR_CORRECTED]:
         for size in (0, 1, 3):
             case.write(addr, 0xFFFFFFFF, size)
             case.read(addr, size)
@@ -538,13 +601,13 @@ def run_r4():
     case.read_counters()
 
     # Unmapped addresses
-    for addr in [0x028, 0x02C, 0x03C, 0x0D8, 0x0F0, 0x0FC, 0x200, 0x204, 0x7FC, 0x800, 0xFFC]:
+    for addr in [0x028, 0x02C, 0x03C, 0x0E0, 0x0E4, 0x0F0, 0x0FC, 0x200, 0x204, 0x7FC, 0x800, 0xFFC]:
         case.write(addr, 0x12345678)
         case.read(addr)
 
     # Read-only, write-only and unnamed bits
     for addr in [ID, FEED_STATUS, DECODED, DROPPED + 4, MALFORMED + 8, RECORDS, CORRECTED,
-                 POISONED, TWIN_RDATA_LO, TWIN_RDATA_HI, LAYOUT, LAYOUT + 0xFC]:
+                 POISONED, TWIN_RDATA_LO, TWIN_RDATA_HI, ERR_POISONED, ERR_CORRECTED, LAYOUT, LAYOUT + 0xFC]:
         case.write(addr, 0xFFFFFFFF)
         case.read(addr)
     for addr in [CTRL, COMMIT, TWIN_CMD]:
@@ -682,10 +745,183 @@ def run_r10():
         case.window_read(series & 7, series >> 3)
         case.window_read(8 + (series & 7), series >> 3)
     case.read_counters()
+    error_log_phases(case, used | set(words))
+    case.read_counters()
+    error_log_words(case)
+    case.read_counters()
     case.end()
     return case
 
 
+class Planter:
+    """Plants errors through the window at fresh words of a run."""
+
+    def __init__(self, case, used=()):
+        self.case = case
+        self.rng = case.rng
+        self.free = [w for w in self.rng.sample(range(0x800), 400) if w not in set(used)]
+
+    def series(self, bank):
+        return bank_series(bank, self.free.pop())
+
+    def single(self, table, series, bit=None):
+        bit = self.rng.randrange(39) if bit is None else bit
+        self.case.window_write(table, series >> 3, encode(self.rng.getrandbits(32)) ^ (1 << bit))
+
+    def double(self, table, series):
+        first, second = self.rng.sample(range(39), 2)
+        self.case.window_write(table, series >> 3, encode(self.rng.getrandbits(32)) ^ (1 << first) ^ (1 << second))
+
+
+def error_log_phases(case, used):
+    rng = case.rng
+    model = case.model
+    plant = Planter(case, used)
+
+    def spaced(messages, lane=0):
+        return {lane: beats_of(rng, [random_message(rng, mtype, series) for mtype, series in messages], lambda: 8)}
+
+    def logs():
+        return model.logs[ERR_POISONED], model.logs[ERR_CORRECTED]
+
+    # Both logs hold the first events of the phases above. Reads and writes leave them,
+    # and bit 1 alone clears them but not the counters.
+    assert all(logs()) and model.corrected and model.poisoned
+    case.read_logs()
+    case.read_logs()
+    case.write(ERR_POISONED, 0xFFFFFFFF)
+    case.write(ERR_CORRECTED, 0)
+    case.read_logs()
+    case.write(CTRL, CLEAR_LOGS)
+    case.read_counters()
+
+    # Window reads are not logged
+    hidden = plant.series(2)
+    plant.single(2, hidden, 5)
+    plant.double(10, hidden)
+    case.window_read(2, hidden >> 3)
+    case.window_read(10, hidden >> 3)
+    case.read_logs()
+
+    # The first event stays: a check bit on the ask side, then lower tables later
+    ask_check, late_data, ask_double, late_double = (plant.series(b) for b in (5, 1, 6, 0))
+    plant.single(8 + 5, ask_check, 32 + 3)
+    plant.single(1, late_data, 17)
+    plant.double(8 + 6, ask_double)
+    plant.double(0, late_double)
+    case.send(spaced([(T_QUOTE, ask_check), (T_QUOTE, late_data), (T_ASK, ask_double),
+                      (T_QUOTE, late_double), (T_QUOTE, hidden)]))
+    case.drain()
+    assert logs() == (log_entry(14, ask_double >> 3), log_entry(13, ask_check >> 3))
+    case.read_logs()
+
+    # Bit 0 alone clears the counters only
+    case.write(CTRL, CLEAR_COUNTERS)
+    case.read_counters()
+
+    # A poisoned series is read again after its write-back; a corrected one is clean
+    case.write(CTRL, CLEAR_LOGS)
+    case.read_logs()
+    case.send(spaced([(T_BID, late_data), (T_QUOTE, late_double), (T_ASK, ask_double)]))
+    case.drain()
+    assert logs() == (log_entry(0, late_double >> 3), 0)
+    case.read_logs()
+
+    # An absolute update reads and logs its sides, and leaves the word clean
+    case.write(CTRL, CLEAR_LOGS)
+    case.send(spaced([(T_ABS, ask_double)]))
+    case.drain()
+    assert logs() == (log_entry(14, ask_double >> 3), 0)
+    case.read_logs()
+    case.write(CTRL, CLEAR_LOGS)
+    case.send(spaced([(T_QUOTE, ask_double)]))
+    case.drain()
+    case.read_logs()
+
+    # A run of one poisoned series: only its first update reads the table. The logs are
+    # cleared in mid-run, so a forwarded update or a write-back that reached them would show.
+    run = plant.series(3)
+    plant.double(3, run)
+    count = 64
+    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
+    case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, run) for _ in range(count)], 16)},
+              slots={0: list(range(count))})
+    case.wait(24)
+    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
+    case.drain()
+    case.read_range(POISONED, 1, count - 1)
+    case.read_logs()
+    case.write(CTRL, CLEAR_COUNTERS)
+
+    # One update on each lane at the same edge, every lane on its own bank pair. Each log
+    # takes the lowest table number: all eight sides corrected, a mix, all eight poisoned.
+    rounds = [
+        ([(6, "ss"), (3, "ss"), (1, "ss"), (5, "ss")], None, (2, 1)),
+        ([(1, "-s"), (7, "sd"), (4, "ds"), (2, "sd")], (2, 4), (3, 2)),
+        ([(5, "dd"), (7, "dd"), (3, "dd"), (0, "dd")], (3, 0), None),
+    ]
+    for lanes, poisoned, corrected in rounds:
+        case.write(CTRL, CLEAR_LOGS)
+        messages = {}
+        chosen = []
+        for lane, (pair, kinds) in enumerate(lanes):
+            series = plant.series(pair)
+            chosen.append(series)
+            for table, kind in zip((pair, 8 + pair), kinds):
+                if kind == "s":
+                    plant.single(table, series)
+                elif kind == "d":
+                    plant.double(table, series)
+            messages[lane] = beats_of(rng, [random_message(rng, T_QUOTE, series)])
+        case.send(messages, slots={lane: [0] for lane in messages})
+        case.drain()
+        expected = tuple(0 if w is None else log_entry(w[1], chosen[w[0]] >> 3) for w in (poisoned, corrected))
+        assert logs() == expected, (logs(), expected)
+        case.read_logs()
+
+    # Both bits clear counters and logs in one write
+    both = plant.series(4)
+    plant.single(8 + 4, both)
+    case.send(spaced([(T_QUOTE, both)]))
+    case.drain()
+    assert all(logs()) and model.corrected
+    case.read_counters()
+    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
+    case.read_counters()
+
+
+# Word bit i is set in the words whose index is a bit of i + 1, so every bit is seen at 0
+# and at 1 and no two bits follow the same pattern, and a swap of two bits shows as well.
+LOG_WORDS = tuple(sum(((bit + 1) >> index & 1) << bit for bit in range(11)) for index in range(4))
+assert LOG_WORDS == (0x555, 0x666, 0x078, 0x780)
+
+
+def error_log_words(case):
+    """One event in each log from every table, at each of the words of LOG_WORDS.
+
+    The other side of the word is written clean, so the case has exactly one event
+    whatever earlier phases left there, and the log is cleared after every case.
+    """
+    rng = case.rng
+    model = case.model
+    for table in range(16):
+        for address in (ERR_POISONED, ERR_CORRECTED):
+            for word in LOG_WORDS:
+                series = bank_series(table, word)
+                other = table ^ 8
+                first, second = rng.sample(range(39), 2)
+                flips = 1 << first if address == ERR_CORRECTED else 1 << first | 1 << second
+                case.window_write(table, word, encode(rng.getrandbits(32)) ^ flips)
+                case.window_write(other, word, encode(rng.getrandbits(32)))
+                case.send({0: beats_of(rng, [random_message(rng, T_QUOTE, series)])})
+                case.drain()
+                expected = {ERR_POISONED: 0, ERR_CORRECTED: 0}
+                expected[address] = log_entry(table, word)
+                assert dict(model.logs) == expected, (table, word, model.logs)
+                case.read_logs()
+                case.write(CTRL, CLEAR_LOGS)
+
+
 def run_malformed():
     case = Case("malformed", 707)
     startup(case)
@@ -803,6 +1039,13 @@ def run_resets():
                                                     for _ in range(count)], (1, 6)))
                 for lane in range(4)}
 
+    # Full error logs, which the fabric reset must leave and the feed reset clear
+    plant = Planter(case)
+    case.send(error_traffic(case, plant, 20))
+    case.drain()
+    assert all(case.model.logs.values())
+    case.read_logs()
+
     # Fabric reset alone in mid-traffic: the feed domain carries on
     case.send(traffic(30))
     case.wait(20)
@@ -847,10 +1090,40 @@ def run_resets():
     case.send(traffic(12))
     case.drain()
     case.read_counters()
+
+    # Feed reset alone while events reach the logs; they are read at the first allowed edge
+    plant = Planter(case)
+    case.send(error_traffic(case, plant, 40))
+    case.wait(40)
+    case.reset(RESET_FEED, LOSSY | ALIGN)
+    case.read(ERR_POISONED)
+    case.read(ERR_CORRECTED)
+    case.cmd(OP_WAIT, 0, 0, 2200)
+    startup_feed(case)
+    case.send(error_traffic(case, plant, 20))
+    case.drain()
+    assert all(case.model.logs.values())
+    case.read_counters()
     case.end()
     return case
 
 
+def error_traffic(case, plant, count):
+    """Quotes on all four lanes, with single errors planted on lane 0 and double errors on lane 2."""
+    rng = case.rng
+    plans = {0: [2, 9, 17], 2: [4, 13]}
+    lanes = {}
+    for lane in range(4):
+        series = [(lane << 12) | rng.getrandbits(12) for _ in range(count)]
+        for index in plans.get(lane, []):
+            series[index] = (lane << 12) | (plant.free.pop() << 3 | rng.randrange(8)) & 0xFFF
+            table = (series[index] & 7) + 8 * rng.randrange(2)
+            (plant.single if lane == 0 else plant.double)(table, series[index])
+        messages = [random_message(rng, T_QUOTE, number) for number in series]
+        lanes[lane] = beats_of(rng, packets_of(rng, messages, (1, 6)))
+    return lanes
+
+
 def startup_feed(case):
     """Configuration again after a feed reset, without resetting."""
     for mtype in sorted(LAYOUTS):
@@ -880,10 +1153,39 @@ def run_sweep():
                                     for _ in range(8)]) for lane in range(4)})
     case.drain()
     case.read_counters()
+    clear_race(case)
+    case.read_counters()
     case.end()
     return case
 
 
+RACE_COUNTER, RACE_LOG, RACE_CLEAR = 0, 1, 2
+RACE_LENGTH = 8
+
+
+def clear_race(case):
+    """A log clear swept over a run of uncorrectable reads, one a cycle.
+
+    Lane 0 sends one quote a beat to eight words whose bid is stored poisoned, so every
+    update reads an uncorrectable word and its record is poisoned. The bench moves one
+    transfer over the run in each trial: a read of POISONED, a read of ERR_POISONED, or a
+    write of CTRL with both bits. It reads the outcome itself and clears both again.
+    """
+    rng = case.rng
+    plant = Planter(case)
+    series = [plant.series(bank) for bank in range(RACE_LENGTH)]
+    for number in series:
+        plant.double(number & 7, number)
+    case.write(CTRL, CLEAR_COUNTERS | CLEAR_LOGS)
+    waits = {RACE_COUNTER: list(range(2, 17)) * 2, RACE_LOG: list(range(10)) * 4, RACE_CLEAR: list(range(2, 14)) * 3}
+    for kind in (RACE_COUNTER, RACE_LOG, RACE_CLEAR):
+        for wait in waits[kind]:
+            case.send({0: one_per_beat(rng, [random_message(rng, T_QUOTE, number) for number in series], RACE_LENGTH)})
+            case.cmd(OP_RACE, kind, 0, wait)
+            case.model.ahb(CTRL, True, CLEAR_COUNTERS | CLEAR_LOGS)
+    case.cmd(OP_RACE_CHECK)
+
+
 def width_sweep(rng):
     """Layouts that between them put every field width at every descriptor index.
 
diff --git a/model/ofd_model.py b/model/ofd_model.py
index 1d380a6..198a7cf 100644
--- a/model/ofd_model.py
+++ b/model/ofd_model.py
@@ -20,6 +20,11 @@ DECODED, DROPPED, MALFORMED = 0x080, 0x090, 0x0A0
 RECORDS, CORRECTED, POISONED = 0x0B0, 0x0B8, 0x0BC
 TWIN_ADDR, TWIN_WDATA_LO, TWIN_WDATA_HI, TWIN_CMD = 0x0C0, 0x0C4, 0x0C8, 0x0CC
 TWIN_RDATA_LO, TWIN_RDATA_HI, LAYOUT = 0x0D0, 0x0D4, 0x100
+ERR_POISONED, ERR_CORRECTED = 0x0D8, 0x0DC
+
+# Error log entries
+LOG_VALID = 1 << 31
+CLEAR_COUNTERS, CLEAR_LOGS = 0x1, 0x2
 
 
 # Check bits
@@ -122,6 +127,7 @@ class Update:
 
     def __init__(self, lane, mtype, series, has_bid, has_ask, absolute, bid, ask,
                  bid_size, ask_size, last_beat):
+        self.forwarded = False
         self.lane = lane
         self.mtype = mtype
         self.series = series
@@ -143,6 +149,29 @@ def ask_key(series):
     return (8 + (series & 7), series >> 3)
 
 
+def log_entry(table, word):
+    """The error log word that names one table word."""
+    return LOG_VALID | (table >> 3) << 14 | (word & 0x7FF) << 3 | (table & 7)
+
+
+def read_events(tables, update):
+    """The log events of an update's table reads, as (log address, table, word).
+
+    A forwarded update reads nothing. An absolute update still reads both of its sides.
+    """
+    events = []
+    if update.forwarded:
+        return events
+    sides = [bid_key(update.series)] * update.has_bid + [ask_key(update.series)] * update.has_ask
+    for table, word in sides:
+        _, corrected, poisoned = decode(tables.get((table, word), 0))
+        if corrected:
+            events.append((ERR_CORRECTED, table, word))
+        if poisoned:
+            events.append((ERR_POISONED, table, word))
+    return events
+
+
 def apply_side(raw, scaled, absolute):
     """One side of an update: returns (new raw word, new value, corrected, poisoned)."""
     data, corrected, poisoned = decode(raw)
@@ -231,11 +260,22 @@ class OfdModel:
         self.tables = {}
         self.framers = [Framer() for _ in range(4)]
         self.clear_counters()
+        self.clear_logs()
         self.status |= 1
 
     def fabric_reset(self):
         self.status = 1
 
+    def clear_logs(self):
+        self.logs = {ERR_POISONED: 0, ERR_CORRECTED: 0}
+
+    def log_cycle(self, events):
+        """Takes the events of one feed cycle; an empty log keeps the lowest table number."""
+        for address in self.logs:
+            tables = sorted((table, word) for kind, table, word in events if kind == address)
+            if tables and not self.logs[address]:
+                self.logs[address] = log_entry(*tables[0])
+
     def clear_counters(self):
         self.decoded = [0] * 4
         self.dropped = [0] * 4
@@ -254,8 +294,10 @@ class OfdModel:
         if addr == ID:
             return False, 0 if write else ID_VALUE
         if addr == CTRL:
-            if write and wdata & 1:
+            if write and wdata & CLEAR_COUNTERS:
                 self.clear_counters()
+            if write and wdata & CLEAR_LOGS:
+                self.clear_logs()
             return False, 0
         if addr == STATUS:
             if write:
@@ -326,6 +368,8 @@ class OfdModel:
             return False, 0 if write else self.twin_rdata & MASK32
         if addr == TWIN_RDATA_HI:
             return False, 0 if write else self.twin_rdata >> 32
+        if addr in self.logs:
+            return False, 0 if write else self.logs[addr]
         if LAYOUT <= addr < LAYOUT + 256:
             t, w = (addr - LAYOUT) >> 4, ((addr - LAYOUT) >> 2) & 3
             return False, 0 if write else (self.layouts[t] >> (32 * w)) & MASK32
@@ -339,6 +383,7 @@ class OfdModel:
         values += [(SCALE + 4 * c, 0) for c in range(16)]
         values += [(a, 0) for a in range(DECODED, CORRECTED + 8, 4)]
         values += [(a, 0) for a in range(TWIN_ADDR, TWIN_RDATA_HI + 4, 4)]
+        values += [(ERR_POISONED, 0), (ERR_CORRECTED, 0)]
         values += [(LAYOUT + 4 * k, 0) for k in range(64)]
         return values
 
@@ -402,6 +447,8 @@ class OfdModel:
     def run_lanes(self, lane_beats):
         """Feeds whole beat lists per lane and applies every update, lane by lane.
 
+        Each update is taken to read the tables in a cycle of its own, in that order.
+
         Returns, per lane, the list of (Update, record). Series updated by several
         lanes get the lane-by-lane order here; check_interleaving() accepts any
         other legal order.
@@ -412,6 +459,7 @@ class OfdModel:
             for start, end, byte_valid, data in lane_beats[lane]:
                 for message, last_beat in self.lane_beat(lane, start, end, byte_valid, data):
                     update = self.decode_message(lane, message, last_beat)
+                    self.log_cycle(read_events(self.tables, update))
                     record = apply_update(self.tables, update)
                     self.transfer(record)
                     out.append((update, record))
@@ -534,6 +582,24 @@ def _self_test():
     bad = {l: list(records[l]) for l in records}
     bad[0][0] ^= 1 << 24
     assert not check_interleaving(updates, bad)[0]
+
+    # Error logs: the first event stays, the lowest table wins a cycle, only bit 1 clears
+    assert log_entry(9, 0x7FF) == LOG_VALID | 1 << 14 | 0x3FF9
+    model = OfdModel()
+    model.log_cycle([(ERR_CORRECTED, 12, 5), (ERR_CORRECTED, 3, 9), (ERR_POISONED, 8, 1)])
+    model.log_cycle([(ERR_CORRECTED, 0, 0), (ERR_POISONED, 0, 0)])
+    assert model.ahb(ERR_CORRECTED, False) == (False, log_entry(3, 9))
+    assert model.ahb(ERR_POISONED, False) == (False, log_entry(8, 1))
+    model.ahb(ERR_POISONED, True, 0)
+    model.ahb(CTRL, True, CLEAR_COUNTERS)
+    assert model.ahb(ERR_POISONED, False) == (False, log_entry(8, 1))
+    model.ahb(CTRL, True, CLEAR_LOGS)
+    assert model.ahb(ERR_POISONED, False) == (False, 0) == model.ahb(ERR_CORRECTED, False)
+    update = Update(0, 1, 0x1234, True, True, True, 1, 2, 0, 0, 0)
+    planted = {bid_key(0x1234): encode(7) ^ 1 << 4, ask_key(0x1234): encode(7) ^ 3}
+    assert read_events(planted, update) == [(ERR_CORRECTED, 4, 0x246), (ERR_POISONED, 12, 0x246)]
+    update.forwarded = True
+    assert read_events(planted, update) == []
     print("model self-test passed")
 
 
diff --git a/tb/README.rst b/tb/README.rst
index 6980adf..9e0166e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,7 +69,10 @@ Runs
      - ``+test=workload``
      - Four lanes at full rate with both ports ready, 250 messages a lane.
        Prints ``FIGURE messages_per_cycle`` over records 100 to 850 and the
-       records per port.
+       records per port. Then the same mix with corrected errors planted on
+       lane 1 and uncorrectable ones on lane 3. Each error log is read while
+       all lanes still run, in the first cycle in which the record of its
+       first event is valid, and must already hold that event.
    * - r1
      - ``+test=r1``
      - Two and then three lanes on one series, with one-sided and absolute
@@ -93,8 +96,9 @@ Runs
      - Refused layout commits (too wide, a duplicated role, past bit 128,
        the 146-bit record) answer ERROR and change nothing; byte,
        halfword, doubleword and unaligned transfers; unmapped addresses;
-       read-only, write-only and unnamed bits; IDLE and BUSY; counter
-       clear. After the commits every layout word of all 16 types is read
+       read-only, write-only and unnamed bits (the error logs among them);
+       IDLE and BUSY; counter clear. The 1.1 map answers OKAY at 0x0D8 and
+       0x0DC, so the unmapped list now takes 0x0E0 and 0x0E4. After the commits every layout word of all 16 types is read
        back, so a commit that writes another type's layout is seen.
    * - r10
      - ``+test=r10``
@@ -104,7 +108,8 @@ Runs
        poison. Then every one of the 16 tables gets words with single and
        double errors, read back raw, and each of those words is updated
        three cycles before a forwarded update of another word, which must
-       not show the corrected flag.
+       not show the corrected flag. Last, the error logs and the words that
+       each table reports to them (see below).
    * - malformed
      - ``+test=malformed``
      - Every layout with short lengths and fields past the end, then a
@@ -119,7 +124,10 @@ Runs
      - Random pins before the first reset, then every register at its reset
        value. The fabric reset alone in mid-traffic (nothing lost), the
        feed reset alone and both together in mid-traffic (all feed state
-       cleared), each with an access at the first allowed edge.
+       cleared), each with an access at the first allowed edge. The error
+       logs are full before the fabric reset and must stay so, and must be
+       empty after every feed reset. A last feed reset falls while events
+       reach the logs, and both logs are read from the first allowed edge.
    * - r9
      - ``+test=r9``
      - First 48 layouts that between them put every field width (1 to 32)
@@ -141,7 +149,8 @@ Runs
      - The fabric reset, the feed reset and both swept over ten fabric cycles
        from the address phase of a read and of a write to ``SCALE[5]``. The
        outcome must be whole or nothing and never after the reset, and the
-       register is read at the first allowed edge.
+       register is read at the first allowed edge. Then the clear race of
+       the error logs (see below).
 
 The sign-off flow appends ``+period_ns=0.943``, which sets the feed clock.
 The fabric clock runs at 2.5 ns from a random phase.
@@ -208,6 +217,99 @@ exactly three cycles after P, at the edge where P is written back. It must
 not show the corrected flag. The pairs take turns, so that no table read
 waits for a write-back slot and the groups keep this timing.
 
+Error logs
+~~~~~~~~~~
+
+The model keeps both logs of release 1.1. Every update read of a corrected
+or uncorrectable word is an event, unless the update is forwarded, and the
+events of one feed cycle go to an empty log lowest table first. The
+generator knows the cycle of an update only where a phase gives it (one
+lane at one message a beat, or one message on each lane at the same edge).
+Elsewhere it takes one event per update in model order, and it refuses a
+phase in which more than one lane reports to an empty log. Every counter
+read now also reads both logs.
+
+The last part of r10 plants its own errors and checks, in this order:
+
+- reads and writes of full logs change nothing, and ``CTRL`` bit 1 alone
+  clears the logs but not the counters;
+- window reads of planted words are not logged;
+- the first event stays while later events in lower tables follow, with a
+  check bit error on the ask side first;
+- ``CTRL`` bit 0 alone clears the counters but not the logs;
+- a poisoned word is logged again at its next read after its write-back,
+  while a corrected word is clean after its write-back;
+- an absolute update logs its uncorrectable read, and the word is clean
+  after it;
+- a run of 64 updates to one poisoned word, one a beat, with both logs and
+  counters cleared in mid-run. ``POISONED`` must then count between 1 and
+  63 records, which shows that the clear fell inside the run, and
+  ``ERR_POISONED`` must stay empty, because only the first update read the
+  table;
+- one update on each lane at the same edge, each lane on its own bank pair,
+  in three patterns (all eight sides corrected, a mix, all eight
+  uncorrectable). The lowest table wins, and it comes from lane 2 or 3, so
+  a log that ranks by lane is seen too;
+- both bits in one write clear counters and logs.
+
+Then every table reports alone to each log, at the four words 0x555, 0x666,
+0x078 and 0x780. Word bit i is set in the words whose position in that list
+is a bit of i + 1, so every bit is seen at 0 and at 1 and no two bits have
+the same pattern. A case plants one error through the window (a double
+error for ``ERR_POISONED``, a single error for ``ERR_CORRECTED``), writes the
+other side of the word clean and sends one two-sided quote on lane 0. It
+therefore has exactly one event, and its entry does not depend on the grant
+order. Both logs are read after the drain: the one with the event must hold
+valid, side and series in full, and the other must be empty. ``CTRL`` bit 1
+then clears them for the next case. The 128 cases take about 31 us.
+Without them, only a few tables reach a log, each at a random word, so a
+wrong word bit on the path of one table could pass (mutant 17 is such a
+bug).
+
+The clear race
+~~~~~~~~~~~~~~
+
+An event and a clear in the same feed cycle must leave the event in the
+log, while a counter cleared in that cycle reads 0. The bridge's crossing
+delay does not show at the ports, so the sweep run finds the cycles from
+the counters. Lane 0 sends eight quotes, one a beat, to eight words whose
+bid is stored poisoned, so one uncorrectable read and one poisoned record
+follow every cycle. Each of 106 trials moves one transfer over that run and
+records how many feed edges had passed at the fabric edges of its address
+phase:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Trials
+     - Transfer
+     - What it gives
+   * - 30
+     - read of ``POISONED``
+     - The count places the read's sample edge among the record edges.
+       Together these fix the sample edge as a constant number of feed
+       edges after one fabric edge of the address phase.
+   * - 40
+     - read of ``ERR_POISONED``
+     - With that sample edge, whether the first event is seen places the
+       log event against the first record edge.
+   * - 36
+     - write of ``CTRL`` with both bits
+     - The count left in ``POISONED`` gives the clear's edge (the counter
+       clear wins its own cycle). The log must then hold exactly the event
+       of that edge, which the event before it would not be if the clear
+       won.
+
+The bench fails the run when no sample edge fits every counter read, when
+the log event is not pinned, when two fits disagree, or when fewer than two
+clears fell inside the run. On the current RTL the sample edge is 3 feed
+edges after the fabric edge that follows the address phase, the log event
+is 2 edges ahead of its record, and 14 to 16 clears met an event of their
+own cycle. The case is decided from the ports only with two assumptions, which
+the specification does not state: every register read is sampled with the
+same delay from its address phase, and ``CTRL`` clears counters and logs in
+one feed cycle.
+
 Newer records first
 ~~~~~~~~~~~~~~~~~~~
 
@@ -248,7 +350,14 @@ On the current RTL every run passes in Verilator and in the four-state
 simulator, also from random start states (but see Limits for an RTL
 assertion before the first reset). All twelve runs take about 4 s of
 Verilator run time together, after a build of about 15 s. The case files
-take about 460 kB. The sign-off mutant check catches 26 of the 30 mutants
+take about 460 kB.
+
+On the RTL of release 1.1 every run passes in Verilator (the four-state
+simulator was not run). The runs simulate 173 us together, in about 4 s of
+run time (r10 61 us, sweep 27 us, resets 25 us, the others 4 to 11 us), and
+the case files take about 650 kB. The sweep run passed with twelve random
+fabric phases. Seventeen deliberate bugs in the error log (``eco/mutants/``)
+were each applied alone, and each fails at least one run. The sign-off mutant check catches 26 of the 30 mutants
 drawn over all modules and 19 of the 20 in control logic. The five left are
 listed under known survivors below.
 
@@ -291,6 +400,16 @@ Limits
 - The write-back phase of r10 relies on the grant timing of a single lane
   (one grant a cycle). If that timing changes, the phase still passes but
   may no longer put a forwarded update on a write-back edge.
+- The same-edge phase of the error logs takes lanes whose beats are
+  captured at one edge to be granted at one edge. The specification does
+  not say so, and a skew between lanes would show as a wrong winner.
+- The edge at which an event enters a log (G+3) is not checked. The timing
+  read of the workload leaves about two cycles of margin, and the clear
+  race measures the event's edge rather than requiring one. A log one cycle
+  late fails the clear race only because its log reads no longer pin the
+  event.
+- No deliberate bug makes a window read reach a log, so that check was not
+  seen to fail.
 
 Known survivors
 ---------------
diff --git a/tb/tb_mazurka_ofd.sv b/tb/tb_mazurka_ofd.sv
index 6a5f028..87fcd42 100644
--- a/tb/tb_mazurka_ofd.sv
+++ b/tb/tb_mazurka_ofd.sv
@@ -8,6 +8,7 @@ module tb_mazurka_ofd;
   localparam int OP_READY = 6, OP_RESET = 7, OP_LATENCY = 8, OP_MEASURE = 9;
   localparam int OP_BLOCKED = 10, OP_SWEEP = 11, OP_RANDOM = 12, OP_ORDER = 13;
   localparam int OP_VERSIONS = 14, OP_END = 15, OP_IDLE = 16, OP_OVERTAKEN = 17;
+  localparam int OP_AWAIT = 18, OP_RACE = 19, OP_RACE_CHECK = 20;
 
   localparam int RESET_FEED = 1, RESET_FABRIC = 2;
   localparam int LOSSY = 1, CLEARING = 2, ALIGN = 8;
@@ -19,6 +20,7 @@ module tb_mazurka_ofd;
   localparam logic [11:0] A_FEED_STATUS = 12'h00C, A_SCALE = 12'h040, A_ID = 12'h000;
   localparam logic [11:0] A_TWIN_ADDR = 12'h0C0, A_TWIN_WDATA_LO = 12'h0C4;
   localparam logic [11:0] A_TWIN_WDATA_HI = 12'h0C8, A_TWIN_CMD = 12'h0CC;
+  localparam logic [11:0] A_CTRL = 12'h004, A_POISONED = 12'h0BC, A_ERR_POISONED = 12'h0D8;
   localparam logic [31:0] ID_VALUE = 32'h4F464401;
 
   localparam real WATCHDOG_NS = 100000.0;
@@ -152,6 +154,7 @@ module tb_mazurka_ofd;
   bit lane_ready_seen [4];
   longint capture_cycle [4][MAX_BEATS];
   int lane_version [4];
+  int lane_taken [4];
   int versions_seen = 0;
 
   int ready_mode [2];
@@ -175,6 +178,19 @@ module tb_mazurka_ofd;
   longint measure_first_cycle = 0;
   longint measure_last_cycle = 0;
 
+  // Trials of the clear race
+  localparam int RACE_LENGTH = 8;
+  localparam int RACE_TRIALS = 128;
+  localparam int RACE_COUNTER = 0, RACE_LOG = 1, RACE_CLEAR = 2;
+  bit race_active = 1'b0;
+  int race_count = 0;
+  int race_kind [RACE_TRIALS];
+  longint race_address [RACE_TRIALS][4];
+  logic [31:0] race_value [RACE_TRIALS];
+  logic [31:0] race_entry [RACE_TRIALS];
+  longint race_edge [RACE_TRIALS][RACE_LENGTH];
+  int race_series [RACE_TRIALS][RACE_LENGTH];
+
   // Records and window accesses of an order-free phase
   int of_count = 0;
   logic [127:0] of_record [MAX_RECS];
@@ -249,6 +265,12 @@ module tb_mazurka_ofd;
     end
   end
 
+  // Feed edges seen at each fabric edge, for the clear race
+  longint feed_at_fabric [64];
+  longint address_fabric = 0;
+
+  always @(posedge fabric_clk) feed_at_fabric[fabric_cycle % 64] = feed_cycle;
+
   always @(posedge fabric_clk) begin
     fabric_cycle <= fabric_cycle + 1;
     fabric_low_edges <= fabric_rst_n ? 0 : fabric_low_edges + 1;
@@ -456,6 +478,11 @@ module tb_mazurka_ofd;
       fail($sformatf("lane %0d records %0d cycles apart in a one-per-cycle run", lane,
                      feed_cycle + 1 - last_transfer[lane]));
     last_transfer[lane] = feed_cycle + 1;
+    if (race_active && lane == 0 && lane_taken[0] < RACE_LENGTH) begin
+      race_edge[race_count][lane_taken[0]] = feed_cycle + 1;
+      race_series[race_count][lane_taken[0]] = int'(data[23:10]);
+    end
+    lane_taken[lane]++;
     phase_records++;
     total_records++;
     port_records[port]++;
@@ -547,7 +574,10 @@ module tb_mazurka_ofd;
         ahb_idle_bus();
         return;
       end
-      if (taken) break;
+      if (taken) begin
+        address_fabric = fabric_cycle - 1;
+        break;
+      end
       if (++waited > 4000) begin
         fail($sformatf("AHB address phase at %h never taken", addr));
         ahb_idle_bus();
@@ -653,7 +683,10 @@ module tb_mazurka_ofd;
     if (!flags[4] && error != flags[3])
       fail($sformatf("read %h (size %0d) answered %s, expected %s", addr, flags[2:0],
                      error ? "ERROR" : "OKAY", flags[3] ? "ERROR" : "OKAY"));
-    if (flags[5] || flags[6]) begin
+    if (flags[7]) begin
+      if (!error && (rdata < expected || rdata > mask))
+        fail($sformatf("read %h = %0d, expected %0d to %0d", addr, rdata, expected, mask));
+    end else if (flags[5] || flags[6]) begin
       if (win_count == 0 || !win_is_read[win_count - 1]) fail("window data read with no window read before it");
       else if (flags[5]) win_value[win_count - 1][31:0] = rdata;
       else win_value[win_count - 1][38:32] = rdata[6:0];
@@ -835,6 +868,135 @@ module tb_mazurka_ofd;
              okay, refused, cut);
   endtask
 
+  // Clear race
+  //
+  // Every trial runs eight poisoned records of lane 0, one per feed edge, and moves one
+  // transfer over them. A read of POISONED tells the edge at which a read samples, given
+  // the feed edges counted up to the fabric edges around its address phase. Reads of
+  // ERR_POISONED then place the first log event against the record edges. A write of CTRL
+  // clears counters and logs in one feed cycle, and the count left in POISONED gives that
+  // cycle, so the logged series shows whether the event of that same cycle was kept.
+
+  task automatic race_trial(input int kind, input int wait_cycles);
+    logic [31:0] rdata;
+    if (race_count >= RACE_TRIALS) begin
+      fail("clear race: too many trials");
+      return;
+    end
+    race_active = 1'b1;
+    for (int k = 0; k < RACE_LENGTH; k++) race_edge[race_count][k] = -1;
+    repeat (wait_cycles) @(posedge feed_clk);
+    case (kind)
+      RACE_COUNTER: ahb_checked(1'b0, A_POISONED, 32'h0, race_value[race_count]);
+      RACE_LOG: ahb_checked(1'b0, A_ERR_POISONED, 32'h0, race_entry[race_count]);
+      default: ahb_checked(1'b1, A_CTRL, 32'h3, rdata);
+    endcase
+    repeat (5) @(posedge fabric_clk);
+    for (int m = 0; m < 4; m++) race_address[race_count][m] = feed_at_fabric[(address_fabric + m) % 64];
+    drain(20000, 8);
+    if (kind == RACE_CLEAR) begin
+      ahb_checked(1'b0, A_POISONED, 32'h0, race_value[race_count]);
+      ahb_checked(1'b0, A_ERR_POISONED, 32'h0, race_entry[race_count]);
+    end
+    ahb_checked(1'b1, A_CTRL, 32'h3, rdata);
+    race_kind[race_count] = kind;
+    race_active = 1'b0;
+    for (int k = 1; k < RACE_LENGTH; k++)
+      if (race_edge[race_count][k] != race_edge[race_count][k - 1] + 1)
+        fail($sformatf("race trial %0d: poisoned records not on consecutive edges", race_count));
+    race_count++;
+  endtask
+
+  function automatic longint race_before(input int trial, input int index);
+    if (index <= 0) return -(longint'(1) << 40);
+    return race_edge[trial][index - 1];
+  endfunction
+
+  function automatic longint race_at(input int trial, input int index);
+    if (index >= RACE_LENGTH) return longint'(1) << 40;
+    return race_edge[trial][index];
+  endfunction
+
+  // Index of the logged record in its trial, RACE_LENGTH when the log is empty
+  function automatic int race_logged(input int trial);
+    if (!race_entry[trial][31]) return RACE_LENGTH;
+    for (int k = 0; k < RACE_LENGTH; k++) if (race_series[trial][k] == int'(race_entry[trial][13:0])) return k;
+    return -1;
+  endfunction
+
+  task automatic race_check();
+    int chosen = -1;
+    longint delay = 0;
+    longint lag = 0;
+    int kept = 0;
+    int beyond = 0;
+
+    // A fabric edge of the address phase and a sample delay must fit every counter read
+    // (a count v puts the sample after record v-1 and at or before record v) and pin the
+    // first log event against its record in the log reads. Every fit must agree.
+    for (int m = 0; m < 4; m++) begin
+      longint low = -(longint'(1) << 40);
+      longint high = longint'(1) << 40;
+      longint lag_low = -(longint'(1) << 40);
+      longint lag_high = longint'(1) << 40;
+      for (int t = 0; t < race_count; t++) begin
+        if (race_kind[t] == RACE_COUNTER) begin
+          int v = int'(race_value[t]);
+          if (race_before(t, v) + 1 - race_address[t][m] > low) low = race_before(t, v) + 1 - race_address[t][m];
+          if (race_at(t, v) - race_address[t][m] < high) high = race_at(t, v) - race_address[t][m];
+        end
+      end
+      if (low != high) continue;
+      for (int t = 0; t < race_count; t++) begin
+        if (race_kind[t] == RACE_LOG) begin
+          longint sample = race_address[t][m] + low - race_edge[t][0];
+          if (race_entry[t][31]) begin
+            if (sample - 1 < lag_high) lag_high = sample - 1;
+          end else if (sample > lag_low) lag_low = sample;
+        end
+      end
+      if (lag_low != lag_high) continue;
+      if (chosen >= 0 && lag_low != lag) begin
+        fail($sformatf("clear race: fabric edges %0d and %0d both fit and place the first log event differently",
+                       chosen, m));
+        return;
+      end
+      if (chosen < 0) begin
+        chosen = m;
+        delay = low;
+        lag = lag_low;
+      end
+    end
+    if (chosen < 0) begin
+      fail("clear race: no fixed read sampling fits the counter reads and pins the first log event");
+      return;
+    end
+
+    // Clears: a count n puts the clear at record 7-n; the event of that edge must stay
+    for (int t = 0; t < race_count; t++) begin
+      if (race_kind[t] == RACE_CLEAR) begin
+        int n = int'(race_value[t]);
+        int logged = race_logged(t);
+        int expected = RACE_LENGTH;
+        longint clear_edge;
+        if (n < 1 || n >= RACE_LENGTH) begin
+          beyond++;
+          continue;
+        end
+        clear_edge = race_edge[t][RACE_LENGTH - 1 - n];
+        for (int k = RACE_LENGTH - 1; k >= 0; k--) if (race_edge[t][k] + lag >= clear_edge) expected = k;
+        if (logged != expected)
+          fail($sformatf("clear race trial %0d: clear at record %0d, log holds record %0d, expected %0d (entry %h)",
+                         t, RACE_LENGTH - 1 - n, logged, expected, race_entry[t]));
+        else if (expected < RACE_LENGTH) kept++;
+      end
+    end
+    $display("clear race: reads sample %0d feed edges after fabric edge %0d of the address phase, first event %0d edges from its record",
+             delay, chosen, lag);
+    $display("clear race: %0d clears met an event of their own cycle and kept it, %0d fell outside the run", kept, beyond);
+    if (kept < 2) fail("clear race: fewer than two clears met an event of their own cycle");
+  endtask
+
   // Order search over the records and window accesses of one series
 
   localparam int SEARCH_LIMIT = 200000;
@@ -1012,7 +1174,21 @@ module tb_mazurka_ofd;
     port_records = '{0, 0};
     measure_first = -1;
     measure_last = -1;
-    for (int lane = 0; lane < 4; lane++) last_transfer[lane] = -1;
+    for (int lane = 0; lane < 4; lane++) begin
+      last_transfer[lane] = -1;
+      lane_taken[lane] = 0;
+    end
+  endtask
+
+  // Returns in the first cycle in which record number count of the phase on this lane is valid.
+  task automatic await_record(input int lane, input int count);
+    int port = lane / 2;
+    for (int waited = 0; waited < 20000; waited++) begin
+      @(negedge feed_clk);
+      if (lane_taken[lane] >= count) return;
+      if (lane_taken[lane] == count - 1 && rec_valid[port] === 1'b1 && int'(rec_data[port][5:4]) == lane) return;
+    end
+    fail($sformatf("record %0d of lane %0d never became valid", count, lane));
   endtask
 
   function automatic bit traffic_pending();
@@ -1095,6 +1271,9 @@ module tb_mazurka_ofd;
             fail($sformatf("layout versions seen %b, expected %b", versions_seen, a[7:0]));
         end
         OP_IDLE: ahb_idle_transfer(a[11:0], flags[1], flags[0]);
+        OP_AWAIT: await_record(int'(a[1:0]), int'(d));
+        OP_RACE: race_trial(int'(flags), int'(d));
+        OP_RACE_CHECK: race_check();
         OP_OVERTAKEN: begin
           if (overtaken < int'(a))
             fail($sformatf("%0d pairs of records left in the opposite order to their grants, expected at least %0d",
@@ -1127,6 +1306,7 @@ module tb_mazurka_ofd;
       lane_gap[lane] = -1;
       lane_holding[lane] = 1'b0;
       lane_version[lane] = 0;
+      lane_taken[lane] = 0;
       last_transfer[lane] = -1;
     end
     rec_ready = '0;
