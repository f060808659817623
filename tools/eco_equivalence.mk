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
