APB_RESET_BUILD  ?= build/apb_reset
APB_RESET_RTL    ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
APB_RESET_FILES   = tb/apb_reset_tb.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.v
APB_RESET_CELLS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
APB_RESET_PERIOD ?= 9.042
APB_RESET_BINARY  = $(APB_RESET_BUILD)/verilator/Vapb_reset_tb

# the self-test's copy of the RTL, with the core's response counted as taken when it is sent
APB_RESET_ALTERED     = $(APB_RESET_BUILD)/altered
APB_RESET_ALTERED_RTL = $(patsubst rtl/%,$(APB_RESET_ALTERED)/rtl/%,$(APB_RESET_RTL))
APB_RESET_ORIGINAL    = assign src_done = request_q & acknowledge_sync;
APB_RESET_CHANGED     = assign src_done = request_q | acknowledge_sync;

.PHONY: apb-reset apb-reset-build apb-reset-selftest apb-reset-four-state

# $(1) sources, $(2) build folder
define apb_reset_build
	@mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1 \
	  --top-module apb_reset_tb --Mdir $(2)/verilator \
	  +define+FUNCTIONAL +define+UNIT_DELAY= -v $(APB_RESET_CELLS)/primitives.v -v $(APB_RESET_CELLS)/sky130_fd_sc_hd.v \
	  $(1) > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

# $(1) binary, $(2) log; sets status, last and seconds for the shell lines that follow
define apb_reset_run
	start=$$(date +%s.%N); status=0; \
	timeout 60 $(1) +period_ns=$(APB_RESET_PERIOD) > $(2) 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v '^- ' $(2) | tail -n 1)
endef

apb-reset-build: $(APB_RESET_BINARY)

$(APB_RESET_BINARY): $(APB_RESET_FILES) $(APB_RESET_RTL)
	$(call apb_reset_build,$(APB_RESET_FILES) $(APB_RESET_RTL),$(APB_RESET_BUILD))

# passes when the last line is BENCH PASS and no line says BENCH FAIL
apb-reset: $(APB_RESET_BINARY)
	@$(call apb_reset_run,$(APB_RESET_BINARY),$(APB_RESET_BUILD)/apb-reset.log); \
	grep '^sweep ' $(APB_RESET_BUILD)/apb-reset.log || true; \
	grep -m 10 'BENCH FAIL' $(APB_RESET_BUILD)/apb-reset.log || true; \
	printf 'apb-reset %s in %.2f s, log %s\n' "$$last" $$seconds $(APB_RESET_BUILD)/apb-reset.log; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(APB_RESET_BUILD)/apb-reset.log

# The sed must change exactly the one line of the response crossing, and the run on that copy must end
# BENCH FAIL with a failed read in a sweep step.
apb-reset-selftest:
	@rm -rf $(APB_RESET_ALTERED) && mkdir -p $(APB_RESET_ALTERED)/rtl
	@cp $(APB_RESET_RTL) $(APB_RESET_ALTERED)/rtl/
	@sed -i 's/^\( *\)$(APB_RESET_ORIGINAL)$$/\1$(APB_RESET_CHANGED)/' $(APB_RESET_ALTERED)/rtl/cdc_handshake.sv
	@diff rtl/cdc_handshake.sv $(APB_RESET_ALTERED)/rtl/cdc_handshake.sv > $(APB_RESET_ALTERED)/rtl.diff || true
	@test "$$(grep -c '^[<>]' $(APB_RESET_ALTERED)/rtl.diff)" = 2 \
	  && grep -qx '< *$(APB_RESET_ORIGINAL)' $(APB_RESET_ALTERED)/rtl.diff \
	  && grep -qx '> *$(APB_RESET_CHANGED)' $(APB_RESET_ALTERED)/rtl.diff \
	  || { cat $(APB_RESET_ALTERED)/rtl.diff; echo "$@: the sed did not change exactly the line of src_done"; exit 1; }
	@echo "$@: rtl/cdc_handshake.sv line $$(head -n 1 $(APB_RESET_ALTERED)/rtl.diff | cut -dc -f1) now reads '$(APB_RESET_CHANGED)'"
	$(call apb_reset_build,$(APB_RESET_FILES) $(APB_RESET_ALTERED_RTL),$(APB_RESET_ALTERED))
	@$(call apb_reset_run,$(APB_RESET_ALTERED)/verilator/Vapb_reset_tb,$(APB_RESET_ALTERED)/apb-reset.log); \
	log=$(APB_RESET_ALTERED)/apb-reset.log; \
	pattern='^BENCH FAIL [a-z]* step [0-9]*, released [a-zA-Z, ]* at [0-9.]* ns: read of [0-9a-f]*: expected'; \
	grep -m 4 'BENCH FAIL' $$log || true; \
	echo "$@: $$(grep "$$pattern" $$log | sed 's/ at .*//' | sort -u | wc -l) sweep steps failed a read after the release"; \
	if [ "$$last" = "BENCH FAIL" ] && grep -q "$$pattern" $$log; \
	then echo "$@: the run failed on the altered response crossing, as it must"; \
	else echo "$@: the run passed or failed elsewhere with the response crossing altered, log $$log"; exit 1; fi

# the four-state simulator's command line comes from tools/sim.mk, and its own lines may follow the verdict
ifdef four_state_run
apb-reset-four-state:
	@mkdir -p $(APB_RESET_BUILD)
	@start=$$(date +%s.%N); \
	timeout 900 $(call four_state_run,apb_reset_tb,$(APB_RESET_FILES) $(APB_RESET_RTL),+period_ns=$(APB_RESET_PERIOD),$(APB_RESET_BUILD)/four-state.log) \
	  || { tail -n 20 $(APB_RESET_BUILD)/four-state.log; exit 1; }; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep '^BENCH' $(APB_RESET_BUILD)/four-state.log | tail -n 1); \
	grep '^sweep ' $(APB_RESET_BUILD)/four-state.log || true; \
	grep -m 10 'BENCH FAIL' $(APB_RESET_BUILD)/four-state.log || true; \
	printf 'apb-reset-four-state %s in %.2f s, log %s\n' "$$last" $$seconds $(APB_RESET_BUILD)/four-state.log; \
	[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(APB_RESET_BUILD)/four-state.log
else
apb-reset-four-state:
	@echo "$@: no four-state simulator is configured (tools/sim.mk is missing)"; exit 1
endif
