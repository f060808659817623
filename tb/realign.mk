REALIGN_BUILD   ?= build/realign
REALIGN_RTL     ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
REALIGN_FILES    = tb/realign_tb.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.v
REALIGN_CELLS    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
REALIGN_CASE    ?= tests/cases/realign
REALIGN_PERIOD  ?= 9.042
REALIGN_BINARY   = $(REALIGN_BUILD)/verilator/Vrealign_tb

# the self-test alters the residual of the overrun at slot 14
REALIGN_ALTERED ?= 1689

.PHONY: realign realign-build realign-selftest realign-four-state

realign-build: $(REALIGN_BINARY)

$(REALIGN_BINARY): $(REALIGN_FILES) $(REALIGN_RTL)
	@mkdir -p $(REALIGN_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1 \
	  --top-module realign_tb --Mdir $(REALIGN_BUILD)/verilator \
	  +define+FUNCTIONAL +define+UNIT_DELAY= -v $(REALIGN_CELLS)/primitives.v -v $(REALIGN_CELLS)/sky130_fd_sc_hd.v \
	  $(REALIGN_FILES) $(REALIGN_RTL) > $(REALIGN_BUILD)/build.log 2>&1 || { tail -n 30 $(REALIGN_BUILD)/build.log; exit 1; }

# passes when the last line is BENCH PASS and no line says BENCH FAIL
realign: $(REALIGN_BINARY)
	@start=$$(date +%s.%N); status=0; \
	timeout 120 $(REALIGN_BINARY) +case=$(REALIGN_CASE) +period_ns=$(REALIGN_PERIOD) > $(REALIGN_BUILD)/realign.log 2>&1 \
	  || status=$$?; finish=$$(date +%s.%N); \
	grep '^pass [0-9]* slot' $(REALIGN_BUILD)/realign.log | grep '^pass 1 ' || true; \
	grep -m 10 'BENCH FAIL' $(REALIGN_BUILD)/realign.log || true; \
	last=$$(grep -v '^- ' $(REALIGN_BUILD)/realign.log | tail -n 1); \
	printf 'realign %s in %.2f s, log %s\n' "$$last" "$$(awk "BEGIN { print $$finish - $$start }")" $(REALIGN_BUILD)/realign.log; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(REALIGN_BUILD)/realign.log

# the same run on a copy of a case with one expected residual changed must fail on that residual
define altered_run
	@rm -rf $(REALIGN_BUILD)/$(3) && mkdir -p $(REALIGN_BUILD)/$(3)
	@cp $(1)/*.hex $(REALIGN_BUILD)/$(3)/
	@line=$$(( $(2) + 2 )); value=$$(sed -n "$${line}p" $(1)/res.hex); \
	sed "$${line}s/.*/$$(printf '%08x' $$(( 0x$$value ^ 1 )))/" $(1)/res.hex > $(REALIGN_BUILD)/$(3)/res.hex
	@! cmp -s $(1)/res.hex $(REALIGN_BUILD)/$(3)/res.hex
	@status=0; timeout 120 $(REALIGN_BINARY) $(4) +case=$(REALIGN_BUILD)/$(3) +period_ns=$(REALIGN_PERIOD) \
	  > $(REALIGN_BUILD)/$(3).log 2>&1 || status=$$?; \
	grep -m 4 'BENCH FAIL' $(REALIGN_BUILD)/$(3).log || true; \
	last=$$(grep -v '^- ' $(REALIGN_BUILD)/$(3).log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && grep -q "residual of sample $(2) " $(REALIGN_BUILD)/$(3).log; \
	then echo "$@: the altered residual $(2) failed the run, as it must"; \
	else echo "$@: the run passed or failed elsewhere with residual $(2) altered"; exit 1; fi
endef

realign-selftest: $(REALIGN_BINARY)
	$(call altered_run,$(REALIGN_CASE),$(REALIGN_ALTERED),altered,)

# the four-state simulator's command line comes from tools/sim.mk, and its own lines may follow the verdict
ifdef four_state_run
realign-four-state:
	@mkdir -p $(REALIGN_BUILD)
	$(call four_state_run,realign_tb,$(REALIGN_FILES) $(REALIGN_RTL),+case=$(REALIGN_CASE) +period_ns=$(REALIGN_PERIOD),$(REALIGN_BUILD)/four-state.log) \
	  || { tail -n 20 $(REALIGN_BUILD)/four-state.log; exit 1; }
	@grep '^BENCH' $(REALIGN_BUILD)/four-state.log | tail -n 1 | grep -qx 'BENCH PASS'
	@! grep -q 'BENCH FAIL' $(REALIGN_BUILD)/four-state.log
endif

# cases of the frame rules, each run once with plain case checking

REALIGN_CASE_RUNS := threshold-change gain-change track-change cluster-change cut-chains cut-runs strobe-burst \
  main-return

# the self-test alters the residual of sample n+3 after the first chain, the first that cluster 0
# must give exactly
CUT_CHAINS_ALTERED ?= 406

.PHONY: $(REALIGN_CASE_RUNS) cut-chains-selftest

$(REALIGN_CASE_RUNS): $(REALIGN_BINARY)
	@start=$$(date +%s.%N); status=0; \
	timeout 120 $(REALIGN_BINARY) +plain +case=tests/cases/$(subst -,_,$@) +period_ns=$(REALIGN_PERIOD) \
	  > $(REALIGN_BUILD)/$@.log 2>&1 || status=$$?; finish=$$(date +%s.%N); \
	grep -m 10 'BENCH FAIL' $(REALIGN_BUILD)/$@.log || true; \
	last=$$(grep -v '^- ' $(REALIGN_BUILD)/$@.log | tail -n 1); \
	printf '%s %s in %.2f s, log %s\n' $@ "$$last" "$$(awk "BEGIN { print $$finish - $$start }")" $(REALIGN_BUILD)/$@.log; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(REALIGN_BUILD)/$@.log

cut-chains-selftest: $(REALIGN_BINARY)
	$(call altered_run,tests/cases/cut_chains,$(CUT_CHAINS_ALTERED),cut_chains_altered,+plain)
