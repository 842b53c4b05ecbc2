"""Writes the bench's directed cases into tests/cases/ (run from the repository root)."""

import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import orontes_model as m  # noqa: E402

OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Bench opcodes, one 192-bit word each:
# op[191:184] a[183:160] b[159:112] c[111:96] d[95:64] e[63:32] f[31:0]
OP_END, OP_REGW, OP_REGR, OP_RANGE, OP_SEND = 0x00, 0x01, 0x02, 0x03, 0x04
OP_WAIT, OP_MARK, OP_SYNC, OP_DRAIN, OP_SEQ = 0x05, 0x06, 0x07, 0x08, 0x09
OP_SEQCHK, OP_CNTCHK, OP_FREECHK, OP_WINDOW, OP_SHARECHK = 0x0A, 0x0B, 0x0C, 0x0D, 0x0E
OP_NOTE, OP_SAVE, OP_SENDN, OP_DELTA = 0x0F, 0x10, 0x12, 0x14
OP_SYNCNOW, OP_FIELD = 0x15, 0x16

FATE_RELEASE = 1
FATE_DROP = {reason: 2 << reason for reason in range(4)}
NO_LIMIT = 0xFFFF

# Rates used below
RATE_MAX = m.float_rate(4095, 15)          # 31.99 bytes per cycle
RATE_ZERO = 0


def bytes_per_cycle(value):
    """Exact X = 14 rate: `value` bytes per cycle in steps of 1/256."""
    mantissa = round(value * 256)
    assert mantissa * 1.0 == value * 256 and mantissa < 4096
    return m.float_rate(mantissa, 14)


def signed24(value):
    return value & 0xFFFFFF


class Case:
    def __init__(self, name):
        self.name = name
        self.words = []
        self.table_data = [0, 0, 0, 0]
        self.step = 0

    def op(self, code, a=0, b=0, c=0, d=0, e=0, f=0):
        word = (code << 184 | (a & 0xFFFFFF) << 160 | (b & (1 << 48) - 1) << 112
                | (c & 0xFFFF) << 96 | (d & 0xFFFFFFFF) << 64 | (e & 0xFFFFFFFF) << 32
                | (f & 0xFFFFFFFF))
        self.words.append(word)

    def note(self):
        self.step += 1
        self.op(OP_NOTE, d=self.step)

    def regw(self, address, data):
        self.op(OP_REGW, c=address, d=data)

    def regr(self, address, expect=0, mask=0xFFFFFFFF):
        self.op(OP_REGR, c=address, d=expect & mask, e=mask)

    def regrange(self, address, low, high):
        self.op(OP_RANGE, c=address, d=low, e=high)

    def table_write(self, table, index, value):
        for word in range(4 if table == m.TABLE_POLICER else 1):
            part = value >> (32 * word) & 0xFFFFFFFF
            if self.table_data[word] != part:
                self.regw(m.REG_TBL_DATA[word], part)
                self.table_data[word] = part
        self.regw(m.REG_TBL_CMD, 1 << 15 | table << 12 | index)

    def stage(self, value):
        for word in range(4):
            part = value >> (32 * word) & 0xFFFFFFFF
            if self.table_data[word] != part:
                self.regw(m.REG_TBL_DATA[word], part)
                self.table_data[word] = part

    def table_read(self, table, index, expect, mask):
        self.regw(m.REG_TBL_CMD, table << 12 | index)
        for word in range(4):
            part_mask = mask >> (32 * word) & 0xFFFFFFFF
            if part_mask:
                self.regr(m.REG_TBL_DATA[word], expect >> (32 * word), part_mask)
            self.table_data[word] = None

    def policer_write(self, flow, profile, junk_state=True):
        # State fields carry junk that a write must not store
        if junk_state:
            word = profile.word(0x00A5C3, 0x005A3C, 0x123456)
        else:
            word = profile.word()
        self.table_write(m.TABLE_POLICER, flow, word)

    def rate_write(self, flow, word):
        self.table_write(m.TABLE_RATE, flow, word)

    def limit_write(self, flow, code):
        # Only the limit code may change, so the other bits carry junk
        self.table_write(m.TABLE_QUEUE, flow, code << 29 | 0x0ABCDEF)

    def mark(self):
        self.op(OP_MARK)

    def sync(self, at):
        self.op(OP_SYNC, d=at)

    def wait(self, cycles):
        self.op(OP_WAIT, d=cycles)

    def drain(self, timeout=20000):
        self.op(OP_DRAIN, d=timeout)

    def send(self, stream, at, desc, fate, color=None, group=0, ref=False, offset=0,
             tol_low=0, tol_high=NO_LIMIT, min_latency=0, max_latency=0, exact=False,
             drop_latency=False, count=0, period=0):
        c = stream << 14 | fate << 9 | group
        if color is not None:
            c |= 1 << 8 | color << 6
        d = int(ref) << 31 | int(exact) << 30 | int(drop_latency) << 29 | (offset & 0xFFFFFF)
        e = tol_high << 16 | tol_low
        f = max_latency << 16 | min_latency
        if count:
            self.op(OP_SENDN, a=at, b=desc, c=c, d=count << 16 | period, e=e, f=0)
        else:
            self.op(OP_SEND, a=at, b=desc, c=c, d=d, e=e, f=f)

    def sequences(self, group, candidates):
        for sequence in candidates:
            assert len(sequence) <= 40
            low = sum(color << (2 * i) for i, color in enumerate(sequence[:24]))
            high = sum(color << (2 * i) for i, color in enumerate(sequence[24:]))
            self.op(OP_SEQ, b=low, c=group, d=high, e=len(sequence))

    def write(self):
        self.op(OP_END)
        path = os.path.join(OUT_DIR, self.name + ".hex")
        with open(path, "w") as stream:
            stream.write("// generated by model/make_cases.py\n")
            for word in self.words:
                stream.write("%048x\n" % word)
        return path


OPEN_PROFILE = m.Profile(cbs=1023, ebs=1023, cir=RATE_MAX, enable=True)


def lengths_color(sequence, profile, state, lend=False):
    """Colors of a timed sequence [(at, length, pre_color)] from `state`."""
    colors = []
    for at, length, pre_color in sequence:
        color, _ = m.police(state, profile, at, length, pre_color, lend)
        colors.append(color)
    return colors


# Policer run

def policer_case():
    case = Case("policer")
    case.note()

    # (flow, stream, class, test profile, [(gap in slots, length, pre-color)])
    zero = dict(cir=RATE_ZERO, eir=RATE_ZERO)
    runs = [
        (10, 0, 3, m.Profile(cbs=24, ebs=24, enable=True, **zero),
         [(0, 1536, 0), (1, 1536, 0), (1, 1536, 0)]),
        (11, 1, 2, m.Profile(cbs=24, ebs=24, enable=True, **zero),
         [(0, 1536, 0), (2, 1536, 0), (2, 1536, 0)]),
        (12, 2, 1, m.Profile(cbs=24, ebs=24, enable=True, **zero),
         [(0, 1536, 0), (3, 1536, 0), (3, 1536, 0)]),
        (13, 3, 0, m.Profile(cbs=24, ebs=24, enable=True, **zero),
         [(0, 1000, 0), (1, 600, 0), (1, 500, 0), (2, 1000, 0), (1, 36, 0),
          (3, 936, 0), (1, 1, 0), (2, 1, 0)]),
        (14, 0, 3, m.Profile(cbs=1, ebs=1, cir=bytes_per_cycle(1), enable=True),
         [(0, 64, 0), (1, 2, 0), (1, 3, 0), (1, 4, 0), (2, 4, 0), (1, 3, 0),
          (3, 7, 0), (1, 2, 0)]),
        (15, 1, 2, m.Profile(cbs=8, ebs=8, aware=True, enable=True, **zero),
         [(0, 256, 0), (1, 256, 1), (1, 10, 2), (2, 10, 3), (1, 200, 1), (3, 100, 1),
          (1, 100, 0), (1, 56, 1)]),
        (16, 2, 1, m.Profile(cbs=8, ebs=8, enable=True, **zero),
         [(0, 100, 2), (1, 100, 3), (2, 100, 1), (1, 412, 2), (1, 100, 0)]),
        (17, 3, 0, m.Profile(cbs=1, ebs=2, cir=bytes_per_cycle(1), enable=True),
         [(0, 64, 0), (1, 128, 0), (50, 64, 0), (1, 39, 0), (1, 38, 0), (150, 129, 0),
          (1, 128, 0)]),
        (18, 0, 3, m.Profile(cbs=1, ebs=0, cir=m.float_rate(1022, 11), enable=True),
         [(0, 64, 0), (1, 1, 0), (1, 1, 0), (1, 2, 0), (1, 2, 0)]),
        (19, 1, 2, m.Profile(cbs=3, ebs=2, cir=bytes_per_cycle(0.75),
                             eir=bytes_per_cycle(2), aware=True, enable=True),
         [(0, 192, 0), (1, 128, 1), (2, 3, 0), (2, 3, 1), (4, 6, 0), (8, 12, 2)]),
        (27, 1, 2, m.Profile(cbs=1, ebs=1023, enable=True, **zero), excess_walk()),
        (28, 2, 1, m.Profile(cbs=128, ebs=0, cir=bytes_per_cycle(2), enable=True),
         [(0, 7000, 0), (230, 3000, 0), (1, 4000, 0), (1, 2100, 0), (300, 3000, 0),
          (1, 2500, 0), (400, 1000, 0), (1, 3000, 0)]),
    ]

    # A zero-length descriptor at full rate fills both buckets, so every sequence
    # starts full whatever its arrival time. The refill rates are exact (X of 14
    # or more), so a refresh between two arrivals cannot change a result. Flow 18
    # refills by a fraction of a unit per cycle and uses single-slot gaps only,
    # which leave no idle slot for a refresh.
    for flow, _, _, profile, _ in runs:
        priming = profile.copy()
        priming.cir = RATE_MAX
        priming.eir = RATE_ZERO
        case.policer_write(flow, priming)
    case.wait(600)

    case.note()
    case.mark()
    for index, (flow, stream, lend_class, profile, _) in enumerate(runs):
        case.send(stream, 10 + 4 * index, m.descriptor(flow, 0, lend_class=lend_class),
                  FATE_RELEASE, m.GREEN)
    case.drain()

    for flow, _, _, profile, _ in runs:
        case.policer_write(flow, profile)

    final_states = {}
    for flow, stream, lend_class, profile, sequence in runs:
        case.note()
        case.mark()
        at = 20
        timed = []
        for gap, length, pre_color in sequence:
            at += 2 * gap
            timed.append((at, length, pre_color))
        state = m.FlowState(profile.cbs * 64 * 256, profile.ebs * 64 * 256, timed[0][0])
        colors = lengths_color(timed, profile, state)
        final_states[flow] = state
        for (at, length, pre_color), color in zip(timed, colors):
            fate = FATE_DROP[m.DROP_RED] if color == m.RED else FATE_RELEASE
            case.send(stream, at, m.descriptor(flow, length, lend_class=lend_class,
                                               color=pre_color),
                      fate, color, exact=True, drop_latency=True)
        case.sync(at + 60)

    # Exact state of the flows that have no refill
    case.note()
    for flow, _, _, profile, _ in runs:
        if profile.cir or profile.eir:
            continue
        state = final_states[flow]
        expect = profile.word(state.committed, state.excess, 0)
        mask = (1 << 128) - 1
        mask ^= MASK_T0
        case.table_read(m.TABLE_POLICER, flow, expect, mask)

    profile_change(case)

    case.note()
    case.drain()
    case.op(OP_CNTCHK)
    case.op(OP_FREECHK)
    return case


MASK_T0 = m.MASK24 << 64


def excess_walk():
    """Lengths above a full committed bucket of 64 bytes, so that every
    descriptor is marked by the excess bucket alone, down to exactly empty."""
    excess = 1023 * 64
    sequence = []
    lengths = [16383, 9000, 8191, 4097, 4096, 3001, 2049, 1025, 777, 513, 300, 257, 129, 65,
               70, 4095, 1000, 2047, 255, 511]
    for index, length in enumerate(lengths):
        sequence.append((1 + index % 3, length, 0))
        if length <= excess:
            excess -= length
    sequence += [(1, excess + 1, 0), (2, excess, 0), (1, 65, 0)]
    return sequence


def profile_sequences(old, new, lengths, pre_colors, switch_points, torn=None):
    """Color sequences for a profile switch before packet k, for each k."""
    results = []
    for switch in switch_points:
        state = m.FlowState(old.cbs * 64 * 256, old.ebs * 64 * 256, 0)
        colors = []
        for index, (length, pre_color) in enumerate(zip(lengths, pre_colors)):
            if torn is not None and index == switch:
                profile = torn
            else:
                profile = old if index < switch else new
            color, _ = m.police(state, profile, 4 * index, length, pre_color, False)
            colors.append(color)
        results.append(tuple(colors))
    return results


def torn_profile(old, new, lanes):
    """A profile whose 32-bit lanes in `lanes` are new and the others old."""
    old_word = old.word()
    new_word = new.word()
    word = 0
    for lane in range(4):
        source = new_word if lane in lanes else old_word
        word |= source & (0xFFFFFFFF << (32 * lane))
    return m.Profile.from_word(word)


def profile_change(case):
    """A profile written while its flow has a descriptor in every other slot."""
    flow, stream, lend_class = 9, 2, 1
    old = m.Profile(cbs=0x0C0, ebs=0x1F0, enable=True)
    new = m.Profile(cbs=0x002, ebs=0x001, aware=True, enable=True)
    count = 40
    lengths = [100 + (i % 3) * 50 for i in range(count)]
    pre_colors = [1 if i % 4 else 0 for i in range(count)]

    candidates = sorted(set(profile_sequences(old, new, lengths, pre_colors,
                                              range(count + 1))))
    clean = set(candidates)
    caught = 0
    total = 0
    # Rates are 0 in both, so only the first three lanes can tear
    for size in (1, 2):
        for lanes in itertools.combinations(range(3), size):
            torn = torn_profile(old, new, lanes)
            for switch in range(1, count):
                sequence = profile_sequences(old, new, lengths, pre_colors, [switch], torn)[0]
                total += 1
                caught += sequence not in clean
    print("profile change: %d of %d torn cases differ from every clean switch"
          % (caught, total))

    priming = old.copy()
    priming.cir = RATE_MAX
    case.note()
    case.policer_write(flow, priming)
    case.wait(1600)
    case.mark()
    case.send(stream, 10, m.descriptor(flow, 0, lend_class=lend_class), FATE_RELEASE, m.GREEN)
    case.drain()
    case.policer_write(flow, old)
    case.sequences(1, candidates)

    # Stage the new profile, then send its command in mid-traffic
    new_word = new.word(0x00A5C3, 0x005A3C, 0x123456)
    for word in range(4):
        part = new_word >> (32 * word) & 0xFFFFFFFF
        case.regw(m.REG_TBL_DATA[word], part)
        case.table_data[word] = part
    case.mark()
    for index in range(count):
        case.send(stream, 20 + 4 * index,
                  m.descriptor(flow, lengths[index], lend_class=lend_class,
                               color=pre_colors[index]),
                  FATE_RELEASE | FATE_DROP[m.DROP_RED], group=1)
    case.wait(30)
    case.regw(m.REG_TBL_CMD, 1 << 15 | m.TABLE_POLICER << 12 | flow)
    case.sync(20 + 4 * count + 60)
    case.drain()
    case.op(OP_SEQCHK, c=1)
    case.table_read(m.TABLE_POLICER, flow, new.word(), (1 << 128) - 1
                    ^ MASK_T0 ^ m.MASK24 ^ (m.MASK24 << 32))


# Lending run

def lending_case():
    case = Case("lending")
    case.note()

    # Bank that never limits: class 0 always lends, class 3 never
    case.regw(m.REG_BANK_CAP, 4000000)
    case.regw(m.REG_BANK_RATE, 0xFFFF)
    case.regw(m.REG_CLASS_THR[0], signed24(-8388608))
    case.regw(m.REG_CLASS_THR[3], 0x7FFFFF)
    case.regr(m.REG_CLASS_THR[0], 0x800000, 0xFFFFFF)

    lend_profile = m.Profile(cbs=2, ebs=0, cir=bytes_per_cycle(0.5), eir=bytes_per_cycle(1),
                             enable=True)
    sequence = [(0, 128, 0), (2, 6, 0), (2, 7, 0), (1, 9, 0), (100, 128, 0), (1, 3, 0),
                (1, 2, 0), (3, 10, 0), (1, 1, 0)]
    exact_flows = [(20, 0, 0, True), (21, 1, 3, False)]
    for flow, _, _, _ in exact_flows:
        priming = lend_profile.copy()
        priming.cir = RATE_MAX
        priming.eir = RATE_ZERO
        case.policer_write(flow, priming)
    case.wait(300)
    case.mark()
    for flow, stream, lend_class, _ in exact_flows:
        case.send(stream, 10 + 4 * flow, m.descriptor(flow, 0, lend_class=lend_class),
                  FATE_RELEASE, m.GREEN)
    case.drain()
    for flow, _, _, _ in exact_flows:
        case.policer_write(flow, lend_profile)

    for flow, stream, lend_class, lend in exact_flows:
        case.note()
        case.mark()
        at = 20
        timed = []
        for gap, length, pre_color in sequence:
            at += 2 * gap
            timed.append((at, length, pre_color))
        state = m.FlowState(lend_profile.cbs * 64 * 256, 0, timed[0][0])
        colors = lengths_color(timed, lend_profile, state, lend)
        for (at, length, pre_color), color in zip(timed, colors):
            fate = FATE_DROP[m.DROP_RED] if color == m.RED else FATE_RELEASE
            case.send(stream, at, m.descriptor(flow, length, lend_class=lend_class),
                      fate, color, exact=True)
        case.sync(at + 60)

    bank_accounting(case)
    congested_shares(case)
    bank_floor(case)

    case.note()
    case.drain()
    case.op(OP_CNTCHK)
    case.op(OP_FREECHK)
    return case


def simulate_shares(flows, arrivals, bank_rate, bank_cap, thresholds, offset, window):
    """Cycle model of lending under a congested bank.

    `flows` maps flow to (profile, class), `arrivals` lists (cycle, flow, length),
    at most one per two cycles. Returns green bytes per flow for arrivals in `window`.
    """
    bank = m.TokenBank(bank_rate, bank_cap, bank_cap * 256)
    states = {flow: m.FlowState(profile.cbs * 64 * 256, 0, arrivals[0][0] + offset)
              for flow, (profile, _) in flows.items()}
    pending = {}
    debits = {}
    for cycle, flow, length in arrivals:
        pending[cycle + offset + 3] = (cycle, flow, length)
    green = {flow: 0 for flow in flows}
    last_cycle = arrivals[-1][0] + offset + 10
    bank.history[arrivals[0][0] + offset - 1] = bank.value
    for cycle in range(arrivals[0][0] + offset, last_cycle):
        if cycle in debits:
            bank.step(cycle, (bank.history[cycle - 2], debits.pop(cycle)))
        else:
            bank.step(cycle)
        if cycle in pending:
            sent, flow, length = pending.pop(cycle)
            profile, lend_class = flows[flow]
            lend = m.may_lend(bank.value, thresholds[lend_class])
            color, _ = m.police(states[flow], profile, cycle - 3, length, 0, lend)
            if color != m.RED:
                debits[cycle + 2] = length
                if window[0] <= sent < window[1]:
                    green[flow] += length
    return green


def congested_shares(case):
    case.note()
    cir = bytes_per_cycle(0.5)
    flows = {
        22: (m.Profile(cbs=2, ebs=0, cir=cir, eir=bytes_per_cycle(1), enable=True), 0),
        23: (m.Profile(cbs=2, ebs=0, cir=cir, eir=bytes_per_cycle(3), enable=True), 0),
        24: (m.Profile(cbs=2, ebs=0, cir=cir, eir=bytes_per_cycle(2), enable=True), 1),
    }
    bank_rate, bank_cap = 0x300, 6000
    thresholds = [0, 3000, 0x7FFFFF, 0x7FFFFF]
    period, length, count = 8, 64, 1875
    window = (3000, 3000 + 12000)

    for flow, (profile, _) in flows.items():
        priming = profile.copy()
        priming.cir = RATE_MAX
        priming.eir = RATE_ZERO
        case.policer_write(flow, priming)
    case.wait(200)
    case.mark()
    for index, (flow, (_, lend_class)) in enumerate(flows.items()):
        case.send(index, 10 + 4 * index, m.descriptor(flow, 0, lend_class=lend_class),
                  FATE_RELEASE, m.GREEN)
    case.drain()
    for flow, (profile, _) in flows.items():
        case.policer_write(flow, profile)

    case.regw(m.REG_BANK_CAP, bank_cap)
    case.regw(m.REG_BANK_RATE, bank_rate)
    case.regw(m.REG_CLASS_THR[0], thresholds[0])
    case.regw(m.REG_CLASS_THR[1], thresholds[1])
    case.wait(100)

    arrivals = []
    case.mark()
    for index, (flow, (_, lend_class)) in enumerate(flows.items()):
        start = 10 + 2 * index
        case.send(index, start, m.descriptor(flow, length, lend_class=lend_class),
                  FATE_RELEASE | FATE_DROP[m.DROP_RED], count=count, period=period)
        arrivals += [(start + period * k, flow, length) for k in range(count)]
    arrivals.sort()
    case.op(OP_WINDOW, d=window[0], e=window[1])

    results = [simulate_shares(flows, arrivals, bank_rate, bank_cap, thresholds, offset, window)
               for offset in (2, 3, 4, 5)]
    floored = simulate_floor_zero(flows, arrivals, bank_rate, bank_cap, thresholds, window)
    case.sync(10 + period * count + 100)
    case.drain()
    for flow in flows:
        values = [result[flow] for result in results]
        expect = sum(values) // len(values)
        tolerance = max(expect * 6 // 100, 4 * length) + (max(values) - min(values))
        print("lending share flow %d: %d bytes (+-%d), a bank floored at 0 gives %d"
              % (flow, expect, tolerance, floored[flow]))
        case.op(OP_SHARECHK, c=flow, d=expect, e=tolerance)


def simulate_floor_zero(flows, arrivals, bank_rate, bank_cap, thresholds, window):
    """The same traffic with the bank's floor at 0, as a check on the test's power."""
    saved = m.TokenBank.step

    def step(self, cycle, debit=None):
        saved(self, cycle, debit)
        self.value = max(self.value, 0)
        self.history[cycle] = self.value

    m.TokenBank.step = step
    try:
        return simulate_shares(flows, arrivals, bank_rate, bank_cap, thresholds, 3, window)
    finally:
        m.TokenBank.step = saved


def bank_accounting(case):
    """Bank change over a stretch of green traffic: refill per cycle less every length."""
    case.note()
    flow, stream, lend_class = 26, 2, 3
    case.policer_write(flow, m.Profile(cbs=1023, ebs=0, cir=RATE_MAX, enable=True))
    case.regw(m.REG_BANK_CAP, 8000000)
    case.regw(m.REG_BANK_RATE, 0x100)
    case.wait(2200)

    span, period, count, length = 4000, 4, 400, 64
    case.mark()
    case.op(OP_SAVE, c=m.REG_BANK)
    case.send(stream, 200, m.descriptor(flow, length, lend_class=lend_class), FATE_RELEASE,
              m.GREEN, count=count, period=period)
    case.sync(span)
    change = span * 0x100 // 256 - count * length
    case.op(OP_DELTA, c=m.REG_BANK, d=change - 24, e=change + 24)
    case.drain()


def bank_floor(case):
    case.note()
    flow, stream, lend_class = 25, 3, 3
    profile = m.Profile(cbs=1023, ebs=0, cir=RATE_MAX, enable=True)
    case.policer_write(flow, profile)
    case.regw(m.REG_BANK_CAP, 2000)
    case.regw(m.REG_BANK_RATE, 0x40)
    case.wait(2200)

    period, count = 4, 500
    case.mark()
    case.send(stream, 10, m.descriptor(flow, 64, lend_class=lend_class), FATE_RELEASE,
              m.GREEN, count=count, period=period)
    case.sync(1200)
    case.regrange(m.REG_BANK, -2000, -1998)
    case.regrange(m.REG_BANK, -2000, -1998)
    last = 10 + period * (count - 1)
    recover = 4000
    case.sync(last + recover)
    rate = 0x40 / 256
    low = int(-2000 + rate * (recover - 40)) - 4
    high = int(-2000 + rate * (recover + 150)) + 4
    case.regrange(m.REG_BANK, low, high)
    case.drain()

    # Cap reached with a fast refill, then a zero cap
    case.regw(m.REG_BANK_RATE, 0xFFFF)
    case.wait(100)
    case.regrange(m.REG_BANK, 2000, 2000)
    case.regw(m.REG_BANK_CAP, 0)
    case.wait(10)
    case.regrange(m.REG_BANK, 0, 0)


# Shaper run

def shaper_case():
    case = Case("shaper")
    case.note()

    slow_rate = m.rate_word(1024, 1024, 4)            # 1 cycle per byte
    rates = {
        30: m.rate_word(1024, 1024, 2),               # 16 cycles for 64 bytes
        31: m.rate_word(1280, 1280, 3),               # 40 cycles
        32: m.rate_word(1024, 1024, 0),               # 4 cycles
        33: m.rate_word(1024, 1024, 0),
        34: slow_rate,                                # 400 cycles for 400 bytes
        35: m.rate_word(1280, 1280, 3),
        36: m.rate_word(1280, 1280, 4),               # 80 cycles for 64 bytes
        50: m.rate_word(1600, 400, 4, 2, 3),          # 100, 62.5 and 25 cycles
        51: m.rate_word(1536, 1536, 2),               # 24 cycles
        116: m.rate_word(1280, 1280, 3),
        117: m.rate_word(1280, 1280, 3),
    }
    for flow in range(40, 50):
        rates[flow] = m.rate_word(1500, 1500, 9)      # 3000 cycles for 64 bytes
    for flow in range(52, 100):
        rates[flow] = slow_rate
    flows = sorted(set(rates) | set(range(100, 116)))

    for flow in flows:
        case.policer_write(flow, OPEN_PROFILE)
    for word in sorted(set(rates.values())):
        for flow in sorted(f for f in rates if rates[f] == word):
            case.rate_write(flow, word)
    for flow, code in ((34, 0), (36, 2), (49, 0)):
        case.limit_write(flow, code)
    case.table_read(m.TABLE_RATE, 50, rates[50], 0xFFFFFFFF)
    case.table_read(m.TABLE_QUEUE, 34, m.queue_record(limit=0), 0xFFFC0000)
    case.wait(2200)

    same_slot_sweep(case)
    walked_slot(case)
    queue_limits(case)
    store_full(case)
    rate_curve(case, rates[50])
    catch_up(case)
    limit_during_traffic(case)

    case.note()
    case.drain()
    case.op(OP_CNTCHK)
    case.op(OP_FREECHK)
    return case


def delta_cycles(word, length, count=1):
    return m.departure_delta(word, length, count) / 8


def same_slot_sweep(case):
    """Enqueue and release of one flow in one slot and in nearby slots."""
    case.note()
    case.mark()
    last = 0
    for trial in range(32):
        for flow, stream, base, step, delta in ((30, 0, 20, 2, 16), (31, 1, 80, 2, 40)):
            start = base + 120 * trial
            second = start + 2 + step * trial + (delta - 16 if flow == 31 else 0)
            desc = m.descriptor(flow, 64, lend_class=flow & 3)
            case.send(stream, start, desc, FATE_RELEASE, m.GREEN, group=flow - 29, ref=True,
                      min_latency=delta - 4)
            case.send(stream, second, desc, FATE_RELEASE, m.GREEN, group=flow - 29,
                      offset=delta, tol_low=6)
            last = max(last, second)
    case.sync(last + 200)
    case.drain()


def walked_slot(case):
    """A fast flow whose next time falls in the slot being walked."""
    for shift, mantissa in ((3, 1024), (5, 1536)):
        case.note()
        case.drain()
        case.regw(m.REG_CAL_SHIFT, shift)
        case.regr(m.REG_CAL_SHIFT, shift, 7)
        word = m.rate_word(mantissa, mantissa, 0)
        for flow in (32, 33):
            case.rate_write(flow, word)
        delta = delta_cycles(word, 64)
        case.mark()
        for index in range(24):
            for flow, stream in ((32, 0), (33, 1)):
                desc = m.descriptor(flow, 64, lend_class=0)
                tolerance = (1 << shift) + 4
                case.send(stream, 10 + 4 * index + 2 * (flow - 32), desc, FATE_RELEASE,
                          m.GREEN, group=flow - 20, ref=index == 0,
                          offset=int(delta * index), tol_low=tolerance)
        case.drain()
    case.regw(m.REG_CAL_SHIFT, 2)
    case.regr(m.REG_CAL_SHIFT, 2, 7)


def queue_limits(case):
    """Flows at their queue limit while another keeps its share."""
    case.note()
    case.mark()
    slow = m.rate_word(1024, 1024, 4)
    for index in range(20):
        fate = FATE_RELEASE if index < 16 else FATE_DROP[m.DROP_LIMIT]
        case.send(2, 10 + 2 * index, m.descriptor(36, 64, lend_class=2), fate, m.GREEN,
                  drop_latency=True)
    delta34 = delta_cycles(slow, 400)
    delta35 = 40
    for index in range(12):
        fate = FATE_RELEASE if index < 4 else FATE_DROP[m.DROP_LIMIT]
        case.send(0, 60 + 6 * index, m.descriptor(34, 400, lend_class=1), fate, m.GREEN,
                  group=34, ref=index == 0, offset=int(delta34 * index), tol_low=6,
                  tol_high=6 if index < 4 else NO_LIMIT, drop_latency=True)
        case.send(1, 62 + 6 * index, m.descriptor(35, 64, lend_class=3), FATE_RELEASE,
                  m.GREEN, group=35, ref=index == 0, offset=delta35 * index, tol_low=6,
                  tol_high=6)
    # One place frees after the first release, the next descriptor finds the limit again
    case.send(0, 560, m.descriptor(34, 400, lend_class=1), FATE_RELEASE, m.GREEN,
              group=34, offset=int(delta34 * 4), tol_low=6, tol_high=6)
    case.send(0, 570, m.descriptor(34, 400, lend_class=1), FATE_DROP[m.DROP_LIMIT], m.GREEN)
    case.drain()


def store_full(case):
    """Fill the store, then drops for a full store and for a queue limit."""
    case.note()
    plan = [flow for flow in range(40, 47) for _ in range(64)]
    plan += [47] * 60 + [49] * 4
    store = m.Store()
    store.set_limit(49, 0)
    order = []
    # Interleave the flows, keeping each flow's order
    queues = {flow: plan.count(flow) for flow in sorted(set(plan))}
    while any(queues.values()):
        for flow in sorted(queues):
            if queues[flow]:
                order.append(flow)
                queues[flow] -= 1
    order += [49, 48, 40, 49, 41]
    case.mark()
    at = 10
    for flow in order:
        reason = store.enqueue(flow)
        fate = FATE_RELEASE if reason is None else FATE_DROP[reason]
        case.send(0, at, m.descriptor(flow, 64, lend_class=flow & 3), fate, m.GREEN,
                  drop_latency=reason is not None)
        # Every other slot stays idle for the refresh, so no descriptor waits
        at += 4
    assert store.free == 0
    case.sync(at + 100)
    case.regr(m.REG_STATUS, 0x00000001, 0x03FF0003)

    # A new slot width is refused while the calendars hold flows
    case.regw(m.REG_CAL_SHIFT, 5)
    case.regr(m.REG_CAL_SHIFT, 2, 7)

    for flow in range(40, 50):
        case.rate_write(flow, 0)
    case.drain(12000)
    case.op(OP_FREECHK)
    case.regw(m.REG_CAL_SHIFT, 5)
    case.regr(m.REG_CAL_SHIFT, 5, 7)
    case.regw(m.REG_CAL_SHIFT, 2)
    case.regr(m.REG_CAL_SHIFT, 2, 7)


def rate_curve(case, word):
    """A burst of nine crosses both fill thresholds on its way out."""
    case.note()
    flow = 50
    lengths = [64] * 9
    times = m.QueueFlow(word).backlog_departures(lengths, 0)
    case.mark()
    for index, time in enumerate(times):
        offset = (time - times[0]) // 8
        case.send(3, 10 + 2 * index, m.descriptor(flow, 64, lend_class=2), FATE_RELEASE,
                  m.GREEN, group=50, ref=index == 0, offset=offset, tol_low=6, tol_high=6)
    case.drain()


def catch_up(case):
    """A backlogged flow held up by 48 flows due at once, and more due meanwhile."""
    case.note()
    flow = 51
    delta = 24
    # Long enough to catch up after the hold-up, one release per rejoin
    count = 80
    case.mark()
    for index in range(count):
        late = index >= count - 4
        case.send(0, 10 + 2 * index, m.descriptor(flow, 64, lend_class=0), FATE_RELEASE,
                  m.GREEN, group=51, ref=index == 0, offset=delta * index, tol_low=6,
                  tol_high=6 if late else NO_LIMIT)
    for index in range(48):
        length = 600 - 2 * index
        case.send(1, 100 + 2 * index, m.descriptor(52 + index, length, lend_class=1),
                  FATE_RELEASE, m.GREEN, min_latency=length - 4)
    for index in range(16):
        case.send(2, 712 + 2 * index, m.descriptor(100 + index, 64, lend_class=2),
                  FATE_RELEASE, m.GREEN)
    case.drain()


def limit_during_traffic(case):
    """Queue limit rewritten while its flow receives traffic."""
    case.note()
    flow = 116
    count = 80
    case.mark()
    for index in range(count):
        case.send(3, 10 + 20 * index, m.descriptor(flow, 64, lend_class=3),
                  FATE_RELEASE | FATE_DROP[m.DROP_LIMIT], m.GREEN)
    for at, code in ((300, 2), (700, 0), (1100, 7)):
        case.sync(at)
        case.limit_write(flow, code)
        case.table_read(m.TABLE_QUEUE, flow, code << 29, 0xE0000000)
    case.sync(10 + 20 * count + 50)
    case.drain()
    case.table_read(m.TABLE_QUEUE, flow, m.queue_record(limit=7), 0xFFFC0000)
    case.op(OP_FREECHK)


def field(case, address, high, low, expect_low, expect_high):
    case.op(OP_FIELD, c=address, d=expect_low, e=expect_high, f=high << 8 | low)


def time_word_read(case, flow):
    case.regw(m.REG_TBL_CMD, m.TABLE_TIME << 12 | flow)
    case.table_data[0] = None


def idle_wrap_case():
    """Calendar wrap-arounds and the refresh, timed in core time from the reset.

    After the clear every time word is 0, and the refresh visits flow r at
    about 512 * r cycles. Flows above 256 are therefore first visited with
    an age past 2^17 cycles, which is the shortest wait that shows a refresh
    write. The calendar cases fill that wait.
    """
    case = Case("idle_wrap")
    case.note()
    far_flow, beyond_flow, wrap_flow, recent_flow = 40, 41, 42, 262
    unused_flows = (258, 259, 260, 261)
    lend_flows = (100, 228, 356, 484)

    # A far slot emptied by its detach is empty for the next join: with
    # SHIFT = 0, flow 40 departs in revolution 4 (cycles 1024 to 1279) and
    # waits in far slot 4 until pos reaches 1024. Flow 41, sent after that,
    # is beyond the far horizon and joins the farthest slot, which is slot 4
    # again, so its time word must link to itself.
    case.regw(m.REG_CAL_SHIFT, 0)
    case.policer_write(far_flow, OPEN_PROFILE)
    case.rate_write(far_flow, m.rate_word(1360, 1360, 6))       # 340 cycles for 64 bytes
    case.op(OP_SYNCNOW, d=900)
    case.send(0, 1, m.descriptor(far_flow, 64), FATE_RELEASE, m.GREEN, group=2, ref=True,
              exact=True, min_latency=340, max_latency=340 + 60)
    case.policer_write(beyond_flow, OPEN_PROFILE)
    case.rate_write(beyond_flow, m.rate_word(700, 700, 14))     # 70,000 cycles for 100 bytes
    # Its latency exceeds the case word's field, so it is timed from flow 40
    case.op(OP_SYNCNOW, d=1120)
    case.send(1, 1, m.descriptor(beyond_flow, 100), FATE_RELEASE, m.GREEN, group=2,
              exact=True, offset=1120 + 70000 - (900 + 340), tol_low=30, tol_high=30)
    case.wait(100)
    time_word_read(case, beyond_flow)
    field(case, m.REG_TBL_DATA[0], 31, 23, beyond_flow, beyond_flow)

    # A flow enabled long after the clear refills from T0 = 0, so its first
    # arrival lends for the whole core time since the reset. An EIR of 2^-11
    # bytes a cycle lends under 4 bytes by cycle 8191, short of 5 bytes.
    case.note()
    for address in m.REG_CLASS_THR:
        case.regw(address, signed24(-1))
    lend_profile = m.Profile(cbs=1, ebs=0, eir=m.float_rate(2048, 0), enable=True)
    case.stage(lend_profile.word())
    for index, flow in enumerate(lend_flows):
        start = 5000 + 600 * index
        case.op(OP_SYNCNOW, d=start)
        case.regw(m.REG_TBL_CMD, 1 << 15 | m.TABLE_POLICER << 12 | flow)
        case.op(OP_SYNCNOW, d=start + 150)
        arrival = start + 151
        state = m.FlowState(0, 0, 0)
        color, _ = m.police(state, lend_profile, arrival, 5, m.GREEN, True)
        assert color == m.RED and state.committed < 4 * 256
        case.send(index, 1, m.descriptor(flow, 5, lend_class=index), FATE_DROP[m.DROP_RED],
                  color, exact=True, drop_latency=True)
        if index == 0:
            case.wait(20)
            case.regw(m.REG_TBL_CMD, m.TABLE_POLICER << 12 | flow)
            field(case, m.REG_TBL_DATA[2], 23, 0, arrival - 2, arrival + 300)
            case.table_data = [None] * 4
            case.stage(lend_profile.word())

    # With SHIFT = 5 a revolution is 8192 cycles and far indexes count modulo
    # 128, so a flow 20,000 cycles ahead sits in far slots 11, 13 and 16
    # while the far pointer runs past 8.
    case.note()
    case.op(OP_SYNCNOW, d=71300)
    case.drain()
    case.regw(m.REG_CAL_SHIFT, 5)
    case.regr(m.REG_CAL_SHIFT, 5, 7)
    case.policer_write(wrap_flow, OPEN_PROFILE)
    case.policer_write(recent_flow, OPEN_PROFILE)
    case.rate_write(wrap_flow, m.rate_word(1250, 1250, 12))     # 20,000 cycles for 64 bytes
    case.rate_write(recent_flow, m.rate_word(1024, 1024, 4))    # 64 cycles for 64 bytes
    case.op(OP_SYNCNOW, d=72500)
    for index in range(3):
        case.send(2, 1 + 2 * index, m.descriptor(wrap_flow, 64), FATE_RELEASE, m.GREEN,
                  group=1, ref=index == 0, offset=20000 * index, tol_low=40, tol_high=60,
                  min_latency=20000 - 40 if index == 0 else 0,
                  max_latency=20000 + 60 if index == 0 else 0)

    # Flow 262 is used shortly before its visit at about 134,700 cycles and
    # keeps its time. The unused flows 258 to 261 are visited at ages past
    # 2^17 cycles and get now - 2^17 with their link of 0 unchanged.
    case.op(OP_SYNCNOW, d=100000)
    case.send(3, 1, m.descriptor(recent_flow, 64), FATE_RELEASE, m.GREEN, exact=True,
              min_latency=64, max_latency=64 + 60)
    case.op(OP_SYNCNOW, d=136000)
    case.note()
    for flow in unused_flows:
        visit = 513 + 512 * flow - (1 << 17)
        time_word_read(case, flow)
        field(case, m.REG_TBL_DATA[0], 31, 23, 0, 0)
        field(case, m.REG_TBL_DATA[0], 22, 0, (visit - 600) * 8, (visit + 600) * 8)
    time_word_read(case, recent_flow)
    field(case, m.REG_TBL_DATA[0], 22, 0, (100000 + 64) * 8, (100000 + 64 + 40) * 8)
    case.drain()
    case.op(OP_CNTCHK)
    case.op(OP_FREECHK)
    return case


# Smoke run

def smoke_case():
    case = Case("smoke")
    case.note()
    case.regr(m.REG_ID, m.ID_VALUE)
    case.regr(m.REG_STATUS, 512 << 16 | 3, 0x03FF0003)
    resets = [(m.REG_CAL_SHIFT, 2, 7), (m.REG_BANK_RATE, 0, 0xFFFF), (m.REG_BANK_CAP, 0, m.MASK24),
              (m.REG_BANK, 0, 0xFFFFFFFF), (m.REG_LEND_CTRL, 0, 0xFFFFFFFF)]
    resets += [(address, 0, m.MASK24) for address in m.REG_CLASS_THR]
    resets += [(address, 0, 0xFFFFFFFF) for address in m.REG_TBL_DATA]
    resets += [(address, 0, 0xFFFFFFFF) for address in range(m.REG_CNT_ACCEPTED,
                                                             m.REG_CNT_DROP_OFF + 1)]
    for address, value, mask in resets:
        case.regr(address, value, mask)

    # Writable fields and what is not listed
    for address, value, mask in ((m.REG_CLASS_THR[2], 0xFFABCDEF, m.MASK24),
                                 (m.REG_BANK_CAP, 0x12345678, m.MASK24),
                                 (m.REG_BANK_RATE, 0x9ABCDEF0, 0xFFFF),
                                 (m.REG_CAL_SHIFT, 0xFFFFFFFD, 7),
                                 (m.REG_TBL_DATA[1], 0x5A5AA5A5, 0xFFFFFFFF)):
        case.regw(address, value)
        case.regr(address, value, mask)
    for address in (m.REG_CLASS_THR[2], m.REG_BANK_CAP, m.REG_BANK_RATE, m.REG_TBL_DATA[1]):
        case.regw(address, 0)
    case.regw(m.REG_CAL_SHIFT, 2)
    case.regw(m.REG_LEND_CTRL, 0xF)
    case.regr(m.REG_LEND_CTRL, 0)
    case.regw(m.REG_ID, 0)
    case.regr(m.REG_ID, m.ID_VALUE)
    for address in (0x0FF, 0x7FF, 0x038, 0x00D):
        case.regw(address, 0xFFFFFFFF)
        case.regr(address, 0)

    # Tables as the clear left them
    case.table_read(m.TABLE_POLICER, 7, 0, (1 << 128) - 1 ^ MASK_T0)
    case.table_read(m.TABLE_RATE, 7, 0, 0xFFFFFFFF)
    case.table_read(m.TABLE_QUEUE, 7, m.queue_record(), 0xFFFC0000)
    case.table_read(m.TABLE_CALENDAR, 5, 0, 0xFFFFFFFF)
    case.table_read(5, 7, 0, (1 << 128) - 1)
    case.table_write(5, 7, (1 << 128) - 1)
    case.table_read(5, 7, 0, (1 << 128) - 1)

    case.note()
    case.policer_write(1, OPEN_PROFILE)
    case.policer_write(2, m.Profile(enable=True))
    case.policer_write(4, m.Profile(cbs=1, ebs=1023, cir=RATE_MAX, aware=True, enable=True))
    case.policer_write(5, OPEN_PROFILE)
    case.policer_write(6, OPEN_PROFILE)
    case.rate_write(1, m.rate_word(1024, 1024, 2))
    case.rate_write(5, m.rate_word(1024, 1024, 4))
    case.table_read(m.TABLE_POLICER, 4, m.Profile(cbs=1, ebs=1023, cir=RATE_MAX, aware=True,
                                                  enable=True).word(),
                    (1 << 128) - 1 ^ MASK_T0 ^ m.MASK24 ^ (m.MASK24 << 32))
    case.wait(2300)

    case.note()
    case.mark()
    lengths = [64, 1, 1518, 300, 900, 77]
    for index in range(24):
        case.send(0, 10 + 6 * index, m.descriptor(1, lengths[index % 6], color=index % 3),
                  FATE_RELEASE, m.GREEN)
        red = index % 5 != 4
        case.send(1, 12 + 6 * index, m.descriptor(2, 64 if red else 0, lend_class=1,
                                                  color=index % 4),
                  FATE_DROP[m.DROP_RED] if red else FATE_RELEASE, m.RED if red else m.GREEN)
        case.send(2, 14 + 6 * index, m.descriptor(3, 100 + index, lend_class=2,
                                                  color=index % 4),
                  FATE_DROP[m.DROP_OFF], index % 4)
        pre_color = index % 4
        color = {0: m.GREEN, 1: m.YELLOW}.get(pre_color, m.RED)
        fate = FATE_DROP[m.DROP_RED] if color == m.RED else FATE_RELEASE
        case.send(3, 16 + 6 * index, m.descriptor(4, 64, lend_class=3, color=pre_color),
                  fate, color)
    for index in range(8):
        case.send(3, 200 + 4 * index, m.descriptor(5, 100, lend_class=2), FATE_RELEASE, m.GREEN,
                  group=5, ref=index == 0, offset=100 * index, tol_low=6, tol_high=6)
    for index, length in enumerate((16383, 10000, 1, 0, 8191)):
        case.send(index % 4, 300 + 2 * index, m.descriptor(6, length, lend_class=1, color=2),
                  FATE_RELEASE, m.GREEN)
    case.drain()
    case.op(OP_CNTCHK)
    case.op(OP_FREECHK)
    return case


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    for case in (smoke_case(), policer_case(), lending_case(), shaper_case(),
                 idle_wrap_case()):
        path = case.write()
        print("%s: %d words" % (os.path.relpath(path), len(case.words)))


if __name__ == "__main__":
    main()
