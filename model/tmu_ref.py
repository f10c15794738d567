# ENAMEL-TMU reference model

import random
from collections import deque

POOL_ENTRIES = 2048
BANKS = 8
ROWS = 256
BINS = 64
WINDOW = 128
POST_RESERVE = 192
QUEUE_DEPTH = 4

MASK_TAG = 0xFFFFFFFF_00000000
MASK_SOURCE = 0x00000000_FFFF0000
KEY_MASK = (1 << 64) - 1


def bin_of(comm):
    return (comm & 0x3F) ^ ((comm >> 6) & 0x3F) ^ ((comm >> 12) & 0xF)


def key_of(comm, source, tag):
    return (comm & 0xFFFF) | ((source & 0xFFFF) << 16) | ((tag & 0xFFFFFFFF) << 32)


def wildcard_mask(any_source, any_tag):
    return (MASK_TAG if any_tag else 0) | (MASK_SOURCE if any_source else 0)


def matches(header_key, post_key, any_source, any_tag):
    return ((header_key ^ post_key) & ~wildcard_mask(any_source, any_tag) & KEY_MASK) == 0


class Header:
    def __init__(self, comm, source, tag, handle):
        self.comm = comm & 0xFFFF
        self.source = source & 0xFFFF
        self.tag = tag & 0xFFFFFFFF
        self.handle = handle & 0xFFFFFFFF

    @property
    def key(self):
        return key_of(self.comm, self.source, self.tag)

    def word(self):
        return self.key | (self.handle << 64)


class Post:
    def __init__(self, comm, source, tag, handle, any_source=False, any_tag=False):
        self.comm = comm & 0xFFFF
        self.source = source & 0xFFFF
        self.tag = tag & 0xFFFFFFFF
        self.handle = handle & 0xFFFFFFFF
        self.any_source = bool(any_source)
        self.any_tag = bool(any_tag)

    @property
    def key(self):
        return key_of(self.comm, self.source, self.tag)

    def word(self):
        return (self.key | (self.handle << 64) | (int(self.any_source) << 96)
                | (int(self.any_tag) << 97))

    def accepts(self, header):
        return matches(header.key, self.key, self.any_source, self.any_tag)


def completion_word(seq, header, post):
    return ((seq & 0xFFFF) | (header.source << 16) | (header.tag << 32)
            | (post.handle << 64) | (header.handle << 96))


class Pool:
    """Free maps per bank, handed out round robin over the banks."""

    def __init__(self):
        self.free_rows = [set(range(ROWS)) for _ in range(BANKS)]
        self.next_bank = 0
        self.taken = 0

    @property
    def free(self):
        return sum(len(rows) for rows in self.free_rows)

    def allocate(self):
        for step in range(BANKS):
            bank = (self.next_bank + step) % BANKS
            if self.free_rows[bank]:
                row = min(self.free_rows[bank])
                self.free_rows[bank].remove(row)
                self.next_bank = (bank + 1) % BANKS
                self.taken += 1
                return bank * ROWS + row
        raise RuntimeError("pool empty")

    def release(self, index):
        bank, row = divmod(index, ROWS)
        assert row not in self.free_rows[bank]
        self.free_rows[bank].add(row)


class Tmu:
    """Matching, pool and window state of the block, one operation at a time.

    Both input queues are kept as the block keeps them: a post or a header is
    admitted when its port accepts it and is dispatched from the queue head.
    Operations run to the end one at a time, so no reservation is held between
    them and the unreserved free count is the free count.
    """

    def __init__(self):
        self.pool = Pool()
        self.lists = {}
        self.used_lists = set()
        self.end_entries = {}
        self.next_seq = 0
        self.posts = {}
        self.results = {}
        self.retired = 0
        self.header_queue = deque()
        self.post_queue = deque()
        self.header_blocked = False
        self.post_blocked = False
        self.completions_held = False
        self.counts = dict(header=0, post=0, match=0, completion=0, unexpected=0, meet=0,
                           lend=0)

    # list operations
    def _list(self, bin_index, kind):
        return self.lists.setdefault((bin_index, kind), [])

    def _need(self, bin_index, kind):
        return 1 if (bin_index, kind) in self.used_lists else 2

    def _append(self, bin_index, kind, item):
        if (bin_index, kind) not in self.used_lists:
            self.used_lists.add((bin_index, kind))
            self.end_entries[(bin_index, kind)] = self.pool.allocate()
        entry = self.end_entries[(bin_index, kind)]
        self.end_entries[(bin_index, kind)] = self.pool.allocate()
        self._list(bin_index, kind).append((entry, item))
        return entry

    # window
    @property
    def outstanding(self):
        return self.next_seq - self.retired

    def window_full(self):
        return self.outstanding >= WINDOW

    def retire(self):
        """Move the retire head over every matched post while the completion port takes them."""
        released = []
        while (not self.completions_held and self.retired < self.next_seq
               and self.retired in self.results):
            released.append(self.retired)
            self.retired += 1
            self.counts["completion"] += 1
        return released

    # queues
    @property
    def header_waiting(self):
        return self.header_queue[0][1] if self.header_blocked else None

    @property
    def post_waiting(self):
        return self.post_queue[0][2] if self.post_blocked else None

    @property
    def untried_posts(self):
        """N: admitted posts that have not yet tried to reserve.

        Posts queued behind a post that waits at the head can't try before it, so N
        is 0 while one waits.
        """
        return 0 if self.post_blocked else len(self.post_queue)

    def header_room(self):
        return len(self.header_queue) < QUEUE_DEPTH

    def post_room(self):
        return len(self.post_queue) < QUEUE_DEPTH and not self.window_full()

    def admit_header(self, header, order=0):
        if not self.header_room():
            raise RuntimeError("header ingress full")
        self.counts["header"] += 1
        self.header_queue.append((order, header))

    def admit_post(self, post, order=0):
        if not self.post_room():
            raise RuntimeError("command ingress full or window full")
        seq = self.next_seq
        self.next_seq += 1
        self.counts["post"] += 1
        self.posts[seq] = post
        self.post_queue.append((order, seq, post))
        return seq

    def header_ready(self):
        return bool(self.header_queue) and not self.header_blocked

    def post_ready(self):
        return bool(self.post_queue) and not self.post_blocked

    def _event(self, kind):
        if kind in ("prq_append", "free", "return", "post_wait"):
            self.header_blocked = False
        if kind in ("umq_append", "free", "return"):
            self.post_blocked = False

    # room checks
    def header_can_reserve(self, need):
        free = self.pool.free
        if free - need >= POST_RESERVE:
            return True
        posts = self.untried_posts
        lend = self.window_full() or posts == 0
        if lend and free - need >= 2 * posts:
            self.counts["lend"] += 1
            return True
        return False

    def post_can_reserve(self, need):
        return self.pool.free >= need

    # operations
    def step_header(self):
        """Dispatch the header at the queue head.

        Returns ('match', seq, depth), ('meet', seq), ('append', entry) or ('wait',).
        """
        _, header = self.header_queue[0]
        bin_index = bin_of(header.comm)
        reserved = self.header_can_reserve(self._need(bin_index, "umq"))
        prq = self._list(bin_index, "prq")
        for depth, (entry, (seq, post)) in enumerate(prq):
            if post.accepts(header):
                del prq[depth]
                self.pool.release(entry)
                self.results[seq] = (header, post)
                self.counts["match"] += 1
                self.header_queue.popleft()
                self._event("free")
                return ("match", seq, depth)
        if self.post_blocked:
            _, seq, post = self.post_queue[0]
            if bin_of(post.comm) == bin_index and post.accepts(header):
                return self._meet(reserved)
        if not reserved:
            self.header_blocked = True
            return ("wait",)
        entry = self._append(bin_index, "umq", header)
        self.counts["unexpected"] += 1
        self.header_queue.popleft()
        self._event("umq_append")
        return ("append", entry)

    def step_post(self):
        """Dispatch the post at the queue head.

        Returns ('match', seq, depth), ('meet', seq), ('append', seq, entry) or ('wait', seq).
        """
        _, seq, post = self.post_queue[0]
        bin_index = bin_of(post.comm)
        reserved = self.post_can_reserve(self._need(bin_index, "prq"))
        umq = self._list(bin_index, "umq")
        for depth, (entry, header) in enumerate(umq):
            if post.accepts(header):
                del umq[depth]
                self.pool.release(entry)
                self.results[seq] = (header, post)
                self.counts["match"] += 1
                self.post_queue.popleft()
                self._event("free")
                return ("match", seq, depth)
        if self.header_blocked:
            _, header = self.header_queue[0]
            if bin_of(header.comm) == bin_index and post.accepts(header):
                return self._meet(reserved)
        if not reserved:
            self.post_blocked = True
            self._event("post_wait")
            return ("wait", seq)
        entry = self._append(bin_index, "prq", (seq, post))
        self.post_queue.popleft()
        self._event("prq_append")
        return ("append", seq, entry)

    def _meet(self, reserved):
        """Both waiting heads complete together, and no entry is written or freed."""
        _, header = self.header_queue.popleft()
        _, seq, post = self.post_queue.popleft()
        self.header_blocked = False
        self.post_blocked = False
        self.results[seq] = (header, post)
        self.counts["match"] += 1
        self.counts["meet"] += 1
        if reserved:
            self._event("return")
        return ("meet", seq)

    def run(self):
        """Dispatch both queue heads, the one admitted first ahead, until neither can go."""
        outcomes = []
        while True:
            choices = []
            if self.header_ready():
                choices.append((self.header_queue[0][0], "H"))
            if self.post_ready():
                choices.append((self.post_queue[0][0], "P"))
            if not choices:
                return outcomes
            _, kind = min(choices)
            outcomes.append((kind, self.step_header() if kind == "H" else self.step_post()))
            self.retire()

    # status
    def completions(self):
        """Completion words in sequence order, up to the first unmatched post."""
        words = []
        seq = 0
        while seq in self.results:
            header, post = self.results[seq]
            words.append(completion_word(seq, header, post))
            seq += 1
        return words

    def unmatched_posts(self):
        return [seq for seq in range(self.next_seq) if seq not in self.results]

    def stalled(self):
        """Pool exhaustion: both heads wait, or one waits and the other queue is empty."""
        header_stuck = self.header_blocked or not self.header_queue
        post_stuck = self.post_blocked or not self.post_queue
        return (self.header_blocked or self.post_blocked) and header_stuck and post_stuck

    def pool_status(self):
        return (self.pool.free | (int(self.header_blocked) << 16)
                | (int(self.post_blocked) << 17))

    def window_status(self):
        return self.outstanding | (int(self.outstanding >= WINDOW) << 8)


def run_streams(headers, posts, order):
    """Run both streams in the interleaving given by order ('H' or 'P' per step)."""
    tmu = Tmu()
    header_index = 0
    post_index = 0
    for step, kind in enumerate(order):
        if kind == "H" and header_index < len(headers) and tmu.header_room():
            tmu.admit_header(headers[header_index], step)
            header_index += 1
        elif kind == "P" and post_index < len(posts) and tmu.post_room():
            tmu.admit_post(posts[post_index], step)
            post_index += 1
        tmu.run()
        tmu.retire()
    return tmu, header_index, post_index


def check_interleavings(headers, posts, trials=4, seed=1):
    """Confirm that completions depend only on the two streams."""
    rng = random.Random(seed)
    reference = None
    orders = [["H"] * len(headers) + ["P"] * len(posts),
              ["P"] * len(posts) + ["H"] * len(headers)]
    for _ in range(trials):
        order = ["H"] * len(headers) + ["P"] * len(posts)
        rng.shuffle(order)
        orders.append(order)
    compared = 0
    for order in orders:
        tmu, taken_headers, taken_posts = run_streams(headers, posts, order)
        if taken_headers < len(headers) or taken_posts < len(posts):
            continue
        words = tmu.completions()
        compared += 1
        if reference is None:
            reference = words
        elif words != reference:
            raise AssertionError("completions depend on the interleaving")
    if compared < 2:
        raise AssertionError("fewer than two interleavings ran to the end")
    return reference


if __name__ == "__main__":
    rng = random.Random(7)
    headers = []
    posts = []
    for index in range(120):
        comm = rng.choice([3, 67, 200, 1029])
        headers.append(Header(comm, rng.randrange(4), rng.randrange(4), 0x1000 + index))
        posts.append(Post(comm, rng.randrange(4), rng.randrange(4), 0x2000 + index,
                          rng.random() < 0.3, rng.random() < 0.3))
    words = check_interleavings(headers, posts, trials=8)
    print(f"model self-check: {len(words)} completions agree over every interleaving")
