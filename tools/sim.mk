POPPY ?= poppy
XCHECK_DIR := $(BUILD)/xcheck
SIM_RTL ?= rtl/txc_pkg.sv $(sort $(filter-out rtl/txc_pkg.sv,$(wildcard rtl/*.sv rtl/sram/*.sv)))
CELL_MODELS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

.PHONY: sim-xcheck

sim-xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CELL_MODELS) $(SIM_RTL) tb/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(POPPY) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 --threads 4 -nospecify --timescale 1ns/1ps \
	  2>&1 | tee $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log
