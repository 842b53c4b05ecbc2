"""Reference model of the Orontes-TM behaviour seen at the ports and registers."""

MASK24 = (1 << 24) - 1
# The committed refill fills C and then E, so it saturates above CBS + EBS
COMMITTED_REFILL_MAX = (1 << 25) - 1
LEND_REFILL_MAX = (1 << 24) - 1
DELTA_MAX = (1 << 22) - 1

GREEN, YELLOW, RED = 0, 1, 2

DROP_RED, DROP_FULL, DROP_LIMIT, DROP_OFF = 0, 1, 2, 3

STORE_ENTRIES = 512

# Register addresses
REG_ID = 0x000
REG_STATUS = 0x004
REG_CAL_SHIFT = 0x008
REG_BANK_RATE = 0x009
REG_BANK_CAP = 0x00A
REG_BANK = 0x00B
REG_LEND_CTRL = 0x00C
REG_CLASS_THR = (0x010, 0x011, 0x012, 0x013)
REG_TBL_DATA = (0x020, 0x021, 0x022, 0x023)
REG_TBL_CMD = 0x024
REG_CNT_ACCEPTED = 0x030
REG_CNT_GREEN = 0x031
REG_CNT_YELLOW = 0x032
REG_CNT_RED = 0x033
REG_CNT_RELEASED = 0x034
REG_CNT_DROP_FULL = 0x035
REG_CNT_DROP_LIMIT = 0x036
REG_CNT_DROP_OFF = 0x037

ID_VALUE = 0x4F544D01

TABLE_POLICER, TABLE_RATE, TABLE_QUEUE, TABLE_TIME, TABLE_CALENDAR = 0, 1, 2, 3, 4


def descriptor(flow, length, handle=0, lend_class=0, color=0):
    return ((flow & 0x1FF) | (length & 0x3FFF) << 9 | (handle & 0x1FFFFF) << 23
            | (lend_class & 3) << 44 | (color & 3) << 46)


def float_rate(mantissa, exponent):
    assert 0 <= mantissa < 4096 and 0 <= exponent < 16
    return exponent << 12 | mantissa


def refill(elapsed, rate, limit):
    """Refill in 1/256 byte for `elapsed` cycles at a 16-bit floating rate."""
    mantissa = rate & 0xFFF
    exponent = rate >> 12
    product = (elapsed & MASK24) * mantissa
    if exponent >= 14:
        units = product << (exponent - 14)
    else:
        units = product >> (14 - exponent)
    return min(units, limit)


class Profile:
    def __init__(self, cbs=0, ebs=0, cir=0, eir=0, aware=False, enable=False):
        self.cbs = cbs
        self.ebs = ebs
        self.cir = cir
        self.eir = eir
        self.aware = aware
        self.enable = enable

    def copy(self):
        return Profile(self.cbs, self.ebs, self.cir, self.eir, self.aware, self.enable)

    def word(self, committed=0, excess=0, last=0):
        """128-bit policer table word with the given state fields."""
        value = committed & MASK24
        value |= (self.cbs & 0xFF) << 24
        value |= (excess & MASK24) << 32
        value |= (self.ebs & 0xFF) << 56
        value |= (last & MASK24) << 64
        value |= (self.cbs >> 8 & 3) << 88
        value |= (self.ebs >> 8 & 3) << 90
        value |= int(self.aware) << 92
        value |= int(self.enable) << 93
        value |= (self.cir & 0xFFFF) << 96
        value |= (self.eir & 0xFFFF) << 112
        return value

    @staticmethod
    def from_word(value):
        cbs = (value >> 24 & 0xFF) | (value >> 88 & 3) << 8
        ebs = (value >> 56 & 0xFF) | (value >> 90 & 3) << 8
        return Profile(cbs, ebs, value >> 96 & 0xFFFF, value >> 112 & 0xFFFF,
                       bool(value >> 92 & 1), bool(value >> 93 & 1))


class FlowState:
    """Committed and excess tokens in 1/256 byte, and the last arrival time."""

    def __init__(self, committed=0, excess=0, last=0):
        self.committed = committed
        self.excess = excess
        self.last = last


def bucket_refill(state, profile, now, may_lend):
    elapsed = (now - state.last) & MASK24
    committed_refill = refill(elapsed, profile.cir, COMMITTED_REFILL_MAX)
    lend_refill = refill(elapsed, profile.eir, LEND_REFILL_MAX)
    cbs = profile.cbs * 64 * 256
    ebs = profile.ebs * 64 * 256
    filled = state.committed + committed_refill
    if filled >= cbs:
        state.excess = min(state.excess + filled - cbs, ebs)
        state.committed = cbs
    elif may_lend:
        state.committed = min(filled + lend_refill, cbs)
    else:
        state.committed = filled
    state.last = now & MASK24


def mark(state, profile, length, pre_color):
    """srTCM marking after the refill. Returns the color and debits the buckets."""
    units = length * 256
    if pre_color == 3:
        pre_color = RED
    if not profile.aware or pre_color == GREEN:
        if state.committed >= units:
            state.committed -= units
            return GREEN
        if state.excess >= units:
            state.excess -= units
            return YELLOW
        return RED
    if pre_color == YELLOW and state.excess >= units:
        state.excess -= units
        return YELLOW
    return RED


def police(state, profile, now, length, pre_color, may_lend):
    """One arrival. Returns (color, drop_reason or None) and updates `state`."""
    if not profile.enable:
        return pre_color, DROP_OFF
    bucket_refill(state, profile, now, may_lend)
    color = mark(state, profile, length, pre_color)
    return color, DROP_RED if color == RED else None


class TokenBank:
    """Token bank in 1/256 byte, stepped once a clk cycle."""

    def __init__(self, rate=0, cap=0, value=0):
        self.rate = rate
        self.cap = cap * 256
        self.value = value
        self.history = {}

    def step(self, cycle, debit=None):
        if debit is None:
            self.value = min(self.value + self.rate, self.cap)
        else:
            earlier, length = debit
            value = earlier - length * 256 + 2 * self.rate
            self.value = max(min(value, self.cap), -self.cap)
        self.history[cycle] = self.value


def threshold_value(register):
    value = register & MASK24
    return value - (1 << 24) if value & 0x800000 else value


BANK_LESS_FLOOR = -(1 << 31)


def may_lend(bank_value, threshold_register, length=0, strict=False):
    """Lending decision on the bank in 1/256 byte.

    With `strict` (the lending revision's LEND_CTRL bit of the class) the bank
    less the descriptor's length must stay above the threshold. The bank less
    length is limited at -2^31 as the hardware keeps it.
    """
    if strict:
        bank_value = max(bank_value - length * 256, BANK_LESS_FLOOR)
    return (bank_value >> 8) > threshold_value(threshold_register)


# Shaper rules

def rate_word(committed, maximum, exponent, first=7, second=7):
    assert committed < 2048 and maximum < 2048 and exponent < 16
    return committed | maximum << 11 | exponent << 22 | first << 26 | second << 29


def inverse_mantissa(word, count):
    committed = word & 0x7FF
    maximum = word >> 11 & 0x7FF
    first = 1 << (word >> 26 & 7)
    second = 1 << (word >> 29 & 7)
    if count < first:
        return committed
    if count < second:
        return (committed + maximum) >> 1
    return maximum


def departure_delta(word, length, count):
    """Departure step in 1/8 cycle for a head of `length` bytes in a queue of `count`."""
    mantissa = inverse_mantissa(word, count)
    exponent = word >> 22 & 0xF
    return min((length * mantissa << exponent) >> 11, DELTA_MAX)


def queue_limit(code):
    return 4 << code


def queue_record(head=0, tail=0, count=0, scheduled=0, limit=7):
    return head | tail << 9 | count << 18 | scheduled << 28 | limit << 29


class QueueFlow:
    """Departure times of one flow's heads, in 1/8 cycle."""

    def __init__(self, word):
        self.word = word

    def backlog_departures(self, lengths, start):
        """Departure times of a burst that is queued before its first release."""
        times = []
        count = len(lengths)
        time = start * 8 + departure_delta(self.word, lengths[0], 1)
        times.append(time)
        for index in range(1, count):
            remaining = count - index
            time += departure_delta(self.word, lengths[index], remaining)
            times.append(time)
        return times


class Store:
    """Queue limits and the common descriptor store, for drop prediction."""

    def __init__(self, entries=STORE_ENTRIES):
        self.free = entries
        self.count = {}
        self.limit = {}

    def set_limit(self, flow, code):
        self.limit[flow] = queue_limit(code)

    def enqueue(self, flow):
        count = self.count.get(flow, 0)
        if count >= self.limit.get(flow, queue_limit(7)):
            return DROP_LIMIT
        if self.free == 0:
            return DROP_FULL
        self.free -= 1
        self.count[flow] = count + 1
        return None
