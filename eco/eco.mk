# Release 1.2: grid frame realignment as a metal-only ECO on the release 1.1 database

ECO_BUILD := build/$(BLOCK)_eco
ECO_SOURCES := $(ECO_BUILD)/sources
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SOURCES)/patched
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/sources.key: FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(STAMP) $(ECO_PATCHES) $(FLOW_RTL) tb/barinas_ltm_tb.sv

# Patch copies of the frozen RTL and bench
$(ECO_SOURCES)/patched: $(ECO_BUILD)/sources.key
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
$(ECO_BUILD)/1_synth.v: $(ECO_SOURCES)/patched
	$(MAKE) --no-print-directory -f flow/flow.mk synth DESIGN_JSON=eco/design.json BUILD=$(ECO_BUILD)
