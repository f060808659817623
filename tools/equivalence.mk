# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real path of EQUIVALENCE_DIR and reads from in/ below it.

EQUIVALENCE_RUN := eqcheck
EQUIVALENCE_DIR := $(CHECKS_DIR)/eqcheck
EQUIVALENCE_RESULT := $(CHECKS_DIR)/eqcheck.txt
EQUIVALENCE_HINTS := $(BUILD_DIR)/synth/stages
EQUIVALENCE_WALL_S ?= 1200
EQUIVALENCE_JOB = $(PYTHON) tools/eqcheck_job.py

# the ECO's rules need its folders, so eco.mk includes them after defining those
ECO_EQUIVALENCE_RULES := tools/eco_equivalence.mk

.PHONY: eqcheck eqcheck-selftest equivalence equivalence-selftest

equivalence: eqcheck
equivalence-selftest: eqcheck-selftest

$(EQUIVALENCE_DIR)/in/reference.v: $(RTL_FILES) $(EQUIVALENCE_LIBS) design.json tools/equivalence.mk
	@mkdir -p $(@D)
	$(PIN) gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(CHECKS_THREADS) \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }

$(EQUIVALENCE_DIR)/in/netlist.v: $(EQUIVALENCE_NETLIST) tools/eqcheck_job.py
	@mkdir -p $(@D)
	$(EQUIVALENCE_JOB) netlist --top $(DESIGN) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) $< $@

$(EQUIVALENCE_DIR)/job.yaml: $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/netlist.v \
  $(BUILD_DIR)/1_synth.v design.json tools/eqcheck_job.py tools/equivalence.mk
	$(EQUIVALENCE_JOB) job --design design.json --reference in/reference.v --candidate in/netlist.v \
	  --findings $(EQUIVALENCE_DIR)/in/findings.txt $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  --hints $(EQUIVALENCE_HINTS) $(addprefix --constant ,$(EQUIVALENCE_CONSTANTS)) \
	  --threads $(CHECKS_THREADS) --wall $(EQUIVALENCE_WALL_S) $@

# only exit 0 is a proof: 1 is a difference, 2 no answer and above that a refusal
# $(1) run folder, $(2) netlist named in the result, $(3) result file, $(4) more options of the result
define equivalence_proof
	status=0; \
	( cd "$$(realpath $(1))" && rm -f report.json eqcheck.log && \
	  $(PIN) timeout $$(( $(EQUIVALENCE_WALL_S) + 300 )) eqcheck --config job.yaml > run.log 2>&1 ) || status=$$?; \
	$(EQUIVALENCE_JOB) result --status $$status --report $(1)/report.json --candidate $(2) \
	  --log $(1)/run.log $(4) $(3)
endef

eqcheck: $(EQUIVALENCE_DIR)/job.yaml
	@echo "eqcheck: $(EQUIVALENCE_NETLIST) against the RTL, log in $(EQUIVALENCE_DIR)/run.log"
	@$(call equivalence_proof,$(EQUIVALENCE_DIR),$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_RESULT))

# The same job on a copy of the netlist with one and2 swapped for an or2 must
# end in a difference.
EQUIVALENCE_SELFTEST_DIR := $(CHECKS_DIR)/eqcheck_selftest

eqcheck-selftest: $(EQUIVALENCE_DIR)/job.yaml
	@rm -rf $(EQUIVALENCE_SELFTEST_DIR)
	@mkdir -p $(EQUIVALENCE_SELFTEST_DIR)/in
	cp $(EQUIVALENCE_DIR)/job.yaml $(EQUIVALENCE_SELFTEST_DIR)/
	cp $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/reference.v.boxes $(EQUIVALENCE_SELFTEST_DIR)/in/
	$(EQUIVALENCE_JOB) netlist --top $(DESIGN) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) \
	  --swap sky130_fd_sc_hd__and2_1=sky130_fd_sc_hd__or2_1 $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_SELFTEST_DIR)/in/netlist.v
	@$(call equivalence_proof,$(EQUIVALENCE_SELFTEST_DIR),$(EQUIVALENCE_SELFTEST_DIR)/in/netlist.v,$(EQUIVALENCE_SELFTEST_DIR)/result.txt) \
	  && { echo "the netlist with a swapped cell was proved equal"; exit 1; } || true
	@grep -q '^NOT-EQUIVALENT (exit 1)' $(EQUIVALENCE_SELFTEST_DIR)/result.txt
