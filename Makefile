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

.PHONY: all synth-tile floorplan-tile place-tile synth-top early-tile early-top lint sim clean-tile FORCE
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
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/tile/picture.tcl > $(@D)/picture.log 2>&1
place-tile: $(TILE)/place/cpr_tile.odb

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

TEST ?= workload
sim:
	@mkdir -p $(TOP)/sim
	$(SIM_RUN) $(CELL_MODELS) $(TOP_RTL) $(MACRO_MODELS) $(BENCH_FILES) --top cpr_tb --seed 1 +test=$(TEST) > $(TOP)/sim/$(TEST).log 2>&1
	@tail -n 1 $(TOP)/sim/$(TEST).log

# TOP FLOW
# The top level's floorplan and placement rules live with its scripts.
-include flow/top/top.mk

clean-tile:
	rm -rf $(TILE)/synth $(TILE)/floorplan $(TILE)/place

# CHECKS AND CONTINUOUS INTEGRATION
include flow/checks.mk
-include scripts/dft.mk
-include scripts/checks.mk
-include tools/lec.mk

.PHONY: ci
ci:
	bash scripts/ci.sh
