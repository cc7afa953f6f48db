"""Compare points of an eqcheck run between two netlists, from its JSON report."""

import argparse
import json
import pathlib
import re
import sys

# What a pass of the job in eqcheck_netlists.sh may assume, and nothing else
ASSUMED = (
    "inputs held at constants: scan_en=0, test_mode=0",
    "control_rule: off (glitches on clocks and resets are not looked for)",
    "boxes, compared at their pins alone: ",
    "instances dropped: ",
)
LEFT_OUT = ("one_sided", "open", "agreed_open", "broken", "cell_mismatch", "sink_only_pins_ignored")
PINLESS = re.compile(r"^\s*[A-Za-z]\w*\s+\\?\S+\s*\(\s*\)\s*;", re.M)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True)
parser.add_argument("--netlists", nargs=2, required=True, help="the two netlists as eqcheck read them")
parser.add_argument("--golden", required=True)
parser.add_argument("--revised", required=True)
parser.add_argument("--status", type=int, required=True, help="eqcheck's exit code")
parser.add_argument("--summary", required=True)
args = parser.parse_args()

problems = []
lines = [
    "Equivalence of two netlists, register by register, scan_en 0 and test_mode 0",
    f"golden             {args.golden}",
    f"revised            {args.revised}",
    "",
]


def finish():
    lines.extend(f"problem            {problem}" for problem in problems)
    lines.append(f"result             {'equivalent' if not problems else 'FAILED'}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.summary).write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if problems else 0)


path = pathlib.Path(args.report)
if not path.exists():
    problems.append(f"no report {path} (exit {args.status})")
    finish()
try:
    report = json.loads(path.read_text())
    comparison = report["comparison"]
    designs = report["designs"]
    points = comparison["compare_points_comparable"]
    compared = comparison["compare_points_compared"]
    differences = comparison["differences"]
    failed = comparison["differences_found"]
    truncated = comparison["differences_truncated"]
    solved = comparison["sat_result"] == "UNSAT"
    registers = report.get("registers") or {}
    counted = report["counted"]
    dropped = counted["instances_dropped"]
    left_out = [sum(design["compare_points"][key] for key in LEFT_OUT)
                + sum(design["compare_points"]["skipped"].values()) for design in designs]
    left_out_total = sum(left_out) + report["sink_only_pins_ignored"] + counted["sinks_let_off"]
    seconds = report["resources"]["wall_s"]
    verdict = report["verdict"]
    assumes = report["assumes"]
except (KeyError, TypeError, ValueError) as error:
    problems.append(f"report {path} not read: {error!r}")
    finish()

# Points not proved and not shown to differ stay undecided, as do all the
# others once the search stopped at a difference without solving the rest
proved = points - failed if solved else 0
undecided = points - proved - failed
lines += [
    f"compare points     {points}",
    f"proved             {proved}",
    f"failed             {failed}{' (more not listed)' if truncated else ''}",
    f"undecided          {undecided}",
    f"left out           {left_out_total} (golden {left_out[0]}, revised {left_out[1]})",
    f"registers paired   {registers.get('paired', 'not reported')}",
    f"cells dropped      golden {dropped[0]}, revised {dropped[1]} (fill, decap and tap cells)",
    f"run time           {seconds:.1f} s",
]
lines += [f"differs at         {difference['golden']}" for difference in differences]

if args.status != 0 or verdict != "EQUIVALENT":
    problems.append(f"exit {args.status}, verdict {verdict}: {report.get('why', '')}")
if points == 0 or compared != points:
    problems.append(f"{compared} of {points} compare points compared")
if failed or undecided or left_out_total:
    problems.append(f"{failed} failed, {undecided} undecided and {left_out_total} left out")
if verdict == "EQUIVALENT" and (registers.get("unpaired") != [0, 0] or registers.get("clones") != 0):
    problems.append(f"registers not paired one to one: unpaired {registers.get('unpaired')}, clones {registers.get('clones')}")
for assumption in assumes:
    if not assumption.startswith(ASSUMED):
        problems.append(f"unexpected assumption: {assumption}")

# Only cells without pins may be dropped
for netlist, count in zip(args.netlists, dropped):
    pinless = len(PINLESS.findall(pathlib.Path(netlist).read_text()))
    if pinless != count:
        problems.append(f"{count} cells dropped from {netlist}, which has {pinless} without pins")

finish()
