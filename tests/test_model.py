"""Tests of the reference model and of the committed bench vectors."""

import functools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from model import accuracy  # noqa: E402  (first, so that it sets the BLAS threads)
from model import accounting  # noqa: E402
from model import arith  # noqa: E402
from model import dalby_model as model  # noqa: E402
from model.blocks import (constant_block, diagonal_block, element, full_scale_block,  # noqa: E402
                          gaussian_block, legal_cases, upper_ones_block)
import gen_cases  # noqa: E402

numpy = accuracy.numpy

# Accuracy of the eight-node chain on random blocks (0.3 deviation per part)
SIGMA_ERROR = 2e-3
ORTHOGONALITY = 1e-3
RESIDUAL = 3e-3
ANGLE_TIMES_GAP = 1.5e-3

# Blocks at 0.01 per part use about 8 bits of the element, so they get more room.
LOW_LEVEL = {"random_small": (4e-3, 8e-3)}

CASES = dict(legal_cases())


# Helpers

def zero_block_message(tag):
    return model.block_message(constant_block((0, 0)), tag)


def zero_chain_message(tag, exp=0):
    return model.factor_message(model.zeros(8), tag, exp)


def trace_of(config, local_tags, chain_tags):
    return model.node_run(config, [zero_block_message(t) for t in local_tags],
                          [zero_chain_message(t) for t in chain_tags])


@functools.lru_cache(maxsize=None)
def case_run(name):
    blocks = CASES[name]
    counts = accuracy.case_saturations(blocks)
    values, vectors = accuracy.chain_result(blocks)
    return counts, accuracy.compare(blocks, values, vectors)


# Stream cutting and tags

def test_block_length_rules():
    good = [zero_block_message(t) for t in (1, 2, 3)]
    short = gen_cases.cut_short(zero_block_message(9), 10)
    long = gen_cases.run_long(zero_block_message(9), 2, random.Random(1))
    messages, dropped = model.split_messages(model.flatten([good[0], short, good[1], long, good[2]]), 16)
    assert [m[0].tag for m in messages] == [1, 2, 3]
    assert dropped == 2


def test_long_message_discards_through_next_last():
    long = gen_cases.run_long(zero_chain_message(9), 3, random.Random(1))
    messages, dropped = model.split_messages(model.flatten([long, zero_chain_message(4)]), 8)
    assert [m[0].tag for m in messages] == [4]
    assert dropped == 1


def test_chain_length_errors_in_middle_node():
    chains = [gen_cases.cut_short(zero_chain_message(1), 7), zero_chain_message(1),
              gen_cases.run_long(zero_chain_message(2), 1, random.Random(2)), zero_chain_message(2)]
    result = model.node_run({}, [zero_block_message(1), zero_block_message(2)], chains)
    assert result.errors == model.ERROR_CHAIN_LENGTH
    assert result.dropped == 2
    assert [m[0].tag for m in result.messages] == [1, 2]


def test_tag_pairing_drops_the_older():
    result = trace_of({}, [5, 6, 8], [3, 4, 5, 7, 8])
    assert result.trace == [("drop_chain", 3), ("drop_chain", 4), ("merge", 5),
                            ("drop_local", 6), ("drop_chain", 7), ("merge", 8)]
    assert result.errors == model.ERROR_TAG_MISMATCH
    assert result.dropped == 4


@pytest.mark.parametrize("local, chain, older", [
    (0x01, 0xFF, True), (0x80, 0x00, True), (0x81, 0x00, False), (0x00, 0x01, False), (0x10, 0x10, False)])
def test_serial_number_order(local, chain, older):
    assert model.chain_is_older(local, chain) == older


def test_stale_chain_tags_across_wrap():
    result = trace_of({}, [0x01, 0x02], [0xFE, 0xFF, 0x01, 0x02])
    assert [m[0].tag for m in result.messages] == [0x01, 0x02]
    assert result.dropped == 2


def test_flush_drops_unpaired_factors():
    assert trace_of({}, [1, 2], [1]).dropped == 0
    assert trace_of({"FLUSH": 1}, [1, 2], [1]).dropped == 1
    assert trace_of({"FLUSH": 1}, [1], [1, 2]).dropped == 1
    assert trace_of({"FLUSH": 1}, [1], [1, 2]).errors == 0


# Roles and message formats

def test_first_node_ignores_chain_input():
    chains = [gen_cases.cut_short(zero_chain_message(7), 3)]
    result = model.node_run({"FIRST": 1}, [model.block_message(full_scale_block(random.Random(3)), 7)], chains)
    assert result.errors == 0
    assert len(result.beats) == 8
    assert [b.last for b in result.beats] == [0] * 7 + [1]
    assert {(b.tag, b.exp) for b in result.beats} == {(7, 4)}


def test_result_message_format():
    block = gaussian_block(random.Random(4))
    result = model.node_run({"FIRST": 1, "LAST": 1}, [model.block_message(block, 9)], [])
    beats = result.beats
    _, el = model.qr(block)
    assert len(beats) == 9
    assert [b.last for b in beats] == [0] * 8 + [1]
    assert {(b.tag, b.exp) for b in beats} == {(9, el + 1)}
    assert all(im == 0 and re > 0 for re, im in arith.unpack_row(beats[0].row))
    assert result.last_sent == 9 | (el + 1) << 8


def test_factor_message_is_upper_and_ignores_input_below_diagonal():
    generator = random.Random(5)
    local = model.block_message(gaussian_block(generator), 3)
    chain = gen_cases.upstream_message([gaussian_block(generator)], 3)
    clean = model.node_run({}, [local], [chain]).beats
    dirty = model.node_run({}, [local], [gen_cases.fill_below_diagonal(chain, generator)]).beats
    assert [b.row for b in clean] == [b.row for b in dirty]
    for k, beat in enumerate(clean):
        assert arith.unpack_row(beat.row)[:k] == [(0, 0)] * k


# Jobs against floating point

def test_qr_keeps_the_gram_matrix():
    generator = random.Random(6)
    for block in (gaussian_block(generator), full_scale_block(generator), gaussian_block(generator, 0.5, layers=3)):
        factor, el = model.qr(block)
        b = accuracy.to_complex(block)
        r = accuracy.to_complex(factor) * 2.0 ** el
        assert numpy.allclose(numpy.tril(r, -1), 0)
        scale = numpy.linalg.norm(b, 2) ** 2
        assert numpy.max(numpy.abs(r.conj().T @ r - b.conj().T @ b)) < 1e-3 * scale


def test_merge_keeps_the_gram_matrix():
    generator = random.Random(7)
    rc, ec = model.chain_factor([gaussian_block(generator) for _ in range(3)])
    rl, el = model.qr(full_scale_block(generator))
    merged, e = model.merge(rc, ec, rl, el)
    c = accuracy.to_complex(rc) * 2.0 ** ec
    l_ = accuracy.to_complex(rl) * 2.0 ** el
    m = accuracy.to_complex(merged) * 2.0 ** e
    expected = c.conj().T @ c + l_.conj().T @ l_
    assert numpy.max(numpy.abs(m.conj().T @ m - expected)) < 1e-3 * numpy.max(numpy.abs(expected))


def test_exponent_rules():
    generator = random.Random(8)
    assert model.qr(full_scale_block(generator))[1] == 4
    assert model.qr(constant_block((0, 0)))[1] == 0
    review, e_review = model.qr(upper_ones_block(0.35))
    assert e_review == 0
    assert model.merge(review, 0, review, 0)[1] == 1
    small, e_small = model.qr(gaussian_block(generator, 0.01))
    assert model.merge(small, e_small, small, e_small)[1] == e_small


def test_diagonal_factor_is_left_unchanged():
    values = [element(0.1 * (i + 1), 0.02 * i) for i in range(8)]
    values[6] = values[1]
    factor, el = model.qr(diagonal_block(values))
    sigmas, v, e_svd = model.svd(factor, el)
    assert v == [[(16384, 0) if i == j else (0, 0) for j in range(8)] for i in range(8)]
    assert sigmas == [arith.mag(model.scale_rows([[factor[i][i]]], 1 << 15)[0][0]) for i in range(8)]
    assert e_svd == el + 1


# Accuracy and saturation

def test_random_chain_accuracy():
    rows = accuracy.random_figures(12, seed=3)
    worst = {name: max(row[name] for row in rows) for name in rows[0]}
    assert worst["sigma_error"] < SIGMA_ERROR, worst
    assert worst["orthogonality"] < ORTHOGONALITY, worst
    assert worst["residual"] < RESIDUAL, worst
    assert worst["angle_times_gap"] < ANGLE_TIMES_GAP, worst
    assert worst["saturations"] == 0, worst


@pytest.mark.parametrize("name", list(CASES))
def test_legal_case_does_not_saturate(name):
    counts, _ = case_run(name)
    assert accuracy.used_saturations(counts) == {}


@pytest.mark.parametrize("name", list(CASES))
def test_legal_case_accuracy(name):
    _, figures = case_run(name)
    sigma_error, residual = LOW_LEVEL.get(name, (SIGMA_ERROR, RESIDUAL))
    assert figures["sigma_error"] < sigma_error, figures
    assert figures["residual"] < residual, figures
    assert figures["orthogonality"] < ORTHOGONALITY, figures


def test_saturation_probe_sees_clamps():
    with model.count_saturations() as counts:
        model.svd([[(arith.E_MAX, arith.E_MAX)] * 8 for _ in range(8)], 0)
        arith.lane_rot(arith.K_ONE, (arith.K_ONE, 0), arith.S_PLAIN, (30000, 0), (30000, 0))
    used = accuracy.used_saturations(counts)
    assert any(job == "svd" and site == "lane_rot in rotate_columns" for job, _, site in used)
    assert sum(used.values()) > 0
    assert arith.sat_e(40000) == arith.E_MAX


# Input accounting

def short_block(tag, beats=10):
    return gen_cases.cut_short(zero_block_message(tag), beats)


def long_chain(tag, extra=2):
    return gen_cases.run_long(zero_chain_message(tag), extra, random.Random(tag))


def residue(before, after):
    """dB + dF - 2 dG - dD on the increases, modulo 2^32."""
    blocks, factors, groups, dropped = accounting.increases(before, after)
    return (blocks + factors - 2 * groups - dropped) % accounting.COUNTER_MODULUS


def test_node_run_counts_every_last_beat():
    blocks = [zero_block_message(1), short_block(2), zero_block_message(3),
              gen_cases.run_long(zero_block_message(4), 3, random.Random(9)), zero_block_message(5)]
    chains = [zero_chain_message(0), zero_chain_message(1), gen_cases.cut_short(zero_chain_message(3), 5),
              long_chain(3), zero_chain_message(5), zero_chain_message(6)]
    result = model.node_run({"FLUSH": 1}, blocks, chains)
    assert (result.blocks_in, result.factors_in) == (5, 6)
    assert result.trace == [("drop_chain", 0), ("merge", 1), ("drop_local", 3), ("merge", 5), ("flush_chain", 6)]
    assert result.dropped == 2 + 2 + 2 + 1
    assert result.blocks_in + result.factors_in == 2 * result.groups + result.dropped


def test_first_node_takes_no_factor():
    chains = [zero_chain_message(1), gen_cases.cut_short(zero_chain_message(2), 3)]
    result = model.node_run({"FIRST": 1}, [zero_block_message(1), short_block(2)], chains)
    assert (result.blocks_in, result.factors_in) == (2, 0)
    assert result.blocks_in == result.groups + result.dropped


def test_counting_node_agrees_with_node_run():
    generator = random.Random(11)
    for _ in range(20):
        tags = sorted(generator.sample(range(40), 8))
        blocks = [zero_block_message(t) if generator.random() < 0.8 else short_block(t) for t in tags[::2]]
        chains = [zero_chain_message(t) if generator.random() < 0.8 else long_chain(t) for t in tags[1::2] + tags[::3]]
        result = model.node_run({"FLUSH": 1}, blocks, chains)
        node = accounting.CountingNode()
        node.enable()
        node.receive(blocks, chains)
        point = node.drain()
        assert (point.blocks_in, point.factors_in, point.groups, point.dropped) == (
            result.blocks_in, result.factors_in, result.groups, result.dropped)
        assert node.trace == result.trace
        assert node.errors == result.errors


def test_identity_only_at_drained_points():
    node = accounting.CountingNode()
    node.enable()
    start = node.drain()
    node.enable()
    node.receive([zero_block_message(1), zero_block_message(2), short_block(3)],
                 [zero_chain_message(1), long_chain(2)])
    # Block 2 waits for a partner: ENABLE is still set, so the point is not drained and the
    # identity is short by the factor held.
    held = node.point()
    assert node.holding == 1 and not node.idle
    assert residue(start, held) == 1
    with pytest.raises(accounting.IdentityVoided):
        accounting.identity_holds(start, held)
    end = node.drain()
    assert end.dropped - held.dropped == 1
    assert accounting.identity_holds(start, end)


def test_drain_in_mid_traffic():
    node = accounting.CountingNode()
    points = [node.core_reset()]
    node.enable()
    node.receive([zero_block_message(t) for t in (1, 2, 3)], [zero_chain_message(t) for t in (1, 2)])
    points.append(node.drain())
    # The chain factor of group 3 arrives after its block was dropped by the drain, and is dropped in turn
    # against the older tag of the next block.
    node.enable()
    node.receive([zero_block_message(4)], [zero_chain_message(3), zero_chain_message(4)])
    points.append(node.drain())
    assert node.trace[-3:] == [("flush_local", 3), ("drop_chain", 3), ("merge", 4)]
    assert [accounting.identity_holds(a, b) for a, b in zip(points, points[1:])] == [True, True]
    assert accounting.identity_holds(points[0], points[-1])
    with pytest.raises(ValueError):
        node.receive([zero_block_message(5)])


def test_drain_waits_for_a_message_in_progress():
    node = accounting.CountingNode()
    node.enable()
    node.receive([zero_block_message(1)[:7]])
    with pytest.raises(ValueError):
        node.drain()
    node.receive([zero_block_message(1)[7:]])
    assert node.holding == 1
    assert node.drain().dropped == 1


def test_role_change_voids_the_identity():
    node = accounting.CountingNode()
    node.enable()
    origin = node.drain()
    node.enable()
    node.receive([zero_block_message(t) for t in (1, 2)], [zero_chain_message(t) for t in (1, 2, 3)])
    middle = node.drain()
    node.enable(first=True)
    first_start = node.drain()
    node.enable(first=True)
    node.receive([zero_block_message(t) for t in (4, 5)] + [short_block(6)], [zero_chain_message(4)])
    first_end = node.drain()
    node.enable()
    middle_again = node.drain()
    node.enable()
    node.receive([zero_block_message(7)], [zero_chain_message(7)])
    middle_end = node.drain()

    # each side of the change, between drained points of one role
    assert accounting.identity_holds(first_start, first_end)
    assert accounting.identity_holds(middle_again, middle_end)
    assert first_end.factors_in == first_start.factors_in

    # across it, neither role's rule holds, and the check refuses
    for before, after in ((origin, first_end), (origin, middle_end)):
        blocks, factors, groups, dropped = accounting.increases(before, after)
        assert residue(before, after) != 0
        assert blocks != groups + dropped or factors != 0
    for before, after in ((origin, first_end), (middle, first_end), (first_start, middle_again)):
        with pytest.raises(accounting.IdentityVoided):
            accounting.identity_holds(before, after)
    node.enable()
    with pytest.raises(ValueError):
        node.enable(first=True)


def test_core_reset_in_mid_traffic():
    node = accounting.CountingNode()
    node.enable()
    before = node.drain()
    node.enable()
    node.receive([zero_block_message(t) for t in (1, 2)], [zero_chain_message(1)] + [zero_chain_message(2)[:3]])
    restart = node.core_reset()
    assert node.enabled and (restart.blocks_in, restart.groups) == (0, 0)
    with pytest.raises(accounting.IdentityVoided):
        accounting.identity_holds(before, restart)

    # The rest of the cut chain message comes in as a short one, then the next group.
    node.receive([zero_block_message(3)], [zero_chain_message(2)[3:], zero_chain_message(3)])
    end = node.drain()
    assert (end.blocks_in, end.factors_in, end.groups, end.dropped) == (1, 2, 1, 1)
    assert node.errors & model.ERROR_CHAIN_LENGTH
    assert accounting.identity_holds(restart, end)


def test_identity_modulo_2_to_the_32():
    top = accounting.COUNTER_MODULUS
    node = accounting.CountingNode(blocks_in=top - 2, factors_in=top - 1, groups=top - 3, dropped=top - 1)
    node.enable()
    start = node.drain()
    node.enable()
    node.receive([zero_block_message(t) for t in (1, 2, 3)] + [short_block(4)],
                 [zero_chain_message(t) for t in (1, 2, 3)] + [long_chain(4)])
    end = node.drain()
    assert (end.blocks_in, end.factors_in, end.groups, end.dropped) == (2, 3, 0, 1)
    assert accounting.increases(start, end) == (4, 4, 3, 2)
    assert accounting.identity_holds(start, end)
    # without the modulus the wrap would break it
    assert end.blocks_in + end.factors_in - start.blocks_in - start.factors_in != \
        2 * (end.groups - start.groups) + end.dropped - start.dropped


def test_identity_on_random_traffic():
    generator = random.Random(12)
    node = accounting.CountingNode(blocks_in=generator.getrandbits(32), factors_in=generator.getrandbits(32),
                                   groups=generator.getrandbits(32), dropped=generator.getrandbits(32))
    node.enable()
    base = node.drain()
    node.enable()
    tag = 0
    checked = 0
    for _ in range(300):
        step = generator.random()
        if step < 0.1:
            point = node.drain()
            if (point.first, point.last) == (base.first, base.last):
                assert accounting.identity_holds(base, point)
                checked += 1
            base = point
            if generator.random() < 0.3:
                node.enable(first=generator.random() < 0.3, last=generator.random() < 0.5)
            else:
                node.enable(first=node.first, last=node.last)
        elif step < 0.13:
            base = node.core_reset()
        else:
            tag = (tag + 1) % 256
            blocks = [generator.choice((zero_block_message(tag), zero_block_message(tag), short_block(tag)))]
            chains = [generator.choice((zero_chain_message(tag), zero_chain_message((tag - 1) % 256),
                                        long_chain(tag)))]
            node.receive(blocks if generator.random() < 0.9 else [], chains if generator.random() < 0.9 else [])
            now = node.point()
            if (now.first, now.last) == (base.first, base.last):
                blocks_in, factors_in, groups, dropped = accounting.increases(base, now)
                if now.first:
                    assert factors_in == 0 and blocks_in == groups + dropped
                else:
                    assert residue(base, now) == node.holding
    assert checked > 10


# Committed vectors

def test_vectors_are_current():
    stale = [path for path, text in gen_cases.generate().items()
             if not (gen_cases.HERE / path).is_file() or (gen_cases.HERE / path).read_text() != text]
    assert stale == []


def test_vector_words_decode():
    folder = gen_cases.HERE / "last_workload"

    def words(name):
        lines = (folder / name).read_text().splitlines()
        assert lines[0].startswith("//")
        return [int(line, 16) for line in lines[1:]]

    counts = words("counts.hex")
    channel = words("channel.hex")
    expected = words("expected.hex")
    assert counts[:4] == [1, len(channel), len(words("chain.hex")), len(expected)]
    assert words("config.hex") == [0b101]
    assert all(len(line) == 67 for line in (folder / "channel.hex").read_text().splitlines()[1:])
    assert [(w >> 256) & 1 for w in channel[:16]] == [0] * 15 + [1]
    assert {w >> 257 for w in channel[:16]} == {0xFC}
    assert [(w >> 256) & 1 for w in expected[:9]] == [0] * 8 + [1]
    assert {w >> 261 for w in expected[:9]} == {0xFC}
    assert all(len(line) == 68 for line in (folder / "expected.hex").read_text().splitlines()[1:])
