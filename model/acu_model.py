#!/usr/bin/env python3
"""Reference model of the Agnomen-ACU as seen at its ports and registers.

It decides each address (footprint, illegal bursts, context, lowest matching
slot, default and deny actions, AxPROT rewrite), keeps the quarantine counts
of the final revision, builds syndrome words, and states the ordering rules
that decide when a passed transaction or a local response may leave.
Run it alone to check the model against the cases worked out by hand.
"""

import sys
from collections import deque, namedtuple

# Decision and cause codes
PASS, BLOCK, FAULT = 0, 1, 2
CAUSE_NONE = 0
CAUSE_ILLEGAL = 1
CAUSE_CONTEXT = 2
CAUSE_DENIED = 3
CAUSE_DEFAULT = 4
CAUSE_QUARANTINE = 5
CAUSE_WLAST = 6
COUNTED_CAUSES = (CAUSE_ILLEGAL, CAUSE_CONTEXT, CAUSE_DENIED, CAUSE_DEFAULT)
NO_SLOT = 15

FIXED, INCR, WRAP = 0, 1, 2
RESP_OKAY, RESP_SLVERR = 0, 2

# Limits at the ports
MAX_PASSED_PER_ID = 31
MAX_LOCAL_PER_ID = 3
READ_STORE_DEPTH = 4
WRITE_STORE_DEPTH = 8
SYNDROME_DEPTH = 8

# Register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_LOCK = 0x0008
REG_STAGE = 0x000C
REG_QCLEAR = 0x0010
REG_IRQ_ENABLE = 0x0014
REG_SYND_POP = 0x0018
REG_SYND_ADDR = 0x0020
REG_SYND_INFO = 0x0024


def context_address(stream):
    return 0x4000 + 4 * stream


def region_address(stream, slot):
    return 0x8000 + 0x80 * stream + 8 * slot


Decision = namedtuple("Decision", "action cause slot prot")


def align(address, size):
    return address - (address % size)


def footprint(addr, length, size, burst):
    """First and last byte of a burst; the last is kept in 33 bits."""
    n = 1 << size
    beats = length + 1
    if burst == FIXED:
        return addr, align(addr, n) + n - 1
    if burst == WRAP:
        first = align(addr, beats * n)
        return first, first + beats * n - 1
    return addr, align(addr, n) + beats * n - 1


def illegal_burst(addr, length, size, burst):
    if burst == 3:
        return True
    if size > 3:
        return True
    if burst == WRAP:
        if length not in (1, 3, 7, 15):
            return True
        if addr % (1 << size):
            return True
    if burst == FIXED and length > 15:
        return True
    first, last = footprint(addr, length, size, burst)
    return (last >> 12) != (first >> 12)


def context_fields(word):
    return {
        "enable": word & 0x3FFF,
        "default": (word >> 16) & 3,
        "secure": (word >> 18) & 1,
        "valid": (word >> 31) & 1,
    }


def region_fields(word):
    return {
        "base": (word >> 28) & 0xFFFFF,
        "limit": (word >> 8) & 0xFFFFF,
        "read": (word >> 7) & 1,
        "write": (word >> 6) & 1,
        "privileged": (word >> 5) & 1,
        "secure": (word >> 4) & 1,
        "fault": (word >> 3) & 1,
    }


def context_word(valid=1, enable=0, default=0, secure=0, other=0):
    return (valid << 31) | (secure << 18) | (default << 16) | (enable & 0x3FFF) | other


def region_word(base, limit, read=0, write=0, privileged=0, secure=0,
                fault=0, reserved=0):
    return ((base & 0xFFFFF) << 28) | ((limit & 0xFFFFF) << 8) | (read << 7) \
        | (write << 6) | (privileged << 5) | (secure << 4) | (fault << 3) \
        | (reserved & 7)


def rewrite_prot(prot, secure):
    return (prot & 0b101) | (0 if secure else 0b010)


class Acu:
    """Contexts, region words and quarantine counts of one block."""

    def __init__(self, slots=10, quarantine=False):
        assert 10 <= slots <= 14
        self.slots = slots
        self.quarantine = quarantine
        self.contexts = [0] * 256
        self.regions = [[0] * 16 for _ in range(256)]
        self.counts = [0] * 256

    def reset_core(self):
        """rst_n: contexts scrubbed invalid, counts cleared, regions kept."""
        self.contexts = [0] * 256
        self.counts = [0] * 256

    def write_context(self, stream, word):
        self.contexts[stream] = word & 0xFFFFFFFF

    def write_region(self, stream, slot, word):
        if slot >= self.slots:
            raise ValueError("slot %d is not implemented" % slot)
        self.regions[stream][slot] = word & 0xFFFFFFFFFFFF

    def qclear(self, stream):
        if self.quarantine:
            self.counts[stream] = 0

    def quarantined(self, stream):
        return self.quarantine and self.counts[stream] == 3

    def check(self, write, addr, length, size, burst, prot, stream):
        """Decision by the rules alone, without touching the counts."""
        if self.quarantined(stream):
            return Decision(FAULT, CAUSE_QUARANTINE, NO_SLOT, prot)
        if illegal_burst(addr, length, size, burst):
            return Decision(FAULT, CAUSE_ILLEGAL, NO_SLOT, prot)
        context = context_fields(self.contexts[stream])
        if not context["valid"]:
            return Decision(FAULT, CAUSE_CONTEXT, NO_SLOT, prot)
        first, last = footprint(addr, length, size, burst)
        first_granule = first >> 12
        last_granule = last >> 12
        for slot in range(self.slots):
            if not (context["enable"] >> slot) & 1:
                continue
            region = region_fields(self.regions[stream][slot])
            if not region["base"] <= first_granule <= region["limit"]:
                continue
            if not region["base"] <= last_granule <= region["limit"]:
                continue
            allowed = region["write"] if write else region["read"]
            if allowed and (not region["privileged"] or prot & 1):
                return Decision(PASS, CAUSE_NONE, slot,
                                rewrite_prot(prot, region["secure"]))
            if region["fault"]:
                return Decision(FAULT, CAUSE_DENIED, slot, prot)
            return Decision(BLOCK, CAUSE_NONE, slot, prot)
        if context["default"] == 0:
            return Decision(PASS, CAUSE_NONE, NO_SLOT,
                            rewrite_prot(prot, context["secure"]))
        if context["default"] == 1:
            return Decision(BLOCK, CAUSE_NONE, NO_SLOT, prot)
        return Decision(FAULT, CAUSE_DEFAULT, NO_SLOT, prot)

    def decide(self, write, addr, length, size, burst, prot, stream):
        """Decision in walk order; a counted fault adds to the stream's count."""
        decision = self.check(write, addr, length, size, burst, prot, stream)
        if self.quarantine and decision.cause in COUNTED_CAUSES:
            self.counts[stream] = min(3, self.counts[stream] + 1)
        return decision


def lookup_cycle(admit_cycle):
    """Walk entry looks a check's fault count up in E1, the cycle after it admits it."""
    return admit_cycle + 1


def sees_clear(admit_cycle, clear_cycle):
    """A clear sets the count at the end of its own cycle, so only later lookups see it."""
    return lookup_cycle(admit_cycle) > clear_cycle


def syndrome_words(addr, stream, axi_id, write, cause, slot):
    """SYND_ADDR and SYND_INFO of one waiting syndrome."""
    info = (1 << 31) | ((slot & 15) << 20) | ((cause & 7) << 16) \
        | ((write & 1) << 14) | ((axi_id & 63) << 8) | (stream & 255)
    return addr & 0xFFFFFFFF, info


def local_read_beats(length):
    return length + 1


def response_code(decision):
    return RESP_SLVERR if decision.action == FAULT else RESP_OKAY


class OrderTracker:
    """When a decided transaction of one direction may leave E4.

    A passed transaction needs no open local response of its ID and fewer
    than 31 unanswered passed ones; a local response needs no unanswered
    passed transaction of its ID, fewer than 3 open local ones of the ID and
    a free place in the direction's local store (4 reads, 8 writes). The
    first that cannot leave holds every later one of its direction.
    """

    def __init__(self, store_depth):
        self.store_depth = store_depth
        self.passed = [0] * 64
        self.local = [0] * 64
        self.stored = 0
        self.queue = deque()

    def can_leave(self, axi_id, action):
        if action == PASS:
            return self.local[axi_id] == 0 and self.passed[axi_id] < MAX_PASSED_PER_ID
        return (self.passed[axi_id] == 0 and self.local[axi_id] < MAX_LOCAL_PER_ID
                and self.stored < self.store_depth)

    def decide(self, axi_id, action):
        self.queue.append((axi_id, action))

    def step(self):
        """Let queued transactions leave in order; returns those that left."""
        left = []
        while self.queue and self.can_leave(*self.queue[0]):
            axi_id, action = self.queue.popleft()
            if action == PASS:
                self.passed[axi_id] += 1
            else:
                self.local[axi_id] += 1
                self.stored += 1
            left.append((axi_id, action))
        return left

    def answered(self, axi_id, action):
        """The last beat of a response has passed the upstream multiplexer."""
        if action == PASS:
            assert self.passed[axi_id] > 0
            self.passed[axi_id] -= 1
        else:
            assert self.local[axi_id] > 0
            self.local[axi_id] -= 1
            self.stored -= 1


class ResponseOrder:
    """Checks upstream responses against the order of their addresses."""

    def __init__(self):
        self.expected = {}
        self.previous_source = None
        self.previous_last = True

    def accept(self, write, axi_id, tag):
        self.expected.setdefault((write, axi_id), deque()).append(tag)

    def respond(self, write, axi_id, tag):
        queue = self.expected.get((write, axi_id))
        if not queue or queue[0] != tag:
            raise AssertionError("response %r of ID %d out of order" % (tag, axi_id))
        queue.popleft()

    def read_beat(self, source, last):
        """The R channel changes between downstream and local only after RLAST."""
        if self.previous_source is not None and source != self.previous_source \
                and not self.previous_last:
            raise AssertionError("R changed source inside a burst")
        self.previous_source = source
        self.previous_last = last


def self_test():
    # R1: a burst that crosses into a protected page faults as illegal
    acu = Acu()
    acu.write_context(0x20, context_word(enable=0b11, default=0))
    acu.write_region(0x20, 0, region_word(0x20001, 0x20001, fault=1))
    acu.write_region(0x20, 1, region_word(0x20000, 0x2000F, read=1, write=1))
    assert acu.check(1, 0x20000FC0, 15, 3, INCR, 0, 0x20) == \
        Decision(FAULT, CAUSE_ILLEGAL, NO_SLOT, 0)
    acu.write_context(0x20, context_word(enable=0b01, default=0))
    assert acu.check(1, 0x20000FC0, 15, 3, INCR, 0, 0x20).cause == CAUSE_ILLEGAL
    assert acu.check(1, 0x20000F80, 15, 3, INCR, 0, 0x20).action == PASS

    # AxBURST 3 is illegal even inside an allowed page
    acu.write_context(0x22, context_word(enable=1))
    acu.write_region(0x22, 0, region_word(0x10, 0x10, read=1, write=1))
    assert acu.check(0, 0x10FF8, 15, 3, 3, 0, 0x22).cause == CAUSE_ILLEGAL
    assert acu.check(0, 0x10F80, 15, 3, INCR, 0, 0x22).action == PASS

    # footprints and the 4 GB edge
    assert footprint(0x1003, 3, 2, WRAP) == (0x1000, 0x100F)
    assert footprint(0x1005, 0, 3, INCR) == (0x1005, 0x1007)
    assert footprint(0x1005, 7, 2, FIXED) == (0x1005, 0x1007)
    assert illegal_burst(0xFFFFFFF8, 1, 3, INCR)
    assert not illegal_burst(0xFFFFFFF8, 15, 3, FIXED)
    assert not illegal_burst(0xFFFFFFC0, 7, 3, WRAP)
    assert illegal_burst(0x1004, 3, 3, WRAP)
    assert illegal_burst(0x1000, 2, 3, WRAP)
    assert illegal_burst(0x1000, 16, 3, FIXED)
    assert illegal_burst(0x1000, 0, 4, INCR)
    assert not illegal_burst(0x1F00, 31, 3, INCR)
    assert illegal_burst(0x1F08, 31, 3, INCR)

    # lowest slot, privileged-only, secure rewrite, defaults
    acu = Acu()
    acu.write_context(5, context_word(enable=0b111, default=1, secure=1))
    acu.write_region(5, 0, region_word(0x100, 0x100, read=1, privileged=1, fault=1))
    acu.write_region(5, 1, region_word(0x100, 0x1FF, read=1, write=1, secure=1))
    acu.write_region(5, 2, region_word(0x300, 0x200))
    assert acu.check(0, 0x100000, 0, 2, INCR, 0b000, 5) == \
        Decision(FAULT, CAUSE_DENIED, 0, 0)
    assert acu.check(0, 0x100000, 0, 2, INCR, 0b011, 5) == \
        Decision(PASS, CAUSE_NONE, 0, 0b011)
    assert acu.check(1, 0x101000, 0, 2, INCR, 0b000, 5) == \
        Decision(PASS, CAUSE_NONE, 1, 0b000)
    assert acu.check(1, 0x250000, 0, 2, INCR, 0b000, 5) == \
        Decision(BLOCK, CAUSE_NONE, NO_SLOT, 0)
    acu.write_context(5, context_word(enable=0, default=0, secure=0))
    assert acu.check(0, 0x100000, 0, 2, INCR, 0b100, 5).prot == 0b110
    acu.write_context(5, context_word(enable=0, default=3))
    assert acu.check(0, 0x100000, 0, 2, INCR, 0, 5).cause == CAUSE_DEFAULT
    acu.write_context(5, context_word(valid=0, enable=0b111))
    assert acu.check(0, 0x100000, 0, 2, INCR, 0, 5).cause == CAUSE_CONTEXT
    acu.write_context(6, context_word(enable=1 << 12, default=1))
    assert acu.check(0, 0x100000, 0, 2, INCR, 0, 6).action == BLOCK

    # quarantine: three counted faults, saturation, clear
    acu = Acu(quarantine=True)
    acu.write_context(9, context_word(enable=0, default=0))
    for _ in range(3):
        assert acu.decide(0, 0x1000, 0, 4, INCR, 0, 9).cause == CAUSE_ILLEGAL
    for _ in range(20):
        assert acu.decide(0, 0x1000, 0, 2, INCR, 0, 9).cause == CAUSE_QUARANTINE
    assert acu.counts[9] == 3
    acu.qclear(9)
    assert acu.decide(0, 0x1000, 0, 2, INCR, 0, 9).action == PASS
    # a clear against walk entry: the check is admitted one cycle before the
    # clear's cycle, in it, and one cycle after it
    for offset, cause in ((-1, CAUSE_QUARANTINE), (0, CAUSE_NONE), (1, CAUSE_NONE)):
        acu = Acu(quarantine=True)
        acu.write_context(9, context_word(enable=0, default=0))
        for _ in range(3):
            acu.decide(0, 0x1000, 0, 4, INCR, 0, 9)
        clear_cycle = 100
        if sees_clear(clear_cycle + offset, clear_cycle):
            acu.qclear(9)
        assert acu.decide(0, 0x1000, 0, 2, INCR, 0, 9).cause == cause
        acu.qclear(9)
        assert acu.counts[9] == 0
    base = Acu(quarantine=False)
    base.write_context(9, context_word(enable=0, default=0))
    for _ in range(5):
        base.decide(0, 0x1000, 0, 4, INCR, 0, 9)
    assert base.decide(0, 0x1000, 0, 2, INCR, 0, 9).action == PASS

    # syndrome word
    assert syndrome_words(0x10FF8, 0x22, 5, 0, CAUSE_ILLEGAL, NO_SLOT) == \
        (0x10FF8, 0x80F10522)

    # ordering: a local response waits for the passed one of its ID
    order = OrderTracker(READ_STORE_DEPTH)
    order.decide(4, PASS)
    order.decide(4, BLOCK)
    order.decide(5, PASS)
    assert order.step() == [(4, PASS)]
    order.answered(4, PASS)
    assert order.step() == [(4, BLOCK), (5, PASS)]
    for axi_id in range(8):
        order.decide(axi_id + 8, FAULT)
    assert len(order.step()) == 3
    write_order = OrderTracker(WRITE_STORE_DEPTH)
    for axi_id in range(10):
        write_order.decide(axi_id, BLOCK)
    assert len(write_order.step()) == 8
    responses = ResponseOrder()
    responses.accept(0, 3, "a")
    responses.accept(0, 3, "b")
    responses.respond(0, 3, "a")
    responses.read_beat("downstream", True)
    responses.read_beat("local", False)
    try:
        responses.read_beat("downstream", True)
    except AssertionError:
        pass
    else:
        raise AssertionError("source change inside a local burst not caught")
    return True


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
    sys.exit(0)
