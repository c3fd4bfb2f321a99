include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
TILE := $(BUILD)/cpr_tile
TOP := $(BUILD)/cpr

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/cpr_tile.json)
TOP_RTL := $(call design_files,designs/cpr.json)
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/cpr.json)
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

PHONY_SIM := sim-cdc sim-bound
.PHONY: all $(PHONY_SIM) synth-tile floorplan-tile place-tile cts-tile route-tile final-tile gds-tile views-tile tile synth-top early-tile early-top lint sim clean-tile FORCE
all: place-tile synth-top

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes, not their dates, because the build
# folder is kept between checkouts. Each stamp holds the hashes of its inputs and the tools' versions.
define content_stamp
$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$$(TOOL_VERSIONS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# OPEN TOOLS
PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
tile_setting = $(shell echo 'source flow/tile/config.tcl; puts [set $(1)]' | tclsh)
stage_hooks = $(wildcard $(addprefix $(FLOW_HOOKS)/,$(addsuffix .tcl,$(1))))

# TILE SYNTHESIS
TILE_SYNTH_INPUTS := $(TILE_RTL) constraints/cpr_tile_func.sdc tools/synth.tcl
$(eval $(call content_stamp,$(TILE)/synth,$(TILE_SYNTH_INPUTS)))
$(TILE)/synth/cpr_tile.v: $(TILE)/synth/inputs.sha256
	$(SYNTH_RUN) cpr_tile $@ constraints/cpr_tile_func.sdc $(TILE_RTL) > $(@D)/synth.log 2>&1
synth-tile: $(TILE)/synth/cpr_tile.v

# TILE FLOORPLAN
TILE_FLOORPLAN_INPUTS := $(TILE)/synth/cpr_tile.v constraints/cpr_tile_func.sdc flow/tile/config.tcl flow/tile/floorplan.tcl flow/tile/scan.tcl
$(eval $(call content_stamp,$(TILE)/floorplan,$(TILE_FLOORPLAN_INPUTS)))
$(TILE)/floorplan/cpr_tile.odb: $(TILE)/floorplan/inputs.sha256
	$(PNR_RUN) flow/tile/floorplan.tcl > $(@D)/floorplan.log 2>&1
floorplan-tile: $(TILE)/floorplan/cpr_tile.odb

# TILE PLACEMENT
TILE_PLACE_INPUTS := $(TILE)/floorplan/cpr_tile.odb constraints/cpr_tile_func.sdc flow/tile/config.tcl flow/tile/place.tcl flow/tile/scan.tcl flow/tile/picture.tcl
$(eval $(call content_stamp,$(TILE)/place,$(TILE_PLACE_INPUTS)))
$(TILE)/place/cpr_tile.odb: $(TILE)/place/inputs.sha256
	$(PNR_RUN) flow/tile/place.tcl > $(@D)/place.log 2>&1
	PICTURE_STAGE=place $(PICTURE_RUN) flow/tile/picture.tcl > $(@D)/picture.log 2>&1
place-tile: $(TILE)/place/cpr_tile.odb

# TILE CLOCK TREE
TILE_CTS_INPUTS := $(TILE)/place/cpr_tile.odb constraints/cpr_tile_func.sdc flow/tile/config.tcl flow/tile/reports.tcl flow/tile/cts.tcl $(call stage_hooks,cts)
$(eval $(call content_stamp,$(TILE)/cts,$(TILE_CTS_INPUTS)))
$(TILE)/cts/cpr_tile.odb: $(TILE)/cts/inputs.sha256
	$(PNR_RUN) flow/tile/cts.tcl > $(@D)/cts.log 2>&1
cts-tile: $(TILE)/cts/cpr_tile.odb

# TILE ROUTING
# The congestion map and the picture come from OpenROAD, which reads the router's DEF files.
TILE_ROUTE_INPUTS := $(TILE)/cts/cpr_tile.odb constraints/cpr_tile_func.sdc flow/tile/config.tcl flow/tile/reports.tcl flow/tile/route.tcl flow/tile/congestion.tcl flow/tile/picture.tcl $(call stage_hooks,route route_checks)
$(eval $(call content_stamp,$(TILE)/route,$(TILE_ROUTE_INPUTS)))
$(TILE)/route/cpr_tile.odb: $(TILE)/route/inputs.sha256
	$(PNR_RUN) flow/tile/route.tcl > $(@D)/route.log 2>&1
	$(PICTURE_RUN) flow/tile/congestion.tcl > $(@D)/congestion.log 2>&1
	PICTURE_STAGE=route $(PICTURE_RUN) flow/tile/picture.tcl > $(@D)/picture.log 2>&1
route-tile: $(TILE)/route/cpr_tile.odb

# TILE FINAL LAYOUT
# One session writes the final database, DEF, netlist, constraints, parasitics and the abstract.
TILE_FINAL_INPUTS := $(TILE)/route/cpr_tile.odb constraints/cpr_tile_func.sdc flow/tile/config.tcl flow/tile/finish.tcl
$(eval $(call content_stamp,$(TILE)/final,$(TILE_FINAL_INPUTS)))
$(TILE)/final/cpr_tile.def $(TILE)/final/cpr_tile.spef $(TILE)/views/cpr_tile.lef &: $(TILE)/final/inputs.sha256
	@mkdir -p $(TILE)/views
	$(PNR_RUN) flow/tile/finish.tcl > $(TILE)/final/finish.log 2>&1
final-tile: $(TILE)/final/cpr_tile.def

# TILE GDS
# KLayout streams the DEF with the platform's layer map and keeps each cell as an instance of the
# kit's own layout.
TILE_GDS_INPUTS := $(TILE)/final/cpr_tile.def flow/tile/config.tcl flow/tile/gds.py
$(eval $(call content_stamp,$(TILE)/gds,$(TILE_GDS_INPUTS)))
$(TILE)/final/cpr_tile.gds: $(TILE)/gds/inputs.sha256
	$(PYTHON_EXE) flow/tile/gds.py --def $(TILE)/final/cpr_tile.def --tech $(call tile_setting,layer_map_tech) \
	  $(addprefix --lef ,$(call tile_setting,technology_lef) $(call tile_setting,cell_lefs)) \
	  $(addprefix --gds ,$(call tile_setting,cell_gds)) --top cpr_tile --out $@ > $(TILE)/gds/gds.log 2>&1
gds-tile: $(TILE)/final/cpr_tile.gds

# TILE TIMING VIEWS
# Each corner is written in a session of its own, from a copy of the constraints without the
# driving cell, which would add the port driver to every arc, and without the scan enable's case
# analysis, which would leave the scan outputs without arcs and the top's scan ports untimed.
$(eval $(call content_stamp,$(TILE)/views/sdc,constraints/cpr_tile_func.sdc))
$(TILE)/views/cpr_tile_func.sdc: $(TILE)/views/sdc/inputs.sha256
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' constraints/cpr_tile_func.sdc > $@

TILE_VIEW_INPUTS := $(TILE)/final/cpr_tile.def $(TILE)/final/cpr_tile.spef $(TILE)/views/cpr_tile_func.sdc flow/tile/config.tcl flow/tile/views.tcl
$(eval $(call content_stamp,$(TILE)/views,$(TILE_VIEW_INPUTS)))
$(TILE)/views/cpr_tile_%.lib: $(TILE)/views/inputs.sha256
	VIEW_CORNER=$* $(PNR_RUN) flow/tile/views.tcl > $(@D)/views_$*.log 2>&1
views-tile: $(TILE)/views/cpr_tile.lef $(TILE)/views/cpr_tile_slow.lib $(TILE)/views/cpr_tile_fast.lib $(TILE)/views/cpr_tile_typical.lib

tile: gds-tile views-tile

# TOP SYNTHESIS
# The tile stays a black box, timed by its own view once the tile has one.
TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/cpr_func.sdc tools/synth.tcl $(wildcard $(TILE)/views/cpr_tile_slow.lib)
$(eval $(call content_stamp,$(TOP)/synth,$(TOP_SYNTH_INPUTS)))
$(TOP)/synth/cpr.v: $(TOP)/synth/inputs.sha256
	$(SYNTH_RUN) cpr $@ constraints/cpr_func.sdc $(TOP_RTL) > $(@D)/synth.log 2>&1
synth-top: $(TOP)/synth/cpr.v

# EARLY SIGN-OFF
early-tile: $(TILE)/place/cpr_tile.odb
	signoff run signoff/cpr_tile.toml --early $(TILE)/place/cpr_tile.def

early-top: $(TOP)/synth/cpr.v
	signoff run signoff/cpr.toml --early $(TOP)/synth/cpr.v

# LINT AND SIMULATION
# The kit's sequential cell models give the clock gate its behaviour in both.
lint:
	verilator --lint-only -Wall flow/lint.vlt --top-module cpr $(CELL_MODELS) $(TOP_RTL) $(MACRO_MODELS)

# CROSSING UNIT BENCH
# Resets of either domain at every step of a settings copy and a status push.
sim-cdc:
	@mkdir -p $(TOP)/sim
	$(SIM_RUN) -F tests/cdc/cpr_cdc.f --top cpr_cdc_tb --seed 1 > $(TOP)/sim/cdc.log 2>&1; status=$$?; \
	grep -E '^(RULE|CDC RESULT)' $(TOP)/sim/cdc.log; exit $$status

TEST ?= workload
sim:
	@mkdir -p $(TOP)/sim
	$(SIM_RUN) $(CELL_MODELS) $(TOP_RTL) $(MACRO_MODELS) $(BENCH_FILES) --top cpr_tb --seed 1 +test=$(TEST) > $(TOP)/sim/$(TEST).log 2>&1
	@tail -n 1 $(TOP)/sim/$(TEST).log

# BOUND CHECKS
# Every bench run of the top again, with the checks that are bound inside the RTL. Each check prints
# its summary line at the end of the run, so a run without all three lines had a check left out.
BOUND_FILES := $(wildcard tests/bind/*.sv)
BENCH_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/cpr.json)
sim-bound:
	@mkdir -p $(TOP)/sim-bound
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run//+/}; \
	  log=$(TOP)/sim-bound/$$name.log; \
	  start=$$SECONDS; \
	  status=0; \
	  $(SIM_RUN) $(CELL_MODELS) $(TOP_RTL) $(MACRO_MODELS) $(BENCH_FILES) $(BOUND_FILES) --top cpr_tb --seed 1 $${run//,/ } > $$log 2>&1 || status=$$?; \
	  summaries=$$(grep -cE '^check (held sets|tile ports|lane clock gates):' $$log || true); \
	  if [ $$status -eq 0 ] && [ $$summaries -eq 3 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS $$name ($$((SECONDS - start)) s)"; \
	  else \
	    echo "FAIL $$name: exit $$status, $$summaries of 3 check summaries, log $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# TOP FLOW
# The top level's floorplan and placement rules live with its scripts.
-include flow/top/top.mk

# HAND-OFF VIEWS
include flow/views.mk

clean-tile:
	rm -rf $(TILE)/synth $(TILE)/floorplan $(TILE)/place $(TILE)/cts $(TILE)/route $(TILE)/final $(TILE)/gds $(TILE)/views

# CHECKS AND CONTINUOUS INTEGRATION
include flow/checks.mk
include flow/macros.mk
-include scripts/dft.mk
-include scripts/checks.mk
# ENGINEERING CHANGE OF RELEASE 1.3
include flow/eco/eco.mk
-include tools/eco_diff.mk
-include tools/lec.mk
include flow/eco/checks.mk

.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF OF BOTH LEVELS AND THE CHANGE
# Builds the tile and the top and the loop hold's change on that top to GDS, runs the sign-off
# command at the tile, the top and the changed top, one after the other (the levels check of each top
# reads the tile's run, and the top's power counts the tiles by it), and then the project's own
# checks of the top and of the change. Every step runs, and the target fails if any of them failed.
# The top bench of the unchanged design runs a second time on the change's RTL and netlists (its
# bench and gate-level checks, in a folder of its own). The
# hand-off views are built and checked before the flat check, which times the top's ports by their
# SDC. make tile top builds the unchanged top alone.
OWN_CHECKS := check-cell-classes check-fanout check-slvt check-geometry check-clock views check-flat check-stages \
    scan-shift-tile scan-shift-top xcheck-tile xcheck-top eco-checks

.PHONY: signoff
signoff: tile top eco macro-views
	@status=0; \
	signoff run signoff/cpr_tile.toml -j 8 || status=1; \
	signoff run signoff/cpr.toml -j 8 || status=1; \
	signoff run signoff/cpr_eco.toml -j 8 || status=1; \
	signoff run signoff/cpr_eco.toml -D bench=cpr_eco_locked --only bench,gatesim \
	  --out $(BUILD)/signoff/cpr_eco_locked -j 8 || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
