# Tool command for the analyses in checks.mk. It stands apart from tools.mk,
# whose sums every layout stage depends on, so that adding to it rebuilds no layout.

# One of our Tcl scripts on a layout database, under the router:
# $(call LAYOUT_SCRIPT,SCRIPT)
LAYOUT_SCRIPT = LAYOUT_SCRIPT=$(abspath $(1)) laypnr --no-guess -threads $(THREADS) -exit tools/pnr_script.tcl
