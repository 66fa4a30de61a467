# period changes and relocks, on the RTL build of the top bench and on the tile at five search offsets
PERIOD_RUNS := period_candidate period_realign reset_reg_marker reset_reg_offset relock_check relock_candidate

.PHONY: test-period

test-period: $(SIM_DIR)/top/perak_txc_tb
	status=0; \
	{ $(call run_bench,$<,$(PERIOD_RUNS),); } || status=1; \
	tests/run_search5.sh change || status=1; \
	test $$status -eq 0
