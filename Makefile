DESIGN := echo_canceller
BUILD_DIR ?= build/$(DESIGN)
# Every build of the layout runs at this thread count, CI's included, since
# the placer and the routers give another layout at another count. Eight
# threads fit the 15 cores of the build machine beside one other run.
override THREADS := 8
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FUNC_SDC ?= $(wildcard constraints/func.sdc)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final clean check-floorplan check-floorplan-selftest spare-report spare-report-selftest spare-picture scan-shift-sim scan-shift-sim-selftest FORCE

include tools/tools.mk
-include tools/sim.mk

LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
VIEW_DIR := $(BUILD_DIR)/views

# sources, from design.json once it exists
DESIGN_JSON = $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); $(1)'
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(if $(wildcard design.json),$(shell $(call DESIGN_JSON,print(" ".join(d["files"])))))
endif
ifeq ($(origin RTL_INCLUDES),undefined)
RTL_INCLUDES := $(if $(wildcard design.json),$(shell $(call DESIGN_JSON,print(" ".join(d.get("inc") or [])))))
endif
ifeq ($(origin RTL_DEFINES),undefined)
RTL_DEFINES := $(if $(wildcard design.json),$(shell $(call DESIGN_JSON,v = d.get("defines") or []; \
  print(" ".join(f"{k}={x}" for k, x in v.items()) if isinstance(v, dict) else " ".join(v)))))
endif

export BUILD_DIR THREADS FUNC_SDC RTL_FILES RTL_INCLUDES RTL_DEFINES FLOW_HOOKS

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_FILES := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# the extended-temperature ECO's constraints belong to its own stage alone
CONSTRAINTS := $(FUNC_SDC) $(filter-out $(FUNC_SDC) constraints/eco_%.sdc,$(wildcard constraints/*.sdc))

all: final

# run-time views of the SRAM

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(VIEW_DIR)/$(SRAM).lib $(VIEW_DIR)/$(SRAM).lef

# The kit's Liberty limits the address and mask pins to 0.04 ns of slew,
# which no cell can drive, so the copy drops those limits and the SDC's
# max transition holds there instead.
$(VIEW_DIR)/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -q 'max_transition *: *0\.04 *;' $<
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's LEF has no antenna figures, so nets into the SRAM could break the
# rule unseen. Every input pin of the copy gets a gate area.
$(VIEW_DIR)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# content stamps
#
# A stage's stamp holds the sha256 of every input and the tool's version. It is
# rewritten only when that changes, so a stage reruns on new content, never on
# a new date alone.

define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "$(1): log in $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	  $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

# synthesis

SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl $(RTL_FILES) $(CONSTRAINTS) $(KIT_FILES) $(SRAM_VIEWS)

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v.sha256: $(SRAM_VIEWS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json is missing and RTL_FILES is empty"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(RTL_INCLUDES) $(RTL_DEFINES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.v.sha256
	$(call run_stage,1_synth,$(SYNTH_RUN))

# floorplan, macros, pins, taps, power grid and scan flops

FLOORPLAN_INPUTS = flow/floorplan.tcl flow/settings.tcl flow/read_views.tcl flow/scan_replace.tcl \
  $(wildcard $(FLOW_HOOKS)/floorplan.tcl) $(BUILD_DIR)/1_synth.v $(KIT_FILES) $(SRAM_VIEWS)

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.odb.sha256: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.odb.sha256
	$(call run_stage,2_floorplan,$(PNR_RUN) flow/floorplan.tcl)

# placement, scan stitching, repair and the placed timing

PLACE_INPUTS = flow/place.tcl flow/spare_cells.tcl flow/reset_trees.tcl flow/settings.tcl flow/read_views.tcl flow/reports.tcl flow/scan_stitch.tcl \
  $(wildcard $(FLOW_HOOKS)/place.tcl) $(BUILD_DIR)/2_floorplan.odb $(CONSTRAINTS) $(KIT_FILES) $(SRAM_VIEWS)

place: $(BUILD_DIR)/3_place.odb $(REPORT_DIR)/place.png $(REPORT_DIR)/place_congestion.png

$(BUILD_DIR)/3_place.odb.sha256: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR_VERSION))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.odb.sha256
	$(call run_stage,3_place,$(PNR_RUN) flow/place.tcl)

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb

# clock trees, with setup and hold repair in both modes and at both corners

FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CTS_INPUTS = flow/cts.tcl flow/clock_structure.tcl flow/unit_clock_gates.tcl flow/clock_balance.tcl flow/settings.tcl flow/read_views.tcl flow/reports.tcl $(wildcard $(FLOW_HOOKS)/cts.tcl) \
  $(BUILD_DIR)/3_place.odb $(CONSTRAINTS) $(KIT_FILES) $(FAST_LIB) $(SRAM_VIEWS)

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb.sha256: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR_VERSION))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.odb.sha256
	$(call run_stage,4_cts,$(PNR_RUN) flow/cts.tcl)

$(BUILD_DIR)/4_cts.def: $(BUILD_DIR)/4_cts.odb

# global and detailed routing, antenna repair, filler and decap cells

ROUTE_INPUTS = flow/route.tcl flow/settings.tcl flow/read_views.tcl flow/reports.tcl $(wildcard $(FLOW_HOOKS)/route.tcl) \
  $(BUILD_DIR)/4_cts.odb $(CONSTRAINTS) $(KIT_FILES) $(FAST_LIB) $(SRAM_VIEWS)

route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_route.odb.sha256: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PNR_VERSION))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.odb.sha256
	$(call run_stage,5_route,$(PNR_RUN) flow/route.tcl)

$(BUILD_DIR)/5_route.def: $(BUILD_DIR)/5_route.odb

# final DEF and netlist, and the GDS merged from the cells' and the SRAM's own layouts

FINAL_INPUTS = flow/final.tcl flow/settings.tcl flow/read_views.tcl $(BUILD_DIR)/5_route.odb $(KIT_FILES) $(SRAM_VIEWS)
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt

final: $(BUILD_DIR)/6_final.gds $(REPORT_DIR)/final.png

$(BUILD_DIR)/6_final.def.sha256: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(PNR_VERSION))

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.def.sha256
	$(call run_stage,6_final,$(PNR_RUN) flow/final.tcl)

$(BUILD_DIR)/6_final.gds.sha256: $(BUILD_DIR)/6_final.def FORCE
	$(call stamp,scripts/merge_gds.py $(BUILD_DIR)/6_final.def $(KLAYOUT_TECH) $(CELL_GDS) $(SRAM_GDS) $(KIT_FILES) $(SRAM_VIEWS),$(shell klayout -v))

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.gds.sha256
	$(call run_stage,6_final_gds,klayout -zz -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEW_DIR)/$(SRAM).lef)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd in_def=$(BUILD_DIR)/6_final.def -rd top=$(DESIGN) -rd out=$@ -r scripts/merge_gds.py)

# pictures
#
# The router's database is no input for the open tools, so a picture is drawn
# from the stage's DEF.

OPENROAD_VERSION := $(shell openroad -version)

define picture
$(REPORT_DIR)/$(1).png.sha256: $(BUILD_DIR)/$(2).def FORCE
	$$(call stamp,flow/picture.tcl flow/settings.tcl $(BUILD_DIR)/$(2).def $$(SRAM_VIEWS),$$(OPENROAD_VERSION) $(3))

$(REPORT_DIR)/$(1).png: $(REPORT_DIR)/$(1).png.sha256
	$$(call run_stage,$(1)_picture,env PICTURE_DEF=$(BUILD_DIR)/$(2).def PICTURE_PNG=$$@ PICTURE_VIEW=$(3) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $$(THREADS) -exit flow/picture.tcl)
endef

$(eval $(call picture,place,3_place,cells))
$(eval $(call picture,place_congestion,3_place,congestion))
$(eval $(call picture,final,6_final,cells))

# floorplan and scan targets of the placed design

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) \
	  --floorplan $(BUILD_DIR)/2_floorplan.def $(BUILD_DIR)/3_place.def

# The committed cases must match their generator, and each must fail exactly
# the checks that it was made for.
FLOORPLAN_CASES := tests/cases/floorplan

check-floorplan-selftest:
	@rm -rf $(BUILD_DIR)/floorplan_cases
	@mkdir -p $(BUILD_DIR)/floorplan_cases
	$(PYTHON) $(FLOORPLAN_CASES)/make_cases.py --settings flow/settings.tcl --out $(BUILD_DIR)/floorplan_cases
	diff -r -x '*.py' -x __pycache__ $(FLOORPLAN_CASES) $(BUILD_DIR)/floorplan_cases
	$(PYTHON) $(FLOORPLAN_CASES)/run_cases.py --settings flow/settings.tcl --cases $(FLOORPLAN_CASES)

# spare cell islands of the final layout: mix, ties and reach to the registers

SPARE_REPORT = $(PYTHON) scripts/spare_report.py --settings flow/settings.tcl --lef $(filter %_merged.lef,$(KIT_FILES))
SPARE_CASES := tests/cases/spares

spare-report: $(BUILD_DIR)/6_final.def
	$(SPARE_REPORT) --report $(REPORT_DIR)/spares.txt $<

# the islands over the die, for the run records
spare-picture: $(BUILD_DIR)/6_final.def $(VIEW_DIR)/$(SRAM).lef
	$(PYTHON) scripts/spares_picture.py --def $< --macro-lef $(VIEW_DIR)/$(SRAM).lef --macro $(SRAM) \
	  --out $(REPORT_DIR)/spares.png

# The committed cases must match their generator, and each must fail with
# exactly the faults that it was made for.
spare-report-selftest:
	@rm -rf $(BUILD_DIR)/spare_cases $(BUILD_DIR)/spare_case_reports
	@mkdir -p $(BUILD_DIR)/spare_cases $(BUILD_DIR)/spare_case_reports
	$(PYTHON) $(SPARE_CASES)/make_cases.py --settings flow/settings.tcl --out $(BUILD_DIR)/spare_cases
	diff -r -x '*.py' -x __pycache__ $(SPARE_CASES) $(BUILD_DIR)/spare_cases
	$(PYTHON) $(SPARE_CASES)/run_cases.py --settings flow/settings.tcl --lef $(filter %_merged.lef,$(KIT_FILES)) \
	  --cases $(SPARE_CASES) --out $(BUILD_DIR)/spare_case_reports

# scan shift simulation of the final netlist, and its self-test on a copy with a cut chain

SCAN_SIM_DIR := $(BUILD_DIR)/scan_shift_sim

$(SCAN_SIM_DIR)/6_final.v: $(BUILD_DIR)/6_final.def scripts/scan_shift_sim/netlist.tcl $(SRAM_VIEWS)
	@mkdir -p $(@D)
	openroad -no_init -no_splash -exit scripts/scan_shift_sim/netlist.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_SIM_DIR)/netlist.log; exit 1; }

scan-shift-sim: $(SCAN_SIM_DIR)/6_final.v
	GATE_LEVEL_SIM='$(gate_level_sim)' scripts/scan_shift_sim/run $< $(BUILD_DIR)/scan_chains.txt $(SCAN_SIM_DIR)

scan-shift-sim-selftest: $(SCAN_SIM_DIR)/6_final.v
	GATE_LEVEL_SIM='$(gate_level_sim)' scripts/scan_shift_sim/selftest $< $(BUILD_DIR)/scan_chains.txt \
	  $(SCAN_SIM_DIR)/selftest

# clock trees of the final layout at every corner, from that corner's routed
# extraction and the SRAM's typical view

CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_$(corner).tsv)
CHECK_CLOCK_REPORT = $(PYTHON) scripts/check_clock_report.py

.PHONY: clock-report clock-report-selftest

RC_CORNERS := max nom min
RCX_RULES := $(foreach rc,$(RC_CORNERS),$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)
ROUTE_SPEFS := $(foreach rc,$(RC_CORNERS),$(BUILD_DIR)/5_route_$(rc).spef)
ROUTE_INPUTS += $(RCX_RULES)

$(ROUTE_SPEFS): $(BUILD_DIR)/5_route.odb

$(REPORT_DIR)/clock_%.tsv: $(BUILD_DIR)/6_final.def $(ROUTE_SPEFS) $(CLOCK_LIB_DIR)/sky130_fd_sc_hd__%.lib \
  scripts/clock_report.tcl flow/settings.tcl $(CONSTRAINTS) $(KIT_FILES) $(SRAM_VIEWS)
	$(call run_stage,clock_$*,env CLOCK_LIBERTY=$(CLOCK_LIB_DIR)/sky130_fd_sc_hd__$*.lib CLOCK_REPORT=$@ \
	  $(PNR_RUN) scripts/clock_report.tcl)

clock-report: $(CLOCK_REPORTS)
	$(CHECK_CLOCK_REPORT) $(CLOCK_REPORTS)

# reset distribution of the final layout: depth below each reset root and
# the worst recovery and removal slack at its loads, on the flow's routed
# extraction at the slow and the fast corner

RESET_CORNERS := ss_100C_1v60:max ff_n40C_1v95:min
RESET_REPORTS := $(foreach corner,$(RESET_CORNERS),$(REPORT_DIR)/reset_$(firstword $(subst :, ,$(corner))).tsv)
.PHONY: reset-report

$(REPORT_DIR)/reset_%.tsv: $(BUILD_DIR)/6_final.def $(ROUTE_SPEFS) $(CLOCK_LIB_DIR)/sky130_fd_sc_hd__%.lib \
  scripts/reset_report.tcl flow/settings.tcl $(CONSTRAINTS) $(KIT_FILES) $(SRAM_VIEWS)
	$(call run_stage,reset_$*,env REPORT_DEF=$(BUILD_DIR)/6_final.def \
	  REPORT_SPEF=$(BUILD_DIR)/5_route_$(lastword $(subst :, ,$(filter $*:%,$(RESET_CORNERS)))).spef \
	  REPORT_LIB=$(CLOCK_LIB_DIR)/sky130_fd_sc_hd__$*.lib REPORT_CORNER=$* REPORT_OUT=$@ \
	  SRAM_LEF=$(VIEW_DIR)/$(SRAM).lef SRAM_LIB=$(VIEW_DIR)/$(SRAM).lib FUNC_SDC=$(FUNC_SDC) \
	  openroad -no_init -no_splash -exit scripts/reset_report.tcl)

reset-report: $(RESET_REPORTS)
	@for report in $(RESET_REPORTS); do tail -n 1 $(LOG_DIR)/$$(basename $$report .tsv).log; done

# Each case copies the real reports, puts one fault into them and must fail
# with the message of that fault.
CLOCK_CASES_DIR := $(BUILD_DIR)/clock_report_cases
CLOCK_CASE_REPORT := clock_$(word 2,$(CLOCK_CORNERS)).tsv

define clock_report_case
	@rm -rf $(CLOCK_CASES_DIR)/$(1)
	@mkdir -p $(CLOCK_CASES_DIR)/$(1)
	@cp $(CLOCK_REPORTS) $(CLOCK_CASES_DIR)/$(1)
	@cd $(CLOCK_CASES_DIR)/$(1) && $(2)
	@if $(CHECK_CLOCK_REPORT) $(addprefix $(CLOCK_CASES_DIR)/$(1)/,$(notdir $(CLOCK_REPORTS))) \
	  > $(CLOCK_CASES_DIR)/$(1).log; then echo "$(1): the checker passed"; exit 1; fi
	@grep -q '$(3)' $(CLOCK_CASES_DIR)/$(1).log \
	  || { cat $(CLOCK_CASES_DIR)/$(1).log; echo "$(1): the checker failed for another reason"; exit 1; }
	@echo "$(1): $$(grep -m 1 '$(3)' $(CLOCK_CASES_DIR)/$(1).log)"
endef

clock-report-selftest: $(CLOCK_REPORTS)
	$(CHECK_CLOCK_REPORT) $(CLOCK_REPORTS)
	$(call clock_report_case,skew,sed -i 's/^\(skew\tcore_clk\t\)[0-9.]*/\10.6500/' $(CLOCK_CASE_REPORT),skew 0.650 ns is over)
	$(call clock_report_case,slew,awk -F'\t' -v OFS='\t' '!done && $$1 == "pin" && $$3 == "register" { $$6 = "1.6000"; done = 1 } 1' \
	  $(CLOCK_CASE_REPORT) > slew.tsv && mv slew.tsv $(CLOCK_CASE_REPORT),is over its limit)
	$(call clock_report_case,missing_corner,rm $(notdir $(lastword $(CLOCK_REPORTS))),is missing)
	$(call clock_report_case,garbled_line,sed -i '/^pin\tcore_clk\tregister/{s/\t[^\t]*$$//;:rest;n;b rest}' $(CLOCK_CASE_REPORT),does not parse)
	$(call clock_report_case,missing_clock,sed -i '/\tapb_clk\t/d' $(CLOCK_CASE_REPORT),clock apb_clk is missing)
	$(call clock_report_case,cut_short,sed -i '$$d' $(CLOCK_CASE_REPORT),no end line)
	$(call clock_report_case,missing_gate,sed -i '/^gate\tcore_clk\t/d' $(CLOCK_CASE_REPORT),gate lines against)
	$(call clock_report_case,garbled_gate,sed -i '/^gate\tcore_clk\t/s/\t[^\t]*$$//' $(CLOCK_CASE_REPORT),does not parse)
	$(call clock_report_case,empty_gate,sed -i 's/^\(gate\tcore_clk\t[^\t]*\t\)[0-9]*/\10/' $(CLOCK_CASE_REPORT),has no sink)

# room for the next stepping's hold and transition limits on the final layout

ROOM_CORNERS := ss_100C_1v60 ff_n40C_1v95
ROOM_MODES := func scan_shift
ROOM_REPORTS := $(foreach mode,$(ROOM_MODES),$(foreach corner,$(ROOM_CORNERS),$(REPORT_DIR)/eco_room_$(mode)_$(corner).txt))
ROOM_INPUTS := $(BUILD_DIR)/6_final.def $(ROUTE_SPEFS) scripts/eco_room.tcl $(CONSTRAINTS) $(SRAM_VIEWS)

.PHONY: eco-room

define eco_room
$(REPORT_DIR)/eco_room_$(1)_$(2).txt: $(ROOM_INPUTS)
	$$(call run_stage,eco_room_$(1)_$(2),env ROOM_LIBERTY=$(CLOCK_LIB_DIR)/sky130_fd_sc_hd__$(2).lib \
	  ROOM_SDC=constraints/$(1).sdc ROOM_REPORT=$$@ $(PNR_RUN) scripts/eco_room.tcl)
endef
$(foreach mode,$(ROOM_MODES),$(foreach corner,$(ROOM_CORNERS),$(eval $(call eco_room,$(mode),$(corner)))))

eco-room: $(ROOM_REPORTS)
	@grep -H -E '^(worst_hold|hold_endpoints|slew_pins)' $(ROOM_REPORTS)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

-include views.mk
-include checks.mk
-include eco.mk
-include tb/realign.mk
-include tb/apb_reset.mk
-include tb/random_start.mk
