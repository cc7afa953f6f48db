#!/usr/bin/env python3
"""Writes MANIFEST.rst of the hand-off folder: every file, what made it, and the checks behind it."""

import argparse
import fnmatch
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lines(path):
    with open(path) as text:
        return [line.rstrip("\n") for line in text if line.strip()]


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def section(title):
    return [title, "=" * len(title), ""]


def same_but_date(first, second):
    """True when two SPEF files differ in their *DATE line alone."""
    with open(first, "rb") as one, open(second, "rb") as two:
        for left, right in zip(one, two):
            if left != right and not (left.startswith(b"*DATE") and right.startswith(b"*DATE")):
                return False
        return one.read(1) == b"" and two.read(1) == b""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--describe", required=True, help="git describe of the checkout")
    parser.add_argument("--commit", required=True, help="git rev-parse HEAD")
    parser.add_argument("--layout", required=True, help="the routed DEF")
    parser.add_argument("--made", nargs=3, action="append", default=[], metavar=("PATTERN", "SCRIPT", "TARGET"),
                        help="files matching PATTERN were made by SCRIPT under make TARGET")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("SPEF", "RECORD"))
    parser.add_argument("--sdc-check", action="append", default=[], help="summary of a port slack comparison")
    parser.add_argument("--view-check", action="append", default=[], help="summary of a view comparison")
    parser.add_argument("--early-view", action="append", default=[], help="summary of a hold view")
    parser.add_argument("--power", nargs="*", default=[], help="power reports in the folder")
    args = parser.parse_args()

    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), args.folder)
            if path != "MANIFEST.rst":
                files.append(path)
    rows = []
    for path in sorted(files):
        makers = [(script, target) for pattern, script, target in args.made if fnmatch.fnmatch(path, pattern)]
        if not makers:
            sys.exit(f"{path}: no maker given for this file")
        full = os.path.join(args.folder, path)
        rows.append([f"``{path}``", f"{os.path.getsize(full):,}", f"``{sha256(full)[:16]}``",
                     makers[0][0], f"``make {makers[0][1]}``"])

    title = "dalby_svd hand-off"
    out = ["=" * len(title), title, "=" * len(title), ""]
    out += ["These are the views of the routed dalby_svd block that a chip team needs to place it, time it",
            "and check it. Every file of the folder is listed below with what made it.", ""]
    out += table(["Item", "Value"], [
        ["Run", args.run],
        ["Checkout", f"``{args.describe}`` (``{args.commit}``)"],
        ["Layout", f"``{os.path.basename(args.layout)}``, SHA-256 ``{sha256(args.layout)}``"],
    ])

    out += section("Files")
    out += table(["File", "Bytes", "SHA-256 (first 16 digits)", "Made by", "Target"], rows)

    out += section("Parasitics")
    out += ["Each SPEF is extracted by OpenROAD from the routed DEF, with the rules and the via",
            "resistances that the sign-off extraction takes:", ""]
    spefs = []
    for spef, record in args.spef:
        fields = {}
        vias = []
        for line in lines(record):
            key, _, value = line.partition(" ")
            if key == "via_ohms":
                vias.append(value)
            else:
                fields[key] = value
        spefs.append(spef)
        out.append(f"* ``{os.path.basename(spef)}``: corner {fields['corner']}, rules ``{fields['rules']}``"
                   f" (SHA-256 ``{fields['rules_sha256'][:16]}``), model {fields['model']},"
                   f" via resistance in ohms a cut {', '.join(vias)}. Cut layers not listed carry no signal and keep none.")
    out.append("")
    if len(spefs) == 2:
        if same_but_date(*spefs):
            out += ["The two SPEF files are the same but for their date line, because the kit's rules hold one",
                    "model. Both are handed over so that each corner has its own file.", ""]
        else:
            out += ["The two SPEF files differ.", ""]

    out += section("Constraints")
    out += ["Each SDC is the mode's constraints with every port delay written as a number against the",
            "clock port, one file for each corner, and every exception kept with its written reason. The",
            "header of each file names its source, run and checkout. Each was checked on the routed layout",
            "with its SPEF: the worst setup and hold slack at every port, under the hand-off SDC and",
            "under its source SDC, agreed within 1 ps.", ""]
    for summary in args.sdc_check:
        out.extend(f"* {line}" for line in lines(summary))
    out.append("")

    out += section("Timing views")
    out += ["The Liberty views are of the functional mode at SS and FF, each written by OpenROAD in a",
            "session of its own, from the hand-off SDC without its driving cells, which would otherwise",
            "count into every arc. Each corner has two views, which a chip's timing must pair by check:", ""]
    out += table(["Check", "SS", "FF"], [
        ["Setup, and every late path", "``dalby_svd_func_ss.lib``", "``dalby_svd_func_ff.lib``"],
        ["Hold, and every early path", "``dalby_svd_func_ss_early.lib``", "``dalby_svd_func_ff_early.lib``"],
    ])
    out += ["The timer writes a view with one clock-to-output delay for each output, the latest path from",
            "the clock port. A chip's hold analysis needs the earliest, so the hold view is the setup view",
            "with each clock-to-output table moved by the difference between the early and the late arrival",
            "that the same session measured at that output, for each clock and output edge. The late arrival",
            "must reproduce the view's own table at the pin's load within 0.01 ps, or no view is written.",
            "The setup and hold constraints and the clock tree delays are the same in both views: each",
            "already takes the worst case of its own check. No view carries derates. The chip applies its",
            "own on-chip variation to the block's arcs. VDD and VSS are ``pg_pin`` groups at the corner's",
            "voltage, as the LEF's supply pins, and every signal pin names them as its related supplies.", ""]
    for summary in args.early_view:
        out.extend(f"* {line}" for line in lines(summary))
    out.append("")
    out += ["The scan shift mode needs no view of its own. Views written the same",
            "way from the shift SDC had the same pins, arcs and values as the functional ones, because",
            "a scan flop's checks on its data and scan inputs do not depend on scan_en, the clock gates",
            "pass the clock in both modes, scan_en and test_mode are held by case analysis in both, and",
            "a view holds no clock period. The chip's shift timing therefore reads the functional views",
            "with the shift SDC. (In shift mode, where the clock gates' test enable is held at 1, the",
            "sessions leave it unknown, since the timer otherwise passes no rising edge through a gate.)", ""]
    for summary in args.view_check:
        out.extend(f"* {line}" for line in lines(summary))
    out.append("")

    out += section("Reference model and vectors")
    out += ["``reference/model/`` and ``reference/tests/cases/`` are copies of the checkout's files at",
            "the commit above. The vectors are written from the model by ``tests/cases/gen_cases.py``.", ""]

    out += section("Power reports")
    if args.power:
        out += ["The idle and full-load power reports, with the activity that produced them:", ""]
        out.extend(f"* ``{path}``" for path in args.power)
        out.append("")
    else:
        out += ["Not in this hand-off. The idle and full-load power reports, with the activity that",
                "produced them, join it once their make target is named in HANDOFF_POWER_REPORTS.", ""]

    with open(os.path.join(args.folder, "MANIFEST.rst"), "w") as manifest:
        manifest.write("\n".join(out))


if __name__ == "__main__":
    main()
