# =============================================================================
# isq_model.py
# Cycle model of the scheduler at the isq_top ports
# =============================================================================
"""Reference model of isq_top on clk, with a transaction model of isq_csr.

Usage::

    from isq_model import Top, Checker
    top = Top(entries=20)
    checker = Checker(entries=20)
    for cycle, (rst_n, disp_valid, disp_op) in enumerate(stimulus):
        out = top.step(rst_n, disp_valid, disp_op)
        checker.observe(cycle, rst_n, disp_valid, disp_op, out)
    checker.finish()

disp_op is a list of six 88-bit words, and every call of step() is one clk
cycle. model/gen_cases.py drives the model with a rename model and writes the
directed traces of tests/cases/.
"""

from dataclasses import dataclass
from typing import NamedTuple

# -----------------------------------------------------------------------------
# Sizes and fields
# -----------------------------------------------------------------------------

ENTRIES = 20
SLICES = 8
LANES = 6
TAG_W = 8
CTL_W = 24
OP_W = 88
WR_OP_W = 85
ISS_OP_W = 49
COUNTERS = 6

OP_CTL_LSB = 0
OP_DEST_LSB = 24
OP_SRC0_LSB = 32
OP_SRC1_LSB = 40
OP_GP0A_LSB = 48
OP_GP0B_LSB = 56
OP_GP1A_LSB = 64
OP_GP1B_LSB = 72
OP_PORT_LSB = 80
OP_LAT_LSB = 83
OP_SRC_RDY_LSB = 85
OP_DEST_VLD_BIT = 87

ISS_CTL_LSB = 0
ISS_DEST_LSB = 24
ISS_SRC0_LSB = 32
ISS_SRC1_LSB = 40
ISS_DEST_VLD_BIT = 48

TAG_MASK = (1 << TAG_W) - 1
CTL_MASK = (1 << CTL_W) - 1

# Lane cycle wanted by a select in cycle c, as an offset from c, by lat field
LANE_OFFSET = (1, 1, 2, 3)


class CheckError(AssertionError):
    pass


def expect(condition, message):
    # Raised explicitly so that python -O cannot drop a check.
    if not condition:
        raise CheckError(message)


# -----------------------------------------------------------------------------
# Op formats
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Op:
    ctl: int = 0
    dest: int = 0
    src: tuple = (0, 0)
    gp: tuple = ((0, 0), (0, 0))
    port: int = 0
    lat: int = 0
    src_rdy: tuple = (1, 1)
    dest_vld: int = 1

    @property
    def latency(self):
        return self.lat + 1

    def pack(self):
        word = (self.ctl & CTL_MASK) << OP_CTL_LSB
        word |= self.dest << OP_DEST_LSB
        word |= self.src[0] << OP_SRC0_LSB
        word |= self.src[1] << OP_SRC1_LSB
        word |= self.gp[0][0] << OP_GP0A_LSB
        word |= self.gp[0][1] << OP_GP0B_LSB
        word |= self.gp[1][0] << OP_GP1A_LSB
        word |= self.gp[1][1] << OP_GP1B_LSB
        word |= self.port << OP_PORT_LSB
        word |= self.lat << OP_LAT_LSB
        word |= self.src_rdy[0] << OP_SRC_RDY_LSB
        word |= self.src_rdy[1] << (OP_SRC_RDY_LSB + 1)
        word |= self.dest_vld << OP_DEST_VLD_BIT
        return word

    @classmethod
    def unpack(cls, word):
        def tag(lsb):
            return (word >> lsb) & TAG_MASK

        return cls(
            ctl=(word >> OP_CTL_LSB) & CTL_MASK,
            dest=tag(OP_DEST_LSB),
            src=(tag(OP_SRC0_LSB), tag(OP_SRC1_LSB)),
            gp=((tag(OP_GP0A_LSB), tag(OP_GP0B_LSB)),
                (tag(OP_GP1A_LSB), tag(OP_GP1B_LSB))),
            port=(word >> OP_PORT_LSB) & 0x7,
            lat=(word >> OP_LAT_LSB) & 0x3,
            src_rdy=((word >> OP_SRC_RDY_LSB) & 1,
                     (word >> (OP_SRC_RDY_LSB + 1)) & 1),
            dest_vld=(word >> OP_DEST_VLD_BIT) & 1,
        )

    def issue_word(self):
        word = (self.ctl & CTL_MASK) << ISS_CTL_LSB
        word |= self.dest << ISS_DEST_LSB
        word |= self.src[0] << ISS_SRC0_LSB
        word |= self.src[1] << ISS_SRC1_LSB
        word |= self.dest_vld << ISS_DEST_VLD_BIT
        return word


class Lane(NamedTuple):
    valid: int = 0
    cancel: int = 0
    tag: int = 0


IDLE = Lane()


def parent_match(bus, tag):
    return any(lane.valid and lane.tag == tag for lane in bus)


def confirm_match(bus, tag):
    return any(lane.valid and not lane.cancel and lane.tag == tag
               for lane in bus)


# -----------------------------------------------------------------------------
# Entry
# -----------------------------------------------------------------------------

class Entry:

    def __init__(self, op=None):
        self.valid = False
        self.op = op
        self.age = 0
        self.ready = [bool(op and op.src_rdy[n]) for n in (0, 1)]
        self.seen = [[False, False], [False, False]]
        self.window = [0, 0]

    def write(self, flight, age, bus):
        # An op keeps the matches and the window of its cycles in flight.
        flight.watch(bus)
        self.valid = True
        self.op = flight.op
        self.age = age
        self.ready = list(flight.ready)
        self.seen = [list(pair) for pair in flight.seen]
        self.window = list(flight.window)

    def speculative(self, n, early_en):
        return early_en and not self.ready[n] and self.window[n] > 0

    def requesting(self, early_en):
        return self.valid and all(self.ready[n] or self.speculative(n, early_en)
                                  for n in (0, 1))

    def watch(self, bus):
        for n in (0, 1):
            if parent_match(bus, self.op.src[n]):
                self.ready[n] = True

            # speculative window opens after the later grandparent
            both_before = all(self.seen[n])
            for k in (0, 1):
                if parent_match(bus, self.op.gp[n][k]):
                    self.seen[n][k] = True
            if all(self.seen[n]) and not both_before:
                self.window[n] = 2
            elif self.window[n]:
                self.window[n] -= 1


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

@dataclass
class SelectRegister:
    valid: bool = False
    index: int = 0
    op: Op = None
    slot: int = None
    confirm_ok: bool = False


class Slice:

    def __init__(self, number, entries=ENTRIES):
        self.number = number
        self.size = entries
        self.entries = [Entry() for _ in range(entries)]
        self.in_reset = True
        self.reset_state()

    def reset_state(self):
        for entry in self.entries:
            entry.valid = False
        self.select = SelectRegister()
        self.owner = [None, None, None]
        self.owed = self.size
        self.next_age = 0

    # -------------------------------------------------------------------------
    # Cycle: values derived from the registers
    # -------------------------------------------------------------------------

    def evaluate(self, early_en):
        select = self.select
        self.confirmed = select.valid and select.confirm_ok
        self.squashed = select.valid and not select.confirm_ok

        # squash releases the lane cycle at once
        owner = list(self.owner)
        if self.squashed and select.slot is not None:
            owner[select.slot] = None

        # lane driver
        if owner[0] is not None:
            self.lane = owner[0]
        elif self.squashed:
            self.lane = Lane(0, 1, select.op.dest)
        else:
            self.lane = IDLE

        # The credit comes from the owed count register, so a select confirmed
        # in cycle c+1 is returned on credit in cycle c+2 at the earliest.
        self.iss_valid = int(self.confirmed)
        self.iss_op = select.op.issue_word() if select.valid else 0
        self.credit = int(self.owed > 0 and not self.in_reset)
        self.empty = not any(entry.valid for entry in self.entries)

        # oldest requesting entry wins
        confirming = select.index if self.confirmed else None
        requests = [index for index, entry in enumerate(self.entries)
                    if entry.requesting(early_en) and index != confirming]
        self.winner = min(requests, key=lambda index: self.entries[index].age,
                          default=None)

        # An op without dest_vld broadcasts nothing, so it owns no lane cycle.
        self.winner_slot = None
        if self.winner is not None and self.entries[self.winner].op.dest_vld:
            want = LANE_OFFSET[self.entries[self.winner].op.lat]
            free = [offset for offset in range(want, 4)
                    if offset == 3 or owner[offset] is None]
            expect(free, f"slice {self.number}: no free lane cycle")
            self.winner_slot = free[0]
        self.owner_now = owner

    # -------------------------------------------------------------------------
    # Edge: next state
    # -------------------------------------------------------------------------

    def clock(self, bus, writes, early_en, reset_in):
        if self.in_reset:
            self.reset_state()
            self.in_reset = reset_in
            return

        # confirm check of this cycle's select
        winner = None
        confirm_ok = True
        if self.winner is not None:
            winner = self.entries[self.winner]
            for n in (0, 1):
                if winner.speculative(n, early_en):
                    confirm_ok = confirm_ok and confirm_match(bus, winner.op.src[n])

        # entries free in this cycle take the writes
        free = [index for index, entry in enumerate(self.entries)
                if not entry.valid]

        # wakeup and release
        for index, entry in enumerate(self.entries):
            if not entry.valid:
                continue
            if self.confirmed and index == self.select.index:
                entry.valid = False
                continue
            entry.watch(bus)

        # select register
        if winner is not None:
            slot = None if self.winner_slot is None else self.winner_slot - 1
            self.select = SelectRegister(True, self.winner, winner.op, slot,
                                         confirm_ok)
        else:
            self.select = SelectRegister()

        # lane ownership
        owner = self.owner_now[1:] + [None]
        if self.winner_slot is not None:
            op = winner.op
            owner[self.winner_slot - 1] = Lane(1, int(op.lat > 0), op.dest)
        self.owner = owner

        # write ports, port 0 older
        for flight in writes:
            if flight is None:
                continue
            expect(free, f"slice {self.number}: write with no free entry")
            self.entries[free.pop(0)].write(flight, self.next_age, bus)
            self.next_age += 1

        self.owed += int(self.confirmed) - self.credit
        self.in_reset = reset_in


# -----------------------------------------------------------------------------
# Registers (transaction level)
# -----------------------------------------------------------------------------

ID_VALUE = 0x49535101
CTRL_RESET = 0x1
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_COUNTERS = (0x010, 0x014, 0x018, 0x01C, 0x020, 0x024)
COUNTER_NAMES = ("CYCLES", "DISPATCHED", "ISSUED", "BROADCASTS", "CANCELS",
                 "IDLE_CYCLES")


class Registers:

    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.ctrl = CTRL_RESET
        self.counters = [0] * COUNTERS
        self.core_reset = True

    @property
    def early_en(self):
        return self.ctrl & 0x1

    def fabric_reset(self):
        self.ctrl = CTRL_RESET

    def write(self, address, data):
        word = address & 0xFFC
        if word in ADDR_COUNTERS and self.core_reset:
            return "ERROR"
        if word == ADDR_CTRL:
            self.ctrl = data & 0x7
        return "OKAY"

    def read(self, address):
        word = address & 0xFFC
        if word == ADDR_ID:
            return ID_VALUE, "OKAY"
        if word == ADDR_CTRL:
            return self.ctrl, "OKAY"
        if word == ADDR_STATUS:
            return int(self.core_reset) | (self.entries << 8), "OKAY"
        if word in ADDR_COUNTERS:
            if self.core_reset:
                return 0, "ERROR"
            return self.counters[ADDR_COUNTERS.index(word)], "OKAY"
        return 0, "OKAY"

    def count(self, events, core_reset):
        self.core_reset = core_reset
        count_en = self.ctrl & 0x2
        count_clear = self.ctrl & 0x4
        if core_reset or count_clear:
            self.counters = [0] * COUNTERS
        elif count_en:
            self.counters = [(value + event) & 0xFFFFFFFF
                             for value, event in zip(self.counters, events)]


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

@dataclass
class Outputs:
    cred_return: int
    wake_valid: int
    wake_tag: list
    iss_valid: int
    iss_op: list

    def exp_word(self):
        word = self.cred_return << 472
        word |= self.wake_valid << 464
        for slice_number, tag in enumerate(self.wake_tag):
            word |= tag << (400 + TAG_W * slice_number)
        word |= self.iss_valid << 392
        for slice_number, op in enumerate(self.iss_op):
            word |= op << (ISS_OP_W * slice_number)
        return word


def bits(values):
    return sum(int(bool(value)) << index for index, value in enumerate(values))


class Top:

    def __init__(self, entries=ENTRIES, registers=None):
        self.entries = entries
        self.registers = registers or Registers(entries)
        self.slices = [Slice(number, entries) for number in range(SLICES)]
        self.sync = [0, 0]
        self.cycle = 0
        self.squash_log = []
        self.reset_registers()

    def reset_registers(self):
        self.dispatch = [None] * LANES
        self.bus_history = [[IDLE] * SLICES, [IDLE] * SLICES]
        self.steer = [[None, None] for _ in range(SLICES)]
        self.iss_valid = [0] * SLICES
        self.iss_op = [0] * SLICES
        self.cred_return = [0] * SLICES

    def steering(self, bus):
        steer = [[None, None] for _ in range(SLICES)]
        buses = (self.bus_history[1], self.bus_history[0], bus)
        for op in self.dispatch:
            if op is None:
                continue
            ports = steer[op.port]
            expect(None in ports, f"more than two ops for slice {op.port}")

            # in-flight wakeup against the bus of u-1, u and u+1, oldest first
            flight = Entry(op)
            for lanes in buses:
                flight.watch(lanes)
            ports[ports.index(None)] = flight
        return steer

    def step(self, rst_n, disp_valid, disp_op):
        # Assertion of rst_n also passes the two synchronizer flops, so the
        # block keeps running for two cycles after rst_n falls.
        in_reset = not self.sync[1]
        early_en = self.registers.early_en

        # port outputs
        wake = self.bus_history[0]
        out = Outputs(
            cred_return=bits(self.cred_return),
            wake_valid=bits(lane.valid for lane in wake),
            wake_tag=[lane.tag if lane.valid else 0 for lane in wake],
            iss_valid=bits(self.iss_valid),
            iss_op=[op if valid else 0
                    for valid, op in zip(self.iss_valid, self.iss_op)],
        )

        # slices in this cycle
        for slice_unit in self.slices:
            slice_unit.evaluate(early_en)
        bus = [slice_unit.lane for slice_unit in self.slices]
        for number, slice_unit in enumerate(self.slices):
            if slice_unit.squashed and not slice_unit.in_reset:
                self.squash_log.append((self.cycle, number, slice_unit.select.op.dest))

        # event counts
        events = (
            int(not in_reset),
            sum(op is not None for op in self.dispatch),
            sum(slice_unit.iss_valid for slice_unit in self.slices),
            sum(lane.valid for lane in bus),
            sum(not lane.valid and lane.cancel for lane in bus),
            int(all(slice_unit.empty for slice_unit in self.slices)),
        )
        self.registers.count(events, in_reset)

        # edge
        for number, slice_unit in enumerate(self.slices):
            slice_unit.clock(bus, self.steer[number], early_en, in_reset)

        if in_reset:
            self.reset_registers()
        else:
            self.steer = self.steering(bus)
            self.dispatch = [Op.unpack(disp_op[lane]) if (disp_valid >> lane) & 1
                             else None for lane in range(LANES)]
            self.bus_history = [bus, self.bus_history[0]]
            self.iss_valid = [slice_unit.iss_valid for slice_unit in self.slices]
            self.iss_op = [slice_unit.iss_op for slice_unit in self.slices]
            self.cred_return = [slice_unit.credit for slice_unit in self.slices]

        self.sync = [int(rst_n), self.sync[0]]
        self.cycle += 1
        return out


# -----------------------------------------------------------------------------
# Port checker
# -----------------------------------------------------------------------------

@dataclass
class Record:
    seq: int
    presented: int
    slice: int
    op: Op
    producers: tuple
    issued: int = None
    woken: int = None
    dropped: bool = False


class Checker:

    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.records = []
        self.waiting = [[] for _ in range(SLICES)]
        self.last_dest = {}
        self.in_reset = True
        self.returned = [0] * SLICES
        self.issued = [0] * SLICES

    def observe(self, cycle, rst_n, disp_valid, disp_op, out):
        if not rst_n:
            self.in_reset = True
        elif self.in_reset:
            self.release()

        for number in range(SLICES):
            if (out.iss_valid >> number) & 1:
                self.issue(cycle, number, out.iss_op[number])
            if (out.wake_valid >> number) & 1:
                self.wake(cycle, number, out.wake_tag[number])
            if (out.cred_return >> number) & 1 and not self.in_reset:
                self.returned[number] += 1
            expect(self.returned[number] <= self.entries + self.issued[number],
                   f"cycle {cycle}: slice {number} returned more credits than owed")

        if not rst_n:
            return
        for lane in range(LANES):
            if (disp_valid >> lane) & 1:
                self.dispatch(cycle, Op.unpack(disp_op[lane]))

    def release(self):
        # Ops still in the block when the reset ends were flushed by it.
        self.in_reset = False
        for waiting in self.waiting:
            for record in waiting:
                record.dropped = True
            waiting.clear()

        # A broadcast still owed when the reset began is lost with the bus.
        for record in self.records:
            if record.op.dest_vld and record.woken is None:
                record.dropped = True
        self.last_dest = {}
        self.returned = [0] * SLICES
        self.issued = [0] * SLICES

    def dispatch(self, cycle, op):
        producers = tuple(None if op.src_rdy[n] else self.last_dest.get(op.src[n])
                          for n in (0, 1))
        for n in (0, 1):
            expect(op.src_rdy[n] or producers[n] is not None,
                   f"cycle {cycle}: source {n} of op {op.ctl:#x} has no producer")
        record = Record(len(self.records), cycle, op.port, op, producers)
        self.records.append(record)
        self.waiting[op.port].append(record)
        expect(len(self.waiting[op.port]) <= self.entries,
               f"cycle {cycle}: slice {op.port} holds more than {self.entries} ops")
        if op.dest_vld:
            self.last_dest[op.dest] = record

    def issue(self, cycle, number, word):
        waiting = self.waiting[number]
        matches = [record for record in waiting if record.op.issue_word() == word]
        expect(matches, f"cycle {cycle}: slice {number} issued an unknown op {word:#x}")
        record = matches[0]
        waiting.remove(record)
        record.issued = cycle
        self.issued[number] += 1
        expect(cycle >= record.presented + 5,
               f"cycle {cycle}: op {record.op.ctl:#x} issued before u+5")

        # dependency timing
        for producer in record.producers:
            if producer is None:
                continue
            expect(producer.issued is not None
                   and cycle >= producer.issued + producer.op.latency,
                   f"cycle {cycle}: op {record.op.ctl:#x} issued before its "
                   f"producer {producer.op.ctl:#x} was done")

        # oldest first
        for older in waiting:
            if older.seq > record.seq or older.presented > cycle - 5:
                continue
            available = all(producer is None
                            or (producer.woken is not None and producer.woken <= cycle - 2)
                            for producer in older.producers)
            expect(not available,
                   f"cycle {cycle}: slice {number} issued op {record.op.ctl:#x} "
                   f"while older ready op {older.op.ctl:#x} waits")

    def wake(self, cycle, number, tag):
        matches = [record for record in self.records
                   if record.op.dest_vld and record.op.dest == tag
                   and record.issued is not None and record.woken is None
                   and not record.dropped]
        expect(len(matches) == 1,
               f"cycle {cycle}: wake of tag {tag:#x} matches {len(matches)} ops")
        record = matches[0]
        expect(record.slice == number,
               f"cycle {cycle}: tag {tag:#x} woken on lane {number}")
        earliest = record.issued + max(0, record.op.latency - 2)
        expect(earliest <= cycle <= record.issued + 2,
               f"cycle {cycle}: tag {tag:#x} woken outside its lane window")
        record.woken = cycle

    def finish(self):
        for waiting in self.waiting:
            expect(not waiting, f"ops never issued: "
                   f"{[hex(record.op.ctl) for record in waiting]}")
        for record in self.records:
            if record.op.dest_vld and not record.dropped:
                expect(record.woken is not None,
                       f"tag of op {record.op.ctl:#x} never broadcast")
        for number in range(SLICES):
            expect(self.returned[number] == self.entries + self.issued[number],
                   f"slice {number} returned {self.returned[number]} credits, "
                   f"owed {self.entries + self.issued[number]}")
