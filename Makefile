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
# The RTL is the file list of design.json, which sign-off reads too
ifndef RTL
RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
endif
SDC ?= constraints/dalby_svd.func.sdc
SIGNOFF ?= signoff run signoff/dalby_svd.toml -j $(THREADS)

include tools/tools.mk

export PLATFORM_DIR THREADS FLOW_THREADS
export FLOW_DIR := $(abspath flow)
export FLOW_BUILD := $(abspath $(B))
export NETLIST := $(abspath $(B)/synth/dalby_svd.v)
export SDC := $(abspath $(SDC))
export RTL_LIST := $(abspath $(B)/rtl.list)

STAGES := floorplan scan_swap power_grid global_place scan_stitch detailed_place cts global_route route eco final
PLACED := $(B)/detailed_place

.PHONY: synth floorplan place cts route eco final eqcheck early cells-by-unit check-floorplan check-sram-clock picture picture-final ci signoff handoff model-test unit xprop FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(B)/floorplan.odb
place: $(PLACED).odb
cts: $(B)/cts.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
final: $(B)/final.gds $(B)/sram_clock.txt
eqcheck: $(B)/equivalence/passed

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
$(B)/floorplan.sums: $(NETLIST) flow/floorplan.tcl flow/settings/floorplan.tcl
$(B)/scan_swap.sums: $(B)/floorplan.odb flow/scan_swap.tcl flow/settings/scan.tcl
$(B)/power_grid.sums: $(B)/scan_swap.odb flow/power_grid.tcl flow/settings/power_grid.tcl
$(B)/global_place.sums: $(B)/power_grid.odb flow/global_place.tcl flow/settings/place.tcl
$(B)/scan_stitch.sums: $(B)/global_place.odb flow/scan_stitch.tcl flow/settings/scan.tcl
$(B)/detailed_place.sums: $(B)/scan_stitch.odb flow/detailed_place.tcl flow/settings/place.tcl
$(B)/cts.sums: $(B)/detailed_place.odb flow/cts.tcl flow/settings/place.tcl flow/settings/cts.tcl scripts/check_sram_clock.tcl
$(B)/global_route.sums: $(B)/cts.odb flow/global_route.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl
$(B)/route.sums: $(B)/global_route.odb flow/route.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl
$(B)/eco.sums: $(B)/route.odb flow/eco.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl
$(B)/final.sums: $(B)/eco.odb flow/final.tcl flow/settings/final.tcl scripts/check_sram_clock.tcl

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

# Equivalence of the placed netlist with the RTL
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
	python3 scripts/check_floorplan.py --def $(PLACED).def --settings flow/settings --platform $(PLATFORM_DIR)

picture: $(PLACED).odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED).def LAYOUT_PICTURE=$(B)/placed.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(B)/picture.log 2>&1
	@echo "picture: $(B)/placed.png"

# Cells, area and flip-flops by unit in the synthesized, placed and routed
# netlists; a second synthesis that keeps the modules gives the units
cells-by-unit: $(B)/final.gds
	rm -rf $(B)/synth_units
	python3 scripts/cells_by_unit.py --layout $(B) --netlist $(NETLIST) --rtl-list $(RTL_LIST) \
	  --synthesize-units "$(abspath $(SYNTHESIZE_UNITS))" --variant $(B)/synth_units --threads $(FLOW_THREADS) \
	  --out $(B)/cells_by_unit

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
	python3 -m pytest -q tests/test_model.py

unit:
	SIMULATE=$(abspath $(SIMULATE)) bash tests/unit/run_arith.sh
	bash tests/unit/run_datapath.sh
	bash tests/unit/run_jobs_a.sh
	bash tests/unit/run_jobs_b.sh
	SIMULATE=$(abspath $(SIMULATE)) SEEDS="1 2" bash tests/unit/run_io.sh

xprop:
	SIMULATE=$(abspath $(SIMULATE)) bash tests/xprop/run.sh

ci:
	$(MAKE) model-test
	$(MAKE) xprop
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) picture

# Our own checks of the routed layout
include checks.mk

# Hand-off views of the routed block: GDS, LEF abstract, netlist, SPEF,
# Liberty at SS and FF (each written in a session of its own), and the SDC
HANDOFF := $(B)/handoff

$(B)/dalby_svd.lef: $(B)/final.gds flow/abstract.tcl
	FLOW_STAGE=abstract $(LAYOUT_STAGE) > $(B)/abstract.log 2>&1 || (tail -20 $(B)/abstract.log; false)

handoff: $(B)/final.gds $(B)/dalby_svd.lef $(CHECKS)/dalby_svd_slow.lib $(CHECKS)/dalby_svd_fast.lib
	@mkdir -p $(HANDOFF)
	cp $(B)/final.gds $(HANDOFF)/dalby_svd.gds
	cp $(B)/dalby_svd.lef $(HANDOFF)/dalby_svd.lef
	cp $(B)/final.v $(HANDOFF)/dalby_svd.v
	cp $(B)/final.spef $(HANDOFF)/dalby_svd.spef
	cp $(CHECKS)/dalby_svd_slow.lib $(CHECKS)/dalby_svd_fast.lib $(HANDOFF)/
	cp constraints/dalby_svd.func.sdc constraints/dalby_svd.shift.sdc $(HANDOFF)/
	@ls $(HANDOFF)

# The whole sign-off of the routed layout in $(B), after our own checks
signoff: final
	$(MAKE) checks
	$(MAKE) check-floorplan
	$(SIGNOFF) -D build=$(B) --out build/signoff/full
