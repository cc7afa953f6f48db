# Tool commands for the Makefile: synthesis, layout and equivalence
#
# Synthesis is gatesyn, layout laypnr (OpenROAD's commands), equivalence eqcheck.
# Each recipe reads its inputs from the variables exported by the Makefile.

SYNTHESIZE = gatesyn tools/synth.tcl
# The same flat synthesis with each cell named by the path of its module, into a given
# folder, for counting cells by unit
SYNTHESIZE_UNITS = tools/synth_units.sh
# --no-guess turns what the router would drop or guess, such as a constraint that
# matches nothing, into an error; tools/pnr_stage.tcl names each stage's end checks.
LAYOUT_STAGE = laypnr --no-guess -threads $(FLOW_THREADS) -exit tools/pnr_stage.tcl
EQUIVALENCE = tools/eqcheck.sh

# The lines of the logs that the Makefile prints
SYNTHESIS_SUMMARY = grep -h "FLOW-040"
EQUIVALENCE_SUMMARY = grep -h "Verdict"
# Four-state simulation of a testbench: FILE_LIST TOP [SEED] [PLUSARGS]
SIMULATE = tools/simulate.sh
# Gate-level run of a testbench with its switching activity: FILE_LIST TOP SCOPE FROM_NS TO_NS SAIF [PLUSARGS]
GATE_ACTIVITY = tools/gate_activity.sh
