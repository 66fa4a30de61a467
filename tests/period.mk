# period changes and relocks: the top bench's runs in the fast simulator of tools/sim.mk, which builds the
# bench in seconds, and the tile at five search offsets
PERIOD_RUNS := period_candidate period_realign reset_reg_marker reset_reg_offset reset_reg_late relock_check relock_candidate

.PHONY: test-period

test-period:
	status=0; \
	{ $(call top_runs,$(BUILD)/tests/period,$(PERIOD_RUNS)); } || status=1; \
	tests/run_search5.sh change || status=1; \
	test $$status -eq 0
