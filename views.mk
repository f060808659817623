# hand-off views of the final layout, for the base revision here and for the
# ECO revision in eco.mk

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func scan_shift
HANDOFF_CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

HANDOFF_LIBERTY_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib)
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)
HANDOFF_SPEF_FILES := $(foreach rc,$(RC_CORNERS),$(DESIGN)_$(rc).spef)
HANDOFF_FILES := $(DESIGN).lef $(HANDOFF_LIBERTY_FILES) $(DESIGN).v $(DESIGN).pg.v $(HANDOFF_SPEF_FILES) \
  $(HANDOFF_SDC_FILES) $(DESIGN).gds
HANDOFF_CONSTRAINTS := constraints/common.sdc /opt/signoff/sdc.tcl

# Each flat SDC is read back with nothing else and written again, and the
# two copies must be equal but for their comments.
define read_back_sdc
	@mkdir -p $(dir $(2))
	$(call run_stage,$(3),env BUILD_DIR=$(4) HANDOFF_FLAT_SDC=$(1) HANDOFF_SDC_COPY=$(2) $(PNR_RUN) scripts/views/read_back_sdc.tcl)
	diff <(grep -v '^#' $(1)) <(grep -v '^#' $(2)) > $(2).diff \
	  || { head -n 20 $(2).diff; echo "$(1) reads back differently"; exit 1; }
endef

# handoff_views makes the rules of one revision from $(1), the prefix of its
# targets and stage names, $(2), its build folder, $(3), the prefix of its
# mode constraints, $(4), the files that those source, and $(5), its
# run-time SRAM views.

define handoff_views
$(1)views: $(2)/handoff/manifest.sha256

$(2)/handoff/manifest.sha256: $(addprefix $(2)/handoff/,$(HANDOFF_FILES))
	cd $$(@D) && sha256sum $(HANDOFF_FILES) > $$(@F)

# layout and netlists

$(2)/handoff/$(DESIGN).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/handoff/$(DESIGN).lef: $(2)/6_final.def flow/settings.tcl $(KIT_FILES) $(5) scripts/views/lef.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,$(subst -,_,$(1))views_lef,env BUILD_DIR=$(2) HANDOFF_LEF=$$@ $$(PNR_RUN) scripts/views/lef.tcl)

$(2)/handoff/$(DESIGN).v: $(2)/6_final.def flow/settings.tcl $(KIT_FILES) $(5) scripts/views/netlist.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,$(subst -,_,$(1))views_netlist,env BUILD_DIR=$(2) HANDOFF_NETLIST=$$@ HANDOFF_SUPPLY_PINS=0 \
	  $$(PNR_RUN) scripts/views/netlist.tcl)

$(2)/handoff/$(DESIGN).pg.v: $(2)/6_final.def flow/settings.tcl $(KIT_FILES) $(5) scripts/views/netlist.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,$(subst -,_,$(1))views_supply_netlist,env BUILD_DIR=$(2) HANDOFF_NETLIST=$$@ HANDOFF_SUPPLY_PINS=1 \
	  $$(PNR_RUN) scripts/views/netlist.tcl)

# parasitics of the routed extraction, one file an RC corner

$(2)/handoff/$(DESIGN)_%.spef: $(2)/5_route_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# timing models, one session a corner, each read back in a session of its own

$(2)/handoff/$(DESIGN)_%.lib: $(HANDOFF_CELL_LIB_DIR)/sky130_fd_sc_hd__%.lib $(3)func.sdc $(4) $(HANDOFF_CONSTRAINTS) \
  $(2)/6_final.def flow/settings.tcl $(KIT_FILES) $(5) $(foreach rc,$(RC_CORNERS),$(2)/5_route_$(rc).spef) \
  scripts/views/liberty.tcl scripts/views/read_back_liberty.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,$(subst -,_,$(1))views_liberty_$$*,env BUILD_DIR=$(2) HANDOFF_CORNER=$$* HANDOFF_SDC=$(3)func.sdc \
	  HANDOFF_LIBERTY=$$@ $$(PNR_RUN) scripts/views/liberty.tcl)
	$$(call run_stage,$(subst -,_,$(1))views_read_liberty_$$*,env HANDOFF_LIBERTY=$$@ $$(PNR_RUN) scripts/views/read_back_liberty.tcl)

# flat constraints by mode, on the slow corner's extraction

$(2)/handoff/$(DESIGN)_%.sdc: $(3)%.sdc $(4) $(HANDOFF_CONSTRAINTS) $(2)/6_final.def flow/settings.tcl $(KIT_FILES) $(5) \
  $(2)/5_route_max.spef scripts/views/sdc.tcl scripts/views/read_back_sdc.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,$(subst -,_,$(1))views_sdc_$$*,env BUILD_DIR=$(2) HANDOFF_SDC=$$< HANDOFF_FLAT_SDC=$$@ \
	  $$(PNR_RUN) scripts/views/sdc.tcl)
	$$(call read_back_sdc,$$@,$(2)/handoff_read_back/$$(@F),$(subst -,_,$(1))views_read_sdc_$$*,$(2))
endef

.PHONY: views views-check views-check-selftest

$(eval $(call handoff_views,,$(BUILD_DIR),constraints/,,$(SRAM_VIEWS)))

# checks of the views against the final netlist and DEF, with the clock
# periods of the specification in each mode
#
# The recipes serve both revisions. Each target names its build folder in
# VIEWS_BUILD_DIR.

VIEWS_CLOCKS := func:core_clk=9.042 func:apb_clk=20 scan_shift:core_clk=40 scan_shift:apb_clk=40
VIEWS_PHYSICAL_CELLS := sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_
VIEWS_HANDOFF_DIR = $(VIEWS_BUILD_DIR)/handoff
VIEWS_HANDOFF_VIEWS = $(addprefix $(VIEWS_HANDOFF_DIR)/,$(HANDOFF_FILES))
CHECK_VIEWS = $(PYTHON) scripts/views/check_views.py --design $(DESIGN) --def $(VIEWS_BUILD_DIR)/6_final.def \
  --netlist $(DESIGN).v --supply-netlist $(DESIGN).pg.v --lef $(DESIGN).lef $(addprefix --spef ,$(HANDOFF_SPEF_FILES)) --gds $(DESIGN).gds \
  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(DESIGN)_$(mode).sdc) \
  $(addprefix --clock ,$(VIEWS_CLOCKS)) --manifest manifest.sha256 --physical-cells '$(VIEWS_PHYSICAL_CELLS)'

views-check views-check-selftest: private VIEWS_BUILD_DIR := $(BUILD_DIR)
views-check views-check-selftest: $(BUILD_DIR)/handoff/manifest.sha256

views-check eco-views-check:
	$(CHECK_VIEWS) --folder $(VIEWS_HANDOFF_DIR)

# Each case links the real views, replaces one of them with a faulty copy
# and must fail with the message of that fault.
VIEWS_CASES_DIR = $(VIEWS_BUILD_DIR)/views_check_cases
VIEWS_CASE_LIBERTY := $(DESIGN)_$(word 2,$(HANDOFF_CORNERS)).lib
COMMA := ,

define views_edit
$(2) $(1) > $(1).new && mv $(1).new $(1)
endef

define views_case_folder
	@rm -rf $(VIEWS_CASES_DIR)/$(1)
	@mkdir -p $(VIEWS_CASES_DIR)/$(1)
	@ln -s $(abspath $(VIEWS_HANDOFF_VIEWS) $(VIEWS_HANDOFF_DIR)/manifest.sha256) $(VIEWS_CASES_DIR)/$(1)
	@cd $(VIEWS_CASES_DIR)/$(1) && $(2)
endef

define views_check_case
	$(call views_case_folder,$(1),$(2))
	@if $(CHECK_VIEWS) --folder $(VIEWS_CASES_DIR)/$(1) > $(VIEWS_CASES_DIR)/$(1).log; then \
	  echo "$(1): the check passed"; exit 1; fi
	@grep -q -F '$(3)' $(VIEWS_CASES_DIR)/$(1).log \
	  || { cat $(VIEWS_CASES_DIR)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): $$(grep -m 1 -F '$(3)' $(VIEWS_CASES_DIR)/$(1).log)"
endef

# The read-back cases run the rules' own read-back on a faulty copy.
define views_read_back_case
	$(call views_case_folder,$(1),$(2))
	@if ( $(3) ) > $(VIEWS_CASES_DIR)/$(1).log 2>&1; then echo "$(1): the read-back passed"; exit 1; fi
	@grep -q -E '$(4)' $(VIEWS_CASES_DIR)/$(1).log \
	  || { tail -n 20 $(VIEWS_CASES_DIR)/$(1).log; echo "$(1): the read-back failed for another reason"; exit 1; }
	@echo "$(1): $$(grep -m 1 -E '$(4)' $(VIEWS_CASES_DIR)/$(1).log)"
endef

VIEWS_READ_BACK_LIBERTY = env HANDOFF_LIBERTY=$(VIEWS_CASES_DIR)/$(1)/$(2) $(PNR_RUN) scripts/views/read_back_liberty.tcl
VIEWS_READ_BACK_SDC = env BUILD_DIR=$(VIEWS_BUILD_DIR) HANDOFF_FLAT_SDC=$(VIEWS_CASES_DIR)/$(1)/$(2) HANDOFF_SDC_COPY=$(VIEWS_CASES_DIR)/$(1)/copy.sdc \
  $(PNR_RUN) scripts/views/read_back_sdc.tcl \
  && diff <(grep -v '^\#' $(VIEWS_CASES_DIR)/$(1)/$(2)) <(grep -v '^\#' $(VIEWS_CASES_DIR)/$(1)/copy.sdc)

views-check-selftest eco-views-check-selftest:
	$(CHECK_VIEWS) --folder $(VIEWS_HANDOFF_DIR)
	$(call views_check_case,liberty_port,$(call views_edit,$(VIEWS_CASE_LIBERTY),sed -e '/pin("res_valid") {/$(COMMA)/^    }/d'),\
	  port res_valid of the netlist has no pin)
	$(call views_check_case,liberty_corner,$(call views_edit,$(DESIGN)_ff_n40C_1v95.lib,sed -e 's/^\( *nom_temperature :\).*/\1 25.0;/'),\
	  nom_temperature is 25$(COMMA) not -40)
	$(call views_check_case,liberty_cut,$(call views_edit,$(VIEWS_CASE_LIBERTY),sed -e '$$d'),the Liberty does not parse)
	$(call views_check_case,lef_size,$(call views_edit,$(DESIGN).lef,sed -e 's/^\( *SIZE \)[0-9.]*/\11000.0/'),size 1000 x)
	$(call views_check_case,lef_pin,$(call views_edit,$(DESIGN).lef,sed -e '/^  PIN scan_out\[8\]$$/$(COMMA)/^  END scan_out\[8\]$$/d'),\
	  port scan_out[8] of the netlist has no pin)
	$(call views_check_case,netlist_filler,$(call views_edit,$(DESIGN).v,sed -e 's/^endmodule/ sky130_fd_sc_hd__fill_1 FILLER_0 ();\n&/'),\
	  physical-only cells)
	$(call views_check_case,sdc_period,$(call views_edit,$(DESIGN)_func.sdc,sed -e 's/\(-name core_clk -period \)[0-9.]*/\110.0000/'),\
	  clock core_clk has a period of 10 ns$(COMMA) not 9.042 ns in mode func)
	$(call views_check_case,sdc_clock,$(call views_edit,$(DESIGN)_scan_shift.sdc,sed -e '/create_clock -name apb_clk/d'),\
	  clock apb_clk is missing in mode scan_shift)
	$(call views_check_case,sdc_library,$(call views_edit,$(DESIGN)_func.sdc,\
	  sed -e '0$(COMMA)/set_driving_cell/s/-lib_cell/-library sky130_fd_sc_hd__ss_100C_1v60 &/'),set_driving_cell names a library)
	$(call views_check_case,missing_spef,rm $(DESIGN)_min.spef,$(DESIGN)_min.spef is missing)
	$(call views_check_case,manifest,$(call views_edit,manifest.sha256,awk 'NR == 1 { $$1 = sprintf("%064d"$(COMMA) 0) } 1' OFS='  '),\
	  does not match the file)
	$(call views_read_back_case,read_back_liberty,$(call views_edit,$(VIEWS_CASE_LIBERTY),sed -e '$$d'),\
	  $(call VIEWS_READ_BACK_LIBERTY,read_back_liberty,$(VIEWS_CASE_LIBERTY)),ERROR STA-[0-9]+.*syntax error)
	$(call views_read_back_case,read_back_sdc,$(call views_edit,$(DESIGN)_func.sdc,sed -e '0$(COMMA)/-reference_pin \[get_pins {/s//&no_such_/'),\
	  $(call VIEWS_READ_BACK_SDC,read_back_sdc,$(DESIGN)_func.sdc),ERROR STA-[0-9]+.*reference_pin)
