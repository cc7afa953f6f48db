# Tool commands for the analyses in checks.mk and the routed netlist's equivalence.
# They stand apart from tools.mk, whose sums every layout stage depends on, so
# that adding to them rebuilds no layout.

# One of our Tcl scripts on a layout database, under the router:
# $(call LAYOUT_SCRIPT,SCRIPT)
LAYOUT_SCRIPT = LAYOUT_SCRIPT=$(abspath $(1)) $(LAYOUT_SCRIPT_RUNNER)
# The same, for a shell script that sets LAYOUT_SCRIPT itself
LAYOUT_SCRIPT_RUNNER = laypnr --no-guess -threads $(THREADS) -exit tools/pnr_script.tcl

# Equivalence of two netlists of the layout, GOLDEN against REVISED, into OUT,
# with the counts of compare points in OUT/compare_points.txt
EQUIVALENCE_NETLISTS = tools/eqcheck_netlists.sh
EQUIVALENCE_NETLISTS_FILES = tools/eqcheck_netlists.sh tools/eqcheck_points.py
