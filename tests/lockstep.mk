# Lockstep comparison of a reference release's RTL against the working tree's RTL, outside continuous
# integration: each bench runs both copies side by side, and every output bit is compared in every cycle
# (tests/lockstep.sh, tests/lockstep.py; README, section "Building and testing").
#   make lockstep                  base revision, the runs of TOP_RUNS, TILE_RUNS, run_review.sh, run_search5.sh
#   make lockstep REVISION=eco     both copies with their own eco/*.patch applied
#   make lockstep-selftest         a one-cycle change in the new copy must fail the comparison
LOCKSTEP_REFERENCE ?= f0e9f34
LOCKSTEP_PREFIX ?= r12_
# The review bench expects the base revision's ID in reg_phase, and the Makefile runs the review tests on
# the base revision only.
LOCKSTEP_ECO_SKIP ?= review_reg_phase
REVISION ?= base

LOCKSTEP_ENV = BUILD=$(BUILD) CELL_MODELS="$(CELL_MODELS)" VERILATE="$(VERILATE)" SIM_PERIOD=$(SIM_PERIOD) \
  TOP_RUNS="$(TOP_RUNS)" TILE_RUNS="$(TILE_RUNS)" LOCKSTEP_REFERENCE=$(LOCKSTEP_REFERENCE) \
  LOCKSTEP_PREFIX=$(LOCKSTEP_PREFIX) LOCKSTEP_ECO_SKIP="$(LOCKSTEP_ECO_SKIP)"

.PHONY: lockstep lockstep-selftest

lockstep:
	$(LOCKSTEP_ENV) tests/lockstep.sh $(REVISION)

lockstep-selftest:
	$(LOCKSTEP_ENV) tests/lockstep.sh selftest
