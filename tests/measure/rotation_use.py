#!/usr/bin/env python3
# Rotation-unit use by job in every run of the top testbench, with the measurement module bound in

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
JOBS = ["qr", "merge", "svd"]
KINDS = ["GIVENS", "HOUSE_A", "HOUSE_B", "HU", "MAG"]

SUMMARY_LINE = re.compile(r"rotation_use cycles (\d+) unit_requests (\d+) stray (\d+) tag_mismatch (\d+)$")
JOB_LINE = re.compile(r"rotation_use job (\w+) cycles (\d+) runs (\d+) longest (\d+) gaps (\d+) (\d+) (\d+) (\d+)$")
KIND_LINE = re.compile(r"rotation_use kind (\w+) (\w+) requests (\d+) longest (\d+) closest (-?\d+)$")


def parse(log_text):
    """The measurement lines of one run, and what is wrong with them."""
    errors = []
    summary = None
    jobs = {}
    kinds = {}
    for line in log_text.splitlines():
        line = line.strip()
        if not line.startswith("rotation_use"):
            continue
        if match := SUMMARY_LINE.match(line):
            if summary is not None:
                errors.append("more than one measurement instance")
            summary = dict(zip(["cycles", "unit_requests", "stray", "tag_mismatch"], map(int, match.groups())))
        elif (match := JOB_LINE.match(line)) and match[1] in JOBS:
            values = list(map(int, match.groups()[1:]))
            jobs[match[1]] = {"cycles": values[0], "runs": values[1], "longest": values[2], "gaps": values[3:]}
        elif (match := KIND_LINE.match(line)) and match[1] in JOBS and match[2] in KINDS:
            requests, longest, closest = map(int, match.groups()[2:])
            kinds[match[1], match[2]] = {"requests": requests, "longest": longest, "closest": closest}
        else:
            errors.append(f"unparsed line: {line}")

    if summary is None:
        errors.append("no measurement summary (is the measurement module bound?)")
    missing = [job for job in JOBS if job not in jobs]
    missing += [f"{job}/{kind}" for job in JOBS for kind in KINDS if (job, kind) not in kinds]
    if missing:
        errors.append("no measurement for " + ", ".join(missing))
    if errors:
        return None, errors

    total = sum(entry["requests"] for entry in kinds.values())
    if total == 0:
        errors.append("no request reached the rotation unit")
    if summary["stray"]:
        errors.append(f"{summary['stray']} requests outside QR, merge and SVD or with an unknown operation")
    if summary["tag_mismatch"]:
        errors.append(f"{summary['tag_mismatch']} requests whose tag names another job than the sequencer runs")
    if summary["unit_requests"] != total:
        errors.append(f"the unit's clock took {summary['unit_requests']} requests, the core clock saw {total}")
    return {"summary": summary, "jobs": jobs, "kinds": kinds, "total": total}, errors


def bench_errors(status, log_text):
    errors = []
    if status != 0:
        errors.append(f"simulator exit {status}")
    if re.search(r"^BENCH FAIL", log_text, re.M):
        errors.append(re.search(r"^BENCH FAIL.*$", log_text, re.M)[0])
    if not re.search(r"^BENCH PASS$", log_text, re.M):
        errors.append("no BENCH PASS")
    return errors


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  " + "  ".join(cells))
    return "\n".join(lines)


def spacing(value):
    return "-" if value < 0 else value


def report(result):
    jobs, kinds = result["jobs"], result["kinds"]
    counts = []
    shape = []
    for job in JOBS:
        requests = [kinds[job, kind]["requests"] for kind in KINDS]
        cycles = jobs[job]["cycles"]
        occupancy = f"{sum(requests) / cycles:.4f}" if cycles else "-"
        counts.append([job, cycles, jobs[job]["runs"], *requests, sum(requests), occupancy])
        shape.append([job, *[kinds[job, kind]["longest"] for kind in KINDS], jobs[job]["longest"],
                      *jobs[job]["gaps"], spacing(kinds[job, "GIVENS"]["closest"])])
    count_header = ["job", "run cycles", "runs", *KINDS, "all", "per cycle"]
    shape_header = ["longest burst", *KINDS, "any", "1 apart", "2 apart", "3 apart", "more", "GIVENS closest"]
    return table(count_header, counts) + "\n\n" + table(shape_header, shape)


def combine(results):
    """Sums of counts, cycles and pairs; the longest bursts and closest spacings over the runs."""
    total = {"jobs": {}, "kinds": {}}
    for job in JOBS:
        entries = [result["jobs"][job] for result in results]
        total["jobs"][job] = {
            "cycles": sum(entry["cycles"] for entry in entries),
            "runs": sum(entry["runs"] for entry in entries),
            "longest": max(entry["longest"] for entry in entries),
            "gaps": [sum(entry["gaps"][i] for entry in entries) for i in range(4)],
        }
        for kind in KINDS:
            entries = [result["kinds"][job, kind] for result in results]
            closest = [entry["closest"] for entry in entries if entry["closest"] >= 0]
            total["kinds"][job, kind] = {
                "requests": sum(entry["requests"] for entry in entries),
                "longest": max(entry["longest"] for entry in entries),
                "closest": min(closest) if closest else -1,
            }
    return total


def main():
    parser = argparse.ArgumentParser(description="Rotation-unit use by job in the top testbench's runs")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", "tools/simulate.sh"),
                        help="command: FILE_LIST TOP SEED PLUSARGS...")
    parser.add_argument("--measure", default="tests/measure/rotation_use.sv", help="the bound measurement module")
    parser.add_argument("--run", action="append", help="plusargs of one run (default: every run in design.json)")
    parser.add_argument("--out", default="build/measure/rotation_use")
    args = parser.parse_args()

    os.chdir(ROOT)
    design = json.loads(Path("design.json").read_text())
    runs = args.run or design["bench"]["plusargs"]
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    file_list = out / "files.f"
    file_list.write_text("\n".join(MODELS + design["files"] + design["bench"]["files"] + [args.measure]) + "\n")

    results = []
    failed = []
    rows = []
    start = time.monotonic()
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log = out / (re.sub(r"[^\w.=,-]", "_", name) + ".log")
        command = [*shlex.split(args.simulate), str(file_list), design["bench"]["top"], "1",
                   *plusargs.split(), period]
        run_start = time.monotonic()
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write_text(f"{error}\n")
            status = -1
        seconds = time.monotonic() - run_start
        log_text = log.read_text(errors="replace")

        result, errors = parse(log_text)
        errors = bench_errors(status, log_text) + errors
        print(f"run {name} ({seconds:.1f} s, log {log})")
        if result:
            print(f"  {result['summary']['cycles']} cycles out of reset, {result['total']} requests")
            print(report(result))
        for error in errors:
            print(f"  FAIL: {error}")
        print()
        if errors:
            failed.append(name)
        else:
            results.append(result)
        rows.append([name, "FAIL" if errors else "pass", result["total"] if result else "-", f"{seconds:.1f}"])

    print("Summary")
    print(table(["run", "verdict", "requests", "seconds"], rows))
    if results:
        print(f"\n  all {len(results)} measured runs together")
        print(report(combine(results)))
    print(f"\n  wall time {time.monotonic() - start:.1f} s")
    print(f"rotation_use: {len(results)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
