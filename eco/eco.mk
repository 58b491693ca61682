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

# Layout: spare connections on the release 1.1 database, routing of the changed nets alone
# around every kept wire, and the final views
ECO_ENV := FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)
ECO_LIBRARY := $(LIBRARY) flow/lib/eco_edit.tcl flow/lib/routing.tcl flow/lib/extracted.tcl flow/lib/extract.tcl $(FLOW_SETUP) $(CONSTRAINTS)
eco_logged = 2>&1 | tee $(ECO_BUILD)/logs/$(1).log | { grep --line-buffered -E '$(PROGRESS)' || true; }

.PHONY: eco-edit eco-route eco-final eco-gds
eco-edit: $(ECO_BUILD)/eco_1_edit.odb
eco-route: $(ECO_BUILD)/eco_2_route.odb
eco-final: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/eco_1_edit.key: $(BUILD)/6_final.odb FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(STAMP) $(BUILD)/6_final.odb eco/edit.tcl $(ECO_LIBRARY)

$(ECO_BUILD)/eco_1_edit.odb: $(ECO_BUILD)/eco_1_edit.key
	@echo "flow: spare connections of the ECO"
	rm -f $@
	$(ECO_ENV) $(OPENROAD) eco/edit.tcl $(call eco_logged,eco_1_edit)

$(ECO_BUILD)/eco_2_route.key: $(ECO_BUILD)/eco_1_edit.odb FORCE
	@$(STAMP) $(ECO_BUILD)/eco_1_edit.odb eco/route.py eco/splice.py eco/check_route.tcl $(ECO_LIBRARY)

# Route, splice and check up to four times, each pass keeping the changed nets away from the
# markers of the one before.
ECO_ROUTE_PASSES := 1 2 3 4
$(ECO_BUILD)/eco_2_route.odb: $(ECO_BUILD)/eco_2_route.key
	@echo "flow: routing of the ECO's nets"
	rm -f $@ $(ECO_BUILD)/reports/eco_keepouts.txt
	@for pass in $(ECO_ROUTE_PASSES); do \
	  echo "eco: routing pass $$pass"; \
	  $(ECO_ENV) ECO_THREADS=4 openroad -python -exit -no_init eco/route.py $(call eco_logged,eco_2_route_$$pass) || exit 1; \
	  $(ECO_ENV) openroad -python -exit -no_init eco/splice.py $(call eco_logged,eco_3_splice_$$pass) || exit 1; \
	  $(ECO_ENV) openroad -exit -no_init -threads 4 eco/check_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_4_check_$$pass.log | grep -E '^(eco|FLOW FAIL)' || true; \
	  markers=$$(sed -n 's/^eco_route_markers //p' $(ECO_BUILD)/logs/eco_4_check_$$pass.log); \
	  test -n "$$markers" || { echo "FLOW FAIL: the route check of pass $$pass gave no count"; exit 1; }; \
	  test "$$markers" -eq 0 && exit 0; \
	done; \
	echo "FLOW FAIL: markers next to the changed nets after $(words $(ECO_ROUTE_PASSES)) passes"; rm -f $@; exit 1

$(ECO_BUILD)/6_final.key: $(ECO_BUILD)/eco_2_route.odb FORCE
	@$(STAMP) $(ECO_BUILD)/eco_2_route.odb eco/final.tcl eco/checks.tcl flow/lib/final.tcl $(ECO_LIBRARY)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.key
	@echo "flow: final views of the ECO"
	rm -f $@ $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v
	$(ECO_ENV) $(OPENROAD) eco/final.tcl $(call eco_logged,6_final)

$(ECO_BUILD)/6_final_gds.key: $(ECO_BUILD)/6_final.odb FORCE
	@$(STAMP) $(ECO_BUILD)/6_final.def flow/lib/gds.sh

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final_gds.key
	@echo "flow: GDS of the ECO"
	rm -f $@
	bash flow/lib/gds.sh $(ECO_BUILD) 2>&1 | tee $(ECO_BUILD)/logs/6_gds.log | { grep -E '^\[(ERROR|WARNING)' || true; }

# Own checks of the ECO's final database. The spare flop that holds drop has no scan input, so
# scan_en must keep drop at 0 (eco_grid_drop_n at 1) through the whole shift.
ECO_HELD := eco_grid_drop_n=1
ECO_OWN_CHECKS := BUILD=$(ECO_BUILD) CHECK_STAGE=6_final CHECK_SOURCES=$(ECO_SOURCES) \
  CHECK_SPARES_USED=$(ECO_BUILD)/reports/eco_spares.txt SCAN_HELD="$(ECO_HELD)"

.PHONY: own-checks-eco check-floorplan-eco test-check-floorplan-eco scan-shift-eco test-scan-shift-eco reset-xcheck-eco test-reset-xcheck-eco

own-checks-eco: $(ECO_BUILD)/6_final.odb $(ECO_SOURCES)/patched
	$(ECO_OWN_CHECKS) bash scripts/own_checks.sh 2>&1 | tee $(ECO_BUILD)/reports/own_checks.txt

# floorplan, scan and spare rules with the spares that the ECO connected
check-floorplan-eco: $(ECO_BUILD)/6_final.odb
	CHECK_DB=$< CHECK_SPARES_USED=$(ECO_BUILD)/reports/eco_spares.txt $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_BUILD)/reports/check_floorplan.txt | grep -E '^(ok|FAIL|check_floorplan)'

# List the wrong spare flop as in use and require the spare rule to fail.
test-check-floorplan-eco: $(ECO_BUILD)/6_final.odb
	@echo "test-check-floorplan-eco: a wrong list of the spares in use on $<"
	sed -f tests/cases/floorplan_eco_bad.sed $(ECO_BUILD)/reports/eco_spares.txt > $(ECO_BUILD)/reports/eco_spares_bad.txt
	@if cmp -s $(ECO_BUILD)/reports/eco_spares.txt $(ECO_BUILD)/reports/eco_spares_bad.txt; then \
	  echo "test-check-floorplan-eco: tests/cases/floorplan_eco_bad.sed changes nothing"; exit 1; fi
	@if CHECK_DB=$< CHECK_SPARES_USED=$(ECO_BUILD)/reports/eco_spares_bad.txt $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(ECO_BUILD)/reports/floorplan_eco_bad.txt 2>&1; then \
	  echo "test-check-floorplan-eco: the check passed a wrong list of spares"; exit 1; fi
	@grep -E '^(ok|FAIL|check_floorplan)' $(ECO_BUILD)/reports/floorplan_eco_bad.txt
	@while read -r expected; do \
	  grep -qF "$$expected" $(ECO_BUILD)/reports/floorplan_eco_bad.txt || { echo "test-check-floorplan-eco: missing '$$expected'"; exit 1; }; \
	done < tests/cases/floorplan_eco_bad.expect
	@echo "test-check-floorplan-eco: the check rejects the wrong list"

# scan shift through every chain of the ECO's netlist, with drop held at 0
scan-shift-eco: $(ECO_BUILD)/6_final.odb
	BUILD_DIR=$(ECO_BUILD)/scan_shift bash scripts/scan_shift.sh --held $(ECO_HELD) $<

# Tie the scan_en input of the gate in front of drop low in a copy of the ECO's netlist, and
# require the held check alone to fail.
test-scan-shift-eco: $(ECO_BUILD)/6_final.odb
	@echo "test-scan-shift-eco: tying off scan_en in front of drop in a copy of $<"
	mkdir -p $(ECO_BUILD)/scan_shift
	GOOD_DB=$< HELD_NET=$(firstword $(subst =, ,$(ECO_HELD))) BAD_NETLIST=$(ECO_BUILD)/scan_shift/held_bad.v \
	  $(ECO_ENV) $(OPENROAD) tests/cases/scan_held_bad.tcl 2>&1 | tee $(ECO_BUILD)/logs/scan_held_bad.log | grep -E '^scan_held_bad'
	@if BUILD_DIR=$(ECO_BUILD)/scan_shift_bad bash scripts/scan_shift.sh --held $(ECO_HELD) $(ECO_BUILD)/scan_shift/held_bad.v \
	  > $(ECO_BUILD)/reports/scan_held_bad.txt 2>&1; then \
	  echo "test-scan-shift-eco: the check passed a drop flop that scan_en does not hold"; exit 1; fi
	@grep -E '^(scan_shift: FAIL|scan_shift_tb: held|SCAN SHIFT)' $(ECO_BUILD)/reports/scan_held_bad.txt
	@while read -r expected; do \
	  grep -qF "$$expected" $(ECO_BUILD)/reports/scan_held_bad.txt || { echo "test-scan-shift-eco: missing '$$expected'"; exit 1; }; \
	done < tests/cases/scan_held_bad.expect
	@echo "test-scan-shift-eco: the check rejects the unheld drop flop"

# reset four-state simulation of the patched RTL
reset-xcheck-eco: $(ECO_SOURCES)/patched
	BUILD_DIR=$(ECO_BUILD)/xcheck RTL_DIR=$(ECO_SOURCES)/rtl bash scripts/reset_xcheck.sh

# The bad case of the reset check on the patched RTL, which passes when the fault is caught
test-reset-xcheck-eco: $(ECO_SOURCES)/patched
	BUILD_DIR=$(ECO_BUILD)/xcheck RTL_DIR=$(ECO_SOURCES)/rtl bash scripts/reset_xcheck.sh --bad
