# synthesis (gatesyn), place and route (laypnr under OpenROAD-flow-scripts) and equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
NUM_CORES ?= 4
SEARCH_OFFSETS ?=

DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* CKINVDC*
RTL_FILES ?= rtl/txc_pkg.sv $(sort $(filter-out rtl/txc_pkg.sv,$(wildcard rtl/*.sv rtl/sram/*.sv)))

.PHONY: synth-tile synth-top floorplan-tile place-tile cts-tile route-tile finish-tile views-tile \
  floorplan-top place-top cts-top spine-top route-top finish-top views-top handoff \
  ci-flow ci-equivalence equivalence-tile

# Every step below has a stamp of what it reads and runs only when that changes (stage_stamp in the
# Makefile). The stock flow's own targets compare dates, so each layout stage calls its do- targets,
# which run the flow's steps without looking at any date.

# tool versions and PDK in the stamps
SYNTHESIS_VERSION = $(call remember,SYNTHESIS_VERSION,$(shell $(GATESYN) --version))
ROUTER_VERSION = $(call remember,ROUTER_VERSION,$(shell $(LAYPNR) --version))
SYNTHESIS_INSTALLED := SYNTHESIS_VERSION PDK_LIBRARIES
LAYOUT_INSTALLED := ROUTER_VERSION FLOW_SCRIPTS PDK
FINISH_INSTALLED := $(LAYOUT_INSTALLED) GDS_MERGE_VERSION
DEF_INSTALLED := ROUTER_VERSION FLOW_SCRIPTS

# synthesis
TILE_SYNTH := $(BUILD)/txc_tile/synth
TOP_SYNTH := $(BUILD)/perak_txc/synth
TILE_SDC := constraints/txc_tile.func.sdc
TOP_SDC := constraints/perak_txc.func.sdc
TILE_LAYOUT_SDC := constraints/txc_tile.layout.sdc
TOP_LAYOUT_SDC := constraints/perak_txc.layout.sdc
TILE_PARAMETERS := $(if $(SEARCH_OFFSETS),SEARCH_OFFSETS=$(SEARCH_OFFSETS))

$(TILE_SYNTH).stamp: FORCE
	+@$(call stage_stamp,$(RTL_FILES) $(TILE_SDC) tools/synth.tcl,$(TILE_PARAMETERS),$(TILE_SYNTH)/txc_tile.v,$(SYNTHESIS_INSTALLED))

$(TILE_SYNTH).inputs.sha1: $(TILE_SYNTH).stamp
	mkdir -p $(TILE_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth.tcl txc_tile $(TILE_SYNTH) \
	  $(TILE_SDC) $(TILE_PARAMETERS) -- $(RTL_FILES) 2>&1 | tee $(TILE_SYNTH)/synth.log
	cp $< $@

# The top reads the tile's timing model where one has been built.
TOP_SYNTH_TILE_LIB := $(BUILD)/txc_tile/views/txc_tile_slow.lib

$(TOP_SYNTH).stamp: FORCE
	+@$(call stage_stamp,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl $$(ls $(TOP_SYNTH_TILE_LIB) 2> /dev/null),, \
	  $(TOP_SYNTH)/perak_txc.v,$(SYNTHESIS_INSTALLED))

$(TOP_SYNTH).inputs.sha1: $(TOP_SYNTH).stamp
	mkdir -p $(TOP_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) TILE_LIB=$(TOP_SYNTH_TILE_LIB) \
	  $(GATESYN) tools/synth.tcl perak_txc $(TOP_SYNTH) $(TOP_SDC) -- $(RTL_FILES) 2>&1 | tee $(TOP_SYNTH)/synth.log
	cp $< $@

$(TOP_SYNTH)/perak_txc.v: $(TOP_SYNTH).inputs.sha1 ;

synth-tile: $(TILE_SYNTH).inputs.sha1
synth-top: $(TOP_SYNTH).inputs.sha1

# timing of a saved stage by the project's constraints, each corner in its own session
# $(1) stage, $(2) flow call, $(3) SDC files
report_stage = for sdc in $(3); do \
  for corner in slow fast; do \
    $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl STAGE_ODB=$(1).odb REPORT_SDC=$(CURDIR)/$$sdc CORNERS=$$corner \
      RUN_LOG_NAME_STEM=$(1)_report_$$(basename $$sdc .sdc | cut -d. -f2)_$$corner || exit 1; \
  done; \
done

# Routed repair and its closing check, on wires extracted as sign-off extracts them (OpenROAD's extraction
# from the DEF, flow/common/extract_routed.tcl). The router's own extraction timed the top's clock 9 ps early
# and its decoder inputs 4 ps optimistic against sign-off's, on the release build of 1.1.
# The repair sessions in $(3) run first, one corner each. Then each round extracts the final wires and times
# both corners; a corner that misses a closing margin is repaired again, and the stage stops after
# CLOSING_ROUNDS rounds of repair.
# $(1) flow call, $(2) results folder, $(3) first repair sessions
OPENROAD_EXTRACT := $(shell command -v openroad)
CLOSING_ROUNDS := 3
ROUTED_HOLD_ARGS := -hold_missed_only
routed_closing = set -e; reports=$$(dirname $(2) | sed 's|/results/|/reports/|')/$$(basename $(2)); \
  extract() { $(1) run OPENROAD_EXE=$(OPENROAD_EXTRACT) RUN_SCRIPT=$(CURDIR)/flow/common/extract_routed.tcl \
    EXTRACT_DEF=$(2)/5_2_route.def EXTRACT_SPEF=$(2)/5_2_route.spef RUN_LOG_NAME_STEM=5_2_extract_$$1 > /dev/null; }; \
  ODB_FILE=$(2)/5_2_route.odb DEF_FILE=$(2)/5_2_route.def $(LAYPNR) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl > /dev/null; \
  sessions="$(3)"; round=0; \
  while true; do \
    for session in $$sessions; do \
      extract $$session; \
      corners=$${session\#*_}; [ $$corners != both ] || corners="slow fast"; \
      $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/routed_repair.tcl CORNERS="$$corners" ROUTED_SPEF=$(2)/5_2_route.spef \
        ROUTED_HOLD_ARGS='$(ROUTED_HOLD_ARGS)' RUN_LOG_NAME_STEM=5_2_repair_$$session > /dev/null; \
    done; \
    round=$$((round + 1)); extract closing_$$round; missed=""; \
    for corner in slow fast; do \
      rm -f $$reports/5_2_closing_$$corner.verdict; \
      $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/closing.tcl CORNERS=$$corner ROUTED_SPEF=$(2)/5_2_route.spef \
        RUN_LOG_NAME_STEM=5_2_closing_$${round}_$$corner > /dev/null; \
      echo "closing round $$round: $$(cat $$reports/5_2_closing_$$corner.verdict)"; \
      cp $$reports/5_2_closing_$$corner.rpt $$reports/5_2_closing_$${round}_$$corner.rpt; \
      missed="$$missed $$(sed -n 's/.* missed //p' $$reports/5_2_closing_$$corner.verdict)"; \
    done; \
    sessions="$$(case "$$missed" in *setup*) echo c$${round}_slow;; esac) $$(case "$$missed" in *hold*) echo c$${round}_both;; esac)"; \
    [ -n "$${sessions// }" ] || break; \
    [ $$round -le $(CLOSING_ROUNDS) ] || { echo "closing: margins missed after $(CLOSING_ROUNDS) rounds of repair"; exit 1; }; \
  done

# the final layout's wires for its reports and views, extracted as above
extract_final = $(1) run OPENROAD_EXE=$(OPENROAD_EXTRACT) RUN_SCRIPT=$(CURDIR)/flow/common/extract_routed.tcl \
  EXTRACT_DEF=$(2)/6_final.def EXTRACT_SPEF=$(2)/6_final.spef RUN_LOG_NAME_STEM=6_extract > /dev/null

# hooks that each layout stage reads besides its level's config.mk, and the settings of every stage
FLOORPLAN_FLOW := flow/common/scan.tcl flow/common/pins.tcl flow/common/scan_swap.tcl
GLOBAL_PLACE_FLOW := flow/common/scan.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl
PLACE_FLOW := flow/common/place_repair.tcl
# Each level's stages list only that level's own layout constraints, so that a change to one level's
# constraints restarts none of the other's stages.
TILE_CTS_FLOW := flow/common/post_cts.tcl flow/common/constraints.tcl $(TILE_LAYOUT_SDC)
TOP_CTS_FLOW := flow/common/post_cts.tcl flow/common/constraints.tcl $(TOP_LAYOUT_SDC)
TILE_GLOBAL_ROUTE_FLOW := flow/common/constraints.tcl $(TILE_LAYOUT_SDC) flow/common/power_recovery.tcl
TOP_GLOBAL_ROUTE_FLOW := flow/common/constraints.tcl $(TOP_LAYOUT_SDC) flow/perak_txc/pre_global_route.tcl
CLOSING_FLOW := flow/common/routed_repair.tcl flow/common/hold_flops.tcl flow/common/port_drivers.tcl flow/common/closing.tcl flow/common/extract_routed.tcl
ROUTE_FLOW := flow/common/post_route.tcl flow/common/constraints.tcl $(TILE_LAYOUT_SDC) $(CLOSING_FLOW)
TOP_ROUTE_FLOW := flow/common/constraints.tcl $(TOP_LAYOUT_SDC) $(CLOSING_FLOW)
LAYOUT_SETTINGS := DONT_USE_CELLS=$(DONT_USE)

# tile layout
TILE_WORK := $(abspath $(BUILD))/txc_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/txc_tile/base
TILE_CONFIG := flow/txc_tile/config.mk
ORFS_TILE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) TILE_BUILD=$(TILE_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

$(TILE_RESULTS)/netlist.stamp: $(TILE_SYNTH).inputs.sha1 FORCE
	+@$(call stage_stamp,$(TILE_SYNTH)/txc_tile.v $(TILE_SDC) $(TILE_LAYOUT_SDC),,$(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc)

$(TILE_RESULTS)/netlist.inputs.sha1: $(TILE_RESULTS)/netlist.stamp
	cat $(TILE_SDC) $(TILE_LAYOUT_SDC) > $(TILE_RESULTS)/1_2_yosys.sdc
	cp $(TILE_SYNTH)/txc_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $< $@

$(TILE_RESULTS)/floorplan.stamp: $(TILE_RESULTS)/netlist.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc) $(TILE_CONFIG) \
	  flow/txc_tile/pins.tcl flow/txc_tile/macros.tcl flow/txc_tile/pdn.tcl $(FLOORPLAN_FLOW),$(LAYOUT_SETTINGS), \
	  $(addprefix $(TILE_RESULTS)/,2_floorplan.odb 2_floorplan.sdc),$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/floorplan.inputs.sha1: $(TILE_RESULTS)/floorplan.stamp
	$(ORFS_TILE) do-1_synth do-floorplan
	cp $< $@

$(TILE_RESULTS)/global_place.stamp: $(TILE_RESULTS)/floorplan.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) $(TILE_CONFIG) \
	  $(GLOBAL_PLACE_FLOW) flow/txc_tile/spares.tcl,$(LAYOUT_SETTINGS),$(TILE_RESULTS)/3_3_place_gp.odb,$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/global_place.inputs.sha1: $(TILE_RESULTS)/global_place.stamp
	$(ORFS_TILE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(TILE_RESULTS)/place.stamp: $(TILE_RESULTS)/global_place.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_RESULTS)/,3_3_place_gp.odb 2_floorplan.sdc) $(TILE_CONFIG) \
	  $(PLACE_FLOW),$(LAYOUT_SETTINGS),$(addprefix $(TILE_RESULTS)/,3_place.odb 3_place.sdc),$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/place.inputs.sha1: $(TILE_RESULTS)/place.stamp
	$(ORFS_TILE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

$(TILE_RESULTS)/cts.stamp: $(TILE_RESULTS)/place.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_RESULTS)/,3_place.odb 3_place.sdc) $(TILE_CONFIG) $(TILE_SDC) \
	  $(TILE_CTS_FLOW),$(LAYOUT_SETTINGS),$(addprefix $(TILE_RESULTS)/,4_cts.odb 4_cts.sdc),$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/cts.inputs.sha1: $(TILE_RESULTS)/cts.stamp
	$(ORFS_TILE) do-cts
	cp $< $@

$(TILE_RESULTS)/global_route.stamp: $(TILE_RESULTS)/cts.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_RESULTS)/,4_cts.odb 4_cts.sdc) $(TILE_CONFIG) $(TILE_SDC) \
	  $(TILE_GLOBAL_ROUTE_FLOW),$(LAYOUT_SETTINGS),$(addprefix $(TILE_RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide),$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/global_route.inputs.sha1: $(TILE_RESULTS)/global_route.stamp
	$(ORFS_TILE) do-5_1_grt
	cp $< $@

# The tile's hold sessions may swap a lane select register below the hold margin to a stronger scan flop
# as well (flow/common/hold_flops.tcl): the register's mux takes every lane's bus pin, so a delay at its
# input that mends one pin's hold takes the setup of another's.
TILE_HOLD_FLOPS := HOLD_FLOP_CELL=SDFHx4_ASAP7_75t_R HOLD_FLOP_FROM=SDFHx1_ASAP7_75t_R,SDFHx2_ASAP7_75t_R,SDFHx3_ASAP7_75t_R

$(TILE_RESULTS)/route.stamp: $(TILE_RESULTS)/global_route.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide) $(TILE_CONFIG) $(TILE_SDC) \
	  $(ROUTE_FLOW),$(LAYOUT_SETTINGS) ROUTED_HOLD_ARGS=$(ROUTED_HOLD_ARGS) $(TILE_HOLD_FLOPS) CLOSING_ROUNDS=$(CLOSING_ROUNDS), \
	  $(addprefix $(TILE_RESULTS)/,5_route.odb 5_route.sdc 5_2_route.spef),$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/route.inputs.sha1: $(TILE_RESULTS)/route.stamp
	$(ORFS_TILE) do-5_2_route
	$(call routed_closing,$(ORFS_TILE) $(TILE_HOLD_FLOPS),$(TILE_RESULTS),)
	$(ORFS_TILE) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# The stock finish merges the GDS again at every call, and the new file differs from the last one even for
# the same layout. Sign-off judges each level's GDS and finds the tile's in the top's by content, so the
# top's finish reads the tile's GDS.
TILE_FINAL := $(addprefix $(TILE_RESULTS)/6_final.,odb def v spef sdc gds)

$(TILE_RESULTS)/finish.stamp: $(TILE_RESULTS)/route.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_RESULTS)/,5_route.odb 5_route.sdc) $(TILE_CONFIG),$(LAYOUT_SETTINGS), \
	  $(TILE_FINAL) $(TILE_WORK)/final.def $(TILE_WORK)/final.gds,$(FINISH_INSTALLED))

$(TILE_RESULTS)/finish.inputs.sha1: $(TILE_RESULTS)/finish.stamp
	$(ORFS_TILE) do-finish do-gds
	$(call extract_final,$(ORFS_TILE),$(TILE_RESULTS))
	cp $(TILE_RESULTS)/6_final.def $(TILE_WORK)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/final.gds
	cp $< $@

# stage reports, started again by a new layout or a new report script
TILE_REPORT_READS := flow/common/report_stage.tcl flow/common/cell_counts.tcl $(TILE_SDC)

$(TILE_RESULTS)/place_reports.stamp: $(TILE_RESULTS)/place.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TILE_RESULTS)/3_place.odb $(TILE_REPORT_READS),,,$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/place_reports.inputs.sha1: $(TILE_RESULTS)/place_reports.stamp
	$(call report_stage,3_place,$(ORFS_TILE),$(TILE_SDC))
	cp $< $@

$(TILE_RESULTS)/cts_reports.stamp: $(TILE_RESULTS)/cts.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TILE_RESULTS)/4_cts.odb $(TILE_REPORT_READS),,,$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/cts_reports.inputs.sha1: $(TILE_RESULTS)/cts_reports.stamp
	$(call report_stage,4_cts,$(ORFS_TILE),$(TILE_SDC))
	cp $< $@

$(TILE_RESULTS)/route_reports.stamp: $(TILE_RESULTS)/route.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_2_route.spef $(TILE_REPORT_READS),,,$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/route_reports.inputs.sha1: $(TILE_RESULTS)/route_reports.stamp
	$(call report_stage,5_route,$(ORFS_TILE),$(TILE_SDC))
	cp $< $@

$(TILE_RESULTS)/finish_reports.stamp: $(TILE_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_REPORT_READS) constraints/txc_tile.shift.sdc,,,$(LAYOUT_INSTALLED))

$(TILE_RESULTS)/finish_reports.inputs.sha1: $(TILE_RESULTS)/finish_reports.stamp
	$(call report_stage,6_final,$(ORFS_TILE),$(TILE_SDC) constraints/txc_tile.shift.sdc)
	cp $< $@

floorplan-tile: $(TILE_RESULTS)/floorplan.inputs.sha1
place-tile: $(TILE_RESULTS)/place.inputs.sha1 $(TILE_RESULTS)/place_reports.inputs.sha1
cts-tile: place-tile $(TILE_RESULTS)/cts.inputs.sha1 $(TILE_RESULTS)/cts_reports.inputs.sha1
route-tile: cts-tile $(TILE_RESULTS)/route.inputs.sha1 $(TILE_RESULTS)/route_reports.inputs.sha1
finish-tile: route-tile $(TILE_RESULTS)/finish.inputs.sha1 $(TILE_RESULTS)/finish_reports.inputs.sha1

# hand-off views from the final layout, each corner's timing model in its own session
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/txc_tile,.lef _slow.lib _fast.lib _typical.lib)

$(TILE_VIEWS).stamp: $(TILE_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_RESULTS)/6_final.,odb gds v spef) $(TILE_CONFIG) flow/common/views.tcl \
	  $(TILE_SDC) constraints/txc_tile.shift.sdc,,$(TILE_VIEW_FILES) $(addprefix $(TILE_VIEWS)/txc_tile.,gds v spef),$(LAYOUT_INSTALLED))

$(TILE_VIEWS).inputs.sha1: $(TILE_VIEWS).stamp
	for corner in typical fast slow; do \
	  $(ORFS_TILE) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEW_STAGE=6_final VIEW_SDC=$(CURDIR)/$(TILE_SDC) VIEWS_DIR=$(TILE_VIEWS) || exit 1; \
	done
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/txc_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/txc_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/txc_tile.spef
	cp $(TILE_SDC) constraints/txc_tile.shift.sdc $(TILE_VIEWS)/
	cp $< $@

views-tile: finish-tile $(TILE_VIEWS).inputs.sha1

# top layout, with the tile's views
TOP_WORK := $(abspath $(BUILD))/perak_txc
TOP_RESULTS := $(TOP_WORK)/results/asap7/perak_txc/base
TOP_CONFIG := flow/perak_txc/config.mk
# The tree builder spends skew on timing unless it is bounded. Port registers must stay within 47 ps
# (5% of the period) of the mean arrival, and a top tree left free spread over 213 ps.
TOP_CTS_ARGS := -max_skew 40
ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TOP_BUILD=$(TOP_WORK) TILE_VIEWS=$(TILE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' CTS_ARGS='$(TOP_CTS_ARGS)' \
  PRE_FLOORPLAN_TCL=$(CURDIR)/tools/layout_settings.tcl

# The tile's views come first, so that the top's synthesis reads their timing model.
# The top is placed against the specification's constraints alone; its layout's own constraints (the
# top's shares of the lane bus and the advance flags) come in from the clock tree on
# (flow/common/constraints.tcl). Placed against the lane bus share, the top's decoder capture registers
# moved, and the decoder inputs' hold fell to +0.9 ps at the fast corner (scratch build t14), where the
# routed repair could not mend it without taking setup below its margin.
$(TOP_RESULTS)/netlist.stamp: $(TILE_VIEWS).inputs.sha1 $(TOP_SYNTH).inputs.sha1 FORCE
	+@$(call stage_stamp,$(TOP_SYNTH)/perak_txc.v $(TOP_SDC),,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc)

$(TOP_RESULTS)/netlist.inputs.sha1: $(TOP_RESULTS)/netlist.stamp
	cat $(TOP_SDC) > $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_SYNTH)/perak_txc.v $(TOP_RESULTS)/1_2_yosys.v
	cp $< $@

# Every top stage times the tiles through their timing models, so each one reads them.
$(TOP_RESULTS)/floorplan.stamp: $(TOP_RESULTS)/netlist.inputs.sha1 $(TILE_VIEWS).inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc) $(TOP_CONFIG) $(TILE_VIEW_FILES) \
	  flow/perak_txc/pins.tcl flow/perak_txc/revision_ties.tcl flow/perak_txc/tiles.tcl flow/perak_txc/tile_sites.tcl \
	  flow/perak_txc/pdn.tcl \
	  tools/layout_settings.tcl $(FLOORPLAN_FLOW),$(LAYOUT_SETTINGS), \
	  $(addprefix $(TOP_RESULTS)/,2_floorplan.odb 2_floorplan.sdc),$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/floorplan.inputs.sha1: $(TOP_RESULTS)/floorplan.stamp
	$(ORFS_TOP) do-1_synth do-floorplan
	cp $< $@

$(TOP_RESULTS)/global_place.stamp: $(TOP_RESULTS)/floorplan.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) $(TOP_CONFIG) $(TILE_VIEW_FILES) \
	  $(GLOBAL_PLACE_FLOW) flow/perak_txc/spares.tcl,$(LAYOUT_SETTINGS),$(TOP_RESULTS)/3_3_place_gp.odb,$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/global_place.inputs.sha1: $(TOP_RESULTS)/global_place.stamp
	$(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(TOP_RESULTS)/place.stamp: $(TOP_RESULTS)/global_place.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_RESULTS)/,3_3_place_gp.odb 2_floorplan.sdc) $(TOP_CONFIG) $(TILE_VIEW_FILES) \
	  $(PLACE_FLOW),$(LAYOUT_SETTINGS),$(addprefix $(TOP_RESULTS)/,3_place.odb 3_place.sdc),$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/place.inputs.sha1: $(TOP_RESULTS)/place.stamp
	$(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

$(TOP_RESULTS)/cts.stamp: $(TOP_RESULTS)/place.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_RESULTS)/,3_place.odb 3_place.sdc) $(TOP_CONFIG) $(TILE_VIEW_FILES) $(TOP_SDC) \
	  $(TOP_CTS_FLOW),$(LAYOUT_SETTINGS) CTS_ARGS=$(TOP_CTS_ARGS),$(addprefix $(TOP_RESULTS)/,4_cts.odb 4_cts.sdc),$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/cts.inputs.sha1: $(TOP_RESULTS)/cts.stamp
	$(ORFS_TOP) do-cts
	cp $< $@

# The spine's track use comes from a first global route of its own, which may overflow.
spine-top: cts-top
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/perak_txc/spine_report.tcl RUN_LOG_NAME_STEM=5_spine

$(TOP_RESULTS)/global_route.stamp: $(TOP_RESULTS)/cts.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_RESULTS)/,4_cts.odb 4_cts.sdc) $(TOP_CONFIG) $(TILE_VIEW_FILES) $(TOP_SDC) \
	  $(TOP_GLOBAL_ROUTE_FLOW),$(LAYOUT_SETTINGS),$(addprefix $(TOP_RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide),$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/global_route.inputs.sha1: $(TOP_RESULTS)/global_route.stamp
	$(ORFS_TOP) do-5_1_grt
	cp $< $@

# The top's routed repair runs outside the router's session, one corner a session, slow and fast
# twice and then slow again, before the closing check.
ROUTED_SESSIONS := 1_slow 1_both 2_slow 2_both
# Its sessions with both corners, which repair hold alone, read the specification's constraints only
# (flow/common/routed_repair.tcl): the shares in the layout's own constraints are for setup.
TOP_HOLD_SESSION_SDC := func
# In those sessions, registers below the hold margin may take a stronger scan flop (flow/common/hold_flops.tcl).
TOP_HOLD_FLOPS := HOLD_FLOP_CELL=SDFHx4_ASAP7_75t_R HOLD_FLOP_FROM=SDFHx1_ASAP7_75t_R,SDFHx2_ASAP7_75t_R,SDFHx3_ASAP7_75t_R

$(TOP_RESULTS)/route.stamp: $(TOP_RESULTS)/global_route.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide) $(TOP_CONFIG) $(TILE_VIEW_FILES) \
	  $(TOP_SDC) $(TOP_ROUTE_FLOW),$(LAYOUT_SETTINGS) ROUTED_HOLD_ARGS=$(ROUTED_HOLD_ARGS) ROUTED_SESSIONS=$(ROUTED_SESSIONS) \
	  HOLD_SESSION_SDC=$(TOP_HOLD_SESSION_SDC) $(TOP_HOLD_FLOPS) CLOSING_ROUNDS=$(CLOSING_ROUNDS),$(addprefix $(TOP_RESULTS)/,5_route.odb 5_route.sdc 5_2_route.spef),$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/route.inputs.sha1: $(TOP_RESULTS)/route.stamp
	$(ORFS_TOP) do-5_2_route
	$(call routed_closing,$(ORFS_TOP) HOLD_SESSION_SDC=$(TOP_HOLD_SESSION_SDC) $(TOP_HOLD_FLOPS),$(TOP_RESULTS),$(ROUTED_SESSIONS))
	$(ORFS_TOP) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

TOP_FINAL := $(addprefix $(TOP_RESULTS)/6_final.,odb def v spef sdc gds)

$(TOP_RESULTS)/finish.stamp: $(TOP_RESULTS)/route.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_RESULTS)/,5_route.odb 5_route.sdc) $(TOP_CONFIG) $(TILE_VIEW_FILES) \
	  $(TILE_VIEWS)/txc_tile.gds,$(LAYOUT_SETTINGS),$(TOP_FINAL) $(TOP_WORK)/final.def $(TOP_WORK)/final.gds,$(FINISH_INSTALLED))

$(TOP_RESULTS)/finish.inputs.sha1: $(TOP_RESULTS)/finish.stamp
	$(ORFS_TOP) do-finish do-gds
	$(call extract_final,$(ORFS_TOP),$(TOP_RESULTS))
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	cp $< $@

# stage reports, and the failing endpoints by interface with the advance loop at the slow corner
TOP_REPORT_READS := flow/common/report_stage.tcl flow/common/cell_counts.tcl $(TOP_SDC) $(TILE_VIEW_FILES)
report_endpoints = $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/perak_txc/endpoint_report.tcl STAGE_ODB=$(1).odb \
  REPORT_SDC=$(CURDIR)/$(TOP_SDC) CORNERS=slow RUN_LOG_NAME_STEM=$(1)_endpoints

$(TOP_RESULTS)/place_reports.stamp: $(TOP_RESULTS)/place.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TOP_RESULTS)/3_place.odb $(TOP_REPORT_READS) flow/perak_txc/endpoint_report.tcl,,,$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/place_reports.inputs.sha1: $(TOP_RESULTS)/place_reports.stamp
	$(call report_stage,3_place,$(ORFS_TOP),$(TOP_SDC))
	$(call report_endpoints,3_place)
	cp $< $@

$(TOP_RESULTS)/cts_reports.stamp: $(TOP_RESULTS)/cts.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_REPORT_READS) flow/perak_txc/endpoint_report.tcl,,,$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/cts_reports.inputs.sha1: $(TOP_RESULTS)/cts_reports.stamp
	$(call report_stage,4_cts,$(ORFS_TOP),$(TOP_SDC))
	$(call report_endpoints,4_cts)
	cp $< $@

$(TOP_RESULTS)/route_reports.stamp: $(TOP_RESULTS)/route.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_2_route.spef $(TOP_REPORT_READS) flow/perak_txc/endpoint_report.tcl,,,$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/route_reports.inputs.sha1: $(TOP_RESULTS)/route_reports.stamp
	$(call report_stage,5_route,$(ORFS_TOP),$(TOP_SDC))
	$(call report_endpoints,5_route)
	cp $< $@

$(TOP_RESULTS)/finish_reports.stamp: $(TOP_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_REPORT_READS) constraints/perak_txc.shift.sdc,,,$(LAYOUT_INSTALLED))

$(TOP_RESULTS)/finish_reports.inputs.sha1: $(TOP_RESULTS)/finish_reports.stamp
	$(call report_stage,6_final,$(ORFS_TOP),$(TOP_SDC) constraints/perak_txc.shift.sdc)
	cp $< $@

floorplan-top: $(TOP_RESULTS)/floorplan.inputs.sha1
place-top: $(TOP_RESULTS)/place.inputs.sha1 $(TOP_RESULTS)/place_reports.inputs.sha1
cts-top: place-top $(TOP_RESULTS)/cts.inputs.sha1 $(TOP_RESULTS)/cts_reports.inputs.sha1
route-top: cts-top $(TOP_RESULTS)/route.inputs.sha1 $(TOP_RESULTS)/route_reports.inputs.sha1
finish-top: route-top $(TOP_RESULTS)/finish.inputs.sha1 $(TOP_RESULTS)/finish_reports.inputs.sha1

TOP_VIEWS := $(TOP_WORK)/views

$(TOP_VIEWS).stamp: $(TOP_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_RESULTS)/6_final.,odb gds v spef) $(TOP_CONFIG) $(TILE_VIEW_FILES) \
	  flow/common/views.tcl $(TOP_SDC) constraints/perak_txc.shift.sdc,, \
	  $(addprefix $(TOP_VIEWS)/perak_txc,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef),$(LAYOUT_INSTALLED))

$(TOP_VIEWS).inputs.sha1: $(TOP_VIEWS).stamp
	for corner in typical fast slow; do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEW_STAGE=6_final VIEW_SDC=$(CURDIR)/$(TOP_SDC) VIEWS_DIR=$(TOP_VIEWS) || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/perak_txc.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/perak_txc.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/perak_txc.spef
	cp $(TOP_SDC) constraints/perak_txc.shift.sdc $(TOP_VIEWS)/
	cp $< $@

views-top: finish-top $(TOP_VIEWS).inputs.sha1

handoff: views-tile views-top

# continuous integration: the tile through global placement, its checks and its equivalence
TILE_PLACED := $(BUILD)/txc_tile/placed

ci-flow: $(TILE_PLACED).inputs.sha1
	$(ORFS_TILE) run RUN_SCRIPT=$(CURDIR)/flow/common/placement_checks.tcl RUN_LOG_NAME_STEM=3_checks \
	  STAGE_ODB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc CHECK_SDC=$(CURDIR)/$(TILE_SDC)

$(TILE_PLACED).stamp: $(TILE_RESULTS)/global_place.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TILE_RESULTS)/3_3_place_gp.odb,,$(TILE_PLACED).def,$(DEF_INSTALLED))

$(TILE_PLACED).inputs.sha1: $(TILE_PLACED).stamp
	ODB_FILE=$(TILE_RESULTS)/3_3_place_gp.odb DEF_FILE=$(abspath $(TILE_PLACED).def) \
	  $(LAYPNR) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl
	cp $< $@

$(TILE_PLACED).def: $(TILE_PLACED).inputs.sha1 ;

TOP_PLACED := $(BUILD)/perak_txc/placed

$(TOP_PLACED).stamp: $(TOP_RESULTS)/place.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TOP_RESULTS)/3_place.odb,,$(TOP_PLACED).def,$(DEF_INSTALLED))

$(TOP_PLACED).inputs.sha1: $(TOP_PLACED).stamp
	ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(abspath $(TOP_PLACED).def) \
	  $(LAYPNR) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl
	cp $< $@

$(TOP_PLACED).def: $(TOP_PLACED).inputs.sha1 ;

# eqcheck refuses paths through links and inputs in its own folder.
TILE_EQ := $(realpath $(BUILD))/txc_tile/eqcheck
ci-equivalence equivalence-tile: $(TILE_RESULTS)/global_place.inputs.sha1
	rm -rf $(TILE_EQ) && mkdir -p $(TILE_EQ)/inputs
	ODB_FILE=$(TILE_RESULTS)/3_3_place_gp.odb VERILOG_FILE=$(TILE_EQ)/inputs/txc_tile.v REMOVE_PORTS=scan_out \
	  $(LAYPNR) -exit -no_splash tools/eqcheck_netlist.tcl
	$(GATESYN) ref --top txc_tile --blackbox fakeregfile_128x64 --remove-port scan_out \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  $(addprefix -G ,$(TILE_PARAMETERS)) -o $(TILE_EQ)/inputs/reference.v --findings $(TILE_EQ)/inputs/reference.findings $(RTL_FILES)
	cp -r $(realpath $(TILE_SYNTH))/stages $(TILE_EQ)/inputs/stages
	for stage in $(TILE_EQ)/inputs/stages/*.v; do cat $(TILE_EQ)/inputs/reference.v.boxes >> $$stage; done
	PLATFORM_DIR=$(PLATFORM_DIR) tclsh tools/eqcheck_job.tcl txc_tile $(TILE_EQ) > $(TILE_EQ)/job.yaml
	cd $(TILE_EQ) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log

# second revision: synthesis of the patched copy for the equivalence check, and the edit scripts on each
# level's routed database, written as the variant eco
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
TILE_ECO_SYNTH := $(BUILD)/eco/txc_tile/synth
TOP_ECO_SYNTH := $(BUILD)/eco/perak_txc/synth
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/txc_tile/eco
TILE_ECO_VIEWS := $(TILE_WORK)/eco_views
TILE_ECO_VIEW_FILES := $(addprefix $(TILE_ECO_VIEWS)/txc_tile,.lef _slow.lib _fast.lib _typical.lib)
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/perak_txc/eco
TOP_ECO_VIEWS := $(TOP_WORK)/eco_views

$(TILE_ECO_SYNTH).stamp: $(ECO_SRC).inputs.sha1 FORCE
	+@$(call stage_stamp,$(ECO_RTL_FILES) $(TILE_SDC) tools/synth.tcl,$(TILE_PARAMETERS), \
	  $(TILE_ECO_SYNTH)/txc_tile.v,$(SYNTHESIS_INSTALLED))

$(TILE_ECO_SYNTH).inputs.sha1: $(TILE_ECO_SYNTH).stamp
	mkdir -p $(TILE_ECO_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth.tcl txc_tile $(TILE_ECO_SYNTH) \
	  $(TILE_SDC) $(TILE_PARAMETERS) -- $(ECO_RTL_FILES) 2>&1 | tee $(TILE_ECO_SYNTH)/synth.log
	cp $< $@

$(TOP_ECO_SYNTH).stamp: $(ECO_SRC).inputs.sha1 $(TILE_ECO_VIEWS).inputs.sha1 FORCE
	+@$(call stage_stamp,$(ECO_RTL_FILES) $(TOP_SDC) tools/synth.tcl $(TILE_ECO_VIEWS)/txc_tile_slow.lib,, \
	  $(TOP_ECO_SYNTH)/perak_txc.v,$(SYNTHESIS_INSTALLED))

$(TOP_ECO_SYNTH).inputs.sha1: $(TOP_ECO_SYNTH).stamp
	mkdir -p $(TOP_ECO_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) TILE_LIB=$(TILE_ECO_VIEWS)/txc_tile_slow.lib \
	  $(GATESYN) tools/synth.tcl perak_txc $(TOP_ECO_SYNTH) $(TOP_SDC) -- $(ECO_RTL_FILES) 2>&1 | tee $(TOP_ECO_SYNTH)/synth.log
	cp $< $@

synth-tile-eco: $(TILE_ECO_SYNTH).inputs.sha1
synth-top-eco: $(TOP_ECO_SYNTH).inputs.sha1

# tile: edits, placement of the new cells and their routes on the signed-off layout, then the stock finish
ORFS_TILE_ECO = $(ORFS_TILE) FLOW_VARIANT=eco
ECO_EDIT_FLOW := flow/common/eco_edit.tcl flow/common/constraints.tcl

$(TILE_ECO_RESULTS)/edit.stamp: $(TILE_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/5_route.sdc $(TILE_CONFIG) $(TILE_SDC) \
	  flow/txc_tile/eco.tcl $(ECO_EDIT_FLOW),$(LAYOUT_SETTINGS), \
	  $(addprefix $(TILE_ECO_RESULTS)/,5_route.odb 5_route.sdc),$(LAYOUT_INSTALLED))

$(TILE_ECO_RESULTS)/edit.inputs.sha1: $(TILE_ECO_RESULTS)/edit.stamp
	cp $(TILE_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/5_route.sdc
	$(ORFS_TILE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/txc_tile/eco.tcl ECO_START=$(TILE_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=5_eco
	cp $< $@

$(TILE_ECO_RESULTS)/finish.stamp: $(TILE_ECO_RESULTS)/edit.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_ECO_RESULTS)/,5_route.odb 5_route.sdc) $(TILE_CONFIG),$(LAYOUT_SETTINGS), \
	  $(addprefix $(TILE_ECO_RESULTS)/6_final.,odb def v spef sdc gds) \
	  $(TILE_WORK)/eco_final.def $(TILE_WORK)/eco_final.gds,$(FINISH_INSTALLED))

$(TILE_ECO_RESULTS)/finish.inputs.sha1: $(TILE_ECO_RESULTS)/finish.stamp
	$(ORFS_TILE_ECO) do-finish do-gds
	$(call extract_final,$(ORFS_TILE_ECO),$(TILE_ECO_RESULTS))
	cp $(TILE_ECO_RESULTS)/6_final.def $(TILE_WORK)/eco_final.def
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_WORK)/eco_final.gds
	cp $< $@

$(TILE_ECO_RESULTS)/finish_reports.stamp: $(TILE_ECO_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.spef $(TILE_REPORT_READS) constraints/txc_tile.shift.sdc,,,$(LAYOUT_INSTALLED))

$(TILE_ECO_RESULTS)/finish_reports.inputs.sha1: $(TILE_ECO_RESULTS)/finish_reports.stamp
	$(call report_stage,6_final,$(ORFS_TILE_ECO),$(TILE_SDC) constraints/txc_tile.shift.sdc)
	cp $< $@

finish-tile-eco: $(TILE_ECO_RESULTS)/finish.inputs.sha1 $(TILE_ECO_RESULTS)/finish_reports.inputs.sha1

$(TILE_ECO_VIEWS).stamp: $(TILE_ECO_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TILE_ECO_RESULTS)/6_final.,odb gds v spef) $(TILE_CONFIG) flow/common/views.tcl \
	  $(TILE_SDC) constraints/txc_tile.shift.sdc,,$(TILE_ECO_VIEW_FILES) \
	  $(addprefix $(TILE_ECO_VIEWS)/txc_tile.,gds v spef),$(LAYOUT_INSTALLED))

$(TILE_ECO_VIEWS).inputs.sha1: $(TILE_ECO_VIEWS).stamp
	for corner in typical fast slow; do \
	  $(ORFS_TILE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEW_STAGE=6_final VIEW_SDC=$(CURDIR)/$(TILE_SDC) VIEWS_DIR=$(TILE_ECO_VIEWS) || exit 1; \
	done
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_VIEWS)/txc_tile.gds
	cp $(TILE_ECO_RESULTS)/6_final.v $(TILE_ECO_VIEWS)/txc_tile.v
	cp $(TILE_ECO_RESULTS)/6_final.spef $(TILE_ECO_VIEWS)/txc_tile.spef
	cp $(TILE_SDC) constraints/txc_tile.shift.sdc $(TILE_ECO_VIEWS)/
	cp $< $@

views-tile-eco: finish-tile-eco $(TILE_ECO_VIEWS).inputs.sha1

# top: the same on the top's layout, with the second revision's tile views
ORFS_TOP_ECO = $(ORFS_TOP) FLOW_VARIANT=eco TILE_VIEWS=$(TILE_ECO_VIEWS)

$(TOP_ECO_RESULTS)/edit.stamp: $(TOP_RESULTS)/finish.inputs.sha1 $(TILE_ECO_VIEWS).inputs.sha1 FORCE
	+@$(call stage_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(TOP_SDC) $(TILE_ECO_VIEW_FILES) \
	  flow/perak_txc/eco.tcl $(ECO_EDIT_FLOW),$(LAYOUT_SETTINGS), \
	  $(addprefix $(TOP_ECO_RESULTS)/,5_route.odb 5_route.sdc),$(LAYOUT_INSTALLED))

$(TOP_ECO_RESULTS)/edit.inputs.sha1: $(TOP_ECO_RESULTS)/edit.stamp
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(ORFS_TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/perak_txc/eco.tcl ECO_START=$(TOP_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=5_eco
	cp $< $@

$(TOP_ECO_RESULTS)/finish.stamp: $(TOP_ECO_RESULTS)/edit.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_ECO_RESULTS)/,5_route.odb 5_route.sdc) $(TOP_CONFIG) $(TILE_ECO_VIEW_FILES) \
	  $(TILE_ECO_VIEWS)/txc_tile.gds,$(LAYOUT_SETTINGS), \
	  $(addprefix $(TOP_ECO_RESULTS)/6_final.,odb def v spef sdc gds) \
	  $(TOP_WORK)/eco_final.def $(TOP_WORK)/eco_final.gds,$(FINISH_INSTALLED))

$(TOP_ECO_RESULTS)/finish.inputs.sha1: $(TOP_ECO_RESULTS)/finish.stamp
	$(ORFS_TOP_ECO) do-finish do-gds
	$(call extract_final,$(ORFS_TOP_ECO),$(TOP_ECO_RESULTS))
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_WORK)/eco_final.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_WORK)/eco_final.gds
	cp $< $@

$(TOP_ECO_RESULTS)/finish_reports.stamp: $(TOP_ECO_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef flow/common/report_stage.tcl flow/common/cell_counts.tcl $(TOP_SDC) $(TILE_ECO_VIEW_FILES) \
	  constraints/perak_txc.shift.sdc,,,$(LAYOUT_INSTALLED))

$(TOP_ECO_RESULTS)/finish_reports.inputs.sha1: $(TOP_ECO_RESULTS)/finish_reports.stamp
	$(call report_stage,6_final,$(ORFS_TOP_ECO),$(TOP_SDC) constraints/perak_txc.shift.sdc)
	cp $< $@

finish-top-eco: $(TOP_ECO_RESULTS)/finish.inputs.sha1 $(TOP_ECO_RESULTS)/finish_reports.inputs.sha1

$(TOP_ECO_VIEWS).stamp: $(TOP_ECO_RESULTS)/finish.inputs.sha1 FORCE
	+@$(call stage_stamp,$(addprefix $(TOP_ECO_RESULTS)/6_final.,odb gds v spef) $(TOP_CONFIG) $(TILE_ECO_VIEW_FILES) \
	  flow/common/views.tcl $(TOP_SDC) constraints/perak_txc.shift.sdc,, \
	  $(addprefix $(TOP_ECO_VIEWS)/perak_txc,.lef _slow.lib _fast.lib _typical.lib .gds .v .spef),$(LAYOUT_INSTALLED))

$(TOP_ECO_VIEWS).inputs.sha1: $(TOP_ECO_VIEWS).stamp
	for corner in typical fast slow; do \
	  $(ORFS_TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEW_STAGE=6_final VIEW_SDC=$(CURDIR)/$(TOP_SDC) VIEWS_DIR=$(TOP_ECO_VIEWS) || exit 1; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_VIEWS)/perak_txc.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_VIEWS)/perak_txc.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_VIEWS)/perak_txc.spef
	cp $(TOP_SDC) constraints/perak_txc.shift.sdc $(TOP_ECO_VIEWS)/
	cp $< $@

views-top-eco: finish-top-eco $(TOP_ECO_VIEWS).inputs.sha1

handoff-eco: views-tile-eco views-top-eco synth-tile-eco synth-top-eco

.PHONY: synth-tile-eco synth-top-eco finish-tile-eco views-tile-eco finish-top-eco views-top-eco handoff-eco

# worst endpoints of each level and corner by the router's extraction, the closing check's and sign-off's,
# for the run records (runs/endpoint_table.py); needs the level's sign-off run in SIGNOFF_DIR
ENDPOINT_DIR := $(BUILD)/endpoints
endpoint_slacks = $(1) run RUN_SCRIPT=$(CURDIR)/runs/endpoint_slacks.tcl CORNERS=$(3) SLACK_EXTRACTION=$(4) \
  SLACK_TABLE=$(abspath $(ENDPOINT_DIR))/$(2)_$(4)_$(3).tsv RUN_LOG_NAME_STEM=6_endpoints_$(4)_$(3) > /dev/null

endpoint-tables:
	mkdir -p $(ENDPOINT_DIR)
	for corner in slow fast; do \
	  for extraction in router closing; do \
	    $(call endpoint_slacks,$(ORFS_TILE),txc_tile,$${corner},$${extraction}) || exit 1; \
	    $(call endpoint_slacks,$(ORFS_TOP),perak_txc,$${corner},$${extraction}) || exit 1; \
	  done; \
	done
	for level in txc_tile perak_txc; do \
	  for corner in slow fast; do \
	    python3 runs/endpoint_table.py $$corner $(SIGNOFF_DIR)/$$level/timing/func/$$([ $$corner = slow ] && echo SS || echo FF)/sta.tsv \
	      "Router=$(ENDPOINT_DIR)/$${level}_router_$$corner.tsv" "Closing=$(ENDPOINT_DIR)/$${level}_closing_$$corner.tsv" \
	      > $(ENDPOINT_DIR)/$${level}_$$corner.rst || exit 1; \
	  done; \
	done

.PHONY: endpoint-tables
