# Our own checks of the routed layout in $(B), beside the sign-off command's

CHECKS ?= $(B)/checks
PARASITICS ?= $(abspath $(B)/final.spef)
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["files"])')

CHECK_TARGETS := equivalence-final check-scan check-slvt check-power check-skew check-crossbar check-chain
.PHONY: checks power-reports check-views hold-classes equivalence-final-negative $(CHECK_TARGETS)

include tools/analysis.mk

checks: $(CHECK_TARGETS)

# Routed layout, as the open tools read it
ROUTED_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$(abspath $(B)/final.def) \
  SDC=$(abspath constraints/dalby_svd.func.sdc) PARASITICS=$(PARASITICS)
OPENROAD = openroad -exit -no_init -threads $(THREADS)

# Cell models of the routed netlist, for the gate-level runs
$(CHECKS)/cells.v: $(B)/final.gds $(B)/final.v scripts/cell_models.py scripts/netlist.py tb/models/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(B)/final.v $@ --platform $(PLATFORM_DIR) \
	  --clock-gate tb/models/ICGx1_ASAP7_75t_R.sv --macro fakeram7_64x256

# Equivalence of the routed netlist with the placed one, which the equivalence
# target proves against the RTL. Functional mode only: the scan outputs are
# left out on both sides, because the chains are stitched again after the
# clock tree. Every compare point must be proved.
# On ECO 1's layout the golden side is the patched RTL's synthesized netlist.
EQUIVALENCE_FINAL := $(B)/equivalence_final
EQUIVALENCE_GOLDEN := $(if $(filter $(ECO1),$(B)),$(B)/synth/dalby_svd.v,$(PLACED).v)

$(B)/equivalence_final.sums: $(EQUIVALENCE_GOLDEN) $(B)/final.odb $(EQUIVALENCE_NETLISTS_FILES) FORCE
	$(sums)

$(EQUIVALENCE_FINAL)/passed: $(B)/equivalence_final.sums
	@rm -f $@
	GOLDEN=$(EQUIVALENCE_GOLDEN) REVISED=$(B)/final.v OUT=$(EQUIVALENCE_FINAL) $(EQUIVALENCE_NETLISTS) \
	  > $(B)/equivalence_final.log 2>&1 || (tail -20 $(B)/equivalence_final.log; false)
	@cat $(EQUIVALENCE_FINAL)/compare_points.txt
	@touch $@

equivalence-final: $(EQUIVALENCE_FINAL)/passed

# The same check on a copy of the routed netlist with one AND gate of the
# datapath made an OR, which must fail at the register that the gate feeds
equivalence-final-negative: $(EQUIVALENCE_GOLDEN) $(B)/final.odb
	GOLDEN=$(EQUIVALENCE_GOLDEN) REVISED=$(B)/final.v OUT=$(EQUIVALENCE_FINAL)_negative PYTHON=$(PYTHON) \
	  EQUIVALENCE_NETLISTS=$(abspath $(EQUIVALENCE_NETLISTS)) bash tests/equivalence/run_negative.sh

# Scan shift through every chain
check-scan: $(CHECKS)/cells.v
	$(PYTHON) scripts/check_scan_shift.py --netlist $(B)/final.v \
	  --models $(CHECKS)/cells.v tb/models/fakeram7_64x256.sv --bench tb/scan_shift_tb.sv \
	  --simulate $(SIMULATE) --out $(CHECKS)/scan

# SLVT share of the cells
check-slvt: $(B)/final.gds
	$(PYTHON) scripts/check_slvt_share.py --netlist $(B)/final.v --platform $(PLATFORM_DIR)

# Workload and idle windows of the testbench's last_workload run, as it prints
# them on the RTL, and the routed netlist's gate-level activity in each
POWER := $(CHECKS)/power

$(POWER)/windows.txt: scripts/window_activity.py $(firstword $(SIMULATE)) $(RTL) $(BENCH_FILES) \
  tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(@D)
	@printf '%s\n' tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv $(RTL) $(BENCH_FILES) > $(POWER)/rtl.f
	$(PYTHON) scripts/window_activity.py windows --rtl $(POWER)/rtl.f --simulate $(SIMULATE) --out $@

$(POWER)/workload.saif $(POWER)/idle.saif: $(POWER)/%.saif: $(POWER)/windows.txt $(CHECKS)/cells.v \
  scripts/window_activity.py scripts/netlist.py $(firstword $(GATE_ACTIVITY))
	@printf '%s\n' $(CHECKS)/cells.v tb/models/fakeram7_64x256.sv $(B)/final.v $(BENCH_FILES) > $(POWER)/gate_$*.f
	$(PYTHON) scripts/window_activity.py activity $* --windows $< --netlist $(B)/final.v --gate $(POWER)/gate_$*.f \
	  --activity $(GATE_ACTIVITY) --platform $(PLATFORM_DIR) --out $@

# Idle against full-load power
check-power: $(POWER)/workload.saif $(POWER)/idle.saif
	$(PYTHON) scripts/check_idle_power.py --windows $(POWER)/windows.txt --def $(B)/final.def --spef $(PARASITICS) \
	  --platform $(PLATFORM_DIR) --sdc constraints/dalby_svd.func.sdc --out $(POWER)

# Idle and full-load power reports, with the clock network by branch
$(POWER)/clock_tree.txt: $(POWER)/workload.saif $(POWER)/idle.saif $(B)/final.gds scripts/clock_branch_power.tcl \
  constraints/dalby_svd.func.sdc
	$(ROUTED_TIMING) SAIF_SCOPE=dalby_svd CLOCK_TREE_REPORT=$(abspath $@) \
	  POWER_WINDOWS="workload $(abspath $(POWER)/workload.saif) idle $(abspath $(POWER)/idle.saif)" \
	  $(OPENROAD) scripts/clock_branch_power.tcl > $(POWER)/clock_tree.log 2>&1 || (tail -20 $(POWER)/clock_tree.log; false)

POWER_REPORTS := $(POWER)/power_full_load.txt $(POWER)/power_idle.txt

$(POWER_REPORTS) &: $(POWER)/clock_tree.txt scripts/power_reports.py signoff/dalby_svd.limits.toml
	$(PYTHON) scripts/power_reports.py --tree $< --windows $(POWER)/windows.txt --limits signoff/dalby_svd.limits.toml \
	  --out $(POWER)

power-reports: $(POWER_REPORTS)

# Clock insertion delay and skew at the registers, slow and fast corners
check-skew: $(B)/final.gds
	@mkdir -p $(CHECKS)
	$(ROUTED_TIMING) CLOCK_SKEW_REPORT=$(abspath $(CHECKS)/clock_skew.txt) \
	  $(OPENROAD) scripts/check_clock_skew.tcl > $(CHECKS)/clock_skew.log 2>&1 || (tail -20 $(CHECKS)/clock_skew.log; false)
	@cat $(CHECKS)/clock_skew.txt

# Read registers to lane operand registers in one cycle at the slow corner
check-crossbar: $(B)/final.gds
	@mkdir -p $(CHECKS)
	$(ROUTED_TIMING) CROSSBAR_REPORT=$(abspath $(CHECKS)/crossbar.txt) \
	  $(OPENROAD) scripts/check_crossbar_path.tcl > $(CHECKS)/crossbar.log 2>&1 || (tail -20 $(CHECKS)/crossbar.log; false)
	@cat $(CHECKS)/crossbar.txt

# Chain paths between two abutted nodes, from the block's timing views at each corner
$(CHECKS)/dalby_svd_%.lib: $(B)/final.gds scripts/chain_timing_view.tcl scripts/routed_timing.tcl
	@mkdir -p $(@D)
	$(ROUTED_TIMING) VIEW_CORNER=$* TIMING_VIEW=$(abspath $@) \
	  $(OPENROAD) scripts/chain_timing_view.tcl > $(CHECKS)/view_$*.log 2>&1 || (tail -20 $(CHECKS)/view_$*.log; false)

check-chain: $(CHECKS)/dalby_svd_slow.lib $(CHECKS)/dalby_svd_fast.lib
	$(PYTHON) scripts/check_chain_budget.py --slow $(CHECKS)/dalby_svd_slow.lib --fast $(CHECKS)/dalby_svd_fast.lib

# The hand-off views as the chip's top reads them, against a sign-off output of the same layout:
# setup from the setup views, hold from the hold views, at SS and FF. It reads sign-off's
# timing, so it is not one of the checks that run before sign-off.
SIGNOFF_OUT ?= build/signoff/full

check-views: $(B)/dalby_svd.lef $(foreach view,ss ss_early ff ff_early,$(HANDOFF_WORK)/dalby_svd_func_$(view).lib)
	$(PYTHON) scripts/check_views.py --lef $(B)/dalby_svd.lef --slow $(HANDOFF_WORK)/dalby_svd_func_ss.lib \
	  --fast $(HANDOFF_WORK)/dalby_svd_func_ff.lib --slow-hold $(HANDOFF_WORK)/dalby_svd_func_ss_early.lib \
	  --fast-hold $(HANDOFF_WORK)/dalby_svd_func_ff_early.lib --slow-sdc $(HANDOFF_WORK)/dalby_svd_func_ss.sdc \
	  --fast-sdc $(HANDOFF_WORK)/dalby_svd_func_ff.sdc --def $(B)/final.def --platform $(PLATFORM_DIR) \
	  --signoff $(SIGNOFF_OUT)

# Hold buffers of the routed layout by the ends they serve, with each end's
# slack before repair: the clock-tree and global-route stages are run again up
# to their repair, and the routed layout is timed as the ECO stage reads it.
# Not one of the checks: it reports, and passes or fails nothing.
HOLD := $(CHECKS)/hold
HOLD_MARGIN = $(shell sed -n 's/^set hold_margin //p' flow/settings/cts.tcl)
# Ends are reported up to 40 ps, well past the margin, because later stages
# repair ends that lay above it before the clock-tree stage's repair
HOLD_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) SDC=$(abspath constraints/dalby_svd.func.sdc) \
  HOLD_SDC_func=$(abspath constraints/dalby_svd.func.sdc) HOLD_SDC_shift=$(abspath constraints/dalby_svd.shift.sdc) \
  HOLD_SLACK_LIMIT=40
HOLD_FLOW := flow/libraries.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  scripts/check_sram_clock.tcl scripts/hold_ends.tcl tools/pnr_script.tcl $(SDC)

# Before the clock-tree stage's repair, in the view it repairs and in both modes
$(HOLD)/cts/repair.slow.txt: $(PLACED).odb flow/cts.tcl $(HOLD_FLOW)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(PLACED).odb $(@D)/detailed_place.odb
	$(HOLD_TIMING) HOLD_REPLAY=cts FLOW_BUILD=$(abspath $(@D)) HOLD_OUT=$(abspath $(@D)) \
	  $(call LAYOUT_SCRIPT,scripts/hold_ends.tcl) > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; false)
	@rm $(@D)/detailed_place.odb

$(HOLD)/cts/%.slow.txt: $(HOLD)/cts/repair.slow.txt constraints/dalby_svd.%.sdc
	$(HOLD_TIMING) HOLD_LAYOUT=$(abspath $(@D))/before_repair.odb HOLD_VIEW=$* HOLD_OUT=$(abspath $(@D)) \
	  $(call LAYOUT_SCRIPT,scripts/hold_ends.tcl) > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

# Before the global-route stage's repair
$(HOLD)/global_route/repair.slow.txt: $(B)/cts.odb flow/global_route.tcl $(HOLD_FLOW)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(B)/cts.odb $(@D)/cts.odb
	$(HOLD_TIMING) HOLD_REPLAY=global_route FLOW_BUILD=$(abspath $(@D)) HOLD_OUT=$(abspath $(@D)) \
	  $(call LAYOUT_SCRIPT,scripts/hold_ends.tcl) > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; false)
	@rm $(@D)/cts.odb $(@D)/before_repair.odb

# The routed layout on its extraction, as the ECO stage starts
$(HOLD)/eco/repair.slow.txt: $(B)/route.odb $(HOLD_FLOW)
	mkdir -p $(@D)
	$(HOLD_TIMING) HOLD_LAYOUT=$(abspath $(B)/route.odb) HOLD_PARASITICS=$(abspath $(B)/route.spef) HOLD_VIEW=repair \
	  HOLD_OUT=$(abspath $(@D)) $(call LAYOUT_SCRIPT,scripts/hold_ends.tcl) > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; false)

hold-classes: $(HOLD)/cts/repair.slow.txt $(HOLD)/cts/func.slow.txt $(HOLD)/cts/shift.slow.txt \
  $(HOLD)/global_route/repair.slow.txt $(HOLD)/eco/repair.slow.txt $(B)/final.gds scripts/hold_classes.py scripts/cells_by_unit.py
	$(PYTHON) scripts/hold_classes.py --paths $(HOLD) --layout $(B) --stages cts global_route route eco final \
	  --margin $(HOLD_MARGIN) --sdc constraints/dalby_svd.func.sdc --platform $(PLATFORM_DIR) --out $(HOLD)

# Endpoint slacks of the flow's timing against sign-off's, on a sign-off run
# of the same layout: make timing-correlation SIGNOFF_RUN=DIR, where DIR holds
# the run's parasitics/ and timing/. It times the final files in $(B) as they
# stand and builds no layout, so it also runs on a copy of a build's final files.
# Not one of the checks, because it reads a sign-off run.
SIGNOFF_RUN ?=
CORRELATION := $(CHECKS)/correlation
CORRELATION_INPUTS = $(B)/final.odb $(B)/final.def $(B)/final.spef \
  $(SIGNOFF_RUN)/parasitics/SS.spef $(SIGNOFF_RUN)/parasitics/FF.spef
ENDPOINT_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) ENDPOINT_SLACKS=$(abspath $@)
VIEW_CORNER_SS := slow
VIEW_CORNER_FF := fast
# The flow's functional view leaves scan_en free, so it also times hold from
# scan_en to every scan enable pin, which sign-off holds at 0 in this mode
FLOW_ONLY_func := --flow-only-from scan_en
FLOW_ONLY_shift :=

.PHONY: timing-correlation

$(CORRELATION)/inputs.sums: FORCE
	@test -n "$(SIGNOFF_RUN)" || (echo "timing-correlation: name the sign-off run, SIGNOFF_RUN=DIR"; false)
	@mkdir -p $(@D)
	@sha256sum $(CORRELATION_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define correlation_mode
# The flow's session, on its own extraction and on sign-off's. Sign-off's
# SPEF is read once for both corners where the two are the same file, as the
# flow reads its own.
$(CORRELATION)/flow_$(1).tsv: $(CORRELATION)/inputs.sums scripts/endpoint_slacks.tcl flow/libraries.tcl constraints/dalby_svd.$(1).sdc
	$$(ENDPOINT_TIMING) ENDPOINT_LOADING=flow ENDPOINT_MODE=$(1) SDC=$(abspath constraints/dalby_svd.$(1).sdc) \
	  LAYOUT_ODB=$(abspath $(B)/final.odb) PARASITICS=$(abspath $(B)/final.spef) \
	  $$(call LAYOUT_SCRIPT,scripts/endpoint_slacks.tcl) > $$(@:.tsv=.log) 2>&1 || (tail -20 $$(@:.tsv=.log); false)

$(CORRELATION)/flow_signoff_spef_$(1).tsv: $(CORRELATION)/inputs.sums scripts/endpoint_slacks.tcl flow/libraries.tcl \
    constraints/dalby_svd.$(1).sdc
	$$(ENDPOINT_TIMING) ENDPOINT_LOADING=flow ENDPOINT_MODE=$(1) SDC=$(abspath constraints/dalby_svd.$(1).sdc) \
	  LAYOUT_ODB=$(abspath $(B)/final.odb) PARASITICS="$$$$(cmp -s $(SIGNOFF_RUN)/parasitics/SS.spef $(SIGNOFF_RUN)/parasitics/FF.spef \
	    && echo $(abspath $(SIGNOFF_RUN)/parasitics/SS.spef) \
	    || echo slow $(abspath $(SIGNOFF_RUN)/parasitics/SS.spef) fast $(abspath $(SIGNOFF_RUN)/parasitics/FF.spef))" \
	  $$(call LAYOUT_SCRIPT,scripts/endpoint_slacks.tcl) > $$(@:.tsv=.log) 2>&1 || (tail -20 $$(@:.tsv=.log); false)

# Sign-off's session, a corner each
$(CORRELATION)/signoff_$(1)_%.tsv: $(CORRELATION)/inputs.sums scripts/endpoint_slacks.tcl scripts/extracted_timing.tcl \
    flow/libraries.tcl constraints/dalby_svd.$(1).sdc
	$$(ENDPOINT_TIMING) ENDPOINT_LOADING=signoff ENDPOINT_MODE=$(1) SDC=$(abspath constraints/dalby_svd.$(1).sdc) \
	  VIEW_CORNER=$$(VIEW_CORNER_$$*) LAYOUT_DEF=$(abspath $(B)/final.def) PARASITICS=$(abspath $(SIGNOFF_RUN))/parasitics/$$*.spef \
	  $$(OPENROAD) scripts/endpoint_slacks.tcl > $$(@:.tsv=.log) 2>&1 || (tail -20 $$(@:.tsv=.log); false)

$(CORRELATION)/$(1).txt: $(CORRELATION)/flow_$(1).tsv $(CORRELATION)/signoff_$(1)_SS.tsv $(CORRELATION)/signoff_$(1)_FF.tsv \
    scripts/timing_correlation.py
	$$(PYTHON) scripts/timing_correlation.py compare --mode $(1) --flow $$< --signoff $$(wordlist 2,3,$$^) $$(FLOW_ONLY_$(1)) \
	  --label "Flow against sign-off" --out $$@ > /dev/null

$(CORRELATION)/$(1).signoff_spef.txt: $(CORRELATION)/flow_signoff_spef_$(1).tsv $(CORRELATION)/signoff_$(1)_SS.tsv \
    $(CORRELATION)/signoff_$(1)_FF.tsv scripts/timing_correlation.py
	$$(PYTHON) scripts/timing_correlation.py compare --mode $(1) --flow $$< --signoff $$(wordlist 2,3,$$^) $$(FLOW_ONLY_$(1)) \
	  --label "Flow's session on sign-off's SPEF against sign-off" --out $$@ > /dev/null

# Our sign-off tables against the run's own reports and slack lines
$(CORRELATION)/$(1).reports.txt: $(CORRELATION)/signoff_$(1)_SS.tsv $(CORRELATION)/signoff_$(1)_FF.tsv scripts/timing_correlation.py
	$$(PYTHON) scripts/timing_correlation.py reports --mode $(1) --run $(SIGNOFF_RUN) --tables $$(wordlist 1,2,$$^) --all-ends \
	  > $$@ || (grep -v "^$(1) " $$@ | tail -20; false)
	@tail -1 $$@
endef
$(foreach mode,func shift,$(eval $(call correlation_mode,$(mode))))

timing-correlation: $(foreach mode,func shift,$(CORRELATION)/$(mode).txt $(CORRELATION)/$(mode).signoff_spef.txt \
  $(CORRELATION)/$(mode).reports.txt)
	@cat $(filter %.txt,$(filter-out %.reports.txt,$^))
