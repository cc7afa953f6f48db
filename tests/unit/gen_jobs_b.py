#!/usr/bin/env python3
"""QR and SVD cases for tests/unit/jobs_b_tb.sv, with results from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import arith, blocks, dalby_model  # noqa: E402


def noisy(factor, generator):
    return [[factor[i][j] if j >= i else (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
             for j in range(8)] for i in range(8)]


def merged_factor(chain):
    factor, exp = dalby_model.qr(chain[0])
    for block in chain[1:]:
        local, local_exp = dalby_model.qr(block)
        factor, exp = dalby_model.merge(factor, exp, local, local_exp)
    return factor, exp


def build_cases(seed, limit):
    generator = random.Random(seed)
    cases = []
    for name, chain in blocks.legal_cases(seed)[:limit]:
        block = chain[generator.randrange(len(chain))]
        factor, el = dalby_model.qr(block)

        # Every other SVD takes the factor that the QR left in its slot, as in a
        # node that is first and last. The others get the merged factor of the
        # chain's last node, with noise below the diagonal.
        chained = len(cases) % 2 == 0
        if chained:
            svd_input = factor
            svd_exp = el
        else:
            svd_input, svd_exp = merged_factor(chain)
        sigmas, v, _ = dalby_model.svd(svd_input, svd_exp)
        cases.append({
            "name": name,
            "block": block,
            "factor": factor,
            "el": el,
            "ing_ram": generator.randrange(2),
            "ing_slot": generator.randrange(4),
            "fac_slot": generator.randrange(3),
            "chained": chained,
            "src_local": 1 if chained else generator.randrange(2),
            "src_slot": generator.randrange(3),
            "svd_input": noisy(svd_input, generator),
            "svd_result": [[(sigma, 0) for sigma in sigmas]] + v,
        })
    return cases


def write_rows(path, rows):
    path.write_text("".join("%064x\n" % arith.pack_row(row) for row in rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--cases", type=int, default=64)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)

    cases = build_cases(args.seed, args.cases)
    block_rows = []
    factor_rows = []
    input_rows = []
    result_rows = []
    meta = []
    for case in cases:
        block_rows += case["block"]
        factor_rows += dalby_model.upper(case["factor"])
        input_rows += case["svd_input"]
        result_rows += case["svd_result"]
        if case["chained"]:
            case["src_slot"] = case["fac_slot"]
        meta.append(case["el"] | case["ing_ram"] << 4 | case["ing_slot"] << 5 | case["fac_slot"] << 8
                    | case["src_local"] << 12 | case["src_slot"] << 13 | int(case["chained"]) << 16)

    write_rows(args.folder / "jobs_b_blocks.hex", block_rows)
    write_rows(args.folder / "jobs_b_factors.hex", factor_rows)
    write_rows(args.folder / "jobs_b_svd_inputs.hex", input_rows)
    write_rows(args.folder / "jobs_b_svd_results.hex", result_rows)
    (args.folder / "jobs_b_meta.hex").write_text("".join("%08x\n" % word for word in meta))
    (args.folder / "jobs_b_count.txt").write_text("%d\n" % len(cases))
    for index, case in enumerate(cases):
        print("%2d %-22s el %d chained %d" % (index, case["name"], case["el"], case["chained"]))


if __name__ == "__main__":
    main()
