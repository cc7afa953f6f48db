#!/usr/bin/env python3
"""Merge cases and their reference results for the merge unit bench."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import arith, blocks, dalby_model  # noqa: E402


# The merge must ignore everything below the diagonal.
def noisy(factor, generator):
    return [[factor[i][j] if j >= i else (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
             for j in range(8)] for i in range(8)]


def factor_of(block):
    return dalby_model.qr(block)


# A row write without its clear keeps the zeroed Rl elements that the rotations
# left in the slots below the diagonal. Within the norm bound these always round
# to 0, so this case takes both factors beyond it at the saturated exponent 15,
# drawn until the first rotation leaves Rl_00 off zero.
def stale_slot_factors(generator):
    while True:
        rc = blocks.uniform_block(generator)[:8]
        rl = blocks.uniform_block(generator)[:8]
        c, s, _ = arith.givens(arith.e_to_w(rc[0][0]), arith.e_to_w(rl[0][0]))
        if arith.lane_rot(c, s, arith.S_NEG_CONJ, rl[0][0], rc[0][0]) != (0, 0):
            return rc, rl


def build_cases(seed):
    generator = random.Random(seed)
    cases = []

    def add(name, chain, local):
        cases.append((name, chain, local))

    for index in range(6):
        add("random_%d" % index,
            factor_of(blocks.gaussian_block(generator)),
            factor_of(blocks.gaussian_block(generator)))
    same = factor_of(blocks.gaussian_block(generator, 0.45))
    add("same_factor", same, same)
    add("full_scale",
        factor_of(blocks.full_scale_block(generator)),
        factor_of(blocks.uniform_block(generator)))
    add("chain_exponent_high",
        (factor_of(blocks.gaussian_block(generator))[0], 9),
        factor_of(blocks.gaussian_block(generator, 0.05)))
    add("local_exponent_high",
        factor_of(blocks.gaussian_block(generator, 0.05)),
        (factor_of(blocks.gaussian_block(generator))[0], 12))
    add("both_exponent_15",
        (same[0], 15),
        (same[0], 15))
    add("exponent_spread_15",
        (factor_of(blocks.gaussian_block(generator))[0], 15),
        (factor_of(blocks.gaussian_block(generator))[0], 0))
    for layers in (1, 3, 5, 7):
        add("layers_%d" % layers,
            factor_of(blocks.gaussian_block(generator, 0.5, layers)),
            factor_of(blocks.gaussian_block(generator, 0.5, layers)))
    add("silent_local_columns",
        factor_of(blocks.gaussian_block(generator)),
        factor_of(blocks.gaussian_block(generator, 0.5, silent=(1, 4))))
    add("upper_ones",
        factor_of(blocks.upper_ones_block(0.35)),
        factor_of(blocks.upper_ones_block(0.35)))
    add("diagonal",
        factor_of(blocks.diagonal_block([blocks.element(0.1 * (i + 1), 0) for i in range(8)])),
        factor_of(blocks.diagonal_block([blocks.element(0.0, 0.05 * (i + 1)) for i in range(8)])))
    add("zero_chain", factor_of(blocks.constant_block((0, 0))), factor_of(blocks.gaussian_block(generator)))
    add("zero_both", factor_of(blocks.constant_block((0, 0))), factor_of(blocks.constant_block((0, 0))))
    stale_c, stale_l = stale_slot_factors(random.Random(seed + 1))
    add("stale_slots", (stale_c, 15), (stale_l, 15))
    return generator, cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    generator, cases = build_cases(args.seed)
    headers = []
    rows = []
    for index, (name, (rc, ec), (rl, el)) in enumerate(cases):
        merged, e = dalby_model.merge(rc, ec, rl, el)
        chain_slot = index % 8
        local_slot = index % 3
        headers.append((e << 16) | (local_slot << 12) | (chain_slot << 8) | (el << 4) | ec)
        for row in noisy(rc, generator) + noisy(rl, generator) + merged:
            rows.append(arith.pack_row(row))

    (args.out / "merge_headers.hex").write_text("".join("%08x\n" % h for h in headers))
    (args.out / "merge_rows.hex").write_text("".join("%064x\n" % r for r in rows))
    (args.out / "merge_count.txt").write_text("%d\n" % len(cases))
    for index, (name, _, _) in enumerate(cases):
        print("case %2d %s" % (index, name))


if __name__ == "__main__":
    main()
