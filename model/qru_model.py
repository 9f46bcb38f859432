import math
from collections import deque

ENTRY_MIN = -(1 << 19)
ENTRY_MAX = (1 << 19) - 1
ONE = 1 << 18
ROWS = 128
RHS = 128
BEAT_ENTRIES = 6
BUFFER_SLOTS = 20

# register addresses
ID = 0x000
CTRL = 0x004
STATUS = 0x008
IRQ_ENABLE = 0x00C
IRQ_STATUS = 0x010
BATCH_ROWS = 0x014
SPILL_FIRST = 0x018
SPILL_LAST = 0x01C
NUM_COLS = 0x020
UPDATE_CYCLES = 0x024
SOLVE_CYCLES = 0x028
ERRORS = 0x02C

ID_VALUE = 0x51525501

REVISIONS = ('base', 'eco')

# diagonals below this magnitude give a zero increment in the ECO revision
TINY_LIMIT = 1 << 10

# CTRL bits
UPDATE = 1 << 0
LOAD = 1 << 1
SPILL = 1 << 2
SOLVE = 1 << 3
CLEAR = 1 << 4

# STATUS bits
BUSY = 1 << 0
WINDOW_VALID = 1 << 1
CORE_RESET = 1 << 2
TINY_DIAGONAL = 1 << 3

# ERRORS bits
ROW_FORMAT = 1 << 0
OVERFLOW = 1 << 1
ZERO_DIAGONAL = 1 << 2
WINDOW = 1 << 3
COMMAND = 1 << 4

RESET_VALUES = {
    IRQ_ENABLE: 0,
    IRQ_STATUS: 0,
    BATCH_ROWS: 6,
    SPILL_FIRST: 0,
    SPILL_LAST: 127,
    NUM_COLS: 128,
    UPDATE_CYCLES: 0,
    SOLVE_CYCLES: 0,
    ERRORS: 0,
}

FIELD_MASKS = {
    IRQ_ENABLE: 0x1,
    BATCH_ROWS: 0xF,
    SPILL_FIRST: 0x7F,
    SPILL_LAST: 0x7F,
    NUM_COLS: 0xFF,
}


def saturate(value):
    if value > ENTRY_MAX:
        return ENTRY_MAX, True
    if value < ENTRY_MIN:
        return ENTRY_MIN, True
    return value, False


def to_q15(value):
    return saturate(int(math.floor(value * 32768.0 + 0.5)))[0]


# seed tables

def _rsqrt_seed_table():
    table = [0] * 65
    for k in range(16, 64):
        table[k] = int(math.floor(2.0 ** 23 / math.sqrt(k) + 0.5))
    table[64] = 1 << 20
    return tuple(table)


RSQRT_SEED = _rsqrt_seed_table()
# item k of the factor unit's seed table, the seed T(k) and the slope G(k) = T(k) - T(k + 1); below 16 the
# default item, (0, 0)
RSQRT_TABLE = tuple((RSQRT_SEED[k], RSQRT_SEED[k] - RSQRT_SEED[k + 1]) if k >= 16 else (0, 0) for k in range(64))
# the factor unit's widths of Y0, t, v and Y, which the values of RSQRT_TABLE never exceed
Y0_BITS, T_BITS, V_BITS, Y_BITS = 22, 25, 26, 22
RECIP_SEED = tuple((1 << 37) // (k * 4096 + 2048) if k >= 64 else 0 for k in range(128))


def rsqrt_seed(k):
    return RSQRT_SEED[k]


def recip_seed(k):
    return RECIP_SEED[k]


# factor unit

def normalize(a):
    """m = a << h with h even and 2^38 <= m < 2^40, for 0 < a < 2^40."""
    zeros = 40 - a.bit_length()
    h = zeros - (zeros % 2)
    return a << h, h


def newton_product(m, table=RSQRT_TABLE):
    """Y0 * v for 2^38 <= m < 2^40, of which Y keeps the bits above 2^25; another table (one with an entry changed)
    keeps the factor unit's wrap-around."""
    k = m >> 34
    fraction = (m >> 24) & 0x3FF
    seed, slope = table[k]
    y0 = (seed - ((slope * fraction) >> 10)) % (1 << Y0_BITS)
    mh = m >> 16
    t = ((y0 * y0) >> 18) % (1 << T_BITS)
    u = (mh * t) >> 22
    v = (3 * (1 << 24) - u) % (1 << V_BITS)
    return y0 * v


def rsqrt(m, table=RSQRT_TABLE):
    return (newton_product(m, table) >> 25) % (1 << Y_BITS)


def factor(r, x, table=RSQRT_TABLE):
    """C and S in Q1.18 and the new diagonal P in Q4.15, with the saturation flag; table is the seed table."""
    if x == 0:
        return ONE, 0, r, False
    if r == 0:
        p, overflow = saturate(abs(x))
        return 0, (ONE if x > 0 else -ONE), p, overflow

    m, h = normalize(r * r + x * x)
    y = rsqrt(m, table)

    q = 22 - h // 2
    c = min(max((r * y) >> q, -ONE), ONE)
    s = min(max((x * y) >> q, -ONE), ONE)
    p, overflow = saturate(((m >> 16) * y) >> (24 + h // 2))
    return c, s, p, overflow


# update lane

def _lane_shift(total, round_even):
    if not round_even:
        return total >> 18
    quotient = total >> 18
    remainder = total & (ONE - 1)
    half = ONE >> 1
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rotate_pair(c, s, r, x, round_even=False):
    """One lane step; round_even selects the rounding of the first late change."""
    r_new, overflow_r = saturate(_lane_shift(c * r + s * x, round_even))
    x_new, overflow_x = saturate(_lane_shift(c * x - s * r, round_even))
    return r_new, x_new, overflow_r or overflow_x


def update(matrix, rows, round_even=False):
    """Fold rows (start, entries) into matrix in place; returns True when a result saturated."""
    batch = []
    for start, entries in rows:
        full = [0] * start + list(entries)
        assert len(full) == RHS + 1
        batch.append((start, full))

    overflow = False
    for i in range(ROWS):
        stored = matrix[i]
        for start, x in batch:
            if start > i:
                continue
            c, s, p, overflow_p = factor(stored[i], x[i])
            overflow |= overflow_p
            stored[i] = p
            x[i] = 0
            if s == 0 and c == ONE:
                continue
            for j in range(i + 1, RHS + 1):
                r_new, x_new, overflow_pair = rotate_pair(c, s, stored[j], x[j], round_even)
                stored[j] = r_new
                x[j] = x_new
                overflow |= overflow_pair
    return overflow


# back-substitution

def recip(mr):
    """About 2^37 / mr for 2^18 <= mr < 2^19."""
    z = RECIP_SEED[mr >> 12]
    for _ in range(2):
        w = (1 << 19) - ((mr * z) >> 19)
        z = (z * w) >> 18
    return z


def is_tiny(diagonal):
    return abs(diagonal) < TINY_LIMIT


def solve(matrix, num_cols, tiny_zero=False):
    """Returns the 128 increments and the ERRORS bits that the solve sets; tiny_zero selects the second late
    change."""
    n = min(num_cols, ROWS)
    deltas = [0] * ROWS
    flags = 0
    for i in range(n - 1, -1, -1):
        row = matrix[i]
        acc = 0
        for j in range(i + 1, n):
            acc += row[j] * deltas[j]
        t15 = (row[RHS] * (1 << 15) - acc) >> 15
        if t15 > (1 << 23) - 1 or t15 < -(1 << 23):
            t15 = min(max(t15, -(1 << 23)), (1 << 23) - 1)
            flags |= OVERFLOW

        diagonal = row[i]
        if diagonal == 0:
            flags |= ZERO_DIAGONAL
            continue
        if tiny_zero and is_tiny(diagonal):
            continue

        magnitude = min(abs(diagonal), ENTRY_MAX)
        e = 19 - magnitude.bit_length()
        z = recip(magnitude << e)
        delta = (t15 * z) >> (22 - e)
        if diagonal < 0:
            delta = -delta
        deltas[i], overflow = saturate(delta)
        if overflow:
            flags |= OVERFLOW
    return deltas, flags


# row beats

def beat_count(start):
    return (RHS + 1 - start + BEAT_ENTRIES - 1) // BEAT_ENTRIES


def make_beat(start, entries, last):
    beat = 0
    for position, value in enumerate(entries):
        beat |= (value & 0xFFFFF) << (20 * position)
    return beat | (start & 0x7F) << 120 | int(last) << 127


def row_beats(start, entries, padding=()):
    """Beats of a row whose entries cover columns start to 128, with padding past column 128."""
    assert len(entries) == RHS + 1 - start
    count = beat_count(start)
    spare = count * BEAT_ENTRIES - len(entries)
    filled = list(entries) + list(padding)[:spare]
    filled += [0] * (count * BEAT_ENTRIES - len(filled))
    return [make_beat(start, filled[b * 6:b * 6 + 6], b == count - 1) for b in range(count)]


def beat_fields(beat):
    entries = []
    for position in range(BEAT_ENTRIES):
        value = (beat >> (20 * position)) & 0xFFFFF
        entries.append(value - (1 << 20) if value & (1 << 19) else value)
    return (beat >> 120) & 0x7F, bool(beat >> 127 & 1), entries


class RowInput:
    """West port row framing and format check."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.start = None
        self.beats = []
        self.bad = False
        self.skipping = False

    def push(self, beat):
        """Returns ('row', start, entries), ('dropped',) or None."""
        start, last, entries = beat_fields(beat)
        if self.skipping:
            if last:
                self.skipping = False
            return None

        if self.start is None:
            self.start = start
            self.beats = []
            self.bad = False
        elif start != self.start:
            self.bad = True
        self.beats.append(entries)

        index = len(self.beats) - 1
        final = beat_count(self.start) - 1
        if last and index < final:
            self.start = None
            return ('dropped',)
        if index < final:
            return None

        row_start = self.start
        self.start = None
        if not last:
            self.skipping = True
            return ('dropped',)
        if self.bad:
            return ('dropped',)
        flat = [value for entries in self.beats for value in entries]
        return ('row', row_start, flat[:RHS + 1 - row_start])


class QruModel:
    """Register-level model of qru_top, with commands carried out at once when their rows are there."""

    def __init__(self, revision='base'):
        assert revision in REVISIONS
        self.eco = revision == 'eco'
        self.row_input = RowInput()
        self.core_reset()

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.window_valid = False
        self.tiny_diagonal = False
        self.matrix = None
        self.rows = deque()
        self.row_input.reset()
        self.pending = None
        self.batch_rows = self.registers[BATCH_ROWS]

    def apb_reset(self):
        pass

    # west port

    def push_beat(self, beat):
        result = self.row_input.push(beat)
        if result is None:
            return
        if result[0] == 'dropped':
            self.registers[ERRORS] |= ROW_FORMAT
            return
        self.rows.append((result[1], result[2]))
        if self.pending is not None:
            self._run(self.pending)

    def rows_buffered(self):
        return min(len(self.rows), BUFFER_SLOTS)

    # registers

    def status(self):
        value = (self.pending is not None) * BUSY | self.window_valid * WINDOW_VALID
        value |= self.tiny_diagonal * TINY_DIAGONAL
        return value | self.rows_buffered() << 8

    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return ID_VALUE, False
        if address == CTRL:
            return 0, False
        if address == STATUS:
            return self.status(), False
        if address in self.registers:
            return self.registers[address], False
        return 0, True

    def write(self, address, value):
        """Returns (pslverr, output beats of a started SPILL or SOLVE)."""
        address &= 0xFFC
        if address == CTRL:
            return False, self.control(value & 0x1F)
        if address in (ID, STATUS, UPDATE_CYCLES, SOLVE_CYCLES):
            return False, []
        if address in FIELD_MASKS:
            self.registers[address] = value & FIELD_MASKS[address]
            return False, []
        if address in (IRQ_STATUS, ERRORS):
            self.registers[address] &= ~value
            return False, []
        return True, []

    # commands

    def control(self, bits):
        if self.pending is not None or bits == 0 or bits & (bits - 1):
            self.registers[ERRORS] |= COMMAND
            return []
        # a command keeps the batch size it started with while it waits for rows
        self.batch_rows = self.registers[BATCH_ROWS]
        return self._run(bits)

    def _end(self):
        self.pending = None
        self.registers[IRQ_STATUS] |= 1

    def _run(self, command):
        if command == CLEAR:
            self.matrix = [[0] * (RHS + 1) for _ in range(ROWS)]
            self.rows.clear()
            self.row_input.reset()
            self.window_valid = True
            self.tiny_diagonal = False
            self._end()
            return []

        if not self.window_valid:
            self.registers[ERRORS] |= WINDOW
            self._end()
            return []

        if command in (UPDATE, LOAD):
            count = self.batch_rows
            if not 1 <= count <= 8:
                self.registers[ERRORS] |= COMMAND
                self._end()
                return []
            if len(self.rows) < count:
                self.pending = command
                return []
            batch = [self.rows.popleft() for _ in range(count)]
            if command == LOAD:
                for start, entries in batch:
                    self.matrix[start][start:] = list(entries)
            elif update(self.matrix, batch, self.eco):
                self.registers[ERRORS] |= OVERFLOW
            self._end()
            return []

        if command == SPILL:
            beats = []
            for i in range(self.registers[SPILL_FIRST], self.registers[SPILL_LAST] + 1):
                beats += row_beats(i, self.matrix[i][i:])
            self._end()
            return beats

        columns = self.registers[NUM_COLS]
        deltas, flags = solve(self.matrix, columns, self.eco)
        self.registers[ERRORS] |= flags
        if self.eco:
            self.tiny_diagonal = any(is_tiny(self.matrix[i][i]) for i in range(min(columns, ROWS)))
        self._end()
        return row_beats(0, deltas + [0])
