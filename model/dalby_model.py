"""Bit-exact job and message model of the dalby-svd node."""

import sys
from collections import Counter
from contextlib import contextmanager
from dataclasses import dataclass, field

from . import arith
from .arith import K_ONE, S_PLAIN, S_NEG_CONJ

ZERO = (0, 0)
BLOCK_ROWS = 16
LAYERS = 8
FACTOR_BEATS = 8
RESULT_BEATS = 9
EXP_MAX = 15
SVD_SWEEPS = 4

ERROR_BLOCK_LENGTH = 1
ERROR_CHAIN_LENGTH = 2
ERROR_TAG_MISMATCH = 4


# Saturation probe

_current_job = "idle"


def _set_job(name):
    global _current_job
    _current_job = name


def _clamp_site(name):
    frame = sys._getframe(2)
    while frame is not None and frame.f_code.co_name in ("<lambda>", "cmap", "to_e"):
        frame = frame.f_back
    if frame is None:
        return "unknown"
    site = frame.f_code.co_name

    # GIVENS has one E output, so an E clamp inside it is r, which no job uses.
    if site == "givens" and name == "E":
        site = "givens.r"
    caller = frame.f_back
    while caller is not None and caller.f_globals.get("__name__") != __name__:
        caller = caller.f_back
    if caller is not None:
        site += " in " + caller.f_code.co_name
    return site


@contextmanager
def count_saturations():
    """Count every value that sat_e or sat_k clamps, keyed by (job, format, site)."""
    counts = Counter()
    original_e = arith.sat_e
    original_k = arith.sat_k

    def probe(limit, name):
        def clamp(v):
            result = limit(v)
            if result != v:
                counts[(_current_job, name, _clamp_site(name))] += 1
            return result
        return clamp

    # The arithmetic calls sat_e and sat_k through its module globals, so
    # replacing them there reaches every clamp.
    arith.sat_e = probe(original_e, "E")
    arith.sat_k = probe(original_k, "K")
    try:
        yield counts
    finally:
        arith.sat_e = original_e
        arith.sat_k = original_k


# Matrix helpers, elements are (re, im) tuples of ints

def zeros(rows, columns=LAYERS):
    return [[ZERO] * columns for _ in range(rows)]


def upper(matrix):
    return [[matrix[i][j] if j >= i else ZERO for j in range(LAYERS)] for i in range(LAYERS)]


def column_norms(matrix):
    return [sum(arith.cnorm(row[j]) for row in matrix) for j in range(LAYERS)]


def scale_rows(matrix, c):
    return [[arith.lane_rot(c, ZERO, S_PLAIN, x, ZERO) for x in row] for row in matrix]


def shift_in(matrix, shift):
    if shift >= 17:
        return zeros(len(matrix))
    return scale_rows(matrix, 1 << (16 - shift))


def norm_fits(norm_q28):
    return 64 * norm_q28 < 63 << 28


# QR of a channel block

def qr(block):
    """Householder QR of a 16x8 block. Returns the 8x8 factor and its exponent."""
    _set_job("qr")
    norms = column_norms(block)
    el = 0
    while any(64 * n >= (63 << 28) * 4 ** el for n in norms):
        el += 1
    a = scale_rows(block, 1 << (16 - el))

    factor = zeros(LAYERS)
    for k in range(LAYERS):
        sigma = sum(arith.mac_product(a[i][k], a[i][k], True, False)[0] for i in range(k, BLOCK_ROWS))
        r_kk, v0, d2 = arith.house_a(sigma, a[k][k])
        yd, qd = arith.house_b(d2)
        u = [ZERO] * BLOCK_ROWS
        u[k] = arith.hu(v0, yd, qd)
        for i in range(k + 1, BLOCK_ROWS):
            u[i] = arith.hu(a[i][k], yd, qd)

        for j in range(k + 1, LAYERS):
            w_re = w_im = 0
            for i in range(k, BLOCK_ROWS):
                product = arith.mac_product(u[i], a[i][j], True, True)
                w_re += product[0]
                w_im += product[1]
            w_j = (arith.to_e(-w_re, 15), arith.to_e(-w_im, 15))
            for i in range(k, BLOCK_ROWS):
                a[i][j] = arith.lane_rot(K_ONE, u[i], S_PLAIN, a[i][j], w_j)

        factor[k][k] = r_kk
        for j in range(k + 1, LAYERS):
            factor[k][j] = a[k][j]
    return factor, el


# Merge of a chain factor with a local factor

def merge_exponent(rc, ec, rl, el):
    e0 = max(ec, el)
    norms_c = column_norms(rc)
    norms_l = column_norms(rl)
    e = e0
    for nc, nl in zip(norms_c, norms_l):
        if not norm_fits((nc >> 2 * (e0 - ec)) + (nl >> 2 * (e0 - el))):
            e = e0 + 1
    return min(e, EXP_MAX)


def merge(rc, ec, rl, el):
    """Givens merge of [Rc; Rl]. Returns the merged factor and its exponent."""
    _set_job("merge")
    rc = upper(rc)
    rl = upper(rl)
    e = merge_exponent(rc, ec, rl, el)
    rc = shift_in(rc, e - ec)
    rl = shift_in(rl, e - el)

    for wave in range(2 * LAYERS - 1):
        for i in range(LAYERS):
            k = wave - i
            if k < i or k >= LAYERS:
                continue
            c, s, _ = arith.givens(arith.e_to_w(rc[k][k]), arith.e_to_w(rl[i][k]))
            for j in range(k, LAYERS):
                old_c = rc[k][j]
                old_l = rl[i][j]
                rc[k][j] = arith.lane_rot(c, s, S_PLAIN, old_c, old_l)
                rl[i][j] = arith.lane_rot(c, s, S_NEG_CONJ, old_l, old_c)
    return upper(rc), e


# Kogbetliantz SVD

def step_pairs(t):
    pairs = [(t, 7)]
    for m in range(1, 4):
        p, q = sorted(((t + m) % 7, (t - m) % 7))
        pairs.append((p, q))
    return pairs


def pair_parameters(x, p, q):
    a = x[p][p]
    b = x[p][q]
    c0 = x[q][p]
    d = x[q][q]

    alpha = arith.mac_product(a, a, True, False)[0] + arith.mac_product(c0, c0, True, False)[0]
    gamma = arith.mac_product(b, b, True, False)[0] + arith.mac_product(d, d, True, False)[0]
    ab = arith.mac_product(a, b, True, False)
    cd = arith.mac_product(c0, d, True, False)
    beta = (ab[0] + cd[0], ab[1] + cd[1])

    c2, s2, _ = arith.givens((gamma - alpha, 0), (2 * beta[0], -2 * beta[1]))
    cv, sv, _ = arith.givens(arith.k_to_w((K_ONE + c2, 0)), arith.k_to_w(arith.conj(s2)))

    if gamma >= alpha:
        q_new = arith.lane_rot(cv, sv, S_PLAIN, d, c0)
        p_new = arith.lane_rot(cv, sv, S_PLAIN, b, a)
        c1, s1, _ = arith.givens(arith.e_to_w(q_new), arith.e_to_w(p_new))
        return (cv, sv), (c1, (-s1[0], s1[1]))

    x_new = arith.lane_rot(cv, sv, S_NEG_CONJ, a, b)
    y_new = arith.lane_rot(cv, sv, S_NEG_CONJ, c0, d)
    cl, sl, _ = arith.givens(arith.e_to_w(x_new), arith.e_to_w(y_new))
    return (cv, sv), (cl, sl)


def rotate_columns(matrix, p, q, c, s):
    for row in matrix:
        old_p = row[p]
        old_q = row[q]
        row[p] = arith.lane_rot(c, s, S_NEG_CONJ, old_p, old_q)
        row[q] = arith.lane_rot(c, s, S_PLAIN, old_q, old_p)


def rotate_rows(matrix, p, q, c, s):
    row_p = matrix[p]
    row_q = matrix[q]
    for j in range(LAYERS):
        old_p = row_p[j]
        old_q = row_q[j]
        row_p[j] = arith.lane_rot(c, s, S_PLAIN, old_p, old_q)
        row_q[j] = arith.lane_rot(c, s, S_NEG_CONJ, old_q, old_p)


def svd(r, e):
    """Returns the singular values (E), V (8x8, 16384 = 1.0) and their exponent."""
    _set_job("svd")
    x = scale_rows(r, 1 << 15)
    e_svd = min(e + 1, EXP_MAX)
    v = zeros(LAYERS)
    for i in range(LAYERS):
        v[i][i] = (1 << 14, 0)

    for _ in range(SVD_SWEEPS):
        for t in range(7):
            pairs = step_pairs(t)
            parameters = [pair_parameters(x, p, q) for p, q in pairs]
            for (p, q), ((cv, sv), _) in zip(pairs, parameters):
                rotate_columns(x, p, q, cv, sv)
                rotate_columns(v, p, q, cv, sv)
            for (p, q), (_, (cl, sl)) in zip(pairs, parameters):
                rotate_rows(x, p, q, cl, sl)

    sigmas = [arith.mag(x[i][i]) for i in range(LAYERS)]
    return sigmas, v, e_svd


# Messages

@dataclass
class Beat:
    tag: int
    exp: int
    last: int
    row: int


def factor_message(factor, tag, exp):
    rows = upper(factor)
    return [Beat(tag, exp, int(k == FACTOR_BEATS - 1), arith.pack_row(rows[k])) for k in range(FACTOR_BEATS)]


def result_message(sigmas, v, tag, exp):
    rows = [[(sigma, 0) for sigma in sigmas]] + v
    return [Beat(tag, exp, int(k == RESULT_BEATS - 1), arith.pack_row(rows[k])) for k in range(RESULT_BEATS)]


def message_rows(beats):
    return [arith.unpack_row(beat.row) for beat in beats]


class MessageCutter:
    """The length rule on a beat stream that may stop inside a message."""

    def __init__(self, length):
        self.length = length
        self.current = []
        self.discarding = False

    @property
    def between_messages(self):
        return not self.current and not self.discarding

    def feed(self, beats):
        """Returns the good messages that the beats complete and the number dropped."""
        messages = []
        dropped = 0
        for beat in beats:
            if self.discarding:
                self.discarding = not beat.last
                continue
            self.current.append(beat)
            if beat.last:
                if len(self.current) == self.length:
                    messages.append(self.current)
                else:
                    dropped += 1
                self.current = []
            elif len(self.current) == self.length:
                dropped += 1
                self.current = []
                self.discarding = True
        return messages, dropped


def split_messages(beats, length):
    """Cut a beat stream into messages by the length rule. Returns (messages, dropped)."""
    return MessageCutter(length).feed(beats)


def last_beats(beats):
    """Messages received: every last beat counts, whether its message is good or not."""
    return sum(beat.last for beat in beats)


def chain_is_older(local_tag, chain_tag):
    return 1 <= (local_tag - chain_tag) % 256 <= 128


def flatten(messages):
    return [beat for message in messages for beat in message]


def pair_by_tag(locals_waiting, chains_waiting):
    """Pair the heads of the two queues of (tag, ...) entries, dropping the older of two unequal tags.

    Yields ("merge", local, chain), ("drop_chain", None, chain) or ("drop_local", local, None), and takes
    each entry off its queue.
    """
    while locals_waiting and chains_waiting:
        local_tag = locals_waiting[0][0]
        chain_tag = chains_waiting[0][0]
        if local_tag == chain_tag:
            yield "merge", locals_waiting.pop(0), chains_waiting.pop(0)
        elif chain_is_older(local_tag, chain_tag):
            yield "drop_chain", None, chains_waiting.pop(0)
        else:
            yield "drop_local", locals_waiting.pop(0), None


@dataclass
class NodeResult:
    messages: list = field(default_factory=list)
    errors: int = 0
    dropped: int = 0
    blocks_in: int = 0
    factors_in: int = 0
    trace: list = field(default_factory=list)

    @property
    def beats(self):
        return flatten(self.messages)

    @property
    def groups(self):
        return len(self.messages)

    @property
    def last_sent(self):
        if not self.messages:
            return 0
        beat = self.messages[-1][0]
        return beat.tag | beat.exp << 8


def node_run(config, channel_blocks, chain_messages):
    """Run one node on its input streams.

    config holds FIRST and LAST, and FLUSH when ENABLE is cleared after the
    last input, which drops the factors left without a partner. The inputs
    are lists of beat lists, cut again by the length rule.
    """
    first = bool(config.get("FIRST", 0))
    last = bool(config.get("LAST", 0))
    result = NodeResult()

    channel_beats = flatten(channel_blocks)
    result.blocks_in = last_beats(channel_beats)
    blocks, block_drops = split_messages(channel_beats, BLOCK_ROWS)
    if block_drops:
        result.errors |= ERROR_BLOCK_LENGTH
        result.dropped += block_drops

    # A first node holds its chain input not ready, so it takes no chain beat.
    chains = []
    if not first:
        chain_beats = flatten(chain_messages)
        result.factors_in = last_beats(chain_beats)
        chains, chain_drops = split_messages(chain_beats, FACTOR_BEATS)
        if chain_drops:
            result.errors |= ERROR_CHAIN_LENGTH
            result.dropped += chain_drops

    def send(factor, tag, exp):
        if last:
            sigmas, v, e_svd = svd(factor, exp)
            result.messages.append(result_message(sigmas, v, tag, e_svd))
        else:
            result.messages.append(factor_message(factor, tag, exp))

    locals_waiting = []
    for block in blocks:
        tag = block[0].tag
        factor, el = qr(message_rows(block))
        locals_waiting.append((tag, factor, el))
    if first:
        for tag, factor, el in locals_waiting:
            send(factor, tag, el)
            result.trace.append(("send", tag))
        return result

    chains_waiting = [(chain[0].tag, message_rows(chain), chain[0].exp) for chain in chains]
    for action, local, chain in pair_by_tag(locals_waiting, chains_waiting):
        if action == "merge":
            local_tag, rl, el = local
            _, rc, ec = chain
            merged, e = merge(rc, ec, rl, el)
            send(merged, local_tag, e)
            result.trace.append(("merge", local_tag))
        else:
            result.errors |= ERROR_TAG_MISMATCH
            result.dropped += 1
            result.trace.append((action, (local or chain)[0]))

    if config.get("FLUSH", 0):
        for tag, _, _ in locals_waiting:
            result.trace.append(("flush_local", tag))
        for tag, _, _ in chains_waiting:
            result.trace.append(("flush_chain", tag))
        result.dropped += len(locals_waiting) + len(chains_waiting)
    return result


def block_message(block, tag):
    return [Beat(tag, 0, int(i == BLOCK_ROWS - 1), arith.pack_row(block[i])) for i in range(BLOCK_ROWS)]


def chain_factor(blocks):
    """Factor and exponent leaving the last of a chain of nodes that get these blocks."""
    factor, e = qr(blocks[0])
    for block in blocks[1:]:
        local, el = qr(block)
        factor, e = merge(factor, e, local, el)
    return factor, e
