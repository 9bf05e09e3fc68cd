from collections import deque
from dataclasses import dataclass, replace

# SIZES
TMU_BINS = 8
GROUPS = 4
PINS = 8
VECTORS_PER_PIN = 64
SLOTS = PINS * VECTORS_PER_PIN
DESKEW_ENTRIES = 256
BIN_MAP_ENTRIES = 16
LOG_ENTRIES = 512

# FIELD LIMITS
TIME_BITS = 38
TIME_MASK = (1 << TIME_BITS) - 1
TIME_SIGN = 1 << (TIME_BITS - 1)
WORD_MASK = 0xFFFFFFFF
DELAY_MAX = 0xFFFF
COUNT_MAX = (1 << 24) - 1
FAIL_MAX = (1 << 24) - 1
SUM_MASK = (1 << 40) - 1
COUNTER_MAX = 0xFFFF
TIMESTAMP_MASK = (1 << 20) - 1

# TIMING IN MCLK EDGES
RUN_PIPE = 2                  # run pins to partition run pins
RESULT_LATENCY = 4            # compare acceptance to res_valid
COUNTER_LATENCY = 3           # record acceptance to the missing-edge and unmatched-compare counters
CHECK_LATENCY = 2             # res_valid to limit check and FIFO write
LOG_LATENCY = RESULT_LATENCY + CHECK_LATENCY + 2    # merge buffer, then log write
EVENT_LAG = 2                 # check edge to the IRQ_STATUS fail bit
FAIL_CLEAR = RUN_PIPE + 1 + RESULT_LATENCY + CHECK_LATENCY    # run start to FAIL clear
TIMESTAMP_SWITCH = FAIL_CLEAR + 2    # run start to the first log write stamped from it
DRAIN_MIN = 3                 # drain start to earliest end
DRAIN_LIMIT = 1024            # drain start to forced end

# The drain check at edge D sees the pending bits left by the records
# accepted up to edge D-4, because the pair stage sits three edges behind
# acceptance. That lag is what puts the earliest drain end at u+6.
PAIR_TABLE_LAG = 4

# A table access waits two edges after the last run or drain edge, so the
# last record of the run has read its table. A drain ending at u+6 then
# gives the first accepted request at u+8.
IDLE_GUARD = 2

# A compare clears its pending bit three edges after it is accepted, so
# pending_left after a drain that ends by its time limit at edge D is read
# from the pair table at D+3. idle waits for it, which puts the first
# accepted request at D+3 instead of D+2.
PENDING_LEFT_LAG = 3

# REGISTER ACCESS TIMING
# Edges from the edge A that takes a transfer on the mclk side to its answer.
LOCAL_ACCESS = 1
LOG_ACCESS = 3
LIMIT_ACCESS = 5
WINDOW_ACCESS = 9
NOT_READY_ACCESS = 5

# Edges from A to the edge at which the access acts: a local register is
# written at A+1, a LIMIT word at A+3, a FAIL read returns the count after
# A+2, and a partition samples a window or DESKEW_DATA request at A+3.
LOCAL_ACTS = 1
GROUP_BUS_ACTS = 3

# TOP REGISTERS
ID_CODE = 0x746D01
LIMIT_RESET = 0xFFFF0000
REG_ID = 0x0000
REG_CAPTURE = 0x0004
REG_STATUS = 0x0008
REG_IRQ_STATUS = 0x000C
REG_IRQ_MASK = 0x0010
REG_DESKEW_ADDR = 0x0014
REG_DESKEW_DATA = 0x0018
LIMIT_BASE = 0x0100
FAIL_BASE = 0x0200
GROUP_WINDOW_BASE = 0x1000
GROUP_WINDOW_SIZE = 0x1000
LOG_BASE = 0x8000
IRQ_LOG_FULL = 1 << 0
IRQ_LIMIT_FAIL = 1 << 2
IRQ_BITS = IRQ_LOG_FULL | IRQ_LIMIT_FAIL

# PARTITION CONFIGURATION SPACE
DRIVE_DESKEW_BASE = 0x000
COMPARE_DESKEW_BASE = 0x100
BIN_MAP_BASE = 0x200
BIN_BASE = 0x240
MISSING_BASE = 0x280
UNMATCHED_BASE = 0x288
GROUP_STATUS = 0x290
GROUP_CONTROL = 0x291


# TIME ARITHMETIC
def deskew_value(entry):
    entry &= WORD_MASK
    return entry - (1 << 32) if entry & 0x80000000 else entry


def corrected_time(time, entry):
    return (time - deskew_value(entry)) & TIME_MASK


def signed_time(value):
    value &= TIME_MASK
    return value - (1 << TIME_BITS) if value & TIME_SIGN else value


def saturating_increment(value, limit=COUNTER_MAX):
    return value + 1 if value < limit else limit


# RECORDS
@dataclass(frozen=True)
class Record:
    pin: int = 0
    polarity: int = 0
    tset: int = 0
    vector: int = 0
    coarse: int = 0
    fine: int = 0

    @classmethod
    def timed(cls, time, **fields):
        time &= TIME_MASK
        return cls(coarse=time >> 8, fine=time & 0xFF, **fields)

    @property
    def time(self):
        return ((self.coarse << 8) | self.fine) & TIME_MASK

    @property
    def group_pin(self):
        return self.pin & 7

    @property
    def table_index(self):
        return (self.group_pin << 5) | ((self.polarity & 1) << 4) | (self.tset & 0xF)

    @property
    def slot(self):
        return (self.group_pin << 6) | (self.vector & 0x3F)

    @property
    def tag(self):
        return (self.vector >> 6) & 0x3FF

    def pack(self):
        return ((self.pin & 0x1F) << 59
                | (self.polarity & 1) << 58
                | (self.tset & 0xF) << 54
                | (self.vector & 0xFFFF) << 38
                | (self.coarse & 0x3FFFFFFF) << 8
                | (self.fine & 0xFF))

    @classmethod
    def unpack(cls, word):
        return cls(pin=(word >> 59) & 0x1F,
                   polarity=(word >> 58) & 1,
                   tset=(word >> 54) & 0xF,
                   vector=(word >> 38) & 0xFFFF,
                   coarse=(word >> 8) & 0x3FFFFFFF,
                   fine=word & 0xFF)


def pack_record(**fields):
    return Record(**fields).pack()


def unpack_record(word):
    return Record.unpack(word)


def as_record(value):
    if value is None or isinstance(value, Record):
        return value
    return Record.unpack(value)


@dataclass(frozen=True)
class Result:
    range_flag: int
    vector: int
    delay: int
    tset: int
    polarity: int
    pin: int

    def pack(self):
        return ((self.range_flag & 1) << 40
                | (self.vector & 0xFFFF) << 24
                | (self.delay & 0xFFFF) << 8
                | (self.tset & 0xF) << 4
                | (self.polarity & 1) << 3
                | (self.pin & 7))

    @classmethod
    def unpack(cls, word):
        return cls(range_flag=(word >> 40) & 1,
                   vector=(word >> 24) & 0xFFFF,
                   delay=(word >> 8) & 0xFFFF,
                   tset=(word >> 4) & 0xF,
                   polarity=(word >> 3) & 1,
                   pin=word & 7)


@dataclass(frozen=True)
class LogEntry:
    vector: int
    delay: int
    timestamp: int
    fail: int
    range_flag: int
    tset: int
    polarity: int
    pin: int

    def words(self):
        first = (self.vector & 0xFFFF) << 16 | (self.delay & 0xFFFF)
        second = ((self.timestamp & TIMESTAMP_MASK) << 12
                  | (self.fail & 1) << 11
                  | (self.range_flag & 1) << 10
                  | (self.tset & 0xF) << 6
                  | (self.polarity & 1) << 5
                  | (self.pin & 0x1F))
        return first, second

    @classmethod
    def from_words(cls, first, second):
        return cls(vector=first >> 16,
                   delay=first & 0xFFFF,
                   timestamp=second >> 12,
                   fail=(second >> 11) & 1,
                   range_flag=(second >> 10) & 1,
                   tset=(second >> 6) & 0xF,
                   polarity=(second >> 5) & 1,
                   pin=second & 0x1F)


def measure(drive_time, compare_time):
    """Delay and range flag from two corrected times."""
    raw = signed_time(compare_time - drive_time)
    if raw < 0:
        return 0, 1
    if raw > DELAY_MAX:
        return DELAY_MAX, 1
    return raw, 0


# ACCUMULATOR BIN
class Bin:
    def __init__(self):
        self.clear()

    def clear(self):
        self.minimum = DELAY_MAX
        self.maximum = 0
        self.total = 0
        self.count = 0
        self.overflow = 0

    def copy(self):
        other = Bin()
        other.__dict__.update(self.__dict__)
        return other

    def fold(self, delay):
        self.minimum = min(self.minimum, delay)
        self.maximum = max(self.maximum, delay)
        if self.count >= COUNT_MAX:
            self.overflow = 1
            return
        self.count += 1
        self.total = (self.total + delay) & SUM_MASK
        if self.count == COUNT_MAX:
            self.overflow = 1

    def read_word(self, word):
        if word == 0:
            return self.overflow << 31 | self.count
        if word == 1:
            return self.maximum << 16 | self.minimum
        if word == 2:
            return self.total & WORD_MASK
        return (self.total >> 32) & 0xFF

    def write_word(self, word, value):
        if word == 0:
            self.overflow = (value >> 31) & 1
            self.count = value & COUNT_MAX
        elif word == 1:
            self.maximum = (value >> 16) & 0xFFFF
            self.minimum = value & 0xFFFF
        elif word == 2:
            self.total = (self.total & ~WORD_MASK) | (value & WORD_MASK)
        else:
            self.total = (self.total & WORD_MASK) | ((value & 0xFF) << 32)


@dataclass(frozen=True)
class StoredDrive:
    tag: int
    time: int
    polarity: int
    tset: int


@dataclass(frozen=True)
class GroupStatus:
    running: bool
    draining: bool
    idle: bool
    pending_left: bool

    @property
    def word(self):
        return (int(self.running) | int(self.draining) << 1
                | int(self.idle) << 2 | int(self.pending_left) << 3)

    @classmethod
    def from_word(cls, word):
        return cls(bool(word & 1), bool(word & 2), bool(word & 4), bool(word & 8))


# PARTITION
class TmuPartition:
    """One tmu_group. Each step() is one mclk edge at the partition's ports."""

    def __init__(self, bins=TMU_BINS):
        if not 1 <= bins <= BIN_MAP_ENTRIES:
            raise ValueError(f"bins must be 1 to {BIN_MAP_ENTRIES}, not {bins}")
        self.bin_count = bins
        self.edge = -1

        # SRAM contents, kept through a reset
        self.drive_deskew = [0] * DESKEW_ENTRIES
        self.compare_deskew = [0] * DESKEW_ENTRIES
        self.store = [None] * SLOTS

        self.reset()

    def reset(self):
        """mrst_n pulse: registers to reset values, records in flight dropped."""
        self.pending = [False] * SLOTS
        self.pending_count = 0
        self.bin_map = [index % self.bin_count for index in range(BIN_MAP_ENTRIES)]
        self.bins = [Bin() for _ in range(self.bin_count)]

        # snapshot register resets to zero
        self.snapshot = Bin()
        self.snapshot.minimum = 0

        self.missing = [0] * PINS
        self.unmatched = [0] * PINS
        self.keep_bins = False

        # run state seen by the next edge
        self.run_on = False
        self.draining = False
        self.drain_start = None
        self.pending_left = False
        self.limit_end = None

        self.busy_history = deque([False] * IDLE_GUARD, maxlen=IDLE_GUARD)
        self.pending_history = deque([0] * PAIR_TABLE_LAG, maxlen=PAIR_TABLE_LAG)
        self.events = {}

    # STREAMS
    def step(self, drive=None, compare=None, run_start=False, run_stop=False):
        """Advance one edge. Returns the Result on res_* at this edge, or None."""
        self.edge += 1
        edge = self.edge
        drive = as_record(drive)
        compare = as_record(compare)

        # compare before drive within one edge
        if compare is not None and (self.run_on or self.draining):
            self._take_compare(compare, edge)
        if drive is not None and self.run_on:
            self._take_drive(drive, edge)
        self.pending_history.append(self.pending_count)

        result = self._retire(edge)

        self.busy_history.append(self.run_on or self.draining)
        self._decide_pending_left(edge)
        self._advance_run(bool(run_start), bool(run_stop), edge)
        return result

    def _schedule(self, edge, event):
        self.events.setdefault(edge, []).append(event)

    def _take_compare(self, compare, edge):
        slot = compare.slot
        stored = self.store[slot]
        retire_edge = edge + RESULT_LATENCY
        if not (self.pending[slot] and stored.tag == compare.tag):
            self._schedule(edge + COUNTER_LATENCY, ("unmatched", compare.group_pin))
            return

        self.pending[slot] = False
        self.pending_count -= 1
        compare_time = corrected_time(compare.time, self.compare_deskew[compare.table_index])
        delay, range_flag = measure(stored.time, compare_time)
        result = Result(range_flag=range_flag, vector=compare.vector & 0xFFFF, delay=delay,
                        tset=stored.tset, polarity=stored.polarity, pin=compare.group_pin)
        self._schedule(retire_edge, ("result", result))

    def _take_drive(self, drive, edge):
        slot = drive.slot
        if self.pending[slot]:
            self._schedule(edge + COUNTER_LATENCY, ("missing", drive.group_pin))
        else:
            self.pending[slot] = True
            self.pending_count += 1
        drive_time = corrected_time(drive.time, self.drive_deskew[drive.table_index])
        self.store[slot] = StoredDrive(drive.tag, drive_time, drive.polarity & 1, drive.tset & 0xF)

    # STATISTICS
    def _retire(self, edge):
        result = None
        # A clear takes effect before the counts and results of its own
        # edge, which belong to the new run.
        events = sorted(self.events.pop(edge, []), key=lambda event: not event[0].startswith("clear"))
        for kind, value in events:
            if kind == "clear_bins":
                if not self.keep_bins:
                    for accumulator in self.bins:
                        accumulator.clear()
            elif kind == "clear_counters":
                self.missing = [0] * PINS
                self.unmatched = [0] * PINS
            elif kind == "missing":
                self.missing[value] = saturating_increment(self.missing[value])
            elif kind == "unmatched":
                self.unmatched[value] = saturating_increment(self.unmatched[value])
            else:
                result = value
                self._fold(value)
        return result

    def _fold(self, result):
        if result.range_flag:
            return
        index = self.bin_map[(result.pin << 1) | result.polarity]
        if index < self.bin_count:
            self.bins[index].fold(result.delay)

    # RUN CONTROL
    def _decide_pending_left(self, edge):
        # The state after this step is what edge+1 sees, so the decision
        # at D+3 is taken here at D+2. Records after the drain leave the
        # pending bits alone.
        if self.limit_end is None or edge < self.limit_end + PENDING_LEFT_LAG - 1:
            return
        self.limit_end = None
        self.pending_left = self.pending_count > 0

    def _advance_run(self, run_start, run_stop, edge):
        next_edge = edge + 1
        if run_start:
            self.run_on = True
            self.draining = False
            self.drain_start = None
            self.pending_left = False
            self.limit_end = None
            self.pending = [False] * SLOTS
            self.pending_count = 0
            # The counters are cleared with the pair table, one edge before
            # the bins, each at the edge a record of the new run would reach it.
            self._schedule(next_edge + COUNTER_LATENCY, ("clear_counters", None))
            self._schedule(next_edge + RESULT_LATENCY, ("clear_bins", None))
        elif run_stop and self.run_on:
            self.run_on = False
            self.draining = True
            self.drain_start = next_edge
        elif self.draining:
            # A drain that lasts to its limit ends by the limit, even when
            # the pending check at that edge finds nothing.
            seen_pending = self.pending_history[0]
            if next_edge >= self.drain_start + DRAIN_LIMIT:
                self.draining = False
                self.limit_end = next_edge
            elif next_edge >= self.drain_start + DRAIN_MIN and seen_pending == 0:
                self.draining = False

    @property
    def idle(self):
        return not (self.run_on or self.draining or any(self.busy_history)
                    or self.limit_end is not None)

    @property
    def status(self):
        return GroupStatus(self.run_on, self.draining, self.idle, self.pending_left)

    # CONFIGURATION BUS
    def cfg_read(self, address):
        return self.cfg_access(False, address)

    def cfg_write(self, address, data):
        return self.cfg_access(True, address, data)

    def cfg_access(self, write, address, data=0):
        """One request, sampled at the next edge. Returns (error, rdata)."""
        error = (True, 0)
        data &= WORD_MASK
        idle = self.idle

        # deskew tables
        if DRIVE_DESKEW_BASE <= address < BIN_MAP_BASE:
            if not idle:
                return error
            table = self.drive_deskew if address < COMPARE_DESKEW_BASE else self.compare_deskew
            entry = address & 0xFF
            if write:
                table[entry] = data
                return False, 0
            return False, table[entry]

        # bin map
        if BIN_MAP_BASE <= address < BIN_MAP_BASE + BIN_MAP_ENTRIES:
            if not idle:
                return error
            entry = address - BIN_MAP_BASE
            if write:
                self.bin_map[entry] = data & 0xF
                return False, 0
            return False, self.bin_map[entry]

        # bins
        if BIN_BASE <= address < BIN_BASE + 4 * BIN_MAP_ENTRIES:
            index, word = divmod(address - BIN_BASE, 4)
            if index >= self.bin_count:
                return error
            if write:
                if not idle:
                    return error
                self.bins[index].write_word(word, data)
                return False, 0
            if word == 0:
                self.snapshot = self.bins[index].copy()
            return False, self.snapshot.read_word(word)

        # control
        if address == GROUP_CONTROL:
            if not idle:
                return error
            if write:
                self.keep_bins = bool(data & 1)
                return False, 0
            return False, int(self.keep_bins)

        # counters and status
        if write:
            return error
        if MISSING_BASE <= address < MISSING_BASE + PINS:
            return False, self.missing[address - MISSING_BASE]
        if UNMATCHED_BASE <= address < UNMATCHED_BASE + PINS:
            return False, self.unmatched[address - UNMATCHED_BASE]
        if address == GROUP_STATUS:
            return False, self.status.word
        return error


# CAPTURE LOG
class CaptureLog:
    """Group FIFOs, merge registers, the log writer and the 512-entry log.

    Only the selected group's results are taken, at most one an edge, and the
    writer never waits, so every stage holds one entry and passes it on at the
    next edge. The path is kept as two stages: the FIFO of the check edge and
    the merge register one edge later, whose entry is written at the edge
    after that.

    CAPTURE writes act at once. The limit check of an edge takes results under
    the capture state latched at the end of the edge before, so a write made
    between edges X-1 and X (taken at A = X-1) applies from the check at X+1."""

    def __init__(self):
        self.memory = [(0, 0)] * LOG_ENTRIES
        self.reset()

    def reset(self):
        self.enable = False
        self.group = 0
        self.fails_only = False
        self.count = 0
        self.full = False
        self.fifo = None
        self.merge = None
        self.latch()

    @property
    def control(self):
        return int(self.enable) | self.group << 1 | int(self.fails_only) << 3

    def write_control(self, value):
        enable = bool(value & 1)
        if enable and not self.enable:
            self.count = 0
            self.full = False
            self.flush()
        self.enable = enable
        self.group = (value >> 1) & 3
        self.fails_only = bool(value & 8)

    def flush(self):
        self.fifo = None
        self.merge = None

    def latch(self):
        """End of an edge: the state that the next edge's check takes results under."""
        self.taking = (self.capturing, self.group, self.fails_only)

    @property
    def capturing(self):
        return self.enable and not self.full

    @property
    def idle(self):
        return self.full or not self.enable

    def advance(self, timestamp):
        """Log write and merge register of one edge. Returns True when the
        write fills the log, which loses the entries still on the path."""
        entry, self.merge, self.fifo = self.merge, self.fifo, None
        if entry is None or self.full:
            return False
        self.memory[self.count] = replace(entry, timestamp=timestamp).words()
        self.count += 1
        if self.count < LOG_ENTRIES:
            return False
        self.full = True
        self.flush()
        return True

    def offer(self, group, entry, failed):
        """FIFO write of one checked result."""
        capturing, selected, fails_only = self.taking
        if not capturing or group != selected:
            return
        if fails_only and not failed:
            return
        assert self.fifo is None, "two results taken at one edge"
        self.fifo = entry

    @property
    def status_bits(self):
        return (int(self.capturing) << 1 | int(self.full) << 2 | int(self.idle) << 3
                | self.count << 4)


def per_group(value):
    if value is None:
        return [None] * GROUPS
    if isinstance(value, dict):
        return [value.get(group) for group in range(GROUPS)]
    value = list(value)
    return value + [None] * (GROUPS - len(value))


# REGISTER ACCESS TIMING
def is_local(address):
    return address in (REG_ID, REG_CAPTURE, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_MASK,
                       REG_DESKEW_ADDR)


def is_limit(address):
    return LIMIT_BASE <= address < FAIL_BASE + 4 * GROUPS * PINS


def is_window(address):
    return (address == REG_DESKEW_DATA
            or GROUP_WINDOW_BASE <= address < GROUP_WINDOW_BASE + GROUPS * GROUP_WINDOW_SIZE)


def is_log(address):
    return LOG_BASE <= address < LOG_BASE + 8 * LOG_ENTRIES


def access_cycles(address, log_busy=False, group_ready=True):
    """n, the edges from A to the answer of a transfer that the mclk side takes."""
    if is_local(address):
        return LOCAL_ACCESS
    if is_log(address):
        return LOCAL_ACCESS if log_busy else LOG_ACCESS
    if is_limit(address):
        return LIMIT_ACCESS
    if is_window(address):
        return WINDOW_ACCESS if group_ready else NOT_READY_ACCESS
    raise ValueError(f"no register at {address:#06x}")


def acting_offset(address):
    """Edges from A to the edge X at which the model performs the access.
    Call the model's access between steps X-1 and X."""
    if is_limit(address) or is_window(address):
        return GROUP_BUS_ACTS
    return LOCAL_ACTS


# TOP
class TmuTop:
    """tigress_tmu. step() is one mclk edge, and AHB accesses fall between
    edges. An access made between steps X-1 and X acts at edge X, so it models
    the transfer taken at A = X - acting_offset(address)."""

    def __init__(self, bins=TMU_BINS):
        self.bin_count = bins
        self.edge = -1
        self.groups = [TmuPartition(bins) for _ in range(GROUPS)]
        self.capture = CaptureLog()
        self._reset_registers()

    def reset(self):
        """mrst_n pulse over the whole mclk domain."""
        for group in self.groups:
            group.reset()
        self.capture.reset()
        self._reset_registers()

    def _reset_registers(self):
        self.running = False
        self.timestamp_origin = self.edge + 1
        self.start_edges = deque(maxlen=4)
        self.run_pipe = deque([(False, False)] * (RUN_PIPE + 1), maxlen=RUN_PIPE + 1)
        self.result_pipe = deque([[None] * GROUPS] * (CHECK_LATENCY + 1),
                                 maxlen=CHECK_LATENCY + 1)
        self.limits = [LIMIT_RESET] * (GROUPS * PINS)
        self.checked_limits = list(self.limits)
        self.limit_writes = deque()
        self.fails = [0] * (GROUPS * PINS)
        self.fail_clear_edges = set()
        self.events = {}
        self.irq_status = 0
        self.irq_mask = 0
        self.deskew_address = 0

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_mask)

    def _timestamp(self, edge):
        base = self.timestamp_origin
        for start in reversed(self.start_edges):
            if edge >= start + TIMESTAMP_SWITCH:
                base = start
                break
        return (edge - base) & TIMESTAMP_MASK


    # STREAMS
    def step(self, drives=None, compares=None, run_start=False, run_stop=False):
        """Advance one edge. drives and compares are per group (list or dict) of
        Record, packed 64-bit int or None. Returns the four groups' res_* at this edge."""
        self.edge += 1
        edge = self.edge

        # A LIMIT word written at edge X serves the checks from X+1 on.
        while self.limit_writes and self.limit_writes[0][0] < edge:
            _, pin, value = self.limit_writes.popleft()
            self.checked_limits[pin] = value

        # run pins
        start = bool(run_start)
        stop = bool(run_stop) and not start and self.running
        if start:
            self.running = True
            self.start_edges.append(edge)
            self.fail_clear_edges.add(edge + FAIL_CLEAR)
        elif stop:
            self.running = False
        self.run_pipe.append((start, stop))
        group_start, group_stop = self.run_pipe[0]

        # partitions
        results = [group.step(drive, compare, group_start, group_stop)
                   for group, drive, compare
                   in zip(self.groups, per_group(drives), per_group(compares))]

        # log writer and merge registers
        filled = self.capture.advance(self._timestamp(edge))
        if filled:
            self.irq_status |= IRQ_LOG_FULL

        # limit check and FIFO write
        self.result_pipe.append(results)
        if edge in self.fail_clear_edges:
            self.fail_clear_edges.discard(edge)
            self.fails = [0] * (GROUPS * PINS)
        for group, result in enumerate(self.result_pipe[0]):
            if result is not None:
                self._check(group, result, edge)

        # fail events of the checks two edges back
        self.irq_status |= self.events.pop(edge, 0)
        self.capture.latch()
        return results

    def _check(self, group, result, edge):
        pin = group * PINS + result.pin
        limit = self.checked_limits[pin]
        low = limit & 0xFFFF
        high = limit >> 16
        failed = int(bool(result.range_flag) or result.delay < low or result.delay > high)
        if failed:
            self.fails[pin] = saturating_increment(self.fails[pin], FAIL_MAX)
            self.events[edge + EVENT_LAG] = IRQ_LIMIT_FAIL

        entry = LogEntry(vector=result.vector, delay=result.delay, timestamp=0, fail=failed,
                         range_flag=result.range_flag, tset=result.tset,
                         polarity=result.polarity, pin=pin)
        self.capture.offer(group, entry, failed)

    # AHB
    def ahb_read(self, address, size=2):
        """Returns (ok, hrdata)."""
        return self._transfer(address, None, size)

    def ahb_write(self, address, data, size=2):
        """Returns (ok, 0)."""
        return self._transfer(address, data & WORD_MASK, size)

    @property
    def status_word(self):
        return int(self.running) | self.capture.status_bits

    def _transfer(self, address, data, size):
        error = (False, 0)
        done = (True, 0)
        write = data is not None
        if size != 2 or address & 3 or not 0 <= address <= 0xFFFF:
            return error

        # read-only words
        if address == REG_ID:
            return error if write else (True, ID_CODE << 8 | self.bin_count)
        if address == REG_STATUS:
            return error if write else (True, self.status_word)
        if FAIL_BASE <= address < FAIL_BASE + 4 * GROUPS * PINS:
            return error if write else (True, self.fails[(address - FAIL_BASE) >> 2])

        # control registers
        if address == REG_CAPTURE:
            if write:
                self.capture.write_control(data)
                return done
            return True, self.capture.control
        if address == REG_IRQ_STATUS:
            if write:
                self.irq_status &= ~data & IRQ_BITS
                return done
            return True, self.irq_status
        if address == REG_IRQ_MASK:
            if write:
                self.irq_mask = data & IRQ_BITS
                return done
            return True, self.irq_mask
        if address == REG_DESKEW_ADDR:
            if write:
                self.deskew_address = data & 0x7FF
                return done
            return True, self.deskew_address
        if address == REG_DESKEW_DATA:
            return self._deskew_data(write, data)
        if LIMIT_BASE <= address < LIMIT_BASE + 4 * GROUPS * PINS:
            pin = (address - LIMIT_BASE) >> 2
            if write:
                self.limits[pin] = data
                self.limit_writes.append((self.edge + 1, pin, data))
                return done
            return True, self.limits[pin]

        # group windows
        if GROUP_WINDOW_BASE <= address < GROUP_WINDOW_BASE + GROUPS * GROUP_WINDOW_SIZE:
            group = (address - GROUP_WINDOW_BASE) // GROUP_WINDOW_SIZE
            failed, value = self.groups[group].cfg_access(write, (address >> 2) & 0x3FF, data or 0)
            return error if failed else (True, value)

        # capture log
        if is_log(address):
            if write or not self.capture.idle:
                return error
            index, word = divmod(address - LOG_BASE, 8)
            return True, self.capture.memory[index][word >> 2]
        return error

    def _deskew_data(self, write, data):
        group = (self.deskew_address >> 9) & 3
        table = (self.deskew_address >> 8) & 1
        entry = self.deskew_address & 0xFF
        failed, value = self.groups[group].cfg_access(write, table << 8 | entry, data or 0)
        if failed:
            return False, 0
        self.deskew_address = (self.deskew_address & ~0xFF) | ((entry + 1) & 0xFF)
        return True, value
