# the project's own bench of the gated datapath around idle
IDLE_BENCH_DIR := $(BUILD)/idle_bench
IDLE_BENCH_TOP := minv_idle_tb
IDLE_BENCH_LIST := tests/idle/bench.f
IDLE_BENCH_SOURCES := tests/idle/minv_idle_tb.sv tests/idle/minv_idle_deposit.sv
IDLE_BENCH_BINARY := $(IDLE_BENCH_DIR)/obj/$(IDLE_BENCH_TOP)
IDLE_BENCH_LOGS := $(IDLE_BENCH_DIR)/$(BENCH_PERIOD_NS)ns

# one run a word, its plusargs joined by commas as the sign-off names runs
IDLE_BENCH_RUNS := test=wake,seed=1 test=wake,seed=2 test=wake,seed=3 test=phases test=last_tone \
  test=reset_mid,seed=1 test=reset_mid,seed=2 test=first_after test=config_bias test=config_bank test=config_tones

.PHONY: bench-idle bench-idle-four-state bench-idle-plusargs

# the list as the sign-off configurations' plusargs, without the wake runs, whose deposits need the
# hierarchy that the mutants check flattens
bench-idle-plusargs:
	@printf 'plusargs = ['; separator=''; for run in $(filter-out test=wake%,$(IDLE_BENCH_RUNS)); do \
	  printf '%s"+%s"' "$$separator" "$$(echo $$run | sed 's/,/ +/g')"; separator=', '; done; echo ']'

$(IDLE_BENCH_BINARY): $(RTL_FILES) $(IDLE_BENCH_SOURCES) $(IDLE_BENCH_LIST)
	mkdir -p $(IDLE_BENCH_DIR) && verilator --binary --timing -Wno-fatal -j 4 --top-module $(IDLE_BENCH_TOP) \
	  -f $(IDLE_BENCH_LIST) --Mdir $(IDLE_BENCH_DIR)/obj -o $(IDLE_BENCH_TOP) > $(IDLE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(IDLE_BENCH_DIR)/build.log; exit 1; }

# A run passes on exit 0 with BENCH PASS as its last line before the simulator's closing report.
bench-idle: $(IDLE_BENCH_BINARY)
	@$(bench_period_check); mkdir -p $(IDLE_BENCH_LOGS); failed=0; all_start=$$(date +%s%N); \
	for run in $(IDLE_BENCH_RUNS); do \
	  log=$(IDLE_BENCH_LOGS)/$$(echo $$run | tr ',=' '-_').log; start=$$(date +%s%N); \
	  $(IDLE_BENCH_BINARY) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	    ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf 'PASS %-24s %6d ms\n' $$run $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL %-24s %6d ms  %s\n' $$run $$milliseconds "$$(grep -m1 'ERROR\|BENCH FAIL\|%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$failed of $(words $(IDLE_BENCH_RUNS)) runs failed at $(BENCH_PERIOD_NS) ns, $$(( ($$(date +%s%N) - all_start) / 1000000 )) ms together"; \
	test $$failed -eq 0

bench-idle-four-state:
	@$(bench_period_check)
	tools/read_bench_four_state.sh $(IDLE_BENCH_LOGS)/four_state $(IDLE_BENCH_LIST) $(IDLE_BENCH_TOP) \
	  $(BENCH_PERIOD_NS) $(IDLE_BENCH_RUNS)
