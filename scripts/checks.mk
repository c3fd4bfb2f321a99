# PROJECT CHECKS
# Each script prints one PASS or FAIL line, which is shown here. Its tables go to the log beside it.
CHECK_TCL ?= $(PNR_RUN)
CHECK_LEVELS ?= cpr_tile cpr
CHECK_FOLDER ?= $(BUILD)/checks
CHECK_CORNERS := slow fast
FLAT_DESIGN = $(lastword $(CHECK_LEVELS))
PLATFORM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
TILE_LEF = $(BUILD)/cpr_tile/views/cpr_tile.lef

# INPUTS BY LEVEL
# Layout checks read the final DEF, or the placed one until the level is routed. Timing checks read
# the netlist and parasitics that sign-off writes for each level. The top's build folder, sign-off
# run and hand-off folder can name another layout of the same top, such as an engineering change.
CHECK_TOP_BUILD ?= $(BUILD)/cpr
CHECK_TOP_SIGNOFF ?= cpr
CHECK_TOP_HANDOFF ?= $(HANDOFF)/cpr
level_build = $(if $(filter cpr,$(1)),$(CHECK_TOP_BUILD),$(BUILD)/$(1))
level_signoff = $(if $(filter cpr,$(1)),$(CHECK_TOP_SIGNOFF),$(1))
level_handoff = $(if $(filter cpr,$(1)),$(CHECK_TOP_HANDOFF),$(HANDOFF)/$(1))
check_def = $(firstword $(wildcard $(call level_build,$(1))/final/$(1).def) $(call level_build,$(1))/place/$(1).def)
check_lefs = $(if $(filter cpr,$(1)),$(TILE_LEF))

# OUTLINES FIXED AT RTL FREEZE
# Width and height in um of the tile and of the top's die; the geometry check holds the layouts to them.
frozen_outline = $(if $(filter cpr,$(1)),381.888 190.890,79.164 73.440)
# A sign-off run written elsewhere with --out is named by SIGNOFF_FOLDER, which holds one folder per level.
SIGNOFF_FOLDER ?= $(BUILD)/signoff
check_netlist = $(SIGNOFF_FOLDER)/$(call level_signoff,$(1))/layout/final.v
check_spef = $(SIGNOFF_FOLDER)/$(call level_signoff,$(1))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
flat_inputs = CHECK_CORNER=$(1) CHECK_DESIGN=$(FLAT_DESIGN) \
    CHECK_NETLISTS="$(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))" \
    CHECK_SDC=constraints/$(FLAT_DESIGN)_func.sdc \
    CHECK_SPEF=$(call check_spef,$(FLAT_DESIGN),$(1)) CHECK_TILE_SPEF=$(call check_spef,cpr_tile,$(1))

# ONE TCL CHECK
# A script that stops without a verdict fails too.
run_check = $(1) $(CHECK_TCL) scripts/$(2) > $(CHECK_FOLDER)/$(3).log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL) ' $(CHECK_FOLDER)/$(3).log || { echo "FAIL $(3): no verdict in $(CHECK_FOLDER)/$(3).log"; status=1; };

.PHONY: check-fanout check-clock check-flat check-slvt check-geometry check-stages test-checks

check-fanout:
	@mkdir -p $(CHECK_FOLDER); status=0; \
	$(foreach level,$(CHECK_LEVELS),$(call run_check,CHECK_DEF=$(call check_def,$(level)) CHECK_LEFS="$(call check_lefs,$(level))",fanout_report.tcl,fanout_$(level))) \
	exit $$status

check-geometry:
	@mkdir -p $(CHECK_FOLDER); status=0; \
	$(foreach level,$(CHECK_LEVELS),$(call run_check,CHECK_DEF=$(call check_def,$(level)) CHECK_LEFS="$(call check_lefs,$(level))" CHECK_OUTLINE="$(call frozen_outline,$(level))",tile_geometry.tcl,geometry_$(level))) \
	exit $$status

check-slvt:
	@python3 scripts/slvt_share.py $(addprefix --lef ,$(PLATFORM_LEFS)) $(foreach level,$(CHECK_LEVELS),$(call check_def,$(level)))

check-clock:
	@mkdir -p $(CHECK_FOLDER); status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call run_check,$(call flat_inputs,$(corner)),clock_report.tcl,clock_$(corner))) \
	exit $$status

# The flat check times the top's ports by the hand-off SDC of each mode and corner, as the chip will.
# The shift mode is where scan_en is timed.
flat_port_sdc = $(call level_handoff,$(FLAT_DESIGN))/$(FLAT_DESIGN)_$(1)_$(2).sdc

check-flat: $(foreach corner,$(CHECK_CORNERS),$(foreach mode,func shift,$(call flat_port_sdc,$(mode),$(corner))))
	@mkdir -p $(CHECK_FOLDER); status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call run_check,$(call flat_inputs,$(corner)) CHECK_PORT_SDC=$(call flat_port_sdc,func,$(corner)),flat_timing.tcl,flat_$(corner))) \
	$(foreach corner,$(CHECK_CORNERS),$(call run_check,$(call flat_inputs,$(corner)) CHECK_SDC=constraints/$(FLAT_DESIGN)_shift.sdc CHECK_MODE=shift CHECK_PORT_SDC=$(call flat_port_sdc,shift,$(corner)),flat_timing.tcl,flat_shift_$(corner))) \
	exit $$status

check-stages:
	@mkdir -p $(CHECK_FOLDER); status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call run_check,$(call flat_inputs,$(corner)) CHECK_TABLE=$(CHECK_FOLDER)/stages_$(corner).tsv,stage_table.tcl,stages_$(corner))) \
	python3 scripts/stage_table.py $(foreach corner,$(CHECK_CORNERS),$(CHECK_FOLDER)/stages_$(corner).tsv) || status=1; \
	exit $$status

test-checks:
	CHECK_TCL="$(CHECK_TCL)" python3 -m unittest discover -s tests/checks -p "test_*.py"

# CELLS BY CLASS
# The top's routed cells by class, with area and sign-off's power of each (scripts/cell_classes.py),
# and the plan's goals on its hold buffers and own cells (plan, Sizes and margins, Cell goals). The
# placed layout of the same run tells placement buffering from setup repair; sign-off's power table
# is read where the top's run has written one. An engineering change names its start's netlist too.
TOP_HOLD_GOAL := 1500
TOP_CELL_GOAL := 45000
CLASS_NETLISTS ?= $(BUILD)/cpr/synth/cpr.v
CLASS_PLACED ?= $(BUILD)/cpr/place/cpr.def
class_power = $(wildcard $(SIGNOFF_FOLDER)/$(CHECK_TOP_SIGNOFF)/power/instances.tsv)

.PHONY: check-cell-classes

check-cell-classes:
	@mkdir -p $(CHECK_FOLDER)
	@python3 scripts/cell_classes.py --def $(call check_def,cpr) $(addprefix --netlist ,$(CLASS_NETLISTS)) \
	    $(addprefix --lef ,$(PLATFORM_LEFS) $(TILE_LEF)) --placed $(CLASS_PLACED) $(addprefix --power ,$(class_power)) \
	    --max-hold $(TOP_HOLD_GOAL) --max-own $(TOP_CELL_GOAL) --out $(CHECK_FOLDER)/cell_classes.txt > $(CHECK_FOLDER)/cell_classes.log 2>&1 \
	    || { tail -n 1 $(CHECK_FOLDER)/cell_classes.log; exit 1; }
	@tail -n 1 $(CHECK_FOLDER)/cell_classes.log

# CELL AREA BY CLASS
# Not a check: the tile's cell area split into what synthesis made and what each layout step added,
# and the synthesized area by unit, function and kind of cell, as percent of the frozen core
# (77.004 x 71.28 um).
.PHONY: area-tile

area-tile:
	@mkdir -p $(CHECK_FOLDER)
	python3 scripts/area_breakdown.py $(BUILD)/cpr_tile/synth/cpr_tile.v $(call check_def,cpr_tile) \
	    $(filter-out %fakeregfile_64x64.lef,$(PLATFORM_LEFS)) --core-area 5488.85 --out $(CHECK_FOLDER)/area_tile.txt
	python3 scripts/area_by_unit.py $(BUILD)/cpr_tile/synth/cpr_tile.v \
	    $(filter-out %fakeregfile_64x64.lef,$(PLATFORM_LEFS)) --core-area 5488.85 --out $(CHECK_FOLDER)/area_tile_units.txt

# WORST PATH BY GROUP
# Not a check: flat timing of both levels split into register, port, macro and crossing paths, at
# each corner and mode, for the timing report of a run. The ports are timed by the hand-off SDC of
# the mode and corner, as in the flat check.
.PHONY: timing-groups

group_port_sdc = $(call level_handoff,$(FLAT_DESIGN))/$(FLAT_DESIGN)_$(1)_$(2).sdc

timing-groups: $(foreach corner,$(CHECK_CORNERS),$(foreach mode,func shift,$(call group_port_sdc,$(mode),$(corner))))
	@mkdir -p $(CHECK_FOLDER); status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,func shift,$(call run_check,$(call flat_inputs,$(corner)) CHECK_SDC=constraints/$(FLAT_DESIGN)_$(mode).sdc CHECK_MODE=$(mode) CHECK_PORT_SDC=$(call group_port_sdc,$(mode),$(corner)),timing_groups.tcl,timing_groups_$(mode)_$(corner)))) \
	exit $$status

# TILE INPUT ARRIVALS
# Not a check: each tile input group's earliest and latest arrival on the top's layout, after the
# tile's mean register clock, from which the plan derives the tile's input budgets. The functional
# mode gives the minimum budgets at the fast corner, and the shift mode those of scan_en.
.PHONY: tile-arrivals

arrival_inputs = CHECK_CORNER=$(2) CHECK_LIBERTY=$(TILE_VIEWS)/cpr_tile_$(2).lib CHECK_LEFS=$(TILE_LEF) \
    ARRIVAL_TILE_NETLIST=$(call check_netlist,cpr_tile) ARRIVAL_TILE_SPEF=$(call check_spef,cpr_tile,$(2)) \
    ARRIVAL_TILE_SDC=constraints/cpr_tile_$(1).sdc ARRIVAL_TOP_NETLIST=$(call check_netlist,cpr) \
    ARRIVAL_TOP_SPEF=$(call check_spef,cpr,$(2)) ARRIVAL_TOP_SDC=constraints/cpr_$(1).sdc
arrival_run = log=$(CHECK_FOLDER)/arrivals_$(1)_$(2).log; \
    mean=$$($(call arrival_inputs,$(1),$(2)) $(CHECK_TCL) scripts/tile_input_arrivals.tcl 2>&1 | sed -n 's/^tile mean //p'); \
    if [ -z "$$mean" ]; then echo "arrivals $(1) $(2): no tile mean"; status=1; else \
    ARRIVAL_TILE_MEAN=$$mean $(call arrival_inputs,$(1),$(2)) $(CHECK_TCL) scripts/tile_input_arrivals.tcl > $$log 2>&1 || status=1; \
    echo "$(1) $(2), tile mean $$mean ps:"; grep -E '^(group|macro read|untimed|FAIL)' $$log || status=1; fi;

tile-arrivals:
	@mkdir -p $(CHECK_FOLDER); status=0; \
	$(call arrival_run,func,fast) \
	$(call arrival_run,shift,fast) \
	$(call arrival_run,shift,slow) \
	exit $$status
