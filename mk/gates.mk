.PHONY: check-gates check-gates-bad

checks: check-gates
checks-bad: check-gates-bad

# clock gate windows from the schedule tables, and tones replayed through registers that start poisoned
check-gates: | $(CHECKS_DIR)
	$(PYTHON) sched/minv_gate_check.py rtl/minv_schedule_pkg.sv $(call report_to,gates)

# d1's first term is added to whatever the lane's accumulator holds
GATES_BAD_LINE := ^FAIL tone after a long idle, tone 1, cycle 4: lane 0 adds a term without LANE_FIRST to an accumulator
check-gates-bad: | $(CHECKS_DIR)
	$(PYTHON) sched/minv_gate_check.py tests/cases/gates_bad/minv_schedule_pkg.sv \
	  $(call expect_failure,gates_bad,$(GATES_BAD_LINE))
