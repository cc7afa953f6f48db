# dalby_svd: synthesis, layout to GDS, equivalence and checks
#
# A stage runs again when the content of its inputs changes: each keeps a list
# of their SHA-256 sums, rewritten only when it differs, and depends on that list.

B ?= build/flow
THREADS ?= 4
# Synthesis and layout run at the thread count of the signed-off layout, so
# that a rebuild repeats it; THREADS sets the checks and sign-off
FLOW_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Python for the model's tests (pytest, numpy) and our scripts
PYTHON ?= python3
# The RTL is the file list of design.json, which sign-off reads too
DESIGN := design.json
ifndef RTL
RTL := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["files"])')
endif
SDC ?= constraints/dalby_svd.func.sdc
SIGNOFF ?= signoff run signoff/dalby_svd.toml -j $(THREADS)
# Hand-off views, and the files they are made from
HANDOFF := $(B)/handoff
HANDOFF_WORK := $(B)/handoff_work

include tools/tools.mk

export PLATFORM_DIR THREADS FLOW_THREADS
export FLOW_DIR := $(abspath flow)
export FLOW_BUILD := $(abspath $(B))
export NETLIST := $(abspath $(B)/synth/dalby_svd.v)
export SDC := $(abspath $(SDC))
export RTL_LIST := $(abspath $(B)/rtl.list)

STAGES := floorplan scan_swap power_grid global_place spares scan_stitch detailed_place cts global_route route eco final
PLACED := $(B)/detailed_place

.PHONY: synth floorplan place cts route eco final equivalence early cells-by-unit added-cells rotation-by-stage check-floorplan check-sram-clock check-spares check-spares-placed check-spares-negative spare-table picture picture-final ci signoff handoff model-test unit count-unit xprop chain-drain measure-rotation-use FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(B)/floorplan.odb
place: $(PLACED).odb
cts: $(B)/cts.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
final: $(B)/final.gds $(B)/sram_clock.txt
equivalence: $(B)/equivalence/passed

# Sums of a stage's inputs
define sums
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(B)/rtl.list: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(B)/synth.sums: $(B)/rtl.list $(RTL) tools/synth.tcl tools/tools.mk $(SDC) FORCE
	$(sums)

$(NETLIST): $(B)/synth.sums
	@mkdir -p $(B)/synth
	OUT=$(B)/synth $(SYNTHESIZE) > $(B)/synth/synth.log 2>&1 || (tail -20 $(B)/synth/synth.log; false)
	@$(SYNTHESIS_SUMMARY) $(B)/synth/synth.log || true

# Layout stages
$(B)/floorplan.sums: $(NETLIST) flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/pins.tcl
$(B)/scan_swap.sums: $(B)/floorplan.odb flow/scan_swap.tcl flow/settings/scan.tcl
$(B)/power_grid.sums: $(B)/scan_swap.odb flow/power_grid.tcl flow/settings/power_grid.tcl
$(B)/global_place.sums: $(B)/power_grid.odb flow/global_place.tcl flow/settings/place.tcl
$(B)/spares.sums: $(B)/global_place.odb flow/spares.tcl flow/spare_plan.tcl flow/settings/spares.tcl
$(B)/scan_stitch.sums: $(B)/spares.odb flow/scan_stitch.tcl flow/settings/scan.tcl
$(B)/detailed_place.sums: $(B)/scan_stitch.odb flow/detailed_place.tcl flow/settings/place.tcl
$(B)/cts.sums: $(B)/detailed_place.odb flow/cts.tcl flow/settings/place.tcl flow/settings/cts.tcl scripts/check_sram_clock.tcl
$(B)/global_route.sums: $(B)/cts.odb flow/global_route.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl
$(B)/route.sums: $(B)/global_route.odb flow/route.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  scripts/extract_spef.tcl
$(B)/eco.sums: $(B)/route.odb flow/eco.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl \
  scripts/extract_spef.tcl
$(B)/final.sums: $(B)/eco.odb flow/final.tcl flow/settings/final.tcl scripts/check_sram_clock.tcl scripts/extract_spef.tcl

$(foreach stage,$(STAGES),$(B)/$(stage).sums): flow/libraries.tcl tools/pnr_stage.tcl tools/tools.mk $(SDC) FORCE
	$(sums)

$(B)/%.odb: $(B)/%.sums
	@echo "layout stage $*"
	@FLOW_STAGE=$* /usr/bin/time -f "$* %e s" $(LAYOUT_STAGE) > $(B)/$*.log 2>&1 || (grep -v "PPL-0070" $(B)/$*.log | tail -30; false)
	@tail -1 $(B)/$*.log

# GDS of the final layout, with the platform's layer map and the cells' layouts
$(B)/stream.sums: $(B)/final.odb flow/stream_gds.py FORCE
	$(sums)

$(B)/final.gds: $(B)/stream.sums
	LAYOUT_DEF=$(B)/final.def LAYOUT_GDS=$@ klayout -b -r flow/stream_gds.py > $(B)/stream.log 2>&1 || (tail -20 $(B)/stream.log; false)
	@tail -1 $(B)/stream.log

# Equivalence of the placed netlist with the RTL. The routed netlist is proved
# against the placed one in checks.mk (equivalence-final).
$(B)/equivalence.sums: $(B)/rtl.list $(RTL) $(PLACED).odb $(EQUIVALENCE) FORCE
	$(sums)

$(B)/equivalence/passed: $(B)/equivalence.sums
	@rm -f $@
	NETLIST=$(PLACED).v STAGES=$(B)/synth/stages OUT=$(B)/equivalence $(EQUIVALENCE) > $(B)/equivalence.log 2>&1 || (tail -20 $(B)/equivalence.log; false)
	@$(EQUIVALENCE_SUMMARY) $(B)/equivalence.log
	@touch $@

# Checks of the placed design
early: $(PLACED).odb
	$(SIGNOFF) --early $(PLACED).def --out build/signoff/early

check-floorplan: $(PLACED).odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED).def --settings flow/settings --platform $(PLATFORM_DIR)

# Spare groups and the spare clock branch, on the legalized and the final database
SPARE_CHECK = SPARE_REPORT=$(abspath $@) $(call LAYOUT_SCRIPT,scripts/check_spares.tcl)

$(B)/spares_placed.txt: $(PLACED).odb scripts/check_spares.tcl flow/spare_plan.tcl flow/settings/spares.tcl
	SPARE_LAYOUT=$(abspath $(PLACED).odb) $(SPARE_CHECK) > $(B)/spares_placed.log 2>&1 || (tail -30 $(B)/spares_placed.log; false)
	@tail -1 $@

$(B)/spares_final.txt: $(B)/final.gds scripts/check_spares.tcl flow/spare_plan.tcl flow/settings/spares.tcl
	SPARE_LAYOUT=$(abspath $(B)/final.odb) $(SPARE_CHECK) > $(B)/spares_final.log 2>&1 || (tail -30 $(B)/spares_final.log; false)
	@tail -1 $@

# The same check on a copy of the legalized layout with a spare gate removed
# and a spare input moved to a signal net, which must fail
check-spares-negative: $(PLACED).odb scripts/check_spares.tcl tests/spares/break_spares.tcl
	LAYOUT_SCRIPT_RUNNER="$(LAYOUT_SCRIPT_RUNNER)" bash tests/spares/run_negative.sh $(B)/spares_negative $(PLACED).odb

check-spares-placed: $(B)/spares_placed.txt

# The integration notes' table of spare groups, generated from the final layout's check
SPARE_RUN ?= an unrecorded layout
spare-table: $(B)/spares_final.txt scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py --report $< --run "$(SPARE_RUN)" --out doc/spare_groups.rst
check-spares: $(B)/spares_placed.txt $(B)/spares_final.txt

picture: $(PLACED).odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED).def LAYOUT_PICTURE=$(B)/placed.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(B)/picture.log 2>&1
	@echo "picture: $(B)/placed.png"

# Cells, area and flip-flops by unit in the synthesized, placed and routed
# netlists; a second run of synthesis names the lanes' cells by their path,
# and the other logic cells take the unit of their fan-out
cells-by-unit: $(B)/final.gds
	rm -rf $(B)/synth_units
	$(PYTHON) scripts/cells_by_unit.py --layout $(B) --netlist $(NETLIST) --rtl-list $(RTL_LIST) \
	  --synthesize-units "$(abspath $(SYNTHESIZE_UNITS))" --variant $(B)/synth_units --threads $(FLOW_THREADS) \
	  --out $(B)/cells_by_unit

# Cells that placement added to the synthesized netlist, by stage and by the net they buffer
added-cells: $(PLACED).odb scripts/added_cells.py
	@mkdir -p $(B)/cells_by_unit
	$(PYTHON) scripts/added_cells.py --layout $(B) --stages $(wordlist 1,6,$(STAGES)) --platform $(PLATFORM_DIR) \
	  --out $(B)/cells_by_unit/added_cells.json

# Cells of the rotation-parameter unit by its stages, from the netlists that
# cells-by-unit read
ROTATION_GROUPS := \
  --group 'operand front end and normalizer=^(a_0|b_0|power_0|length_1|a_1|b_1|xn_re_2|xn_im_2|yn_re_2|yn_im_2|wide_2|round_shift_2)$$' \
  --group 'squares and norms=^(square_\w+_3|norm_x_4|norm_4)$$' \
  --group 'reciprocal square root A, 48 bits=^u_rsqrt_a\.' \
  --group 'reciprocal square root B, 34 bits=^u_rsqrt_b\.' \
  --group 'stage 12 products=^(root_a_12|root_b_12|phase_re_12|phase_im_12|vraw_re_12|vraw_im_12)$$' \
  --group 'stage 13 shifts=^(root_13|magnitude_13|phase_re_13|phase_im_13|v_re_13|v_im_13)$$' \
  --group 'stage 14 products=^(cosine_14|diagonal_re_14|diagonal_im_14)$$' \
  --group 'stage 15 shifts=^(cosine_15|r_re_15|r_im_15|factor_a_15|factor_b_15|v0_re_15|v0_im_15)$$' \
  --group 'stage 16 products=^product_16$$' \
  --group 'stage 17 response=^resp$$'

rotation-by-stage: $(PLACED).odb scripts/cells_by_group.py
	@test -f $(B)/synth_units/dalby_svd.v || (echo "rotation-by-stage reads the netlist of make cells-by-unit"; false)
	$(PYTHON) scripts/cells_by_group.py --layout $(B) --unit u_datapath.u_rotation $(ROTATION_GROUPS) \
	  --rest 'pipeline registers' --platform $(PLATFORM_DIR) --out $(B)/cells_by_unit/rotation_by_stage.json

# Checks of the routed design
# The SRAM clock window, timed afresh by OpenROAD on its own extraction
check-sram-clock: $(B)/sram_clock.txt

$(B)/sram_clock.txt: $(B)/stream.sums scripts/check_sram_clock.tcl
	LAYOUT_DEF=$(B)/final.def SRAM_CLOCK_REPORT=$@ \
	  openroad -exit -no_init scripts/check_sram_clock.tcl > $(B)/sram_clock.log 2>&1 || (tail -30 $(B)/sram_clock.log; false)
	@tail -1 $@

picture-final: $(B)/final.gds
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/final.def LAYOUT_PICTURE=$(B)/final.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(B)/picture_final.log 2>&1
	convert $(B)/final.png -resize 640x640 -colors 64 $(B)/layout.png
	@echo "picture: $(B)/final.png, scaled for the README: $(B)/layout.png"

# Reference model, unit benches and the four-state reset test
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

unit:
	SIMULATE=$(abspath $(SIMULATE)) bash tests/unit/run_arith.sh
	bash tests/unit/run_datapath.sh
	bash tests/unit/run_jobs_a.sh
	bash tests/unit/run_jobs_b.sh
	SIMULATE=$(abspath $(SIMULATE)) SEEDS="1 2" bash tests/unit/run_io.sh
	$(MAKE) count-unit

# The receivers' message count through its wrap at 2^32
count-unit:
	SIMULATE=$(abspath $(SIMULATE)) bash tests/unit/run_count.sh

xprop:
	SIMULATE=$(abspath $(SIMULATE)) bash tests/xprop/run.sh

# Two chained nodes drained in order, and the hold behind a disabled downstream node
chain-drain:
	CHAIN_BUILD=$(abspath build/chain) SIMULATE=$(abspath $(SIMULATE)) SIMULATE_THREADS=$(THREADS) SEEDS="1 2" \
	  PYTHON=$(PYTHON) bash tests/chain/run.sh

# Rotation-unit requests, occupancy and spacing by job, in every run of the top testbench
measure-rotation-use:
	SIMULATE_THREADS=$(THREADS) $(PYTHON) tests/measure/rotation_use.py --simulate "$(abspath $(SIMULATE))" \
	  --out build/measure/rotation_use

ci:
	$(MAKE) model-test
	$(MAKE) xprop
	$(MAKE) count-unit
	$(MAKE) chain-drain
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-spares-placed
	$(MAKE) check-spares-negative
	$(MAKE) picture

# Our own checks of the routed layout
include checks.mk

# Hand-off views of the routed block, each file listed with what made it in
# $(HANDOFF)/MANIFEST.rst: GDS, LEF abstract, netlist, SPEF, Liberty and SDC at
# SS and FF, and the reference model with its vectors. HANDOFF_RUN names the
# run in the SDC headers and the manifest.
HANDOFF_RUN ?= unrecorded
HANDOFF_CORNERS := ss ff
# Idle and full-load power reports with their activity: the files that their
# target makes go here, and the hand-off copies them into power/
HANDOFF_POWER_REPORTS ?= $(POWER_REPORTS) $(POWER)/windows.txt $(POWER)/workload.saif $(POWER)/idle.saif

view_corner = $(if $(filter ss,$(1)),slow,fast)
corner_name = $(if $(filter ss,$(1)),SS,FF)
# The clock gates' test enable is held at 1 in shift mode (scripts/extracted_timing.tcl)
CLOCK_GATES_OPEN_func := 0
CLOCK_GATES_OPEN_shift := 1
# The kit's extraction rules hold one model, which sign-off takes at every
# corner, so both corners extract alike
EXTRACTION_MODEL_ss := 0
EXTRACTION_MODEL_ff := 0
EXTRACTED_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$(abspath $(B)/final.def)

$(B)/dalby_svd.lef: $(B)/final.gds flow/abstract.tcl
	FLOW_STAGE=abstract $(LAYOUT_STAGE) > $(B)/abstract.log 2>&1 || (tail -20 $(B)/abstract.log; false)

# Checkout and run, rewritten only when they change, for the SDC headers
$(HANDOFF_WORK)/checkout.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "$(HANDOFF_RUN)" "$$(git describe --always --dirty --abbrev=12)" "$$(git rev-parse HEAD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SPEF at each corner
$(HANDOFF_WORK)/dalby_svd_%.spef: $(B)/final.gds scripts/extract_spef.tcl
	@mkdir -p $(@D)
	$(EXTRACTED_TIMING) EXTRACTION_CORNER=$(call view_corner,$*) EXTRACTION_MODEL=$(EXTRACTION_MODEL_$*) \
	  SPEF=$(abspath $@) SPEF_RECORD=$(abspath $@).txt \
	  $(OPENROAD) scripts/extract_spef.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/extract_$*.log; false)

# For each mode and corner: the stand-alone SDC with the port slacks under its
# source, the port slacks under the stand-alone SDC and their comparison, and
# the setup and hold Liberty views written from it
define handoff_mode_corner
$(HANDOFF_WORK)/dalby_svd_$(1)_$(2).sdc: $(HANDOFF_WORK)/dalby_svd_$(2).spef $(HANDOFF_WORK)/checkout.txt constraints/dalby_svd.$(1).sdc \
    scripts/standalone_sdc.tcl scripts/extracted_timing.tcl
	$(EXTRACTED_TIMING) VIEW_CORNER=$(call view_corner,$(2)) VIEW_MODE=$(1) CLOCK_GATES_OPEN=$(CLOCK_GATES_OPEN_$(1)) \
	  PARASITICS=$(abspath $(HANDOFF_WORK)/dalby_svd_$(2).spef) SOURCE_SDC=$(abspath constraints/dalby_svd.$(1).sdc) \
	  SOURCE_NAME=constraints/dalby_svd.$(1).sdc LAYOUT_NAME=$(B)/final.def LAYOUT_SHA256=$$$$(sha256sum $(B)/final.def | cut -c1-64) \
	  HANDOFF_RUN="$$$$(sed -n 1p $(HANDOFF_WORK)/checkout.txt)" COMMIT_DESCRIBE=$$$$(sed -n 2p $(HANDOFF_WORK)/checkout.txt) \
	  COMMIT_SHA=$$$$(sed -n 3p $(HANDOFF_WORK)/checkout.txt) HANDOFF_SDC=$$(abspath $$@) \
	  PORT_SLACKS=$(abspath $(HANDOFF_WORK)/$(1)_$(2).source_slacks.tsv) \
	  $(OPENROAD) scripts/standalone_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; false)

$(HANDOFF_WORK)/$(1)_$(2).handoff_slacks.tsv: $(HANDOFF_WORK)/dalby_svd_$(1)_$(2).sdc scripts/port_slacks.tcl
	$(EXTRACTED_TIMING) VIEW_CORNER=$(call view_corner,$(2)) CLOCK_GATES_OPEN=$(CLOCK_GATES_OPEN_$(1)) \
	  PARASITICS=$(abspath $(HANDOFF_WORK)/dalby_svd_$(2).spef) CHECKED_SDC=$$(abspath $$<) PORT_SLACKS=$$(abspath $$@) \
	  $(OPENROAD) scripts/port_slacks.tcl > $(HANDOFF_WORK)/slacks_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/slacks_$(1)_$(2).log; false)

$(HANDOFF_WORK)/$(1)_$(2).sdc_check.txt: $(HANDOFF_WORK)/$(1)_$(2).handoff_slacks.tsv scripts/compare_port_slacks.py
	$(PYTHON) scripts/compare_port_slacks.py --source $(HANDOFF_WORK)/$(1)_$(2).source_slacks.tsv --handoff $$< \
	  --label "$(1) $(call corner_name,$(2))" --summary $$@

$(HANDOFF_WORK)/dalby_svd_$(1)_$(2).lib $(HANDOFF_WORK)/dalby_svd_$(1)_$(2)_early.lib &: $(HANDOFF_WORK)/$(1)_$(2).sdc_check.txt \
    scripts/timing_view.tcl scripts/early_view.py
	$(EXTRACTED_TIMING) VIEW_CORNER=$(call view_corner,$(2)) CLOCK_GATES_OPEN=$(CLOCK_GATES_OPEN_$(1)) \
	  PARASITICS=$(abspath $(HANDOFF_WORK)/dalby_svd_$(2).spef) CHECKED_SDC=$(abspath $(HANDOFF_WORK)/dalby_svd_$(1)_$(2).sdc) \
	  TIMING_VIEW=$(abspath $(HANDOFF_WORK)/dalby_svd_$(1)_$(2).timer.lib) VIEW_LIBRARY=dalby_svd_$(1)_$(2) \
	  VIEW_ARRIVALS=$(abspath $(HANDOFF_WORK)/dalby_svd_$(1)_$(2).arrivals.tsv) \
	  $(OPENROAD) scripts/timing_view.tcl > $(HANDOFF_WORK)/view_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/view_$(1)_$(2).log; false)
	$(PYTHON) scripts/early_view.py --view $(HANDOFF_WORK)/dalby_svd_$(1)_$(2).timer.lib \
	  --arrivals $(HANDOFF_WORK)/dalby_svd_$(1)_$(2).arrivals.tsv \
	  --setup $(HANDOFF_WORK)/dalby_svd_$(1)_$(2).lib --hold $(HANDOFF_WORK)/dalby_svd_$(1)_$(2)_early.lib \
	  > $(HANDOFF_WORK)/early_$(1)_$(2).txt || (cat $(HANDOFF_WORK)/early_$(1)_$(2).txt; false)
	@cat $(HANDOFF_WORK)/early_$(1)_$(2).txt
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_corner,$(mode),$(corner)))))

# The shift mode takes the functional views while the two agree
HANDOFF_VIEW_NAMES := $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(corner)_early)

$(HANDOFF_WORK)/shift_views.txt: $(foreach mode,func shift,$(foreach view,$(HANDOFF_VIEW_NAMES),$(HANDOFF_WORK)/dalby_svd_$(mode)_$(view).lib)) \
    scripts/compare_views.py
	@rm -f $@
	$(foreach view,$(HANDOFF_VIEW_NAMES),$(PYTHON) scripts/compare_views.py --summary $@ \
	  $(HANDOFF_WORK)/dalby_svd_func_$(view).lib $(HANDOFF_WORK)/dalby_svd_shift_$(view).lib &&) true

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/dalby_svd_$(corner).spef)
HANDOFF_LIB := $(foreach view,$(HANDOFF_VIEW_NAMES),$(HANDOFF_WORK)/dalby_svd_func_$(view).lib)
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/dalby_svd_$(mode)_$(corner).sdc))
HANDOFF_SDC_CHECKS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(mode)_$(corner).sdc_check.txt))

handoff: $(B)/final.gds $(B)/dalby_svd.lef $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC_CHECKS) \
    $(HANDOFF_WORK)/shift_views.txt $(HANDOFF_POWER_REPORTS) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/reference $(HANDOFF)/power
	cp $(B)/final.gds $(HANDOFF)/dalby_svd.gds
	cp $(B)/dalby_svd.lef $(HANDOFF)/dalby_svd.lef
	cp $(B)/final.v $(HANDOFF)/dalby_svd.v
	cp $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC) $(HANDOFF)/
	git ls-files model tests/cases | xargs cp --parents -t $(HANDOFF)/reference
	$(if $(HANDOFF_POWER_REPORTS),cp $(HANDOFF_POWER_REPORTS) $(HANDOFF)/power/,rmdir $(HANDOFF)/power)
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  --describe $$(git describe --always --dirty --abbrev=12) --commit $$(git rev-parse HEAD) --layout $(B)/final.def \
	  --made dalby_svd.gds flow/stream_gds.py final --made dalby_svd.lef flow/abstract.tcl handoff \
	  --made dalby_svd.v flow/final.tcl final --made '*.spef' scripts/extract_spef.tcl handoff \
	  --made '*.lib' 'scripts/timing_view.tcl, scripts/early_view.py' handoff --made '*.sdc' scripts/standalone_sdc.tcl handoff \
	  --made 'reference/*' 'copy of the checkout' handoff --made 'power/*' 'power report target' handoff \
	  $(foreach spef,$(HANDOFF_SPEF),--spef $(HANDOFF)/$(notdir $(spef)) $(spef).txt) \
	  $(foreach check,$(HANDOFF_SDC_CHECKS),--sdc-check $(check)) --view-check $(HANDOFF_WORK)/shift_views.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),--early-view $(HANDOFF_WORK)/early_func_$(corner).txt) \
	  --power $(addprefix power/,$(notdir $(HANDOFF_POWER_REPORTS)))
	@ls -l $(HANDOFF)

# The whole sign-off of the layout in $(B), after our own checks
signoff: final
	$(MAKE) checks
	$(MAKE) check-floorplan check-spares
	$(SIGNOFF) -D build=$(B) --out build/signoff/full
