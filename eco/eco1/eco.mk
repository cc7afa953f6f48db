# ECO 1: the input accounting counters, built into release 1.2's routed layout
#
# The RTL and testbench patches are applied to copies in $(ECO1); rtl/ and tb/
# stay as released. The patched RTL is synthesized with the frozen script, and
# the ECO's stages edit a copy of the release's final database in $(B).

ECO1 := build/eco1
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)

.PHONY: eco1-patch eco1-synth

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
