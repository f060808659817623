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

# the same run on a copy of the case with one expected residual changed must fail on that residual
realign-selftest: $(REALIGN_BINARY)
	@rm -rf $(REALIGN_BUILD)/altered && mkdir -p $(REALIGN_BUILD)/altered
	@cp $(REALIGN_CASE)/*.hex $(REALIGN_BUILD)/altered/
	@line=$$(( $(REALIGN_ALTERED) + 2 )); value=$$(sed -n "$${line}p" $(REALIGN_CASE)/res.hex); \
	sed "$${line}s/.*/$$(printf '%08x' $$(( 0x$$value ^ 1 )))/" $(REALIGN_CASE)/res.hex > $(REALIGN_BUILD)/altered/res.hex
	@! cmp -s $(REALIGN_CASE)/res.hex $(REALIGN_BUILD)/altered/res.hex
	@status=0; timeout 120 $(REALIGN_BINARY) +case=$(REALIGN_BUILD)/altered +period_ns=$(REALIGN_PERIOD) \
	  > $(REALIGN_BUILD)/altered.log 2>&1 || status=$$?; \
	grep -m 4 'BENCH FAIL' $(REALIGN_BUILD)/altered.log || true; \
	last=$$(grep -v '^- ' $(REALIGN_BUILD)/altered.log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && grep -q "residual of sample $(REALIGN_ALTERED) " $(REALIGN_BUILD)/altered.log; \
	then echo "realign-selftest: the altered residual $(REALIGN_ALTERED) failed the run, as it must"; \
	else echo "realign-selftest: the run passed or failed elsewhere with residual $(REALIGN_ALTERED) altered"; exit 1; fi

# the four-state simulator's command line comes from tools/sim.mk, and its own lines may follow the verdict
ifdef four_state_run
realign-four-state:
	@mkdir -p $(REALIGN_BUILD)
	$(call four_state_run,realign_tb,$(REALIGN_FILES) $(REALIGN_RTL),+case=$(REALIGN_CASE) +period_ns=$(REALIGN_PERIOD),$(REALIGN_BUILD)/four-state.log) \
	  || { tail -n 20 $(REALIGN_BUILD)/four-state.log; exit 1; }
	@grep '^BENCH' $(REALIGN_BUILD)/four-state.log | tail -n 1 | grep -qx 'BENCH PASS'
	@! grep -q 'BENCH FAIL' $(REALIGN_BUILD)/four-state.log
endif
