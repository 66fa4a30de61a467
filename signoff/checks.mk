LEVEL ?= txc_tile
REVISION ?= base
revision_suffix = $(if $(filter base,$(REVISION)),,-$(REVISION))
CHECKS_DIR ?= $(BUILD)/checks
SIGNOFF_DIR ?= $(BUILD)/signoff
CHECK_OUT = $(CHECKS_DIR)/$(LEVEL)$(revision_suffix)

.PHONY: checks check-flat-timing check-clock-insertion check-advance-loop check-lane-bus check-scan-shift check-targets check-ir-top check-eco power-breakdown power-table

checks: check-flat-timing check-advance-loop check-scan-shift check-targets

# levels, libraries and constraints
BLOCKS_perak_txc := txc_tile
flow_results = $(BUILD)/$(1)/results/asap7/$(1)/$(REVISION)
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach flavor,R L SL,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
  AO_$(flavor)VT_$(1)_nldm_211120.lib.gz INVBUF_$(flavor)VT_$(1)_nldm_220122.lib.gz \
  OA_$(flavor)VT_$(1)_nldm_211120.lib.gz SEQ_$(flavor)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(flavor)VT_$(1)_nldm_211120.lib.gz)) $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
SDC_func ?= constraints/$(LEVEL).func.sdc
SDC_shift ?= constraints/$(LEVEL).shift.sdc
BLOCK_SDC_func ?= $(patsubst %,constraints/%.func.sdc,$(BLOCKS_$(LEVEL)))

CHECK_ENV = LEVEL=$(LEVEL) BLOCKS='$(BLOCKS_$(LEVEL))' OUT=$(CHECK_OUT) \
  SIGNOFF_OUT=$(SIGNOFF_DIR) SIGNOFF_SUFFIX=$(revision_suffix) FLOW_RESULTS=$(call flow_results,%) \
  LIBS_slow='$(call corner_libs,SS)' LIBS_fast='$(call corner_libs,FF)' \
  SDC_func=$(SDC_func) SDC_shift=$(SDC_shift) TYPICAL_ONLY_CELLS=fakeregfile_128x64

# sessions that must time a level exactly as sign-off does
OPENROAD ?= openroad
run_timing_script = $(2) $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) $(1) > $(3) 2>&1

# the session's own lines go to NAME.txt, which decides the verdict, and the rest to NAME.log
# $(1) script, $(2) verdict, $(3) settings, $(4) NAME when it is not the script's, $(5) runner when not run_layout_script
define check_session
status=0; \
$(call $(or $(5),run_layout_script),signoff/$(1).tcl,$(CHECK_ENV) $(3),$(CHECK_OUT)/$(or $(4),$(1)).log) || status=$$?; \
cat $(CHECK_OUT)/$(or $(4),$(1)).txt 2>/dev/null || true; \
if ! grep -q '^$(2) PASS' $(CHECK_OUT)/$(or $(4),$(1)).txt 2>/dev/null; then \
  grep -q '^$(2) FAIL' $(CHECK_OUT)/$(or $(4),$(1)).txt 2>/dev/null || echo "$(2) FAIL: the session stopped (exit $$status), see $(CHECK_OUT)/$(or $(4),$(1)).log"; \
  exit 1; \
fi
endef

# flat timing, each mode and corner in a session of its own
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

check-flat-timing:
	mkdir -p $(CHECK_OUT)
	rm -f $(CHECK_OUT)/flat_*.txt
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call run_layout_script,signoff/flat_timing.tcl,$(CHECK_ENV) MODE=$$mode CORNER=$$corner,$(CHECK_OUT)/flat_$${mode}_$${corner}.log) || true; \
	  done; \
	done
	python3 signoff/flat_verdict.py $(CHECK_OUT) $(LEVEL) '$(FLAT_MODES)' '$(FLAT_CORNERS)'

# clock arrival at every register and SRAM of the flat design, each corner in a session of its own
INSERTION_CLOCKS_txc_tile := clk
INSERTION_CLOCKS_perak_txc := clk reg_clk
INSERTION_CLOCKS ?= $(INSERTION_CLOCKS_$(LEVEL))

check-clock-insertion:
	mkdir -p $(CHECK_OUT)
	rm -f $(CHECK_OUT)/clock_insertion_*.txt
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  result=$(CHECK_OUT)/clock_insertion_$$corner.txt; \
	  status=0; \
	  $(call run_layout_script,signoff/clock_insertion.tcl,$(CHECK_ENV) MODE=func CORNER=$$corner CLOCKS='$(INSERTION_CLOCKS)',$(CHECK_OUT)/clock_insertion_$$corner.log) || status=$$?; \
	  cat $$result 2>/dev/null || true; \
	  if ! grep -q '^CLOCK INSERTION PASS' $$result 2>/dev/null; then \
	    grep -q '^CLOCK INSERTION FAIL' $$result 2>/dev/null || echo "CLOCK INSERTION FAIL: the $$corner session stopped (exit $$status), see $(CHECK_OUT)/clock_insertion_$$corner.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# advance loop, at the slow corner in func
check-advance-loop:
	mkdir -p $(CHECK_OUT)
	rm -f $(CHECK_OUT)/advance_loop.txt
	@$(call check_session,advance_loop,ADVANCE LOOP,MODE=func CORNER=slow)

# lane bus arrivals of the flat top in the receiving tile's own frame, from a tile session and a flat session at each corner
check-lane-bus:
	mkdir -p $(CHECK_OUT)
	rm -f $(CHECK_OUT)/lane_bus_*.txt $(CHECK_OUT)/lane_bus_tile_*.arrivals
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  arrivals=$(CHECK_OUT)/lane_bus_tile_$$corner.arrivals; \
	  ($(call check_session,lane_bus_tile,TILE FRAME,MODE=func CORNER=$$corner BLOCK='$(BLOCKS_$(LEVEL))' BLOCK_SDC='$(BLOCK_SDC_func)' \
	    LEFS='$(TARGET_LEFS_$(BLOCKS_$(LEVEL)))' ARRIVALS=$$arrivals,lane_bus_tile_$$corner,run_timing_script)) || failed=1; \
	  ($(call check_session,lane_bus_budget,LANE BUS,MODE=func CORNER=$$corner ARRIVALS=$$arrivals,lane_bus_budget_$$corner)) || failed=1; \
	done; \
	exit $$failed

# scan shift through every chain of the stitched netlists
STDCELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_NETLISTS ?= $(foreach level,$(LEVEL) $(BLOCKS_$(LEVEL)),$(call flow_results,$(level))/6_final.v)
SCAN_MODELS ?= rtl/sram/fakeregfile_128x64.sv

check-scan-shift:
	rm -rf $(CHECK_OUT)/scan
	python3 signoff/scan_shift.py --top $(LEVEL) $(addprefix --netlist ,$(SCAN_NETLISTS)) \
	  $(addprefix --cells ,$(STDCELL_MODELS)) $(addprefix --model ,$(SCAN_MODELS)) --out $(CHECK_OUT)/scan
	@status=0; $(call run_scan_simulation,$(CHECK_OUT)/scan/files.f,$(CHECK_OUT)/scan/simulation.log) || status=$$?; \
	grep -h '^chain [0-9]*: [0-9]* of\|^SCAN SHIFT' $(CHECK_OUT)/scan/simulation.log || true; \
	if ! grep -q '^SCAN SHIFT PASS' $(CHECK_OUT)/scan/simulation.log; then \
	  grep -q '^SCAN SHIFT FAIL' $(CHECK_OUT)/scan/simulation.log || echo "SCAN SHIFT FAIL: the simulation stopped (exit $$status), see $(CHECK_OUT)/scan/simulation.log"; \
	  exit 1; \
	fi

# targets that sign-off does not measure
TARGET_LEFS_txc_tile := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
TARGET_LEFS_perak_txc := $(TARGET_LEFS_txc_tile) $(BUILD)/txc_tile/views/txc_tile.lef
TARGET_LIBS_perak_txc := $(BUILD)/txc_tile/views/txc_tile_slow.lib
START_UTILIZATION_txc_tile := 46
TARGET_DEF ?= $(call flow_results,$(LEVEL))/6_final.def

TARGET_ENV = DEF=$(TARGET_DEF) LEFS='$(TARGET_LEFS_$(LEVEL))' LIBS='$(call corner_libs,SS) $(TARGET_LIBS_$(LEVEL))' \
  SLVT_LIMIT=32 CHANNEL_LIMIT=12 START_UTILIZATION=$(START_UTILIZATION_$(LEVEL)) \
  FLOORPLAN_METRICS=$(BUILD)/$(LEVEL)/logs/asap7/$(LEVEL)/base/2_1_floorplan.json

check-targets:
	mkdir -p $(CHECK_OUT)
	rm -f $(CHECK_OUT)/check_targets.txt
	@$(call check_session,check_targets,TARGETS,$(TARGET_ENV))

# static drop at the top's own cells, from the whole sign-off run's voltages
# It stands in for sign-off's ir check at the top, which draws each tile's whole current at one point of its
# M6 pins; the tiles' own drop is judged by their own runs.
IR_SUPPLY_VOLTS ?= 0.7
IR_TOP_LIMIT_PCT ?= 2.0

check-ir-top:
	python3 signoff/ir_top_cells.py $(SIGNOFF_DIR)/perak_txc$(revision_suffix)/ir $(IR_SUPPLY_VOLTS) $(IR_TOP_LIMIT_PCT) u_tile_

# the second revision's gates and flops against its budget, every tile instance counted
TILE_COUNT := 8

check-eco:
	mkdir -p $(CHECKS_DIR)
	python3 signoff/eco_budget.py $(TILE_COUNT) \
	  $(BUILD)/txc_tile/results/asap7/txc_tile/base/6_final.def $(BUILD)/txc_tile/results/asap7/txc_tile/eco/6_final.def \
	  $(BUILD)/perak_txc/results/asap7/perak_txc/base/6_final.def $(BUILD)/perak_txc/results/asap7/perak_txc/eco/6_final.def \
	  | tee $(CHECKS_DIR)/eco_budget.txt

# power of the level split into SRAMs, tiles and the top's own cells, with the placed and synthesized cells
SRAM_MW := 4.0
TARGET_CELLS_perak_txc := 194000
synth_netlist = $(BUILD)/$(if $(filter base,$(REVISION)),,eco/)$(1)/synth/$(1).v

power-breakdown:
	mkdir -p $(CHECK_OUT)
	@status=0; \
	python3 signoff/power_breakdown.py $(SIGNOFF_DIR)/$(LEVEL)$(revision_suffix) \
	  $(foreach block,$(BLOCKS_$(LEVEL)),--block $(block)=$(SIGNOFF_DIR)/$(block)$(revision_suffix)) \
	  --memory fakeregfile_128x64=$(SRAM_MW) $(addprefix --target-cells ,$(TARGET_CELLS_$(LEVEL))) \
	  $(foreach level,$(BLOCKS_$(LEVEL)) $(LEVEL),--synth $(level)=$(call synth_netlist,$(level))) \
	  > $(CHECK_OUT)/power_breakdown.txt || status=$$?; \
	cat $(CHECK_OUT)/power_breakdown.txt; \
	exit $$status

# power of the block by level, unit, cell class and kind, with hold and repair cells by path and the
# toggle rate of the wide buses, from the sign-off power runs of both levels
POWER_TABLE_BUSES := lane_bus=perak_txc:u_tile_*.bus_out_data* decoder_lanes=perak_txc:dec_lane_data* \
  decoder_messages=perak_txc:dec_msg_data* mapper=perak_txc:map_data*

power-table:
	mkdir -p $(CHECKS_DIR)/perak_txc$(revision_suffix)
	@status=0; \
	python3 runs/power_table.py --level txc_tile=$(SIGNOFF_DIR)/txc_tile$(revision_suffix)*8 \
	  --level perak_txc=$(SIGNOFF_DIR)/perak_txc$(revision_suffix) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(BUILD)/txc_tile/$(if $(filter base,$(REVISION)),views,eco_views)/txc_tile.lef \
	  --sram-mw $(SRAM_MW) --clock-mhz 1062.5 $(foreach bus,$(POWER_TABLE_BUSES),--bus '$(bus)') \
	  > $(CHECKS_DIR)/perak_txc$(revision_suffix)/power_table.txt || status=$$?; \
	cat $(CHECKS_DIR)/perak_txc$(revision_suffix)/power_table.txt; \
	exit $$status
