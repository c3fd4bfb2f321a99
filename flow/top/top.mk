# TILE VIEWS
# The top reads the tile's abstract and slow timing view, written from the placed tile. TILE_VIEWS
# can point at another folder of the same two files.
TILE_VIEWS ?= $(TILE)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/cpr_tile.lef $(TILE_VIEWS)/cpr_tile_slow.lib
TOP_ENV := TILE_VIEWS=$(TILE_VIEWS)
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: floorplan-top place-top check-place-tile check-place-top

# TOP FLOORPLAN
TOP_FLOORPLAN_INPUTS := $(TOP)/synth/cpr.v $(TILE_VIEW_FILES) constraints/cpr_func.sdc flow/top/config.tcl flow/top/floorplan.tcl flow/top/scan.tcl flow/tile/scan.tcl
$(eval $(call content_stamp,$(TOP)/floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(TOP)/floorplan/cpr.odb: $(TOP)/floorplan/inputs.sha256
	$(TOP_ENV) $(PNR_RUN) flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1
floorplan-top: $(TOP)/floorplan/cpr.odb

# TOP PLACEMENT
TOP_PLACE_INPUTS := $(TOP)/floorplan/cpr.odb $(TILE_VIEW_FILES) constraints/cpr_func.sdc flow/top/config.tcl flow/top/place.tcl flow/top/scan.tcl flow/tile/scan.tcl flow/top/picture.tcl
$(eval $(call content_stamp,$(TOP)/place,$(TOP_PLACE_INPUTS)))
$(TOP)/place/cpr.odb: $(TOP)/place/inputs.sha256
	$(TOP_ENV) $(PNR_RUN) flow/top/place.tcl > $(@D)/place.log 2>&1
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1
place-top: $(TOP)/place/cpr.odb

# FLOORPLAN CHECKS
check-place-tile: $(TILE)/place/cpr_tile.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/place/cpr_tile.def --config flow/tile/config.tcl --signoff signoff/cpr_tile.toml

check-place-top: $(TOP)/place/cpr.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TOP)/place/cpr.def --config flow/top/config.tcl --signoff signoff/cpr.toml --lef $(TILE_VIEWS)/cpr_tile.lef
