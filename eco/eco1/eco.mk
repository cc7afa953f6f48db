# ECO 1: the input accounting counters, built into release 1.2's routed layout
#
# The RTL and testbench patches are applied to copies in $(ECO1); rtl/ and tb/
# stay as released. The patched RTL is synthesized with the frozen script, and
# the ECO's stages edit a copy of the release's final database in $(B).

ECO1 := build/eco1
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)

.PHONY: eco1-patch eco1-synth eco1-cells-by-unit

# Patched copies of rtl/ and tb/
$(ECO1)/patched.sums: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) FORCE
	$(sums)

$(ECO1)/patched: $(ECO1)/patched.sums
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	cp -r rtl tb $(ECO1)/
	$(foreach patch,$(ECO1_PATCHES),patch -s -p1 -d $(ECO1) < $(patch) &&) true
	@touch $@

eco1-patch: $(ECO1)/patched

# The patched RTL through the frozen synthesis script
eco1-synth: $(ECO1)/patched
	$(MAKE) synth B=$(ECO1) RTL="$(ECO1_RTL)"

# Unit bench of the patched receiver's message count through its wrap
.PHONY: eco1-unit
eco1-unit: $(ECO1)/patched
	SIMULATE=$(abspath $(SIMULATE)) bash eco/eco1/run_unit.sh

ifneq ($(B),$(ECO1))
# The ECO's layout, on a copy of the release's final database. Each stage
# saves its database in $(ECO1) and runs again when its inputs' content changes.
ECO1_START := build/flow
ECO1_NETLIST := $(ECO1)/synth/dalby_svd.v
ECO1_ENV = FLOW_BUILD=$(abspath $(ECO1)) ECO_START=$(abspath $(ECO1_START))/final.odb
ECO1_ROUTE_SETTINGS := flow/libraries.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  scripts/extract_spef.tcl tools/pnr_script.tcl

.PHONY: eco1-edits eco1-insert eco1-route eco1-repair eco1-final

$(ECO1_NETLIST): $(ECO1)/patched FORCE
	@$(MAKE) --no-print-directory synth B=$(ECO1) RTL="$(ECO1_RTL)"

# The cones that change, found against the release's synthesized netlist
$(ECO1)/edits.sums: $(ECO1_NETLIST) $(ECO1_START)/synth/dalby_svd.v $(ECO1_START)/final.odb scripts/eco_cones.py scripts/netlist.py \
  eco/eco1/changed.txt FORCE
	$(sums)

$(ECO1)/insert/edits.tcl: $(ECO1)/edits.sums
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --start-synth $(ECO1_START)/synth/dalby_svd.v --new-synth $(ECO1_NETLIST) --layout $(ECO1_START)/final.v \
	  --def $(ECO1_START)/final.def --platform $(PLATFORM_DIR) --prefix eco1_ --changed eco/eco1/changed.txt \
	  --edits $@ --summary $(ECO1)/insert/summary.json

$(ECO1)/insert.sums: $(ECO1)/insert/edits.tcl eco/eco1/insert.tcl flow/libraries.tcl flow/settings/place.tcl \
  tools/pnr_script.tcl FORCE
	$(sums)

$(ECO1)/route.sums: $(ECO1)/insert.odb eco/eco1/route.tcl $(ECO1_ROUTE_SETTINGS) FORCE
	$(sums)

# Timing repair with the release's ECO targets and margins
$(ECO1)/repair.sums: $(ECO1)/route.odb eco/eco1/repair.tcl flow/settings/eco.tcl $(ECO1_ROUTE_SETTINGS) FORCE
	$(sums)

$(ECO1)/final.sums: $(ECO1)/repair.odb eco/eco1/final.tcl flow/settings/final.tcl scripts/check_sram_clock.tcl \
  $(ECO1_ROUTE_SETTINGS) FORCE
	$(sums)

ECO1_STAGES := insert route repair final
$(foreach stage,$(ECO1_STAGES),$(ECO1)/$(stage).odb): THREADS := $(FLOW_THREADS)
$(foreach stage,$(ECO1_STAGES),$(ECO1)/$(stage).odb): $(ECO1)/%.odb: $(ECO1)/%.sums
	@echo "ECO 1 stage $*"
	@$(ECO1_ENV) $(call LAYOUT_SCRIPT,eco/eco1/$*.tcl) > $(ECO1)/$*.log 2>&1 \
	  || (tail -30 $(ECO1)/$*.log; false)
	@tail -1 $(ECO1)/$*.log

$(ECO1)/stream.sums: $(ECO1)/final.odb flow/stream_gds.py FORCE
	$(sums)

$(ECO1)/final.gds: $(ECO1)/stream.sums
	LAYOUT_DEF=$(ECO1)/final.def LAYOUT_GDS=$@ klayout -b -r flow/stream_gds.py > $(ECO1)/stream.log 2>&1 \
	  || (tail -20 $(ECO1)/stream.log; false)
	@tail -1 $(ECO1)/stream.log

eco1-edits: $(ECO1)/insert/edits.tcl
eco1-insert: $(ECO1)/insert.odb
eco1-route: $(ECO1)/route.odb
eco1-repair: $(ECO1)/repair.odb
eco1-final: $(ECO1)/final.gds

# Cells by unit in the ECO's routed layout. It has no placed stage, and its
# routed cells keep the names of the release's synthesized netlist,
# so the units of those come from there.
eco1-cells-by-unit: $(ECO1)/final.gds
	rm -rf $(ECO1)/synth_units
	$(PYTHON) scripts/cells_by_unit.py --layout $(ECO1) --netlist $(ECO1)/synth/dalby_svd.v --rtl-list $(ECO1)/rtl.list \
	  --synthesize-units "$(abspath $(SYNTHESIZE_UNITS))" --variant $(ECO1)/synth_units --threads $(FLOW_THREADS) \
	  --no-placed --base $(ECO1_START) --out $(ECO1)/cells_by_unit

# Where the ECO's cells went: added cells red, removed gates blue
.PHONY: eco1-picture
eco1-picture: $(ECO1)/final.gds scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --start $(ECO1_START)/final.def --final $(ECO1)/final.def --out $(ECO1)/eco_cells.ppm
	convert $(ECO1)/eco_cells.ppm $(ECO1)/eco_cells.png
	@echo "picture: $(ECO1)/eco_cells.png"

# The removed start cells, for the ECO's [frozen] table; the list is committed
.PHONY: eco1-frozen
eco1-frozen: $(ECO1)/final.gds scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --cells $(ECO1)/insert.cells.txt --fill $(ECO1)/final.fill_removed.txt \
	  --out eco/eco1/frozen_except.toml --fill-out eco/eco1/removed_fill.txt
endif
