# ===========================================================================
# nhe_ref.py : reference model of the next-hop engine
# ===========================================================================

import heapq
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes and encodings
# ---------------------------------------------------------------------------

LEVEL1    = 1
LEVEL2    = 2
ADJACENCY = 3
TABLES    = (LEVEL1, LEVEL2, ADJACENCY)

ENTRIES = {LEVEL1: 1024, LEVEL2: 512, ADJACENCY: 512}

STATUS_OK    = 0
STATUS_DROP  = 1
STATUS_ERROR = 2

CLEAN         = "clean"
CORRECTED     = "corrected"
UNCORRECTABLE = "uncorrectable"

SLICES      = 4
MAX_MEMBERS = 6
MAX_ECMP    = 4
QUEUE_DEPTH = 4
HARD_SLOTS  = 4
HARD_WINDOW = 1024
DRAIN_MIN   = 17
LIVE_DELAY  = 2
COUNTER_MAX = 0xFFFF

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

REG_ID         = 0x0000
REG_CONFIG     = 0x0004
REG_STATUS     = 0x0008
REG_CONTROL    = 0x000C
REG_DATA       = (0x0010, 0x0014, 0x0018, 0x001C)
REG_CMD        = 0x0020
REG_DRAIN      = 0x0024
REG_RDATA      = (0x0030, 0x0034, 0x0038, 0x003C)
REG_RSTAT      = 0x0040
REG_LIVE_SET   = 0x0050
REG_INJ_CTRL   = 0x0060
REG_INJ_ENTRY  = 0x0064
REG_HARD_LOG   = 0x0070
REG_MUNC_LOG   = 0x0074
REG_CNT_CORR   = 0x0080
REG_CNT_UNCORR = 0x0084
REG_CNT_REPAIR = 0x0088
REG_CNT_DROP   = 0x008C
REG_CNT_HARD   = 0x0090
REG_CNT_MUNC   = 0x0094
REG_LIVE_WORD  = 0x0400

ID_VALUE = 0x4E484501

COUNTERS = (REG_CNT_CORR, REG_CNT_UNCORR, REG_CNT_REPAIR,
            REG_CNT_DROP, REG_CNT_HARD, REG_CNT_MUNC)

DATA_MASKS      = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0x00FFFFFF)
CMD_MASK        = 0x03FF0013
INJ_CTRL_MASK   = 0x007FFF7F
INJ_ENTRY_MASK  = 0x03FF0003

# ---------------------------------------------------------------------------
# SEC-DED code
# ---------------------------------------------------------------------------


def hamming_positions(count):
    positions = []
    candidate = 3
    while len(positions) < count:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


class SecDed:

    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.width = data_bits + check_bits + 1
        self.data_mask = (1 << data_bits) - 1
        self.positions = hamming_positions(data_bits)
        if self.positions[-1] != (1 << check_bits) - 1:
            raise ValueError("code does not use every syndrome")
        self.bit_at = {position: bit for bit, position in enumerate(self.positions)}
        self.check_masks = []
        for check in range(check_bits):
            mask = 0
            for bit, position in enumerate(self.positions):
                if position >> check & 1:
                    mask |= 1 << bit
            self.check_masks.append(mask)

    def checks(self, data):
        value = 0
        for check, mask in enumerate(self.check_masks):
            value |= ((data & mask).bit_count() & 1) << check
        return value

    def encode(self, data):
        data &= self.data_mask
        word = data | self.checks(data) << self.data_bits
        parity = word.bit_count() & 1
        return word | parity << (self.width - 1)

    def decode(self, word):
        word &= (1 << self.width) - 1
        data = word & self.data_mask
        stored = word >> self.data_bits & ((1 << self.check_bits) - 1)
        syndrome = self.checks(data) ^ stored
        parity = word.bit_count() & 1

        if parity == 0 and syndrome == 0:
            return data, CLEAN
        if parity == 0:
            return data, UNCORRECTABLE
        if syndrome & (syndrome - 1) == 0:
            return data, CORRECTED
        return data ^ 1 << self.bit_at[syndrome], CORRECTED


CODES = {
    LEVEL1:    SecDed(120, 7),
    LEVEL2:    SecDed(57, 6),
    ADJACENCY: SecDed(26, 5),
}

# ---------------------------------------------------------------------------
# Word formats
# ---------------------------------------------------------------------------


@dataclass(frozen=True)
class Member:
    pointer: int
    group: int


@dataclass
class PathList:
    members: list
    member_count: int
    primary_count: int

    def pack(self):
        data = 0
        for index, member in enumerate(self.members[:MAX_MEMBERS]):
            data |= (member.pointer & 0x1FF) << 19 * index
            data |= (member.group & 0x3FF) << 19 * index + 9
        data |= (self.member_count & 7) << 114
        data |= (self.primary_count & 7) << 117
        return data

    @classmethod
    def unpack(cls, data):
        members = []
        for index in range(MAX_MEMBERS):
            field_bits = data >> 19 * index
            members.append(Member(field_bits & 0x1FF, field_bits >> 9 & 0x3FF))
        return cls(members, data >> 114 & 7, data >> 117 & 7)


@dataclass
class EcmpList:
    pointers: list
    count: int

    def pack(self):
        data = 0
        for index, pointer in enumerate(self.pointers[:MAX_ECMP]):
            data |= (pointer & 0x1FF) << 9 * index
        return data | (self.count & 7) << 36

    @classmethod
    def unpack(cls, data):
        pointers = [data >> 9 * index & 0x1FF for index in range(MAX_ECMP)]
        return cls(pointers, data >> 36 & 7)


# ---------------------------------------------------------------------------
# Lookup resolution
# ---------------------------------------------------------------------------


@dataclass(frozen=True)
class Report:
    table: int
    entry: int
    uncorrectable: bool


@dataclass
class Result:
    status: int
    adj: int
    tag: int
    reports: list = field(default_factory=list)


class Tables:

    def __init__(self):
        self.words = {table: [0] * ENTRIES[table] for table in TABLES}


def pick(hash_byte, count):
    return (hash_byte & 0xFF) * count >> 8


def is_live(live, live_groups, group):
    return live >> (group % live_groups) & 1 == 1


def resolve(tables, live, live_groups, pointer, hash_value, tag=0):
    reports = []

    def read(table, entry):
        data, outcome = CODES[table].decode(tables.words[table][entry])
        if outcome != CLEAN:
            reports.append(Report(table, entry, outcome == UNCORRECTABLE))
        return data, outcome

    def finish(status, adj=0):
        return Result(status, adj, tag & 0xFFF, reports)

    # Level 1
    entry = pointer & 0x3FF
    data, outcome = read(LEVEL1, entry)
    if outcome == UNCORRECTABLE:
        return finish(STATUS_ERROR)
    path = PathList.unpack(data)
    if (path.member_count == 0 or path.member_count > MAX_MEMBERS
            or path.primary_count > path.member_count):
        return finish(STATUS_DROP)

    # Member selection
    primaries = path.members[:path.primary_count]
    backups = path.members[path.primary_count:path.member_count]
    candidates = [m for m in primaries if is_live(live, live_groups, m.group)]
    if not candidates:
        candidates = [m for m in backups if is_live(live, live_groups, m.group)]
    if not candidates:
        return finish(STATUS_DROP)
    chosen = candidates[pick(hash_value, len(candidates))]

    # Level 2
    data, outcome = read(LEVEL2, chosen.pointer)
    if outcome == UNCORRECTABLE:
        return finish(STATUS_ERROR)
    ecmp = EcmpList.unpack(data)
    if ecmp.count == 0 or ecmp.count > MAX_ECMP:
        return finish(STATUS_DROP)
    adjacency_pointer = ecmp.pointers[pick(hash_value >> 8, ecmp.count)]

    # Adjacency
    data, outcome = read(ADJACENCY, adjacency_pointer)
    if outcome == UNCORRECTABLE:
        return finish(STATUS_ERROR)
    return finish(STATUS_OK, data)


# ---------------------------------------------------------------------------
# Engine with registers, sequencer and error collector
# ---------------------------------------------------------------------------


@dataclass
class Timing:
    # Internal latencies that the ports do not show. The defaults follow the
    # pipeline ranks and only move the error collector's windows.
    start_to_bubble: int = 3
    landing: dict = field(default_factory=lambda: {LEVEL1: 1, LEVEL2: 7, ADJACENCY: 11})
    report: dict = field(default_factory=lambda: {LEVEL1: 8, LEVEL2: 14, ADJACENCY: 18})


@dataclass
class Transfer:
    address: int
    value: int
    write: bool
    issued: int
    ack: int = None
    rdata: int = 0
    aborted: bool = False


@dataclass
class Operation:
    table: int
    entry: int
    data: int = 0
    transfer: Transfer = None


def table_index(table, entry):
    return entry & (0x3FF if table == LEVEL1 else 0x1FF)


class Engine:

    def __init__(self, live_groups=1024, timing=None):
        if live_groups not in (512, 1024):
            raise ValueError("LIVE_GROUPS must be 512 or 1024")
        self.live_groups = live_groups
        self.timing = timing or Timing()
        if self.timing.start_to_bubble < 1:
            raise ValueError("a bubble needs at least one cycle of notice")
        self.now = 0
        self.transfer = None
        self.reset()

    # -----------------------------------------------------------------------
    # Reset and time
    # -----------------------------------------------------------------------

    def reset(self):
        cut = self.transfer if self.transfer and self.transfer.ack is None else None

        self.master = Tables()
        self.slices = [Tables() for _ in range(SLICES)]
        self.master_live = 0
        self.slice_live = 0
        self.effects = []
        self.effect_order = 0
        self.bubbles = set()
        self.live_events = {}
        self.live_pending = None
        self.transfer = None

        self.software = None
        self.queue = []
        self.running = None
        self.running_end = self.now
        self.next_start = self.now
        self.last_was_repair = False

        self.arrivals = {}
        self.held = [None] * SLICES
        self.round_robin = 0
        self.lost = [False] * SLICES
        self.watch = {}
        self.hard = []

        self.data = [0] * 4
        self.cmd = 0
        self.drain = DRAIN_MIN
        self.rdata = [0] * 4
        self.rstat = 0
        self.inj_ctrl = 0
        self.inj_entry = 0
        self.hard_log = 0
        self.munc_log = 0
        self.counters = {address: 0 for address in COUNTERS}

        # A transfer cut by the reset is carried out against the reset state.
        if cut is not None:
            self.transfer = cut
            self._execute(cut)

    def run(self, cycle):
        if cycle < self.now:
            raise ValueError(f"cycle {cycle} is already past (now {self.now})")
        while self.now < cycle:
            self._process(self.now)
            self.now += 1

    def _schedule(self, cycle, action):
        heapq.heappush(self.effects, (cycle, self.effect_order, action))
        self.effect_order += 1

    def _settle(self, cycle):
        while self.effects and self.effects[0][0] <= cycle:
            heapq.heappop(self.effects)[2]()

    def _process(self, cycle):
        self._settle(cycle)
        self._liveness(cycle)
        self._collect(cycle)
        self._sequence(cycle)

    # -----------------------------------------------------------------------
    # Lookups
    # -----------------------------------------------------------------------

    def ready(self, cycle):
        return cycle not in self.bubbles

    def lookup(self, slice_index, cycle, pointer, hash_value, tag=0):
        self.run(cycle)
        self._settle(cycle)
        if not self.ready(cycle):
            return None
        result = resolve(self.slices[slice_index], self.slice_live,
                         self.live_groups, pointer, hash_value, tag)
        for report in result.reports:
            arrival = cycle + self.timing.report[report.table]
            self.arrivals.setdefault(arrival, {}).setdefault(slice_index, []).append(report)
        return result

    # -----------------------------------------------------------------------
    # Liveness
    # -----------------------------------------------------------------------

    def live_event(self, cycle, group, up):
        if cycle < self.now:
            raise ValueError(f"cycle {cycle} is already past (now {self.now})")
        if cycle in self.live_events:
            raise ValueError(f"second liveness event in cycle {cycle}")
        self.live_events[cycle] = (group & 0x3FF, bool(up))

    def _liveness(self, cycle):
        event = self.live_events.pop(cycle, None)
        if event is not None:
            self._apply_live(cycle, *event)
        elif self.live_pending is not None:
            group, up, transfer = self.live_pending
            self.live_pending = None
            self._apply_live(cycle, group, up)
            transfer.ack = cycle

    def _apply_live(self, cycle, group, up):
        bit = 1 << (group % self.live_groups)

        def update(vector):
            return vector | bit if up else vector & ~bit

        self.master_live = update(self.master_live)

        def broadcast():
            self.slice_live = update(self.slice_live)

        self._schedule(cycle + LIVE_DELAY, broadcast)

    # -----------------------------------------------------------------------
    # Register port
    # -----------------------------------------------------------------------

    def busy_port(self, cycle):
        if self.transfer is None:
            return False
        return self.transfer.ack is None or cycle <= self.transfer.ack

    def reg_write(self, cycle, address, value):
        return self._begin(cycle, address, value, True)

    def reg_read(self, cycle, address):
        return self._begin(cycle, address, 0, False)

    def reg_reset(self):
        # The core side completes what it started but never acknowledges it.
        if self.transfer is not None and self.transfer.ack is None:
            self.transfer.aborted = True
        self.transfer = None

    def wait(self, transfer, limit=1_000_000):
        stop = self.now + limit
        while transfer.ack is None or self.now <= transfer.ack:
            if transfer.aborted:
                raise RuntimeError("transfer was aborted")
            if self.now >= stop:
                raise RuntimeError("transfer never acknowledged")
            self.run(self.now + 1)
        return transfer.ack

    def _begin(self, cycle, address, value, write):
        self.run(cycle)
        if self.busy_port(cycle):
            raise RuntimeError("register port already carries a transfer")
        transfer = Transfer(address & 0xFFFC, value & 0xFFFFFFFF, write, cycle)
        self.transfer = transfer
        self._execute(transfer)
        return transfer

    def _execute(self, transfer):
        cycle = self.now
        if not transfer.write:
            transfer.rdata = self._read(transfer.address)
            transfer.ack = cycle
            return

        address = transfer.address
        value = transfer.value
        if address in REG_DATA:
            index = REG_DATA.index(address)
            self.data[index] = value & DATA_MASKS[index]
        elif address == REG_CMD:
            self.cmd = value & CMD_MASK
            self._command(transfer)
            return
        elif address == REG_CONTROL:
            if value & 1:
                self.lost = [False] * SLICES
        elif address == REG_DRAIN:
            self.drain = max(value & 0xFF, DRAIN_MIN)
        elif address == REG_LIVE_SET:
            self.live_pending = (value & 0x3FF, bool(value >> 16 & 1), transfer)
            return
        elif address == REG_INJ_CTRL:
            self.inj_ctrl = value & INJ_CTRL_MASK
        elif address == REG_INJ_ENTRY:
            self.inj_entry = value & INJ_ENTRY_MASK
        elif address in COUNTERS:
            self.counters[address] = 0
        transfer.ack = cycle

    def _read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONFIG:
            return self.live_groups
        if address == REG_STATUS:
            lost = sum(1 << index for index in range(SLICES) if self.lost[index])
            return 1 | int(self.sequencer_busy()) << 1 | lost << 2
        if address in REG_DATA:
            return self.data[REG_DATA.index(address)]
        if address == REG_CMD:
            return self.cmd
        if address == REG_DRAIN:
            return self.drain
        if address in REG_RDATA:
            return self.rdata[REG_RDATA.index(address)]
        if address == REG_RSTAT:
            return self.rstat
        if address == REG_INJ_CTRL:
            return self.inj_ctrl
        if address == REG_INJ_ENTRY:
            return self.inj_entry
        if address == REG_HARD_LOG:
            return self.hard_log
        if address == REG_MUNC_LOG:
            return self.munc_log
        if address in COUNTERS:
            return self.counters[address]
        if REG_LIVE_WORD <= address < REG_LIVE_WORD + 128:
            word = (address - REG_LIVE_WORD) >> 2
            return self.master_live >> 32 * word & 0xFFFFFFFF
        return 0

    def _command(self, transfer):
        table = self.cmd & 3
        if table == 0:
            transfer.ack = self.now
            return
        entry = table_index(table, self.cmd >> 16)

        # Readback from the master copy
        if self.cmd >> 4 & 1:
            data, outcome = CODES[table].decode(self.master.words[table][entry])
            for index in range(4):
                self.rdata[index] = data >> 32 * index & 0xFFFFFFFF
            self.rstat = {CLEAN: 0, CORRECTED: 1, UNCORRECTABLE: 2}[outcome]
            transfer.ack = self.now
            return

        staged = sum(word << 32 * index for index, word in enumerate(self.data))
        self.software = Operation(table, entry, staged & CODES[table].data_mask, transfer)

    # -----------------------------------------------------------------------
    # Convenience transfers
    # -----------------------------------------------------------------------

    def _next_free(self):
        if self.transfer is not None and self.transfer.ack is not None:
            return max(self.now, self.transfer.ack + 1)
        return self.now

    def write(self, address, value):
        return self.wait(self.reg_write(self._next_free(), address, value))

    def read(self, address):
        transfer = self.reg_read(self._next_free(), address)
        self.wait(transfer)
        return transfer.rdata

    def write_entry(self, table, entry, data):
        for index in range(4):
            self.write(REG_DATA[index], data >> 32 * index & 0xFFFFFFFF)
        return self.write(REG_CMD, table | (entry & 0x3FF) << 16)

    def read_entry(self, table, entry):
        self.write(REG_CMD, table | 1 << 4 | (entry & 0x3FF) << 16)
        data = sum(self.read(REG_RDATA[index]) << 32 * index for index in range(4))
        return data, self.read(REG_RSTAT)

    def set_live(self, group, up):
        return self.write(REG_LIVE_SET, (group & 0x3FF) | int(up) << 16)

    # -----------------------------------------------------------------------
    # Sequencer
    # -----------------------------------------------------------------------

    def sequencer_busy(self):
        return (self.software is not None or bool(self.queue)
                or self.now < self.next_start)

    def _sequence(self, cycle):
        if cycle < self.next_start:
            return
        repair = bool(self.queue) and (self.software is None or not self.last_was_repair)
        if repair:
            self.last_was_repair = True
            self._repair(self.queue.pop(0), cycle)
        elif self.software is not None:
            operation = self.software
            self.software = None
            self.last_was_repair = False
            self._software_write(operation, cycle)

    def _injection(self, table, entry, software):
        control = self.inj_ctrl
        armed = software and control & 1
        target = self.inj_entry & 3
        persistent = (control >> 1 & 1 and target == table
                      and table_index(table, self.inj_entry >> 16) == entry)
        if not (armed or persistent):
            return 0, False, 0
        if armed:
            self.inj_ctrl &= ~1

        # Bit A and bit B at one position invert that bit once
        width = CODES[table].width
        flips = 0
        bit_a = control >> 8 & 0x7F
        if bit_a < width:
            flips |= 1 << bit_a
        bit_b = control >> 16 & 0x7F
        if control >> 15 & 1 and bit_b < width:
            flips |= 1 << bit_b
        return flips, bool(control >> 2 & 1), control >> 3 & 0xF

    def _store(self, table, entry, word, software, cycle):
        flips, master, slice_mask = self._injection(table, entry, software)
        bubble = cycle + self.timing.start_to_bubble
        self.bubbles.add(bubble)

        self.master.words[table][entry] = word ^ flips if master else word
        for index in range(SLICES):
            stored = word ^ flips if slice_mask >> index & 1 else word

            def land(copy=self.slices[index], value=stored):
                copy.words[table][entry] = value

            self._schedule(bubble + 1, land)

        landing = bubble + self.timing.landing[table]
        self.next_start = landing + self.drain
        return landing

    def _software_write(self, operation, cycle):
        key = (operation.table, operation.entry)
        if key in self.hard:
            self.hard.remove(key)
        word = CODES[operation.table].encode(operation.data)
        landing = self._store(operation.table, operation.entry, word, True, cycle)
        if not operation.transfer.aborted:
            operation.transfer.ack = landing

    def _repair(self, key, cycle):
        table, entry = key
        data, outcome = CODES[table].decode(self.master.words[table][entry])

        # An uncorrectable master word writes nothing and is watched at once.
        if outcome == UNCORRECTABLE:
            self._count(REG_CNT_MUNC)
            self.munc_log = 1 << 31 | table << 24 | entry
            end = cycle + 1
        else:
            landing = self._store(table, entry, CODES[table].encode(data), False, cycle)
            self._count(REG_CNT_REPAIR)
            end = landing + self.drain

        self.running = key
        self.running_end = end
        self.watch[key] = (end, end + HARD_WINDOW)

    # -----------------------------------------------------------------------
    # Error collector
    # -----------------------------------------------------------------------

    def _count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    def _collect(self, cycle):
        # A slice whose held report has not yet been taken loses its new one.
        arrivals = self.arrivals.pop(cycle, {})
        for index in range(SLICES):
            reports = sorted(arrivals.get(index, []), key=lambda report: report.table)
            if not reports:
                continue
            if self.held[index] is None:
                self.held[index] = reports.pop(0)
            if reports:
                self.lost[index] = True

        for offset in range(SLICES):
            index = (self.round_robin + offset) % SLICES
            if self.held[index] is not None:
                report = self.held[index]
                self.held[index] = None
                self.round_robin = (index + 1) % SLICES
                self._take(report, cycle)
                break

    def _take(self, report, cycle):
        key = (report.table, report.entry)
        self._count(REG_CNT_UNCORR if report.uncorrectable else REG_CNT_CORR)

        running = self.running == key and cycle < self.running_end
        if key in self.hard or key in self.queue or running:
            self._count(REG_CNT_DROP)
            return

        # The report that marks an entry hard is not repaired. A fifth hard
        # entry is counted but not held, so its later reports repair it again.
        window = self.watch.get(key)
        if window is not None and window[0] <= cycle < window[1]:
            del self.watch[key]
            self._count(REG_CNT_HARD)
            if len(self.hard) < HARD_SLOTS:
                self.hard.append(key)
                self.hard_log = 1 << 31 | report.table << 24 | report.entry
            return

        if len(self.queue) >= QUEUE_DEPTH:
            self._count(REG_CNT_DROP)
            return
        self.queue.append(key)
