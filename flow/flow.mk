# Flow stages

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BLOCK ?= barinas_ltm
DESIGN_JSON ?= design.json
BUILD ?= build/$(BLOCK)

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_SETUP := flow/$(BLOCK)/setup.tcl
export FLOW_BUILD := $(BUILD)
export FLOW_FUNC_SDC := constraints/$(BLOCK)_func.sdc
export FLOW_SHIFT_SDC := constraints/$(BLOCK)_shift.sdc

design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
export FLOW_RTL = $(call design_field,files)
export FLOW_INCLUDE = $(call design_field,inc)

OPENROAD := openroad -exit -no_init -threads 4
PROGRESS := ^(==|floorplan:|scan:|check:|clock:|eco:|setup_|hold_|cells|slvt_|utilization_|overflow_|route_markers|FLOW FAIL)
logged = 2>&1 | tee $(BUILD)/logs/$(1).log | { grep --line-buffered -E '$(PROGRESS)' || true; }
TOOLS = $(shell openroad -version) $(shell yosys -V)
STAMP = python3 flow/stamp.py $@ --text "$(TOOLS)" --text "$(BLOCK)"

LIBRARY := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/$(BLOCK)/stages.tcl
CONSTRAINTS := $(FLOW_FUNC_SDC) $(FLOW_SHIFT_SDC)
ROUTING := flow/lib/routing.tcl flow/$(BLOCK)/route.tcl

.PHONY: synth floorplan place cts grt route eco eco_route fix fix_route last_repair last_route final gds FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/6_1_eco.odb
eco_route: $(BUILD)/6_2_eco_route.odb
fix: $(BUILD)/6_3_fix.odb
fix_route: $(BUILD)/6_4_fix_route.odb
last_repair: $(BUILD)/6_5_last_repair.odb
last_route: $(BUILD)/6_6_last_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
FORCE:

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# synthesis
$(BUILD)/1_synth.key: FORCE | $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $(DESIGN_JSON) $(FLOW_RTL) flow/lib/synth.tcl $(FLOW_SETUP)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	@echo "flow: synthesis of $(BLOCK)"
	rm -f $@
	TMPDIR=/tmp yosys -q -c flow/lib/synth.tcl -l $(BUILD)/logs/1_synth.log > /dev/null
	@tail -3 $(BUILD)/reports/synth_stat.txt

# floorplan, SRAMs, pins, taps and power grid
$(BUILD)/2_floorplan.key: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $(BUILD)/1_synth.v $(LIBRARY) flow/lib/floorplan.tcl $(FLOW_SETUP) flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl $(CONSTRAINTS)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	@echo "flow: floorplan of $(BLOCK)"
	rm -f $@
	$(OPENROAD) flow/lib/floorplan.tcl $(call logged,2_floorplan)

# global placement with timing repair, scan chains and checks in both modes
$(BUILD)/3_place.key: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $(BUILD)/2_floorplan.odb $(LIBRARY) flow/lib/place.tcl flow/lib/spares.tcl flow/lib/check_mode.tcl $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/3_place.odb: $(BUILD)/3_place.key
	@echo "flow: placement of $(BLOCK)"
	rm -f $@ $(BUILD)/3_place.rejected.odb
	$(OPENROAD) flow/lib/place.tcl $(call logged,3_place)
	FLOW_MODE=func $(OPENROAD) flow/lib/check_mode.tcl $(call logged,3_place_func) || { mv $@ $(BUILD)/3_place.rejected.odb; exit 1; }
	FLOW_MODE=shift $(OPENROAD) flow/lib/check_mode.tcl $(call logged,3_place_shift) || { mv $@ $(BUILD)/3_place.rejected.odb; exit 1; }

# clock gate copies and clock tree
$(BUILD)/4_1_tree.key: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $(BUILD)/3_place.odb $(LIBRARY) flow/lib/cts.tcl flow/$(BLOCK)/clock.tcl $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/4_1_tree.odb: $(BUILD)/4_1_tree.key
	@echo "flow: clock tree of $(BLOCK)"
	rm -f $@
	$(OPENROAD) flow/lib/cts.tcl $(call logged,4_1_tree)

# timing and hold repair with the tree, in a session of its own
$(BUILD)/4_cts.key: $(BUILD)/4_1_tree.odb FORCE
	@$(STAMP) $(BUILD)/4_1_tree.odb $(LIBRARY) flow/lib/cts_repair.tcl $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.key
	@echo "flow: timing repair with the tree of $(BLOCK)"
	rm -f $@
	$(OPENROAD) flow/lib/cts_repair.tcl $(call logged,4_cts)

# global routing with repair
$(BUILD)/5_1_grt.key: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $(BUILD)/4_cts.odb $(LIBRARY) flow/lib/global_route.tcl $(ROUTING) $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.key
	@echo "flow: global routing of $(BLOCK)"
	rm -f $@
	$(OPENROAD) flow/lib/global_route.tcl $(call logged,5_1_grt)

# detailed routing
$(BUILD)/5_2_route.key: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $(BUILD)/5_1_grt.odb $(LIBRARY) flow/lib/detail_route.tcl $(ROUTING) flow/$(BLOCK)/detail.tcl $(FLOW_SETUP)

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.key
	@echo "flow: detailed routing of $(BLOCK)"
	rm -f $@
	$(OPENROAD) flow/lib/detail_route.tcl $(call logged,5_2_route)

# timing ECO on the routed database: repair on extracted parasitics, then a global route of the
# nets that it frees, or of the whole block with a repair on it (eco_reroute in eco.tcl)
$(BUILD)/6_1_eco.key: $(BUILD)/5_2_route.odb FORCE
	@$(STAMP) --text "eco $(if $(FLOW_NO_ECO),left out,on)" $(BUILD)/5_2_route.odb $(BUILD)/reports/5_2_route_drc.rpt $(LIBRARY) flow/lib/eco_repair.tcl flow/lib/eco_edit.tcl flow/lib/extracted.tcl flow/lib/extract.tcl $(ROUTING) flow/$(BLOCK)/eco.tcl $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/6_1_eco.odb: $(BUILD)/6_1_eco.key
	@echo "flow: timing ECO of $(BLOCK)"
	rm -f $@
	$(OPENROAD) flow/lib/eco_repair.tcl $(call logged,6_1_eco)

# Route the ECO in a session of its own, then time it on its own extraction
$(BUILD)/6_2_eco_route.key: $(BUILD)/6_1_eco.odb FORCE
	@$(STAMP) $(BUILD)/6_1_eco.odb $(LIBRARY) flow/lib/eco_route.tcl flow/lib/eco_edit.tcl flow/lib/extracted.tcl flow/lib/extract.tcl $(ROUTING) flow/$(BLOCK)/detail.tcl flow/$(BLOCK)/eco.tcl $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/6_2_eco_route.odb: $(BUILD)/6_2_eco_route.key
	@echo "flow: detailed routing of the ECO of $(BLOCK)"
	rm -f $@
	$(OPENROAD) flow/lib/eco_route.tcl $(call logged,6_2_eco_route)

# Last ECO on the routed database: slew, capacitance, hold and the clock input wire, repaired on
# extracted parasitics, with global routes of the nets that it frees
$(BUILD)/6_3_fix.key: $(BUILD)/6_2_eco_route.odb FORCE
	@$(STAMP) --text "eco $(if $(FLOW_NO_ECO),left out,on)" $(BUILD)/6_2_eco_route.odb $(LIBRARY) flow/lib/eco_fix.tcl flow/lib/eco_edit.tcl flow/lib/extracted.tcl flow/lib/extract.tcl $(ROUTING) flow/$(BLOCK)/fix.tcl $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/6_3_fix.odb: $(BUILD)/6_3_fix.key
	@echo "flow: last ECO of $(BLOCK)"
	rm -f $@
	FLOW_FIX_LABEL=fix $(OPENROAD) flow/lib/eco_fix.tcl $(call logged,6_3_fix)

# Detailed routing of the freed nets around the kept wires, in a session of its own
$(BUILD)/6_4_fix_route.key: $(BUILD)/6_3_fix.odb FORCE
	@$(STAMP) $(BUILD)/6_3_fix.odb $(LIBRARY) flow/lib/route_freed.tcl flow/lib/eco_edit.tcl $(ROUTING) flow/$(BLOCK)/detail.tcl $(FLOW_SETUP)

$(BUILD)/6_4_fix_route.odb: $(BUILD)/6_4_fix_route.key
	@echo "flow: detailed routing of the last ECO of $(BLOCK)"
	rm -f $@
	FLOW_FREED_LABEL=fix $(OPENROAD) flow/lib/route_freed.tcl $(call logged,6_4_fix_route)

# Slew and hold repaired once more on the extraction of the freed route, with global routes of
# the nets that this repair frees
$(BUILD)/6_5_last_repair.key: $(BUILD)/6_4_fix_route.odb FORCE
	@$(STAMP) --text "eco $(if $(FLOW_NO_ECO),left out,on)" $(BUILD)/6_4_fix_route.odb $(LIBRARY) flow/lib/eco_fix.tcl flow/lib/eco_edit.tcl flow/lib/extracted.tcl flow/lib/extract.tcl $(ROUTING) flow/$(BLOCK)/fix.tcl $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/6_5_last_repair.odb: $(BUILD)/6_5_last_repair.key
	@echo "flow: repair on the freed route of $(BLOCK)"
	rm -f $@
	FLOW_FIX_LABEL=last $(OPENROAD) flow/lib/eco_fix.tcl $(call logged,6_5_last_repair)

$(BUILD)/6_6_last_route.key: $(BUILD)/6_5_last_repair.odb FORCE
	@$(STAMP) $(BUILD)/6_5_last_repair.odb $(LIBRARY) flow/lib/route_freed.tcl flow/lib/eco_edit.tcl $(ROUTING) flow/$(BLOCK)/detail.tcl $(FLOW_SETUP)

$(BUILD)/6_6_last_route.odb: $(BUILD)/6_6_last_route.key
	@echo "flow: detailed routing of the last repair of $(BLOCK)"
	rm -f $@
	FLOW_FREED_LABEL=last $(OPENROAD) flow/lib/route_freed.tcl $(call logged,6_6_last_route)

# fill, DEF and netlist
$(BUILD)/6_final.key: $(BUILD)/6_6_last_route.odb FORCE
	@$(STAMP) $(BUILD)/6_6_last_route.odb $(LIBRARY) flow/lib/final.tcl flow/lib/extracted.tcl flow/lib/extract.tcl $(ROUTING) $(FLOW_SETUP) $(CONSTRAINTS)

$(BUILD)/6_final.odb: $(BUILD)/6_final.key
	@echo "flow: fill and views of $(BLOCK)"
	rm -f $@ $(BUILD)/6_final.def $(BUILD)/6_final.v
	$(OPENROAD) flow/lib/final.tcl $(call logged,6_final)

# GDS
$(BUILD)/6_final_gds.key: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $(BUILD)/6_final.def flow/lib/gds.sh

$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.key
	@echo "flow: GDS of $(BLOCK)"
	rm -f $@
	bash flow/lib/gds.sh $(BUILD) 2>&1 | tee $(BUILD)/logs/6_gds.log | { grep -E '^\[(ERROR|WARNING)' || true; }
