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
    def __init__(self, word, gap, dep, delay, phase):
        self.word = word
        self.gap = gap
        self.dep = dep
        self.delay = delay
        self.phase = phase
        self.seq = NONE
        self.kind = 0

    def hex(self):
        value = (self.word | (self.gap << 128) | (self.dep << 144) | (self.delay << 160)
                 | (self.phase << 176) | (self.seq << 192) | (self.kind << 208))
        return f"{value:064x}"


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
        self.segment_op = None
        self.pending_headers = []
        self.pending_posts = []
        self.header_base = 0
        self.post_base = 0

    # control program
    def op(self, name, a=0, b=0, c=0, d=0, e=0, f=0):
        entry = [OPS[name], a, b, c, d, e, f]
        self.control.append(entry)
        return entry

    def next_phase(self):
        self.phase += 1
        self.op("PHASE", self.phase)
        return self.phase

    def read(self, address, value, mask=0xFFFFFFFF):
        self.op("READ", address, value & mask, mask)

    def write(self, address, value):
        self.op("WRITE", address, value)

    # segments
    def begin_segment(self):
        self.tmu = Tmu()
        self.pending_headers = []
        self.pending_posts = []
        self.header_base = len(self.headers)
        self.post_base = len(self.posts)
        self.phase = 0
        self.segment_op = self.op("SEGMENT")

    def end_segment(self, quiet=64, complete=True):
        self.feed()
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
    def header(self, header, gap=0, dep=None, delay=0):
        entry = Entry(header.word(), gap, NONE if dep is None else dep, delay, self.phase)
        self.headers.append(entry)
        self.pending_headers.append((entry, header))
        self.feed()
        return len(self.headers) - 1

    def post(self, post, gap=0, dep=None, delay=0):
        entry = Entry(post.word(), gap, NONE if dep is None else dep, delay, self.phase)
        self.posts.append(entry)
        self.pending_posts.append((entry, post))
        self.feed()
        return len(self.posts) - 1

    def feed(self):
        """Run the model over everything sent, in sending order where the block allows it."""
        tmu = self.tmu
        progress = True
        while progress:
            progress = False
            if tmu.header_waiting is None and self.pending_headers:
                entry, header = self.pending_headers.pop(0)
                header.entry = entry
                outcome = tmu.accept_header(header)
                entry.outcome = outcome
                if outcome[0] == "match":
                    entry.seq = outcome[1]
                    entry.kind = outcome[2] + 1
                progress = True
            elif self.pending_posts and not tmu.window_full():
                entry, post = self.pending_posts.pop(0)
                outcome = tmu.accept_post(post)
                entry.outcome = outcome
                waiter = tmu.header_waiting
                retry = tmu.retry_header()
                if retry is not None and retry[0] == "match":
                    waiter.entry.seq = retry[1]
                    waiter.entry.kind = retry[2] + 1
                progress = True
            tmu.retire()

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

    # X waits without a reservation
    case.next_phase()
    case.header(Header(0, 1, 1, handles()))
    case.op("IDLE", 100)
    case.read(REG_POOL_STATUS, POST_RESERVE | HEADER_WAIT)
    case.read(REG_UNEXPECTED_COUNT, RESERVE_FILL)

    # Y frees the oldest header, which wakes X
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


def pool_wake_during_search(case, handles, offset):
    """X is searched while P frees an entry, offset cycles after P.

    Guards the wait that is decided when the search ends. Had X waited for the
    next append or free after its miss, it would wait for ever with room in the pool.
    """
    case.reset()
    case.begin_segment()
    case.next_phase()
    for _ in range(8):
        case.post(Post(1, 0, 5, handles()))
    for _ in range(RESERVE_FILL - 10):
        case.header(Header(0, 1, 1, handles()))
    case.op("WAIT_SENT", 100000)
    case.op("IDLE", 200)
    assert case.tmu.pool.free == POST_RESERVE + 1
    case.read(REG_POOL_STATUS, POST_RESERVE + 1)
    case.write(REG_WATCHDOG_LIMIT, 64)

    # P reserves for bin 0's PRQ and takes the oldest header, X walks bin 1's posts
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
    assert case.tmu.header_waiting is None and case.tmu.pool.free == POST_RESERVE
    case.read(REG_UNEXPECTED_COUNT, RESERVE_FILL - 9)
    case.read(REG_POOL_STATUS, POST_RESERVE)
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

    # fill to the reserve over the other bins
    case.next_phase()
    bins = [index for index in range(BINS) if index not in (5, 7)]
    count = 0
    while True:
        target = bins[count % len(bins)]
        need = 1 if (target, "umq") in case.tmu.used_lists else 2
        if case.tmu.pool.free - need < POST_RESERVE:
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

    # a post of bin 5 is appended and wakes D, then E takes the post of bin 7
    case.next_phase()
    case.post(Post(5, 2, 2, handles()))
    words = case.end_segment()
    assert len(words) == 3 and case.tmu.header_waiting is None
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
    the free count back to 192. X, the next header on STALL_OTHER, then cannot
    reserve and waits at the queue head. Returns the number of headers accepted.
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

    # X misses and cannot reserve
    case.next_phase()
    waiter = case.header(Header(STALL_OTHER, 3, tag + 1, handles()))
    assert case.headers[waiter].outcome == ("wait",)
    case.op("IDLE", 100)
    case.read(REG_POOL_STATUS, POST_RESERVE | HEADER_WAIT)
    case.read(REG_UNEXPECTED_COUNT, fill + tag)
    case.read(REG_ENGINE_STATUS, 0)
    return case.tmu.counts["header"]


def pool_stall_at_reserve(case, handles):
    """The stall that the interface admits, reached with a matching header queued.

    Y matches P0 but waits behind X, and P0 holds back 127 matched posts that fill
    the window. Nothing may move, the watchdog must report the header queue and the
    retire head, and only a reset may end the state.
    """
    limit = 100
    accepted = fill_to_reserve_behind_post(case, handles, WINDOW - 1)
    assert case.tmu.window_full()
    case.op("CHECK_READY", 2, 0, 20)

    # Y and more headers fill the ingress behind X
    case.next_phase()
    for _ in range(2 * QUEUE_DEPTH):
        case.header(Header(STALL_OLDEST, 2, 7, handles()))
    case.op("WAIT_STALL", 100, 20000)
    case.op("NO_CPL", 400)
    case.read(REG_POOL_STATUS, POST_RESERVE | HEADER_WAIT)
    case.read(REG_WINDOW_STATUS, 0x180)
    case.read(REG_HEADER_COUNT, accepted + QUEUE_DEPTH - 1)
    case.read(REG_MATCH_COUNT, WINDOW - 1)
    case.read(REG_COMPLETION_COUNT, 0)
    case.read(REG_ENGINE_STATUS, 0)
    case.op("CHECK_READY", 3, 0, 50)

    # Both monitors count from the write of the limit, because it was 0 until then.
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.write(REG_IRQ_ENABLE, 1)
    case.write(REG_WATCHDOG_LIMIT, limit)
    case.op("IDLE", limit - 16)
    case.read(REG_WATCHDOG_SOURCE, 0)
    case.op("EXPECT_IRQ", 0)
    case.op("IDLE", 20)
    case.read(REG_WATCHDOG_SOURCE, SOURCE_HEADER | SOURCE_RETIRE)
    case.read(REG_IRQ_STATUS, 1)
    case.op("EXPECT_IRQ", 1)
    case.op("NO_CPL", 400)
    case.read(REG_POOL_STATUS, POST_RESERVE | HEADER_WAIT)
    case.read(REG_HEADER_COUNT, accepted + QUEUE_DEPTH - 1)
    case.op("CHECK_READY", 3, 0, 20)
    case.end_segment(complete=False)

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
    """The start of the stall with room in the window, ended by a post that frees an entry.

    With 101 posts outstanding a post can still be accepted. Its hit frees an entry,
    X is searched again and stored, Y then takes P0, and every held completion
    leaves in posting order.
    """
    hits = 100
    accepted = fill_to_reserve_behind_post(case, handles, hits)

    # Y matches P0 but waits behind X
    case.next_phase()
    case.header(Header(STALL_OLDEST, 2, 7, handles()))
    case.op("WAIT_SENT", 20000)
    case.op("NO_CPL", 200)
    case.read(REG_POOL_STATUS, POST_RESERVE | HEADER_WAIT)
    case.read(REG_WINDOW_STATUS, hits + 1)
    case.read(REG_HEADER_COUNT, accepted + 1)
    case.read(REG_MATCH_COUNT, hits)
    case.op("CHECK_READY", 2, 1, 20)

    # a hit on the third bin frees an entry for X
    case.next_phase()
    case.post(Post(STALL_OTHER, 3, 1, handles()))
    words = case.end_segment()
    assert len(words) == hits + 2 and case.tmu.header_waiting is None
    assert case.tmu.pool.free == POST_RESERVE + 1
    case.read(REG_POOL_STATUS, POST_RESERVE + 1)
    case.read(REG_UNEXPECTED_COUNT, case.tmu.counts["unexpected"])
    case.read(REG_MATCH_COUNT, hits + 2)
    case.read(REG_COMPLETION_COUNT, hits + 2)
    case.read(REG_WINDOW_STATUS, 0)


def case_pool(seed):
    """Pool exhaustion from one communicator, search-only hits and a pool kept for posts."""
    case = Case("pool", seed)
    rng = case.rng
    handles = Handles(0x6000)

    # fill from one communicator until headers wait
    case.begin_segment()
    case.write(REG_WATCHDOG_LIMIT, 300)
    case.write(REG_IRQ_ENABLE, 1)
    fill = 0x0C37
    other = comm_in_bin(rng, (bin_of(fill) + 5) % 64)
    case.next_phase()
    stored = POOL_ENTRIES - POST_RESERVE - 1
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
    assert case.tmu.pool.free == POST_RESERVE and case.tmu.header_waiting is waiter
    case.op("WAIT_STALL", 100, 200000)
    case.read(REG_POOL_STATUS, POST_RESERVE | (1 << 16))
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
    case.read(REG_POOL_STATUS, POST_RESERVE | (1 << 16))
    case.read(REG_UNEXPECTED_COUNT, stored + 1)
    case.read(REG_HEADER_COUNT, accepted + 1)
    case.op("WD_EXPECT", SOURCE_HEADER, ENGINES | MISSING_ENGINES | SOURCE_COMMAND | SOURCE_RETIRE,
            300, 300 + 40, 1, first)
    case.write(REG_WATCHDOG_LIMIT, 0)
    case.write(REG_IRQ_STATUS, 1)
    case.read(REG_IRQ_STATUS, 0)

    # a search-only hit for a header that cannot reserve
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
    pool_drop_on_empty_prq(case, handles)
    pool_single_bank(case, handles, 0)
    pool_churn_then_empty(case, handles)
    pool_stall_at_reserve(case, handles)
    pool_wake_at_reserve(case, handles)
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
