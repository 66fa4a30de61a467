POPPY ?= poppy
XCHECK_THREADS ?= 4
SIM_RTL ?= rtl/txc_pkg.sv $(sort $(filter-out rtl/txc_pkg.sv,$(wildcard rtl/*.sv rtl/sram/*.sv)))
CELL_MODELS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
XCHECK_BENCH := model/txc_model_pkg.sv tb/txc_bench_pkg.sv tb/xcheck_tb.sv
XCHECK_OPTIONS := --top xcheck_tb --seed 1 --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) -nospecify --timescale 1ns/1ps

.PHONY: sim-xcheck sim-xcheck-eco sim-xcheck-selftest

# Directed runs of the top bench outside sign-off, in Poppy, which builds the bench in about a second where
# Verilator takes over 20 minutes. A run passes with Poppy's exit 0, a last verdict of BENCH PASS and no
# BENCH FAIL, as tb/sim.mk judges its runs. $(1) folder, $(2) runs
define top_runs
mkdir -p $(1) && printf '%s\n' $(CELL_MODELS) $(SIM_RTL) model/txc_model_pkg.sv tb/txc_bench_pkg.sv $(RTL_CHECKS) tb/perak_txc_tb.sv > $(1)/files.f; \
failed=0; \
for run in $(2); do \
  status=0; \
  $(POPPY) sim -f $(1)/files.f --top perak_txc_tb --seed 1 --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) -nospecify \
    --timescale 1ns/1ps +test=$$run +period_ns=$(SIM_PERIOD) > $(1)/$$run.log 2>&1 || status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$run.log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$run.log; then \
    echo "$$run: pass"; \
  else \
    grep -h -m 3 '^ERROR' $(1)/$$run.log || true; \
    echo "$$run: FAIL (poppy exit $$status, see $(1)/$$run.log)"; failed=$$((failed + 1)); \
  fi; \
done; \
test $$failed -eq 0
endef

# $(1) folder, $(2) RTL files, $(3) plusargs
define xcheck_run
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(CELL_MODELS) $(2) $(XCHECK_BENCH) > $(1)/files.f
status=0; $(POPPY) sim -f $(1)/files.f $(XCHECK_OPTIONS) $(3) > $(1)/xcheck.log 2>&1 || status=$$?; \
echo "poppy exit $$status" > $(1)/exit.txt
endef

# A run passes only with exit 0, its PASS line and no error line, so that a crash or a cut log fails.
define xcheck_verdict
@status=$$(sed -n 's/^poppy exit //p' $(1)/exit.txt 2>/dev/null); \
grep -h '^xcheck: \|^XCHECK ' $(1)/xcheck.log 2>/dev/null || true; \
if [ "$$status" = 0 ] && grep -q '^XCHECK PASS$$' $(1)/xcheck.log && ! grep -q '^ERROR\|^XCHECK FAIL' $(1)/xcheck.log; then \
  echo "sim-xcheck$(2): pass"; \
else \
  grep -h -m 10 '^ERROR' $(1)/xcheck.log 2>/dev/null || true; \
  echo "sim-xcheck$(2): FAIL (poppy exit $${status:-missing}, see $(1)/xcheck.log)"; \
  exit 1; \
fi
endef

sim-xcheck:
	$(call xcheck_run,$(BUILD)/xcheck/base,$(SIM_RTL),)
	$(call xcheck_verdict,$(BUILD)/xcheck/base,)

sim-xcheck-eco: $(ECO_SRC).inputs.sha1
	$(call xcheck_run,$(BUILD)/xcheck/eco,$(addprefix $(ECO_SRC)/,$(SIM_RTL)),)
	$(call xcheck_verdict,$(BUILD)/xcheck/eco,-eco)

# gb_valid[0] driven unknown for one cycle in traffic must fail the run on an unknown control output
sim-xcheck-selftest:
	$(call xcheck_run,$(BUILD)/xcheck/selftest,$(SIM_RTL),+unknown_input)
	@log=$(BUILD)/xcheck/selftest/xcheck.log; \
	grep -h '^self-test: ' $$log 2>/dev/null || true; \
	grep -h -m 3 'unknown control output' $$log 2>/dev/null || true; \
	grep -h '^xcheck: \|^XCHECK ' $$log 2>/dev/null || true; \
	if grep -q '^self-test: gb_valid' $$log && grep -q 'unknown control output' $$log && grep -q '^XCHECK FAIL$$' $$log \
	  && ! grep -q '^XCHECK PASS' $$log && ! grep -q '^poppy exit 0$$' $(BUILD)/xcheck/selftest/exit.txt; then \
	  echo "sim-xcheck-selftest: pass (the unknown input was caught)"; \
	else \
	  echo "sim-xcheck-selftest: FAIL, the unknown input went unnoticed (see $$log)"; \
	  exit 1; \
	fi
