# ENGINEERING CHANGE ON THE SIGNED-OFF TOP
# The loop hold of release 1.3 is added to the top's routed layout. The checkout's RTL, model and
# bench stay without it, and the change is the patches in eco/, applied to a copy here. The tile is
# not touched: the changed top uses the tile's views and GDS as they stand.
ECO := $(BUILD)/cpr_eco
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := rtl model tb tests/cases tests/bind tests/cdc tests/dft
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SLOW_LIBRARIES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))

.PHONY: eco-sources synth-eco patch-eco layout-eco gds-eco eco

# PATCHED SOURCES
# Each patch must apply cleanly to a fresh copy, or the stage fails.
ECO_SOURCE_INPUTS := $(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES)
$(eval $(call content_stamp,$(ECO)/sources,$(ECO_SOURCE_INPUTS)))
$(ECO_SRC)/patched: $(ECO)/sources/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
eco-sources: $(ECO_SRC)/patched

# SYNTHESIS OF THE CHANGED TOP
# The same script and constraints as the top of release 1.2, with the tile's slow view.
ECO_SYNTH_INPUTS := $(ECO)/sources/inputs.sha256 constraints/cpr_func.sdc tools/synth.tcl $(wildcard $(TILE)/views/cpr_tile_slow.lib)
$(eval $(call content_stamp,$(ECO)/synth,$(ECO_SYNTH_INPUTS)))
$(ECO)/synth/cpr.v: $(ECO)/synth/inputs.sha256 | $(ECO_SRC)/patched
	$(SYNTH_RUN) cpr $@ constraints/cpr_func.sdc $(ECO_RTL) > $(@D)/synth.log 2>&1
synth-eco: $(ECO)/synth/cpr.v

# REGISTERS THAT CHANGED
# The equivalence checker pairs the registers of both synthesized tops by name and lists those
# whose next state differs. The patch then holds the new top's cones of those registers and of the
# new ones.
ECO_DIFF_INPUTS := $(TOP)/synth/cpr.v $(ECO)/synth/cpr.v tools/eco_diff.mk tools/eco_diff.py
$(eval $(call content_stamp,$(ECO)/diff,$(ECO_DIFF_INPUTS)))
$(ECO)/diff/differ.txt: $(ECO)/diff/inputs.sha256
	$(call register_diff,$(ECO)/diff,$(TOP)/synth/cpr.v,$(ECO)/synth/cpr.v,cpr,$(LEC_LIBRARIES) $(REGFILE_LIBRARY) $(TILE_VIEWS)/cpr_tile_slow.lib)

ECO_PATCH_INPUTS := $(ECO)/diff/differ.txt $(TOP)/synth/cpr.v $(ECO)/synth/cpr.v scripts/eco_patch.py
$(eval $(call content_stamp,$(ECO)/patch,$(ECO_PATCH_INPUTS)))
$(ECO)/patch/cpr.patch: $(ECO)/patch/inputs.sha256
	python3 scripts/eco_patch.py --before $(TOP)/synth/cpr.v --after $(ECO)/synth/cpr.v --differ $(ECO)/diff/differ.txt \
	  $(addprefix --liberty ,$(ECO_SLOW_LIBRARIES) $(REGFILE_LIBRARY) $(TILE_VIEWS)/cpr_tile_slow.lib) --out $@ \
	  > $(@D)/patch.log 2>&1 || { grep FAIL $(@D)/patch.log; exit 1; }
	@head -n 1 $(@D)/patch.log
patch-eco: $(ECO)/patch/cpr.patch

# LAYOUT OF THE CHANGE
# One session on the top's final database: the patch, placement of the new cells with the rest
# locked, scan stitching, incremental routing, fill and the final files.
# The start database is written by the top's final stage with its DEF.
$(TOP)/final/cpr.odb: $(TOP)/final/cpr.def ;
ECO_LAYOUT_INPUTS := $(TOP)/final/cpr.odb $(ECO)/patch/cpr.patch $(TILE_VIEW_FILES) $(TILE_FAST_VIEW) constraints/cpr_func.sdc \
    flow/top/config.tcl flow/tile/reports.tcl flow/tile/scan.tcl flow/eco/eco.tcl $(call stage_hooks,global_route eco_route route_checks)
$(eval $(call content_stamp,$(ECO)/final,$(ECO_LAYOUT_INPUTS)))
$(ECO)/final/cpr.def $(ECO)/final/cpr.spef $(ECO)/views/cpr.lef &: $(ECO)/final/inputs.sha256
	@mkdir -p $(ECO)/views
	$(TOP_ENV) ECO_BUILD=$(ECO) ECO_START=$(TOP)/final/cpr.odb $(PNR_RUN) flow/eco/eco.tcl > $(ECO)/final/eco.log 2>&1
layout-eco: $(ECO)/final/cpr.def
$(ECO)/final/cpr.odb: $(ECO)/final/cpr.def ;

# GDS
ECO_GDS_INPUTS := $(ECO)/final/cpr.def $(TILE_VIEWS)/cpr_tile.lef $(TILE)/final/cpr_tile.gds flow/top/config.tcl flow/top/gds.py
$(eval $(call content_stamp,$(ECO)/gds,$(ECO_GDS_INPUTS)))
$(ECO)/final/cpr.gds: $(ECO)/gds/inputs.sha256
	$(PYTHON) flow/top/gds.py --def $(ECO)/final/cpr.def --tech $(call top_setting,layer_map_tech) \
	  $(addprefix --lef ,$(call top_setting,technology_lef) $(call top_setting,cell_lefs) $(call top_setting,regfile_lef) $(call top_setting,tile_lef)) \
	  $(addprefix --gds ,$(call top_setting,cell_gds) $(call top_setting,tile_gds)) \
	  --allow-empty $(call top_setting,regfile_master) --top cpr --out $@ > $(ECO)/gds/gds.log 2>&1
gds-eco: $(ECO)/final/cpr.gds

# PICTURE
# The routed top with each cell of the change marked.
$(ECO)/final/cpr.png: $(ECO)/final/cpr.gds $(ECO)/patch/cpr.patch flow/eco/picture.py
	$(PYTHON_EXE) flow/eco/picture.py --gds $(ECO)/final/cpr.gds --def $(ECO)/final/cpr.def --patch $(ECO)/patch/cpr.patch \
	  --out $@ > $(ECO)/gds/picture.log 2>&1

eco: gds-eco $(ECO)/final/cpr.png
