# HAND-OFF FOLDERS
# The chip team reads each level's folder under $(HANDOFF), and nothing else of the build.
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_CHECK_RUN := sta -no_init -no_splash -exit

.PHONY: views views-top

# TOP TIMING VIEWS
# As for the tile, each corner is written in a session of its own from a copy of the constraints
# without the driving cell and the scan enable's case analysis. The rules are made for each build
# folder of the top.
top_view_inputs = $(1)/final/cpr.def $(1)/final/cpr.spef $(1)/views/cpr_func.sdc \
    $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/cpr_tile_$(corner).lib) flow/top/config.tcl flow/top/views.tcl

define top_views
$(call content_stamp,$(1)/views/sdc,constraints/cpr_func.sdc)
$(1)/views/cpr_func.sdc: $(1)/views/sdc/inputs.sha256
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' constraints/cpr_func.sdc > $$@

$(call content_stamp,$(1)/views,$(call top_view_inputs,$(1)))
$(1)/views/cpr_%.lib: $(1)/views/inputs.sha256
	VIEW_CORNER=$$* TOP_BUILD=$(1) $$(TOP_ENV) $$(PNR_RUN) flow/top/views.tcl > $$(@D)/views_$$*.log 2>&1
endef
$(eval $(call top_views,$(TOP)))
views-top: $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/cpr_$(corner).lib)

# COPIES
# The final session writes the netlist beside the DEF. Each macro takes the level, its build folder
# and, for a folder other than $(HANDOFF)/LEVEL, the hand-off folder.
handoff_folder = $(or $(2),$(HANDOFF)/$(1))

define handoff_copies
$(call handoff_folder,$(1),$(3))/$(1).gds: $(2)/final/$(1).gds
	install -D -m 644 $$< $$@
$(call handoff_folder,$(1),$(3))/$(1).lef: $(2)/views/$(1).lef
	install -D -m 644 $$< $$@
$(call handoff_folder,$(1),$(3))/$(1).spef: $(2)/final/$(1).spef
	install -D -m 644 $$< $$@
$(call handoff_folder,$(1),$(3))/$(1).v: $(2)/final/$(1).def
	install -D -m 644 $(2)/final/$(1).v $$@
$(call handoff_folder,$(1),$(3))/$(1)_%.lib: $(2)/views/$(1)_%.lib
	install -D -m 644 $$< $$@
endef
$(eval $(call handoff_copies,cpr_tile,$(TILE)))
$(eval $(call handoff_copies,cpr,$(TOP)))

# STANDALONE CONSTRAINTS
# One session for each mode and corner, named by the file (cpr_func_slow.sdc). The top's sessions
# read the tile's timing view of their corner. Each session reads the parasitics that sign-off
# extracted for its corner, so that the reference registers and their arrivals are sign-off's;
# the sign-off run of the level must come first. A sign-off run under another name than the level's
# is given as the fifth argument.
signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
corner_kit = $(subst slow,SS,$(subst typical,TT,$(subst fast,FF,$(1))))
TILE_HANDOFF_INPUTS := $(TILE)/final/cpr_tile.def $(foreach corner,SS TT FF,$(call signoff_spef,cpr_tile,$(corner))) \
    constraints/cpr_tile_func.sdc constraints/cpr_tile_shift.sdc flow/tile/config.tcl flow/integration_sdc.tcl
$(eval $(call content_stamp,$(TILE)/handoff,$(TILE_HANDOFF_INPUTS)))
top_handoff_inputs = $(1)/final/cpr.def $(foreach corner,SS TT FF,$(call signoff_spef,$(2),$(corner))) \
    $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/cpr_tile_$(corner).lib) \
    constraints/cpr_func.sdc constraints/cpr_shift.sdc flow/top/config.tcl flow/integration_sdc.tcl
$(eval $(call content_stamp,$(TOP)/handoff,$(call top_handoff_inputs,$(TOP),cpr)))

define handoff_constraints
$(call handoff_folder,$(1),$(4))/$(1)_%.sdc: $(2)/handoff/inputs.sha256
	@mkdir -p $$(@D)
	VIEW_LEVEL=$(3) VIEW_BUILD=$(2) VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  VIEW_SPEF=$$(call signoff_spef,$(or $(5),$(1)),$$(call corner_kit,$$(word 2,$$(subst _, ,$$*)))) \
	  VIEW_OUTPUT=$$@ $(TOP_ENV) $(PNR_RUN) flow/integration_sdc.tcl > $(2)/handoff/sdc_$$*.log 2>&1
endef
$(eval $(call handoff_constraints,cpr_tile,$(TILE),tile))
$(eval $(call handoff_constraints,cpr,$(TOP),top))

# CHECKS
# Each mode and corner is read in a timer session of its own: the timing view with the kit's cells,
# the netlist against the abstract and the timing view, and the SDC on the netlist with its
# parasitics. The GDS must hold the level's top cell at the abstract's outline. A check that stops
# without a verdict fails too.
handoff_files = $(addprefix $(call handoff_folder,$(1),$(2))/$(1),.gds .lef .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))
view_check = CHECK_DESIGN=$(1) CHECK_FOLDER=$(call handoff_folder,$(1),$(5)) CHECK_CORNER=$(3) CHECK_MODE=$(4) \
    CHECK_LIBERTY="$(if $(filter cpr,$(1)),$(call top_setting,regfile_library) $(HANDOFF)/cpr_tile/cpr_tile_$(3).lib)" \
    $(VIEW_CHECK_RUN) scripts/check_views.tcl > $(2)/handoff/check_$(4)_$(3).log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL) ' $(2)/handoff/check_$(4)_$(3).log || { echo "FAIL views $(1) $(4) $(3): no verdict"; status=1; };
gds_check = $(PYTHON_EXE) scripts/check_gds.py --gds $(call handoff_folder,$(1),$(3))/$(1).gds --lef $(call handoff_folder,$(1),$(3))/$(1).lef --top $(1) \
    > $(2)/handoff/check_gds.log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL) ' $(2)/handoff/check_gds.log || { echo "FAIL views $(1) gds: no verdict"; status=1; };

VIEW_CHECK_SCRIPTS := scripts/check_views.tcl scripts/check_gds.py
$(eval $(call content_stamp,$(TILE)/handoff/check,$(call handoff_files,cpr_tile) $(VIEW_CHECK_SCRIPTS)))
top_check_inputs = $(call handoff_files,cpr,$(1)) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/cpr_tile/cpr_tile_$(corner).lib) $(VIEW_CHECK_SCRIPTS)
$(eval $(call content_stamp,$(TOP)/handoff/check,$(call top_check_inputs)))

define handoff_check
$(call handoff_folder,$(1),$(3))/check.rpt: $(2)/handoff/check/inputs.sha256
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_check,$(1),$(2),$(corner),$(mode),$(3)))) \
	$(call gds_check,$(1),$(2),$(3)) \
	exit $$$$status
	@cat $(2)/handoff/check_*.log | grep -E '^PASS ' > $$@
endef
$(eval $(call handoff_check,cpr_tile,$(TILE)))
$(eval $(call handoff_check,cpr,$(TOP)))

views: $(HANDOFF)/cpr_tile/check.rpt $(HANDOFF)/cpr/check.rpt
	@ls -l $(HANDOFF)/cpr_tile $(HANDOFF)/cpr
