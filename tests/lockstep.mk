# lockstep comparison against a reference release, outside continuous integration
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
