RANDOM_START_BUILD  ?= build/bench
RANDOM_START_SEEDS  ?= 20 30 34
RANDOM_START_PERIOD ?= 9.042
RANDOM_START_BINARY  = $(RANDOM_START_BUILD)/verilator/Vecho_canceller_tb
RANDOM_START_LOGS    = $(RANDOM_START_BUILD)/random-starts

.PHONY: random-starts

# the workload run from the random start of each seed, on the locked bench's binary
random-starts:
	@$(MAKE) --no-print-directory -f tb/bench.mk bench-build BENCH_BUILD=$(RANDOM_START_BUILD)
	@mkdir -p $(RANDOM_START_LOGS)
	@failed=0; total=0; begin=$$(date +%s.%N); \
	for seed in $(RANDOM_START_SEEDS); do \
	  log=$(RANDOM_START_LOGS)/workload-$$seed.log; start=$$(date +%s.%N); status=0; \
	  timeout 120 $(RANDOM_START_BINARY) +test=workload +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +period_ns=$(RANDOM_START_PERIOD) > $$log 2>&1 || status=$$?; \
	  finish=$$(date +%s.%N); total=$$(( total + 1 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$(( failed + 1 )); fi; \
	  printf 'workload seed %-4s %-5s %6.2f s  %s\n' $$seed $$verdict "$$(awk "BEGIN { print $$finish - $$start }")" "$$last"; \
	  [ $$verdict = pass ] || grep -m 4 'BENCH FAIL\|%Error' $$log | sed 's/^/    /' || true; \
	done; \
	printf 'random-starts: %d of %d workload runs from a random start failed, %.2f s, logs in %s\n' \
	  $$failed $$total "$$(awk "BEGIN { print $$(date +%s.%N) - $$begin }")" $(RANDOM_START_LOGS); \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]
