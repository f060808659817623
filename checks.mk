CHECKS_DIR := build/checks
CHECKS_CPUS ?= 0-7
CHECKS_THREADS ?= $(THREADS)
PIN = taskset -c $(CHECKS_CPUS)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: function early check-flow-results test

# the flow's last stage among those that the Makefile has

FLOW_STAGES := $(foreach stage,place cts route,$(if $(shell grep -s '^$(stage):' $(firstword $(MAKEFILE_LIST))),$(stage)))
FLOW_LAST_STAGE := $(lastword $(FLOW_STAGES))
FLOW_DATABASE_place := $(BUILD_DIR)/3_place.odb
FLOW_DATABASE_cts := $(BUILD_DIR)/4_cts.odb
FLOW_DATABASE_route := $(BUILD_DIR)/5_route.odb
FLOW_DATABASE := $(FLOW_DATABASE_$(FLOW_LAST_STAGE))

# bench and mutants on the RTL

function:
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); status=0; \
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CHECKS_THREADS) \
	  --out $(CHECKS_DIR)/function || status=$$?; \
	echo "function took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# slack, unrouted nets and router DRC
#
# The placed setup slack and that of the last stage are checked, with hold
# from the clock tree on. A miss passes only under a row of signoff/pending
# with the same key. The route stage must write route_slack.rpt as the
# earlier stages do, and route_drc.rpt (the router's DRC report).

FLOW_RESULTS_place := --slack placed_setup_slack=$(REPORT_DIR)/place_slack.rpt
FLOW_RESULTS_cts := $(FLOW_RESULTS_place) --slack cts_setup_slack=$(REPORT_DIR)/cts_slack.rpt \
  --hold-slack cts_hold_slack=$(REPORT_DIR)/cts_slack.rpt
FLOW_RESULTS_route := $(FLOW_RESULTS_place) --slack routed_setup_slack=$(REPORT_DIR)/route_slack.rpt \
  --hold-slack routed_hold_slack=$(REPORT_DIR)/route_slack.rpt \
  --unrouted unrouted_nets=$(BUILD_DIR)/5_route.def --drc router_drc_violations=$(REPORT_DIR)/route_drc.rpt

check-flow-results: $(FLOW_DATABASE)
	$(PYTHON) scripts/check_flow_results.py --pending signoff/pending $(FLOW_RESULTS_$(FLOW_LAST_STAGE))

# equivalence of the last netlist with the RTL
#
# scan_en and test_mode are held as in func. scan_out is tied off in the RTL
# and driven by the chains in the netlist, so both sides leave it out.

EQUIVALENCE_NETLIST := $(CHECKS_DIR)/netlist/$(basename $(notdir $(FLOW_DATABASE))).v
EQUIVALENCE_LIBS = $(filter %.lib,$(KIT_FILES) $(SRAM_VIEWS))
EQUIVALENCE_CONSTANTS := scan_en=0 test_mode=0
EQUIVALENCE_REMOVED_PORTS := scan_out

$(EQUIVALENCE_NETLIST): $(FLOW_DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(PIN) $(PNR_RUN) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -n 20 $(@:.v=.log); exit 1; }

-include tools/equivalence.mk

ifndef EQUIVALENCE_RUN
.PHONY: equivalence equivalence-selftest
equivalence equivalence-selftest:
	@echo "$@: no equivalence checker is configured (tools/equivalence.mk is missing)"; exit 1
endif

# constraints and taps of the placed design, before routing

early: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def -j $(CHECKS_THREADS) --out $(CHECKS_DIR)/early
	$(PYTHON) scripts/check_signoff_verdict.py --verdict PARTIAL $(CHECKS_DIR)/early/report.json

# the sequence that CI runs
#
# Every step runs even after a failure, so that one run shows all of them.
# Its log goes to build/checks/test, and the last line tells how many failed.

TEST_STEPS := function realign realign-selftest threshold-change gain-change track-change cluster-change cut-chains \
  cut-runs strobe-burst main-return apb-reset apb-reset-selftest cut-chains-selftest random-starts $(FLOW_LAST_STAGE) check-flow-results equivalence early check-floorplan \
  check-floorplan-selftest final spare-report spare-report-selftest clock-report clock-report-selftest scan-shift-sim \
  scan-shift-sim-selftest views views-check

test:
	@rm -rf $(CHECKS_DIR)/test
	@mkdir -p $(CHECKS_DIR)/test
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(TEST_STEPS); do \
	  log=$(CHECKS_DIR)/test/$$step.log; start=$$(date +%s); status=0; \
	  $(PIN) $(MAKE) --no-print-directory $$step > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then \
	    passed=$$(( passed + 1 )); echo "PASS $$step, $$seconds s: $$(tail -n 1 $$log)"; \
	  else \
	    failed=$$(( failed + 1 )); echo "FAIL $$step, $$seconds s, the end of $$log:"; tail -n 30 $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "test took $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off run on the final layout, outside CI; its failures are the
# next work. Both revisions are built and judged before either verdict is
# required, so that an open item of the base still leaves the ECO's figures.

.PHONY: signoff
signoff: final
	-signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(CHECKS_DIR)/signoff
	$(MAKE) --no-print-directory scan-shift-sim clock-report reset-report check-floorplan spare-report views views-check
	$(MAKE) --no-print-directory -f tb/bench.mk xcheck
	$(MAKE) --no-print-directory realign realign-four-state $(REALIGN_CASE_RUNS) cut-chains-selftest
	$(MAKE) --no-print-directory apb-reset apb-reset-four-state apb-reset-selftest
	$(MAKE) --no-print-directory random-starts
	$(MAKE) --no-print-directory eco eco-gds eco-equivalence eco-base-equivalence eco-base-equivalence-selftest \
	  eco-frozen-check eco-frozen-check-selftest eco-scan-shift-sim eco-clock-report eco-spare-report eco-views eco-views-check
	-signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --record --out $(CHECKS_DIR)/signoff_eco
	$(MAKE) --no-print-directory eco-setup-check eco-setup-check-selftest
	status=0; \
	for report in $(CHECKS_DIR)/signoff/report.json $(CHECKS_DIR)/signoff_eco/report.json; do \
	  $(PYTHON) scripts/check_signoff_verdict.py --verdict PASS $$report || status=1; \
	done; \
	exit $$status
