# The base revision's job file and reference serve unchanged, since the job
# names its netlist by a path within its own folder.

ECO_EQUIVALENCE_DIR := $(ECO_CHECKS_DIR)/equivalence
ECO_EQUIVALENCE_RESULT := $(ECO_CHECKS_DIR)/equivalence.txt

.PHONY: eco-equivalence

$(ECO_EQUIVALENCE_DIR)/job.yaml: $(EQUIVALENCE_DIR)/job.yaml
	@mkdir -p $(@D)/in
	cp $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/reference.v.boxes $(@D)/in/
	cp $< $@

$(ECO_EQUIVALENCE_DIR)/in/netlist.v: $(ECO_NETLIST) tools/eqcheck_job.py
	@mkdir -p $(@D)
	$(EQUIVALENCE_JOB) netlist --top $(DESIGN) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) $< $@

eco-equivalence: $(ECO_EQUIVALENCE_DIR)/job.yaml $(ECO_EQUIVALENCE_DIR)/in/netlist.v
	@echo "eco-equivalence: $(ECO_NETLIST) against the RTL, log in $(ECO_EQUIVALENCE_DIR)/run.log"
	@$(call equivalence_proof,$(ECO_EQUIVALENCE_DIR),$(ECO_NETLIST),$(ECO_EQUIVALENCE_RESULT))

# ECO against the frozen base netlist
#
# The base revision's final netlist is the reference. The job names no mode,
# so registers are paired one to one, and it holds no input and removes no
# port, so the scan paths are compared too. A pass counts only when every
# compare point was proved (--complete), and its result line and report are
# handed off with the ECO.

ECO_BASE_EQUIVALENCE_DIR := $(ECO_CHECKS_DIR)/base_equivalence
ECO_BASE_EQUIVALENCE_RESULT := $(ECO_HANDOFF_DIR)/base_equivalence.txt
ECO_BASE_EQUIVALENCE_OPTIONS := --complete --against $(ECO_BASE_NETLIST)

.PHONY: eco-base-equivalence eco-base-equivalence-selftest

$(ECO_BASE_EQUIVALENCE_DIR)/in/base.v: $(ECO_BASE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BASE_EQUIVALENCE_DIR)/in/netlist.v: $(ECO_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BASE_EQUIVALENCE_DIR)/job.yaml: design.json $(EQUIVALENCE_LIBS) tools/eqcheck_job.py tools/eco_equivalence.mk
	@mkdir -p $(@D)
	$(EQUIVALENCE_JOB) netlist-job --design design.json --reference in/base.v --candidate in/netlist.v \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(CHECKS_THREADS) --wall $(EQUIVALENCE_WALL_S) $@

eco-base-equivalence: $(ECO_BASE_EQUIVALENCE_DIR)/job.yaml $(ECO_BASE_EQUIVALENCE_DIR)/in/base.v \
  $(ECO_BASE_EQUIVALENCE_DIR)/in/netlist.v
	@mkdir -p $(ECO_HANDOFF_DIR)
	@echo "eco-base-equivalence: $(ECO_NETLIST) against $(ECO_BASE_NETLIST), log in $(ECO_BASE_EQUIVALENCE_DIR)/run.log"
	@$(call equivalence_proof,$(ECO_BASE_EQUIVALENCE_DIR),$(ECO_NETLIST),$(ECO_BASE_EQUIVALENCE_RESULT),$(ECO_BASE_EQUIVALENCE_OPTIONS))
	cp $(ECO_BASE_EQUIVALENCE_DIR)/report.json $(ECO_HANDOFF_DIR)/base_equivalence.json

# The same job on a copy of the ECO netlist with one and2 swapped for an or2
# must end in a difference, and a passing report with one compare point left
# open must not count as a proof.
ECO_BASE_EQUIVALENCE_SELFTEST_DIR := $(ECO_CHECKS_DIR)/base_equivalence_selftest

eco-base-equivalence-selftest: $(ECO_BASE_EQUIVALENCE_DIR)/job.yaml $(ECO_BASE_EQUIVALENCE_DIR)/in/base.v $(ECO_NETLIST)
	@rm -rf $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)
	@mkdir -p $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/in
	cp $(ECO_BASE_EQUIVALENCE_DIR)/job.yaml $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/
	cp $(ECO_BASE_EQUIVALENCE_DIR)/in/base.v $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/in/
	$(EQUIVALENCE_JOB) netlist --top $(DESIGN) --swap sky130_fd_sc_hd__and2_1=sky130_fd_sc_hd__or2_1 \
	  $(ECO_NETLIST) $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/in/netlist.v
	@$(call equivalence_proof,$(ECO_BASE_EQUIVALENCE_SELFTEST_DIR),$(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/in/netlist.v,$(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/result.txt,$(ECO_BASE_EQUIVALENCE_OPTIONS)) \
	  && { echo "the netlist with a swapped cell was proved equal"; exit 1; } || true
	@grep -q '^NOT-EQUIVALENT (exit 1)' $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/result.txt
	$(EQUIVALENCE_JOB) open-point $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/report.json $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/open_point.json
	@$(EQUIVALENCE_JOB) result --status 0 --report $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/open_point.json \
	  --candidate $(ECO_NETLIST) --log $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/run.log $(ECO_BASE_EQUIVALENCE_OPTIONS) \
	  $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/open_point.txt && { echo "a report with an open compare point passed"; exit 1; } || true
	@grep -q '^INCOMPLETE (exit 0): .*candidate: agreed_open compare points 1$$' $(ECO_BASE_EQUIVALENCE_SELFTEST_DIR)/open_point.txt
	@echo "eco-base-equivalence-selftest: both bad inputs failed"
