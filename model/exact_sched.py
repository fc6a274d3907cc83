# ============================================================================
# exact_sched.py : cycle model of the descriptor queues and burst starts
# ============================================================================
QUEUES = 4
DEPTH = 3
MIN_BURST = 128
IDLE, WORD0, WORD1 = 0, 1, 2


def first_bad(word):
    return (word & 0xFFF) < MIN_BURST or (word >> 30) & 1 != 0


def second_bad(word):
    alen = (word >> 14) & 0xFFF
    return (((word >> 28) & 3) == 3 or (alen != 0 and alen < MIN_BURST)
            or (((word >> 26) & 3) == 3 and alen != 0) or (word & 0x3FFF) != 0)


def match(desc, frame, count, busy):
    ahead = (desc["frame"] - frame) & 15
    same_frame = ahead == 0
    same_time = same_frame and desc["start"] == count
    late = ahead >= 8 or (same_frame and desc["start"] < count) or (same_time and busy)
    return same_time and not busy, late


class Sched:
    """One lane's MAC link, descriptor table, prefetch and burst start, cycle by cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        # link
        self.mac_ready = False
        self.port = (False, False, 0, None)
        self.entries = []

        # assembly and table
        self.open = False
        self.open_ok = False
        self.open_queue = 0
        self.table = {}
        self.head_ptr = [0] * QUEUES
        self.tail_ptr = [0] * QUEUES

        # prefetch
        self.fetch_state = IDLE
        self.fetch_queue = 0
        self.fetch_slot = 0
        self.last_pick = 0
        self.waiting = [False] * QUEUES
        self.older = [[False] * QUEUES for _ in range(QUEUES)]
        self.in_flight = [0] * QUEUES
        self.macro_out = None
        self.table_rdata = (0, None)
        self.tags = [(False, False, 0), (False, False, 0)]
        self.staged = (0, None)
        self.pend = [None] * QUEUES
        self.next = [None] * QUEUES

        # input stage
        self.in_port = (False, 0, False)
        self.symbol_count = [0] * QUEUES
        self.frame_count = [0] * QUEUES
        self.frame_ok = [False] * QUEUES
        self.code = (False, 0, False, 0, 0)
        self.burst_on = [False] * QUEUES
        self.burst_left = [0] * QUEUES
        self.take = [False] * QUEUES
        self.late = [False] * QUEUES
        self.late_next = [False] * QUEUES

    # -- prefetch order --
    def before(self, a, b, fresh_rank):
        if self.waiting[a] and self.waiting[b]:
            return self.older[a][b]
        if self.waiting[a] != self.waiting[b]:
            return self.waiting[a]
        return fresh_rank[a] < fresh_rank[b]

    def step(self, smp_valid, smp_carrier, smp_frame, mac_valid, mac_word, mac_tag):
        """Advance one clock edge. Returns (accepted, started tags)."""
        started = []

        # link head
        head = self.entries[0] if self.entries else None
        link_arrive = self.port[0] and self.port[1]

        # assembly
        table_busy = self.fetch_state != IDLE
        head_pop = mac_write = mac_commit = False
        write_addr = None
        if head is not None:
            word, tag = head
            queue = (word >> 28) & 3
            if not (word >> 31):
                write_addr = (queue, self.tail_ptr[queue] & 15, 0)
                full = self.head_ptr[queue] == self.tail_ptr[queue] ^ 16
                if first_bad(word):
                    head_pop = True
                elif not table_busy and not full:
                    head_pop = mac_write = True
            else:
                write_addr = (self.open_queue, self.tail_ptr[self.open_queue] & 15, 1)
                if not self.open or not self.open_ok or second_bad(word):
                    head_pop = True
                elif not table_busy:
                    head_pop = mac_write = mac_commit = True

        # prefetch selection
        pop_head = [False] * QUEUES
        pop_next = [False] * QUEUES
        kept_head = [False] * QUEUES
        eligible = [False] * QUEUES
        head_need = [False] * QUEUES
        for q in range(QUEUES):
            pv, nv = self.pend[q] is not None, self.next[q] is not None
            pop_head[q] = pv and (self.take[q] or self.late[q])
            pop_next[q] = pv and nv and ((self.take[q] and self.late[q]) or self.late_next[q])
            kept_head[q] = pv and (not pop_head[q] or (nv and not pop_next[q]))
            held = int(pv) + int(nv) + self.in_flight[q] - int(pop_head[q]) - int(pop_next[q])
            eligible[q] = self.head_ptr[q] != self.tail_ptr[q] and held < 2
            head_need[q] = held == 0
        fresh_rank = [(q - self.last_pick - 1) % QUEUES for q in range(QUEUES)]
        order = [[self.before(a, b, fresh_rank) if a != b else False for b in range(QUEUES)]
                 for a in range(QUEUES)]
        pick = None
        for q in range(QUEUES):
            if not eligible[q]:
                continue
            beaten = any(eligible[r] and r != q and
                         ((head_need[r] and not head_need[q]) or
                          (head_need[r] == head_need[q] and order[r][q]))
                         for r in range(QUEUES))
            if not beaten:
                pick = q
        fetch_start = pick is not None and self.fetch_state != WORD0

        # table port
        fetch_read = table_busy
        read_value = None
        if fetch_read:
            address = (self.fetch_queue, self.fetch_slot, int(self.fetch_state == WORD1))
            read_value = self.table.get(address, (0, None))
        elif mac_write:
            self.table[write_addr] = head

        # read return
        arrive = self.tags[1][0] and self.tags[1][1]
        arrive_queue = self.tags[1][2]
        rdata, rtag = self.table_rdata
        staged_word, staged_tag = self.staged
        arrived = None
        if arrive:
            arrived = {"frame": (staged_word >> 24) & 15, "start": (staged_word >> 12) & 0xFFF,
                       "vlen": staged_word & 0xFFF, "tag": staged_tag}

        # descriptor match
        code_valid, code_carrier, code_ok, code_count, code_frame = self.code
        take = [False] * QUEUES
        late = [False] * QUEUES
        late_next = [False] * QUEUES
        start_desc = None
        hit = False
        if code_valid:
            desc, successor = self.pend[code_carrier], self.next[code_carrier]
            busy = self.burst_on[code_carrier]
            if code_ok and desc is not None:
                head_start, head_late = match(desc, code_frame, code_count, busy)
                next_start = next_late = False
                if successor is not None and head_late:
                    next_start, next_late = match(successor, code_frame, code_count, busy)
                hit = head_start or next_start
                start_desc = successor if next_start else desc
                take[code_carrier] = hit
                late[code_carrier] = head_late
                late_next[code_carrier] = head_late and next_late
            if hit:
                started.append(start_desc["tag"])
                self.burst_on[code_carrier] = True
                self.burst_left[code_carrier] = start_desc["vlen"]
            elif busy:
                self.burst_left[code_carrier] -= 1
                if self.burst_left[code_carrier] == 2:
                    self.burst_on[code_carrier] = False

        # input stage time
        port_valid, port_carrier, port_frame = self.in_port
        next_count = 0 if port_frame else (self.symbol_count[port_carrier] + 1) & 0xFFF
        if not port_frame:
            next_frame = self.frame_count[port_carrier]
        else:
            next_frame = (self.frame_count[port_carrier] + 1) & 15 if self.frame_ok[port_carrier] else 0
        self.code = (port_valid, port_carrier, self.frame_ok[port_carrier] or port_frame, next_count, next_frame)
        if port_valid:
            self.symbol_count[port_carrier] = next_count
            self.frame_count[port_carrier] = next_frame
            if port_frame:
                self.frame_ok[port_carrier] = True
        self.in_port = (smp_valid, smp_carrier, smp_frame)

        # assembly state
        if head_pop:
            word = head[0]
            self.open = not (word >> 31)
            self.open_ok = not first_bad(word)
            self.open_queue = (word >> 28) & 3

        # prefetch order state
        self.older = order
        self.waiting = [eligible[q] and not (fetch_start and pick == q) for q in range(QUEUES)]

        # fetch state
        tag0 = (fetch_read, self.fetch_state == WORD1, self.fetch_queue)
        if fetch_start:
            self.fetch_state, self.fetch_queue = WORD0, pick
            self.fetch_slot = self.head_ptr[pick] & 15
            self.last_pick = pick
        elif self.fetch_state == WORD0:
            self.fetch_state = WORD1
        else:
            self.fetch_state = IDLE

        # queue pointers
        if mac_commit:
            self.tail_ptr[write_addr[0]] = (self.tail_ptr[write_addr[0]] + 1) & 31
        if fetch_start:
            self.head_ptr[pick] = (self.head_ptr[pick] + 1) & 31

        # read pipeline
        if self.tags[1][0] and not self.tags[1][1]:
            self.staged = (rdata & 0x0FFFFFFF, rtag)
        if self.macro_out is not None:
            self.table_rdata = self.macro_out
        self.macro_out = read_value
        self.tags = [tag0, self.tags[0]]

        # pending descriptors
        for q in range(QUEUES):
            if pop_head[q]:
                self.pend[q] = self.next[q] if not pop_next[q] else None
                self.next[q] = None
            if arrive and arrive_queue == q:
                if kept_head[q]:
                    self.next[q] = arrived
                else:
                    self.pend[q] = arrived
            self.in_flight[q] += int(fetch_start and pick == q) - int(arrive and arrive_queue == q)
        self.take, self.late, self.late_next = take, late, late_next

        # link state
        if head_pop and self.entries:
            self.entries.pop(0)
        if link_arrive:
            self.entries.append(self.port[2:])
        accepted = mac_valid and self.mac_ready
        self.port = (mac_valid, self.mac_ready, mac_word, mac_tag)
        committed = len(self.entries) + int(self.mac_ready)
        self.mac_ready = committed <= DEPTH - 1
        return accepted, started


def run_starts(stream, offers, reset=None, delay=0):
    """Tags of the descriptors that start a burst, in order of their start.

    stream gives (valid, carrier, frame) for every stream cycle, offers gives
    (cycle, word, tag) in file order. A core reset (cycle, length) is moved
    later by delay cycles, and so are the words offered from its cycle on.
    """
    sched = Sched()
    sched.mac_ready = True
    index = 0
    started = []
    reset_from = reset_to = None
    if reset is not None and reset[1]:
        reset_from = reset[0] + delay
        reset_to = reset_from + reset[1] + 2
    for cycle, (valid, carrier, frame) in enumerate(stream):
        if reset_from is not None and reset_from <= cycle < reset_to:
            sched.reset()
            continue
        offered = False
        if index < len(offers):
            offer = offers[index][0]
            if reset_from is not None and offer >= reset[0]:
                offer += delay
            offered = offer <= cycle
        word, tag = (offers[index][1], offers[index][2]) if offered else (0, None)
        accepted, tags = sched.step(valid, carrier, frame, offered, word, tag)
        started.extend(tags)
        if accepted:
            index += 1
    return started
