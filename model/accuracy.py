"""Accuracy of the node chain against a floating-point SVD."""

import argparse
import os
import random

# The matrices are tiny, so we keep BLAS to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402

from . import dalby_model as model
from .blocks import ONE, gaussian_block, legal_cases


def to_complex(matrix):
    return numpy.array([[complex(re, im) for re, im in row] for row in matrix]) / ONE


def chain_result(blocks):
    """Run the eight-node chain. Returns singular values (float) and V, largest first."""
    factor, e = model.chain_factor(blocks)
    sigmas, v, e_svd = model.svd(factor, e)
    values = numpy.array(sigmas, dtype=float) * 2.0 ** e_svd / ONE
    vectors = to_complex(v)
    order = numpy.argsort(-values, kind="stable")
    return values[order], vectors[:, order]


def compare(blocks, values, vectors):
    channel = numpy.vstack([to_complex(block) for block in blocks])
    reference = numpy.linalg.svd(channel, compute_uv=False)
    gram = channel.conj().T @ channel
    top = reference[0]
    rank = int(numpy.sum(reference > top * 1e-6)) if top > 0 else 0

    figures = {}
    figures["sigma_error"] = float(numpy.max(numpy.abs(values - reference)) / top) if top > 0 else float(numpy.max(values))
    if rank:
        figures["sigma_relative"] = float(numpy.max(numpy.abs(values[:rank] - reference[:rank]) / reference[:rank]))
    else:
        figures["sigma_relative"] = 0.0
    figures["orthogonality"] = float(numpy.max(numpy.abs(vectors.conj().T @ vectors - numpy.eye(8))))

    # Per-vector angles depend on the gap to the neighbouring singular values, so we
    # also give the eigen-residual, which does not.
    residual = 0.0
    for i in range(rank):
        v = vectors[:, i] / numpy.linalg.norm(vectors[:, i])
        residual = max(residual, numpy.linalg.norm(gram @ v - reference[i] ** 2 * v) / top ** 2)
    figures["residual"] = float(residual)

    if rank == 8:
        _, _, reference_vh = numpy.linalg.svd(channel)
        overlap = numpy.abs(numpy.sum(reference_vh.T * vectors, axis=0)) / numpy.linalg.norm(vectors, axis=0)
        figures["angle"] = float(numpy.max(numpy.sqrt(numpy.clip(1 - overlap ** 2, 0, None))))
        gaps = numpy.full(8, numpy.inf)
        gaps[:-1] = numpy.minimum(gaps[:-1], reference[:-1] - reference[1:])
        gaps[1:] = numpy.minimum(gaps[1:], reference[:-1] - reference[1:])
        figures["angle_times_gap"] = float(numpy.max(numpy.sqrt(numpy.clip(1 - overlap ** 2, 0, None)) * gaps / top))
    return figures


def random_figures(count, seed=7, deviation=0.3):
    generator = random.Random(seed)
    rows = []
    for _ in range(count):
        blocks = [gaussian_block(generator, deviation) for _ in range(8)]
        with model.count_saturations() as counts:
            values, vectors = chain_result(blocks)
        figures = compare(blocks, values, vectors)
        figures["saturations"] = sum(used_saturations(counts).values())
        rows.append(figures)
    return rows


def case_saturations(blocks):
    """Saturations of every job of the chain, of the last node's SVD and of a first-last node."""
    with model.count_saturations() as counts:
        factor, e = model.chain_factor(blocks)
        model.svd(factor, e)
        for block in blocks:
            local, el = model.qr(block)
            model.svd(local, el)
    return counts


def used_saturations(counts):
    """Clamps of values that a job uses. GIVENS r is used by no job."""
    return {key: n for key, n in counts.items() if not key[2].startswith("givens.r")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--deviation", type=float, default=0.3)
    arguments = parser.parse_args()

    rows = random_figures(arguments.count, arguments.seed, arguments.deviation)
    print("random chains: %d, element deviation %.3g per part" % (len(rows), arguments.deviation))
    for name in rows[0]:
        values = numpy.array([row[name] for row in rows])
        print("  %-16s median %.3g  99%% %.3g  max %.3g" % (
            name, numpy.median(values), numpy.percentile(values, 99), numpy.max(values)))

    print("saturation check:")
    for name, blocks in legal_cases():
        counts = case_saturations(blocks)
        used = sum(used_saturations(counts).values())
        unused = sum(counts.values()) - used
        values, vectors = chain_result(blocks)
        figures = compare(blocks, values, vectors)
        print("  %-20s used %d  unused %d  sigma_error %.2e  orthogonality %.2e  residual %.2e" % (
            name, used, unused, figures["sigma_error"], figures["orthogonality"], figures["residual"]))
        for key, n in sorted(counts.items()):
            print("      %s %s %s: %d" % (key + (n,)))


if __name__ == "__main__":
    main()
