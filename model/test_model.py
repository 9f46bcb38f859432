import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qru_model as qru  # noqa: E402

Q15 = 32768.0

# bounds against double precision, in LSB of each result
COEFFICIENT_LSB = 4
DIAGONAL_LSB = 2
RECIP_LSB = 2
SOLVE_LSB = 4
# Gram entries reach about 20, so this is about 5e-4 relative
GRAM_TOLERANCE = 0.01


def operands(rng, count):
    pairs = [(1, 1), (-1, 1), (qru.ENTRY_MAX, qru.ENTRY_MAX), (qru.ENTRY_MIN, 1), (1, qru.ENTRY_MIN),
             (3 << 15, 1), (1, 3 << 15), (qru.ENTRY_MAX, -qru.ENTRY_MAX)]
    for _ in range(count):
        r = rng.randint(qru.ENTRY_MIN, qru.ENTRY_MAX) >> rng.randint(0, 19)
        x = rng.randint(qru.ENTRY_MIN, qru.ENTRY_MAX) >> rng.randint(0, 19)
        if r and x:
            pairs.append((r, x))
    return pairs


def block(rng, off=0.05):
    matrix = [[0] * (qru.RHS + 1) for _ in range(qru.ROWS)]
    for i in range(qru.ROWS):
        matrix[i][i] = qru.to_q15(rng.uniform(1.0, 4.0))
        for j in range(i + 1, qru.RHS):
            matrix[i][j] = qru.to_q15(rng.uniform(-off, off))
        matrix[i][qru.RHS] = qru.to_q15(rng.uniform(-0.5, 0.5))
    return matrix


def factor_rows(rng, count):
    return [(0, [qru.to_q15(rng.uniform(-0.5, 0.5)) for _ in range(qru.RHS + 1)]) for _ in range(count)]


def to_float(matrix):
    return np.array(matrix, dtype=float) / Q15


def test_seed_tables():
    assert qru.rsqrt_seed(16) == 1 << 21
    assert qru.rsqrt_seed(64) == 1 << 20
    assert all(qru.rsqrt_seed(k) > qru.rsqrt_seed(k + 1) for k in range(16, 64))
    assert qru.rsqrt_seed(17) == 2034536
    assert qru.rsqrt_seed(18) == 1977214
    assert qru.rsqrt_seed(25) == 1677722
    assert qru.rsqrt_seed(63) == 1056865
    assert qru.recip_seed(64) == (1 << 37) // (64 * 4096 + 2048)
    assert qru.recip_seed(127) == (1 << 37) // (127 * 4096 + 2048)


def test_seed_table_widths():
    """The table fits the factor unit's 22-bit seed and 16-bit slope fields, and at both ends of every (k, f) bucket
    Y0, t, v and Y stay inside their widths, so rsqrt's wrap-around changes nothing with this table."""
    for k in range(16, 64):
        seed, slope = qru.RSQRT_TABLE[k]
        assert 0 < seed < 1 << 22 and 0 < slope < 1 << 16, k
        assert slope == qru.rsqrt_seed(k) - qru.rsqrt_seed(k + 1)
        for fraction in range(1 << 10):
            y0 = seed - ((slope * fraction) >> 10)
            t = (y0 * y0) >> 18
            assert 0 <= y0 < 1 << qru.Y0_BITS and t < 1 << qru.T_BITS, (k, fraction)
            low = (k << 34) | (fraction << 24)
            for m in (low, low | ((1 << 24) - 1)):
                v = 3 * (1 << 24) - (((m >> 16) * t) >> 22)
                assert 0 <= v < 1 << qru.V_BITS and (y0 * v) >> 25 < 1 << qru.Y_BITS, (k, fraction, m)
    assert all(qru.RSQRT_TABLE[k] == (0, 0) for k in range(16))


def test_factor_against_float():
    rng = random.Random(11)
    for r, x in operands(rng, 20000):
        c, s, p, overflow = qru.factor(r, x)
        norm = math.hypot(r, x)
        assert abs(c - r / norm * qru.ONE) <= COEFFICIENT_LSB, (r, x, c)
        assert abs(s - x / norm * qru.ONE) <= COEFFICIENT_LSB, (r, x, s)
        if norm < qru.ENTRY_MAX:
            assert not overflow
            assert abs(p - norm) <= DIAGONAL_LSB, (r, x, p, norm)
        else:
            assert p == qru.ENTRY_MAX


def test_recip_every_input():
    worst = 0.0
    for mr in range(1 << 18, 1 << 19):
        worst = max(worst, abs(qru.recip(mr) - (1 << 37) / mr))
    assert worst <= RECIP_LSB, worst


def test_identity_is_exact():
    rng = random.Random(12)
    for r in (0, 3 << 15, -(2 << 15), 1, qru.ENTRY_MAX, qru.ENTRY_MIN):
        assert qru.factor(r, 0) == (qru.ONE, 0, r, False)
    for _ in range(2000):
        r = rng.randint(qru.ENTRY_MIN, qru.ENTRY_MAX)
        x = rng.randint(qru.ENTRY_MIN, qru.ENTRY_MAX)
        assert qru.rotate_pair(qru.ONE, 0, r, x) == (r, x, False)

    # many identity rotations leave a diagonal of 3.0 as it is
    matrix = [[0] * (qru.RHS + 1) for _ in range(qru.ROWS)]
    matrix[10][10] = 3 << 15
    matrix[10][11:] = [rng.randint(-4096, 4096) for _ in range(qru.RHS - 10)]
    before = [row[:] for row in matrix]
    row = [0] * (qru.RHS + 1 - 10)
    row[-1] = 12345
    for _ in range(100):
        assert not qru.update(matrix, [(10, row[:])])
    assert matrix == before


def test_exchange_is_exact():
    rng = random.Random(13)
    for _ in range(2000):
        x = rng.randint(qru.ENTRY_MIN + 1, qru.ENTRY_MAX)
        if x == 0:
            continue
        c, s, p, overflow = qru.factor(0, x)
        assert (c, s, p, overflow) == (0, qru.ONE if x > 0 else -qru.ONE, abs(x), False)
        r_j = rng.randint(qru.ENTRY_MIN + 1, qru.ENTRY_MAX)
        x_j = rng.randint(qru.ENTRY_MIN + 1, qru.ENTRY_MAX)
        r_new, x_new, overflow = qru.rotate_pair(c, s, r_j, x_j)
        assert not overflow
        assert (r_new, x_new) == ((x_j, -r_j) if x > 0 else (-x_j, r_j))
    assert qru.factor(0, qru.ENTRY_MIN) == (0, -qru.ONE, qru.ENTRY_MAX, True)


def test_update_against_float_qr():
    rng = random.Random(14)
    matrix = block(rng)
    rows = factor_rows(rng, 6)
    before = to_float(matrix)
    new_rows = np.array([entries for _, entries in rows], dtype=float) / Q15

    assert not qru.update(matrix, rows)
    after = to_float(matrix)
    assert all(matrix[i][i] > 0 for i in range(qru.ROWS))
    assert all(matrix[i][j] == 0 for i in range(qru.ROWS) for j in range(i))

    # the residual of column 128 is dropped, so its own Gram entry is left out
    expected = before.T @ before + new_rows.T @ new_rows
    difference = np.abs(after.T @ after - expected)
    difference[qru.RHS, qru.RHS] = 0.0
    assert difference.max() <= GRAM_TOLERANCE, difference.max()


def test_solve_against_numpy():
    rng = random.Random(15)
    matrix = block(rng)
    assert not qru.update(matrix, factor_rows(rng, 6))
    values = to_float(matrix)
    for n in (128, 57, 1):
        deltas, flags = qru.solve(matrix, n)
        assert flags == 0
        expected = np.linalg.solve(values[:n, :n], values[:n, qru.RHS])
        error = np.abs(np.array(deltas[:n]) / Q15 - expected).max() * Q15
        assert error <= SOLVE_LSB, (n, error)
        assert deltas[n:] == [0] * (qru.ROWS - n)


def test_solve_flags():
    matrix = [[0] * (qru.RHS + 1) for _ in range(qru.ROWS)]
    matrix[0][0] = 1 << 15
    matrix[0][qru.RHS] = 1 << 15
    matrix[2][2] = -(2 << 15)
    matrix[2][qru.RHS] = 1 << 15
    deltas, flags = qru.solve(matrix, 3)
    assert flags == qru.ZERO_DIAGONAL
    assert deltas[:3] == [1 << 15, 0, -(1 << 14)]

    matrix[1][1] = 1
    matrix[1][qru.RHS] = 1 << 15
    deltas, flags = qru.solve(matrix, 3)
    assert flags == qru.OVERFLOW
    assert deltas[1] == qru.ENTRY_MAX


def test_round_half_even():
    half = qru.ONE >> 1
    # C = 0.5 and S = 0 put every odd entry on a tie
    for entry, truncated, rounded in ((3, 1, 2), (5, 2, 2), (7, 3, 4), (-3, -2, -2), (-5, -3, -2)):
        assert qru.rotate_pair(half, 0, entry, entry) == (truncated, truncated, False)
        assert qru.rotate_pair(half, 0, entry, entry, True) == (rounded, rounded, False)
    assert qru.rotate_pair(half, 1, 1, 1, True)[0] == 1
    assert qru.rotate_pair(half, 1, 1, 1)[0] == 0

    # ties at both ends of the range
    assert qru.rotate_pair(qru.ONE, half, qru.ENTRY_MAX, 1) == (qru.ENTRY_MAX, -262143, False)
    assert qru.rotate_pair(qru.ONE, half, qru.ENTRY_MAX, 1, True) == (qru.ENTRY_MAX, -262142, True)
    assert qru.rotate_pair(qru.ONE, half, qru.ENTRY_MIN, -1) == (qru.ENTRY_MIN, 262143, True)
    assert qru.rotate_pair(qru.ONE, half, qru.ENTRY_MIN, -1, True) == (qru.ENTRY_MIN, 262143, False)

    # identity and exchange stay exact
    rng = random.Random(16)
    for _ in range(2000):
        r = rng.randint(qru.ENTRY_MIN, qru.ENTRY_MAX)
        x = rng.randint(qru.ENTRY_MIN + 1, qru.ENTRY_MAX)
        assert qru.rotate_pair(qru.ONE, 0, r, x, True) == (r, x, False)
        assert qru.rotate_pair(0, qru.ONE, r, x, True)[:2] == (x, -r)


def test_tiny_diagonal():
    diagonals = [1023, -1023, 1024, -1024, 1025, -1025, qru.ENTRY_MIN, 0, 1]
    matrix = [[0] * (qru.RHS + 1) for _ in range(qru.ROWS)]
    for i, diagonal in enumerate(diagonals):
        matrix[i][i] = diagonal
        matrix[i][qru.RHS] = 1 << 12
    n = len(diagonals)
    deltas, flags = qru.solve(matrix, n, tiny_zero=True)
    assert [delta == 0 for delta in deltas[:n]] == [qru.is_tiny(diagonal) for diagonal in diagonals]
    assert flags == qru.ZERO_DIAGONAL
    base, base_flags = qru.solve(matrix, n)
    assert base_flags == qru.ZERO_DIAGONAL | qru.OVERFLOW
    assert deltas[2:6] == base[2:6]

    model = qru.QruModel('eco')
    model.write(qru.CTRL, qru.CLEAR)
    model.matrix = matrix
    model.write(qru.NUM_COLS, n)
    model.write(qru.CTRL, qru.SOLVE)
    assert model.status() & qru.TINY_DIAGONAL
    model.write(qru.NUM_COLS, 2)
    model.write(qru.CTRL, qru.SOLVE)
    assert model.status() & qru.TINY_DIAGONAL
    model.write(qru.NUM_COLS, 0)
    model.write(qru.CTRL, qru.SOLVE)
    assert not model.status() & qru.TINY_DIAGONAL


def test_row_format():
    model = qru.QruModel()
    model.write(qru.CTRL, qru.CLEAR)
    good = qru.row_beats(120, list(range(9)))
    early = qru.row_beats(100, [1] * 29)
    early[1] |= 1 << 127
    missing = qru.row_beats(122, [2] * 7)
    missing[1] &= ~(1 << 127)
    moved = qru.row_beats(116, [3] * 13)
    moved[1] = moved[1] & ~(0x7F << 120) | 115 << 120
    for beat in good + early[:2] + good + missing + qru.row_beats(127, [4, 4]) + moved + good:
        model.push_beat(beat)
    assert model.read(qru.ERRORS)[0] == qru.ROW_FORMAT
    assert model.rows_buffered() == 3
    assert all(row == (120, list(range(9))) for row in model.rows)


def main():
    failed = 0
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith('test_')]
    for name, test in tests:
        try:
            test()
            print('PASS', name)
        except AssertionError as error:
            failed += 1
            print('FAIL', name, error)
    print('%d passed, %d failed' % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
