# the project's own bench of the read port and the BIST bus
READ_BENCH_DIR := $(BUILD)/read_bench
READ_BENCH_TOP := minv_read_tb
READ_BENCH_LIST := tests/power/bench.f
READ_BENCH_SOURCE := tests/power/minv_read_tb.sv
READ_BENCH_BINARY := $(READ_BENCH_DIR)/obj/$(READ_BENCH_TOP)
READ_BENCH_LOGS := $(READ_BENCH_DIR)/$(BENCH_PERIOD_NS)ns

# one run a word, its plusargs joined by commas as the sign-off names runs
READ_BENCH_RUNS := test=hold_write,seed=1 test=hold_write,seed=2 test=half_change test=reset_hold \
  test=bist_hold test=bist_switch test=bist_first test=bist_portb test=join_edge test=reset_edge \
  test=bist_edge test=reset_flight test=bist_flight test=bist_reset test=bist_reset_change test=idle \
  test=every_cycle test=throughput

.PHONY: bench-read bench-read-four-state bench-read-plusargs

# the list as the sign-off configuration's plusargs
bench-read-plusargs:
	@printf 'plusargs = ['; separator=''; for run in $(READ_BENCH_RUNS); do \
	  printf '%s"+%s"' "$$separator" "$$(echo $$run | sed 's/,/ +/g')"; separator=', '; done; echo ']'

# $(1) file list, $(2) folder
read_bench_build = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -j 4 --top-module $(READ_BENCH_TOP) \
  -f $(1) --Mdir $(2)/obj -o $(READ_BENCH_TOP) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

# Every run of the list with binary $(1), logs in $(2), then the shell test $(3) on the count of failed
# runs. A run passes on exit 0 with BENCH PASS as its last line before the simulator's closing report.
read_bench_runs = $(bench_period_check); mkdir -p $(2); failed=0; all_start=$$(date +%s%N); \
  for run in $(READ_BENCH_RUNS); do \
    log=$(2)/$$(echo $$run | tr ',=' '-_').log; start=$$(date +%s%N); \
    $(1) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
      ! grep -q 'BENCH FAIL\|%Error' $$log; then \
      printf 'PASS %-24s %6d ms\n' $$run $$milliseconds; \
    else \
      failed=$$((failed + 1)); \
      printf 'FAIL %-24s %6d ms  %s\n' $$run $$milliseconds "$$(grep -m1 'ERROR\|BENCH FAIL\|%Error' $$log)"; \
    fi; \
  done; \
  echo "$$failed of $(words $(READ_BENCH_RUNS)) runs failed at $(BENCH_PERIOD_NS) ns, $$(( ($$(date +%s%N) - all_start) / 1000000 )) ms together"; \
  test $$failed $(3)

$(READ_BENCH_BINARY): $(RTL_FILES) $(READ_BENCH_SOURCE) $(READ_BENCH_LIST)
	$(call read_bench_build,$(READ_BENCH_LIST),$(READ_BENCH_DIR))

bench-read: $(READ_BENCH_BINARY)
	@$(call read_bench_runs,$(READ_BENCH_BINARY),$(READ_BENCH_LOGS),-eq 0)

bench-read-four-state:
	@$(bench_period_check)
	tools/read_bench_four_state.sh $(READ_BENCH_LOGS)/four_state $(READ_BENCH_LIST) $(READ_BENCH_TOP) \
	  $(BENCH_PERIOD_NS) $(READ_BENCH_RUNS)
