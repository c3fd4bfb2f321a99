# TILE VIEWS
# The top reads the tile's abstract and its slow and fast timing views. TILE_VIEWS
# can point at another folder of the same files.
TILE_VIEWS ?= $(TILE)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/cpr_tile.lef $(TILE_VIEWS)/cpr_tile_slow.lib
TILE_FAST_VIEW := $(TILE_VIEWS)/cpr_tile_fast.lib
TOP_ENV := TILE_VIEWS=$(TILE_VIEWS)
PYTHON ?= $(or $(PYTHON_EXE),python3)
top_setting = $(shell echo 'source flow/top/config.tcl; puts [set $(1)]' | $(TOP_ENV) tclsh)

.PHONY: floorplan-top place-top cts-top route-top final-top gds-top top check-place-tile check-place-top

# TOP FLOORPLAN
TOP_FLOORPLAN_INPUTS := $(TOP)/synth/cpr.v $(TILE_VIEW_FILES) constraints/cpr_func.sdc flow/top/config.tcl flow/top/floorplan.tcl flow/top/power_grid.tcl $(call stage_hooks,power_grid) flow/top/scan.tcl flow/tile/scan.tcl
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

# TOP CLOCK TREE
TOP_CTS_INPUTS := $(TOP)/place/cpr.odb $(TILE_VIEW_FILES) $(TILE_FAST_VIEW) constraints/cpr_func.sdc flow/top/config.tcl flow/top/reports.tcl flow/tile/reports.tcl flow/top/cts.tcl flow/top/skew.tcl flow/top/scan.tcl flow/tile/scan.tcl $(call stage_hooks,cts)
$(eval $(call content_stamp,$(TOP)/cts,$(TOP_CTS_INPUTS)))
$(TOP)/cts/cpr.odb: $(TOP)/cts/inputs.sha256
	$(TOP_ENV) $(PNR_RUN) flow/top/cts.tcl > $(@D)/cts.log 2>&1
cts-top: $(TOP)/cts/cpr.odb

# TOP ROUTING
# KLayout draws the congestion map from the router's own report over the floorplan, because
# OpenROAD's global route of the top, which the tile's map uses, had not ended after 50 minutes.
# The picture comes from OpenROAD, which reads the router's DEF.
TOP_ROUTE_INPUTS := $(TOP)/cts/cpr.odb $(TILE_VIEW_FILES) $(TILE_FAST_VIEW) constraints/cpr_func.sdc flow/top/config.tcl flow/top/reports.tcl flow/tile/reports.tcl flow/top/route.tcl flow/top/congestion.py flow/top/picture.tcl $(call stage_hooks,global_route top_route route_rings route_checks)
$(eval $(call content_stamp,$(TOP)/route,$(TOP_ROUTE_INPUTS)))
$(TOP)/route/cpr.odb: $(TOP)/route/inputs.sha256
	$(TOP_ENV) $(PNR_RUN) flow/top/route.tcl > $(@D)/route.log 2>&1
	$(PYTHON) flow/top/congestion.py --report $(@D)/congestion.rpt --def $(@D)/global.def \
	  --lef $(TILE_VIEWS)/cpr_tile.lef --lef $(call top_setting,regfile_lef) --out $(@D)/congestion.png > $(@D)/congestion.log 2>&1
	$(TOP_ENV) PICTURE_STAGE=route $(PICTURE_RUN) flow/top/picture.tcl > $(@D)/picture.log 2>&1
route-top: $(TOP)/route/cpr.odb

# TOP FINAL LAYOUT
# One session writes the final database, DEF, netlist, constraints, parasitics and the abstract.
TOP_FINAL_INPUTS := $(TOP)/route/cpr.odb $(TILE_VIEW_FILES) constraints/cpr_func.sdc flow/top/config.tcl flow/top/finish.tcl
$(eval $(call content_stamp,$(TOP)/final,$(TOP_FINAL_INPUTS)))
$(TOP)/final/cpr.def $(TOP)/final/cpr.spef $(TOP)/views/cpr.lef &: $(TOP)/final/inputs.sha256
	@mkdir -p $(TOP)/views
	$(TOP_ENV) $(PNR_RUN) flow/top/finish.tcl > $(TOP)/final/finish.log 2>&1
final-top: $(TOP)/final/cpr.def

# TOP GDS
# KLayout streams the DEF with the kit's cells and the tile's own GDS. The kit has no layout of the
# delay-line macro, which stays an empty cell.
TOP_GDS_INPUTS := $(TOP)/final/cpr.def $(TILE_VIEWS)/cpr_tile.lef $(TILE)/final/cpr_tile.gds flow/top/config.tcl flow/top/gds.py
$(eval $(call content_stamp,$(TOP)/gds,$(TOP_GDS_INPUTS)))
$(TOP)/final/cpr.gds: $(TOP)/gds/inputs.sha256
	$(PYTHON) flow/top/gds.py --def $(TOP)/final/cpr.def --tech $(call top_setting,layer_map_tech) \
	  $(addprefix --lef ,$(call top_setting,technology_lef) $(call top_setting,cell_lefs) $(call top_setting,regfile_lef) $(call top_setting,tile_lef)) \
	  $(addprefix --gds ,$(call top_setting,cell_gds) $(call top_setting,tile_gds)) \
	  --allow-empty $(call top_setting,regfile_master) --top cpr --out $@ > $(TOP)/gds/gds.log 2>&1
gds-top: $(TOP)/final/cpr.gds

top: gds-top

# FLOORPLAN CHECKS
check-place-tile: $(TILE)/place/cpr_tile.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/place/cpr_tile.def --config flow/tile/config.tcl --signoff signoff/cpr_tile.toml

check-place-top: $(TOP)/place/cpr.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TOP)/place/cpr.def --config flow/top/config.tcl --signoff signoff/cpr.toml --lef $(TILE_VIEWS)/cpr_tile.lef
