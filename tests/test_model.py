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
