import sys
from collections import defaultdict
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.tmu_model import (  # noqa: E402
    COUNT_MAX, DELAY_MAX, DRAIN_LIMIT, FAIL_MAX, LIMIT_RESET, LOG_ENTRIES, LOG_LATENCY,
    PENDING_LEFT_LAG, TIME_MASK, TMU_BINS, Bin, CaptureLog, GroupStatus, LogEntry, Record, Result,
    TmuPartition, TmuTop, access_cycles, acting_offset, pack_record, unpack_record,
)

CASES = ROOT / "tests" / "cases"


# ADDRESSES
CAPTURE = 0x0004
STATUS = 0x0008
IRQ_STATUS = 0x000C
IRQ_MASK = 0x0010
DESKEW_ADDR = 0x0014
DESKEW_DATA = 0x0018


def limit_address(pin):
    return 0x0100 + 4 * pin


def fail_address(pin):
    return 0x0200 + 4 * pin


def window(group, word):
    return 0x1000 * (group + 1) + 4 * word


def log_address(index, word):
    return 0x8000 + 8 * index + 4 * word


def bin_word(index, word):
    return 0x240 + 4 * index + word


# BENCH
class Bench:
    """Steps the top from a schedule. Actions listed at edge X run just before
    step X, so a group access among them is sampled by the partition at X."""

    def __init__(self, **options):
        self.top = TmuTop(**options)
        self.drives = defaultdict(dict)
        self.compares = defaultdict(dict)
        self.starts = set()
        self.stops = set()
        self.actions = defaultdict(list)
        self.results = []

    def drive(self, edge, record, group=0):
        self.drives[edge][group] = record

    def compare(self, edge, record, group=0):
        self.compares[edge][group] = record

    def at(self, edge, action):
        self.actions[edge].append(action)

    def taken_at(self, edge, write, address, data=0, answers=None):
        """The transfer that the mclk side takes at edge A, with its answer
        appended to answers."""
        def access(top):
            answer = top.ahb_write(address, data) if write else top.ahb_read(address)
            if answers is not None:
                answers.append(answer)
        self.at(edge + acting_offset(address), access)

    def run_to(self, last_edge):
        top = self.top
        while top.edge < last_edge:
            edge = top.edge + 1
            for action in self.actions.pop(edge, []):
                action(top)
            results = top.step(self.drives.pop(edge, None), self.compares.pop(edge, None),
                               edge in self.starts, edge in self.stops)
            for group, result in enumerate(results):
                if result is not None:
                    self.results.append((edge, group, result))

    def read(self, address):
        ok, data = self.top.ahb_read(address)
        assert ok, hex(address)
        return data

    def write(self, address, data):
        ok, _ = self.top.ahb_write(address, data)
        assert ok, hex(address)

    def group_status(self, group=0):
        return GroupStatus.from_word(self.read(window(group, 0x290)))

    def missing(self, pin, group=0):
        return self.read(window(group, 0x280 + pin))

    def unmatched(self, pin, group=0):
        return self.read(window(group, 0x288 + pin))

    def bin(self, index, group=0):
        count_word = self.read(window(group, bin_word(index, 0)))
        extremes = self.read(window(group, bin_word(index, 1)))
        low_sum = self.read(window(group, bin_word(index, 2)))
        high_sum = self.read(window(group, bin_word(index, 3)))
        return {"count": count_word & COUNT_MAX, "overflow": count_word >> 31,
                "min": extremes & 0xFFFF, "max": extremes >> 16,
                "sum": high_sum << 32 | low_sum}


def pair(vector, drive_time, delay, pin=0, polarity=0, tset=0):
    fields = {"pin": pin, "polarity": polarity, "tset": tset, "vector": vector}
    return Record.timed(drive_time, **fields), Record.timed(drive_time + delay, **fields)


def run_until_idle(bench, stop, limit=3000):
    bench.run_to(stop + 3)
    while not bench.group_status().idle:
        assert bench.top.edge < limit, "drain never ended"
        bench.run_to(bench.top.edge + 1)
    bench.run_to(bench.top.edge + 8)


# RECORD FORMATS
def test_record_pack_round_trip():
    record = Record(pin=29, polarity=1, tset=11, vector=0xBEEF, coarse=0x2ABCDEF1, fine=0x5A)
    word = record.pack()
    assert word >> 59 == 29
    assert (word >> 58) & 1 == 1
    assert (word >> 54) & 0xF == 11
    assert (word >> 38) & 0xFFFF == 0xBEEF
    assert (word >> 8) & 0x3FFFFFFF == 0x2ABCDEF1
    assert word & 0xFF == 0x5A
    assert unpack_record(word) == record
    assert pack_record(pin=29, polarity=1, tset=11, vector=0xBEEF,
                       coarse=0x2ABCDEF1, fine=0x5A) == word
    assert record.group_pin == 5
    assert record.table_index == (5 << 5) | (1 << 4) | 11
    assert record.slot == (5 << 6) | (0xBEEF & 0x3F)


def test_result_and_log_formats():
    result = Result(range_flag=1, vector=0x1234, delay=0xFFFF, tset=9, polarity=1, pin=6)
    assert result.pack() == (1 << 40) | (0x1234 << 24) | (0xFFFF << 8) | (9 << 4) | (1 << 3) | 6
    assert Result.unpack(result.pack()) == result
    entry = LogEntry(vector=0x1234, delay=77, timestamp=0xFFFFF, fail=1, range_flag=0,
                     tset=3, polarity=1, pin=21)
    first, second = entry.words()
    assert first == 0x1234 << 16 | 77
    assert second == 0xFFFFF << 12 | 1 << 11 | 3 << 6 | 1 << 5 | 21
    assert LogEntry.from_words(first, second) == entry


def test_packed_records_accepted_on_streams():
    bench = Bench()
    drive, compare = pair(vector=3, drive_time=1000, delay=40, pin=2)
    bench.starts.add(0)
    bench.drive(3, drive.pack())
    bench.compare(4, compare.pack())
    bench.run_to(10)
    assert [(edge, result.delay) for edge, _, result in bench.results] == [(8, 40)]


# DR-1 PAIRING ACROSS THE 64-VECTOR WINDOW
DR1_PIN = 5
DR1_FIRST_VECTOR = 100
DR1_DELAY = 500


@pytest.mark.parametrize("count, lag", [(65, lag) for lag in range(60, 69)]
                         + [(200, lag) for lag in range(63, 67)])
def test_dr1_each_drive_measured_or_missing(count, lag):
    """count = 65 moves the first compare from 4 before to 4 after the 65th drive,
    count = 200 is steady traffic with compares 63 to 66 edges behind."""
    bench = Bench()
    start = 0
    first_drive = start + 3
    bench.starts.add(start)
    stop = first_drive + count - 3
    bench.stops.add(stop)
    for index in range(count):
        drive, compare = pair(DR1_FIRST_VECTOR + index, drive_time=3000 * index,
                              delay=DR1_DELAY + index, pin=DR1_PIN, polarity=1)
        bench.drive(first_drive + index, drive)
        bench.compare(first_drive + index + lag, compare)
    run_until_idle(bench, stop)

    # a drive is overwritten only by the drive 64 vectors on, accepted before its compare
    overwritten = {index for index in range(count) if index + 64 < count and lag > 64}
    expected = set(range(count)) - overwritten

    measured = [result.vector - DR1_FIRST_VECTOR for _, _, result in bench.results]
    assert sorted(measured) == sorted(expected)
    for edge, _, result in bench.results:
        index = result.vector - DR1_FIRST_VECTOR
        assert result.delay == DR1_DELAY + index
        assert result.pin == DR1_PIN and result.range_flag == 0
        assert edge == first_drive + index + lag + 4

    missing = bench.missing(DR1_PIN)
    assert missing == len(overwritten)
    assert len(measured) + missing == count
    assert bench.unmatched(DR1_PIN) == len(overwritten)
    assert not bench.group_status().pending_left


def test_dr1_review_case_drive_b_still_found():
    """Drive A (vector 100) and drive B (vector 164) share slot 36 of pin 5."""
    for offset in range(-4, 5):
        bench = Bench()
        bench.starts.add(0)
        drive_a, compare_a = pair(100, drive_time=10_000, delay=300, pin=DR1_PIN)
        drive_b, compare_b = pair(164, drive_time=90_000, delay=700, pin=DR1_PIN)
        bench.drive(3, drive_a)
        bench.drive(3 + 64, drive_b)
        bench.compare(3 + 64 + offset, compare_a)
        bench.compare(3 + 80, compare_b)
        bench.stops.add(90)
        run_until_idle(bench, 90)

        delays = sorted(result.delay for _, _, result in bench.results)
        if offset <= 0:
            assert delays == [300, 700]
            assert bench.missing(DR1_PIN) == 0
            assert bench.unmatched(DR1_PIN) == 0
        else:
            assert delays == [700]
            assert bench.missing(DR1_PIN) == 1
            assert bench.unmatched(DR1_PIN) == 1


# DR-5 COARSE WRAP AND DESKEW
def coarse_wrap_cases():
    for line in (CASES / "coarse_wrap.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            yield tuple(int(field, 0) for field in line.split())


@pytest.mark.parametrize("case", list(coarse_wrap_cases()))
def test_dr5_coarse_wrap(case):
    drive_coarse, drive_fine, compare_coarse, compare_fine, drive_deskew, compare_deskew, \
        delay, range_flag = case
    group, pin, polarity, tset = 1, 3, 1, 5
    entry = (pin << 5) | (polarity << 4) | tset
    fields = {"pin": 8 * group + pin, "polarity": polarity, "tset": tset, "vector": 42}
    bench = Bench()

    # deskew loader, drive table then compare table
    bench.write(DESKEW_ADDR, group << 9 | entry)
    bench.write(DESKEW_DATA, drive_deskew)
    bench.write(DESKEW_ADDR, group << 9 | 1 << 8 | entry)
    bench.write(DESKEW_DATA, compare_deskew)
    bench.write(CAPTURE, 1 | group << 1)

    bench.starts.add(0)
    bench.drive(3, Record(coarse=drive_coarse, fine=drive_fine, **fields), group)
    bench.compare(4, Record(coarse=compare_coarse, fine=compare_fine, **fields), group)
    bench.stops.add(5)
    bench.run_to(30)

    (edge, result_group, result), = bench.results
    assert (edge, result_group) == (8, group)
    assert (result.delay, result.range_flag) == (delay, range_flag)

    # range results skip the bins but fail the limit and are logged
    folded = bench.bin((pin << 1) | polarity, group)
    assert folded["count"] == (0 if range_flag else 1)
    assert bench.read(fail_address(8 * group + pin)) == range_flag
    bench.write(CAPTURE, 0)
    bench.run_to(32)
    logged = LogEntry.from_words(bench.read(log_address(0, 0)), bench.read(log_address(0, 1)))
    assert (logged.delay, logged.range_flag, logged.fail) == (delay, range_flag, range_flag)
    assert logged.pin == 8 * group + pin


# DR-3 TABLE ACCESS AROUND A RUN
OLD_DESKEW = 0
NEW_DESKEW = 64


def table_sweep(sample_edge, drive_edges, start=0, stop=20):
    bench = Bench()
    bench.starts.add(start)
    bench.stops.add(stop)
    for index, edge in enumerate(drive_edges):
        drive, compare = pair(index, drive_time=1000 * index, delay=500)
        bench.drive(edge, drive)
        bench.compare(edge + 1, compare)
    outcome = {}

    def write_new(top):
        ok, _ = top.ahb_write(window(0, 0x100), NEW_DESKEW)
        outcome["ok"] = ok

    drain_end = {}

    def watch(top):
        status = GroupStatus.from_word(top.ahb_read(window(0, 0x290))[1])
        if "edge" not in drain_end and top.edge + 1 > stop + 2 and not status.draining:
            drain_end["edge"] = top.edge + 1

    for edge in range(stop, stop + 40):
        bench.at(edge, watch)
    bench.at(sample_edge, write_new)
    bench.run_to(stop + 40)
    return bench, outcome["ok"], drain_end["edge"]


@pytest.mark.parametrize("sample_edge", list(range(0, 6)) + list(range(18, 32)))
def test_dr3_table_write_nothing_pending(sample_edge):
    start, stop = 0, 20
    bench, ok, drain_end = table_sweep(sample_edge, range(3, 15), start, stop)
    assert drain_end == stop + 6
    assert ok == (sample_edge <= start + 2 or sample_edge >= stop + 8)

    stored = bench.read(window(0, 0x100))
    assert stored == (NEW_DESKEW if ok else OLD_DESKEW)
    used = NEW_DESKEW if sample_edge <= start + 2 else OLD_DESKEW
    assert len(bench.results) == 12
    assert all(result.delay == 500 - used for _, _, result in bench.results)


@pytest.mark.parametrize("sample_edge", list(range(18, 34)))
def test_dr3_table_write_full_rate_streams(sample_edge):
    """Drives through u+2, compares one edge behind, so a drive is pending at u+2."""
    start, stop = 0, 20
    bench, ok, drain_end = table_sweep(sample_edge, range(3, stop + 3), start, stop)

    # the drain check at u+6 still sees the drive of u+2 pending
    assert drain_end == stop + 7
    assert ok == (sample_edge >= drain_end + 2)
    assert bench.read(window(0, 0x100)) == (NEW_DESKEW if ok else OLD_DESKEW)
    assert len(bench.results) == stop
    assert all(result.delay == 500 for _, _, result in bench.results)


def test_dr3_other_tables_refused_during_run():
    bench = Bench()
    bench.starts.add(0)
    bench.run_to(5)
    top = bench.top
    assert top.ahb_write(window(0, 0x000), 1) == (False, 0)
    assert top.ahb_read(window(0, 0x000)) == (False, 0)
    assert top.ahb_write(window(0, 0x200), 1) == (False, 0)
    assert top.ahb_read(window(0, 0x200)) == (False, 0)
    assert top.ahb_write(window(0, bin_word(0, 0)), 1) == (False, 0)
    assert top.ahb_read(window(0, bin_word(0, 0)))[0]
    assert top.ahb_read(window(0, 0x280))[0]
    assert top.ahb_read(window(0, 0x288))[0]

    # DESKEW_ADDR holds on an error
    bench.write(DESKEW_ADDR, 2 << 9 | 1 << 8 | 17)
    assert top.ahb_write(DESKEW_DATA, 5) == (False, 0)
    assert bench.read(DESKEW_ADDR) == 2 << 9 | 1 << 8 | 17


# DR-4 CAPTURE LOG
def test_dr4_log_reads_refused_while_writer_busy():
    group, pin, start, count = 2, 6, 10, 40
    bench = Bench()
    bench.write(CAPTURE, 1 | group << 1)
    bench.starts.add(start)
    compare_edges = {}
    for index in range(count):
        drive, compare = pair(index, drive_time=500 * index, delay=100 + index,
                              pin=8 * group + pin)
        bench.drive(start + 3 + index, drive, group)
        bench.compare(start + 5 + index, compare, group)
        compare_edges[index] = start + 5 + index
    bench.stops.add(start + count)

    refused = []
    for edge in range(start, start + count + 20, 3):
        bench.at(edge, lambda top: refused.append(top.ahb_read(log_address(0, 0))))
    bench.run_to(start + count + 20)
    assert refused and all(answer == (False, 0) for answer in refused)
    assert not bench.read(STATUS) & 8

    # stop capture, the FIFO drains and the log opens
    bench.write(CAPTURE, 0)
    bench.run_to(bench.top.edge + 2)
    status = bench.read(STATUS)
    assert status & 8
    assert (status >> 4) & 0x3FF == count

    for index in range(count):
        entry = LogEntry.from_words(bench.read(log_address(index, 0)),
                                    bench.read(log_address(index, 1)))
        assert entry.vector == index
        assert entry.delay == 100 + index
        assert entry.pin == 8 * group + pin
        assert entry.timestamp == compare_edges[index] + 8 - start


def test_log_full_freezes_and_opens():
    group, start = 1, 0
    bench = Bench()
    bench.write(IRQ_MASK, 0x1)
    bench.write(CAPTURE, 1 | group << 1)
    bench.starts.add(start)
    total = LOG_ENTRIES + 20
    for index in range(total):
        drive, compare = pair(index & 0xFFFF, drive_time=200 * index, delay=index % 1000)
        bench.drive(start + 3 + index, drive, group)
        bench.compare(start + 4 + index, compare, group)
    bench.stops.add(start + total)
    bench.run_to(start + total + 20)

    status = bench.read(STATUS)
    assert status & 0x4 and status & 0x8 and not status & 0x2
    assert (status >> 4) & 0x3FF == LOG_ENTRIES
    assert bench.top.irq and bench.read(IRQ_STATUS) & 1
    last = LogEntry.from_words(bench.read(log_address(511, 0)), bench.read(log_address(511, 1)))
    assert last.vector == 511
    assert last.timestamp == 4 + 511 + 8

    # W1C clears the interrupt
    bench.write(IRQ_STATUS, 1)
    assert not bench.top.irq

    # enable again from clear empties the log
    bench.write(CAPTURE, 0)
    bench.write(CAPTURE, 1 | group << 1)
    status = bench.read(STATUS)
    assert status & 0x2 and not status & 0x4 and (status >> 4) & 0x3FF == 0
    assert bench.top.ahb_read(log_address(0, 0)) == (False, 0)


def test_fails_only_capture_and_limits():
    group, pin, start = 0, 4, 0
    bench = Bench()
    bench.write(limit_address(pin), 300 << 16 | 200)
    bench.write(CAPTURE, 1 | group << 1 | 1 << 3)
    bench.write(IRQ_MASK, 0x4)
    delays = [150, 250, 350, 200, 300, 199, 301]
    bench.starts.add(start)
    for index, delay in enumerate(delays):
        drive, compare = pair(index, drive_time=1000 * index, delay=delay, pin=pin)
        bench.drive(start + 3 + index, drive)
        bench.compare(start + 4 + index, compare)
    bench.stops.add(start + 10)
    bench.run_to(start + 30)

    failing = [delay for delay in delays if delay < 200 or delay > 300]
    assert bench.read(fail_address(pin)) == len(failing)
    assert bench.top.irq
    bench.write(CAPTURE, 0)
    bench.run_to(bench.top.edge + 2)
    assert (bench.read(STATUS) >> 4) & 0x3FF == len(failing)
    logged = [LogEntry.from_words(bench.read(log_address(index, 0)),
                                  bench.read(log_address(index, 1)))
              for index in range(len(failing))]
    assert [entry.delay for entry in logged] == failing
    assert all(entry.fail and not entry.range_flag for entry in logged)


def full_rate_pairs(bench, first, count, delay=400, pin=0, group=0, lag=1, vector=0):
    """A drive at every edge from first, each compared lag edges later. The
    result of the drive at edge e is checked at e + lag + 6."""
    for index in range(count):
        drive, compare = pair(vector + index, drive_time=1000 * index, delay=delay,
                              pin=8 * group + pin)
        bench.drive(first + index, drive, group)
        bench.compare(first + index + lag, compare, group)


def test_limit_write_applies_from_a_plus_4():
    pin, start = 1, 0
    bench = Bench()
    bench.starts.add(start)
    full_rate_pairs(bench, start + 3, 30, pin=pin)
    bench.stops.add(start + 32)

    # checks at 10 to 39, the word written at A+3 serves the checks from A+4
    taken = 20
    bench.taken_at(taken, True, limit_address(pin), 300 << 16)
    fails = {}
    for edge in range(10, 40):
        bench.at(edge, lambda top: fails.setdefault(top.edge, top.fails[pin]))
    bench.run_to(40)

    assert bench.read(limit_address(pin)) == 300 << 16
    assert fails[taken + 3] == 0
    assert fails[taken + 4] == 1
    assert bench.read(fail_address(pin)) == 39 - (taken + 4) + 1


def test_limit_word_never_mixes_halves():
    """Delays alternate between 950 and 2500. The old word [900, 1000] fails
    2500, the new word [2000, 3000] fails 950, one mix of their halves passes
    both and the other fails both."""
    pin, start = 2, 0
    bench = Bench()
    bench.write(limit_address(pin), 1000 << 16 | 900)
    bench.write(CAPTURE, 1)
    bench.starts.add(start)
    delays = [950 if index % 2 else 2500 for index in range(40)]
    for index, delay in enumerate(delays):
        drive, compare = pair(index, drive_time=5000 * index, delay=delay, pin=pin)
        bench.drive(start + 3 + index, drive)
        bench.compare(start + 4 + index, compare)
    bench.stops.add(start + 42)
    taken = 20
    bench.taken_at(taken, True, limit_address(pin), 3000 << 16 | 2000)
    bench.run_to(60)

    # the result of index i is checked at t + 10 + i
    failing = [index for index, delay in enumerate(delays)
               if (delay == 2500) == (start + 10 + index < taken + 4)]
    assert bench.read(fail_address(pin)) == len(failing)
    assert [entry.vector for entry in logged_entries(bench) if entry.fail] == failing


def test_fail_read_returns_count_after_a_plus_2():
    pin, start = 3, 0
    bench = Bench()
    bench.write(limit_address(pin), 0xFFFF)
    bench.starts.add(start)
    full_rate_pairs(bench, start + 3, 40, pin=pin)
    bench.stops.add(start + 42)
    answers = []
    for taken in (5, 6, 7, 20, 21):
        bench.taken_at(taken, False, fail_address(pin), answers=answers)
    bench.run_to(60)

    # first check at t+10, one failing result at every edge after it
    expected = [max(0, taken + 2 - (start + 10) + 1) for taken in (5, 6, 7, 20, 21)]
    assert [data for _, data in answers] == expected
    assert all(ok for ok, _ in answers)


@pytest.mark.parametrize("offset", [6, 7, 8, 9, 10])
def test_fail_read_at_a_run_start(offset):
    """A+2 = t+offset. Before t+9 the read gives the last run's count, from t+9
    the new run's."""
    pin = 4
    bench = Bench()
    bench.write(limit_address(pin), 0xFFFF)
    bench.starts.add(0)
    full_rate_pairs(bench, 3, 25, pin=pin)
    bench.stops.add(26)
    bench.run_to(60)
    assert bench.read(fail_address(pin)) == 25

    start = 70
    bench.starts.add(start)
    full_rate_pairs(bench, start + 3, 10, pin=pin, vector=1000)
    answers = []
    bench.taken_at(start + offset - 2, False, fail_address(pin), answers=answers)
    bench.run_to(start + 40)

    # the new run's results are checked from t+10 on
    (ok, data), = answers
    assert ok
    assert data == (25 if offset < 9 else max(0, offset - 10 + 1))


@pytest.mark.parametrize("offset, expected", [(7, 18), (8, 19), (9, 0), (10, 1)])
def test_fail_clear_between_two_runs(offset, expected):
    """A run start at t while results flow. The old run's last result is
    checked at t+8, the counters clear at t+9 and the new run's first result
    is checked at t+10. A+2 = t+offset."""
    pin = 5
    bench = Bench()
    bench.write(limit_address(pin), 0xFFFF)
    bench.starts.add(0)
    start = 20
    bench.starts.add(start)
    full_rate_pairs(bench, 3, 30, pin=pin)
    answers = []
    bench.taken_at(start + offset - 2, False, fail_address(pin), answers=answers)
    bench.run_to(start + 20)
    assert answers == [(True, expected)]


@pytest.mark.parametrize("offset", [-2, 0, 1, 3, 5])
def test_limit_write_at_a_run_start(offset):
    """Run start t = A + offset. The write takes effect and the run leaves it."""
    pin = 6
    bench = Bench()
    taken = 20
    start = taken + offset
    bench.starts.add(start)
    full_rate_pairs(bench, start + 3, 20, pin=pin)
    bench.stops.add(start + 25)
    bench.taken_at(taken, True, limit_address(pin), 0xFFFF)
    bench.run_to(start + 40)
    assert bench.read(limit_address(pin)) == 0xFFFF
    assert bench.read(fail_address(pin)) == 20


def test_fail_write_refused_at_any_time():
    pin = 7
    bench = Bench()
    bench.write(limit_address(pin), 0xFFFF)
    bench.starts.add(0)
    full_rate_pairs(bench, 3, 10, pin=pin)
    answers = []
    for taken in range(0, 14):
        bench.taken_at(taken, True, fail_address(pin), 0x12345, answers)
    bench.run_to(30)
    assert answers == [(False, 0)] * 14
    assert bench.read(fail_address(pin)) == 10


# DR-17 FAIL COUNTER WIDTH
def test_dr17_fail_counter_saturates_at_24_bits():
    pin = 9
    bench = Bench()
    bench.write(limit_address(pin), 0xFFFF)
    bench.starts.add(0)
    bench.run_to(12)

    # preloaded below each carry, then driven over it
    for preload, results, expected in ((0xFFFD, 5, 0x10002), (0xFFFFFD, 5, FAIL_MAX),
                                       (FAIL_MAX, 3, FAIL_MAX)):
        bench.top.fails[pin] = preload
        first = bench.top.edge + 2
        full_rate_pairs(bench, first, results, pin=1, group=1, vector=first)
        bench.run_to(first + results + 10)
        assert bench.read(fail_address(pin)) == expected
    assert bench.read(fail_address(pin)) >> 24 == 0

    # the next run clears it at t+9
    start = bench.top.edge + 2
    bench.starts.add(start)
    bench.run_to(start + 8)
    assert bench.read(fail_address(pin)) == FAIL_MAX
    bench.run_to(start + 9)
    assert bench.read(fail_address(pin)) == 0


# REGISTER ACCESS TIMING
def test_access_cycles_of_each_register():
    assert [access_cycles(address) for address in (0x0000, CAPTURE, STATUS, IRQ_STATUS,
                                                   IRQ_MASK, DESKEW_ADDR)] == [1] * 6
    assert access_cycles(log_address(3, 1)) == 3
    assert access_cycles(log_address(3, 1), log_busy=True) == 1
    assert access_cycles(limit_address(31)) == 5
    assert access_cycles(fail_address(0)) == 5
    assert access_cycles(window(2, 0x290)) == 9
    assert access_cycles(DESKEW_DATA) == 9
    assert access_cycles(DESKEW_DATA, group_ready=False) == 5
    assert access_cycles(window(0, 0x000), group_ready=False) == 5
    with pytest.raises(ValueError):
        access_cycles(0x5000)
    assert [acting_offset(address) for address in (CAPTURE, limit_address(0), fail_address(0),
                                                   window(1, 0), DESKEW_DATA, log_address(0, 0))] \
        == [1, 3, 3, 3, 3, 1]


# CAPTURE PATH
def logged_entries(bench):
    bench.write(CAPTURE, bench.read(CAPTURE) & ~1)
    bench.run_to(bench.top.edge + 12)
    count = (bench.read(STATUS) >> 4) & 0x3FF
    return [LogEntry.from_words(bench.read(log_address(index, 0)),
                                bench.read(log_address(index, 1))) for index in range(count)]


def test_capture_write_applies_from_a_plus_2():
    start = 0
    bench = Bench()
    bench.starts.add(start)
    for group in (0, 2):
        full_rate_pairs(bench, start + 3, 60, group=group, vector=group << 8)

    # a compare accepted at e = vector + 4 is checked at e + 6
    bench.taken_at(20, True, CAPTURE, 1)
    bench.taken_at(35, True, CAPTURE, 1 | 2 << 1)
    bench.taken_at(50, True, CAPTURE, 2 << 1)
    bench.stops.add(start + 62)
    bench.run_to(90)
    entries = logged_entries(bench)

    checked = [(entry.pin // 8, (entry.vector & 0xFF) + 4 + 6) for entry in entries]
    assert checked == [(0, edge) for edge in range(22, 37)] + [(2, edge) for edge in range(37, 52)]
    for entry in entries:
        assert entry.timestamp == (entry.vector & 0xFF) + 4 + 8 - start


def test_capture_disable_and_enable_again():
    bench = Bench()
    bench.starts.add(0)
    full_rate_pairs(bench, 3, 60)
    bench.taken_at(10, True, CAPTURE, 1)
    bench.taken_at(30, True, CAPTURE, 0)
    written = {}
    for edge in range(30, 36):
        bench.at(edge, lambda top: written.setdefault(top.edge, top.capture.count))
    bench.run_to(35)
    written[35] = bench.top.capture.count

    # checked up to A+1, the last written at A+3, and the log readable from A+5
    assert written[33] == 31 - 12 + 1
    assert written[33] == written[35]
    assert bench.top.capture.idle
    first = LogEntry.from_words(bench.read(log_address(0, 0)), bench.read(log_address(0, 1)))
    assert first.vector + 4 + 6 == 12

    # enabled again at the earliest next transfer, the log holds checks from A+2
    bench.taken_at(35, True, CAPTURE, 1)
    bench.stops.add(62)
    bench.run_to(90)
    entries = logged_entries(bench)
    assert [entry.vector + 4 + 6 for entry in entries] == list(range(37, 60 + 4 + 6))


def test_timestamp_counts_from_the_new_start_at_t_plus_11():
    first, second = 0, 40
    bench = Bench()
    bench.write(CAPTURE, 1)
    bench.starts.update({first, second})
    full_rate_pairs(bench, first + 3, 40)
    full_rate_pairs(bench, second + 3, 10, vector=100)
    bench.run_to(second + 40)
    written = {}
    for entry in logged_entries(bench):
        edge = entry.vector % 100 + (second if entry.vector >= 100 else first) + 4 + 8
        written[edge] = entry.timestamp
    assert written[second + 10] == second + 10 - first
    assert written[second + 12] == 12
    assert all(stamp == edge - (first if edge < second + 11 else second)
               for edge, stamp in written.items())


def test_capture_path_keeps_full_rate_and_order():
    assert LOG_LATENCY == 8
    for group in range(4):
        bench = Bench()
        bench.write(CAPTURE, 1 | group << 1)
        bench.starts.add(0)
        full_rate_pairs(bench, 3, 200, group=group)
        bench.stops.add(205)
        bench.run_to(230)
        entries = logged_entries(bench)
        assert [entry.vector for entry in entries] == list(range(200))
        assert all(entry.timestamp == entry.vector + 4 + 8 for entry in entries)


@pytest.mark.parametrize("second", [1, 2, 3])
def test_change_of_group_keeps_check_order(second):
    bench = Bench()
    bench.write(CAPTURE, 1)
    bench.starts.add(0)
    full_rate_pairs(bench, 3, 80, group=0)
    full_rate_pairs(bench, 3, 80, group=second, vector=1000)
    bench.taken_at(40, True, CAPTURE, 1 | second << 1)
    bench.stops.add(85)
    bench.run_to(110)
    entries = logged_entries(bench)
    checked = [entry.vector % 1000 + 4 + 6 for entry in entries]
    assert checked == list(range(10, 90))
    assert [entry.pin // 8 for entry in entries] == [0] * (41 - 10 + 1) + [second] * (89 - 42 + 1)
    assert all(entry.timestamp == edge + 2 for entry, edge in zip(entries, checked))
    assert not bench.read(STATUS) >> 14


def test_overflow_bits_are_reserved():
    top = TmuTop()
    assert top.ahb_write(IRQ_MASK, 0x2) == (True, 0)
    assert top.ahb_read(IRQ_MASK) == (True, 0)
    top.irq_status = 0x5
    assert top.ahb_write(IRQ_STATUS, 0x2) == (True, 0)
    assert top.ahb_read(IRQ_STATUS) == (True, 0x5)


def test_irq_bits_two_edges_after_the_check():
    pin = 3
    bench = Bench()
    bench.write(limit_address(pin), 0xFFFF)
    bench.starts.add(0)
    drive, compare = pair(5, drive_time=100, delay=60, pin=pin)
    bench.drive(3, drive)
    bench.compare(4, compare)
    status = {}
    for edge in range(8, 16):
        bench.at(edge, lambda top: status.setdefault(top.edge, top.irq_status))
    bench.run_to(20)

    # checked at 10, set at 12
    assert [edge for edge, bits in status.items() if bits & 4] == [12, 13, 14]


@pytest.mark.parametrize("clear_taken, stays", [(10, True), (11, True), (12, False)])
def test_irq_clear_at_the_edge_of_the_event(clear_taken, stays):
    """The bit is set at edge 12, and the W1C write taken at A clears at A+1."""
    pin = 3
    bench = Bench()
    bench.write(limit_address(pin), 0xFFFF)
    bench.starts.add(0)
    drive, compare = pair(5, drive_time=100, delay=60, pin=pin)
    bench.drive(3, drive)
    bench.compare(4, compare)
    bench.run_to(9)
    bench.taken_at(clear_taken, True, IRQ_STATUS, 0x4)
    bench.run_to(20)
    assert bool(bench.read(IRQ_STATUS) & 4) == stays


# DR-16 DESKEW WRITE AT RUN START
@pytest.mark.parametrize("group", range(4))
@pytest.mark.parametrize("sampled", [1, 2, 3])
def test_dr16_deskew_data_at_run_start(group, sampled):
    """The partition samples a DESKEW_DATA write taken at A at edge A+3 =
    t + sampled, and run_start reaches it at t+2."""
    table = (group + sampled) % 2
    pin, polarity, tset = 3, 1, 6
    entry = (pin << 5) | (polarity << 4) | tset
    old, new = 100, 340
    bench = Bench()
    bench.write(DESKEW_ADDR, group << 9 | table << 8 | entry)
    bench.write(DESKEW_DATA, old)
    bench.write(DESKEW_ADDR, group << 9 | table << 8 | entry)
    bench.write(CAPTURE, 1 | group << 1)

    taken = 20
    start = taken + 3 - sampled
    bench.starts.add(start)
    fields = {"pin": 8 * group + pin, "polarity": polarity, "tset": tset}
    for index in range(6):
        drive_time = 5000 * index
        bench.drive(start + 3 + index, Record.timed(drive_time, vector=index, **fields), group)
        bench.compare(start + 4 + index, Record.timed(drive_time + 1000, vector=index, **fields),
                      group)
    bench.stops.add(start + 12)
    answers = []
    bench.taken_at(taken, True, DESKEW_DATA, new, answers)
    bench.run_to(start + 40)

    (ok, _), = answers
    assert ok == (sampled <= 2)
    written = new if ok else old
    assert bench.read(window(group, table << 8 | entry)) == written
    assert bench.read(DESKEW_ADDR) == group << 9 | table << 8 | (entry + ok)

    # drive deskew moves the drive back, compare deskew the compare
    delay = 1000 + written if table == 0 else 1000 - written
    assert [result.delay for _, _, result in bench.results] == [delay] * 6


# BIN COUNT OVERFLOW
def test_count_overflow_holds_sum_and_count():
    accumulator = Bin()
    accumulator.write_word(0, COUNT_MAX - 1)
    accumulator.write_word(1, 500 << 16 | 400)
    accumulator.write_word(2, 1000)
    accumulator.write_word(3, 0)
    assert accumulator.read_word(0) == COUNT_MAX - 1

    accumulator.fold(450)
    assert accumulator.read_word(0) == 1 << 31 | COUNT_MAX
    assert accumulator.total == 1450

    for delay in (10, 900):
        accumulator.fold(delay)
    assert accumulator.count == COUNT_MAX and accumulator.total == 1450
    assert accumulator.overflow == 1
    assert (accumulator.minimum, accumulator.maximum) == (10, 900)


def test_bin_words_through_configuration_space():
    partition = TmuPartition()
    assert partition.cfg_write(bin_word(5, 0), COUNT_MAX - 1) == (False, 0)
    assert partition.cfg_write(bin_word(5, 1), 0xABCD1234) == (False, 0)
    assert partition.cfg_write(bin_word(5, 2), 0x89ABCDEF) == (False, 0)
    assert partition.cfg_write(bin_word(5, 3), 0x1FF) == (False, 0)
    assert partition.cfg_read(bin_word(5, 0)) == (False, COUNT_MAX - 1)
    assert partition.cfg_read(bin_word(5, 1)) == (False, 0xABCD1234)
    assert partition.cfg_read(bin_word(5, 2)) == (False, 0x89ABCDEF)
    assert partition.cfg_read(bin_word(5, 3)) == (False, 0xFF)


def test_count_overflow_through_the_ports_with_keep_bins():
    partition = TmuPartition()
    assert partition.cfg_write(0x291, 1) == (False, 0)
    assert partition.cfg_read(0x291) == (False, 1)
    assert partition.cfg_write(bin_word(0, 0), COUNT_MAX - 1) == (False, 0)
    assert partition.cfg_write(bin_word(0, 1), 0 << 16 | 0xFFFF) == (False, 0)
    partition.step(run_start=True)
    assert partition.cfg_write(0x291, 0) == (True, 0)
    for edge in range(3):
        partition.step()
    for index in range(3):
        partition.step(drive=Record.timed(0, pin=0, polarity=0, vector=index))
        partition.step(compare=Record.timed(100 + index, pin=0, polarity=0, vector=index))
    partition.step(run_stop=True)
    for _ in range(12):
        partition.step()
    assert partition.cfg_read(bin_word(0, 0)) == (False, 1 << 31 | COUNT_MAX)
    assert partition.cfg_read(bin_word(0, 1)) == (False, 102 << 16 | 100)
    assert partition.cfg_read(bin_word(0, 2)) == (False, 100)


def test_run_start_clears_bins_without_keep_bins():
    partition = TmuPartition()
    assert partition.cfg_write(bin_word(0, 0), 77) == (False, 0)
    partition.step(run_start=True)
    for _ in range(8):
        partition.step()
    assert partition.cfg_read(bin_word(0, 0)) == (False, 0)


COUNT_SATURATION = 0x10000 + 3


def test_saturating_missing_and_unmatched_counters():
    partition = TmuPartition()
    partition.step(run_start=True)
    compare = Record.timed(0, pin=2, vector=9)
    for index in range(COUNT_SATURATION):
        drive = Record.timed(index, pin=3, vector=1)
        partition.step(drive=drive, compare=compare)
    for _ in range(6):
        partition.step()
    assert partition.cfg_read(0x288 + 2) == (False, 0xFFFF)
    assert partition.cfg_read(0x280 + 3) == (False, 0xFFFF)


# BIN SNAPSHOT AND MAP
def test_snapshot_holds_bin_before_same_edge_update():
    partition = TmuPartition()
    partition.step(run_start=True)
    for index in range(12):
        partition.step(drive=Record.timed(10 * index, vector=index, polarity=1))
    delays = []
    snapshot = None
    for index in range(12):
        delay = 100 + 7 * index
        delays.append(delay)
        partition.step(compare=Record.timed(10 * index + delay, vector=index, polarity=1))
        if index == 8:
            # bin 1 holds the compares retired so far, four edges behind
            snapshot = partition.cfg_read(bin_word(1, 0))[1]
            folded = delays[:index + 1 - 4]
            assert snapshot == len(folded)
    for _ in range(2):
        partition.step()
    assert partition.cfg_read(bin_word(1, 1))[1] == max(folded) << 16 | min(folded)
    assert partition.cfg_read(bin_word(1, 2))[1] == sum(folded)

    # words 1 to 3 never move without a new read of word 0
    for _ in range(6):
        partition.step()
    assert partition.cfg_read(bin_word(1, 2))[1] == sum(folded)
    assert partition.cfg_read(bin_word(1, 0))[1] == 12
    assert partition.cfg_read(bin_word(1, 2))[1] == sum(delays)


@pytest.mark.parametrize("bins", [16, 12, 8])
def test_bin_map_reset_and_bin_range(bins):
    partition = TmuPartition(bins=bins)
    for entry in range(16):
        assert partition.cfg_read(0x200 + entry) == (False, entry % bins)
    for index in range(16):
        for word in range(4):
            error, _ = partition.cfg_read(bin_word(index, word))
            assert error == (index >= bins)
    top = TmuTop(bins=bins)
    assert top.ahb_read(0x0000) == (True, 0x746D01 << 8 | bins)


def test_bin_map_entry_beyond_bins_folds_nowhere():
    partition = TmuPartition(bins=8)
    assert partition.cfg_write(0x200 + (2 << 1 | 1), 9) == (False, 0)
    assert partition.cfg_read(0x200 + (2 << 1 | 1)) == (False, 9)
    partition.step(run_start=True)
    partition.step(drive=Record.timed(0, pin=2, polarity=1, vector=4))
    partition.step(compare=Record.timed(321, pin=2, polarity=1, vector=4))
    results = [partition.step() for _ in range(6)]
    assert [result.delay for result in results if result] == [321]
    assert all(partition.cfg_read(bin_word(index, 0)) == (False, 0) for index in range(8))


# CONFIGURATION SPACE RULES
def test_partition_address_rules():
    partition = TmuPartition()
    for address in (0x210, 0x23F, 0x292, 0x2FF, 0x3FF):
        assert partition.cfg_read(address) == (True, 0)
        assert partition.cfg_write(address, 1) == (True, 0)
    for address in (0x280, 0x287, 0x288, 0x28F, 0x290):
        assert partition.cfg_write(address, 1) == (True, 0)
        assert not partition.cfg_read(address)[0]
    assert partition.cfg_write(0x0FF, 0xDEADBEEF) == (False, 0)
    assert partition.cfg_read(0x0FF) == (False, 0xDEADBEEF)
    assert partition.cfg_write(0x1FF, 0x12345678) == (False, 0)
    assert partition.cfg_read(0x1FF) == (False, 0x12345678)
    assert partition.cfg_write(0x200, 0xFFFFFFF3) == (False, 0)
    assert partition.cfg_read(0x200) == (False, 3)
    assert partition.cfg_read(0x290) == (False, 0b0100)


def test_ahb_address_rules():
    top = TmuTop()
    assert top.ahb_read(0x0000) == (True, 0x746D0100 | TMU_BINS)
    assert top.ahb_read(0x0002) == (False, 0)
    assert top.ahb_read(0x0004, size=1) == (False, 0)
    for address in (0x001C, 0x00FC, 0x0180, 0x0280, 0x0FFC, 0x5000, 0x7FFC, 0x9000, 0xFFFC):
        assert top.ahb_read(address) == (False, 0)
        assert top.ahb_write(address, 1) == (False, 0)
    for address in (0x0000, STATUS, fail_address(0), fail_address(31), log_address(0, 0)):
        assert top.ahb_write(address, 1) == (False, 0)
    for pin in range(32):
        assert top.ahb_read(limit_address(pin)) == (True, LIMIT_RESET)
    assert top.ahb_read(CAPTURE) == (True, 0)
    assert top.ahb_read(STATUS) == (True, 0x8)
    assert top.ahb_write(IRQ_MASK, 0xFF) == (True, 0)
    assert top.ahb_read(IRQ_MASK) == (True, 0x5)
    assert top.ahb_read(log_address(511, 1)) == (True, 0)


def test_deskew_loader_auto_increment():
    top = TmuTop()
    assert top.ahb_write(DESKEW_ADDR, 3 << 9 | 1 << 8 | 254) == (True, 0)
    for value in (0x11, 0x22, 0x33):
        assert top.ahb_write(DESKEW_DATA, value) == (True, 0)
    assert top.ahb_read(DESKEW_ADDR) == (True, 3 << 9 | 1 << 8 | 1)
    assert top.ahb_read(window(3, 0x1FE)) == (True, 0x11)
    assert top.ahb_read(window(3, 0x1FF)) == (True, 0x22)
    assert top.ahb_read(window(3, 0x100)) == (True, 0x33)
    assert top.ahb_write(DESKEW_ADDR, 3 << 9 | 1 << 8 | 255) == (True, 0)
    assert top.ahb_read(DESKEW_DATA) == (True, 0x22)
    assert top.ahb_read(DESKEW_ADDR) == (True, 3 << 9 | 1 << 8 | 0)
    assert top.groups[2].compare_deskew[0] == 0


def test_reset_keeps_tables_and_clears_registers():
    top = TmuTop()
    top.ahb_write(window(1, 0x005), 77)
    top.ahb_write(window(1, 0x203), 9)
    top.ahb_write(limit_address(3), 5)
    top.ahb_write(CAPTURE, 1)
    top.step(run_start=True)
    top.reset()
    assert top.ahb_read(window(1, 0x005)) == (True, 77)
    assert top.ahb_read(window(1, 0x203)) == (True, 3)
    assert top.ahb_read(limit_address(3)) == (True, LIMIT_RESET)
    assert top.ahb_read(CAPTURE) == (True, 0)
    assert top.ahb_read(STATUS) == (True, 0x8)


# RUN BOUNDARIES
def test_run_window_at_the_stream_ports():
    start, stop = 10, 30
    bench = Bench()
    bench.starts.add(start)
    bench.stops.add(stop)

    # drives at t+2 and u+3 are dropped, t+3 and u+2 belong
    for vector, edge in ((1, start + 2), (2, start + 3), (3, stop + 2), (4, stop + 3)):
        drive, compare = pair(vector, drive_time=100 * vector, delay=vector)
        bench.drive(edge, drive)
        bench.compare(stop + 40 if vector == 3 else edge + 5, compare)

    # a compare at t+2 is dropped without a count
    bench.compare(start + 2, Record.timed(0, vector=60))
    statuses = {}
    for edge in range(stop, stop + 60):
        bench.at(edge, lambda top: statuses.setdefault(
            top.edge + 1, GroupStatus.from_word(top.ahb_read(window(0, 0x290))[1])))
    bench.run_to(stop + 60)

    assert sorted(result.vector for _, _, result in bench.results) == [2, 3]
    assert bench.unmatched(0) == 2
    assert bench.missing(0) == 0

    # the late compare keeps the drain open, it ends when the check sees it
    assert statuses[stop + 2].running and not statuses[stop + 3].running
    assert all(statuses[edge].draining for edge in range(stop + 3, stop + 44))
    assert not statuses[stop + 44].draining
    assert not statuses[stop + 45].idle and statuses[stop + 46].idle
    assert not statuses[stop + 46].pending_left


def test_drain_limit_sets_pending_left():
    start, stop = 0, 10
    bench = Bench()
    bench.starts.add(start)
    bench.stops.add(stop)
    bench.drive(5, Record.timed(0, pin=1, vector=33))
    drain_end = stop + 3 + DRAIN_LIMIT
    statuses = {}
    for edge in range(drain_end - 1, drain_end + 4):
        bench.at(edge, lambda top: statuses.setdefault(
            top.edge + 1, GroupStatus.from_word(top.ahb_read(window(0, 0x290))[1])))
    bench.run_to(drain_end + 10)

    assert statuses[drain_end - 1].draining
    ended = statuses[drain_end]
    assert not ended.draining and not ended.pending_left and not ended.idle

    # pending_left and idle rise together, three edges after the drain
    assert not statuses[drain_end + 2].pending_left and not statuses[drain_end + 2].idle
    assert statuses[drain_end + 3].pending_left and statuses[drain_end + 3].idle
    assert bench.group_status().idle and bench.group_status().pending_left
    assert bench.missing(1) == 0

    # next run clears pending_left and the old pending bit
    second = bench.top.edge + 1
    bench.starts.add(second)
    bench.drive(second + 3, Record.timed(50, pin=1, vector=33))
    bench.compare(second + 5, Record.timed(90, pin=1, vector=33))
    bench.run_to(second + 3)
    assert bench.group_status().running and not bench.group_status().pending_left
    bench.run_to(second + 20)
    assert bench.missing(1) == 0
    assert [result.delay for _, _, result in bench.results] == [40]


def limit_drain_bench(compare_lag=None, start=0, stop=10):
    """Drive of pin 2 vector 5 at t+3, pending at run_stop, its compare
    accepted compare_lag edges after u, or never."""
    bench = Bench()
    bench.starts.add(start)
    bench.stops.add(stop)
    drive, compare = pair(5, drive_time=3000, delay=321, pin=2)
    bench.drive(start + 3, drive)
    if compare_lag is not None:
        bench.compare(stop + compare_lag, compare)
    return bench, stop + 3 + DRAIN_LIMIT


@pytest.mark.parametrize("compare_lag, word", [
    (1023, 0x4), (1024, 0x4), (1025, 0x4), (1026, 0x4), (1027, 0xC), (None, 0xC),
])
def test_pending_left_after_compares_of_the_drain(compare_lag, word):
    bench, drain_end = limit_drain_bench(compare_lag)
    bench.run_to(drain_end + 20)
    measured = compare_lag is not None and compare_lag <= 1026

    assert bench.read(window(0, 0x290)) == word
    assert [result.delay for _, _, result in bench.results] == ([321] if measured else [])
    assert bench.bin(4)["count"] == int(measured)
    assert bench.missing(2) == 0
    assert bench.unmatched(2) == 0


@pytest.mark.parametrize("compare_lag", [1023, None])
@pytest.mark.parametrize("sample_offset", range(0, 6))
def test_table_access_after_time_limit_drain(compare_lag, sample_offset):
    """The drain ends at its limit D whether or not the last check finds a
    pending bit, and RW* requests wait until D+3."""
    bench, drain_end = limit_drain_bench(compare_lag)
    sample_edge = drain_end + sample_offset
    outcome = {}

    def write_new(top):
        ok, _ = top.ahb_write(window(0, 0x100), NEW_DESKEW)
        status = GroupStatus.from_word(top.ahb_read(window(0, 0x290))[1])
        outcome.update(ok=ok, status=status)

    bench.at(sample_edge, write_new)
    bench.run_to(drain_end + 10)

    accepted = sample_offset >= PENDING_LEFT_LAG
    assert outcome["ok"] == accepted
    assert outcome["status"].idle == accepted
    assert outcome["status"].pending_left == (accepted and compare_lag is None)
    assert bench.read(window(0, 0x100)) == (NEW_DESKEW if accepted else OLD_DESKEW)


@pytest.mark.parametrize("start_offset", [0, 1, 2])
def test_run_start_cancels_pending_left(start_offset):
    """A run start sampled by the partition at D, D+1 or D+2 leaves
    pending_left clear."""
    bench, drain_end = limit_drain_bench()
    restart = drain_end + start_offset - 2
    bench.starts.add(restart)
    statuses = {}
    for edge in range(drain_end - 1, drain_end + 8):
        bench.at(edge, lambda top: statuses.setdefault(
            top.edge + 1, GroupStatus.from_word(top.ahb_read(window(0, 0x290))[1])))
    bench.run_to(drain_end + 8)

    assert not any(status.pending_left for status in statuses.values())
    assert statuses[restart + 3].running
    assert bench.missing(2) == 0


def test_run_start_during_drain():
    start, stop, restart = 0, 10, 20
    bench = Bench()
    bench.starts.update({start, restart})
    bench.stops.add(stop)
    drive_a, compare_a = pair(7, drive_time=1000, delay=111)
    drive_b, compare_b = pair(8, drive_time=2000, delay=222)
    bench.drive(5, drive_a)
    bench.drive(6, drive_b)
    bench.compare(restart + 2, compare_a)
    bench.compare(restart + 3, compare_b)
    statuses = {}
    for edge in (restart + 2, restart + 3):
        bench.at(edge, lambda top: statuses.setdefault(
            top.edge + 1, GroupStatus.from_word(top.ahb_read(window(0, 0x290))[1])))
    bench.run_to(restart + 6)
    old_run_bin = bench.bin(0)

    assert statuses[restart + 2].draining
    assert statuses[restart + 3].running and not statuses[restart + 3].draining
    assert [(edge, result.delay) for edge, _, result in bench.results] == [(restart + 6, 111)]
    assert old_run_bin["count"] == 1

    # the new run starts its statistics at t+7
    bench.run_to(restart + 8)
    assert bench.bin(0)["count"] == 0
    assert bench.unmatched(0) == 1
    assert bench.missing(0) == 0
    assert not bench.group_status().pending_left


def test_statistics_cleared_when_first_record_arrives():
    bench = Bench()
    bench.write(limit_address(0), 10 << 16)
    bench.starts.update({0, 30})
    for index in range(5):
        drive, compare = pair(index, drive_time=100 * index, delay=20)
        bench.drive(3 + index, drive)
        bench.compare(4 + index, compare)
    bench.stops.add(12)
    bench.run_to(30 + 6)
    assert bench.bin(0)["count"] == 5
    assert bench.read(fail_address(0)) == 5
    bench.run_to(30 + 7)
    assert bench.bin(0)["count"] == 0
    assert bench.read(fail_address(0)) == 5
    bench.run_to(30 + 9)
    assert bench.read(fail_address(0)) == 0


def test_counters_cleared_one_edge_before_the_bins():
    # interface, Runs: the partition's counters at t+6, the bins at t+7
    bench = Bench()
    bench.starts.update({0, 30})
    bench.drive(3, Record.timed(0, vector=0))
    drive, compare = pair(0, drive_time=100, delay=20)
    bench.drive(4, drive)
    bench.compare(5, compare)
    bench.compare(6, Record.timed(50, vector=7))
    bench.stops.add(12)
    bench.run_to(30 + 5)
    assert (bench.missing(0), bench.unmatched(0), bench.bin(0)["count"]) == (1, 1, 1)
    bench.run_to(30 + 6)
    assert (bench.missing(0), bench.unmatched(0), bench.bin(0)["count"]) == (0, 0, 1)
    bench.run_to(30 + 7)
    assert bench.bin(0)["count"] == 0


def test_run_start_and_stop_at_one_edge():
    bench = Bench()
    bench.starts.update({0, 8})
    bench.stops.update({0, 8})
    drive, compare = pair(3, drive_time=100, delay=25)
    bench.drive(3, drive)
    bench.compare(4, compare)

    # pending at the restart, then overwritten in the new run without a count
    bench.drive(5, Record.timed(0, vector=9))
    bench.drive(11, Record.timed(0, vector=9))
    bench.compare(13, Record.timed(35, vector=9))
    bench.run_to(40)
    assert bench.read(STATUS) & 1
    assert bench.group_status().running
    assert [(edge, result.delay) for edge, _, result in bench.results] == [(8, 25), (17, 35)]
    assert bench.missing(0) == 0


def test_run_stop_outside_a_run_does_nothing():
    bench = Bench()
    bench.stops.add(2)
    bench.run_to(3)
    assert not bench.read(STATUS) & 1
    bench.run_to(10)
    status = bench.group_status()
    assert not status.running and not status.draining and status.idle

    # a second stop during the drain leaves the drain alone
    bench.starts.add(20)
    bench.stops.update({30, 40})
    bench.drive(25, Record.timed(0, vector=1))
    bench.compare(50, Record.timed(10, vector=1))
    draining = {}
    for edge in range(30, 60):
        bench.at(edge, lambda top: draining.setdefault(
            top.edge + 1, GroupStatus.from_word(top.ahb_read(window(0, 0x290))[1]).draining))
    bench.run_to(60)
    assert [edge for edge, bit in draining.items() if bit] == list(range(33, 54))
    assert [result.delay for _, _, result in bench.results] == [10]


def test_top_running_bit_from_t_plus_1_to_u():
    bench = Bench()
    bench.starts.add(4)
    bench.stops.add(9)
    running = {}
    for edge in range(3, 12):
        bench.at(edge, lambda top: running.setdefault(top.edge + 1, top.ahb_read(STATUS)[1] & 1))
    bench.run_to(12)
    assert [edge for edge, bit in running.items() if bit] == list(range(5, 10))


# PAIRING
def test_compare_zero_and_one_edge_after_drive():
    bench = Bench()
    bench.starts.add(0)
    drive, compare = pair(12, drive_time=5000, delay=60, pin=7)
    bench.drive(5, drive)
    bench.compare(5, compare)
    bench.compare(6, compare)
    bench.stops.add(10)
    bench.run_to(30)
    assert [(edge, result.delay) for edge, _, result in bench.results] == [(10, 60)]
    assert bench.unmatched(7) == 1


def test_overwrite_of_pending_slot():
    bench = Bench()
    bench.starts.add(0)
    drive_first, compare_first = pair(10, drive_time=1000, delay=5)
    drive_second, compare_second = pair(74, drive_time=2000, delay=9)
    bench.drive(3, drive_first)
    bench.drive(6, drive_second)
    bench.compare(8, compare_first)
    bench.compare(9, compare_second)
    bench.stops.add(10)
    bench.run_to(30)
    assert [result.delay for _, _, result in bench.results] == [9]
    assert bench.missing(0) == 1
    assert bench.unmatched(0) == 1


def test_unmatched_by_vector_leaves_pending_bit():
    bench = Bench()
    bench.starts.add(0)
    drive, compare = pair(10, drive_time=1000, delay=77, pin=1)
    bench.drive(3, drive)
    bench.compare(5, Record.timed(1050, pin=1, vector=10 + 128))
    bench.compare(7, Record.timed(1050, pin=1, vector=11))
    bench.compare(9, compare)
    bench.stops.add(10)
    bench.run_to(30)
    assert [result.delay for _, _, result in bench.results] == [77]
    assert bench.unmatched(1) == 2
    assert bench.missing(1) == 0


def test_result_fields_follow_drive_and_compare():
    partition = TmuPartition(bins=16)
    partition.cfg_write(0x000 | (4 << 5) | (1 << 4) | 2, 30)
    partition.cfg_write(0x100 | (4 << 5) | (0 << 4) | 9, 0xFFFFFFF6)
    partition.step(run_start=True)
    partition.step(drive=Record.timed(1000, pin=12, polarity=1, tset=2, vector=0x4321))
    partition.step(compare=Record.timed(1200, pin=4, polarity=0, tset=9, vector=0x4321))
    results = [partition.step() for _ in range(4)]
    assert results[:3] == [None] * 3
    assert results[3] == Result(range_flag=0, vector=0x4321, delay=1200 + 10 - (1000 - 30),
                                tset=2, polarity=1, pin=4)
    assert partition.cfg_read(bin_word(4 << 1 | 1, 0)) == (False, 1)


def test_delay_modulo_time_width():
    partition = TmuPartition()
    partition.step(run_start=True)
    partition.step(drive=Record.timed(TIME_MASK - 9, vector=1))
    partition.step(compare=Record.timed(TIME_MASK + 1 + 20, vector=1))
    result = [partition.step() for _ in range(4)][-1]
    assert (result.delay, result.range_flag) == (30, 0)
    partition.step(drive=Record.timed(0, vector=2))
    partition.step(compare=Record.timed(1 << 37, vector=2))
    result = [partition.step() for _ in range(4)][-1]
    assert (result.delay, result.range_flag) == (0, 1)
    partition.step(drive=Record.timed(0, vector=3))
    partition.step(compare=Record.timed((1 << 37) - 1, vector=3))
    result = [partition.step() for _ in range(4)][-1]
    assert (result.delay, result.range_flag) == (DELAY_MAX, 1)
