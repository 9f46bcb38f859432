import math
import sys
from collections import defaultdict, deque

# ring and slice timing, in clk cycles
COMMAND_START = 3        # CTRL in the clk domain to the scheduler's first row-buffer read
ROW_BUFFER_READ = 2      # row-buffer read to the injection register
ROW_BUFFER_WRITE = 1     # packed word complete to written in its slot
LINK_LATENCY = 3         # sender's out-port register, ring hop, receiver's in-port register
CREDIT_LATENCY = 3       # receiver's credit register, ring hop, sender's credit register
QUEUE_DEPTH = 24
FACTOR_OUTPUTS = 15      # leading entry to C and S
ROW_SPACING = 18         # leading entries at one stored row, factor loop bound
LANE_LATENCY = 4         # word read, two multiplier stages, add, truncate and saturate
WRITE_LATENCY = 1        # word merge to the SRAM write port
PASS_LATENCY = 1
LANE_OUTPUT_SLOTS = LANE_LATENCY + 2
DONE_LATENCY = 2         # FLUSH back at the top to STATUS.BUSY low

# back-substitution timing, in clk cycles
SOLVE_START = 4          # CTRL to the first row's words requested
SLICE_READ = 4           # rd_req to rd_rsp at the slice pins
RECIP_LATENCY = 8        # seed and two Newton steps for the first row
MAC_LATENCY = 3          # two multiplier stages and the accumulator
INCREMENT_LATENCY = 6    # lane sum, t15 clamp, product with Z, shift, negate, saturate
FORWARD_LATENCY = 1      # new increment back to the lanes

ROWS = 128
RHS = 128


class Link:
    def __init__(self):
        self.credits = QUEUE_DEPTH
        self.arrivals = defaultdict(list)
        self.returns = defaultdict(int)

    def send(self, t, beat):
        self.credits -= 1
        self.arrivals[t + LINK_LATENCY].append(beat)

    def release(self, t):
        self.returns[t + CREDIT_LATENCY] += 1

    def tick(self, t):
        self.credits += self.returns.pop(t, 0)
        return self.arrivals.pop(t, [])


class Slice:
    def __init__(self, index, cycles_per_pair, link_in, link_out):
        self.index = index
        self.cycles_per_pair = cycles_per_pair
        self.link_in = link_in
        self.link_out = link_out
        self.queue = deque()
        self.factor_jobs = deque()
        self.last_factor_start = -ROW_SPACING
        self.coefficients_ready = {}
        self.diagonal = {}
        self.lane_free = 0
        self.output = deque()
        self.word_written = {}
        self.reads = defaultdict(set)
        self.writes = defaultdict(list)
        self.last_write = 0
        self.held_writes = 0

    def rotates(self, column):
        return column < RHS and column % 4 == self.index

    def accept(self, t, beat):
        kind, key, column, first, last = beat
        if kind == 'entry' and first and self.rotates(column):
            self.diagonal[key] = column
            self.factor_jobs.append(key)
            self.link_in.release(t)
        else:
            self.queue.append(beat)

    def start_factors(self, t):
        while self.factor_jobs and t >= self.last_factor_start + ROW_SPACING:
            key = self.factor_jobs.popleft()
            self.last_factor_start = t
            ready = t + FACTOR_OUTPUTS
            self.coefficients_ready[key] = ready
            # a diagonal alone in its word gets a write of its own
            column = self.diagonal[key]
            if column % 6 == 5:
                self.writes[ready + 1].append((column // 6) % 3)
                self.last_write = max(self.last_write, ready + 1)

    def run_lane(self, t):
        if t < self.lane_free or not self.queue or len(self.output) >= LANE_OUTPUT_SLOTS:
            return
        kind, key, column, first, last = self.queue[0]

        # FLUSH leaves once every earlier beat and write is out
        if kind == 'flush' and (self.output or self.last_write >= t):
            return

        if kind == 'flush' or key not in self.diagonal:
            self.queue.popleft()
            self.link_in.release(t)
            self.output.append((t + PASS_LATENCY, (kind, key, column, first, last)))
            self.lane_free = t + 1
            return

        diagonal = self.diagonal[key]
        stored_row = diagonal // 4
        word = column // 6
        if t < self.coefficients_ready.get(key, math.inf) or t < self.word_written.get((stored_row, word), 0):
            return

        self.queue.popleft()
        self.link_in.release(t)
        if column == diagonal + 1 or column % 6 == 0:
            self.reads[word % 3].add(t)
        if column % 6 == 5 or column == RHS:
            write = t + LANE_LATENCY + WRITE_LATENCY
            self.writes[write].append(word % 3)
            self.word_written[(stored_row, word)] = write
            self.last_write = max(self.last_write, write)
        out = ('entry', key, column, column == diagonal + 1, column == RHS)
        self.output.append((t + LANE_LATENCY, out))
        self.lane_free = t + self.cycles_per_pair

    def write_port(self, t):
        # a write that meets a read in the same SRAM waits one cycle in the holding register
        for sram in self.writes.pop(t, []):
            if t in self.reads[sram]:
                self.held_writes += 1
                self.last_write = max(self.last_write, t + 1)

    def send(self, t):
        if self.output and self.output[0][0] <= t and self.link_out.credits > 0:
            self.link_out.send(t, self.output.popleft()[1])


def update_cycles(starts, multipliers):
    """Cycles of one UPDATE whose batch rows start at the given columns."""
    cycles_per_pair = 4 // multipliers
    links = [Link() for _ in range(5)]
    slices = [Slice(k, cycles_per_pair, links[k], links[k + 1]) for k in range(4)]

    injections = []
    for p in range(32):
        for b, start in enumerate(starts):
            if start // 4 <= p:
                injections.append((p, b, max(start, 4 * p)))
    first_pass = {b: start // 4 for b, start in enumerate(starts)}

    word_ready = {}
    sequence = deque()
    for p, b, column in injections:
        for c in range(column, RHS + 1):
            sequence.append(('entry', (p, b), c, c == column, c == RHS))
    sequence.append(('flush', None, 0, True, True))

    t = 0
    done = None
    while done is None:
        for k, link in enumerate(links):
            for beat in link.tick(t):
                if k < 4:
                    slices[k].accept(t, beat)
                    continue
                link.release(t)
                kind, key, column, first, last = beat
                if kind == 'flush':
                    done = t + DONE_LATENCY
                    continue
                p, b = key
                offset = column - 4 * (p + 1)
                if offset % 6 == 5 or column == RHS:
                    word = offset // 6
                    word_ready[(p + 1, b, word)] = t + ROW_BUFFER_WRITE + ROW_BUFFER_READ

        for piece in slices:
            piece.start_factors(t)
            piece.run_lane(t)
            piece.write_port(t)
            piece.send(t)

        if sequence and links[0].credits > 0:
            kind, key, column, first, last = sequence[0]
            if kind == 'flush':
                ready = 0
            else:
                p, b = key
                if p == first_pass[b]:
                    ready = COMMAND_START + ROW_BUFFER_READ
                else:
                    ready = word_ready.get((p, b, (column - 4 * p) // 6), math.inf)
            if t >= ready:
                links[0].send(t, sequence.popleft())
        t += 1

    return done, slices


def solve_cycles(num_cols=ROWS):
    """Cycles from the CTRL write to the last increment computed."""
    n = min(num_cols, ROWS)
    t = SOLVE_START + SLICE_READ + RECIP_LATENCY
    increment_ready = {}
    for i in range(n - 1, -1, -1):
        other = max(0, n - i - 2)
        issue_end = t + math.ceil(other / 2)
        if i + 1 < n:
            issue_end = max(issue_end, increment_ready[i + 1]) + 1
        increment_ready[i] = issue_end + MAC_LATENCY + INCREMENT_LATENCY + FORWARD_LATENCY
        t = issue_end
    return increment_ready[0] - FORWARD_LATENCY if n else SOLVE_START


def slice_zero_floor(starts, multipliers):
    """Pair work of slice 0 and what the link and the factor loop add to it, row by row."""
    cycles_per_pair = 4 // multipliers
    work = 0
    floor = 0
    for p in range(32):
        pairs = RHS - 4 * p
        for start in starts:
            if start <= 4 * p:
                work += pairs * cycles_per_pair
                # the leading entry takes a link cycle of its own
                floor += max(pairs * cycles_per_pair, pairs + 1, ROW_SPACING) - pairs * cycles_per_pair
    return work, floor


def main():
    dense = [0] * 6
    rows = []
    for multipliers, budget in ((4, 14000), (2, 28000)):
        cycles, slices = update_cycles(dense, multipliers)
        work, floor = slice_zero_floor(dense, multipliers)
        held = sum(piece.held_writes for piece in slices)
        rows.append(('UPDATE, six dense rows, %d multipliers' % multipliers, work, floor,
                     cycles - work - floor, cycles, budget, held))

    solve = solve_cycles()
    products = ROWS * (ROWS - 1) // 2
    rows.append(('SOLVE, 128 columns', products // 2, 0, solve - products // 2, solve, 4500, '-'))

    header = ('run', 'lane', 'row floor', 'fill', 'cycles', 'budget', 'held writes')
    widths = (38, 8, 9, 5, 6, 6, 11)
    print('  '.join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    failed = False
    for row in rows:
        print('  '.join(str(v).ljust(w) if i == 0 else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths))))
        failed |= row[4] > row[5]
    if failed:
        print('cycle model: a run exceeds its budget')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
