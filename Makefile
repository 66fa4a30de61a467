# Perak-TXC build: lint, simulation, models, synthesis, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

RTL_PKG := rtl/txc_pkg.sv
RTL_FILES := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*.sv rtl/sram/*.sv)))

.PHONY: all rtl sim model synth place signoff signoff-layouts signoff-base signoff-eco eco-designs ci clean FORCE

# Build steps start again on a change of content, not of date, so that a new checkout or a build folder
# copied with new dates resumes where it stopped. NAME.stamp holds the checksum of the step's files, its
# settings and the tools and PDK that it uses, with build files named from the build folder so that the
# folder may move, and NAME.inputs.sha1 is the stamp of its last complete run. While the two agree and
# the results exist, the stamp takes the record's date and make leaves the step alone. Otherwise the
# record is removed, so that a step that stopped halfway runs again even after its inputs are put back.
# Stamp rules carry +, so that make -n computes the stamps and lists the steps that would run. A dry run
# keeps the records.
# $(1) files read, $(2) settings, $(3) results, $(4) variables of the tools and PDK that the step uses
DRY_RUN = $(findstring n,$(filter-out --%,$(firstword -$(MAKEFLAGS))))
stage_stamp = mkdir -p $(@D); \
  { sha1sum $(1) | sed -e 's| $(abspath $(BUILD))/| BUILD/|' -e 's| $(BUILD)/| BUILD/|' -e 's| $(CURDIR)/| |'; echo '$(2)'; \
    $(foreach name,$(4),echo '$(name)=$($(name))';) } > $@; \
  record=$(@:.stamp=.inputs.sha1); step=$(patsubst $(CURDIR)/%,%,$(@:.stamp=)); \
  if cmp -s $@ $$record && ls $(3) > /dev/null 2>&1; then touch -r $$record $@; \
  else \
    if [ ! -e $$record ]; then echo "$$step: no complete run"; \
    elif cmp -s $@ $$record; then echo "$$step: results missing"; \
    else echo "$$step: changed $$(diff $$record $@ | sed -n 's/^[<>] \([0-9a-f]\{40\}  \)\{0,1\}//p' | sort -u | tr '\n' ' ')"; fi; \
    $(if $(DRY_RUN),,rm -f $$record;) \
  fi

# A tool enters a stamp by the version that it prints, and the stock flow and the PDK by a checksum of
# their content. Each is worked out once a make call, at its first use.
# $(1) variable, $(2) value
remember = $(eval $(1) := $(2))$($(1))

# A folder's checksum is kept in the build folder under its listing with sizes and dates, so that its files
# are read again only after one of them changes. An edit that keeps both size and date is not seen.
# $(1) folder, $(2) entries in it
content_sum = $(shell cd $(1) && export LC_ALL=C && sums=$(abspath $(BUILD))/content_sums && \
  key=$$({ pwd -P; find -L $(2) -type f -printf '%p %s %T@\n' | sort; } | sha1sum | cut -c1-40) && \
  if [ ! -s $$sums/$$key ]; then \
    mkdir -p $$sums && find -L $(2) -type f -print0 | sort -z | xargs -0 sha1sum | sha1sum | cut -c1-40 > $$sums/$$key.$$$$ && \
    mv $$sums/$$key.$$$$ $$sums/$$key; \
  fi && cat $$sums/$$key)

# stock flow and PDK
FLOW_SCRIPTS = $(call remember,FLOW_SCRIPTS,$(call content_sum,$(FLOW_HOME),Makefile scripts util))
GDS_MERGE_VERSION = $(call remember,GDS_MERGE_VERSION,$(shell klayout -v))
PDK = $(call remember,PDK,$(call content_sum,$(PLATFORM_DIR),.))
PDK_LIBRARIES = $(call remember,PDK_LIBRARIES,$(call content_sum,$(PLATFORM_DIR),lib lef))

FORCE:

all: rtl sim

# lint of every unit, with the kit's clock-gate cell
rtl:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN \
	  --top-module perak_txc rtl/lint.vlt $(CELL_MODELS) $(RTL_FILES) 2>&1 | tee $(BUILD)/lint/perak_txc.log
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN \
	  --top-module txc_tile rtl/lint.vlt $(CELL_MODELS) $(RTL_FILES) 2>&1 | tee $(BUILD)/lint/txc_tile.log

# second revision: the patches of eco/ are applied to a copy of the sources
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := $(BUILD)/eco/src

-include tb/sim.mk
-include tests/lockstep.mk
-include tests/period.mk
-include tools/sim.mk
-include tools/flow.mk
-include flow/flow.mk
-include model/murphi/murphi.mk
-include tools/checks.mk
-include signoff/checks.mk

clean:
	rm -rf $(BUILD)/*

# continuous integration: each step is counted, and every step runs even after a failure
CI_STEPS ?= ci-function ci-tests ci-flow ci-equivalence ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "=== $$step passed"; \
	  else failed=$$((failed+1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# function checks of both levels; mutants and coverage since the bench passed
CI_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

ci-function:
	signoff run signoff/txc_tile.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_txc_tile
	signoff run signoff/perak_txc.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_perak_txc

ECO_COPIED := $(sort $(shell find rtl tb model -type f))

$(ECO_SRC).stamp: FORCE
	+@$(call stage_stamp,$(ECO_PATCHES) $(ECO_COPIED),,$(addprefix $(ECO_SRC)/,$(ECO_COPIED)))

$(ECO_SRC).inputs.sha1: $(ECO_SRC).stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@

# design descriptions of the second revision, with the patched sources
ECO_DESIGNS := $(BUILD)/eco/designs/txc_tile.json $(BUILD)/eco/designs/perak_txc.json

$(ECO_DESIGNS:.json=.stamp): $(BUILD)/eco/designs/%.stamp: $(ECO_SRC).inputs.sha1 FORCE
	+@$(call stage_stamp,designs/$*.json signoff/eco_design.py,ECO_SRC=$(ECO_SRC),$(@:.stamp=.json))

$(ECO_DESIGNS:.json=.inputs.sha1): $(BUILD)/eco/designs/%.inputs.sha1: $(BUILD)/eco/designs/%.stamp
	python3 signoff/eco_design.py $* $(ECO_SRC) $(@:.inputs.sha1=.json)
	cp $< $@

eco-designs: $(ECO_DESIGNS:.json=.inputs.sha1)

# directed tests of the review cases and the period changes, outside the sign-off bench, and the four-state
# check of both revisions
ci-tests: test-review test-period sim-xcheck sim-xcheck-eco sim-xcheck-selftest

# sign-off of both levels and both revisions from the layouts, with the project's own checks
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = signoff run signoff/$(1).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

# The base and second-revision runs are two streams that make -j2 runs side by side; the layouts before
# them and the checks after them run one step at a time.
signoff-layouts:
	$(MAKE) -j1 --no-print-directory handoff
	$(MAKE) -j1 --no-print-directory handoff-eco eco-designs

signoff-base: signoff-layouts
	$(call SIGNOFF_RUN,txc_tile)
	$(call SIGNOFF_RUN,perak_txc)

signoff-eco: signoff-layouts
	$(call SIGNOFF_RUN,txc_tile-eco)
	$(call SIGNOFF_RUN,perak_txc-eco)

# The four-state check needs no layout, so it runs first and a failure stops the sign-off before the layouts.
signoff: sim-xcheck sim-xcheck-eco signoff-base signoff-eco
	$(MAKE) -j1 --no-print-directory checks LEVEL=txc_tile
	$(MAKE) -j1 --no-print-directory checks LEVEL=perak_txc
	$(MAKE) -j1 --no-print-directory check-ir-top
	$(MAKE) -j1 --no-print-directory checks LEVEL=txc_tile REVISION=eco
	$(MAKE) -j1 --no-print-directory checks LEVEL=perak_txc REVISION=eco
	$(MAKE) -j1 --no-print-directory check-ir-top REVISION=eco
	$(MAKE) -j1 --no-print-directory check-eco
	$(MAKE) -j1 --no-print-directory check-clock-insertion LEVEL=perak_txc
	$(MAKE) -j1 --no-print-directory check-clock-insertion LEVEL=perak_txc REVISION=eco
	$(MAKE) -j1 --no-print-directory power-breakdown LEVEL=perak_txc
	$(MAKE) -j1 --no-print-directory power-breakdown LEVEL=perak_txc REVISION=eco
	$(MAKE) -j1 --no-print-directory check-lane-bus LEVEL=perak_txc
	$(MAKE) -j1 --no-print-directory check-lane-bus LEVEL=perak_txc REVISION=eco

synth: synth-tile synth-top
place: place-tile place-top

# small layout pictures for the documents, made from the final layouts by make images
doc-images: images
	convert $(BUILD)/perak_txc/final.png -resize 900x doc/images/perak_txc.png
	convert $(BUILD)/txc_tile/final.png -resize 600x doc/images/txc_tile.png
