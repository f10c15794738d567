#!/usr/bin/env python3
# ENAMEL-TMU testbench cases

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tmu_ref import (Header, Post, Tmu, bin_of, BINS, POOL_ENTRIES, POST_RESERVE,  # noqa: E402
                     QUEUE_DEPTH, ROWS, WINDOW)

# register map
REG_ID = 0x000
REG_WATCHDOG_LIMIT = 0x004
REG_IRQ_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_WATCHDOG_SOURCE = 0x010
REG_POOL_STATUS = 0x014
REG_WINDOW_STATUS = 0x018
REG_ENGINE_STATUS = 0x01C
REG_HEADER_COUNT = 0x020
REG_POST_COUNT = 0x024
REG_MATCH_COUNT = 0x028
REG_COMPLETION_COUNT = 0x02C
REG_UNEXPECTED_COUNT = 0x030
REG_SCRATCH = 0x034

RESET_VALUES = {
    REG_WATCHDOG_LIMIT: 0, REG_IRQ_STATUS: 0, REG_IRQ_ENABLE: 0, REG_WATCHDOG_SOURCE: 0,
    REG_POOL_STATUS: 0x800, REG_WINDOW_STATUS: 0, REG_ENGINE_STATUS: 0,
    REG_HEADER_COUNT: 0, REG_POST_COUNT: 0, REG_MATCH_COUNT: 0, REG_COMPLETION_COUNT: 0,
    REG_UNEXPECTED_COUNT: 0, REG_SCRATCH: 0,
}

# control operations, as decoded by the testbench
OPS = dict(END=0x00, SEGMENT=0x01, PHASE=0x02, WAIT_SENT=0x03, WAIT_CPL=0x04, IDLE=0x05,
           WRITE=0x06, READ=0x07, POLL=0x08, CPL_MODE=0x09, RESET=0x0A, CHECK_READY=0x0B,
           NO_CPL=0x0C, BURST=0x0D, WORKLOAD=0x0E, HOP_STEP=0x0F, HOP_REPORT=0x10,
           WD_EXPECT=0x11, COUNTER_CHECK=0x12, CHECK_ID=0x13, REG_BACKGROUND=0x14,
           SEGMENT_END=0x15, READ_NONZERO=0x16, WAIT_STALL=0x17, EXPECT_IRQ=0x18)

# reset triggers
TRIGGER_NOW = 0
TRIGGER_RANDOM = 1
TRIGGER_HEADER = 2
TRIGGER_POST = 3
TRIGGER_COMPLETION = 4
TRIGGER_REG_ACK = 5
TRIGGER_REG_PENDING = 6

# register masks that the testbench widens with the engine count from ID
ENGINES = 1 << 31
MISSING_ENGINES = 1 << 30
ANY_ENGINE = 1 << 29
SOURCE_HEADER = 1 << 8
SOURCE_COMMAND = 1 << 9
SOURCE_RETIRE = 1 << 10

NONE = 0xFFFF
LAST_ACCEPTED = 0xFFFFFFFF
STREAM_HEADERS = 1
STREAM_POSTS = 2
RESET_LENGTH = 4


class Entry:
    def __init__(self, word, gap, dep, delay, phase, order):
        self.word = word
        self.gap = gap
        self.dep = dep
        self.delay = delay
        self.phase = phase
        self.order = order
        self.seq = NONE
        self.kind = 0
        self.outcome = None

    def hex(self):
        value = (self.word | (self.gap << 128) | (self.dep << 144) | (self.delay << 160)
                 | (self.phase << 176) | (self.seq << 192) | (self.kind << 208))
        return f"{value:064x}"


class TimingError(AssertionError):
    pass


def drive(tmu, pending_headers, pending_posts, entries, prefer=None):
    """Admit what the ports can take and dispatch queue heads until neither can go.

    With prefer None the head sent first goes first, as the cases are written. With
    "H" or "P" that queue's head goes first whenever both can, with every input that
    the ports can hold already admitted. An input that the testbench holds back
    until another is accepted is admitted after that one, and after it has been
    dispatched when it also waits some cycles after it. Returns (order, kind, outcome)
    for each dispatch.
    """
    results = []
    accepted = tmu.__dict__.setdefault("accepted", dict(H=-1, P=-1))
    dispatched = tmu.__dict__.setdefault("dispatched", dict(H=-1, P=-1))

    def released(entry, other):
        if entry.dep == NONE:
            return True
        return (dispatched if entry.delay else accepted)[other] >= entry.dep

    while True:
        while pending_headers and tmu.header_room() and released(pending_headers[0][0], "P"):
            entry, header = pending_headers.pop(0)
            tmu.admit_header(header, entry.order)
            accepted["H"] = entry.index
        while pending_posts and tmu.post_room() and released(pending_posts[0][0], "H"):
            entry, post = pending_posts.pop(0)
            tmu.admit_post(post, entry.order)
            accepted["P"] = entry.index
        choices = []
        if tmu.header_ready():
            choices.append((tmu.header_queue[0][0], "H"))
        if tmu.post_ready():
            choices.append((tmu.post_queue[0][0], "P"))
        if not choices:
            return results
        if prefer is not None and len(choices) == 2:
            order, kind = choices[0] if choices[0][1] == prefer else choices[1]
        else:
            order, kind = min(choices)
        outcome = tmu.step_header() if kind == "H" else tmu.step_post()
        dispatched[kind] = max(dispatched[kind], entries[order].index)
        results.append((order, kind, outcome))
        tmu.retire()


def model_register(tmu, address):
    """The value of a register that the model keeps, or None."""
    counters = {REG_HEADER_COUNT: "header", REG_POST_COUNT: "post", REG_MATCH_COUNT: "match",
                REG_COMPLETION_COUNT: "completion", REG_UNEXPECTED_COUNT: "unexpected"}
    address &= 0xFFC
    if address == REG_POOL_STATUS:
        return tmu.pool_status()
    if address == REG_WINDOW_STATUS:
        return tmu.window_status()
    if address in counters:
        return tmu.counts[counters[address]]
    return None


class Shadow:
    """The same sends under one extreme schedule, run at each control step."""

    def __init__(self, prefer, entries):
        self.prefer = prefer
        self.entries = entries
        self.tmu = Tmu()
        self.pending_headers = []
        self.pending_posts = []

    def run(self):
        drive(self.tmu, self.pending_headers, self.pending_posts, self.entries, self.prefer)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.headers = []
        self.posts = []
        self.control = []
        self.expected = []
        self.phase = 0
        self.tmu = None
        self.shadows = []
        self.segment_op = None
        self.pending_headers = []
        self.pending_posts = []
        self.header_base = 0
        self.post_base = 0
        self.order = 0
        self.entries = {}

    # control program
    def op(self, name, a=0, b=0, c=0, d=0, e=0, f=0):
        entry = [OPS[name], a, b, c, d, e, f]
        self.control.append(entry)
        if name == "CPL_MODE" and self.tmu is not None:
            for tmu in [self.tmu] + [shadow.tmu for shadow in self.shadows]:
                tmu.completions_held = a == 2
                tmu.retire()
            self.feed()
        if name != "PHASE":
            for shadow in self.shadows:
                shadow.run()
        if name == "READ":
            self.check_schedules(a, c)
        return entry

    def next_phase(self):
        self.phase += 1
        self.op("PHASE", self.phase)
        return self.phase

    def read(self, address, value, mask=0xFFFFFFFF, transient=False):
        """Expect a register value. A transient value, seen while an operation is still
        in an engine, is given by the case and not by the model, which runs each
        operation to its end at once."""
        if transient:
            self.control.append([OPS["READ"], address, value & mask, mask, 0, 0, 0])
            return
        self.feed()
        model = model_register(self.tmu, address) if self.tmu else None
        if model is not None and ((model ^ value) & mask) != 0:
            self.timing_error(f"{self.name}: control step {len(self.control)}, phase "
                              f"{self.phase}: register {address:03x} expected {value:#x}, "
                              f"the model gives {model:#x}")
        self.op("READ", address, value & mask, mask)

    def write(self, address, value):
        self.op("WRITE", address, value)

    # segments
    def begin_segment(self):
        self.tmu = Tmu()
        self.shadows = [Shadow("H", self.entries), Shadow("P", self.entries)]
        self.pending_headers = []
        self.pending_posts = []
        self.header_base = len(self.headers)
        self.post_base = len(self.posts)
        self.phase = 0
        self.segment_op = self.op("SEGMENT")

    def end_segment(self, quiet=64, complete=True):
        self.feed()
        for shadow in self.shadows:
            shadow.run()
        self.check_schedules()
        words = self.tmu.completions()
        op = self.segment_op
        op[1] = self.header_base
        op[2] = len(self.headers)
        op[3] = self.post_base
        op[4] = len(self.posts)
        op[5] = len(self.expected)
        op[6] = len(words)
        self.expected.extend(words)
        if complete:
            self.op("WAIT_CPL", len(words), 200000)
            self.op("SEGMENT_END", quiet)
        return words

    def reset(self, trigger=TRIGGER_NOW, low=0, high=0, hold_valids=False, hold_request=False):
        flags = int(hold_valids) | (int(hold_request) << 1)
        self.op("RESET", RESET_LENGTH, trigger, low, high, flags)

    def check_reset_state(self):
        for address, value in RESET_VALUES.items():
            self.read(address, value)

    # traffic
    def _entry(self, word, gap, dep, delay):
        assert dep is None or dep < NONE, "a dependency beyond the 16-bit index field"
        self.order += 1
        entry = Entry(word, gap, NONE if dep is None else dep, delay, self.phase, self.order)
        self.entries[self.order] = entry
        return entry

    def header(self, header, gap=0, dep=None, delay=0):
        entry = self._entry(header.word(), gap, dep, delay)
        entry.index = len(self.headers)
        self.headers.append(entry)
        self.pending_headers.append((entry, header))
        for shadow in self.shadows:
            shadow.pending_headers.append((entry, header))
        self.feed()
        return len(self.headers) - 1

    def post(self, post, gap=0, dep=None, delay=0):
        entry = self._entry(post.word(), gap, dep, delay)
        entry.index = len(self.posts)
        self.posts.append(entry)
        self.pending_posts.append((entry, post))
        for shadow in self.shadows:
            shadow.pending_posts.append((entry, post))
        self.feed()
        return len(self.posts) - 1

    def send(self, operation, gap=0):
        if isinstance(operation, Header):
            return self.header(operation, gap=gap)
        return self.post(operation, gap=gap)

    def feed(self):
        """Run the model over everything sent, in sending order where the block allows it."""
        for order, kind, outcome in drive(self.tmu, self.pending_headers, self.pending_posts,
                                          self.entries):
            entry = self.entries[order]
            entry.outcome = outcome
            if kind == "H" and outcome[0] in ("match", "meet"):
                entry.seq = outcome[1]
                entry.kind = outcome[2] + 1 if outcome[0] == "match" else 0

    def check_schedules(self, address=None, mask=0):
        """A register read, or the completions, must not hang on the block's schedule.

        The block's timing picks one schedule of the two ports, so a value that differs
        between the extremes would make the case pass or fail by timing.
        """
        for shadow in self.shadows:
            if address is None:
                expected = self.tmu.completions()
                value = shadow.tmu.completions()
            else:
                expected = model_register(self.tmu, address)
                value = model_register(shadow.tmu, address)
                if expected is None or ((expected ^ value) & mask) == 0:
                    continue
            if value != expected:
                where = "completions" if address is None else f"register {address:03x}"
                self.timing_error(f"{self.name}: control step {len(self.control) - 1}, phase "
                                  f"{self.phase}: {where} differs with {shadow.prefer} first "
                                  f"({self.describe(value)} against {self.describe(expected)})")

    @staticmethod
    def describe(value):
        return f"{len(value)} words" if isinstance(value, list) else f"{value:#x}"

    @staticmethod
    def timing_error(message):
        raise TimingError(message)

    def post_index(self, index):
        """Sequence number of a post, counted from the segment start."""
        return index - self.post_base

    # output
    def write_files(self, directory):
        self.op("END")
        banner = f"// generated by tests/cases/gen_cases.py ({self.name}); do not edit\n"
        streams = {
            "hdr": [entry.hex() for entry in self.headers],
            "cmd": [entry.hex() for entry in self.posts],
            "cpl": [f"{word:064x}" for word in self.expected],
            "ctl": [self.control_hex(entry) for entry in self.control],
        }
        for suffix, lines in streams.items():
            lines = lines + ["0" * 64]
            path = os.path.join(directory, f"{self.name}.{suffix}.hex")
            with open(path, "w") as handle:
                handle.write(banner)
                handle.write("\n".join(lines) + "\n")

    @staticmethod
    def control_hex(entry):
        code, a, b, c, d, e, f = entry
        value = (code | (a << 8) | (b << 40) | (c << 72) | (d << 104) | (e << 136)
                 | (f << 168))
        return f"{value:064x}"


def comms_in_distinct_bins(rng, count, exclude_bins=()):
    chosen = []
    bins = set(exclude_bins)
    while len(chosen) < count:
        comm = rng.randrange(1, 0x10000)
        if bin_of(comm) not in bins:
            bins.add(bin_of(comm))
            chosen.append(comm)
    return chosen


def comm_in_bin(rng, target, avoid=()):
    while True:
        comm = rng.randrange(1, 0x10000)
        if bin_of(comm) == target and comm not in avoid:
            return comm


class Handles:
    def __init__(self, start):
        self.value = start

    def __call__(self):
        self.value = (self.value + 0x9E3779B1) & 0xFFFFFFFF
        return self.value


def random_post(rng, comm, handle, sources=4, tags=4):
    roll = rng.random()
    return Post(comm, rng.randrange(sources), rng.randrange(tags), handle,
                any_source=roll < 0.2 or 0.9 <= roll, any_tag=0.2 <= roll < 0.4 or 0.9 <= roll)


def header_for(rng, post, handle):
    source = rng.randrange(0x10000) if post.any_source else post.source
    tag = rng.randrange(1 << 32) if post.any_tag else post.tag
    return Header(post.comm, source, tag, handle)


def mixed_traffic(case, rng, comms, steps, handles, max_gap=0, sources=4, tags=4,
                  unmatched_limit=96):
    """Random interleaved posts and headers on a few communicators, mostly matching."""
    for _ in range(steps):
        gap = rng.choice([0, 0, 0, 1, 2, max_gap]) if max_gap else 0
        open_posts = [case.tmu.posts[seq] for seq in case.tmu.unmatched_posts()]
        if rng.random() < 0.5:
            comm = rng.choice(comms)
            umq = [h for (b, kind), items in case.tmu.lists.items() if kind == "umq"
                   for _, h in items if h.comm == comm]
            if umq and rng.random() < 0.5:
                target = rng.choice(umq)
                roll = rng.random()
                post = Post(comm, target.source, target.tag, handles(),
                            any_source=roll < 0.25, any_tag=0.25 <= roll < 0.5)
            elif len(open_posts) >= unmatched_limit:
                continue
            else:
                post = random_post(rng, comm, handles(), sources, tags)
            case.post(post, gap=gap)
        else:
            if open_posts and rng.random() < 0.75:
                header = header_for(rng, rng.choice(open_posts), handles())
            else:
                header = Header(rng.choice(comms), rng.randrange(sources), rng.randrange(tags),
                                handles())
            case.header(header, gap=gap)


def drain_posts(case, rng, handles, gap_choices=(0,)):
    """Send one header for every unmatched post, oldest first, until none is left."""
    while case.tmu.unmatched_posts() or case.pending_posts:
        for seq in case.tmu.unmatched_posts():
            if seq in case.tmu.results:
                continue
            post = case.tmu.posts[seq]
            case.header(header_for(rng, post, handles()), gap=rng.choice(gap_choices))


# tests
def workload_traffic(case, comms, rounds):
    """Every match a post miss and a header hit at the first or second PRQ entry."""
    rng = case.rng
    handles = Handles(0x1000)
    lag = 12
    case.begin_segment()
    case.op("CPL_MODE", 0)
    case.next_phase()
    tags = {comm: 0 for comm in comms}

    def new_post(comm):
        tags[comm] += 1
        roll = rng.random()
        post = Post(comm, rng.randrange(1, 200), (tags[comm] << 8) | rng.randrange(256), handles(),
                    any_source=0.5 <= roll < 0.7 or roll >= 0.9, any_tag=0.7 <= roll)
        return case.post(post)

    waiting = {comm: 0 for comm in comms}
    for comm in comms:
        new_post(comm)
    for _ in range(rounds + 1):
        for comm in comms:
            last = None
            if _ < rounds:
                last = new_post(comm)
            prq = [item for _, item in case.tmu.lists.get((bin_of(comm), "prq"), [])]
            target_depth = 0
            if len(prq) >= 2 and waiting[comm] < 1 and rng.random() < 0.5:
                target_depth = 1
            target = prq[target_depth][1]
            header = header_for(rng, target, handles())
            if target_depth == 1 and prq[0][1].accepts(header):
                target_depth = 0
                header = header_for(rng, prq[0][1], handles())
            waiting[comm] = waiting[comm] + 1 if target_depth == 1 else 0
            dep = last if last is not None else None
            case.header(header, dep=dep, delay=lag)
    words = case.end_segment(complete=False)
    case.op("WAIT_CPL", len(words), 200000)
    case.op("WORKLOAD", len(words))
    case.op("SEGMENT_END", 32)
    for address, value in ((REG_HEADER_COUNT, case.tmu.counts["header"]),
                           (REG_POST_COUNT, case.tmu.counts["post"]),
                           (REG_MATCH_COUNT, case.tmu.counts["match"]),
                           (REG_COMPLETION_COUNT, len(words)),
                           (REG_WINDOW_STATUS, 0), (REG_ENGINE_STATUS, 0)):
        case.read(address, value)
    return case


def case_workload(seed):
    """Sixteen communicators in sixteen bins, used in rotation."""
    case = Case("workload", seed)
    return workload_traffic(case, comms_in_distinct_bins(case.rng, 16), rounds=64)


def case_workload_one(seed):
    """The workload on one communicator, whose operations all share one bin."""
    case = Case("workload_one", seed)
    return workload_traffic(case, [comm_in_bin(case.rng, 21)], rounds=1024)


def case_workload_two(seed):
    """The workload on two communicators that share one bin and its lists."""
    case = Case("workload_two", seed)
    first = comm_in_bin(case.rng, 21)
    return workload_traffic(case, [first, comm_in_bin(case.rng, 21, avoid=(first,))], rounds=512)


def case_hop(seed):
    """One list of 24 headers, walked from the far end inwards by single posts."""
    case = Case("hop", seed)
    rng = case.rng
    handles = Handles(0x2000)
    comm = 0x0A5C
    count = 24
    case.begin_segment()
    case.next_phase()
    headers = [Header(comm, 7, 0x100 + index, handles()) for index in range(count)]
    entries = []
    for header in headers:
        index = case.header(header)
        entries.append(case.headers[index].outcome[1])
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 200)
    case.read(REG_POOL_STATUS, POOL_ENTRIES - count - 1)
    case.read(REG_UNEXPECTED_COUNT, count)
    seq_of = {}
    for position in reversed(range(count)):
        case.next_phase()
        case.post(Post(comm, 7, 0x100 + position, handles()))
        seq_of[position] = case.tmu.next_seq - 1
        case.op("WAIT_CPL", count - position, 20000)
        case.op("IDLE", 16)
    for position in range(1, count):
        bank = entries[position] // 256
        case.op("HOP_STEP", seq_of[position], seq_of[position - 1], bank)
    case.op("HOP_REPORT")
    case.end_segment()
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    return case


def case_order(seed):
    """Completion order under hold-back and mixed wildcard and exact traffic."""
    case = Case("order", seed)
    rng = case.rng
    handles = Handles(0x3000)
    comms = [0x0011, 0x0452, 0x7713]
    case.begin_segment()

    # hold-back by an unmatched old post
    case.next_phase()
    old = Post(comms[0], 1, 0x5000, handles())
    case.post(old)
    later = []
    for index in range(20):
        post = random_post(rng, comms[1 + index % 2], handles(), 8, 64)
        case.post(post)
        later.append(post)
    for post in later:
        case.header(header_for(rng, post, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("NO_CPL", 200)
    case.read(REG_WINDOW_STATUS, 21)
    case.next_phase()
    case.header(Header(comms[0], 1, 0x5000, handles()))
    case.op("BURST", 21)

    # a later post matches first
    case.next_phase()
    early = Post(comms[2], 3, 0x77, handles())
    late = Post(comms[2], 4, 0, handles(), any_tag=True)
    case.post(early)
    case.post(late)
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 40)
    case.header(Header(comms[2], 4, 0x99, handles()))
    case.op("NO_CPL", 100)
    case.header(Header(comms[2], 3, 0x77, handles()), gap=20)

    # oldest match wins both ways
    case.next_phase()
    case.header(Header(comms[1], 9, 0x10, handles()))
    case.header(Header(comms[1], 9, 0x10, handles()))
    case.header(Header(comms[1], 8, 0x10, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 40)
    case.post(Post(comms[1], 0, 0x10, handles(), any_source=True))
    case.post(Post(comms[1], 8, 0x10, handles()))
    case.post(Post(comms[1], 0, 0, handles(), any_source=True, any_tag=True))
    case.op("WAIT_SENT", 20000)

    # random mix over both ports at once
    case.next_phase()
    mixed_traffic(case, rng, comms, 700, handles, max_gap=3)
    drain_posts(case, rng, handles)
    case.end_segment()
    return case


# bin-lock races on bin 0, with bins 1 and 2 as background
BACKGROUND_COMMS = (1, 2)
RACE_GAPS = range(25)


def store_background(case, handles, tag_base, count=4):
    headers = []
    for index in range(count):
        for comm in BACKGROUND_COMMS:
            header = Header(comm, 3, tag_base + index, handles())
            case.header(header, gap=1)
            headers.append(header)
    return headers


def take_background(case, handles, headers):
    for header in headers:
        case.post(Post(header.comm, header.source, header.tag, handles()))


def store_walks(case, handles, busy):
    """Lists of 24 headers on bins 8 and up, one for each engine to keep busy."""
    last = []
    for target in range(8, 8 + busy):
        for index in range(24):
            header = Header(target, 4, 0x500 + index, handles())
            case.header(header)
        last.append(header)
    return last


def start_walks(case, handles, last):
    for header in last:
        case.post(Post(header.comm, header.source, header.tag, handles()))


def race_post_then_header(case, handles, gap, background, busy=0):
    """Post P and header H of one key, H gap cycles later, from reset.

    Guards the bin lock held until every acknowledge of P's writes is back. A lock
    released when the engine posts its last write lets H read bin 0's PRQ valid bit
    before P's row write lands, so H misses P and both are stored. Long walks on
    busy engines move P to another engine and load the banks.
    """
    case.reset()
    case.begin_segment()
    stored = []
    last = []
    if background or busy:
        case.next_phase()
        stored = store_background(case, handles, 0x100) if background else []
        last = store_walks(case, handles, busy)
        case.op("WAIT_SENT", 20000)
        case.op("IDLE", 60)
    case.read(REG_POOL_STATUS, case.tmu.pool.free)
    before = case.tmu.pool.free + len(last)

    # race the pair while the background loads bin table A and the banks
    case.next_phase()
    start_walks(case, handles, last)
    post = case.post(Post(0, 0, 0, handles()))
    take_background(case, handles, stored)
    header = case.header(Header(0, 0, 0, handles()), gap=gap + busy)
    fresh = store_background(case, handles, 0x200) if background else []
    assert case.headers[header].outcome[:2] == ("match", case.post_index(post))
    case.op("WAIT_SENT", 20000)
    case.op("WAIT_CPL", len(case.tmu.completions()), 20000)
    case.op("IDLE", 40)

    # The order of a header and a post is free, so H may be stored first and taken
    # by P. The count may then hold H, but the pool and the completion are the same.
    assert case.tmu.pool.free == before - 1
    case.read(REG_POOL_STATUS, before - 1)
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"], 0xFFFFFFFE)
    case.read(REG_MATCH_COUNT, case.tmu.counts["match"])
    case.next_phase()
    take_background(case, handles, fresh)
    case.end_segment(quiet=16)


def race_two_posts(case, handles, gap, background, busy=0):
    """Posts P0 and P1 of bin 0, gap cycles apart, then their headers, from reset.

    Guards the same lock. Released early, it lets P1 see bin 0's PRQ as unused and
    write a new PRQ row over P0's, which loses P0 and its two entries.
    """
    case.reset()
    case.begin_segment()
    stored = []
    last = []
    if background or busy:
        case.next_phase()
        stored = store_background(case, handles, 0x300) if background else []
        last = store_walks(case, handles, busy)
        case.op("WAIT_SENT", 20000)
        case.op("IDLE", 60)
    before = case.tmu.pool.free + len(last)

    # store both posts while the background headers flow
    case.next_phase()
    start_walks(case, handles, last)
    first = case.post(Post(0, 0, 0, handles()))
    second = case.post(Post(0, 0, 1, handles()), gap=gap)
    take_background(case, handles, stored)
    fresh = store_background(case, handles, 0x400) if background else []
    case.op("WAIT_SENT", 20000)
    case.op("WAIT_CPL", len(case.tmu.completions()), 20000)
    case.op("IDLE", 60)
    assert case.tmu.pool.free == before - 3
    case.read(REG_POOL_STATUS, before - 3)

    # one header for each post, in posting order
    case.next_phase()
    header_first = case.header(Header(0, 0, 0, handles()))
    header_second = case.header(Header(0, 0, 1, handles()))
    take_background(case, handles, fresh)
    assert case.headers[header_first].outcome[1] == case.post_index(first)
    assert case.headers[header_second].outcome[1] == case.post_index(second)
    case.end_segment(quiet=16)
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"])
    if not background and not busy:
        assert case.tmu.pool.free == POOL_ENTRIES - 1 and case.tmu.counts["unexpected"] == 0


def case_races(seed):
    """A post and its header back to back under load, and twin headers on a one-entry PRQ."""
    case = Case("races", seed)
    rng = case.rng
    handles = Handles(0x4000)
    load_comms = comms_in_distinct_bins(rng, 2)
    used_bins = {bin_of(comm) for comm in load_comms}
    case.begin_segment()
    offsets = [(0, 0), (0, 1), (1, 0), (0, 2), (2, 0), (0, 3), (3, 0), (0, 5), (5, 0), (0, 8)]

    for block in range(2):
        # long PRQ on two bins
        case.next_phase()
        load_posts = []
        for comm in load_comms:
            for index in range(24):
                load_posts.append(case.post(Post(comm, 1, 0x8000 + block * 100 + index, handles())))
        case.op("WAIT_SENT", 20000)
        case.op("IDLE", 100)

        # walking headers that miss, then race pairs
        fresh = comms_in_distinct_bins(rng, len(offsets), used_bins)
        used_bins |= {bin_of(comm) for comm in fresh}
        for walk in range(2):
            case.next_phase()
            for comm in load_comms:
                case.header(Header(comm, 2, 0xDEAD0000 + walk, handles()))
            for pair, (post_gap, header_gap) in enumerate(offsets):
                case.next_phase()
                comm = fresh[pair] if walk == 0 else fresh[(pair + 3) % len(fresh)]
                noise_bin = (bin_of(comm) + 2) % 64
                noise = comm_in_bin(rng, noise_bin)
                case.post(Post(noise, 5, 0x700 + pair, handles()))
                roll = rng.random()
                post = Post(comm, 3, 0x40 + pair + walk * 16, handles(),
                            any_source=roll < 0.3, any_tag=0.3 <= roll < 0.5)
                case.post(post, gap=post_gap)
                case.header(Header(comm_in_bin(rng, (noise_bin + 2) % 64), 6, 1, handles()))
                case.header(header_for(rng, post, handles()), gap=header_gap)
                case.op("WAIT_SENT", 20000)

        # twin headers against a one-entry PRQ
        case.next_phase()
        for comm in load_comms:
            case.header(Header(comm, 2, 0xBEEF0000 + block, handles()))
        twins = []
        for variant in range(3):
            comm = fresh[variant]
            post = Post(comm, 11, 0x600 + variant, handles(), any_source=(variant == 1),
                        any_tag=(variant == 2))
            case.post(post)
            twins.append((comm, post))
        case.op("WAIT_SENT", 20000)
        case.op("IDLE", 30)
        case.next_phase()
        for comm, post in twins:
            header = Header(comm, 11, 0x600 + twins.index((comm, post)), handles())
            case.header(header)
            case.header(Header(header.comm, header.source, header.tag, handles()))
        case.op("WAIT_SENT", 20000)
        case.op("IDLE", 60)
        case.next_phase()
        for comm, _ in twins:
            case.post(Post(comm, 0, 0, handles(), any_source=True, any_tag=True))

        # release the load
        case.next_phase()
        for index in load_posts:
            post = case.tmu.posts[case.post_index(index)]
            case.header(Header(post.comm, post.source, post.tag, handles()))
        drain_posts(case, rng, handles)
        case.op("WAIT_SENT", 20000)

    words = case.end_segment()
    case.read(REG_MATCH_COUNT, case.tmu.counts["match"])
    case.read(REG_COMPLETION_COUNT, len(words))
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"], 0)

    # lock races of the pipeline model at every gap, alone and under load
    for background in (False, True):
        for gap in RACE_GAPS:
            race_post_then_header(case, handles, gap, background)
    for background in (False, True):
        for gap in RACE_GAPS:
            race_two_posts(case, handles, gap, background)

    # the same races on the last free engine, three more walking long lists
    for gap in RACE_GAPS:
        race_post_then_header(case, handles, gap, True, busy=3)
    for gap in RACE_GAPS:
        race_two_posts(case, handles, gap, True, busy=3)
    return case


def case_backpressure(seed):
    """Random gaps on both inputs, completion stalls and a long stop."""
    case = Case("backpressure", seed)
    rng = case.rng
    handles = Handles(0x5000)
    comms = comms_in_distinct_bins(rng, 6)
    case.begin_segment()
    case.op("CHECK_READY", 3, 1, 20)

    case.op("CPL_MODE", 1, 30)
    case.next_phase()
    mixed_traffic(case, rng, comms, 500, handles, max_gap=9)
    drain_posts(case, rng, handles, gap_choices=(0, 2, 7))
    case.op("WAIT_SENT", 50000)
    case.op("WAIT_CPL", len(case.tmu.completions()), 50000)

    case.op("CPL_MODE", 2)
    case.next_phase()
    for index in range(160):
        comm = comms[index % len(comms)]
        post = Post(comm, 2, 0x9000 + index, handles())
        case.post(post, gap=rng.choice([0, 0, 1]))
        case.header(Header(comm, 2, 0x9000 + index, handles()), gap=rng.choice([0, 1, 2]),
                    dep=len(case.posts) - 1, delay=4)
    case.op("IDLE", 1500)
    case.read(REG_WINDOW_STATUS, 0x180)
    case.op("CHECK_READY", 2, 0, 50)
    case.op("CPL_MODE", 0)
    case.op("BURST", 100)
    case.op("WAIT_SENT", 50000)

    case.op("CPL_MODE", 1, 60)
    case.next_phase()
    hot = comms[0]
    for index in range(40):
        case.header(Header(hot, 3, 0xA000 + index, handles()))
    for index in range(40):
        case.post(Post(comms[1 + index % 5], 4, 0xB000 + index, handles()))
        case.header(Header(comms[1 + index % 5], 4, 0xB000 + index, handles()), gap=1)
    mixed_traffic(case, rng, comms, 300, handles, max_gap=5)
    drain_posts(case, rng, handles, gap_choices=(0, 1, 4))
    case.op("WAIT_SENT", 50000)
    case.op("CPL_MODE", 0)
    words = case.end_segment()
    case.op("CHECK_READY", 3, 1, 20)
    case.read(REG_HEADER_COUNT, case.tmu.counts["header"])
    case.read(REG_POST_COUNT, case.tmu.counts["post"])
    case.read(REG_COMPLETION_COUNT, len(words))
    return case


# pool cases of the matching model at full size, each from reset
RESERVE_FILL = POOL_ENTRIES - POST_RESERVE - 1
HEADER_WAIT = 1 << 16
POST_WAIT = 1 << 17


def pool_search_without_reserve(case, handles):
    """A header that cannot reserve is still searched and completes post P0.

    Guards the search of a header without a reservation. Left at the queue head
    unsearched, H would never free P0's entry, and with the window full behind P0
    and the pool kept for posts nothing could move again.
    """
    case.reset()
    case.begin_segment()

    # Store the headers on bin 5 and not with the posts on bin 0, because 128 posts
    # that each walk 1,855 headers would take over a million cycles. The pool
    # figures are the same.
    case.next_phase()
    for _ in range(RESERVE_FILL):
        case.header(Header(5, 1, 1, handles()))
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 200)
    case.read(REG_POOL_STATUS, POST_RESERVE)
    case.read(REG_UNEXPECTED_COUNT, RESERVE_FILL)

    # P0 starts bin 0's PRQ, then 127 posts fill the window
    case.next_phase()
    case.post(Post(0, 1, 0, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 60)
    case.read(REG_POOL_STATUS, POST_RESERVE - 2)
    case.next_phase()
    for _ in range(WINDOW - 1):
        case.post(Post(0, 1, 2, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 100)
    assert case.tmu.pool.free == 63
    case.read(REG_POOL_STATUS, 63)
    case.read(REG_WINDOW_STATUS, 0x180)
    case.op("CHECK_READY", 2, 0, 50)

    # H hits P0 without a reservation
    case.next_phase()
    header = case.header(Header(0, 1, 0, handles()))
    assert case.headers[header].outcome[:2] == ("match", 0)
    case.op("WAIT_CPL", 1, 20000)
    case.op("IDLE", 40)
    case.read(REG_POOL_STATUS, 64)
    case.read(REG_WINDOW_STATUS, WINDOW - 1)
    case.op("CHECK_READY", 2, 1, 20)
    case.end_segment(complete=False)


def pool_reserve_for_posts(case, handles):
    """The 192 entries kept from headers cover every post down to an empty pool.

    Guards the size of the reserve and the single entry that a post on a used PRQ
    reserves. With two entries reserved per post, or a reserve one entry short, a
    post of the last step could not reserve and the command queue would stop.
    The stall that the interface admits follows on from the filled state.
    """
    limit = 64
    case.reset()
    case.begin_segment()
    case.next_phase()
    for _ in range(RESERVE_FILL):
        case.header(Header(0, 1, 1, handles()))
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 200)
    case.read(REG_POOL_STATUS, POST_RESERVE)
    case.read(REG_UNEXPECTED_COUNT, RESERVE_FILL)

    # X is lent the reserve, because no post is admitted (it waited before release 1.2)
    case.next_phase()
    case.header(Header(0, 1, 1, handles()))
    case.op("IDLE", 100)
    assert case.tmu.header_waiting is None
    case.read(REG_POOL_STATUS, POST_RESERVE - 1)
    case.read(REG_UNEXPECTED_COUNT, RESERVE_FILL + 1)

    # Y frees the oldest header
    case.next_phase()
    case.post(Post(0, 1, 1, handles()))
    case.op("WAIT_CPL", 1, 20000)
    case.op("IDLE", 60)
    assert case.tmu.header_waiting is None
    case.read(REG_POOL_STATUS, POST_RESERVE)
    case.read(REG_UNEXPECTED_COUNT, RESERVE_FILL + 1)

    # a new PRQ on every bin
    case.write(REG_WATCHDOG_LIMIT, limit)
    case.next_phase()
    first = None
    for comm in range(BINS):
        index = case.post(Post(comm, 1, 0, handles()))
        first = index if first is None else first
    case.op("WD_EXPECT", SOURCE_RETIRE, SOURCE_COMMAND | SOURCE_HEADER, limit, limit + 4, 1,
            first)
    case.op("WAIT_SENT", 20000)
    case.op("POLL", REG_POOL_STATUS, 64, 0xFFFFFFFF, 6000)
    case.read(REG_POOL_STATUS, 64)

    # posts take the last entries
    case.next_phase()
    for _ in range(BINS):
        case.post(Post(1, 1, 0, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 200)
    assert case.tmu.pool.free == 0 and case.tmu.outstanding == WINDOW
    case.read(REG_WINDOW_STATUS, 0x180)
    case.read(REG_POOL_STATUS, 0)
    case.read(REG_WATCHDOG_SOURCE, SOURCE_RETIRE, SOURCE_RETIRE | SOURCE_COMMAND | SOURCE_HEADER)

    # The retire monitor fired in its present wait and stays clear after the clear.
    case.write(REG_IRQ_STATUS, 1)
    case.read(REG_WATCHDOG_SOURCE, 0)

    # admitted stall behind Z, which matches no post
    case.next_phase()
    stuck = case.header(Header(0, 1, 1, handles()))
    for _ in range(2 * QUEUE_DEPTH):
        case.header(Header(0, 1, 0, handles()))
    case.op("WD_EXPECT", SOURCE_HEADER, ENGINES | MISSING_ENGINES | SOURCE_COMMAND | SOURCE_RETIRE,
            limit, limit + 4, 0, stuck)
    case.op("WAIT_STALL", 100, 20000)
    case.read(REG_POOL_STATUS, HEADER_WAIT)
    case.op("NO_CPL", 200)
    case.read(REG_WATCHDOG_SOURCE, SOURCE_HEADER)
    case.read(REG_IRQ_STATUS, 1)
    case.read(REG_HEADER_COUNT, RESERVE_FILL + 1 + QUEUE_DEPTH)
    case.op("COUNTER_CHECK", REG_HEADER_COUNT, 0, 2)
    case.op("CHECK_READY", 3, 0, 50)
    case.end_segment(complete=False)


def pool_wake_during_search(case, handles, offset, free=POST_RESERVE + 1):
    """X is searched while P frees an entry, offset cycles after P.

    Guards the wait that is decided when the search ends. Had X waited for the
    next append or free after its miss, it would wait for ever with room in the pool.
    With 193 free entries X is lent the reserve when no post is admitted, and the
    search-only path is then taken only when P is still in the ingress. With one
    free entry X can't reserve in any order, and P is searched without a
    reservation as well.
    """
    case.reset()
    case.begin_segment()
    case.next_phase()
    for _ in range(8):
        case.post(Post(1, 0, 5, handles()))
    fill = POOL_ENTRIES - 9 - 1 - free
    for _ in range(fill):
        case.header(Header(0, 1, 1, handles()))
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 200)
    assert case.tmu.pool.free == free
    case.read(REG_POOL_STATUS, free)
    case.write(REG_WATCHDOG_LIMIT, 64)

    # P takes the oldest header, X walks bin 1's posts
    case.next_phase()
    post = Post(0, 1, 1, handles())
    header = Header(1, 2, 2, handles())
    if offset < 0:
        case.header(header)
        case.post(post, gap=-offset)
    else:
        case.post(post)
        case.header(header, gap=offset)
    case.op("IDLE", 200)
    assert case.tmu.header_waiting is None and case.tmu.pool.free == free - 1
    case.read(REG_UNEXPECTED_COUNT, fill + 1)
    case.read(REG_POOL_STATUS, free - 1)
    case.read(REG_MATCH_COUNT, 1)
    case.read(REG_WATCHDOG_SOURCE, 0, SOURCE_HEADER)
    case.end_segment(complete=False)


def pool_drop_on_empty_prq(case, handles):
    """D cannot reserve and misses on bin 5's PRQ, which holds only its end entry.

    Guards the drop of a search-only miss at the end entry. The engine must write
    nothing, go idle and leave D at the queue head, so that the next post of bin 5
    is appended and wakes D. E, behind D, must not be served before D.
    """
    case.reset()
    case.begin_segment()
    case.next_phase()
    case.post(Post(5, 0, 0, handles()))
    case.post(Post(7, 3, 3, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 60)
    case.next_phase()
    case.header(Header(5, 0, 0, handles()))
    case.op("WAIT_CPL", 1, 20000)

    # Fill the pool over the other bins to one free entry, which D can't take. Headers
    # may use the post reserve while no post is admitted, so the fill goes past 192.
    case.next_phase()
    bins = [index for index in range(BINS) if index not in (5, 7)]
    count = 0
    while True:
        target = bins[count % len(bins)]
        need = 1 if (target, "umq") in case.tmu.used_lists else 2
        if case.tmu.pool.free - need < 1:
            break
        case.header(Header(target, 1, count, handles()))
        count += 1
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 300)
    free = case.tmu.pool.free
    unexpected = case.tmu.counts["unexpected"]
    case.read(REG_POOL_STATUS, free)
    case.write(REG_WATCHDOG_LIMIT, 100)
    case.write(REG_IRQ_STATUS, 1)

    # D waits at the head and E behind it
    case.next_phase()
    dropped = case.header(Header(5, 2, 2, handles()))
    case.header(Header(7, 3, 3, handles()))
    assert case.tmu.header_waiting is not None
    case.op("WD_EXPECT", SOURCE_HEADER, ENGINES | MISSING_ENGINES | SOURCE_COMMAND, 100, 104, 0,
            dropped)
    case.read(REG_POOL_STATUS, free | HEADER_WAIT)
    case.read(REG_ENGINE_STATUS, 0)
    case.read(REG_UNEXPECTED_COUNT, unexpected)
    case.read(REG_MATCH_COUNT, 1)
    case.read(REG_HEADER_COUNT, len(case.headers) - case.header_base)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_IRQ_STATUS, 1)

    # A post of bin 5 finds D waiting and both complete, with no entry taken, then E
    # takes the post of bin 7. Before release 1.2 the post was appended and woke D.
    case.next_phase()
    case.post(Post(5, 2, 2, handles()))
    words = case.end_segment()
    assert len(words) == 3 and case.tmu.header_waiting is None
    assert case.tmu.counts["meet"] == 1 and case.tmu.pool.free == free + 1
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_UNEXPECTED_COUNT, unexpected)
    case.read(REG_MATCH_COUNT, 3)


def pool_single_bank(case, handles, bank):
    """Allocations back to back into the one bank that still has free rows.

    Guards the allocator's wait for a bank's new lowest free row after each take.
    A row given out from the stale view would hold two entries and break a list.
    """
    case.reset()
    case.begin_segment()
    stored_bins = range(BINS - 8, BINS)
    empty_bins = range(BINS - 8)

    # fill eight bins to the reserve
    case.next_phase()
    count = 0
    while True:
        target = stored_bins[count % len(stored_bins)]
        need = 1 if (target, "umq") in case.tmu.used_lists else 2
        if case.tmu.pool.free - need < POST_RESERVE:
            break
        case.header(Header(target, 5, count, handles()))
        count += 1
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 300)
    case.read(REG_POOL_STATUS, POST_RESERVE)

    # free 16 rows of one bank, spread over its row range
    case.next_phase()
    candidates = sorted((entry, header.tag, header)
                        for target in stored_bins
                        for entry, header in case.tmu.lists[(target, "umq")]
                        if entry // ROWS == bank)
    step = len(candidates) // 16
    for _, _, header in candidates[::step][:16]:
        case.post(Post(header.comm, header.source, header.tag, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("WAIT_CPL", 16, 20000)
    case.op("IDLE", 60)
    case.read(REG_POOL_STATUS, POST_RESERVE + 16)

    # headers take 16 entries again, two from every bank
    case.next_phase()
    for index in range(16):
        case.header(Header(stored_bins[index % 8], 5, 0x10000 + index, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 100)
    case.read(REG_POOL_STATUS, POST_RESERVE)

    # new PRQs on the stored bins
    case.next_phase()
    for target in stored_bins:
        case.post(Post(target, 6, 0x100 + target, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("POLL", REG_POOL_STATUS, POST_RESERVE - 16, 0xFFFFFFFF, 2000)

    # posts without a walk take all but 16 entries
    case.next_phase()
    first_bins = empty_bins[:-8]
    for target in first_bins:
        case.post(Post(target, 6, 0x200 + target, handles()))
    for index in range(WINDOW - BINS):
        case.post(Post(first_bins[index % len(first_bins)], 6, 0x300 + index, handles()))
    assert [len(rows) for rows in case.tmu.pool.free_rows] == [16 * (index == bank)
                                                              for index in range(8)]
    case.op("WAIT_SENT", 20000)
    case.op("POLL", REG_POOL_STATUS, 16, 0xFFFFFFFF, 2000)

    # eight new PRQs from the one bank with free rows
    case.next_phase()
    for target in empty_bins[-8:]:
        case.post(Post(target, 6, 0x200 + target, handles()))
    assert case.tmu.pool.free == 0 and case.tmu.outstanding == WINDOW
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 200)
    case.read(REG_POOL_STATUS, 0)
    case.read(REG_WINDOW_STATUS, 0x180)

    # every post is found again by its header
    case.next_phase()
    for seq in case.tmu.unmatched_posts():
        post = case.tmu.posts[seq]
        case.header(Header(post.comm, post.source, post.tag, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("WAIT_CPL", case.tmu.retired, 20000)
    case.op("IDLE", 100)

    # A row given out twice is seen only once both lists write it, so every PRQ
    # appends into its end entry once more.
    case.next_phase()
    for target in range(BINS):
        case.post(Post(target, 7, 0x400 + target, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 200)
    case.next_phase()
    for target in range(BINS):
        case.header(Header(target, 7, 0x400 + target, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("WAIT_CPL", case.tmu.retired, 20000)

    # every stored header is still on its list
    case.next_phase()
    stored = {target: [header for _, header in case.tmu.lists[(target, "umq")]]
              for target in stored_bins}
    while any(stored.values()):
        for target in stored_bins:
            if stored[target]:
                header = stored[target].pop(0)
                case.post(Post(header.comm, header.source, header.tag, handles()))
    case.end_segment()
    assert case.tmu.pool.free == POOL_ENTRIES - BINS - len(stored_bins)
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)


def pool_churn_then_empty(case, handles):
    """Many frees from every engine, then posts that take the pool down to empty.

    Guards the path of each free back to its bank. A free that is lost or given back
    as the wrong row leaves the count above the rows that the banks hold, and one of
    the last posts then finds no row.
    """
    case.reset()
    case.begin_segment()
    stored_bins = range(8, BINS)

    # fill 56 bins to the reserve
    case.next_phase()
    count = 0
    while True:
        target = stored_bins[count % len(stored_bins)]
        need = 1 if (target, "umq") in case.tmu.used_lists else 2
        if case.tmu.pool.free - need < POST_RESERVE:
            break
        case.header(Header(target, 8, count, handles()))
        count += 1
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 300)
    case.read(REG_POOL_STATUS, POST_RESERVE)

    # take the oldest header of a bin and store a new one, 512 times
    case.next_phase()
    for index in range(512):
        target = stored_bins[index % len(stored_bins)]
        oldest = case.tmu.lists[(target, "umq")][0][1]
        case.post(Post(oldest.comm, oldest.source, oldest.tag, handles()))
        case.header(Header(target, 8, count + index, handles()))
    case.op("WAIT_SENT", 100000)
    case.op("WAIT_CPL", case.tmu.retired, 100000)
    case.op("IDLE", 200)
    case.read(REG_POOL_STATUS, POST_RESERVE)

    # posts take every entry
    case.next_phase()
    for target in range(BINS):
        case.post(Post(target, 9, target, handles()))
    for index in range(WINDOW - BINS):
        case.post(Post(index % 8, 9, 0x100 + index, handles()))
    assert case.tmu.pool.free == 0 and case.tmu.outstanding == WINDOW
    case.op("WAIT_SENT", 100000)
    case.op("POLL", REG_POOL_STATUS, 0, 0xFFFFFFFF, 2000)
    case.read(REG_WINDOW_STATUS, 0x180)

    # release the window
    case.next_phase()
    for seq in case.tmu.unmatched_posts():
        post = case.tmu.posts[seq]
        case.header(Header(post.comm, post.source, post.tag, handles()))
    case.end_segment()
    case.read(REG_POOL_STATUS, case.tmu.pool_status())


# communicators of the reserve stall cases, in bins 41, 46 and 51
STALL_FILL = 0x0A01
STALL_OLDEST = 0x0B02
STALL_OTHER = 0x0C03


def fill_to_reserve_behind_post(case, handles, hits):
    """Brings the pool to the reserve while P0 is unmatched and later hits wait behind it.

    Headers on STALL_FILL take every entry above the reserve, P0 on STALL_OLDEST
    misses, the hits take the oldest stored headers, and misses on STALL_OTHER bring
    the free count back to 192. X, the next header on STALL_OTHER, then needs an
    entry of the reserve. Returns the number of headers accepted.
    """
    case.reset()
    case.begin_segment()
    fill = POOL_ENTRIES - POST_RESERVE - 1
    other_bin = bin_of(STALL_OTHER)
    assert len({bin_of(STALL_FILL), bin_of(STALL_OLDEST), other_bin}) == 3

    # fill one UMQ up to the reserve
    case.next_phase()
    for tag in range(1, fill + 1):
        case.header(Header(STALL_FILL, 1, tag, handles()))
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 200)
    case.read(REG_POOL_STATUS, POST_RESERVE)
    case.read(REG_UNEXPECTED_COUNT, fill)

    # P0 starts a PRQ
    case.next_phase()
    case.post(Post(STALL_OLDEST, 2, 7, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 60)
    case.read(REG_POOL_STATUS, POST_RESERVE - 2)

    # hits on the oldest headers, held behind P0
    case.next_phase()
    for tag in range(1, hits + 1):
        case.post(Post(STALL_FILL, 1, tag, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 100)
    assert case.tmu.completions() == [] and case.tmu.outstanding == hits + 1
    case.op("NO_CPL", 20)
    case.read(REG_MATCH_COUNT, hits)
    case.read(REG_COMPLETION_COUNT, 0)
    case.read(REG_WINDOW_STATUS, case.tmu.window_status())
    case.read(REG_POOL_STATUS, POST_RESERVE - 2 + hits)

    # misses on a third bin, down to the reserve
    case.next_phase()
    tag = 0
    while True:
        need = 1 if (other_bin, "umq") in case.tmu.used_lists else 2
        if case.tmu.pool.free - need < POST_RESERVE:
            break
        tag += 1
        case.header(Header(STALL_OTHER, 3, tag, handles()))
    assert tag == hits - 3 and case.tmu.pool.free == POST_RESERVE
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 100)
    case.read(REG_POOL_STATUS, POST_RESERVE)
    case.read(REG_UNEXPECTED_COUNT, fill + tag)

    # X misses and is stored below the reserve, since no post is admitted (it could
    # not reserve before release 1.2)
    case.next_phase()
    waiter = case.header(Header(STALL_OTHER, 3, tag + 1, handles()))
    assert case.headers[waiter].outcome[0] == "append"
    case.op("IDLE", 100)
    case.read(REG_POOL_STATUS, POST_RESERVE - 1)
    case.read(REG_UNEXPECTED_COUNT, fill + tag + 1)
    case.read(REG_ENGINE_STATUS, 0)
    return case.tmu.counts["header"]


def pool_stall_at_reserve(case, handles):
    """A1's case, which stalled for good before release 1.2, now drains.

    Y matches P0 and is queued behind X, and P0 holds back 127 matched posts that
    fill the window. Release 1.1 kept X from the reserve, so nothing could move
    and only a reset ended the state. The block now lends the reserve to X while
    the window is full, X is stored, Y takes P0 and all 128 completions leave in
    posting order. The setup is that of release 1.1, and the reset from the full
    state stays.
    """
    accepted = fill_to_reserve_behind_post(case, handles, WINDOW - 1)
    assert case.tmu.window_full()
    case.op("CHECK_READY", 2, 0, 20)

    # Y and more headers follow X
    case.next_phase()
    for _ in range(2 * QUEUE_DEPTH):
        case.header(Header(STALL_OLDEST, 2, 7, handles()))
    assert case.tmu.header_waiting is None and len(case.tmu.completions()) == WINDOW
    words = case.end_segment()
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)
    case.read(REG_HEADER_COUNT, accepted + 2 * QUEUE_DEPTH)
    case.read(REG_MATCH_COUNT, WINDOW)
    case.read(REG_COMPLETION_COUNT, len(words))
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"])
    case.read(REG_ENGINE_STATUS, 0)
    case.op("CHECK_READY", 3, 1, 20)

    # A reset empties every list. The first post and header would hit stale entries
    # of the fill UMQ and P0 if any were left.
    case.reset()
    case.begin_segment()
    case.check_reset_state()
    case.next_phase()
    case.post(Post(STALL_FILL, 1, POOL_ENTRIES - POST_RESERVE - 1, handles()))
    case.header(Header(STALL_OLDEST, 2, 7, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 60)
    case.op("NO_CPL", 20)
    case.read(REG_UNEXPECTED_COUNT, 1)
    case.read(REG_MATCH_COUNT, 0)
    case.read(REG_POOL_STATUS, POOL_ENTRIES - 4)
    case.next_phase()
    case.header(Header(STALL_FILL, 1, POOL_ENTRIES - POST_RESERVE - 1, handles()))
    case.post(Post(STALL_OLDEST, 2, 7, handles()))
    words = case.end_segment()
    assert len(words) == 2
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)


def pool_wake_at_reserve(case, handles):
    """The start of A1's case with room in the window.

    With 101 posts outstanding and none admitted X is lent the reserve, so Y takes
    P0 at once and the held completions leave. Before release 1.2 X waited, and a
    post that hit a stored header on the third bin freed an entry and restarted it.
    That post still hits, and all 102 completions leave in posting order.
    """
    hits = 100
    accepted = fill_to_reserve_behind_post(case, handles, hits)

    # Y matches P0 behind X
    case.next_phase()
    case.header(Header(STALL_OLDEST, 2, 7, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("WAIT_CPL", hits + 1, 20000)
    case.op("IDLE", 60)
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)
    case.read(REG_HEADER_COUNT, accepted + 1)
    case.read(REG_MATCH_COUNT, hits + 1)
    case.op("CHECK_READY", 3, 1, 20)

    # a hit on the third bin
    case.next_phase()
    case.post(Post(STALL_OTHER, 3, 1, handles()))
    words = case.end_segment()
    assert len(words) == hits + 2 and case.tmu.header_waiting is None
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"])
    case.read(REG_MATCH_COUNT, hits + 2)
    case.read(REG_COMPLETION_COUNT, hits + 2)
    case.read(REG_WINDOW_STATUS, 0)


# release 1.2 pool cases: the lend, posts without a reservation and waiting heads
MEET_BINS = (10, 11, 12, 13)
PARKED_HEAD = 0x0014
PARKED_TWIN = 0x0055


def fill_headers(case, handles, comm, leave, source=1):
    """Stores headers on one communicator until leave entries are free."""
    case.next_phase()
    count = 0
    while True:
        need = 1 if (bin_of(comm), "umq") in case.tmu.used_lists else 2
        if case.tmu.pool.free - need < leave:
            break
        count += 1
        case.header(Header(comm, source, count, handles()))
    assert case.tmu.pool.free == leave and case.tmu.header_waiting is None
    case.op("WAIT_SENT", 200000)
    case.op("IDLE", 300)
    case.read(REG_POOL_STATUS, leave)
    return count


def end_entry(case, handles, comm, kind):
    """Leaves one list of comm's bin holding only its end entry: a stored post or
    header, then the operation that takes it, one phase later."""
    stored = Post(comm, 8, 8, handles())
    taker = Header(comm, 8, 8, handles())
    if kind == "umq":
        stored, taker = taker, stored
    for operation in (stored, taker):
        case.next_phase()
        case.send(operation)
        settle(case, 60)
    assert (bin_of(comm), kind) in case.tmu.used_lists


def settle(case, idle=100):
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", idle)


def pool_lend_without_posts(case, handles):
    """A1's case with one outstanding post and no further posts.

    The host blocks in a receive of P0 and offers no post. X needs two entries of
    the reserve, and with no post admitted the block lends them, so X is stored
    and Y, queued behind X, completes P0. Release 1.1 kept X from the reserve,
    and Y waited behind X with 190 entries free.
    """
    case.reset()
    case.begin_segment()
    stored = fill_headers(case, handles, STALL_FILL, POST_RESERVE)
    case.read(REG_UNEXPECTED_COUNT, stored)

    # P0 starts a PRQ
    case.next_phase()
    case.post(Post(STALL_OLDEST, 2, 7, handles()))
    settle(case, 60)
    case.read(REG_POOL_STATUS, POST_RESERVE - 2)
    case.read(REG_WINDOW_STATUS, 1)

    # X is lent two entries, then Y takes P0
    case.next_phase()
    waiter = case.header(Header(STALL_OTHER, 3, 1, handles()))
    taker = case.header(Header(STALL_OLDEST, 2, 7, handles()))
    assert case.headers[waiter].outcome[0] == "append" and case.tmu.counts["lend"] == 2
    assert case.headers[taker].outcome[:2] == ("match", 0)
    case.end_segment()
    assert case.tmu.pool.free == POST_RESERVE - 3
    case.read(REG_POOL_STATUS, POST_RESERVE - 3)
    case.read(REG_UNEXPECTED_COUNT, stored + 1)
    case.read(REG_MATCH_COUNT, 1)
    case.read(REG_WINDOW_STATUS, 0)


def pool_reserve_kept_for_admitted_post(case, handles):
    """A header is kept from the reserve while an admitted post has not tried to reserve.

    W misses the long UMQ of STALL_FILL and keeps its bin locked for the walk, so
    P, queued behind W, stays admitted and untried. H needs two entries below the
    reserve and must wait while P is in the queue. Once W and P are stored, H is
    lent the reserve and stored as well.
    """
    case.reset()
    case.begin_segment()
    stored = fill_headers(case, handles, STALL_FILL, POST_RESERVE + 2)

    # W reserves and walks, P waits for the bin, H arrives after W's reservation
    case.next_phase()
    case.post(Post(STALL_FILL, 9, 9, handles()))
    behind = case.post(Post(STALL_FILL, 9, 10, handles()))
    held = case.header(Header(STALL_OTHER, 3, 1, handles()), dep=behind,
                       delay=10)
    assert case.headers[held].outcome[0] == "append"
    settle(case, 100)

    # W is still walking: nothing is written and H waits
    case.read(REG_POOL_STATUS, (POST_RESERVE + 2) | HEADER_WAIT, transient=True)
    case.op("READ_NONZERO", REG_ENGINE_STATUS, 0, ENGINES)
    case.read(REG_UNEXPECTED_COUNT, stored, transient=True)

    # W, P and H are stored in turn
    case.op("POLL", REG_POOL_STATUS, POST_RESERVE - 3, 0xFFFFFFFF, 10000)
    case.end_segment()
    case.read(REG_POOL_STATUS, POST_RESERVE - 3)
    case.read(REG_UNEXPECTED_COUNT, stored + 1)
    case.read(REG_WINDOW_STATUS, 2)


def park_and_meet(case, first, second, free):
    """Parks the first operation at its queue head, then sends the second, which meets it."""
    wait_bit = HEADER_WAIT if isinstance(first, Header) else POST_WAIT
    unexpected = case.tmu.counts["unexpected"]
    matched = case.tmu.counts["match"]
    case.next_phase()
    case.send(first)
    settle(case, 100)
    case.read(REG_POOL_STATUS, free | wait_bit)
    case.op("CHECK_READY", 3, 1, 10)
    case.next_phase()
    case.send(second)
    settle(case, 60)
    case.op("WAIT_CPL", len(case.tmu.completions()), 20000)
    assert case.tmu.counts["meet"] >= 1 and case.tmu.header_waiting is None
    assert case.tmu.post_waiting is None and case.tmu.pool.free == free
    case.read(REG_POOL_STATUS, free)
    case.read(REG_UNEXPECTED_COUNT, unexpected)
    case.read(REG_MATCH_COUNT, matched + 1)


def pool_waiting_heads_meet(case, handles):
    """A parked post and its header, and a parked header and its post, at 1 and 0 free.

    Neither can be stored, and the second to be searched finds the first waiting at
    the head of the other queue. Both complete, with no entry taken. Each order is
    run with the second one reserving (its list's end entry is there) and without.
    """
    case.reset()
    case.begin_segment()
    prq_used, umq_used, fresh_post, fresh_header = MEET_BINS

    # a PRQ end entry on one bin and a UMQ end entry on another
    end_entry(case, handles, prq_used, "prq")
    end_entry(case, handles, umq_used, "umq")
    fill_headers(case, handles, STALL_FILL, 1)

    # one free entry: a parked header, then a post that reserves one and one that can't
    park_and_meet(case, Header(prq_used, 2, 2, handles()),
                  Post(prq_used, 2, 2, handles()), 1)
    park_and_meet(case, Header(fresh_header, 2, 0x22, handles()),
                  Post(fresh_header, 0, 0x22, handles(), any_source=True), 1)

    # one free entry: a parked post, then a header that is lent one and one that can't
    park_and_meet(case, Post(umq_used, 3, 3, handles()),
                  Header(umq_used, 3, 3, handles()), 1)
    park_and_meet(case, Post(fresh_post, 3, 0, handles(), any_tag=True),
                  Header(fresh_post, 3, 0x33, handles()), 1)

    # a header takes the last entry
    case.next_phase()
    case.header(Header(STALL_FILL, 1, 0xFFFF, handles()))
    settle(case, 60)
    case.read(REG_POOL_STATUS, 0)

    # no free entry, both orders
    park_and_meet(case, Header(prq_used, 4, 4, handles()),
                  Post(prq_used, 4, 4, handles()), 0)
    park_and_meet(case, Post(umq_used, 5, 5, handles()),
                  Header(umq_used, 5, 5, handles()), 0)
    assert case.tmu.counts["meet"] == 6
    case.end_segment()
    case.read(REG_POOL_STATUS, 0)
    case.read(REG_WINDOW_STATUS, 0)


def pool_meet_after_walk(case, handles):
    """Meets that come after a walk, and a stored entry that wins over a waiting head.

    The searching operation walks its whole list before it tries the other queue's
    waiting head, in both orders. A header that matches both a stored post and a
    waiting wildcard post takes the stored one, which is older, and the freed entry
    then lets the waiting post be stored.
    """
    case.reset()
    case.begin_segment()
    header_bin, post_bin = 14, 15

    # three stored headers on one bin and three stored posts on another
    case.next_phase()
    for tag in (1, 2, 3):
        case.header(Header(header_bin, 6, tag, handles()))
    settle(case, 60)
    case.next_phase()
    for tag in (1, 2, 3):
        case.post(Post(post_bin, 6, tag, handles()))
    settle(case, 60)
    fill_headers(case, handles, STALL_FILL, 0)

    # each walks three entries and then meets the waiting head
    park_and_meet(case, Header(header_bin, 6, 9, handles()),
                  Post(header_bin, 6, 9, handles()), 0)
    park_and_meet(case, Post(post_bin, 6, 9, handles()),
                  Header(post_bin, 6, 9, handles()), 0)

    # the stored post wins over the waiting wildcard
    unexpected = case.tmu.counts["unexpected"]
    case.next_phase()
    case.post(Post(post_bin, 6, 0, handles(), any_tag=True))
    settle(case, 100)
    case.read(REG_POOL_STATUS, POST_WAIT)
    case.next_phase()
    taker = case.header(Header(post_bin, 6, 2, handles()))
    settle(case, 100)
    assert case.headers[taker].outcome[:3] == ("match", 1, 1)
    assert case.tmu.post_waiting is None and case.tmu.counts["meet"] == 2
    case.read(REG_POOL_STATUS, 0)
    case.read(REG_MATCH_COUNT, 3)
    case.read(REG_UNEXPECTED_COUNT, unexpected)
    case.op("NO_CPL", 50)

    # headers take the stored posts, the wildcard last
    case.next_phase()
    for tag in (1, 3, 0x77):
        case.header(Header(post_bin, 6, tag, handles()))
    case.end_segment()
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)


def pool_lend_while_post_waits(case, handles):
    """Headers may use the last entry while a post waits at the command head.

    X needs the one free entry and Q needs two. Sent a few cycles apart, X may be
    dispatched while Q is still untried, which keeps the reserve from X. Q then
    waits, and that wake-up, with N back at 0, lends X the entry. Every order
    leaves X stored and Q waiting, and the header that matches Q meets it. Last, R
    is queued behind a waiting Q, and must not keep X from the entry, because R
    can't try before Q does.
    """
    case.reset()
    case.begin_segment()
    stored_bin, parked_bin = PARKED_HEAD, MEET_BINS[0]
    end_entry(case, handles, stored_bin, "umq")
    count = fill_headers(case, handles, STALL_FILL, 1)
    taken = 0

    # X and Q offset cycles apart
    for offset in range(-3, 4):
        unexpected = case.tmu.counts["unexpected"]
        case.next_phase()
        header = Header(stored_bin, 7, 0x100 + offset, handles())
        post = Post(parked_bin, 7, 0x100 + offset, handles())
        if offset < 0:
            case.header(header)
            case.post(post, gap=-offset)
        else:
            case.post(post)
            case.header(header, gap=offset)
        settle(case, 100)
        assert case.tmu.post_waiting is post and case.tmu.header_waiting is None
        case.read(REG_POOL_STATUS, POST_WAIT)
        case.read(REG_UNEXPECTED_COUNT, unexpected + 1)

        # Q meets its header, and a hit frees an entry
        case.next_phase()
        case.header(Header(parked_bin, 7, 0x100 + offset, handles()))
        settle(case, 60)
        taken += 1
        case.next_phase()
        case.post(Post(STALL_FILL, 1, taken, handles()))
        settle(case, 60)
        case.op("WAIT_CPL", len(case.tmu.completions()), 20000)
        case.read(REG_POOL_STATUS, 1)

    # R behind a waiting Q
    case.next_phase()
    case.post(Post(parked_bin, 8, 8, handles()))
    settle(case, 100)
    case.read(REG_POOL_STATUS, 1 | POST_WAIT)
    case.next_phase()
    case.post(Post(STALL_FILL, 0, 0, handles(), any_source=True, any_tag=True))
    settle(case, 100)
    case.read(REG_POST_COUNT, case.tmu.counts["post"])
    case.read(REG_POOL_STATUS, 1 | POST_WAIT)
    case.next_phase()
    case.header(Header(stored_bin, 8, 8, handles()))
    settle(case, 100)
    assert case.tmu.header_waiting is None
    case.read(REG_POOL_STATUS, POST_WAIT)
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"])

    # the header that matches Q meets it, and R then hits the oldest stored header
    case.next_phase()
    case.header(Header(parked_bin, 8, 8, handles()))
    case.end_segment()
    assert case.tmu.counts["meet"] == 8 and count > taken + 1
    case.read(REG_POOL_STATUS, 1)
    case.read(REG_WINDOW_STATUS, 0)


def pool_post_wake_during_search(case, handles):
    """Q is searched without a reservation while H frees an entry, offset cycles apart.

    Guards the post's wait that is decided when its search ends. Q needs two
    entries with one free and walks eight stored headers. H takes a stored post
    on another bin, and the entry that it frees lets Q reserve. If the free falls
    during Q's search, Q must be searched again and stored, or it would wait with
    room in the pool. Each offset uses its own bin for Q, because Q's PRQ keeps
    its end entry once Q is stored.
    """
    offsets = (-4, 0, 4, 8, 12, 16, 20, 24, 28)
    post_bin = 31
    walk_bins = range(post_bin - len(offsets), post_bin)
    case.reset()
    case.begin_segment()
    case.next_phase()
    for walk_bin in walk_bins:
        for tag in range(1, 9):
            case.header(Header(walk_bin, 3, tag, handles()))
    settle(case, 100)
    case.next_phase()
    for index in range(len(offsets)):
        case.post(Post(post_bin, 3, index, handles()))
    settle(case, 100)
    fill_headers(case, handles, STALL_FILL, 1)

    for index, (offset, walk_bin) in enumerate(zip(offsets, walk_bins)):
        # Q walks and misses, H frees an entry
        matched = case.tmu.counts["match"]
        case.next_phase()
        post = Post(walk_bin, 3, 0x99, handles())
        header = Header(post_bin, 3, index, handles())
        if offset < 0:
            case.header(header)
            case.post(post, gap=-offset)
        else:
            case.post(post)
            case.header(header, gap=offset)
        settle(case, 150)
        assert case.tmu.post_waiting is None and case.tmu.pool.free == 0
        case.read(REG_POOL_STATUS, 0)
        case.read(REG_MATCH_COUNT, matched + 1)

        # a header takes Q and frees its entry
        case.next_phase()
        case.header(Header(walk_bin, 3, 0x99, handles()))
        settle(case, 100)
        case.read(REG_POOL_STATUS, 1)
    case.end_segment()
    case.read(REG_WINDOW_STATUS, 0)


def pool_post_restarted_by_free(case, handles):
    """A post that waits for entries is searched again after the next free.

    Q needs two entries with one free and waits. A header then takes the post
    stored on another bin and frees its entry, Q is searched again, reserves both
    entries and is stored.
    """
    case.reset()
    case.begin_segment()
    stored_bin, parked_bin = MEET_BINS[1], MEET_BINS[2]
    case.next_phase()
    case.post(Post(stored_bin, 4, 4, handles()))
    settle(case, 60)
    fill_headers(case, handles, STALL_FILL, 1)

    # Q waits, then a hit on the other bin frees an entry
    case.next_phase()
    case.post(Post(parked_bin, 4, 4, handles()))
    settle(case, 100)
    case.read(REG_POOL_STATUS, 1 | POST_WAIT)
    case.next_phase()
    case.header(Header(stored_bin, 4, 4, handles()))
    case.op("WAIT_CPL", 1, 20000)
    case.op("IDLE", 100)
    assert case.tmu.post_waiting is None
    case.read(REG_POOL_STATUS, 0)
    case.read(REG_MATCH_COUNT, 1)

    # the header that matches Q finds it stored
    case.next_phase()
    case.header(Header(parked_bin, 4, 4, handles()))
    case.end_segment()
    case.read(REG_POOL_STATUS, 1)
    case.read(REG_WINDOW_STATUS, 0)


def pool_lend_with_full_window(case, handles, free):
    """The lend with a full window keeps two entries for each untried post.

    P0 is unmatched and 124 matched posts wait behind it. W misses the long UMQ
    of STALL_FILL with a reservation and locks its bin, and P1 and P2 are queued
    behind it, so the window is full with two posts untried. H needs one entry
    below the reserve. With 6 free entries before W, 3 are left to H after its
    need, fewer than the 4 that the lend keeps, and H waits. With 10, H is lent
    an entry at once. Both are read while W walks. In the end every post is
    stored and H with them.
    """
    hits = WINDOW - 4
    case.reset()
    case.begin_segment()
    case.next_phase()
    case.post(Post(STALL_OLDEST, 2, 7, handles()))
    settle(case, 60)
    case.next_phase()
    for tag in range(hits):
        case.header(Header(STALL_OTHER, 5, tag, handles()))
    settle(case, 100)
    case.next_phase()
    for tag in range(hits):
        case.post(Post(STALL_OTHER, 5, tag, handles()))
    settle(case, 100)
    case.read(REG_WINDOW_STATUS, hits + 1)
    stored = fill_headers(case, handles, STALL_FILL, free)
    unexpected = case.tmu.counts["unexpected"]

    # W walks, P1 and P2 wait for its bin, H arrives after P2
    case.next_phase()
    case.post(Post(STALL_FILL, 9, 1, handles()))
    case.post(Post(STALL_FILL, 9, 2, handles()))
    last = case.post(Post(STALL_FILL, 9, 3, handles()))
    case.header(Header(STALL_OTHER, 5, 0xFFFF, handles()), dep=last, delay=10)
    settle(case, 100)
    assert case.tmu.window_full()
    if free - 2 - 1 < 4:
        case.read(REG_POOL_STATUS, free | HEADER_WAIT, transient=True)
        case.read(REG_UNEXPECTED_COUNT, unexpected, transient=True)
    else:
        case.read(REG_POOL_STATUS, free - 1, transient=True)
        case.read(REG_UNEXPECTED_COUNT, unexpected + 1, transient=True)
    case.read(REG_WINDOW_STATUS, 0x180)
    case.op("READ_NONZERO", REG_ENGINE_STATUS, 0, ENGINES)

    # every walk ends and H is stored
    case.op("POLL", REG_POOL_STATUS, case.tmu.pool_status(), 0xFFFFFFFF, 40000)
    case.read(REG_POOL_STATUS, free - 5)
    case.read(REG_UNEXPECTED_COUNT, unexpected + 1)

    # Y takes P0, and headers take W, P1 and P2
    case.next_phase()
    case.header(Header(STALL_OLDEST, 2, 7, handles()))
    for tag in (1, 2, 3):
        case.header(Header(STALL_FILL, 9, tag, handles()))
    words = case.end_segment()
    assert len(words) == WINDOW and stored > 2000
    case.read(REG_WINDOW_STATUS, 0)


def pool_posts_reserve_during_walk(case, handles, first_need, second_need):
    """Q1 reserves against the last two free entries and walks a long UMQ, Q2 follows.

    Guards the post's room check against the unreserved count. While Q1 walks,
    nothing is written and POOL_STATUS.free still reads 2, so a check against
    free would give Q2 entries that Q1 holds. Q2 must take the entries left after
    Q1's reservation or wait at the command head without one.
    """
    case.reset()
    case.begin_segment()
    second = {(2, 2): 20, (1, 2): 21, (2, 1): 22}[(first_need, second_need)]
    if first_need == 1:
        end_entry(case, handles, STALL_FILL, "prq")
    if second_need == 1:
        end_entry(case, handles, second, "prq")
    fill_headers(case, handles, STALL_FILL, 2)

    # Q1 walks every stored header and misses, Q2 has no UMQ to walk
    case.next_phase()
    case.post(Post(STALL_FILL, 9, 9, handles()))
    parked = case.post(Post(second, 9, 9, handles()))
    parks = case.posts[parked].outcome[0] == "wait"
    assert parks == (first_need + second_need > 2)
    settle(case, 100)
    case.read(REG_POOL_STATUS, 2 | (POST_WAIT if parks else 0), transient=True)
    case.op("READ_NONZERO", REG_ENGINE_STATUS, 0, ENGINES)
    case.op("POLL", REG_POOL_STATUS, case.tmu.pool_status(), 0xFFFFFFFF, 10000)
    case.read(REG_POOL_STATUS, (2 - first_need - (0 if parks else second_need))
              | (POST_WAIT if parks else 0))

    # headers take both posts
    case.next_phase()
    case.header(Header(second, 9, 9, handles()))
    case.header(Header(STALL_FILL, 9, 9, handles()))
    case.end_segment()
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)


def pool_exhaustion(case, handles):
    """Every queue head needs more entries than are free and matches nothing.

    H parks at the header head and Q at the command head. Q's communicator shares
    H's bin and key fields apart from the communicator, so the two don't meet. A
    wildcard post behind Q would hit a stored header, but posts keep their order
    and it stays behind Q. Nothing moves, the watchdog reports both queue heads and
    the retire head, and a reset leaves a clean block.
    """
    limit = 100
    case.reset()
    case.begin_segment()
    assert bin_of(PARKED_HEAD) == bin_of(PARKED_TWIN)
    stored = fill_headers(case, handles, STALL_FILL, 0)

    # H parks, and three more headers fill the ingress
    case.next_phase()
    case.header(Header(PARKED_HEAD, 6, 6, handles()))
    for index in range(2 * QUEUE_DEPTH):
        case.header(Header(STALL_OTHER, 6, index, handles()))
    case.op("WAIT_STALL", 100, 20000)
    case.read(REG_POOL_STATUS, HEADER_WAIT)
    case.op("CHECK_READY", 2, 1, 20)

    # Q parks on the same bin, and three more posts fill the ingress
    case.next_phase()
    case.post(Post(PARKED_TWIN, 6, 6, handles()))
    for _ in range(2 * QUEUE_DEPTH):
        case.post(Post(STALL_FILL, 0, 0, handles(), any_source=True, any_tag=True))
    case.op("IDLE", 200)
    assert case.tmu.stalled() and case.tmu.counts["meet"] == 0
    case.read(REG_POOL_STATUS, HEADER_WAIT | POST_WAIT)
    case.read(REG_HEADER_COUNT, stored + QUEUE_DEPTH)
    case.read(REG_POST_COUNT, QUEUE_DEPTH)
    case.read(REG_MATCH_COUNT, 0)
    case.read(REG_ENGINE_STATUS, 0)
    case.op("CHECK_READY", 3, 0, 50)
    case.op("NO_CPL", 200)

    # the monitors count from the write of the limit
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.write(REG_IRQ_ENABLE, 1)
    case.write(REG_WATCHDOG_LIMIT, limit)
    case.op("IDLE", limit - 16)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.op("EXPECT_IRQ", 0)
    case.op("IDLE", 20)
    case.read(REG_WATCHDOG_SOURCE, SOURCE_HEADER | SOURCE_COMMAND | SOURCE_RETIRE)
    case.read(REG_IRQ_STATUS, 1)
    case.op("EXPECT_IRQ", 1)
    case.op("NO_CPL", 400)
    case.read(REG_POOL_STATUS, HEADER_WAIT | POST_WAIT)
    case.op("CHECK_READY", 3, 0, 20)

    # Each monitor fires once per wait, but a limit of 0 holds its count at zero,
    # so the same waits count again from a new limit and fire once more.
    case.write(REG_IRQ_STATUS, 1)
    case.op("IDLE", 2 * limit)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.op("IDLE", 50)
    case.write(REG_WATCHDOG_LIMIT, limit)
    case.op("IDLE", limit - 16)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.op("IDLE", 20)
    case.read(REG_WATCHDOG_SOURCE, SOURCE_HEADER | SOURCE_COMMAND | SOURCE_RETIRE)
    case.read(REG_IRQ_STATUS, 1)
    case.end_segment(complete=False)

    # A reset from the stalled state empties both queues and every list. The first
    # post and header would hit stale entries of the fill UMQ or the parked heads.
    case.reset()
    case.begin_segment()
    case.check_reset_state()
    case.next_phase()
    case.post(Post(STALL_FILL, 1, 5, handles()))
    case.header(Header(PARKED_TWIN, 6, 6, handles()))
    case.post(Post(PARKED_HEAD, 6, 6, handles()))
    settle(case, 60)
    case.op("NO_CPL", 20)
    case.read(REG_UNEXPECTED_COUNT, 1)
    case.read(REG_MATCH_COUNT, 0)
    case.read(REG_POOL_STATUS, POOL_ENTRIES - 6)
    case.next_phase()
    case.header(Header(STALL_FILL, 1, 5, handles()))
    case.post(Post(PARKED_TWIN, 6, 6, handles()))
    case.header(Header(PARKED_HEAD, 6, 6, handles()))
    words = case.end_segment()
    assert len(words) == 3
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)
    case.read(REG_POST_COUNT, 3)
    case.read(REG_UNEXPECTED_COUNT, 1)


def pool_exhaustion_ended_by_post(case, handles):
    """The pool is exhausted with only a header waiting, and a wildcard receive ends it.

    P0 is unmatched and 20 matched posts wait behind it. X parks with no free
    entry, and Y, which matches P0, waits behind X. The command queue is empty and
    has room. A wildcard receive on STALL_FILL hits the oldest stored header and
    frees its entry, X is lent it, Y takes P0 and every completion leaves in
    posting order.
    """
    limit = 100
    hits = 20
    case.reset()
    case.begin_segment()
    case.next_phase()
    case.post(Post(STALL_OLDEST, 2, 7, handles()))
    settle(case, 60)
    fill_headers(case, handles, STALL_FILL, 0)

    # hits on the oldest headers, held behind P0
    case.next_phase()
    for tag in range(1, hits + 1):
        case.post(Post(STALL_FILL, 1, tag, handles()))
    settle(case, 100)
    case.read(REG_POOL_STATUS, hits)
    case.read(REG_MATCH_COUNT, hits)
    case.op("NO_CPL", 20)

    # misses on a third bin take the pool back to empty
    fill_headers(case, handles, STALL_OTHER, 0, source=3)

    # X parks, Y waits behind it
    case.next_phase()
    case.header(Header(STALL_OTHER, 3, 0xFFFF, handles()))
    case.header(Header(STALL_OLDEST, 2, 7, handles()))
    settle(case, 100)
    assert case.tmu.header_waiting is not None and case.tmu.post_waiting is None
    case.read(REG_POOL_STATUS, HEADER_WAIT)
    case.read(REG_WINDOW_STATUS, hits + 1)
    case.op("CHECK_READY", 2, 1, 20)
    case.op("NO_CPL", 100)
    case.write(REG_WATCHDOG_LIMIT, limit)
    case.op("IDLE", limit + 20)
    case.read(REG_WATCHDOG_SOURCE, SOURCE_HEADER | SOURCE_RETIRE)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_IRQ_STATUS, 1)

    # a wildcard receive frees the oldest stored header's entry
    case.next_phase()
    case.post(Post(STALL_FILL, 0, 0, handles(), any_source=True, any_tag=True))
    words = case.end_segment()
    assert len(words) == hits + 2 and case.tmu.header_waiting is None
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)
    case.read(REG_COMPLETION_COUNT, hits + 2)


def pool_return_wakes_header(case, handles):
    """A reservation that a meet returns restarts the header queued behind the meet.

    Q needs two entries with one free, misses its UMQ and waits. H, which matches
    Q, is lent the free entry, misses its empty PRQ and meets Q. X follows H on the
    port and is dispatched while H holds the entry, so it is searched without a
    reservation. The meet writes and frees nothing, and no post is left to wait or
    append, so only H's returned reservation can send X round again. X must then be
    stored, and Y, queued behind X, must hit. X misses an unused PRQ 0, 1 and 2
    cycles behind H on the port, and then walks 13 stored posts. On the present RTL
    the return falls in the last cycle of X's search, inside it, in its dispatch
    cycle and inside the walk. An X sent later finds the entry free and no longer
    tests the wake-up.

    H's PRQ must be empty. A post on a used PRQ needs one entry, so Q waits only
    with none free, and nothing can then give H an entry without waking Q.
    """
    meet_bin, walk_bin = MEET_BINS[0], MEET_BINS[2]
    case.reset()
    case.begin_segment()

    # Keep X's PRQ reads off the table of H's UMQ row.
    assert meet_bin % 2 == walk_bin % 2
    end_entry(case, handles, meet_bin, "umq")
    end_entry(case, handles, walk_bin, "umq")
    case.next_phase()
    for tag in range(16):
        case.post(Post(walk_bin, 5, tag, handles()))
    settle(case, 100)
    fill_headers(case, handles, STALL_FILL, 1)

    runs = ((STALL_FILL, 0), (STALL_FILL, 1), (STALL_FILL, 2), (walk_bin, 0))
    for index, (stored_bin, gap) in enumerate(runs):
        unexpected = case.tmu.counts["unexpected"]
        matched = case.tmu.counts["match"]
        lent = case.tmu.counts["lend"]

        # Q waits at the command head
        case.next_phase()
        case.post(Post(meet_bin, 7, 0x200 + index, handles()))
        settle(case, 100)
        assert case.tmu.post_waiting is not None
        case.read(REG_POOL_STATUS, 1 | POST_WAIT)
        case.read(REG_MATCH_COUNT, matched)

        # H meets Q, then X is stored and Y hits
        case.next_phase()
        meeting = case.header(Header(meet_bin, 7, 0x200 + index, handles()))
        waiter = case.header(Header(stored_bin, 9, 0x900 + index, handles()), gap=gap)
        taker = case.header(Header(walk_bin, 5, index, handles()))
        settle(case, 200)
        assert case.headers[meeting].outcome[0] == "meet"
        assert case.headers[waiter].outcome[0] == "append"
        assert case.headers[taker].outcome[0] == "match"
        assert case.tmu.counts["lend"] == lent + 2 and case.tmu.pool.free == 1
        case.read(REG_POOL_STATUS, 1)
        case.read(REG_UNEXPECTED_COUNT, unexpected + 1)
        case.read(REG_MATCH_COUNT, matched + 2)

    # headers take the stored posts
    case.next_phase()
    for tag in range(len(runs), 16):
        case.header(Header(walk_bin, 5, tag, handles()))
    case.end_segment()
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)


def pool_return_wakes_post(case, handles):
    """A reservation that a meet returns restarts the post queued behind the meet.

    X needs two entries with one free, misses its PRQ and waits. P, which matches
    X, reserves the free entry, misses its empty UMQ and meets X. R follows P on
    the port and is dispatched while P holds the entry, so it is searched without
    a reservation. The meet writes and frees nothing, and no header is left to
    append, so only P's returned reservation can send R round again. R must then
    be stored, and S, queued behind R, must hit a stored header. R takes the free
    entry and S frees one, so POOL_STATUS reads 1 with both wait bits low and the
    unexpected count unchanged. R misses an unused UMQ 0, 1 and 2 cycles behind P
    on the port, and then walks 13 stored headers. On the present RTL the return
    falls in the last cycle of R's search, inside it, in its dispatch cycle and
    inside the walk. An R sent later finds the entry free and no longer tests the
    wake-up.

    X's UMQ must be unused. A header on a used UMQ needs one entry, so X waits
    only with none free, and P could then reserve nothing. P's and R's PRQs hold
    their end entries, so that each needs the one free entry.
    """
    meet_bin, quick_bin, walk_bin = MEET_BINS[1], MEET_BINS[3], MEET_BINS[2]
    case.reset()
    case.begin_segment()

    # PRQ end entries, and headers for R to walk
    for prq_bin in (meet_bin, quick_bin, walk_bin):
        end_entry(case, handles, prq_bin, "prq")
    case.next_phase()
    for tag in range(13):
        case.header(Header(walk_bin, 5, tag, handles()))
    settle(case, 100)
    fill_headers(case, handles, STALL_FILL, 1)
    assert (meet_bin, "umq") not in case.tmu.used_lists

    runs = ((quick_bin, 0), (quick_bin, 1), (quick_bin, 2), (walk_bin, 0))
    for index, (search_bin, gap) in enumerate(runs):
        unexpected = case.tmu.counts["unexpected"]
        matched = case.tmu.counts["match"]

        # X waits at the header head
        case.next_phase()
        case.header(Header(meet_bin, 7, 0x300 + index, handles()))
        settle(case, 100)
        assert case.tmu.header_waiting is not None
        case.read(REG_POOL_STATUS, 1 | HEADER_WAIT)
        case.read(REG_UNEXPECTED_COUNT, unexpected)

        # P meets X, then R is stored and S hits
        case.next_phase()
        meeting = case.post(Post(meet_bin, 7, 0x300 + index, handles()))
        waiter = case.post(Post(search_bin, 9, 0x900 + index, handles()), gap=gap)
        taker = case.post(Post(STALL_FILL, 1, index + 1, handles()))
        settle(case, 200)
        assert case.posts[meeting].outcome[0] == "meet"
        assert case.posts[waiter].outcome[0] == "append"
        assert case.posts[taker].outcome[0] == "match"
        assert case.tmu.post_waiting is None and case.tmu.pool.free == 1
        case.op("WAIT_CPL", len(case.tmu.completions()), 20000)
        case.read(REG_POOL_STATUS, 1)
        case.read(REG_UNEXPECTED_COUNT, unexpected)
        case.read(REG_MATCH_COUNT, matched + 2)

    # headers take the stored posts
    case.next_phase()
    for index, (search_bin, _) in enumerate(runs):
        case.header(Header(search_bin, 9, 0x900 + index, handles()))
    case.end_segment()
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)


def case_pool(seed):
    """Pool exhaustion, the post reserve and its lend, search-only operations and meets."""
    case = Case("pool", seed)
    rng = case.rng
    handles = Handles(0x6000)

    # Fill from one communicator until headers wait. With no post admitted the block
    # lends the post reserve to headers, so the fill takes the whole pool (1,855
    # headers and a wait at 192 free entries before release 1.2).
    case.begin_segment()
    case.write(REG_WATCHDOG_LIMIT, 300)
    case.write(REG_IRQ_ENABLE, 1)
    fill = 0x0C37
    other = comm_in_bin(rng, (bin_of(fill) + 5) % 64)
    case.next_phase()
    stored = POOL_ENTRIES - 1
    for index in range(stored):
        case.header(Header(fill, 1, index, handles()))
    waiter = Header(fill, 1, 0x7FFF0000, handles())
    case.header(waiter)
    queued = []
    for index in range(8):
        header = Header(other, 9, 0x300 + index, handles())
        queued.append(header)
        case.header(header)
    accepted = stored + QUEUE_DEPTH
    assert case.tmu.pool.free == 0 and case.tmu.header_waiting is waiter
    case.op("WAIT_STALL", 100, 200000)
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_HEADER_COUNT, accepted)
    case.read(REG_UNEXPECTED_COUNT, stored)
    case.op("CHECK_READY", 1, 0, 100)
    case.op("CHECK_READY", 2, 1, 20)
    case.op("WD_EXPECT", SOURCE_HEADER, ENGINES | MISSING_ENGINES | SOURCE_COMMAND | SOURCE_RETIRE,
            300 - 12, 300 + 12, 0, LAST_ACCEPTED)
    case.read(REG_IRQ_STATUS, 1)
    case.op("EXPECT_IRQ", 1)
    case.write(REG_IRQ_STATUS, 1)
    case.read(REG_IRQ_STATUS, 0)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.op("EXPECT_IRQ", 0)
    case.op("IDLE", 700)
    case.read(REG_IRQ_STATUS, 0)

    # a matching post completes while the header waits
    case.next_phase()
    first = case.post(Post(fill, 1, 0, handles()))
    case.op("WAIT_CPL", 1, 20000)
    case.op("IDLE", 60)
    assert case.tmu.header_waiting is queued[0]
    case.read(REG_POOL_STATUS, HEADER_WAIT)
    case.read(REG_UNEXPECTED_COUNT, stored + 1)
    case.read(REG_HEADER_COUNT, accepted + 1)
    case.op("WD_EXPECT", SOURCE_HEADER, ENGINES | MISSING_ENGINES | SOURCE_COMMAND | SOURCE_RETIRE,
            300, 300 + 40, 1, first)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_IRQ_STATUS, 1)
    case.read(REG_IRQ_STATUS, 0)

    # The post can't reserve either, misses its UMQ and meets the waiting header
    # (a search-only hit of the header on the stored post before release 1.2).
    case.next_phase()
    case.post(Post(other, 9, 0x300, handles()))
    case.op("WAIT_CPL", 2, 20000)
    case.op("IDLE", 60)
    assert case.tmu.header_waiting is queued[1]
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_UNEXPECTED_COUNT, stored + 1)

    # release the waiting headers
    case.next_phase()
    for _ in range(16):
        case.post(Post(fill, 0, 0, handles(), any_source=True, any_tag=True))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 200)
    assert case.tmu.header_waiting is None
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"])
    case.read(REG_HEADER_COUNT, case.tmu.counts["header"])
    case.end_segment()

    # reset in the filled state, then keep 192 entries free over 63 lists
    case.reset()
    case.begin_segment()
    case.check_reset_state()
    case.next_phase()
    bins = list(range(1, 64))
    comms = {b: comm_in_bin(rng, b) for b in range(64)}
    count = 0
    while True:
        target = bins[count % len(bins)]
        need = 1 if (target, "umq") in case.tmu.used_lists else 2
        if case.tmu.pool.free - need < POST_RESERVE:
            break
        case.header(Header(comms[target], 2, 0x1000 + count, handles()), gap=0)
        count += 1
    assert case.tmu.pool.free == POST_RESERVE and case.tmu.header_waiting is None
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 300)
    case.read(REG_POOL_STATUS, POST_RESERVE)
    case.read(REG_UNEXPECTED_COUNT, count)

    # 127 posts that miss over every bin, then one that hits
    case.next_phase()
    misses = []
    for index in range(WINDOW - 1):
        misses.append(case.post(Post(comms[index % 64], 3, 0x5000 + index, handles())))
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 400)
    case.read(REG_POOL_STATUS, 1)
    case.read(REG_WINDOW_STATUS, WINDOW - 1)
    case.next_phase()
    case.post(Post(comms[1], 2, 0x1000, handles()))
    blocked = case.post(Post(comms[2], 2, 0x1001, handles()))
    case.op("IDLE", 300)
    case.read(REG_POOL_STATUS, 2)
    case.read(REG_WINDOW_STATUS, 0x180)
    case.read(REG_MATCH_COUNT, 1)
    case.op("CHECK_READY", 2, 0, 100)
    case.op("NO_CPL", 50)

    # headers that cannot reserve release the window by search-only hits
    case.next_phase()
    for index in misses:
        post = case.tmu.posts[case.post_index(index)]
        case.header(Header(post.comm, post.source, post.tag, handles()))
    case.op("WAIT_SENT", 100000)
    case.op("WAIT_CPL", case.tmu.retired, 100000)
    case.read(REG_WINDOW_STATUS, 0)
    assert case.tmu.results.get(case.post_index(blocked)) is not None

    # empty the pool, refill every bank to its top rows, and empty it again
    case.next_phase()
    stored = {b: [h for _, h in case.tmu.lists.get((b, "umq"), [])] for b in range(64)}
    while any(stored.values()):
        for target in range(64):
            if stored[target]:
                header = stored[target].pop(0)
                case.post(Post(header.comm, header.source, header.tag, handles()))
    case.op("WAIT_SENT", 100000)
    case.op("WAIT_CPL", case.tmu.retired, 100000)
    case.op("IDLE", 100)
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.next_phase()
    refill = 0
    while case.tmu.pool.free - 1 >= POST_RESERVE + 2:
        case.header(Header(comms[refill % 64], 4, 0x8000 + refill, handles()))
        refill += 1
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 300)
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.next_phase()
    for index in range(refill):
        case.post(Post(comms[index % 64], 4, 0, handles(), any_source=(index % 2 == 0),
                       any_tag=True))
    case.end_segment()
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.read(REG_WINDOW_STATUS, 0)
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"])

    # pool cases of the matching model, then drops, refills and frees
    pool_search_without_reserve(case, handles)
    pool_reserve_for_posts(case, handles)
    for offset in range(-2, 5):
        pool_wake_during_search(case, handles, offset)
    for offset in range(-2, 5):
        pool_wake_during_search(case, handles, offset, free=1)
    pool_drop_on_empty_prq(case, handles)
    pool_single_bank(case, handles, 0)
    pool_churn_then_empty(case, handles)
    pool_stall_at_reserve(case, handles)
    pool_wake_at_reserve(case, handles)

    # release 1.2: the lend, posts without a reservation, waiting heads, exhaustion
    pool_lend_without_posts(case, handles)
    pool_reserve_kept_for_admitted_post(case, handles)
    pool_waiting_heads_meet(case, handles)
    pool_meet_after_walk(case, handles)
    pool_lend_while_post_waits(case, handles)
    pool_post_restarted_by_free(case, handles)
    pool_post_wake_during_search(case, handles)
    for free in (6, 10):
        pool_lend_with_full_window(case, handles, free)
    for first_need, second_need in ((2, 2), (1, 2), (2, 1)):
        pool_posts_reserve_during_walk(case, handles, first_need, second_need)
    pool_exhaustion(case, handles)
    pool_exhaustion_ended_by_post(case, handles)
    pool_return_wakes_header(case, handles)
    pool_return_wakes_post(case, handles)
    return case


def case_window(seed):
    """A full window of unmatched posts, headers going on, and an in-order release."""
    case = Case("window", seed)
    rng = case.rng
    handles = Handles(0x7000)
    comms = comms_in_distinct_bins(rng, 8)
    case.begin_segment()
    case.next_phase()
    posts = []
    for index in range(WINDOW):
        post = Post(comms[index % 8], 1 + index % 3, 0x100 + index, handles(),
                    any_source=(index % 5 == 0))
        case.post(post, gap=rng.choice([0, 0, 1]))
        posts.append(post)
        if index == 49:
            case.op("WAIT_SENT", 20000)
            case.op("IDLE", 40)
            case.read(REG_WINDOW_STATUS, 50)
            case.next_phase()
    case.op("WAIT_SENT", 20000)
    case.next_phase()
    case.post(Post(comms[0], 1, 0xFFFF, handles()))
    case.op("IDLE", 200)
    case.read(REG_WINDOW_STATUS, 0x180)
    case.read(REG_POST_COUNT, WINDOW)
    case.op("CHECK_READY", 2, 0, 100)

    # headers go on
    case.next_phase()
    for index in range(10):
        case.header(Header(comms[index % 8], 0x77, 0xAB00 + index, handles()))
    case.op("WAIT_SENT", 20000, STREAM_HEADERS)
    case.op("IDLE", 500)
    case.read(REG_UNEXPECTED_COUNT, 10)
    case.read(REG_HEADER_COUNT, 10)

    # match newest first, then the oldest releases the window at once
    case.next_phase()
    for post in reversed(posts[1:]):
        case.header(header_for(rng, post, handles()))
    case.op("WAIT_SENT", 20000, STREAM_HEADERS)
    case.op("IDLE", 100)
    case.read(REG_MATCH_COUNT, WINDOW - 1)
    case.op("NO_CPL", 50)
    case.op("CHECK_READY", 2, 0, 20)
    case.next_phase()
    case.header(header_for(rng, posts[0], handles()))
    case.op("BURST", WINDOW)
    case.op("IDLE", 20)
    case.read(REG_POST_COUNT, WINDOW + 1)

    # reuse every slot twice over
    case.next_phase()
    case.header(Header(comms[0], 1, 0xFFFF, handles()))
    for index in range(300):
        comm = comms[rng.randrange(8)]
        post = Post(comm, 5, 0x4000 + index, handles(), any_tag=(index % 7 == 0))
        case.post(post)
        case.header(header_for(rng, post, handles()), dep=len(case.posts) - 1,
                    delay=rng.choice([0, 3, 30]))
    case.end_segment()
    case.read(REG_WINDOW_STATUS, 0)
    return case


def case_watchdog(seed):
    """Every monitor kind, limit programming, interrupt status, enable and source."""
    case = Case("watchdog", seed)
    rng = case.rng
    handles = Handles(0x8000)
    comms = comms_in_distinct_bins(rng, 8)
    limit = 40
    everything = ENGINES | MISSING_ENGINES | SOURCE_HEADER | SOURCE_COMMAND | SOURCE_RETIRE
    case.begin_segment()
    case.write(REG_WATCHDOG_LIMIT, 0xFFFF0000 | limit)
    case.read(REG_WATCHDOG_LIMIT, limit)
    case.write(REG_IRQ_ENABLE, 0xFFFFFFFF)
    case.read(REG_IRQ_ENABLE, 1)

    # retire head
    case.next_phase()
    waiting = case.post(Post(comms[0], 1, 0x10, handles()))
    case.op("WD_EXPECT", SOURCE_RETIRE, everything & ~SOURCE_RETIRE, limit, limit + 4, 1, waiting)
    case.read(REG_IRQ_STATUS, 1)
    case.read(REG_WATCHDOG_SOURCE, SOURCE_RETIRE)
    case.op("EXPECT_IRQ", 1)
    case.write(REG_IRQ_STATUS, 0)
    case.read(REG_IRQ_STATUS, 1)
    case.write(REG_IRQ_STATUS, 1)
    case.read(REG_IRQ_STATUS, 0)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.op("EXPECT_IRQ", 0)
    case.op("IDLE", 4 * limit)
    case.read(REG_IRQ_STATUS, 0)
    case.next_phase()
    case.header(Header(comms[0], 1, 0x10, handles()))
    case.op("WAIT_CPL", 1, 20000)

    # fire with the interrupt disabled, then enable
    case.write(REG_IRQ_ENABLE, 0)
    case.next_phase()
    second = case.post(Post(comms[1], 1, 0x11, handles()))
    case.op("WD_EXPECT", SOURCE_RETIRE, everything & ~SOURCE_RETIRE, limit, limit + 4, 1, second)
    case.op("EXPECT_IRQ", 0)
    case.write(REG_IRQ_ENABLE, 1)
    case.op("IDLE", 3)
    case.op("EXPECT_IRQ", 1)
    case.write(REG_IRQ_ENABLE, 0)
    case.op("IDLE", 3)
    case.op("EXPECT_IRQ", 0)
    case.write(REG_IRQ_STATUS, 1)
    case.write(REG_IRQ_ENABLE, 1)

    # off at limit 0
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.next_phase()
    case.header(Header(comms[1], 1, 0x11, handles()))
    case.op("WAIT_CPL", 2, 20000)
    case.post(Post(comms[2], 1, 0x12, handles()))
    case.op("IDLE", 300)
    case.read(REG_IRQ_STATUS, 0)
    case.op("EXPECT_IRQ", 0)

    # a wait under limit 0 counts only from the new limit, so no fire at once
    case.write(REG_WATCHDOG_LIMIT, limit)
    case.read(REG_IRQ_STATUS, 0)
    case.op("IDLE", 2 * limit)
    case.read(REG_IRQ_STATUS, 1)
    case.read(REG_WATCHDOG_SOURCE, SOURCE_RETIRE)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_IRQ_STATUS, 1)
    case.read(REG_IRQ_STATUS, 0)
    case.next_phase()
    case.header(Header(comms[2], 1, 0x12, handles()))
    case.op("WAIT_CPL", 3, 20000)
    case.op("IDLE", 20)

    # every engine walks a long PRQ
    case.next_phase()
    walkers = comms[2:8]
    held = []
    for comm in walkers:
        for index in range(20):
            held.append(case.post(Post(comm, 2, 0x900 + index, handles())))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 150)
    engine_limit = 60
    case.write(REG_WATCHDOG_LIMIT, engine_limit)
    case.write(REG_IRQ_STATUS, 1)
    case.next_phase()
    first_walk = None
    for comm in walkers:
        index = case.header(Header(comm, 3, 0xFFFF, handles()))
        first_walk = index if first_walk is None else first_walk
    case.op("WD_EXPECT", ENGINES, MISSING_ENGINES, engine_limit, engine_limit + 40, 0, first_walk)
    case.op("READ_NONZERO", REG_ENGINE_STATUS, 0, ENGINES)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_IRQ_STATUS, 1)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.next_phase()
    for index in held:
        post = case.tmu.posts[case.post_index(index)]
        case.header(Header(post.comm, post.source, post.tag, handles()))
    case.op("WAIT_CPL", case.tmu.retired, 50000)
    case.op("IDLE", 50)

    # A limit of 0 holds every count at zero, so engines that fired count again from a
    # new limit in the same walk and fire once more.
    case.next_phase()
    walkers = comms[4:8]
    held = []
    for comm in walkers:
        for index in range(31):
            held.append(case.post(Post(comm, 7, 0xA00 + index, handles())))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 150)
    short_limit = 16
    case.write(REG_WATCHDOG_LIMIT, short_limit)
    case.write(REG_IRQ_STATUS, 1)
    case.next_phase()
    first_walk = None
    for comm in walkers:
        index = case.header(Header(comm, 8, 0xFFFF, handles()))
        first_walk = index if first_walk is None else first_walk
    case.op("WD_EXPECT", ENGINES, MISSING_ENGINES, short_limit, short_limit + 40, 0, first_walk)
    case.write(REG_IRQ_STATUS, 1)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.op("IDLE", 8)
    case.write(REG_WATCHDOG_LIMIT, short_limit)
    case.op("IDLE", short_limit - 12)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.op("WD_EXPECT", ENGINES, MISSING_ENGINES, 0, short_limit + 300, 0, first_walk)
    case.op("READ_NONZERO", REG_ENGINE_STATUS, 0, ENGINES)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_IRQ_STATUS, 1)
    case.next_phase()
    for index in held:
        post = case.tmu.posts[case.post_index(index)]
        case.header(Header(post.comm, post.source, post.tag, handles()))
    case.op("WAIT_CPL", case.tmu.retired, 50000)
    case.op("IDLE", 50)

    # command and header queue heads behind a locked bin
    case.next_phase()
    lock = comms[7]
    for index in range(100):
        case.post(Post(lock, 4, 0xC00 + index, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 200)
    queue_limit = 150
    case.write(REG_WATCHDOG_LIMIT, queue_limit)
    case.write(REG_IRQ_STATUS, 1)
    case.next_phase()
    walk = case.header(Header(lock, 5, 0xFFFF, handles()))
    blocked_post = case.post(Post(lock, 6, 0x1, handles()), dep=walk, delay=60)
    blocked_header = case.header(Header(lock, 6, 0x2, handles()), dep=blocked_post, delay=60)
    case.op("WD_EXPECT", ANY_ENGINE, MISSING_ENGINES, queue_limit, queue_limit + 20, 0, walk)
    case.op("WD_EXPECT", SOURCE_COMMAND, MISSING_ENGINES, queue_limit, queue_limit + 8, 1,
            blocked_post)
    case.op("WD_EXPECT", SOURCE_HEADER, MISSING_ENGINES, queue_limit, queue_limit + 8, 0,
            blocked_header)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_IRQ_STATUS, 1)
    case.read(REG_IRQ_STATUS, 0)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.next_phase()
    drain_posts(case, rng, handles)
    case.end_segment()
    return case


def case_regs(seed):
    """Every register, the request and acknowledge protocol and the counters."""
    case = Case("regs", seed)
    rng = case.rng
    handles = Handles(0x9000)
    comms = comms_in_distinct_bins(rng, 4)
    case.begin_segment()
    case.op("CHECK_ID")
    case.check_reset_state()

    # byte lanes and unmapped addresses
    for offset in (1, 2, 3):
        case.op("CHECK_ID", offset)
    for address in (0x038, 0x03C, 0x040, 0x080, 0x100, 0x200, 0x400, 0x800, 0xFFC, 0x7F8):
        case.read(address, 0)
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
    case.write(REG_SCRATCH, 0x12345678)
    for bit in range(6, 12):
        alias = REG_SCRATCH | (1 << bit)
        case.read(alias, 0)
        case.write(alias, 0xDEADBEEF)
        alias = REG_WATCHDOG_LIMIT | (1 << bit)
        case.write(alias, 0xBEEF)
        case.read(alias, 0)
    case.read(REG_SCRATCH, 0x12345678)
    case.read(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_SCRATCH | 3, 0xA5A55A5A)
    case.read(REG_SCRATCH | 1, 0xA5A55A5A)
    for pattern in (0x5A5AA5A5, 0xFFFFFFFF, 0x80000001, 0x00000000):
        case.write(REG_SCRATCH, pattern)
        case.read(REG_SCRATCH, pattern)

    # read and write fields
    for pattern in (0xFFFFFFFF, 0x0000A5A5, 0x00005A5A, 0xFFFF0000):
        case.write(REG_WATCHDOG_LIMIT, pattern)
        case.read(REG_WATCHDOG_LIMIT, pattern & 0xFFFF)
    case.write(REG_WATCHDOG_LIMIT, 0)
    for pattern in (0xFFFFFFFF, 0xFFFFFFFE, 0x1, 0x0):
        case.write(REG_IRQ_ENABLE, pattern)
        case.read(REG_IRQ_ENABLE, pattern & 1)
        case.op("IDLE", 3)
        case.op("EXPECT_IRQ", 0)
    case.write(REG_IRQ_STATUS, 0xFFFFFFFF)
    case.read(REG_IRQ_STATUS, 0)

    # read-only registers ignore writes
    for address in (REG_ID, REG_WATCHDOG_SOURCE, REG_POOL_STATUS, REG_WINDOW_STATUS,
                    REG_ENGINE_STATUS, REG_HEADER_COUNT, REG_POST_COUNT, REG_MATCH_COUNT,
                    REG_COMPLETION_COUNT, REG_UNEXPECTED_COUNT):
        case.write(address, 0xFFFFFFFF)
        case.write(address, 0x00000000)
    case.op("CHECK_ID")
    case.check_reset_state()

    # counters against phased traffic
    case.next_phase()
    stored = []
    for index in range(20):
        header = Header(comms[index % 4], 1, 0x100 + index, handles())
        stored.append(header)
        case.header(header, gap=rng.choice([0, 1]))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 100)
    case.read(REG_HEADER_COUNT, 20)
    case.read(REG_UNEXPECTED_COUNT, 20)
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.next_phase()
    for index in range(30):
        if index % 2 == 0:
            header = stored[index // 2]
            post = Post(header.comm, header.source, header.tag, handles())
        else:
            post = Post(comms[index % 4], 2, 0x200 + index, handles())
        case.post(post, gap=rng.choice([0, 2]))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 100)
    case.read(REG_POST_COUNT, 30)
    case.read(REG_MATCH_COUNT, 15)
    case.read(REG_COMPLETION_COUNT, len(case.tmu.completions()))
    case.read(REG_WINDOW_STATUS, case.tmu.window_status())
    case.read(REG_POOL_STATUS, case.tmu.pool_status())
    case.next_phase()
    drain_posts(case, rng, handles)
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 100)
    case.read(REG_MATCH_COUNT, 30)
    case.read(REG_COMPLETION_COUNT, 30)
    case.read(REG_UNEXPECTED_COUNT, 20)
    case.read(REG_WINDOW_STATUS, 0)
    case.read(REG_POOL_STATUS, case.tmu.pool_status())

    # counters read while traffic flows
    case.next_phase()
    for index in range(60):
        comm = comms[index % 4]
        post = Post(comm, 3, 0x400 + index, handles())
        case.post(post, gap=1)
        case.header(Header(comm, 3, 0x400 + index, handles()), gap=1, dep=len(case.posts) - 1,
                    delay=2)
    case.op("COUNTER_CHECK", REG_HEADER_COUNT, 0, 12)
    case.op("COUNTER_CHECK", REG_POST_COUNT, 1, 12)
    case.op("COUNTER_CHECK", REG_COMPLETION_COUNT, 2, 12)
    case.op("WAIT_SENT", 20000)

    # engine status during a long walk
    case.next_phase()
    for index in range(60):
        case.post(Post(comms[0], 4, 0x800 + index, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("IDLE", 100)
    case.next_phase()
    case.header(Header(comms[0], 5, 0, handles()))
    case.op("IDLE", 30)
    case.op("READ_NONZERO", REG_ENGINE_STATUS, 0, ENGINES)
    case.op("IDLE", 400)
    case.read(REG_ENGINE_STATUS, 0)
    case.next_phase()
    drain_posts(case, rng, handles)
    words = case.end_segment()
    for address, value in ((REG_HEADER_COUNT, case.tmu.counts["header"]),
                           (REG_POST_COUNT, case.tmu.counts["post"]),
                           (REG_MATCH_COUNT, case.tmu.counts["match"]),
                           (REG_COMPLETION_COUNT, len(words)),
                           (REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"]),
                           (REG_POOL_STATUS, case.tmu.pool_status()),
                           (REG_WINDOW_STATUS, 0), (REG_ENGINE_STATUS, 0)):
        case.read(address, value)
    return case


def case_reset(seed):
    """Minimum-length resets in mid-traffic, triggered on every port, from random states."""
    case = Case(f"reset{seed}", seed)
    rng = case.rng
    handles = Handles(0xA000 + seed)
    comms = comms_in_distinct_bins(rng, 5)
    triggers = [TRIGGER_RANDOM, TRIGGER_HEADER, TRIGGER_POST, TRIGGER_COMPLETION,
                TRIGGER_REG_ACK, TRIGGER_REG_PENDING, TRIGGER_RANDOM, TRIGGER_HEADER,
                TRIGGER_POST, TRIGGER_COMPLETION, TRIGGER_REG_PENDING, TRIGGER_NOW]
    rng.shuffle(triggers)
    case.begin_segment()
    previous = []
    for round_index, trigger in enumerate(triggers + [None]):
        # stale entries of the last segment must be gone
        if round_index % 2 == 0:
            case.check_reset_state()
            case.next_phase()
        for comm in previous:
            post = Post(comm, 0, 0, handles(), any_source=True, any_tag=True)
            case.post(post)
            case.header(Header(comm, 1, 2, handles()), gap=4)
        if round_index % 2 == 1:
            case.op("WAIT_SENT", 20000)
            case.op("IDLE", 60)
            for address, value in RESET_VALUES.items():
                if address in (REG_HEADER_COUNT, REG_POST_COUNT, REG_MATCH_COUNT,
                               REG_COMPLETION_COUNT, REG_POOL_STATUS):
                    value = dict(case.tmu.counts, pool=case.tmu.pool_status())[
                        {REG_HEADER_COUNT: "header", REG_POST_COUNT: "post",
                         REG_MATCH_COUNT: "match", REG_COMPLETION_COUNT: "completion",
                         REG_POOL_STATUS: "pool"}[address]]
                if address in (REG_UNEXPECTED_COUNT, REG_WINDOW_STATUS, REG_ENGINE_STATUS):
                    continue
                case.read(address, value)
            case.next_phase()
        if round_index % 3 == 1:
            case.write(REG_WATCHDOG_LIMIT, 20 + round_index)
            case.write(REG_IRQ_ENABLE, 1)
        case.op("CPL_MODE", 1, rng.choice([0, 20, 50, 80]))
        case.op("REG_BACKGROUND", 1)
        mixed_traffic(case, rng, comms, rng.randrange(80, 200), handles, max_gap=4)
        previous = list(comms)
        if trigger is None:
            case.op("REG_BACKGROUND", 0)
            case.op("CPL_MODE", 0)
            drain_posts(case, rng, handles)
            case.end_segment()
            break
        case.end_segment(complete=False)
        case.reset(trigger, 5, rng.randrange(30, 400), hold_valids=rng.random() < 0.5,
                   hold_request=rng.random() < 0.5)
        case.op("REG_BACKGROUND", 0)
        case.begin_segment()
    return case


CASES = dict(workload=case_workload, hop=case_hop, order=case_order, races=case_races,
             backpressure=case_backpressure, pool=case_pool, window=case_window,
             watchdog=case_watchdog, regs=case_regs, workload_one=case_workload_one,
             workload_two=case_workload_two)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    builders = dict(CASES)
    builders["reset1"] = lambda seed: case_reset(1)
    builders["reset2"] = lambda seed: case_reset(2)
    for name in args.names or builders:
        case = builders[name](sum(map(ord, name)))
        case.write_files(args.out)
        print(f"{name}: {len(case.headers)} headers, {len(case.posts)} posts, "
              f"{len(case.expected)} completions, {len(case.control)} steps")


if __name__ == "__main__":
    main()
