"""Channel blocks for the accuracy and saturation checks and the bench vectors."""

import random

from .arith import E_MAX, E_MIN
from .dalby_model import BLOCK_ROWS, LAYERS

ONE = 1 << 14


def element(re, im):
    return (max(E_MIN, min(E_MAX, round(re * ONE))), max(E_MIN, min(E_MAX, round(im * ONE))))


def gaussian_block(generator, deviation=0.3, layers=LAYERS, silent=()):
    """Gaussian parts; columns from layers on and those in silent are zero."""
    return [[element(generator.gauss(0, deviation), generator.gauss(0, deviation))
             if j < layers and j not in silent else (0, 0)
             for j in range(LAYERS)] for _ in range(BLOCK_ROWS)]


def full_scale_block(generator):
    return [[(generator.choice((E_MIN, E_MAX)), generator.choice((E_MIN, E_MAX))) for _ in range(LAYERS)]
            for _ in range(BLOCK_ROWS)]


def uniform_block(generator):
    return [[(generator.randint(E_MIN, E_MAX), generator.randint(E_MIN, E_MAX)) for _ in range(LAYERS)]
            for _ in range(BLOCK_ROWS)]


def constant_block(value):
    return [[value] * LAYERS for _ in range(BLOCK_ROWS)]


def rank_one_block(generator, peak=1.99):
    rows = [complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(BLOCK_ROWS)]
    columns = [complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(LAYERS)]
    largest = max(max(abs(p.real), abs(p.imag)) for p in (a * b for a in rows for b in columns))
    scale = peak / largest
    return [[element((a * b * scale).real, (a * b * scale).imag) for b in columns] for a in rows]


def diagonal_block(values):
    block = constant_block((0, 0))
    for i, value in enumerate(values):
        block[i][i] = value
    return block


def upper_ones_block(level=0.35):
    value = element(level, 0)
    return [[value if i <= j else (0, 0) for j in range(LAYERS)] if i < LAYERS else [(0, 0)] * LAYERS
            for i in range(BLOCK_ROWS)]


def legal_cases(seed=1):
    """Named chains of eight blocks (node 0 first) that every legal use covers."""
    generator = random.Random(seed)
    cases = []
    for index in range(4):
        cases.append(("random_%d" % index, [gaussian_block(generator) for _ in range(8)]))
    cases.append(("random_small", [gaussian_block(generator, 0.01) for _ in range(8)]))
    cases.append(("random_large", [gaussian_block(generator, 1.0) for _ in range(8)]))
    cases.append(("uniform", [uniform_block(generator) for _ in range(8)]))

    same = gaussian_block(generator)
    cases.append(("same_block", [same] * 8))
    rank_one = rank_one_block(generator)
    cases.append(("rank_one", [rank_one] * 8))
    cases.append(("rank_one_each", [rank_one_block(generator) for _ in range(8)]))
    cases.append(("ones", [constant_block(element(1.0, 0))] * 8))
    cases.append(("ones_full_scale", [constant_block((E_MAX, E_MAX))] * 8))
    cases.append(("ones_negative", [constant_block((E_MIN, E_MIN))] * 8))
    cases.append(("upper_ones_035", [upper_ones_block(0.35)] * 8))
    cases.append(("upper_ones_full", [upper_ones_block(1.99)] * 8))

    for layers in range(1, LAYERS):
        cases.append(("layers_%d" % layers, [gaussian_block(generator, 0.5, layers) for _ in range(8)]))
    cases.append(("silent_layer_0", [gaussian_block(generator, 0.5, silent=(0,)) for _ in range(8)]))
    cases.append(("silent_layers_1_2_6", [gaussian_block(generator, 0.5, silent=(1, 2, 6)) for _ in range(8)]))
    cases.append(("silent_layer_3", [gaussian_block(generator, 0.5, silent=(3,)) for _ in range(8)]))
    cases.append(("layers_mixed", [gaussian_block(generator, 0.5, generator.randint(0, 8)) for _ in range(8)]))

    distinct = [element(0.1 * (i + 1), -0.05 * i) for i in range(LAYERS)]
    cases.append(("diagonal", [diagonal_block(distinct)] * 8))
    cases.append(("diagonal_equal", [diagonal_block([element(0.5, 0)] * LAYERS)] * 8))
    cases.append(("diagonal_full_scale", [diagonal_block([(E_MAX, E_MIN)] * LAYERS)] * 8))

    cases.append(("zero", [constant_block((0, 0))] * 8))
    cases.append(("zero_then_random", [constant_block((0, 0))] * 4 + [gaussian_block(generator) for _ in range(4)]))
    cases.append(("random_then_zero", [gaussian_block(generator) for _ in range(4)] + [constant_block((0, 0))] * 4))
    cases.append(("full_scale", [full_scale_block(generator) for _ in range(8)]))
    cases.append(("full_scale_same", [full_scale_block(generator)] * 8))
    cases.append(("mixed_scale", [full_scale_block(generator)] + [gaussian_block(generator, 0.001) for _ in range(7)]))
    return cases
