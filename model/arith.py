"""Bit-exact arithmetic of the lanes and the rotation-parameter unit."""

import math
import random

E_MIN = -(1 << 15)
E_MAX = (1 << 15) - 1
K_MIN = -(1 << 17)
K_MAX = (1 << 17) - 1
K_ONE = 1 << 16
W_BITS = 48

S_PLAIN = 0
S_CONJ = 1
S_NEG = 2
S_NEG_CONJ = 3


# Rounding and saturation

def rnd(v, n):
    if n == 0:
        return v
    if n < 0:
        raise ValueError("negative rounding shift")
    magnitude = (abs(v) + (1 << (n - 1))) >> n
    return -magnitude if v < 0 else magnitude


def sat(v, low, high):
    return max(low, min(high, v))


def sat_e(v):
    return sat(v, E_MIN, E_MAX)


def sat_k(v):
    return sat(v, K_MIN, K_MAX)


def to_e(w, n):
    return sat_e(rnd(w, n))


def wrap(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


# Complex helpers, values are (re, im) tuples of ints

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cneg(a):
    return (-a[0], -a[1])


def cmap(function, a):
    return (function(a[0]), function(a[1]))


def cnorm(a):
    return a[0] * a[0] + a[1] * a[1]


def e_to_w(e):
    return (e[0] << 16, e[1] << 16)


def k_to_w(k):
    return (k[0] << 14, k[1] << 14)


# Row words

def pack_row(elements):
    word = 0
    for j, (re, im) in enumerate(elements):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * j)
    return word


def unpack_row(word):
    elements = []
    for j in range(8):
        part = (word >> (32 * j)) & 0xFFFFFFFF
        elements.append((wrap(part, 16), wrap(part >> 16, 16)))
    return elements


# Reciprocal square root

def seed(index):
    if index < 32:
        divisor = 65 + 2 * index
    else:
        divisor = 4 * index + 2
    return (math.isqrt((1 << 42) // divisor) + 1) >> 1


SEED_TABLE = [seed(index) for index in range(64)]


def rsq_full(m):
    """Return (y, q, mn18) for 0 < m < 2**48."""
    if m <= 0 or m >= 1 << 48:
        raise ValueError("RSQ operand out of range")
    p = m.bit_length()
    p += p & 1
    q = p // 2
    if p >= 32:
        mn = m >> (p - 32)
    else:
        mn = m << (32 - p)

    if mn >> 31:
        index = 32 + ((mn >> 26) & 31)
    else:
        index = (mn >> 25) & 31
    y = SEED_TABLE[index]

    mn18 = mn >> 14
    for _ in range(2):
        t1 = (y * y) >> 16
        t2 = (mn18 * t1) >> 18
        t3 = 3 * 65536 - t2
        y = (y * t3) >> 17
    return y, q, mn18


def rsq(m):
    y, q, _ = rsq_full(m)
    return y, q


def root(m, shift):
    """rnd(mn18(m)*y, shift - q), the square root of m scaled by 2**(shift-34)."""
    y, q, mn18 = rsq_full(m)
    return rnd(mn18 * y, shift - q)


# Rotation-parameter unit

def givens(x, y):
    """Return (c, s, r) of the rotation that zeroes y against x."""
    largest = max(abs(x[0]), abs(x[1]), abs(y[0]), abs(y[1]))
    if largest == 0:
        return K_ONE, (0, 0), (0, 0)

    k = largest.bit_length() - 16
    if k >= 0:
        xn = (x[0] >> k, x[1] >> k)
        yn = (y[0] >> k, y[1] >> k)
    else:
        xn = (x[0] << -k, x[1] << -k)
        yn = (y[0] << -k, y[1] << -k)

    nx = cnorm(xn)
    n = nx + cnorm(yn)
    yg, qg, mn18g = rsq_full(n)

    if nx == 0:
        phase = (K_ONE, 0)
        a = 0
    else:
        yh, qh, mn18h = rsq_full(nx)
        phase = cmap(lambda v: sat_k(rnd(v * yh, qh)), xn)
        a = rnd(mn18h * yh, 34 - qh)

    c = sat_k(rnd(a * yg, qg))
    v = cmap(lambda part: rnd(part * yg, qg), conj(yn))
    s = cmap(lambda part: sat_k(rnd(part, 16)), cmul(phase, v))
    rootn = rnd(mn18g * yg, 34 - qg)
    r = cmap(lambda part: sat_e(rnd(part * rootn, 32 - k)), phase)
    return c, s, r


def house_a(sigma, x0):
    """Return (r_kk, v0, d2) for a column of squared norm sigma and top x0."""
    if sigma == 0:
        return (0, 0), (0, 0), 0

    alpha = root(sigma, 34)
    nx0 = cnorm(x0)
    if nx0 == 0:
        phase = (K_ONE, 0)
    else:
        yx, qx = rsq(nx0)
        phase = cmap(lambda v: sat_k(rnd(v * yx, qx)), x0)

    r_kk = cmap(lambda v: sat_e(rnd(-v * alpha, 17)), phase)
    v0 = (x0[0] + rnd(phase[0] * alpha, 17), x0[1] + rnd(phase[1] * alpha, 17))

    # Take |v|^2 from the rounded v0 rather than from 2*(sigma + alpha*|x0|).
    # The Q14 rounding of v0 otherwise leaves u off unit norm for small
    # columns, and the reflection then scales the other columns.
    d2 = sigma + 4 * (cnorm(v0) - nx0)
    return r_kk, v0, d2


def house_b(d2):
    if d2 == 0:
        return 0, 1
    return rsq(d2)


def hu(e, yd, qd):
    return cmap(lambda v: sat_k(rnd(v * yd, qd - 1)), e)


def mag(x):
    n = cnorm(x)
    if n == 0:
        return 0
    return sat_e(root(n, 34))


# Lane operations

def effective_sine(s, mode):
    if mode == S_PLAIN:
        return s
    if mode == S_CONJ:
        return conj(s)
    if mode == S_NEG:
        return cneg(s)
    return cneg(conj(s))


def lane_rot(c, s, mode, x, y):
    product = cmul(effective_sine(s, mode), y)
    z = (c * x[0] + product[0], c * x[1] + product[1])
    return cmap(lambda v: sat_e(rnd(v, 16)), z)


def mac_product(m, y, conjugate, m_is_coef):
    if conjugate:
        m = conj(m)
    product = cmul(m, y)
    if m_is_coef:
        return product
    return (product[0] << 2, product[1] << 2)


def mac(acc, m, y, conjugate, m_is_coef, first):
    product = mac_product(m, y, conjugate, m_is_coef)
    if first:
        return product
    return (acc[0] + product[0], acc[1] + product[1])


# Float checks

def _float_givens_error(x, y):
    c, s, r = givens(x, y)
    cf = c / 65536
    sf = complex(s[0], s[1]) / 65536
    xf = complex(x[0], x[1])
    yf = complex(y[0], y[1])
    scale = max(abs(xf), abs(yf))
    new_q = cf * yf - sf.conjugate() * xf
    new_p = cf * xf + sf * yf
    rf = complex(r[0], r[1]) * 2.0 ** 16
    unit_error = abs(cf * cf + abs(sf) ** 2 - 1)
    zero_error = abs(new_q) / scale * 2.0 ** 14
    diagonal_error = 0.0
    if abs(new_p) < 1.9 * 2.0 ** 30:
        diagonal_error = abs(new_p - rf) / 2.0 ** 16
    return unit_error, zero_error, diagonal_error


def _householder_error(generator):
    rows = generator.randrange(2, 17)
    scale = generator.choice([1.0, 0.5, 0.1, 0.01, 0.001])
    column = []
    for _ in range(rows):
        column.append(tuple(int(generator.gauss(0, 1) * scale * 4000) for _ in range(2)))
    column = [cmap(sat_e, a) for a in column]
    if generator.random() < 0.2:
        column[0] = (0, 0)

    sigma = sum(mac_product(a, a, True, False)[0] for a in column)
    if sigma == 0 or sigma >= 63 << 24:
        return 0.0, 0.0
    r_kk, v0, d2 = house_a(sigma, column[0])
    yd, qd = house_b(d2)
    u = [hu(v0, yd, qd)] + [hu(a, yd, qd) for a in column[1:]]
    w = (0, 0)
    for ui, a in zip(u, column):
        w = mac(w, ui, a, True, True, False)
    w_e = cmap(lambda part: to_e(-part, 15), w)
    updated = [lane_rot(K_ONE, ui, S_PLAIN, a, w_e) for ui, a in zip(u, column)]

    unit_error = abs(sum(cnorm(ui) for ui in u) / 2.0 ** 32 - 1)
    residual = max(abs(updated[0][0] - r_kk[0]), abs(updated[0][1] - r_kk[1]))
    for a in updated[1:]:
        residual = max(residual, abs(a[0]), abs(a[1]))
    return unit_error, residual


def self_check(cases=20000, seed_value=1):
    generator = random.Random(seed_value)

    for index in range(64):
        if index < 32:
            middle = (65 + 2 * index) / 256
        else:
            middle = (4 * index + 2) / 256
        assert abs(SEED_TABLE[index] - 65536 / math.sqrt(middle)) <= 0.5

    worst_rsq = 0.0
    for _ in range(cases):
        m = generator.randrange(1, 1 << generator.randrange(1, 49))
        y, q = rsq(m)
        error = abs(y * 2.0 ** -(16 + q) * math.sqrt(m) - 1)
        worst_rsq = max(worst_rsq, error)
    assert worst_rsq < 2.0 ** -15, worst_rsq

    worst = [0.0, 0.0, 0.0]
    for _ in range(cases):
        bits = generator.randrange(2, 48)
        limit = 1 << (bits - 1)
        x = tuple(generator.randrange(-limit, limit) for _ in range(2))
        y = tuple(generator.randrange(-limit, limit) for _ in range(2))
        if generator.random() < 0.1:
            x = (0, 0)
        if generator.random() < 0.1:
            y = (0, 0)
        if x == (0, 0) and y == (0, 0):
            continue
        errors = _float_givens_error(x, y)
        worst = [max(a, b) for a, b in zip(worst, errors)]
    assert worst[0] < 2.0 ** -13, worst
    assert worst[1] < 2.0, worst
    assert worst[2] < 2.0, worst

    worst_house = [0.0, 0.0]
    for _ in range(cases // 10):
        errors = _householder_error(generator)
        worst_house = [max(a, b) for a, b in zip(worst_house, errors)]
    assert worst_house[0] < 2.0 ** -13, worst_house
    assert worst_house[1] <= 4, worst_house
    return worst_rsq, worst, worst_house


if __name__ == "__main__":
    rsq_error, givens_errors, house_errors = self_check()
    print("rsq relative error %.3g (2^%.2f)" % (rsq_error, math.log2(rsq_error)))
    print("givens |c|^2+|s|^2-1 %.3g, residual %.2f LSB, diagonal %.2f LSB" % tuple(givens_errors))
    print("householder |u|^2-1 %.3g, residual %d LSB" % tuple(house_errors))
