# extended-temperature timing ECO on the base revision's routed database
#
# The ECO reads the base build and writes only into its own folder. This file
# is included after checks.mk, whose equivalence rules it reuses.

ECO_BUILD_DIR := build/$(DESIGN)_eco
ECO_REPORT_DIR := $(ECO_BUILD_DIR)/reports
ECO_CHECKS_DIR := $(ECO_BUILD_DIR)/checks
ECO_HANDOFF_DIR := $(ECO_BUILD_DIR)/handoff
ECO_BASE_NETLIST := $(ECO_BUILD_DIR)/base_6_final.v
ECO_CONSTRAINTS := constraints/eco_func.sdc constraints/eco_scan_shift.sdc
ECO_VIEWS := $(addprefix $(ECO_BUILD_DIR)/views/,$(notdir $(SRAM_VIEWS)))

# The ECO's constraints are no input of the base stages, so they are kept out
# of the base stamps, which would otherwise rerun the base flow.
CONSTRAINTS := $(filter-out $(ECO_CONSTRAINTS),$(CONSTRAINTS))

# logs of the ECO's stages go to its own folder
$(ECO_BUILD_DIR)/%: private LOG_DIR := $(ECO_BUILD_DIR)/logs

.PHONY: eco eco-gds eco-equivalence

eco: $(ECO_BUILD_DIR)/6_final.def $(ECO_BASE_NETLIST)

# run-time views of the SRAM, as the base build made them
$(ECO_BUILD_DIR)/views/%: $(VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Sign-off's extraction read the long net into an SRAM address pin at 1.05 ns
# where the flow read 0.85 ns, so the ECO's copy of the SRAM view holds the
# address and mask pins to 0.75 ns, in place of the kit's 0.04 ns that no
# cell can drive, and the repairs keep those nets clear of the 1.0 ns limit.
ECO_SRAM_PIN_SLEW := 0.75
$(ECO_BUILD_DIR)/views/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -q 'max_transition *: *0\.04 *;' $<
	sed 's/max_transition *: *0\.04 *;/max_transition : $(ECO_SRAM_PIN_SLEW) ;/' $< > $@

# the frozen netlist, the base revision's final one, which sign-off and
# make eco-base-equivalence prove the ECO netlist equal to
$(ECO_BASE_NETLIST): $(BUILD_DIR)/6_final.def scripts/views/netlist.tcl flow/settings.tcl $(KIT_FILES) $(SRAM_VIEWS)
	$(call run_stage,eco_base_netlist,env HANDOFF_NETLIST=$@ HANDOFF_SUPPLY_PINS=0 $(PNR_RUN) scripts/views/netlist.tcl)

# repair, routing, fill, final DEF and netlist, extraction and the report of the changes

# The base's sign-off, where it has run, names the endpoints that may lose no
# setup slack.
ECO_SIGNOFF_SETUP_REPORTS = $(wildcard $(CHECKS_DIR)/signoff/timing/*/ss_100C_1v60/setup.rpt)

ECO_INPUTS = flow/eco.tcl flow/settings.tcl flow/read_views.tcl flow/reports.tcl $(wildcard $(FLOW_HOOKS)/eco.tcl) \
  $(BUILD_DIR)/5_route.odb $(ROUTE_SPEFS) $(RCX_RULES) $(ECO_CONSTRAINTS) $(CONSTRAINTS) $(KIT_FILES) $(FAST_LIB) $(ECO_VIEWS) \
  $(ECO_SIGNOFF_SETUP_REPORTS)

$(ECO_BUILD_DIR)/5_route.odb.sha256: $(BUILD_DIR)/5_route.odb $(ECO_VIEWS) FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR_VERSION))

$(ECO_BUILD_DIR)/5_route.odb: $(ECO_BUILD_DIR)/5_route.odb.sha256
	$(call run_stage,eco,env BUILD_DIR=$(ECO_BUILD_DIR) ECO_BASE_DIR=$(BUILD_DIR) \
	  ECO_SIGNOFF_SETUP_REPORTS="$(ECO_SIGNOFF_SETUP_REPORTS)" $(PNR_RUN) flow/eco.tcl)

ECO_ROUTE_SPEFS := $(foreach rc,$(RC_CORNERS),$(ECO_BUILD_DIR)/5_route_$(rc).spef)

$(ECO_BUILD_DIR)/5_route.def $(ECO_BUILD_DIR)/6_final.def $(ECO_BUILD_DIR)/6_final.v $(ECO_ROUTE_SPEFS) \
  $(ECO_REPORT_DIR)/eco_changes.txt: $(ECO_BUILD_DIR)/5_route.odb

# GDS merged from the cells' and the SRAM's own layouts, as the base's final stage does

$(ECO_BUILD_DIR)/6_final.gds.sha256: $(ECO_BUILD_DIR)/6_final.def FORCE
	$(call stamp,scripts/merge_gds.py $(ECO_BUILD_DIR)/6_final.def $(KLAYOUT_TECH) $(CELL_GDS) $(SRAM_GDS) $(KIT_FILES) \
	  $(ECO_VIEWS),$(shell klayout -v))

$(ECO_BUILD_DIR)/6_final.gds: $(ECO_BUILD_DIR)/6_final.gds.sha256
	$(call run_stage,eco_gds,klayout -zz -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ECO_BUILD_DIR)/views/$(SRAM).lef)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd in_def=$(ECO_BUILD_DIR)/6_final.def -rd top=$(DESIGN) -rd out=$@ -r scripts/merge_gds.py)

eco-gds: $(ECO_BUILD_DIR)/6_final.gds

# setup at the slow corner as the flow reads it before and after the ECO
#
# The worst slack of each mode and of each path group that the setup guard
# repaired must not fall. A fall, a missing or garbled figure and a cut table
# must each fail the self-test with its own message.

ECO_SETUP_CHECK = $(PYTHON) scripts/eco/check_setup.py
ECO_SETUP_RESULT := $(ECO_CHECKS_DIR)/setup.txt

.PHONY: eco-setup-check eco-setup-check-selftest

eco-setup-check: $(ECO_REPORT_DIR)/eco_changes.txt
	@mkdir -p $(dir $(ECO_SETUP_RESULT))
	$(ECO_SETUP_CHECK) --report $(ECO_SETUP_RESULT) $<

eco-setup-check-selftest: $(ECO_REPORT_DIR)/eco_changes.txt
	$(PYTHON) scripts/eco/check_setup_selftest.py --check scripts/eco/check_setup.py \
	  --dir $(ECO_CHECKS_DIR)/setup_selftest $<

# supply wiring, macros and spare cells frozen
#
# Sign-off compares met5 and via4 only, so the whole of every special net, the
# special pins and the macro places are compared here with the base DEF, and
# so is every spare cell with its place and its pins' nets. A base without
# spares fails, since then nothing was compared.

ECO_FROZEN_CHECK = $(PYTHON) scripts/eco/check_frozen.py --macro $(SRAM) --macro-count 12 --supply VDD --supply VSS \
  --settings flow/settings.tcl
ECO_FROZEN_RESULT := $(ECO_CHECKS_DIR)/frozen.txt
ECO_FROZEN_SELFTEST_DIR := $(ECO_CHECKS_DIR)/frozen_selftest

.PHONY: eco-frozen-check eco-frozen-check-selftest

eco-frozen-check: $(BUILD_DIR)/6_final.def $(ECO_BUILD_DIR)/6_final.def
	@mkdir -p $(dir $(ECO_FROZEN_RESULT))
	$(ECO_FROZEN_CHECK) --report $(ECO_FROZEN_RESULT) $^

# a moved strap, a dropped via, a moved macro, a truncated file, an unparsed
# line, a missing file, a moved, resized, reconnected or removed spare and a
# base without spares must each fail with its own message
eco-frozen-check-selftest: $(BUILD_DIR)/6_final.def
	$(PYTHON) scripts/eco/check_frozen_selftest.py --check scripts/eco/check_frozen.py --macro $(SRAM) \
	  --settings flow/settings.tcl --dir $(ECO_FROZEN_SELFTEST_DIR) $<

# equivalence of the ECO netlist with the RTL and with the frozen netlist

ECO_NETLIST := $(ECO_CHECKS_DIR)/5_route.v

$(ECO_NETLIST): $(ECO_BUILD_DIR)/5_route.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(PIN) $(PNR_RUN) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -n 20 $(@:.v=.log); exit 1; }

ifdef ECO_EQUIVALENCE_RULES
include $(ECO_EQUIVALENCE_RULES)
else
eco-equivalence eco-base-equivalence eco-base-equivalence-selftest:
	@echo "$@: no equivalence checker is configured"; exit 1
endif

# hand-off views of the ECO revision, made from its final database as the
# base revision's are, with the ECO's constraints

.PHONY: eco-views eco-views-check eco-views-check-selftest

$(eval $(call handoff_views,eco-,$(ECO_BUILD_DIR),constraints/eco_,constraints/func.sdc constraints/scan_shift.sdc,$(ECO_VIEWS)))

eco-views-check eco-views-check-selftest: private VIEWS_BUILD_DIR := $(ECO_BUILD_DIR)
eco-views-check eco-views-check-selftest: $(ECO_BUILD_DIR)/handoff/manifest.sha256

# clock trees of the ECO layout at every corner, as make clock-report gives
# the base revision's

ECO_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(ECO_REPORT_DIR)/clock_$(corner).tsv)

.PHONY: eco-clock-report

$(ECO_REPORT_DIR)/clock_%.tsv: $(ECO_BUILD_DIR)/6_final.def $(ECO_ROUTE_SPEFS) $(CLOCK_LIB_DIR)/sky130_fd_sc_hd__%.lib \
  scripts/clock_report.tcl flow/settings.tcl $(ECO_CONSTRAINTS) $(CONSTRAINTS) $(KIT_FILES) $(ECO_VIEWS)
	$(call run_stage,eco_clock_$*,env BUILD_DIR=$(ECO_BUILD_DIR) FUNC_SDC=constraints/eco_func.sdc \
	  CLOCK_LIBERTY=$(CLOCK_LIB_DIR)/sky130_fd_sc_hd__$*.lib CLOCK_REPORT=$@ $(PNR_RUN) scripts/clock_report.tcl)

eco-clock-report: $(ECO_CLOCK_REPORTS)
	$(CHECK_CLOCK_REPORT) $(ECO_CLOCK_REPORTS)

# spare cell islands of the ECO layout, as make spare-report gives the base revision's

.PHONY: eco-spare-report

eco-spare-report: $(ECO_BUILD_DIR)/6_final.def
	$(SPARE_REPORT) --report $(ECO_REPORT_DIR)/spares.txt $<

# scan shift simulation of the ECO's final netlist, through the base's chains

ECO_SCAN_SIM_DIR := $(ECO_BUILD_DIR)/scan_shift_sim

.PHONY: eco-scan-shift-sim

$(ECO_SCAN_SIM_DIR)/6_final.v: $(ECO_BUILD_DIR)/6_final.def scripts/scan_shift_sim/netlist.tcl $(ECO_VIEWS)
	@mkdir -p $(@D)
	env BUILD_DIR=$(ECO_BUILD_DIR) openroad -no_init -no_splash -exit scripts/scan_shift_sim/netlist.tcl \
	  > $(ECO_SCAN_SIM_DIR)/netlist.log 2>&1 || { tail -n 20 $(ECO_SCAN_SIM_DIR)/netlist.log; exit 1; }

eco-scan-shift-sim: $(ECO_SCAN_SIM_DIR)/6_final.v
	GATE_LEVEL_SIM='$(gate_level_sim)' scripts/scan_shift_sim/run $< $(BUILD_DIR)/scan_chains.txt $(ECO_SCAN_SIM_DIR)

# where the ECO touched cells, drawn from its final DEF and change report

.PHONY: eco-picture

ECO_PICTURE := $(ECO_REPORT_DIR)/eco_changes.png

$(ECO_PICTURE): $(ECO_BUILD_DIR)/6_final.def $(ECO_REPORT_DIR)/eco_changes.txt scripts/eco/changes_picture.py \
  $(VIEW_DIR)/$(SRAM).lef
	$(PYTHON) scripts/eco/changes_picture.py --def $(ECO_BUILD_DIR)/6_final.def --changes $(ECO_REPORT_DIR)/eco_changes.txt \
	  --macro-lef $(VIEW_DIR)/$(SRAM).lef --macro $(SRAM) --out $@

eco-picture: $(ECO_PICTURE)
