# Scheduler reference model

from dataclasses import dataclass, field

TAGS = 128
AGE_MODULUS = 512
LANES = 4
BANKS = 8
BANK_ENTRIES = 32
PORTS = 4
LOAD_PIPES = 2
REFILE_PORTS = 4
RECOVERY_WRITES = 2

ISSUE_LEAD = 5
PROMOTE_LEAD = 3
MAX_AHEAD = 63
STALL_MARGIN = 6
FMA_PORTS = 2
FMA_MOVES = 4
MOVE_LIMIT = MAX_AHEAD - (FMA_MOVES - 1)
ESCAPE_CYCLES = 4
CANCEL_DELAY = 2

PAYLOAD_BITS = 46
UOP_BITS = 55

CLASS_FMA = 0
CLASS_ADD = 1
CLASS_DIV = 2
CLASS_STD = 3
CLASS_LOAD = 4

PORT_STD = 3


class ProtocolError(Exception):
    pass


class Deadlock(Exception):
    pass


@dataclass
class Config:
    load_hit: int = 4
    load_miss: int = 20
    div_latency: tuple = (12, 20, 8, 28)
    class_latency: tuple = (4, 4, 5, 6, 8, 12, 16, 3)

    # Count idle cycles while P3 holds rather than while the window is full
    escape_on_hold: bool = True
    window_depth: int = 16

    # Cycles after I in which an issued op frees its NRB entry
    release_delay: int = 0

    def __post_init__(self):
        for value in (self.load_hit, *self.div_latency, *self.class_latency):
            if not 3 <= value <= 31:
                raise ValueError(f"latency {value} outside 3 to 31")
        if not 3 <= self.load_miss <= 63:
            raise ValueError(f"load miss latency {self.load_miss} outside 3 to 63")
        if not 4 <= self.window_depth:
            raise ValueError("window depth below four")


@dataclass(frozen=True)
class Uop:
    operation: int
    dest: int = 0
    dest_valid: bool = False
    sources: tuple = (0, 0, 0)
    source_valid: tuple = (False, False, False)
    fmt: int = 0
    rounding: int = 0
    latency_class: int = 0
    age: int = 0

    @property
    def op_class(self):
        return self.operation >> 3

    @property
    def kind(self):
        op_class = self.op_class
        if op_class == CLASS_FMA:
            return "fma"
        if op_class == CLASS_DIV:
            return "div"
        if op_class == CLASS_STD:
            return "std"
        if op_class == CLASS_LOAD:
            return "load"
        return "add"

    def encode(self):
        word = self.operation << 40
        word |= self.fmt << 38
        word |= self.rounding << 35
        word |= self.dest << 28
        word |= self.sources[0] << 21
        word |= self.sources[1] << 14
        word |= self.sources[2] << 7
        for index in range(3):
            word |= int(bool(self.source_valid[index])) << (4 + index)
        word |= int(bool(self.dest_valid)) << 3
        word |= self.latency_class
        word |= self.age << PAYLOAD_BITS
        return word

    @classmethod
    def decode(cls, word):
        if word >> UOP_BITS:
            raise ValueError(f"uop {word:#x} wider than {UOP_BITS} bits")
        return cls(
            operation=word >> 40 & 0x3F,
            fmt=word >> 38 & 0x3,
            rounding=word >> 35 & 0x7,
            dest=word >> 28 & 0x7F,
            sources=(word >> 21 & 0x7F, word >> 14 & 0x7F, word >> 7 & 0x7F),
            source_valid=tuple(bool(word >> (4 + index) & 1) for index in range(3)),
            dest_valid=bool(word >> 3 & 1),
            latency_class=word & 0x7,
            age=word >> PAYLOAD_BITS & 0x1FF,
        )


def younger(age, reference):
    return 1 <= (age - reference) % AGE_MODULUS <= 255


def oldest(carriers):
    best = carriers[0]
    for carrier in carriers[1:]:
        if younger(best.op.uop.age, carrier.op.uop.age):
            best = carrier
    return best


def youngest(carriers):
    best = carriers[0]
    for carrier in carriers[1:]:
        if younger(carrier.op.uop.age, best.op.uop.age):
            best = carrier
    return best


@dataclass(eq=False)
class Op:
    group: int
    lane: int
    uop: Uop
    latency: int = None
    accept: int = None
    predicted: int = None
    dest_ready: int = None
    move: int = 0
    port: int = None
    bank: int = None
    index: int = None
    picks: list = field(default_factory=list)
    pick: int = None
    issue: int = None
    refiles: int = 0
    parks: int = 0
    flushed: int = None
    source_refs: list = None

    @property
    def kind(self):
        return self.uop.kind

    @property
    def writes_dest(self):
        return self.uop.dest_valid and self.kind != "std"

    @property
    def uses_writeback(self):
        return self.kind in ("fma", "add", "div")

    @property
    def done(self):
        if self.kind == "load":
            return self.dest_ready is not None or self.flushed is not None
        return self.issue is not None or self.flushed is not None

    def valid_sources(self):
        return [index for index in range(3) if self.uop.source_valid[index]]

    def __repr__(self):
        return f"Op({self.group}.{self.lane} {self.kind} age {self.uop.age})"


@dataclass(eq=False)
class Entry:
    op: Op
    stamp: int
    due: bool = False
    in_flight: bool = False
    dead: bool = False
    parked_from: int = None


@dataclass(eq=False)
class Carrier:
    op: Op
    ready: list = field(default_factory=lambda: [False, False, False])
    wakes: list = field(default_factory=lambda: [None, None, None])
    late: list = field(default_factory=lambda: [False, False, False])
    load: list = field(default_factory=lambda: [False, False, False])
    port: int = None
    written: int = None
    pending: bool = False
    park: bool = False
    waits_for: tuple = None
    cancel_flag: bool = False
    dead: bool = False

    def hit(self, cycle, cancels):
        return any(wake is not None and wake[1] == cycle - CANCEL_DELAY and wake[0] in cancels
                   for wake in self.wakes)


@dataclass(eq=False)
class Cycle:
    now: int
    wb_ports: dict = field(default_factory=dict)
    wb_set: set = field(default_factory=set)
    wakes: dict = field(default_factory=dict)
    cancels: set = field(default_factory=set)
    wake2: dict = field(default_factory=dict)
    bank_free: list = None
    free_slots: list = None
    in_issue: list = None
    d_counts: list = field(default_factory=lambda: [0] * LANES)
    pending: list = None
    requested: bool = False
    grants: list = None
    irefiles: list = None
    refiled: set = field(default_factory=set)
    refiled_destinations: list = field(default_factory=list)
    late_tags: set = field(default_factory=set)
    parking: list = field(default_factory=list)
    awaited_woken: bool = False
    recovery_writes: list = field(default_factory=list)
    dispatch_writes: list = field(default_factory=list)
    scoreboard_clears: list = field(default_factory=list)
    load_clears: list = field(default_factory=list)
    progress: bool = False


@dataclass
class Result:
    ops: list
    cycles: int
    counters: dict
    occupancy: dict

    def op(self, group, lane):
        for op in self.ops:
            if op.group == group and op.lane == lane:
                return op
        raise KeyError((group, lane))

    def filed(self):
        return [op for op in self.ops if op.kind != "load"]


class Scheduler:
    def __init__(self, groups, config=None, lsu=None, flushes=()):
        self.config = config or Config()
        self.lsu_script = dict(lsu or {})
        self.flush_inputs = dict(flushes)
        self.groups = []
        self.ops = []
        for group in groups:
            self.add_group(group)

        self.now = 0
        self.next_group = 0
        self.stall = False
        self.stages = {"d1": None, "d2": None, "d3": None, "d4": None}
        self.table = [-1] * TAGS
        self.scoreboard = [True] * TAGS
        self.late = [False] * TAGS
        self.unwoken = [False] * TAGS
        self.awaited = [False] * TAGS
        self.awaited_woken = False
        self.race = False
        self.parking = []
        self.choice_wakes = set()
        self.lsu_woken_last = set()
        self.press = False
        self.refiled_destinations = []
        self.divider_free = -1
        self.fma_issues = {}
        self.fma_writebacks = {}
        self.banks = [[None] * BANK_ENTRIES for _ in range(BANKS)]
        self.p2 = [None] * LANES
        self.p3 = [None] * LANES
        self.window = [None] * self.config.window_depth
        self.fma_toggle = 0
        self.grants = [None] * PORTS
        self.calendar = [set() for _ in range(PORTS)]
        self.divider_busy_until = 0
        self.escape_count = 0
        self.flush_age = None
        self.wake_history = {}
        self.lsu_wakes = {}
        self.lsu_cancels = {}
        self.writebacks = {}
        self.counters = {name: 0 for name in (
            "accepted", "promoted", "issued0", "issued1", "issued2", "issued3", "cancelled",
            "refiled", "parked", "escapes", "flushed", "stall_cycles", "window_full_cycles")}
        self.occupancy = {"window": 0, "pair": [0] * (BANKS // 2)}
        self.wake_owner = {}
        self.releases = {}

    def add_group(self, group):
        group_index = len(self.groups)
        lanes = list(group) + [None] * (LANES - len(group))
        if len(lanes) != LANES:
            raise ValueError(f"group {group_index} has more than {LANES} lanes")
        row = []
        for lane, word in enumerate(lanes):
            if word is None:
                row.append(None)
                continue
            op = Op(group_index, lane, Uop.decode(word))
            op.latency = self.latency(op.uop)
            row.append(op)
            self.ops.append(op)
        self.groups.append(row)
        return row

    def latency(self, uop):
        kind = uop.kind
        if kind == "div":
            return self.config.div_latency[uop.fmt]
        if kind in ("std", "load"):
            return None
        return self.config.class_latency[uop.latency_class]

    # Top level

    def run(self, max_cycles=None, idle_limit=400):
        limit = max_cycles or 4000 + 200 * len(self.groups)
        idle = 0
        while not self.finished():
            if self.now >= limit:
                raise Deadlock(self.describe(f"cycle limit {limit} reached"))
            progress = self.step()
            idle = 0 if progress else idle + 1
            if idle > idle_limit:
                raise Deadlock(self.describe(f"no progress for {idle_limit} cycles"))
        return Result(self.ops, self.now, dict(self.counters), self.occupancy)

    def finished(self):
        if self.next_group < len(self.groups):
            return False
        if any(not op.done for op in self.ops):
            return False
        return not any(self.writebacks.values()) and not any(self.lsu_cancels.values())

    def describe(self, reason):
        waiting = [op for op in self.ops if not op.done]
        places = []
        for op in waiting[:12]:
            places.append(f"{op!r} in {self.place(op)}")
        return f"{reason} at cycle {self.now}: {len(waiting)} ops waiting: " + ", ".join(places)

    def place(self, op):
        for name, group in self.stages.items():
            if group and op in group:
                return name
        if op.bank is not None:
            entry = self.banks[op.bank][op.index]
            if entry is not None and entry.op is op and not entry.in_flight:
                return f"NRB {op.bank}.{op.index} stamp {entry.stamp}"
        for name, lanes in (("P2", self.p2), ("P3", self.p3), ("window", self.window),
                            ("I", self.grants)):
            if any(carrier is not None and carrier.op is op for carrier in lanes):
                return name
        return "rename" if op.accept is None else "nowhere"

    # One cycle

    def step(self):
        now = self.now
        cycle = self.sample_inputs(now)

        if self.flush_age is not None:
            cycle.progress |= self.flush(self.flush_age)
        self.select(cycle)
        self.issue(cycle)
        self.update_window(cycle)
        self.refile(cycle)
        self.promote(cycle)
        self.dispatch(cycle)
        self.rename(cycle)
        self.write_tables(cycle)
        self.unpark(cycle)
        self.clock_edge(cycle)
        return cycle.progress

    def sample_inputs(self, now):
        cycle = Cycle(now)
        for port, tag in self.writebacks.pop(now, []):
            if port in cycle.wb_ports:
                raise ProtocolError(f"two tags on writeback port {port} in cycle {now}")
            cycle.wb_ports[port] = tag
        cycle.wb_set = set(cycle.wb_ports.values())
        cycle.wakes = self.lsu_wakes.pop(now, {})
        cycle.cancels = self.lsu_cancels.pop(now, set())
        cycle.progress = bool(cycle.wb_ports or cycle.wakes)
        cycle.wake2 = self.wake_history.get(now - CANCEL_DELAY, {})
        cycle.late_tags = set(self.refiled_destinations)
        for pipe in cycle.cancels:
            if pipe not in cycle.wake2:
                raise ProtocolError(f"cancel on pipe {pipe} in cycle {now} without a wakeup")

        # Read the flops before any update
        cycle.bank_free = [sum(entry is None for entry in bank) for bank in self.banks]
        cycle.free_slots = [index for index, carrier in enumerate(self.window) if carrier is None]
        cycle.in_issue = list(self.grants)
        for name in ("d1", "d2", "d3", "d4"):
            for lane, op in enumerate(self.stages[name] or []):
                cycle.d_counts[lane] += op is not None
        self.counters["window_full_cycles"] += int(not cycle.free_slots)
        return cycle

    def select(self, cycle):
        now = cycle.now
        cycle.pending = [carrier for carrier in self.window
                         if carrier is not None and not carrier.dead and carrier.pending]

        # Name the awaited source by the ready bits before this cycle's wakeups
        for carrier in cycle.pending:
            carrier.waits_for = self.awaited_source(carrier)
        requests = {port: [] for port in range(PORTS)}
        for carrier in self.window:
            if carrier is None or carrier.dead or carrier.pending:
                continue
            if self.requests(carrier, cycle):
                requests[carrier.port].append(carrier)
        cycle.requested = any(requests.values())
        cycle.grants = [None] * PORTS
        for port, candidates in requests.items():
            if not candidates:
                continue
            carrier = oldest(candidates)
            carrier.cancel_flag = carrier.hit(now, cycle.cancels)
            carrier.op.picks.append(now)
            cycle.grants[port] = carrier
            self.window[self.window.index(carrier)] = None
            if carrier.op.kind == "div":
                self.divider_busy_until = now + carrier.op.latency
            cycle.progress = True

    def requests(self, carrier, cycle):
        op = carrier.op
        for source in op.valid_sources():
            if not carrier.ready[source] and op.uop.sources[source] not in cycle.wb_set:
                return False
        if op.uses_writeback:
            writeback = cycle.now + op.latency
            if writeback in self.calendar[carrier.port]:
                return False

            # Check the op now in I too, because its slot is marked only at the end of I
            for other in cycle.in_issue:
                if other is not None and other.op.uses_writeback and other.port == carrier.port:
                    if other.op.picks[-1] + other.op.latency == writeback:
                        return False
        if op.kind == "div" and cycle.now < self.divider_busy_until:
            return False
        return True

    def issue(self, cycle):
        now = cycle.now
        cycle.irefiles = []
        for port, carrier in enumerate(self.grants):
            if carrier is None or carrier.dead:
                continue
            op = carrier.op
            if carrier.cancel_flag or carrier.hit(now, cycle.cancels):
                cycle.irefiles.append(carrier)
                self.counters["cancelled"] += 1
                if op.kind == "div":
                    self.divider_busy_until = min(self.divider_busy_until, now + 1)
                continue
            op.pick = now - 1
            op.issue = now + 1
            self.counters[f"issued{port}"] += 1
            if op.uses_writeback:
                writeback = op.pick + op.latency
                if writeback in self.calendar[carrier.port]:
                    raise ProtocolError(f"writeback slot {writeback} on port {carrier.port} taken twice")
                self.calendar[carrier.port].add(writeback)
                if op.uop.dest_valid:
                    self.writebacks.setdefault(writeback, []).append((carrier.port, op.uop.dest))
            self.releases.setdefault(now + self.config.release_delay, []).append(self.banks[op.bank][op.index])
            cycle.progress = True
        for entry in self.releases.pop(now, []):
            entry.dead = True
        self.grants = cycle.grants

    def update_window(self, cycle):
        for carrier in self.window:
            if carrier is None or carrier.dead:
                continue
            was_pending = carrier.pending
            hit = carrier.hit(cycle.now, cycle.cancels)
            if not carrier.pending and hit:
                carrier.pending = True
                self.counters["cancelled"] += 1

            # Refile an entry that still waits for a late source, or for a load after a P3 hold, without counting it
            # as cancelled. Park it too, unless a cancel made it pending before or hits it now.
            if self.stale(carrier, cycle):
                carrier.pending = True
                carrier.park |= not was_pending and not hit

            # Mark sources refiled in this cycle, by the ready bits before this cycle's wakeups
            for source in carrier.op.valid_sources():
                if not carrier.ready[source] and carrier.op.uop.sources[source] in cycle.late_tags:
                    carrier.late[source] = True
            self.wake(carrier, cycle)

    def refile(self, cycle):
        now = cycle.now
        config = self.config
        refiles = cycle.irefiles + cycle.pending[:REFILE_PORTS - len(cycle.irefiles)]

        # Count idle cycles for the window escape
        if config.escape_on_hold:
            blocked = self.p3_holds(cycle)
        else:
            blocked = not cycle.free_slots
        self.escape_count = self.escape_count + 1 if blocked and not cycle.requested else 0
        if self.escape_count >= ESCAPE_CYCLES and len(refiles) < REFILE_PORTS:
            victims = [carrier for carrier in self.window
                       if carrier is not None and not carrier.dead and not carrier.pending]
            if victims:
                refiles.append(youngest(victims))
                self.counters["escapes"] += 1
                self.escape_count = 0

        for pipe in sorted(cycle.cancels):
            cycle.recovery_writes.append((cycle.wake2[pipe], self.clamp(now + config.load_miss, now)))
        for carrier in refiles:
            op = carrier.op
            stamp = self.clamp(now + config.load_miss, now)
            entry = self.banks[op.bank][op.index]
            entry.stamp = stamp
            entry.in_flight = False
            entry.due = False
            cycle.refiled.add(id(entry))
            op.refiles += 1
            self.counters["refiled"] += 1

            # Park the entry from its landing in the next cycle
            if carrier.park:
                entry.parked_from = now + 1
                cycle.parking.append(carrier.waits_for)
                op.parks += 1
                self.counters["parked"] += 1
            if carrier in self.window:
                self.window[self.window.index(carrier)] = None
            if op.writes_dest and op.latency is not None:
                cycle.recovery_writes.append((op.uop.dest, self.clamp(stamp + op.latency, now)))
            if op.uop.dest_valid:
                cycle.refiled_destinations.append(op.uop.dest)
            cycle.progress = True

    # A P3 lane that the flush drops is still valid in the flush cycle, and is removed at its end
    def p3_holds(self, cycle):
        valid = sum(carrier is not None for carrier in self.p3)
        return valid > len(cycle.free_slots)

    def promote(self, cycle):
        now = cycle.now

        # P3 compare and window write
        for carrier in self.p3:
            if carrier is not None and not carrier.dead:
                self.wake(carrier, cycle, apply_cancel=True)
        hold = self.p3_holds(cycle)
        self.press = hold

        # Give each valid lane the free slot of its rank among the valid lanes, and write the lanes that fit
        rank = 0
        written = set()
        for carrier in self.p3:
            if carrier is None:
                continue
            if rank >= len(cycle.free_slots):
                break
            if not carrier.dead:
                carrier.port = self.issue_port(carrier.op)
                carrier.written = now
                self.window[cycle.free_slots[rank]] = carrier
                written.add(id(carrier))
                cycle.progress = True
            rank += 1

        # P2 scoreboard lookup, redone in every cycle that P2 holds
        for carrier in self.p2:
            if carrier is not None and not carrier.dead:
                self.lookup(carrier, cycle)

        # P1 offers, the oldest due entry of each bank
        offers = []
        for bank in self.banks:
            due = []
            for entry in bank:
                if entry is None or entry.dead or entry.in_flight or id(entry) in cycle.refiled:
                    continue
                if entry.due or entry.parked_from is None and entry.stamp <= now + PROMOTE_LEAD:
                    entry.due = True
                    due.append(entry)
            if due:
                offers.append(oldest(due))

        # P1 grants, the four oldest offers packed into lanes oldest first
        granted = []
        if not hold:
            granted = sorted(offers, key=lambda entry: sum(younger(entry.op.uop.age, other.op.uop.age)
                                                           for other in offers))[:LANES]
        new_p2 = [None] * LANES
        for lane, entry in enumerate(granted):
            entry.in_flight = True
            new_p2[lane] = Carrier(entry.op)
            self.counters["promoted"] += 1
            cycle.progress = True

        def live(lanes):
            return [carrier if carrier is not None and not carrier.dead else None for carrier in lanes]

        if hold:
            self.p3 = [None if carrier is not None and id(carrier) in written else carrier for carrier in live(self.p3)]
            self.p2 = live(self.p2)
        else:
            self.p3 = live(self.p2)
            self.p2 = new_p2

    def dispatch(self, cycle):
        now = cycle.now

        # Move the FMAs in D4 before their stamps are written
        # Lanes that the flush drops in D4 are gone from the stage already, so they are not counted.
        self.move_fmas(self.stages["d4"] or [], now - 1)

        # D4 bank choice, NRB write, table and scoreboard
        for lane, op in enumerate(self.stages["d4"] or []):
            if op is None:
                continue
            if op.writes_dest:
                cycle.dispatch_writes.append((op.uop.dest, op.dest_ready))
                cycle.scoreboard_clears.append(op.uop.dest)
                if op.kind == "load":
                    cycle.load_clears.append(op.uop.dest)
            if op.kind == "load":
                continue
            low, high = 2 * lane, 2 * lane + 1
            bank_index = high if cycle.bank_free[high] > cycle.bank_free[low] else low
            bank = self.banks[bank_index]
            free = [index for index, entry in enumerate(bank) if entry is None]
            if not free:
                raise ProtocolError(f"bank {bank_index} full at dispatch in cycle {now}")
            op.bank, op.index = bank_index, free[0]
            bank[free[0]] = Entry(op, op.predicted)
            cycle.progress = True

        if self.stages["d3"]:
            self.predict(self.stages["d3"], now)
        if self.stages["d2"]:
            self.resolve(self.stages["d2"], now)

    def rename(self, cycle):
        arriving = None
        if self.next_group < len(self.groups):
            candidate = self.groups[self.next_group]
            if not any(candidate):
                self.next_group += 1
            elif self.stall:
                self.counters["stall_cycles"] += 1
            else:
                arriving = candidate
                for op in candidate:
                    if op is not None:
                        op.accept = cycle.now
                        self.counters["accepted"] += 1
                self.next_group += 1
                cycle.progress = True
        self.stages = {"d1": arriving, "d2": self.stages["d1"], "d3": self.stages["d2"],
                       "d4": self.stages["d3"]}
        self.stall = any(
            cycle.bank_free[2 * lane] + cycle.bank_free[2 * lane + 1] - cycle.d_counts[lane] < STALL_MARGIN
            for lane in range(LANES))

    def write_tables(self, cycle):
        for tag, stamp in cycle.recovery_writes[:RECOVERY_WRITES]:
            self.table[tag] = stamp
        for tag, stamp in cycle.dispatch_writes:
            self.table[tag] = stamp
        for pipe in cycle.cancels:
            self.scoreboard[cycle.wake2[pipe]] = False
            self.late[cycle.wake2[pipe]] = True
        for tag in cycle.late_tags:
            self.late[tag] = True

        # Wake after the marks, because a wakeup clears the mark set in its own cycle
        for tag in cycle.wb_set:
            self.scoreboard[tag] = True
            self.late[tag] = False
        for tag in cycle.wakes.values():
            self.scoreboard[tag] = True
            self.late[tag] = False

        # Clear last, because a destination dispatched in this cycle was reallocated
        for tag in cycle.scoreboard_clears:
            self.scoreboard[tag] = False
            self.late[tag] = False

        # Mark load destinations until their first wakeup
        woken = cycle.wb_set | set(cycle.wakes.values())
        for tag in woken | set(cycle.scoreboard_clears):
            self.unwoken[tag] = False
        for tag in cycle.load_clears:
            self.unwoken[tag] = True

        # Mark the registers that landing parked refiles name, and report their wakeups
        # A wakeup in the landing cycle counts too. LSU wakeups count from flops a cycle later, so the marks that they
        # clear are kept until then.
        landing = {tag for tag, none in self.parking if not none}
        reported = cycle.wb_set | self.lsu_woken_last
        cycle.awaited_woken = any(self.awaited[tag] or tag in landing for tag in reported)
        for tag in landing:
            self.awaited[tag] = True
        for tag in reported | set(cycle.scoreboard_clears):
            self.awaited[tag] = False
        self.lsu_woken_last = set(cycle.wakes.values())

    def unpark(self, cycle):
        now = cycle.now

        # Wake every parked entry on the flops of the last cycle
        # An entry whose refile lands in this cycle or was chosen in it stays parked.
        if self.awaited_woken or self.race:
            for bank in self.banks:
                for entry in bank:
                    if entry is not None and entry.parked_from is not None and entry.parked_from < now:
                        entry.parked_from = None
                        entry.due = True

        # Compare landing refiles with the wakeups of their choice cycle
        self.race = any(none or tag in self.choice_wakes for tag, none in self.parking)
        self.awaited_woken = cycle.awaited_woken
        self.choice_wakes = cycle.wb_set | set(cycle.wakes.values())
        self.parking = cycle.parking

    def clock_edge(self, cycle):
        for bank in self.banks:
            for index, entry in enumerate(bank):
                if entry is not None and entry.dead:
                    bank[index] = None
        for index, carrier in enumerate(self.window):
            if carrier is not None and carrier.dead:
                self.window[index] = None
        self.wake_history[cycle.now] = dict(cycle.wakes)
        self.wake_history.pop(cycle.now - CANCEL_DELAY - 1, None)
        self.refiled_destinations = cycle.refiled_destinations
        self.flush_age = self.flush_inputs.get(cycle.now)
        self.track_occupancy()
        self.now += 1

    # Prediction

    def resolve(self, group, now):
        older_groups = [self.stages["d3"], self.stages["d4"]]
        for lane, op in enumerate(group):
            if op is None:
                continue
            refs = []
            for source in op.valid_sources():
                tag = op.uop.sources[source]
                refs.append(self.find_producer(tag, group[:lane], older_groups, now))
            op.source_refs = refs

    def find_producer(self, tag, older_lanes, older_groups, now):
        for producer in reversed(older_lanes):
            if producer is not None and producer.writes_dest and producer.uop.dest == tag:
                return producer
        for group in older_groups:
            if not group:
                continue
            for producer in reversed(group):
                if producer is not None and producer.writes_dest and producer.uop.dest == tag:
                    return producer
        return max(self.table[tag], now)

    def predict(self, group, now):
        config = self.config
        in_d4 = self.stages["d4"] or []
        for op in group:
            if op is None:
                continue
            if op.kind == "load":
                op.dest_ready = now + config.load_hit
                self.schedule_load(op, now)
                continue
            issue = now + ISSUE_LEAD

            # Take a producer in D4 as it was before its move, the others as filed
            for ref in op.source_refs:
                if not isinstance(ref, Op):
                    ready = ref
                elif ref in in_d4:
                    ready = ref.dest_ready - ref.move
                else:
                    ready = ref.dest_ready
                issue = max(issue, ready)
            if op.kind == "div":
                issue = max(issue, self.divider_free)
            issue = self.clamp(issue, now)
            op.predicted = issue
            if op.latency is not None:
                op.dest_ready = self.clamp(issue + op.latency, now)
            if op.kind == "div":
                self.divider_free = self.clamp(issue + op.latency, now)

    def clamp(self, stamp, now):
        return min(stamp, now + MAX_AHEAD)

    # Move each FMA by the calendar of earlier groups, then file the whole group
    # Every move is chosen before any lane is filed, because the lanes of one group do not see each other.
    def move_fmas(self, group, d3_now):
        fmas = [op for op in group if op is not None and op.kind == "fma"]
        for op in fmas:
            op.move = self.fma_move(op.predicted, op.dest_ready, d3_now)
        for op in fmas:
            op.predicted += op.move
            op.dest_ready += op.move
            self.fma_issues[op.predicted] = min(self.fma_issues.get(op.predicted, 0) + 1, FMA_PORTS)
            self.fma_writebacks[op.dest_ready] = min(self.fma_writebacks.get(op.dest_ready, 0) + 1, FMA_PORTS)

    # Keep an FMA ready more than MOVE_LIMIT cycles ahead in place, so that a moved stamp stays within MAX_AHEAD
    def fma_move(self, issue, ready, d3_now):
        if ready - d3_now > MOVE_LIMIT:
            return 0
        for move in range(FMA_MOVES):
            if self.fma_issues.get(issue + move, 0) < FMA_PORTS and \
                    self.fma_writebacks.get(ready + move, 0) < FMA_PORTS:
                return move
        return 0

    # Promotion and window helpers

    def lookup(self, carrier, cycle):
        now = cycle.now
        op = carrier.op
        carrier.ready = [False, False, False]
        carrier.wakes = [None, None, None]
        carrier.late = [False, False, False]
        carrier.load = [False, False, False]
        for source in op.valid_sources():
            tag = op.uop.sources[source]
            carrier.late[source] = self.late[tag]
            carrier.load[source] = self.unwoken[tag]
            if not self.scoreboard[tag]:
                continue
            carrier.ready[source] = True
            for age in (1, 2):
                for pipe, wake_tag in self.wake_history.get(now - age, {}).items():
                    if wake_tag == tag:
                        carrier.wakes[source] = (pipe, now - age)
        self.wake(carrier, cycle, apply_cancel=True)

    def wake(self, carrier, cycle, apply_cancel=False):
        op = carrier.op
        for source in op.valid_sources():
            tag = op.uop.sources[source]
            wake = carrier.wakes[source]
            if apply_cancel and wake is not None and wake[1] == cycle.now - CANCEL_DELAY \
                    and wake[0] in cycle.cancels:
                carrier.ready[source] = False
                carrier.wakes[source] = None
                carrier.late[source] = True

            # Mark sources refiled in this cycle in P2 and P3, ready or not
            if apply_cancel and tag in cycle.late_tags:
                carrier.late[source] = True
            if tag in cycle.wb_set:
                carrier.ready[source] = True
            for pipe, wake_tag in cycle.wakes.items():
                if wake_tag == tag:
                    carrier.ready[source] = True
                    carrier.wakes[source] = (pipe, cycle.now)

    # Spare an entry in its first cycle in the window, so that a wakeup one cycle after its arrival keeps it there
    def stale(self, carrier, cycle):
        if carrier.written is None or cycle.now == carrier.written + 1:
            return False
        woken = cycle.wb_set | set(cycle.wakes.values())
        return any((carrier.late[source] or self.press and carrier.load[source]) and not carrier.ready[source]
                   and carrier.op.uop.sources[source] not in woken
                   for source in carrier.op.valid_sources())

    # Name the first late or load source that is not ready
    # With none left, source 2's field is named, but the scoreboard marks nothing.
    def awaited_source(self, carrier):
        sources = carrier.op.uop.sources
        for source in carrier.op.valid_sources():
            if not carrier.ready[source] and (carrier.late[source] or carrier.load[source]):
                return sources[source], False
        return sources[2], True

    def issue_port(self, op):
        kind = op.kind
        if kind == "fma":
            port = self.fma_toggle
            self.fma_toggle ^= 1
            op.port = port
            return port
        if kind in ("div", "std"):
            op.port = PORT_STD
            return PORT_STD
        op.port = 2
        return 2

    # Recovery helpers

    def flush(self, flush_age):
        progress = False

        def drop(op):
            nonlocal progress
            if op.flushed is None and op.issue is None and younger(op.uop.age, flush_age):
                op.flushed = self.now
                self.counters["flushed"] += 1
                progress = True
                return True
            return False

        for name, group in self.stages.items():
            if group:
                self.stages[name] = [None if op is not None and drop(op) else op for op in group]
        for bank in self.banks:
            for entry in bank:
                if entry is not None and not entry.dead and (entry.op.flushed is not None or drop(entry.op)):
                    entry.dead = True
        for lanes in (self.p2, self.p3, self.window, self.grants):
            for carrier in lanes:
                if carrier is not None and carrier.op.flushed is not None:
                    carrier.dead = True
        for cycle, wakes in list(self.lsu_wakes.items()):
            for pipe, tag in list(wakes.items()):
                owner = self.wake_owner.get((cycle, pipe))
                if owner is not None and younger(owner.uop.age, flush_age):
                    del wakes[pipe]
                    self.lsu_cancels.get(cycle + CANCEL_DELAY, set()).discard(pipe)
        return progress

    def schedule_load(self, op, now):
        config = self.config
        script = self.lsu_script.get((op.group, op.lane), "hit")
        if script == "hit":
            events = [(config.load_hit - 1, None, False)]
        elif script == "miss":
            events = [(config.load_hit - 1, None, True),
                      (config.load_hit - 1 + CANCEL_DELAY + config.load_miss - 1, None, False)]
        else:
            events = list(script)
        for delay, pipe, cancelled in events:
            cycle = now + delay
            while True:
                taken = self.lsu_wakes.setdefault(cycle, {})
                choices = [pipe] if pipe is not None else list(range(LOAD_PIPES))
                free = [choice for choice in choices if choice not in taken]
                if free:
                    break
                if pipe is not None:
                    raise ProtocolError(f"two wakeups on load pipe {pipe} in cycle {cycle}")
                cycle += 1
            taken[free[0]] = op.uop.dest
            self.wake_owner[(cycle, free[0])] = op
            if cancelled:
                self.lsu_cancels.setdefault(cycle + CANCEL_DELAY, set()).add(free[0])

    def track_occupancy(self):
        filled = sum(carrier is not None for carrier in self.window)
        self.occupancy["window"] = max(self.occupancy["window"], filled)
        for pair in range(BANKS // 2):
            used = sum(entry is not None for bank in self.banks[2 * pair:2 * pair + 2] for entry in bank)
            self.occupancy["pair"][pair] = max(self.occupancy["pair"][pair], used)


def simulate(groups, config=None, lsu=None, flushes=(), max_cycles=None):
    return Scheduler(groups, config, lsu, flushes).run(max_cycles)
